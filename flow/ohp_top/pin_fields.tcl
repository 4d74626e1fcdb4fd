set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro outlines in um
set column_east 0
set sram_columns {}
set sram_rows {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    ohp_port {
      set column_east [expr {max($column_east, [$box xMax])}]
    }
    fakeram_256x64 {
      dict set sram_columns [$box xMin] [$box xMax]
      dict set sram_rows [$box yMin] [$box yMax]
    }
  }
}
set core [$block getCoreArea]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# The strip between the partition column and the first SRAM column holds the partitions' east
# pins and the first column's pins, all on M4, and every wire between them changes layer there.
# Beside P2 the release 1.0 top held cells on 58% of it after placement and 69% after the repairs
# at global routing, which overflowed there on every layer, so its cells are held to 30% (runs/013).
set west_edges [lsort -integer [dict keys $sram_columns]]
set strip [list [expr {$column_east / double($dbu)}] $core_lly \
  [expr {[lindex $west_edges 0] / double($dbu)}] $core_ury]
create_blockage -region $strip -max_density $::env(PIN_STRIP_DENSITY)

# gaps between SRAM columns beside each SRAM row, where the next column's pins face west
foreach west [lrange $west_edges 1 end] {
  set east_of_previous 0
  dict for {column_west column_east_edge} $sram_columns {
    if {$column_east_edge < $west} {
      set east_of_previous [expr {max($east_of_previous, $column_east_edge)}]
    }
  }
  dict for {row_lly row_ury} $sram_rows {
    create_blockage -region [list [expr {$east_of_previous / double($dbu)}] [expr {$row_lly / double($dbu)}] \
      [expr {$west / double($dbu)}] [expr {$row_ury / double($dbu)}]] -max_density $::env(PIN_GAP_DENSITY)
  }
}

# channel between the partitions beside the keep-out, west of it
# A cell there reaches the east region only over the keep-out, where M6 is the one horizontal
# layer left, and the group alignment logic that the placer put there overflowed it (runs/032).
# The blockage holds for global placement, like those above, since its rows keep their taps.
set keepout [split $::env(KEEPOUT_AREA)]
set keepout_middle [expr {([lindex $keepout 1] + [lindex $keepout 3]) / 2.0 * $dbu}]
set channel_lly 0
set channel_ury [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ohp_port"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= $keepout_middle} {
    set channel_lly [expr {max($channel_lly, [$box yMax])}]
  } else {
    set channel_ury [expr {min($channel_ury, [$box yMin])}]
  }
}
create_blockage -region [list $::env(PORT_X) [expr {$channel_lly / double($dbu)}] [lindex $keepout 0] \
  [expr {$channel_ury / double($dbu)}]] -max_density 1
