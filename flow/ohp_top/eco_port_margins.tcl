# chain outputs in shift
# Their hold budget counts from the register nearest the shift clock's mean arrival, and timers
# pick different registers within a few picoseconds of it. At FF in shift, flat timing read
# scan_out[15] at +5.5 ps with the router's pick and -1.6 ps with openroad's, which lies 6.4 ps
# later (runs/011). Repair therefore holds the chain outputs 17 ps beyond its own margin, the
# worst pick seen and 10 ps more, in this mode only. Sign-off's budget stays as committed.
set_mode scan_shift
set_output_delay {*}[at_mean_arrival scan] -min -17 -add_delay [get_ports scan_out*]
