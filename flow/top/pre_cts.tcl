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

# BRIDGE TEST CLOCK
# In test mode the APB bridge's registers take clk through input B1 of the clock mux. The tree builder takes that
# pin for a macro and delays it to the tiles' insertion: the bridge was clocked 480 ps after the core registers in
# shift mode (top run 14, hold -542.6 ps into the bridge). The pin leaves the clock net now and joins the tree once
# it is built, at the arrival that puts the bridge's registers at the core registers' mean.
set mux [$block findInst u_bridge_clock_mux.u_select]
if {$mux eq "NULL"} {
  utl::error FLW 41 "no bridge clock mux u_bridge_clock_mux.u_select"
}
set ::bridge_test_pin [$mux findITerm B1]
if {[$::bridge_test_pin getNet] ne $clock_net} {
  utl::error FLW 42 "the bridge clock mux's B1 input is not on the clk net"
}
$::bridge_test_pin disconnect
puts "Bridge test clock pin held off the tree: [$mux getName]/B1"

source $::env(TOP_FLOW)/legalizer.tcl
source $::env(TOP_FLOW)/clock_gates.tcl
detailed_placement
source $::env(TOP_FLOW)/clock_structure.tcl

