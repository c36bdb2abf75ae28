#!/usr/bin/env tclsh
# usage: tclsh scripts/aged_view.tcl OUTPUT_DIR ?LIBERTY ...?

# 1.06 as digits and a power of ten, so that every value is scaled in exact decimal arithmetic
set factor_digits 106
set factor_power -2

proc kit_views {} {
    if {![info exists ::env(FLOW_HOME)]} {
        error "FLOW_HOME is not set"
    }
    set folder [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
    set files {}
    foreach flavour {LVT RVT SLVT} {
        foreach family {AO OA SIMPLE INVBUF SEQ} {
            set found [glob -nocomplain -directory $folder asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]
            if {[llength $found] != 1} {
                error "expected one SS library of $family $flavour in $folder, found [llength $found]"
            }
            lappend files [lindex $found 0]
        }
    }
    foreach memory {fakeram_256x128 fakeram7_128x64} {
        lappend files [file join $folder $memory.lib]
    }
    return $files
}

proc scale_number {text} {
    # plain string tests, since Tcl's regexp takes hundreds of microseconds on a number pattern
    set sign ""
    set body $text
    if {[string index $body 0] in {+ -}} {
        set sign [string index $body 0]
        set body [string range $body 1 end]
    }
    set exponent ""
    set mark [string first e [string tolower $body]]
    if {$mark >= 0} {
        set exponent [string range $body [expr {$mark + 1}] end]
        set body [string range $body 0 [expr {$mark - 1}]]
        set unsigned [string trimleft $exponent +-]
        if {[string length $exponent] - [string length $unsigned] > 1 || ![string is digit -strict $unsigned]} {
            error "not a number: '$text'"
        }
    }
    set parts [split $body .]
    lassign $parts whole fraction
    if {[llength $parts] > 2 || ![string is digit $whole] || ![string is digit $fraction] || "$whole$fraction" eq ""} {
        error "not a number: '$text'"
    }
    set digits [string trimleft $whole$fraction 0]
    if {$digits eq ""} {
        return $text
    }
    set power 0
    if {$exponent ne ""} {
        scan $exponent %d power
    }
    set mantissa [expr {$digits * $::factor_digits}]
    set power [expr {$power - [string length $fraction] + $::factor_power}]

    # keep the notation of the source value
    if {$exponent ne ""} {
        set leading [expr {$power + [string length $mantissa] - 1}]
        set tail [string trimright [string range $mantissa 1 end] 0]
        set result [string index $mantissa 0]
        if {$tail ne ""} {
            append result . $tail
        }
        return [format "%s%se%s%02d" $sign $result [expr {$leading < 0 ? "-" : "+"}] [expr {abs($leading)}]]
    }
    if {$power >= 0} {
        return $sign$mantissa[string repeat 0 $power]
    }
    set places [expr {-$power}]
    if {[string length $mantissa] <= $places} {
        set mantissa [string repeat 0 [expr {$places - [string length $mantissa] + 1}]]$mantissa
    }
    set integer [string range $mantissa 0 end-$places]
    set decimals [string trimright [string range $mantissa end-[expr {$places - 1}] end] 0]
    if {$decimals eq ""} {
        return $sign$integer
    }
    return $sign$integer.$decimals
}

# one quoted row of a values table, separators and spacing kept
proc scale_row {row} {
    set values {}
    foreach item [split $row ,] {
        set number [string trim $item]
        if {$number eq ""} {
            error "empty value in \"$row\""
        }
        set first [string first $number $item]
        set last [expr {$first + [string length $number]}]
        lappend values [string range $item 0 [expr {$first - 1}]][scale_number $number][string range $item $last end]
    }
    return [join $values ,]
}

# the rows between "values (" and ")": quoted rows, commas, blanks and line continuations only
proc scale_rows {text rowsName} {
    upvar $rowsName rows
    set result ""
    set cursor 0
    while {[set first [string first \" $text $cursor]] >= 0} {
        set last [string first \" $text [expr {$first + 1}]]
        if {$last < 0} {
            error "unbalanced quote in a values table"
        }
        set between [string range $text $cursor [expr {$first - 1}]]
        if {[string trim $between " \t,\\"] ne ""} {
            error "unexpected text '[string trim $between]' in a values table"
        }
        append result $between \" [scale_row [string range $text [expr {$first + 1}] [expr {$last - 1}]]] \"
        incr rows
        set cursor [expr {$last + 1}]
    }
    set rest [string range $text $cursor end]
    if {[string trim $rest " \t,\\"] ne ""} {
        error "unexpected text '[string trim $rest]' in a values table"
    }
    return $result$rest
}

proc brace_balance {text} {
    expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}
}

proc scale_file {source folder} {
    if {![file isfile $source]} {
        error "$source: no such file"
    }
    set target [file join $folder [file rootname [file tail $source]]]
    if {[file extension $source] ne ".gz"} {
        set target [file join $folder [file tail $source]]
    }
    set input [open $source r]
    if {[file extension $source] eq ".gz"} {
        zlib push gunzip $input
    }
    set output [open $target.part w]

    set header {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(}
    set anywhere {(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(}
    set tables 0
    set scaled_rows 0
    set table ""
    set line_number 0
    set status [catch {
        while {[gets $input line] >= 0} {
            incr line_number
            if {$table eq ""} {
                if {[string first cell_ $line] < 0 && [string first _transition $line] < 0} {
                    puts $output $line
                    continue
                }
                if {![regexp $header $line -> table]} {
                    if {[regexp $anywhere $line]} {
                        error "a delay or transition table that does not start its line"
                    }
                    puts $output $line
                    continue
                }
                incr tables
                set depth 0
                set opened 0
                set rows 0
                set in_values 0
            }

            set head ""
            set body $line
            set tail ""
            if {!$in_values} {
                if {[regexp -indices {values\s*\(} $line match]} {
                    set head [string range $line 0 [lindex $match 1]]
                    set body [string range $line [expr {[lindex $match 1] + 1}] end]
                    set in_values 1
                } else {
                    set head $line
                    set body ""
                }
            }
            if {$in_values} {
                set close [string first ) $body]
                if {$close >= 0} {
                    set tail [string range $body $close end]
                    set body [string range $body 0 [expr {$close - 1}]]
                }
                set before $rows
                set body [scale_rows $body rows]
                incr scaled_rows [expr {$rows - $before}]
                if {$close >= 0} {
                    if {$rows == 0} {
                        error "$table table with no values"
                    }
                    set in_values 0
                }
            }
            puts $output $head$body$tail

            incr depth [brace_balance $head$tail]
            if {[string first "\{" $head$tail] >= 0} {
                set opened 1
            }
            if {$opened && $depth <= 0} {
                if {$in_values || $rows == 0} {
                    error "$table table with no complete values"
                }
                set table ""
            }
        }
        if {$table ne ""} {
            error "$table table not closed at the end of the file"
        }
        if {$tables == 0} {
            error "no delay or transition tables"
        }
    } message]
    close $input
    close $output
    if {$status} {
        file delete $target.part
        if {$line_number > 0} {
            error "$source:$line_number: $message"
        }
        error "$source: $message"
    }
    file rename -force $target.part $target
    puts "[file tail $target]: $tables tables, $scaled_rows rows scaled"
}

if {[llength $argv] < 1} {
    puts stderr "usage: tclsh scripts/aged_view.tcl OUTPUT_DIR ?LIBERTY ...?"
    exit 2
}
set folder [lindex $argv 0]
set status [catch {
    set sources [lrange $argv 1 end]
    if {![llength $sources]} {
        set sources [kit_views]
    }
    file mkdir $folder
    foreach source $sources {
        scale_file $source $folder
    }
} message]
if {$status} {
    puts stderr "aged_view: $message"
    exit 1
}
