foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# The router's writer keeps the fill, tap and decap cells unless -remove_cells names them.
write_verilog $::env(HANDOFF_NETLIST)
