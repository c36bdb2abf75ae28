# Procedures of the top's timing ECO stages (eco.tcl, eco_skew.tcl and eco_close.tcl): extraction,
# reports and the rounds of repair and routing.

# The routed wires are extracted by the tool that sign-off runs, from a DEF of the database,
# since the router's own extraction read some paths up to 16 ps faster than sign-off's
# on the same wires.
proc extract_routed {spef} {
  set def [file rootname $spef].def
  write_def $def
  exec env ECO_DEF=$def ECO_SPEF=$spef $::env(ECO_EXTRACT_EXE) -exit -no_init -no_splash \
    -threads $::env(NUM_CORES) $::env(ECO_EXTRACT_TCL) >@ stdout 2>@ stderr
  file delete $def
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_state {title} {
  puts "ECO $title"
  report_wns -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

# pins of every signal net, to find the nets that the repair touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [[$iterm getMTerm] getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# the faults that the router's last report lists
proc route_faults {report} {
  if {![file readable $report]} {
    error "no routing report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Each round repairs against the last extraction. Rerouted nets can take a longer path
# than the estimate that repaired them, so the next round looks at them again. STEM names
# the reports; FIRST_ROUND_EDIT is a command that the first round runs before its repairs.
proc eco_rounds {spef stem {first_round_edit {}}} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set before [net_pins $block]
    remove_fillers
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -start_incremental
    if {$round == 1} {
      {*}$first_round_edit
    }

    # Setup is repaired only while it holds less than half its margin, and hold only where
    # setup repair broke it.
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
    if {[net_pins $block] ne $before || [worst_slack -max] < $::env(ECO_SETUP_MARGIN) / 2.0} {
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
      if {[worst_slack -min] < 0} {
        repair_timing -hold -hold_margin 0 -verbose
      }
    }

    # only new and resized cells move
    set after_repair [net_pins $block]
    set touched_cells [dict create]
    dict for {name terms} $after_repair {
      if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
        foreach term $terms {
          dict set touched_cells [lindex $term 0] 1
        }
      }
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }

    # Nets whose pins were added, removed, resized or moved lose their wires. A repair that
    # was taken back can also leave a net without its wires, and those are routed again too.
    set after [net_pins $block]
    set rerouted 0
    set changed 0
    dict for {name terms} $after {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        incr rerouted
        incr changed
      } elseif {$wire eq "NULL" && [llength $terms] + [llength [$net getBTerms]] > 1} {
        incr rerouted
      }
    }
    puts "ECO round $round: $rerouted nets routed again, $changed of them changed"
    if {$rerouted == 0} {
      global_route -end_incremental
      filler_placement $::env(FILL_CELLS)
      break
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$stem.rpt
    set report $::env(REPORTS_DIR)/${stem}_drc.rpt
    detailed_route -output_drc $report -verbose 1
    # The router stops when its count of faults no longer falls, and the design then counts
    # as routed although shorts and spacing faults are left, which the final extraction
    # refuses. A further call goes on from its wires.
    for {set again 0} {$again < 3 && [route_faults $report] > 0} {incr again} {
      puts "ECO round $round: [route_faults $report] routing faults left, the router goes on"
      detailed_route -output_drc $report -verbose 1
    }
    if {![design_is_routed]} {
      error "ECO round $round left unrouted nets"
    }
    if {[route_faults $report] > 0} {
      error "ECO round $round left [route_faults $report] routing faults ($report)"
    }
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    # A round that changed no net only routed again the nets whose wires a repair took back
    # and then undid; the next round would start from the same netlist and do the same.
    if {$changed == 0} {
      puts "ECO round $round changed no net: the ECO ends"
      break
    }
    extract_routed $spef
    report_state "round $round, extracted"
  }
}
