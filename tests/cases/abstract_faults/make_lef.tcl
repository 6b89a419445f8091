#!/usr/bin/env tclsh
# usage: tclsh make_lef.tcl ABSTRACT POWER_SOURCES OUTPUT
# A copy of the block's abstract with three faults that the parent read-back must name: an M8
# obstruction, isp_tready turned into an output, and the VDD strap under the first VDD feed point gone.

lassign $argv abstract power_sources output
set channel [open $abstract]
set text [read $channel]
close $channel

# first VDD feed point
set channel [open $power_sources]
set feed ""
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*sources\.VDD\s*=} $line]} {
        set feed {}
    } elseif {$feed eq {} && [regexp {^\s*\[\s*"M7"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> x y]} {
        set feed [list $x $y]
        break
    }
}
close $channel
if {[llength $feed] != 2} {
    puts stderr "make_lef: no VDD feed point on M7 in $power_sources"
    exit 1
}
lassign $feed feed_x feed_y

set faults 0
incr faults [regsub {(\n  PIN isp_tready\n    DIRECTION )INPUT} $text {\1OUTPUT} text]

# every VDD shape under the feed point
if {[regexp -indices {\n  PIN VDD\n.*?\n  END VDD\n} $text range]} {
    lassign $range first last
    set lines {}
    set removed 0
    foreach line [split [string range $text $first $last] \n] {
        if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]
            && $feed_x >= $x0 && $feed_x <= $x1 && $feed_y >= $y0 && $feed_y <= $y1} {
            incr removed
            continue
        }
        lappend lines $line
    }
    if {$removed} {
        set text [string replace $text $first $last [join $lines \n]]
        incr faults
    }
}

incr faults [regsub {\n  OBS\n} $text "\n  OBS\n    LAYER M8 ;\n     RECT  10 10 20 20 ;\n" text]
if {$faults != 3} {
    puts stderr "make_lef: $faults of the 3 faults could be made in $abstract"
    exit 1
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "make_lef: $output without the VDD strap under ($feed_x, $feed_y)"
