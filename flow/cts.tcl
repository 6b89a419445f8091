source flow/backend_settings.tcl
set_thread_count $thread_count
file mkdir $report_dir
open_stage $result_dir/place.odb

set block [ord::get_db_block]

# macro clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well before the registers,
# and hold repair would pay for that. They are taken off now and hung below the register tree.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# clock tree
clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -balance_levels \
    -apply_ndr none \
    {*}$cts_tool_options

# macro clock pins on the register tree
# Each macro gets a buffer of its own beside its pins, fed from the net above the nearest leaf, so
# it sits at the registers' depth and the leaves keep their load. Hung on a leaf directly, two
# 25 fF macro pins made that leaf 40 ps late and its registers missed hold.
proc is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && ([$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL")}
}

proc leaf_drivers {root} {
    set drivers {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend pending $output
            foreach load [$output getITerms] {
                if {[$load isInputSignal] && [is_register [$load getInst]]} {
                    lappend drivers $inst
                    break
                }
            }
        }
    }
    return $drivers
}

set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set groups {}
foreach entry $macro_clocks {
    lassign $entry iterm root_name
    dict lappend groups [list [[$iterm getInst] getName] $root_name] $iterm
}
foreach key [dict keys $groups] {
    lassign $key macro_name root_name
    set pins [dict get $groups $key]
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best NULL
    set best_distance 1e12
    foreach driver [leaf_drivers [$block findNet $root_name]] {
        set box [$driver getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        fail "no leaf of the $root_name tree near $macro_name"
    }
    set parent [[$best findITerm A] getNet]
    set index [llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_${index}]
    set net [odb::dbNet_create $block clknet_macro_${index}]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s below %s, leaf %.1f um away" $macro_name [$buffer getName] \
              [$parent getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# repair at both corners
estimate_parasitics -placement
report_clock_skew -setup -scenes slow -digits 1 > $report_dir/cts_skew_before_repair.txt
# scan_en and test_mode are held by case analysis, so their trees are repaired only when asked
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file $report_dir/cts_placement.rpt

estimate_parasitics -placement
timing_summary cts
report_clock_skew -setup -scenes slow -digits 1 > $report_dir/cts_skew.txt
report_clock_skew -hold -scenes fast -digits 1 >> $report_dir/cts_skew.txt
report_clock_latency -scenes slow -digits 1 > $report_dir/cts_latency.txt

save_stage cts
