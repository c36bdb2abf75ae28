# The tree builder would balance the top's registers against each pipe's latest internal
# clock path, through a tree that reaches the pipes late. The pipes' clock pins leave the
# net here; after the tree they are fed by a trunk of their own (pipe_trunk.tcl).
set ::pipe_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "nsh_pipe"} {
    continue
  }
  set pin [$inst findITerm core_clk]
  lappend ::pipe_clock_pins [list $pin [$pin getNet]]
  $pin disconnect
}
utl::info FLW 861 "[llength $::pipe_clock_pins] pipe clock pins held out of the tree"

source [file join [file dirname [info script]] clock_trunk.tcl]
