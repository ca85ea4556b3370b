# HOLD BUFFER STRIPS
# Logic is legalized and improved while the strip blockages are hard. The strips also hold well taps and row end
# caps, which a hard blockage fails in the placement check (DPL-0004), so the blockages turn soft for the flow's
# own legalization and check, which run without improvement so the placed cells stay out.
detailed_placement
improve_placement
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}
