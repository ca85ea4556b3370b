Top runs 2 to 5: keeping the SRAM hold strips free
==================================================

A 3 um strip along each SRAM pin edge is kept for the hold buffers of the SRAM inputs.

- Run 2 made the strips hard placement blockages. Detailed placement failed: ``[ERROR DPL-0033] detailed
  placement checks failed``, with 1,836 well taps and row end caps inside the strips.
- Run 3 made them soft. Placement passed, but 3 to 133 logic cells sat in each strip, since global
  placement ignores soft blockages and the flow's placement improvement moved cells in.
- Run 4 kept them hard during global placement and legalized in a hook: still 1 to 109 cells a strip,
  moved back by the flow's improvement pass.
- Run 5 legalizes and improves the placement while the strips are hard, then makes them soft for the
  flow's own pass with its improvement step off. ``check_floorplan.tcl`` then passed with every strip
  empty.
