# usage: tclsh netlist_copy.tcl TOP NETLIST COPY [BOXES]
lassign $argv top source copy boxes

proc fail {message} {
  puts stderr "netlist_copy: $message"
  exit 1
}

set channel [open $source r]
set text [read $channel]
close $channel

# scan_out leaves the port list and stays as a wire
if {![regexp -indices "module\\s+${top}\\s*\\(" $text header]} {
  fail "no module $top in $source"
}
set list_start [expr {[lindex $header 1] + 1}]
set list_end [string first ");" $text $list_start]
if {$list_end < 0} {
  fail "the port list of $top has no end"
}
set ports {}
set removed 0
foreach port [split [string range $text $list_start [expr {$list_end - 1}]] ,] {
  set name [string trim $port]
  if {$name eq "scan_out"} {
    incr removed
  } else {
    lappend ports $name
  }
}
if {$removed != 1} {
  fail "$top has no port scan_out"
}
set text [string replace $text $list_start [expr {$list_end - 1}] [join $ports ",\n    "]]
set declarations [regsub -all {\moutput(\s+\[[0-9]+:[0-9]+\])?\s+scan_out\s*;} $text {wire\1 scan_out;} text]
if {$declarations != 1} {
  fail "found $declarations output declarations of scan_out"
}

# The stitched top drives each pipe's scan_in from its own chain flops. The copy ties it
# to 0, as the RTL does. The pipe's own proof holds scan_in free with scan_en at 0, so
# this drops nothing that the pipe could show in functional mode.
if {$boxes ne ""} {
  set channel [open $boxes r]
  set box_text [read $channel]
  close $channel
  if {![regexp {input\s+\[([0-9]+):0\]\s+scan_in\s*;} $box_text -> high]} {
    fail "no scan_in bus in $boxes"
  }
  set zero "[expr {$high + 1}]'b0"
  set tied 0
  set position 0
  while {[regexp -indices -start $position {\mnsh_pipe\s+\S+\s*\(} $text instance]} {
    set start [lindex $instance 1]
    set end [string first ");" $text $start]
    set body [string range $text $start $end]
    if {[regsub {\.scan_in\s*\([^()]*\)} $body ".scan_in($zero)" body] != 1} {
      fail "a nsh_pipe instance near character $start has no scan_in connection"
    }
    set text [string replace $text $start $end $body]
    set position [expr {$start + [string length $body]}]
    incr tied
  }
  puts "netlist_copy: scan_in tied to 0 on $tied pipes"
}

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
