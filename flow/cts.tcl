source flow/backend_settings.tcl
set_thread_count $thread_count
file mkdir $report_dir
open_stage $result_dir/place.odb

set block [ord::get_db_block]

# clock gates
# Every gate is taken one size up before the tree is built. With the gates as synthesized (ICGx1),
# whose edge into the branch's root buffer is slow, the routed tree had 26 ps of skew at SS and
# 17 ps more insertion, against 19 ps.
set gate_master [[ord::get_db] findMaster $clock_gate]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}

# macro clock gates
# Every macro clock pin has a gate of its own, enabled by that port's access. The gate is moved
# beside the pin, so that it is the root of a branch of one sink, and the tree builder puts a buffer
# below it for the pin's 25 fF and balances the branch against the registers. The pins' slew is
# checked once the tree stands, since the gate alone drives them at about 170 ps.
proc clock_gate_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set gate [clock_gate_of [$iterm getNet]]
        if {$gate eq "NULL"} {
            fail "[$inst getName]/$pin is driven by no clock gate"
        }
        if {[llength [[$iterm getNet] getITerms]] != 2} {
            fail "the gate [$gate getName] drives more than [$inst getName]/$pin"
        }
        lassign [$iterm getAvgXY] found x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend macro_pins "[$inst getName]/$pin"
    }
}
puts "cts: $gates clock gates sized to $clock_gate, [llength $macro_pins] of them moved beside their macro clock pins"
detailed_placement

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
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_guard
detailed_placement
check_placement -verbose -report_file $report_dir/cts_placement.rpt

estimate_parasitics -placement
timing_summary cts
report_clock_skew -setup -scenes slow -digits 1 > $report_dir/cts_skew.txt
report_clock_skew -hold -scenes fast -digits 1 >> $report_dir/cts_skew.txt
report_clock_latency -scenes slow -digits 1 > $report_dir/cts_latency.txt

# macro clock pins at SS
foreach pin $macro_pins {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > $clock_sink_slew_limit} {
        fail [format "the clock slew at %s is %.1f ps, over %.1f ps" $pin $slew $clock_sink_slew_limit]
    }
}

# clock gate enables on the built tree, where a gate high in a branch sees its clock before the
# registers that drive its enable
set gate_slacks {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set path [find_timing_paths -path_delay max -scenes slow -to [get_pins "[$inst getName]/ENA"]]
    if {$path ne ""} {
        lappend gate_slacks [list [get_property $path slack] [string map {\\ {}} [$inst getName]]]
    }
}
set channel [open $report_dir/cts_gate_enables.txt w]
foreach entry [lsort -real -index 0 $gate_slacks] {
    puts $channel [format "%8.1f ps  %s" {*}$entry]
}
close $channel

save_stage cts
