# the first buffer or inverter of P1's slice tree behind rx_l1_clk with its falling output 40 ps
# slower than its rising output, which narrows one phase at every register of that tree
set net [get_nets u_port1/rx_l1_clk]
set changed ""
foreach load [get_pins -of_objects $net -filter "direction == input"] {
  set cell [get_cells -of_objects $load]
  set master [get_lib_cells -of_objects $cell]
  if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
    continue
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set rise [get_property $output arrival_max_rise]
  set fall [get_property $output arrival_max_fall]
  set input_rise [get_property $load arrival_max_rise]
  set input_fall [get_property $load arrival_max_fall]
  set delay [expr {[get_property $master is_inverter] ? max($rise - $input_fall, $fall - $input_rise) : max($rise - $input_rise, $fall - $input_fall)}]
  set_assigned_delay -cell -fall -from $load -to $output [expr {$delay + 40.0}]
  set changed [get_full_name $cell]
  puts "slice_clock_phase_slow_fall: $changed ([get_property $cell ref_name]) falls in [format %.1f [expr {$delay + 40.0}]] ps"
  break
}
if {$changed eq ""} {
  error "no buffer or inverter on u_port1/rx_l1_clk"
}
