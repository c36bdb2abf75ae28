# The island's rows are for the two clocks' trunk buffers. The tree builder also puts there
# the leaf buffer of the branch that runs down the channel to the configuration hold in the
# south strip, and that buffer's current joins the trunk buffers' on the island's one M5
# supply pair. Any cell in the island other than the trunk's moves to the south strip at the
# channel's foot, and the island is blocked around the trunk buffers, so that no repair
# after this puts a cell there.
set block [ord::get_db_block]
lassign $::island_box island_left island_bottom island_right island_top
set foot_x [ord::microns_to_dbu [::plan::channel_centre 1]]
set foot_y [ord::microns_to_dbu [expr {$::plan::south_row - 2.16}]]
set kept {}
set moved 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] <= $island_left || [$box xMin] >= $island_right || [$box yMax] <= $island_bottom
    || [$box yMin] >= $island_top} {
    continue
  }
  if {[$inst isFixed]} {
    lappend kept $box
  } else {
    $inst setLocation $foot_x $foot_y
    incr moved
  }
}
utl::info FLW 866 "$moved cells moved from the island to the channel's foot"
if {[llength $kept] > 0} {
  set kept_left [tcl::mathfunc::min {*}[lmap box $kept {$box xMin}]]
  set kept_right [tcl::mathfunc::max {*}[lmap box $kept {$box xMax}]]
  set kept_bottom [tcl::mathfunc::min {*}[lmap box $kept {$box yMin}]]
  set kept_top [tcl::mathfunc::max {*}[lmap box $kept {$box yMax}]]
  set pieces [list [list $island_left $island_bottom $kept_left $island_top] \
    [list $kept_right $island_bottom $island_right $island_top] \
    [list $kept_left $island_bottom $kept_right $kept_bottom] \
    [list $kept_left $kept_top $kept_right $island_top]]
} else {
  set pieces [list $::island_box]
}
foreach piece $pieces {
  lassign $piece left bottom right top
  if {$right > $left && $top > $bottom} {
    odb::dbBlockage_create $block $left $bottom $right $top
  }
}

source [file join [file dirname [info script]] pipe_trunk.tcl]

# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
