set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(NOTCH_AREA) notch_llx notch_lly notch_urx notch_ury

# notch rows cut around the keep-out, with the row below the notch
# That row is cut across the notch's width too, so that the rail on the notch's lower edge stops
# at its sides and the notch carries no supply wiring below M5.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_lly * $dbu - $row_height || [$box yMin] >= $notch_ury * $dbu} {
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
set notch [list $notch_llx $notch_lly $notch_urx $notch_ury]
create_blockage -region $notch
foreach layer {M1 M2 M3 M4} {
  create_obstruction -region $notch -layer $layer
}
