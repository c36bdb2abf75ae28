# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead
# of the registers. Their clock pins leave the net here and join the register tree after.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::memory_clock_pins [list $pin [$pin getNet]]
  $pin disconnect
}
utl::info FLW 921 "[llength $::memory_clock_pins] SRAM clock pins held out of the tree"
