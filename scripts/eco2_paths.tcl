# usage: SIGNOFF_DIR=build/signoff/rds-deep-eco2 MODE=func CORNER=SS SDC=constraints/rds_func.sdc
#        ECO2_ASSIGNMENT=build/eco2/rds_deep/assignment.txt CHECK=setup OUT=paths.txt openroad -exit scripts/eco2_paths.tcl
# Worst path through each spare cell that the ECO took, and for each taken flop the paths into and
# out of it, which in shift are its chain neighbours' hops; times in ps.

source scripts/signoff_session.tcl

foreach name {ECO2_ASSIGNMENT CHECK OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_run "$name is not set"
    }
}
array set sides {setup max hold min}
set check $::env(CHECK)
if {![info exists sides($check)]} {
    cannot_run "CHECK is setup or hold, not $check"
}

read_constraints

set cells {}
set channel [open [need_file $::env(ECO2_ASSIGNMENT) "spare assignment"]]
while {[gets $channel line] >= 0} {
    if {[string match "#*" [string trim $line]] || [string trim $line] eq ""} continue
    lappend cells [list [lindex $line 0] [lindex $line 1] [lindex $line 3] [lindex $line 4]]
}
close $channel
if {![llength $cells]} {
    cannot_run "no taken cells in $::env(ECO2_ASSIGNMENT)"
}

proc worst {args} {
    global sides check
    set paths [find_timing_paths -path_delay $sides($check) -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return ""
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    list $slack $start $end
}

set out [open $::env(OUT) w]
puts $out [format "# %s %s at %s, worst path through each cell the ECO took, slack in ps" $mode $check $corner]
set least ""
foreach cell $cells {
    lassign $cell name master context role
    set lines {}
    if {[string match SDF* $master]} {
        lappend lines [list "into $name/D" [worst -to [get_pins $name/D]]]
        lappend lines [list "into $name/SI" [worst -to [get_pins $name/SI]]]
        lappend lines [list "from $name" [worst -from [get_pins $name/CLK]]]
    } else {
        lappend lines [list "through $name" [worst -through [get_pins $name/Y]]]
    }
    foreach entry $lines {
        lassign $entry what result
        if {$result eq ""} {
            puts $out [format "%-10s %-9s %-34s none" $context $role $what]
            continue
        }
        lassign $result slack start end
        puts $out [format "%-10s %-9s %-34s %8.1f  %s -> %s" $context $role $what $slack $start $end]
        if {$least eq "" || $slack < $least} {
            set least $slack
        }
    }
}
puts $out [format "least %s slack %.1f ps" $check $least]
close $out
puts [format "eco2_paths: %s %s at %s, least slack %.1f ps" $mode $check $corner $least]
