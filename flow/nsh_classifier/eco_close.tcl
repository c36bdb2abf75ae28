# Third timing ECO on the routed top, after eco_skew.tcl.
#
# The port budgets count from the register nearest the mean clock arrival, which the
# constraints pick when they are read. The second ECO stage reads them before its delay
# cells move that mean some ps later, and keeps its reference register for all its rounds;
# sign-off picks the register on the final tree. This stage reads the constraints again on
# the balanced tree, so that its budgets count from the arrival that sign-off's do, takes out
# the hold cells that input paths missing setup no longer need, gives clock gates whose enable
# is short the faster gate, repairs in the rounds of eco.tcl, and at the end fills the clock
# buffer island.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/5_5_eco_skew.odb
# the wire estimate of the nets that a round changes, as the flow's stages use it
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {[info exists ::env(LAYOUT_SETTINGS_TCL)]} {
  source $::env(LAYOUT_SETTINGS_TCL)
}
source [file join [file dirname [info script]] eco_procs.tcl]

# The hold repair after the clock tree pads input paths against the placed tree's estimate,
# at both corners; the routed wires and the second stage's delay cells leave some of them
# with far more hold than the fast corner needs and short of setup at the slow one (lane 0's
# data inputs held by 45 ps and the scan inputs into pipe 0's dispatch stage by 29 ps, with
# up to nine hold cells each, on the layout of commit 482f903). On each input path that has
# less than ::hold_trim_aim of setup, its hold cells go out one at a time, slowest first,
# while every end behind the cell keeps ::hold_trim_keep of hold at both corners; a cell
# whose removal leaves less goes back in, and the next smaller one is tried.
# The aim is twice the ECO's setup margin, since the rounds after the trim reroute these
# nets, and an input path whose setup slack lay above the margin at the trim missed by
# 0.2 ps after them (lane 0's data input 485, which held by 45 ps with eight hold cells).
set ::hold_trim_aim [expr {2.0 * $::env(ECO_SETUP_MARGIN)}]
set ::hold_trim_keep 10.0

# the least hold slack at the ends behind PIN
proc hold_behind {pin} {
  set least 1e9
  foreach end [get_fanout -from $pin -endpoints_only -flat] {
    if {[sta::object_type $end] ne "Pin"} {
      continue
    }
    set value [get_property $end slack_min]
    if {$value ne "" && $value < $least} {
      set least $value
    }
  }
  return $least
}

proc trim_hold_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set ends {}
  foreach path [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [sta::time_ui_sta $::hold_trim_aim] -sort_by_slack] {
    set start [[lindex [$path points] 0] pin]
    if {[$start is_top_level_port] && ![[$path pin] is_top_level_port]} {
      lappend ends [get_full_name [$path pin]]
    }
  }
  foreach end $ends {
    set end_pin [get_pins $end]
    set slack [get_property $end_pin slack_max]
    # the hold cells on the end's worst setup path, with their delay at the slow corner
    set path [lindex [sta::find_timing_paths -to $end_pin -path_delay max -group_path_count 1 \
      -endpoint_path_count 1] 0]
    set cells {}
    foreach point [$path points] {
      set pin [$point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [get_property $pin instance]]
      if {[string match hold* $name]} {
        set delay [expr {[sta::time_sta_ui [$point arrival]] - [get_property [get_pins $name/A] arrival_max_fall]}]
        lappend cells [list $delay $name]
      }
    }
    foreach cell [lsort -real -decreasing -index 0 $cells] {
      if {$slack >= $::hold_trim_aim} {
        break
      }
      lassign $cell delay name
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set loads {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      set box [$inst getBBox]
      set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      set hold_before [hold_behind [get_pins $name/Y]]
      remove_buffers $name
      set hold [tcl::mathfunc::min {*}[lmap load $loads {hold_behind $load}]]
      if {$hold < $::hold_trim_keep} {
        insert_buffer -buffer_cell $master -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
          -location $location -buffer_name hold_trim_ -net_name hold_trim_
        puts [format "ECO %s: setup slack %.1f ps; without %s (%s) hold would be %.1f ps: put back" \
          $end $slack $name $master $hold]
        continue
      }
      incr removed
      set after [get_property $end_pin slack_max]
      puts [format "ECO %s: setup slack %.1f ps without %s (%s, %.1f ps), hold %.1f ps (was %.1f ps)" \
        $end $after $name $master $delay $hold $hold_before]
      set slack $after
    }
  }
  return $removed
}

# A clock gate's enable must arrive its setup time before the clock: about 57 ps for the
# RVT gate at the slow corner and 41 ps for the LVT gate of the same size and footprint.
# A gate whose enable has less than the ECO's setup margin takes the LVT gate, which needs
# no new wires, and keeps it if the enable gains, the design's negative slack does not grow
# and the worst hold slack stays at ::hold_trim_keep or, where it was less, does not fall.
proc faster_clock_gates {} {
  set changed 0
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*_75t_R" *] {
    set name [get_full_name $gate]
    set enable [get_pins $name/ENA]
    set slack [get_property $enable slack_max]
    if {$slack >= $::env(ECO_SETUP_MARGIN)} {
      continue
    }
    set master [get_property $gate ref_name]
    set faster [string map {_75t_R _75t_L} $master]
    set tns [total_negative_slack -max]
    set hold [worst_slack -min]
    replace_cell $gate $faster
    set after [get_property $enable slack_max]
    if {$after <= $slack || [total_negative_slack -max] < $tns || [worst_slack -min] < min($hold, $::hold_trim_keep)} {
      replace_cell $gate $master
      puts [format "ECO %s: enable setup slack %.1f ps, %.1f ps with %s: kept %s" $name $slack $after $faster $master]
      continue
    }
    incr changed
    puts [format "ECO %s: enable setup slack %.1f ps with %s, %.1f ps with %s" $name $slack $master $after $faster]
  }
  return $changed
}

set spef $::env(RESULTS_DIR)/5_6_eco_close.spef
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
extract_routed $spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
report_state "round 0, extracted"

# The rounds are those of eco.tcl; the first also takes out the surplus hold cells and then
# gives the clock gates whose enable is short the faster gate.
eco_rounds $spef 5_6_eco_close {apply {{} {
  trim_hold_buffers
  faster_clock_gates
}}}

# The placement blockages over the clock buffer island (cts_post.tcl), the top's only hard
# ones, kept the repairs out of it; after the last repair they go, and the island's free
# sites take fillers, so that the n-well of every island row reaches a tap. Left empty, the
# rows of the two trunk buffers failed the wells item of sign-off's LVS.
set island_blockages 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr island_blockages
  }
}
puts "ECO: $island_blockages placement blockages removed before the last fill"
filler_placement $::env(FILL_CELLS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_6_eco_close.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_6_eco_close.sdc
