# lane clocks
# The timing views serve both functional modes, so every slice clock pin gets a clock of its
# own and the mode pin stays free. The views then carry each lane's arcs to its own slice and,
# for 400G mode, to the other slices and the PHY lock.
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
# functional operation, no test clock gating
set_case_analysis 0 [get_ports scan_mode]
# no shift, so the scan multiplexers pass functional data
set_case_analysis 0 [get_ports scan_en]

# port loads
# No driving cell is set, because it would be counted into every arc of the views.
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
# The mode pin and FRAME_ROUNDS change only while the port is in reset, so they are bounded like a crossing
set_max_delay 625 -ignore_clock_latency -from [get_ports {rx_mode_400g reg_rounds*}]
# static while the slices run
set_false_path -hold -from [get_ports {rx_mode_400g reg_rounds*}]

# scan ports
# The chains are read only in shift, where the scan_shift mode times them. Here they are only bounded.
# Their hold is left in, so that the views carry a hold check at each scan input and the early
# clock-to-output arcs of each chain output, which the top times in shift. Without them the top
# saw no hold check at the scan inputs, and flat timing found -11.1 ps at FF from scan_in[4] into
# the first flop of P0's chain 0 (runs/011).
set_max_delay 625 -ignore_clock_latency -from [get_ports scan_in*]
# chain outputs are bounded in this mode, see the scan inputs
set_max_delay 625 -ignore_clock_latency -to [get_ports scan_out*]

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
