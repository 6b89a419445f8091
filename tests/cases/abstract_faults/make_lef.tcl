#!/usr/bin/env tclsh
# usage: tclsh make_lef.tcl ABSTRACT OUTPUT
# A copy of the block's abstract with three faults that the parent read-back must name: an M8
# obstruction, isp_tready turned into an output, and the VDD strap of the first feed column gone.

lassign $argv abstract output
set channel [open $abstract]
set text [read $channel]
close $channel

set faults 0
incr faults [regsub {(\n  PIN isp_tready\n    DIRECTION )INPUT} $text {\1OUTPUT} text]
incr faults [regsub {\n        RECT  9\.28 [^\n]*;} $text {} text]
incr faults [regsub {\n  OBS\n} $text "\n  OBS\n    LAYER M8 ;\n     RECT  10 10 20 20 ;\n" text]
if {$faults != 3} {
    puts stderr "make_lef: $faults of the 3 faults could be made in $abstract"
    exit 1
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
