set strips $::env(SLICE_STRIPS)

# lanes and fabric outputs beside their slice strip
for {set lane 0} {$lane < 4} {incr lane} {
  set low [expr {[lindex $strips $lane] + 0.5}]
  set high [expr {[lindex $strips [expr {$lane + 1}]] - 0.5}]

  set_io_pin_constraint -pin_names [get_ports rx_l${lane}_clk] -region left:$low-$high
  # Each lane's data pins stand in the middle 8 um of its strip. Left free, the placer put lane 1
  # at the top of its strip and lane 2 at the bottom of its own, and the wires of both ran along
  # the edge to their registers and overflowed there (runs/032).
  set middle [expr {($low + $high) / 2}]
  set_io_pin_constraint -pin_names [get_ports rx_l${lane}_data*] -region left:[expr {$middle - 4}]-[expr {$middle + 4}]
  set_io_pin_constraint -pin_names [get_ports rx_l${lane}_data*] -group -order

  set core_outputs [get_ports "fab_l${lane}_* txs_l${lane}_* grp_l${lane}_*"]
  set_io_pin_constraint -pin_names $core_outputs -region right:$low-$high
  set_io_pin_constraint -pin_names [get_ports fab_l${lane}_block*] -group -order
}

# the rest by side
set_io_pin_constraint -pin_names [get_ports "rx_rst_n rx_mode_400g"] -region left:*
set_io_pin_constraint -pin_names [get_ports "core_clk core_rst_n reg_*"] -region right:*
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:*
