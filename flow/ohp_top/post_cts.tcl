# each SRAM clock pin joins the nearest leaf of the register tree that its old net became
set block [ord::get_db_block]
dict for {name root} $::sram_clock_nets {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lassign [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
  set best ""
  set distance 0
  foreach leaf [$block getInsts] {
    set leaf_name [$leaf getName]
    if {![string match clkbuf_leaf_* $leaf_name] || [string range $leaf_name end-[string length $root] end] ne "_$root"} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $span < $distance} {
      set best $leaf
      set distance $span
    }
  }
  if {$best eq ""} {
    error "no leaf of the tree on $root for $name"
  }
  [$inst findITerm clk] connect [[$best findITerm Y] getNet]
  # the SRAM's clock pin and its wire pushed the leaf's slew to 89 ps at SS, against a limit of
  # 60, so the leaf that takes one is upsized
  $best swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
}
puts "SRAM clock pins hung on the register tree: [dict size $::sram_clock_nets]"

# balanced scan clock
source [file join [file dirname [info script]] scan_clock.tcl]

source $::env(COMMON_FLOW_DIR)/post_cts.tcl
