# after global placement: scan chains by location, then port buffers and crossing drivers

# The regions have done their work in global placement. Left in, they would keep repair
# buffers out of the south strip and the bus stages, since no new cell joins a group.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffers from the timing-driven global placement can stand on either side of a pipe
# row and would make a net cross it several times; the crossings are laid out on the
# bare nets, and repair buffers each side again afterwards.
remove_buffers

source [file join [file dirname [info script]] scan_chains.tcl]

# the chains were joined in the database, behind the timer's back
estimate_parasitics -placement

source [file join [file dirname [info script]] crossings.tcl]
