# receive clocks
foreach port {0 1 2 3} {
    create_clock -name rxp_p$port -period 639.93 [get_ports rx_p${port}_clk]
    foreach lane {0 1 2 3} {
        create_clock -name rxl_p${port}_l$lane -period 639.93 [get_ports rx_p${port}_l${lane}_clk]
    }
}
set_clock_uncertainty -setup 19.2 [get_clocks {rxp_* rxl_*}]
set_clock_uncertainty -hold 8 [get_clocks {rxp_* rxl_*}]

# core clock
create_clock -name core -period 625 [get_ports core_clk]
set_clock_uncertainty -setup 18.75 [get_clocks core]
set_clock_uncertainty -hold 8 [get_clocks core]

# ring clock
create_clock -name ring -period 2000 [get_ports ring_clk]
set_clock_uncertainty -setup 60 [get_clocks ring]
set_clock_uncertainty -hold 8 [get_clocks ring]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# mode
# Every port in 400G mode. The mode pins choose the slice clocks, which a timing view cannot
# follow, so each mode has a view of its own.
set_case_analysis 1 [get_ports rx_p*_mode_400g]
# functional clocks at the test muxes, clock gates without test enable
set_case_analysis 0 [get_ports scan_mode]
# no shift, so the scan multiplexers pass functional data
set_case_analysis 0 [get_ports scan_en]
# lane-side gates held low, as in the 400G constraints
set_case_analysis 0 [get_pins u_port*_clock_mux*.u_gate_b.u_cell/GCLK]

# port loads
# No driving cell is set, because it would be counted into every arc of the views.
set_load 5 [all_inputs]
set_load 5 [all_outputs]
