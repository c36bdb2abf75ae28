# Second timing ECO on the routed top, after eco.tcl: port registers and registers at the
# pipes' pins whose clock ends far before the others' are balanced, clock gates whose enable
# or registers' inputs are short are clocked later, then registers whose inputs still miss,
# and setup is repaired again, against budgets that count from the routed clock tree.
#
# The database is read without the SDC that the first ECO wrote: that one holds the
# reference pin of the port budgets as it was chosen from the placement's estimate, some
# 10 ps from the mean clock arrival once the wires are extracted. The constraints are read
# after the extraction, so that the budgets count from the same arrival as sign-off's do.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYOUT_SETTINGS_TCL)]} {
  source $::env(LAYOUT_SETTINGS_TCL)
}
source [file join [file dirname [info script]] eco_procs.tcl]

# Sign-off's port-register skew limit is 34.5 ps about the mean (5% of core_clk's period).
# The flow reads the arrivals late at the slow corner, over a set of port registers that
# sign-off draws a little differently: at a threshold of 35 ps, registers that the flow read
# 34 ps early ended 37.7 ps early in sign-off (whole run 11). 30 ps leaves 4.5 ps for that.
# A BUFx4 at a clock pin adds about 28 ps.
set ::port_clock_cell BUFx4_ASAP7_75t_L
set ::port_clock_early 30.0
set ::port_clock_span 10.0
# A clock gate whose enable, or a path into its registers, has under 5 ps gets delay cells
# of the same kind, one at a time, while the paths that its registers launch into registers
# keep the ECO's setup margin and the paths into them 10 ps of hold.
set ::gate_clock_aim 5.0
set ::gate_clock_keep $::env(ECO_SETUP_MARGIN)
set ::gate_clock_hold 10.0
# at most six cells a gate, about 170 ps
set ::gate_clock_steps 6

# A register at a port whose clock ends far before the other port registers' spends that
# early arrival on its input paths and gives it to its output paths. Such a register gets
# delay cells in front of its clock pin, next to it, up to the port registers' mean arrival.
# Clock gates and the pipes' pins are no port registers here. A register is balanced if it
# ends more than ::port_clock_early before the mean (slow corner, late), and the cells of
# ::port_clock_cell go in until it is within ::port_clock_span.
proc port_registers {clock} {
  set found [dict create]
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[sta::object_type $pin] eq "Pin" && [get_property $pin lib_pin_name] eq "D"} {
      dict set found [get_full_name [get_property $pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[sta::object_type $pin] eq "Pin"} {
      dict set found [get_full_name [get_property $pin instance]] 1
    }
  }
  set registers {}
  foreach name [dict keys $found] {
    if {![string match DFF* [get_property [get_cells $name] ref_name]] && \
      ![string match SDF* [get_property [get_cells $name] ref_name]]} {
      continue
    }
    set pin [get_pins $name/CLK]
    if {[lsearch -exact [lmap object [get_property $pin clocks] {get_name $object}] $clock] >= 0} {
      lappend registers $pin
    }
  }
  return $registers
}

proc balance_port_registers {} {
  set block [ord::get_db_block]
  set added 0
  foreach clock {core_clk buf_clk} {
    set pins [port_registers $clock]
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$total / [llength $pins]}]
    puts [format "ECO %s: %d port registers, mean clock arrival %.1f ps" $clock [llength $pins] $mean]
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival > $mean - $::port_clock_early} {
        continue
      }
      set name [get_full_name $pin]
      puts [format "ECO %s: clock arrival %.1f ps, %.1f ps after the mean" $name $arrival [expr {$arrival - $mean}]]
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      set box [$inst getBBox]
      set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      for {set step 0} {$step < 4 && $arrival < $mean - $::port_clock_span} {incr step} {
        insert_buffer -buffer_cell $::port_clock_cell -net [get_nets -of_objects $pin] \
          -load_pins $pin -location $location \
          -buffer_name port_clock_delay_${added}_ -net_name port_clock_delay_${added}_
        # the repairs leave the delay cells as they are
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        [$block findInst [get_full_name [get_property $driver instance]]] setDoNotTouch 1
        incr added
        set arrival [get_property $pin arrival_max_rise]
        puts [format "ECO %s: clock arrival %.1f ps, %.1f ps after the mean" $name $arrival [expr {$arrival - $mean}]]
      }
    }
  }
  return $added
}

# The mean clock arrival (slow corner, late) of each clock's port registers, and the clock of
# each port register by instance name, as a list {means port_clock} of two dicts.
proc port_register_means {} {
  set means [dict create]
  set port_clock [dict create]
  foreach clock {core_clk buf_clk} {
    set total 0.0
    set pins [port_registers $clock]
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      dict set port_clock [get_full_name [get_property $pin instance]] $clock
    }
    dict set means $clock [expr {$total / [llength $pins]}]
  }
  return [list $means $port_clock]
}

# A delay cell of CELL in front of the clock pin of instance NAME, placed at it, named from
# PREFIX. Returns what take_out_clock_delay needs: the clock pin's terminal, its net before the
# cell, the cell and the cell's output net.
proc put_clock_delay {name cell prefix} {
  set block [ord::get_db_block]
  set clock_pin [get_pins $name/CLK]
  set clock_iterm [[$block findInst $name] findITerm CLK]
  set clock_net [$clock_iterm getNet]
  set box [[$block findInst $name] getBBox]
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects $clock_pin] \
    -load_pins $clock_pin -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name ${prefix}_ -net_name ${prefix}_
  set delay_net [$clock_iterm getNet]
  set delay_cell [[lindex [lmap iterm [$delay_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  return [list $clock_iterm $clock_net $delay_cell $delay_net]
}

proc take_out_clock_delay {delay} {
  lassign $delay clock_iterm clock_net delay_cell delay_net
  $clock_iterm disconnect
  $clock_iterm connect $clock_net
  odb::dbInst_destroy $delay_cell
  odb::dbNet_destroy $delay_net
}

# The registers that a clock gate feeds, through the buffers and inverters of its tree.
proc gated_registers {gate} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[[$block findInst $gate] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match DFF* $master] || [string match SDF* $master]} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

# The least setup slack of the paths that a gate's registers launch into registers. Paths
# into scan inputs are left out, although sign-off's functional mode times them too (with
# scan_en held at 0), so a delay cell can cost such a path more than this reads.
# Paths to output ports are left to the port registers' clock offset, which the caller
# bounds: their budgets count from the port registers' mean arrival, and the flow reads
# them from the early arrival of the reference register where sign-off takes the late one.
proc launched_slack {registers} {
  set clock_pins {}
  foreach register $registers {
    lappend clock_pins [get_pins $register/CLK]
  }
  set least 1e9
  foreach path [sta::find_timing_paths -from $clock_pins -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [$path pin]]
    if {[string match */SI $end] || [[$path pin] is_top_level_port]} {
      continue
    }
    set least [expr {min($least, [sta::time_sta_ui [$path slack]])}]
    break
  }
  return $least
}

# The least setup slack at a clock gate's enable and at the data and scan inputs of its
# registers, which sign-off's functional mode times alike.
proc gate_slack {gate registers} {
  set least [get_property [get_pins $gate/ENA] slack_max]
  foreach register $registers {
    foreach pin [get_pins -quiet [list $register/D $register/SI]] {
      set value [get_property $pin slack_max]
      if {$value ne "" && $value < $least} {
        set least $value
      }
    }
  }
  return $least
}

# The least hold slack at the data pins of a gate's registers. The scan inputs are left
# out: a scan input's hold path is a short hop from the chain's last flop, which a later
# clock at the gate's registers cuts to a few ps, and the rounds after the delay cells
# repair hold where it falls short. Guarded as well, they took out every delay cell.
proc captured_hold {registers} {
  set least 1e9
  foreach register $registers {
    set value [get_property [get_pins $register/D] slack_min]
    if {$value ne "" && $value < $least} {
      set least $value
    }
  }
  return $least
}

# A clock gate sits at the root of its own branch, so its clock ends well before its
# registers' and its enable has that much less time. Where the enable, or a path into one
# of its registers, has less than ::gate_clock_aim, a delay cell goes in front of the gate's
# clock pin, which moves the gate and every register behind it later by the same amount.
# The cell is taken out again if the paths that those registers launch are then left with
# less than ::gate_clock_keep, their data pins with less than ::gate_clock_hold of hold, or
# if a port register among them ends more than ::port_clock_early after the port registers'
# mean.
proc balance_clock_gates {} {
  set added 0
  lassign [port_register_means] means port_clock
  foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set name [get_full_name $gate]
    set registers {}
    foreach register [gated_registers $name] {
      lappend registers [get_full_name [get_cells $register]]
    }
    set slack [gate_slack $name $registers]
    if {$slack >= $::gate_clock_aim} {
      continue
    }
    for {set step 0} {$step < $::gate_clock_steps && $slack < $::gate_clock_aim} {incr step} {
      set delay [put_clock_delay $name $::port_clock_cell gate_clock_delay_$added]
      set launch [launched_slack $registers]
      set latest -1e9
      foreach register $registers {
        if {[dict exists $port_clock $register]} {
          set clock [dict get $port_clock $register]
          set offset [expr {[get_property [get_pins $register/CLK] arrival_max_rise] - [dict get $means $clock]}]
          set latest [expr {max($latest, $offset)}]
        }
      }
      set after [gate_slack $name $registers]
      set hold [captured_hold $registers]
      if {$launch < $::gate_clock_keep || $latest > $::port_clock_early || $hold < $::gate_clock_hold} {
        take_out_clock_delay $delay
        puts [format "ECO %s: setup slack %.1f ps; a delay cell would leave launched paths %.1f ps, hold %.1f ps and port registers %.1f ps after the mean: taken out" \
          $name $slack $launch $hold $latest]
        break
      }
      [lindex $delay 2] setDoNotTouch 1
      incr added
      set slack $after
      puts [format "ECO %s: setup slack %.1f ps after %d delay cells, launched paths %.1f ps, hold %.1f ps, port registers %.1f ps after the mean" \
        $name $slack [expr {$step + 1}] $launch $hold $latest]
    }
  }
  return $added
}

# A register whose data input still misses after the gates are balanced gets delay cells at
# its own clock pin, one at a time, by the gate step's rules: the cell is
# taken out again if the paths that the register launches into registers are left with less
# than ::gate_clock_keep, its data input with less than ::gate_clock_hold of hold, or, for a
# port register, its clock more than ::port_clock_late after the port registers' mean. The
# repair cannot shorten such paths further: the configuration hold's input path from lane 0's
# pins and the result registers' paths into the merge registers are chains of BUFx12f across
# the spine.
# The cells here are BUFx2 to BUFx4, about 20 to 28 ps each, since the port registers among
# these ends already lie within ::port_clock_span of the mean; each step tries all three and
# keeps the one that leaves the data input the most slack within the rules, so that a port
# register can use the room up to ::port_clock_late (with BUFx2 alone, u_merge.rule[2] stopped
# at 20.6 ps after the mean and missed by 1.0 ps in sign-off). ::port_clock_late keeps them
# 4.5 ps inside sign-off's 34.5 ps skew limit about that mean, as ::port_clock_early does on
# the other side; their paths to the result pins had 40 ps or more in sign-off before the
# cells.
set ::port_clock_late 30.0
set ::register_clock_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
proc balance_registers {} {
  set added 0
  lassign [port_register_means] means port_clock
  set registers {}
  foreach path [sta::find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $::gate_clock_aim -sort_by_slack] {
    set pin [$path pin]
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    set register [get_full_name [get_property $pin instance]]
    set master [get_property [get_cells $register] ref_name]
    if {[string match DFF* $master] || [string match SDF* $master]} {
      lappend registers $register
    }
  }
  foreach register [lsort -unique $registers] {
    set slack [get_property [get_pins $register/D] slack_max]
    for {set step 0} {$step < $::gate_clock_steps && $slack < $::gate_clock_aim} {incr step} {
      # each cell of ::register_clock_cells on trial; the one that keeps the rules and leaves
      # the data input the most slack goes in
      set best ""
      set best_slack $slack
      set refusal ""
      foreach cell $::register_clock_cells {
        set delay [put_clock_delay $register $cell register_clock_delay_$added]
        set launch [launched_slack [list $register]]
        set hold [captured_hold [list $register]]
        set offset -1e9
        if {[dict exists $port_clock $register]} {
          set clock [dict get $port_clock $register]
          set offset [expr {[get_property [get_pins $register/CLK] arrival_max_rise] - [dict get $means $clock]}]
        }
        set after [get_property [get_pins $register/D] slack_max]
        take_out_clock_delay $delay
        if {$launch < $::gate_clock_keep || $offset > $::port_clock_late || $hold < $::gate_clock_hold} {
          if {$refusal eq ""} {
            set refusal [format "launched paths %.1f ps, hold %.1f ps and the clock %.1f ps after the port registers' mean with %s" \
              $launch $hold $offset $cell]
          }
        } elseif {$after > $best_slack} {
          set best $cell
          set best_slack $after
          set best_figures [list $launch $hold $offset]
        }
      }
      if {$best eq ""} {
        puts [format "ECO %s: setup slack %.1f ps; no delay cell gains within the rules (%s)" $register $slack $refusal]
        break
      }
      set delay [put_clock_delay $register $best register_clock_delay_$added]
      [lindex $delay 2] setDoNotTouch 1
      incr added
      set slack [get_property [get_pins $register/D] slack_max]
      lassign $best_figures launch hold offset
      puts [format "ECO %s: setup slack %.1f ps after %d delay cells, the last %s, launched paths %.1f ps, hold %.1f ps, clock %.1f ps after the port registers' mean" \
        $register $slack [expr {$step + 1}] $best $launch $hold $offset]
    }
  }
  return $added
}

# The registers that launch into a pipe pin or capture from one face the pipes' registers
# across the boundary, whose skew flat timing holds to 60 ps. The top's tree leaves some of
# them far before the rest: on the layout of commit 482f903, 20 of 4,894 ended 31 to 47 ps
# before the boundary registers' mean (the dispatch stages' and lanes' ungated registers, in
# the flow's reading), and one of them, u_dispatch4.in_lane[0], made the worst boundary pair
# in flat timing. A boundary register that ends more than ::boundary_clock_early before that
# mean (slow corner, late) gets delay cells of ::boundary_clock_cell at its clock pin, one at a
# time, by the rules of the register step below: the cell is taken out again if the paths that
# the register launches into registers or pipe pins are left with less than ::gate_clock_keep,
# its data input with less than ::gate_clock_hold of hold, or, for a port register, its clock
# more than ::port_clock_late after the port registers' mean.
set ::boundary_clock_early 30.0
set ::boundary_clock_cell BUFx2_ASAP7_75t_L

# the top's registers on paths into or out of a pipe's pins
proc boundary_registers {} {
  set found [dict create]
  foreach pipe [get_cells -quiet -filter "ref_name == nsh_pipe" *] {
    foreach pin [get_pins -of_objects $pipe] {
      if {[get_property $pin is_clock]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set ends [get_fanin -to $pin -startpoints_only -flat]
      } else {
        set ends [get_fanout -from $pin -endpoints_only -flat]
      }
      foreach end $ends {
        if {[sta::object_type $end] ne "Pin" || [$end is_top_level_port]} {
          continue
        }
        set name [get_full_name [get_property $end instance]]
        set master [get_property [get_cells $name] ref_name]
        if {[string match DFF* $master] || [string match SDF* $master]} {
          dict set found $name 1
        }
      }
    }
  }
  return [dict keys $found]
}

proc balance_boundary_registers {} {
  set added 0
  lassign [port_register_means] means port_clock
  set registers [boundary_registers]
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [get_property [get_pins $register/CLK] arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $registers]}]
  puts [format "ECO: %d boundary registers, mean clock arrival %.1f ps" [llength $registers] $mean]
  foreach register $registers {
    set arrival [get_property [get_pins $register/CLK] arrival_max_rise]
    for {set step 0} {$step < $::gate_clock_steps && $arrival < $mean - $::boundary_clock_early} {incr step} {
      set delay [put_clock_delay $register $::boundary_clock_cell boundary_clock_delay_$added]
      set launch [launched_slack [list $register]]
      set hold [captured_hold [list $register]]
      set offset -1e9
      if {[dict exists $port_clock $register]} {
        set clock [dict get $port_clock $register]
        set offset [expr {[get_property [get_pins $register/CLK] arrival_max_rise] - [dict get $means $clock]}]
      }
      set after [get_property [get_pins $register/CLK] arrival_max_rise]
      if {$launch < $::gate_clock_keep || $offset > $::port_clock_late || $hold < $::gate_clock_hold} {
        take_out_clock_delay $delay
        puts [format "ECO %s: clock %.1f ps after the boundary registers' mean; a delay cell would leave launched paths %.1f ps, hold %.1f ps and the clock %.1f ps after the port registers' mean: taken out" \
          $register [expr {$arrival - $mean}] $launch $hold $offset]
        break
      }
      [lindex $delay 2] setDoNotTouch 1
      incr added
      set arrival $after
      puts [format "ECO %s: clock %.1f ps after the boundary registers' mean after %d delay cells, launched paths %.1f ps, hold %.1f ps" \
        $register [expr {$arrival - $mean}] [expr {$step + 1}] $launch $hold]
    }
  }
  return $added
}

set spef $::env(RESULTS_DIR)/5_5_eco_skew.spef
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
extract_routed $spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
report_state "round 0, extracted"

# The rounds are those of eco.tcl; the first also balances the port registers, the clock
# gates and the registers whose inputs still miss, and last the boundary registers, whose
# mean the gates' delay cells move.
eco_rounds $spef 5_5_eco_skew {apply {{} {
  balance_port_registers
  balance_clock_gates
  balance_registers
  balance_boundary_registers
}}}

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_skew.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco_skew.sdc
