source flow/common.tcl
load_stage place

# ideal clocks, slow corner, derates from the constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# size
set cells 0
set slvt 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        incr taps
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# slack by clock
proc clock_slack {group} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    list $worst $total $failing
}

# clock gate enables, against the gate's own setup
set gate_slacks {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set path [find_timing_paths -path_delay max -to [get_pins "[$inst getName]/ENA"]]
    if {$path ne ""} {
        lappend gate_slacks [list [get_property $path slack] [string map {\\ {}} [$inst getName]]]
    }
}
set gate_slacks [lsort -real -index 0 $gate_slacks]
set channel [open $report_dir/place_gate_enables.txt w]
foreach entry $gate_slacks {
    puts $channel [format "%8.1f ps  %s" {*}$entry]
}
close $channel

set summary [open $report_dir/place_summary.txt w]
puts $summary [format "cells %d (taps and end caps %d more)" $cells $taps]
puts $summary [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
puts $summary [format "SLVT %d cells, %.1f %%" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "utilization %.1f %% (cells and macros over the core)" \
                   [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach group {core_clk cam_clk} {
    lassign [clock_slack $group] worst total failing
    puts $summary [format "%s setup: worst %.1f ps, total %.1f ps, %d failing endpoints" $group $worst $total $failing]
}
if {[llength $gate_slacks]} {
    puts $summary [format "clock gate enables: %d gates, worst %.1f ps at %s" [llength $gate_slacks] \
                       {*}[lindex $gate_slacks 0]]
}
close $summary

set report $report_dir/place_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
