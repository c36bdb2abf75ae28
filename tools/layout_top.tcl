# The top's cells take under 4% of its core, and its long spine and channel wires need
# larger repeaters than the default price of area buys, so setup repair may spend more.
set_opt_config -area_per_period 30

# Short clock trunk nets, those from the clock ports through buffers, inverters and clock
# gates that reach no register or macro clock pin and whose pins lie within 40 um (half
# the perimeter of their box), are held to M6 and M7 (Design plan, Clocks).
# set_routing_layers -clock names every trunk net, but the global router gives that range up
# for short nets between the gated trees' first buffers in the crowded spine, and routes
# them on M2 to M5. set_net_routing keeps the range through global and detailed routing.
# The long trunk nets keep the router's choice: held as well, on the layout of commit
# 91cff82, they took spine tracks from the bus stage's valid chain, whose repeater stages
# slowed by up to 9 ps each. Before the tree is built the ports' nets reach registers, so
# nothing is held at placement.
proc ::hold_short_clock_trunk {layers limit} {
  set block [ord::get_db_block]
  set held {}
  array set seen {}
  set queue {}
  foreach port {core_clk buf_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[info exists seen([$net getId])]} {
      continue
    }
    set seen([$net getId]) 1
    set leaf 0
    set next {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      continue
    }
    lappend queue {*}$next
    if {[llength $xs] > 1} {
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[ord::dbu_to_microns $span] < $limit} {
        lappend held [$net getName]
      }
    }
  }
  if {[llength $held] > 0} {
    set_net_routing -layers $layers [get_nets $held]
  }
  puts "short clock trunk nets held to $layers: [llength $held]"
}
::hold_short_clock_trunk M6-M7 40.0
