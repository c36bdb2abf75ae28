# Liberty for the own timing checks that run in OpenSTA (flat_timing.tcl, clock_slew.tcl).
# OpenSTA passes no rising edge through an ICG whose SE is held at 1 (shift mode): the condition
# of its falling arc is then always true, which disables the unconditional arc, and the gated
# trees leave the clock network. A library that holds clock gates is read from a copy in VIEWS
# without that condition. Returns the number of arcs mended; a library with clock gates and
# none of those arcs, or one that cannot be read, calls the caller's abort.
proc read_check_liberty {libraries views} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  file mkdir $views
  set gate_arcs 0
  foreach library $libraries {
    set channel [open $library rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $library]} {
      set text [zlib gunzip $text]
    }
    if {[string first clock_gating_integrated_cell $text] >= 0} {
      set kept {}
      set previous ""
      set mended 0
      foreach text_line [split $text \n] {
        if {[regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;} $text_line]
            && [regexp {timing_type\s*:\s*combinational_fall\s*;} $previous]} {
          incr mended
          continue
        }
        lappend kept $text_line
        if {[string trim $text_line] ne ""} {
          set previous $text_line
        }
      }
      if {!$mended} {
        abort "$library has clock gates, but none of their falling arcs has the expected condition"
      }
      incr gate_arcs $mended
      set library [file join $views [file tail [regsub {\.gz$} $library ""]]]
      set channel [open $library w]
      puts -nonewline $channel [join $kept \n]
      close $channel
    }
    if {[catch {read_liberty $library} message]} {
      abort "read_liberty $library: $message"
    }
  }
  return $gate_arcs
}
