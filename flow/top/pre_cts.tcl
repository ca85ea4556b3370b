source $::env(TOP_FLOW)/floorplan_util.tcl

# HOLD BUFFER STRIPS
# The strips along the SRAM pin edges are the floorplan's only placement blockages. They open now, for the hold
# buffers of the repair after the tree.
set block [ord::get_db_block]
set strips 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr strips
}
puts "Hold buffer strips opened: $strips"

# SRAM CLOCKS
# The tree builder would put the SRAMs on the tiles' macro tree, clocked well before the registers around them.
# Their clock pins leave the clock net now and join the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach master_name {fakeram7_64x256 fakeram_256x128 fakeregfile_32x46} {
  foreach inst [insts_of $master_name] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $clock_net} {
        lappend ::sram_clock_pins $iterm
        $iterm disconnect
      }
    }
  }
}
puts "Clock pins of SRAMs held off the tree: [llength $::sram_clock_pins]"

source $::env(TOP_FLOW)/legalizer.tcl
