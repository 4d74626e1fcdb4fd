# chain outputs in shift
# Their hold budget counts from the register nearest the shift clock's mean arrival, and timers
# pick different registers within a few picoseconds of it. At FF in shift, flat timing read
# scan_out[15] at +5.5 ps with the router's pick and -1.6 ps with openroad's, which lies 6.4 ps
# later (runs/011). Repair therefore holds the chain outputs 17 ps beyond its own margin, the
# worst pick seen and 10 ps more, in this mode only. Sign-off's budget stays as committed.
set_mode scan_shift
set_output_delay {*}[at_mean_arrival scan] -min -17 -add_delay [get_ports scan_out*]

# functional inputs of the register ring and the readout during shift
# Their hold budget counts from the same pick. On the release candidate of record 017, sign-off
# picked u_regs.g_instance[6].u_dropped.nibble_full[2] at 287.0 ps (FF) and read ring_in_data[15]
# at -2.2 ps and mgt_tready at -2.2 ps, where this stage, with its own pick, had left them above
# its 4 ps margin. Repair holds them 17 ps beyond its margin as well.
set_input_delay {*}[at_mean_arrival scan] -min -17 -add_delay [get_ports {ring_in_* mgt_tready}]

# chain inputs and lane data inputs during shift
# Their hold budget counts from the same pick. On the top of runs/032 this stage left every chain
# input above its 4 ps margin with its own pick, where sign-off read scan_in[0] at +2.7 ps at FF
# (u_mgt.g_buffer[1].u_writer.payload[32]) and flat timing read it at -0.06 ps with the router's
# pick, whose register is clocked 45 ps before that flop. Repair holds the chain inputs, and the
# lane data inputs, whose budget in shift counts from the same register, 17 ps beyond its margin.
set_input_delay {*}[at_mean_arrival scan] -min -17 -add_delay [get_ports {scan_in* rx_p*_l*_data*}]

# core reset into the partitions, every mode
# The partition's timing view folds its own clock latency into the check at its core_rst_n pin,
# so the top's bound of 625 ps from core_rst_n leaves the path through the partition to its
# registers unbounded by that latency. On the release candidate of record 017, sign-off with the
# views read +123.0 ps at u_port0/core_rst_n (SS), where flat timing read -20.6 ps at
# u_port0/g_lane[0].g_slice.u_slice.u_fifo.u_write_cleared.flag against the same 625 ps, with
# 385.7 ps of the path in the top. Repair takes the top's part to 355 ps at most, flat's figure
# with 10 ps to spare, which is a bound of 475 ps at the pins with the view's 116 ps check.
foreach mode $::env(ECO_MODES) {
  set_mode $mode
  set_max_delay 475 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_port*/core_rst_n]
}
