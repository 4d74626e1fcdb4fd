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

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# chains
set scan [at_mean_arrival scan]
set_input_delay {*}$scan -max 1000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 1000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# functional ports during shift
set_input_delay {*}$scan -max 1000 [get_ports {rx_p*_l*_data* mgt_tready ring_in_*}]
set_input_delay {*}$scan -min 0 [get_ports {rx_p*_l*_data* mgt_tready ring_in_*}]
set_output_delay {*}$scan -max 1000 [get_ports {fab_* txs_* mgt_tdata* mgt_tvalid mgt_tlast mgt_tid* mgt_tuser ring_out_*}]
set_output_delay {*}$scan -min 0 [get_ports {fab_* txs_* mgt_tdata* mgt_tvalid mgt_tlast mgt_tid* mgt_tuser ring_out_*}]

# slice clock mux enables
# In shift both clock gates of every slice mux pass their clocks by test enable, so the enable
# synchronizers steer nothing, and the handshake between them, one scan clock at both ends, is not
# timed. The clock mux simulation scrambles the enables in scan mode and checks that every slice
# clock still follows scan_clk in each phase.
set_false_path -from [get_cells u_port*_clock_mux*.u_sync_*] -to [get_cells u_port*_clock_mux*.u_sync_*]

# resets
# The reset pins are asynchronous and reach only synchronizers, so they are bounded to one
# core period and have no hold check.
set_max_delay 625 -ignore_clock_latency -from [get_ports {rx_p*_rst_n core_rst_n ring_rst_n}]
# asynchronous reset pins, see above
set_false_path -hold -from [get_ports {rx_p*_rst_n core_rst_n ring_rst_n}]

# static inputs
# The mode pins and the ring node number do not change while the chains shift, so they are bounded like a crossing.
set_max_delay 625 -ignore_clock_latency -from [get_ports {rx_p*_mode_400g ring_node_id*}]
# static while the chains shift
set_false_path -hold -from [get_ports {rx_p*_mode_400g ring_node_id*}]
