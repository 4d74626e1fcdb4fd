set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(NOTCH_AREA) notch_llx notch_lly notch_urx notch_ury

# notch rows cut around the keep-out
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_lly * $dbu || [$box yMin] >= $notch_ury * $dbu} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] x y
  set end [expr {$x + [$row getSiteCount] * $spacing}]
  odb::dbRow_destroy $row

  set west_sites [expr {int(($notch_llx * $dbu - $x) / $spacing)}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $spacing
  }
  set east_x [expr {$x + int(ceil(($notch_urx * $dbu - $x) / double($spacing))) * $spacing}]
  set east_sites [expr {($end - $east_x) / $spacing}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
  }
}

# no cells and no routing below M5 in the notch
# The routing obstructions start half a row up, because the rails of the row below the notch
# lie on its lower edge and their via stacks to the straps would otherwise be left out there.
set notch [list $notch_llx $notch_lly $notch_urx $notch_ury]
create_blockage -region $notch
set wiring_notch [list $notch_llx [expr {$notch_lly + 0.135}] $notch_urx $notch_ury]
foreach layer {M1 M2 M3 M4} {
  create_obstruction -region $wiring_notch -layer $layer
}
