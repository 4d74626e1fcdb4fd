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
# every port in 400G mode, each slice mux selects its port's receive clock
set_case_analysis 1 [get_ports rx_p*_mode_400g]
# functional clocks at the test muxes, clock gates without test enable
set_case_analysis 0 [get_ports scan_mode]
# no shift, so the scan multiplexers pass functional data
set_case_analysis 0 [get_ports scan_en]
# The mode pin stops at the enable synchronizers, so the lane-side gate of every slice mux is
# held low here. Otherwise the lane clocks would reach the slices beside the receive clocks.
set_case_analysis 0 [get_pins u_port*_clock_mux*.u_gate_b.u_cell/GCLK]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# receive lanes
foreach port {0 1 2 3} {
    set receive [at_mean_arrival rxp_p$port]
    set_input_delay {*}$receive -max 260 [get_ports rx_p${port}_l*_data*]
    set_input_delay {*}$receive -min 0 [get_ports rx_p${port}_l*_data*]
}

# fabric
set core [at_mean_arrival core]
set_output_delay {*}$core -max 320 [get_ports fab_*]
set_output_delay {*}$core -min 0 [get_ports fab_*]

# transmit-side status
set_output_delay {*}$core -max 340 [get_ports txs_*]
set_output_delay {*}$core -min 0 [get_ports txs_*]

# management stream
set_input_delay {*}$core -max 300 [get_ports mgt_tready]
set_input_delay {*}$core -min 0 [get_ports mgt_tready]
set_output_delay {*}$core -max 300 [get_ports {mgt_tdata* mgt_tvalid mgt_tlast mgt_tid* mgt_tuser}]
set_output_delay {*}$core -min 0 [get_ports {mgt_tdata* mgt_tvalid mgt_tlast mgt_tid* mgt_tuser}]

# register ring
set ring [at_mean_arrival ring]
set_input_delay {*}$ring -max 900 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 900 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# resets
# The reset pins are asynchronous and reach only synchronizers, so they are bounded to one
# core period and have no hold check.
set_max_delay 625 -ignore_clock_latency -from [get_ports {rx_p*_rst_n core_rst_n ring_rst_n}]
# asynchronous reset pins, see above
set_false_path -hold -from [get_ports {rx_p*_rst_n core_rst_n ring_rst_n}]

# static inputs
# the ring node number is a strap, bounded like a crossing
set_max_delay 625 -ignore_clock_latency -from [get_ports ring_node_id*]
# the strap never changes in operation
set_false_path -hold -from [get_ports ring_node_id*]
# FRAME_ROUNDS is written only while the ports are in reset, so its way into the partitions is bounded like a crossing
set_max_delay 625 -ignore_clock_latency -to [get_pins u_port?/reg_rounds*]
# static while the slices run
set_false_path -hold -to [get_pins u_port?/reg_rounds*]

# scan ports
# The chains are read only in shift, where the scan_shift mode times them. Here they are only bounded.
set_max_delay 625 -ignore_clock_latency -from [get_ports scan_in*]
# scan input, not captured in this mode
set_false_path -hold -from [get_ports scan_in*]
# chain outputs are bounded in this mode, see the scan inputs
set_max_delay 625 -ignore_clock_latency -to [get_ports scan_out*]
# chain outputs, not captured in this mode
set_false_path -hold -to [get_ports scan_out*]

# scan links
# A lockup latch hands a chain from one clock tree to the next and is read only in shift. Here
# scan_en is 0 by case analysis, but the scan flop's check on its scan input carries no
# condition, so the timer would still time each latch into the next tree's flop as a
# functional crossing. Each such link is bounded like the scan ports instead. The latches exist
# once the chains are stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    # shift-only link into another clock tree, see above
    set_max_delay 625 -ignore_clock_latency -from $lockups
    # shift-only link, no hold relation between the trees here
    # With scan_en at 0 no latch output reaches a state element: the equivalence run of the
    # routed netlist with scan_en held at 0 (make equivalence-final) proves it equal to the
    # RTL, which has no scan path.
    set_false_path -hold -from $lockups
}

# group arm into the partitions
# Each arm level is synchronized in its slice clock inside the partition, so its way there is
# bounded to one core period.
set_max_delay 625 -ignore_clock_latency -to [get_pins u_port?/grp_l*_arm]
# synchronized inside the partition, no hold relation
set_false_path -hold -to [get_pins u_port?/grp_l*_arm]

# slice clock mux enables
foreach port {0 1 2 3} {
    foreach lane {0 1 2 3} {
        # The lane-side enable reaches the receive-side synchronizer of its mux. The crossing is
        # bounded to one core period.
        set_max_delay 625 -ignore_clock_latency -from [get_clocks rxl_p${port}_l$lane] -to [get_clocks rxp_p$port]
        # synchronized enable, no hold relation
        set_false_path -hold -from [get_clocks rxl_p${port}_l$lane] -to [get_clocks rxp_p$port]
    }
}

# ring and core
# The request, the held address and data, the acknowledge and the held response cross through
# synchronizers and qualified holds. Their skew is bounded to one core period.
set_max_delay 625 -ignore_clock_latency -from [get_clocks ring] -to [get_clocks core]
# synchronized handshake, no hold relation
set_false_path -hold -from [get_clocks ring] -to [get_clocks core]
# response side of the handshake, see above
set_max_delay 625 -ignore_clock_latency -from [get_clocks core] -to [get_clocks ring]
# synchronized handshake, no hold relation
set_false_path -hold -from [get_clocks core] -to [get_clocks ring]
