# a clock buffer of its own beside each SRAM's clock pin
# The tree builder would otherwise put the SRAMs on a macro tree of its own, clocked well ahead
# of the registers that read them. Behind a buffer each SRAM is a branch that the builder balances
# against the register leaves of the core clock, and the buffer drives only the pin's short wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set box [$inst getBBox]
  set location [list [expr {([$box xMin] - 2.0 * $dbu) / $dbu}] [expr {double($y) / $dbu}]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins [$inst getName]/clk] \
    -location $location -buffer_name sram_clock_buffer -net_name sram_clock
  incr sram_buffers
}
puts "SRAM clock buffers: $sram_buffers"
