source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

# the layout tools' own settings for the top, where the tools file gives them
if {[info exists ::env(LAYOUT_SETTINGS_TCL)]} {
  source $::env(LAYOUT_SETTINGS_TCL)
}

# The regions have done their work in global placement. Left in, they would keep repair
# buffers out of the south strip and the bus stages, since no new cell joins a group.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The island's rows are kept for the clock trunk, which goes in after the tree.
odb::dbBlockage_create $block {*}[::plan::island_inner_box]

# Buffers from the timing-driven global placement were sized before the scan chains and
# port buffers; repair buffers the nets again afterwards.
remove_buffers

source [file join [file dirname [info script]] scan_chains.tcl]

# the chains were joined in the database, behind the timer's back
estimate_parasitics -placement

source [file join [file dirname [info script]] port_buffers.tcl]
