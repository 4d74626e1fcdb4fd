# the first buffer or inverter behind the OR of p0l0 swapped for the other kind, which leaves an
# odd number of inversions to every slice clock pin behind it
set net [get_nets -of_objects [get_pins u_port0_clock_mux0.u_or/Y]]
set changed ""
foreach load [get_pins -of_objects $net -filter "direction == input"] {
  set cell [get_cells -of_objects $load]
  set master [get_lib_cells -of_objects $cell]
  if {[get_property $master is_buffer]} {
    set changed INVx4_ASAP7_75t_R
  } elseif {[get_property $master is_inverter]} {
    set changed BUFx4_ASAP7_75t_R
  } else {
    continue
  }
  puts "clock_mux_odd_inversion: [get_full_name $cell] [get_property $cell ref_name] becomes $changed"
  replace_cell $cell [get_lib_cells $changed]
  break
}
if {$changed eq ""} {
  error "no buffer or inverter behind u_port0_clock_mux0.u_or/Y"
}
