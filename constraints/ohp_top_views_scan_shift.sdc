# shift clock
create_clock -name scan -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan]
set_clock_uncertainty -hold 8 [get_clocks scan]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# mode
# test clocking, the test muxes select the shift clock and every clock gate passes it
set_case_analysis 1 [get_ports scan_mode]
# shift, every scan flop takes its chain input
set_case_analysis 1 [get_ports scan_en]

# port loads
# No driving cell is set, because it would be counted into every arc of the views.
set_load 5 [all_inputs]
set_load 5 [all_outputs]
