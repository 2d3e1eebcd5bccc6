# the platform takes 51 ohm/um for clock wires, while the tree runs on M4 to M7 (M5 has 19)
set_wire_rc -clock -layer M5

# The tree builder gives macros a short tree of their own, which clocked the SRAMs up to 80 ps
# away from their registers. Their clock pins leave the net here, and flow/clock.tcl gives
# each a leaf buffer of its own on the register tree, fed from the net above the nearest leaf.
global sram_clocks
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock_tree: [llength $sram_clocks] SRAM clock pins held off the tree"
