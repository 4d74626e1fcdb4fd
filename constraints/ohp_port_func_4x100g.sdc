# lane clocks
foreach lane {0 1 2 3} {
    create_clock -name rxl$lane -period 639.93 [get_ports rx_l${lane}_clk]
}
set_clock_uncertainty -setup 19.2 [get_clocks rxl*]
set_clock_uncertainty -hold 8 [get_clocks rxl*]

# core clock
create_clock -name core -period 625 [get_ports core_clk]
set_clock_uncertainty -setup 18.75 [get_clocks core]
set_clock_uncertainty -hold 8 [get_clocks core]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# 4x100G mode forces the rotation to zero and gates the PHY lock, so no path joins two slices
set_case_analysis 0 [get_ports rx_mode_400g]
# functional operation, no test clock gating
set_case_analysis 0 [get_ports scan_mode]
# no shift, so the scan multiplexers pass functional data
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
# The abstract's timing views are written from a copy without the driving cell, which would
# otherwise be counted into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# lanes from the top's input registers
foreach lane {0 1 2 3} {
    set receive [at_mean_arrival rxl$lane]
    set_input_delay {*}$receive -max 200 [get_ports rx_l${lane}_data*]
    set_input_delay {*}$receive -min 0 [get_ports rx_l${lane}_data*]
}

# fabric, transmit-side status and group alignment
set core [at_mean_arrival core]
set_output_delay {*}$core -max 340 [get_ports {fab_* txs_* grp_*_switch grp_*_unarmed}]
set_output_delay {*}$core -min 0 [get_ports {fab_* txs_* grp_*_switch grp_*_unarmed}]
set_input_delay {*}$core -max 300 [get_ports grp_*_arm]
set_input_delay {*}$core -min 0 [get_ports grp_*_arm]

# register bus
set_input_delay {*}$core -max 300 [get_ports {reg_valid reg_write reg_address* reg_wdata*}]
set_input_delay {*}$core -min 0 [get_ports {reg_valid reg_write reg_address* reg_wdata*}]
set_output_delay {*}$core -max 340 [get_ports {reg_rvalid reg_rdata*}]
set_output_delay {*}$core -min 0 [get_ports {reg_rvalid reg_rdata*}]

# resets
# Both reset pins are asynchronous and reach only synchronizers and asynchronously cleared
# flags, so they are bounded to one core period and have no hold check.
set_max_delay 625 -ignore_clock_latency -from [get_ports {rx_rst_n core_rst_n}]
# asynchronous reset pins, see above
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n}]

# static inputs
# FRAME_ROUNDS is written only while the port is in reset, so it is bounded like a crossing
set_max_delay 625 -ignore_clock_latency -from [get_ports reg_rounds*]
# FRAME_ROUNDS is static while the slices run
set_false_path -hold -from [get_ports reg_rounds*]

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

# slices to core
foreach lane {0 1 2 3} {
    # FIFO pointers, status levels, event toggles and the group number cross through
    # synchronizers or qualified holds. Their skew is bounded to one core period.
    set_max_delay 625 -ignore_clock_latency -from [get_clocks rxl$lane] -to [get_clocks core]
    # synchronized crossing, no hold relation
    set_false_path -hold -from [get_clocks rxl$lane] -to [get_clocks core]
    # The group arm, the core reset for the FIFO write side and the read side's reset state
    # reach the slice through synchronizers.
    set_max_delay 625 -ignore_clock_latency -from [get_clocks core] -to [get_clocks rxl$lane]
    # synchronized crossing, no hold relation
    set_false_path -hold -from [get_clocks core] -to [get_clocks rxl$lane]
}
