# The partial blockages over the pin fields hold for global placement only, because the legalizer
# fails every tap and end cap that stands under one.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
