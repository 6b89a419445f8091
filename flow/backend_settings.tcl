source flow/settings.tcl

set backend_dir build/backend
if {$design ne "rds"} {
    set backend_dir $result_dir/scratch
}
if {[info exists ::env(RESULT_DIR)]} {
    set backend_dir $::env(RESULT_DIR)/scratch
}
set extraction_rules $platform_dir/rcx_patterns.rules

# corners
# the macros have a typical view only, read into both corners
set corners {slow fast}
set corner_libs(slow) [concat $lib_files $macro_lib_files]
set corner_libs(fast) {}
foreach vt $vt_order {
    lappend corner_libs(fast) \
        $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
        $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
        $kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
        $kit_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
        $kit_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
}
set corner_libs(fast) [concat $corner_libs(fast) $macro_lib_files]

# clock tree
set clock_ports {core_clk cam_clk}
set macro_clock_pins {clk wclk rclk}
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set clock_gate ICGx2_ASAP7_75t_R
# the sign-off's limit on clock slew, held at SS
set clock_sink_slew_limit 60.0
# Leaves of up to 40 registers within 45 um build the gated tree with about 900 cells against 1,000
# for 20 within 25 um, at 41 ps of slew and 19 ps of skew at SS (16 ps at 20). Leaves of 50 within
# 50 um reached 56 ps of slew and 29 ps of skew.
set cts_cluster_size 40
set cts_cluster_diameter 45
# The layout's bound is 30 ps, but at 30 the tree builder spent most of it on gated branches and
# left 33 ps of skew at the registers. At 20 it kept to 16 to 20 ps over four leaf sizes.
set cts_max_skew 20.0
set clock_wire_layer M5
set clock_layers M5-M6
set clock_ndr clock_double_space
set clock_ndr_spacing {M5 *2 M6 *2}

# options of the tool's own, such as the skew bound of its tree builder, come from the file that
# BACKEND_HOOKS names, so these scripts keep to the commands that every such tool takes
set cts_tool_options {}
set eco_hold_tool_options {}
if {[info exists ::env(BACKEND_HOOKS)] && $::env(BACKEND_HOOKS) ne ""} {
    source $::env(BACKEND_HOOKS)
}

# repair after the tree
# The macros ask 50 ps of hold from typical views derated by 10 %, so every end keeps a margin. The
# kit's delay cells fall under the *xp* bar of the cell list and are freed again for hold repair,
# which then takes a fifth fewer cells than with BUFx2 alone.
set setup_margin 0.0
set hold_margin 20.0
# Hold buffers before routing may not take setup below this. Behind the gated tree the hold repair
# put a 24 ps buffer where isp_tready fans out to the output stage, against the mixed corners' view
# of its port budget, and every isp_tready path lost it.
set hold_setup_guard 70.0
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# global route
# Repair on routed estimates aims 10 ps above the recovery's floor, so that paths that detailed
# routing lengthens keep it. With no margin the isp_tready paths reached routing at +66 ps.
set global_route_setup_margin 80.0
# M6 loses a fifth of its tracks to the grid, so it is derated less than the rest; at 0.25 one gcell
# edge of it stayed one track over
set signal_layers M2-M7
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.20 M7 0.25}
set congestion_iterations 100

# detailed route
# the deck keeps V1 cuts 23 nm apart where both have a short M2 end-cap (V1.S.2), the LEF 18 nm
set route_iterations 64
set v1_cut_spacing 0.023

# eco
# the last misses are mended with a small hold margin, since every end under the margin gets
# buffers and each buffer costs a reroute
set eco_setup_margin 0.0
set eco_hold_margin 5.0
# the hold rounds repair at the fast corner alone, as sign-off times it, to this margin
set eco_fast_hold_margin 12.0
# half the slow corner's 320 ps, since a cell's output slew at the fast corner is about half of it
set eco_fast_max_slew 160.0

# power recovery
# On the routed and extracted layout, cells with setup slack move to a slower threshold or a smaller
# size until their paths keep 70 ps at SS. Release 2.0 signed off at +81.6 ps and may lose 20 ps,
# this timer reads about 2.5 ps more than sign-off's, and the repair rounds after it move a few more.
set power_recover_percent 100
set power_setup_margin 70.0
# The repair takes a recovery back whole when its last step leaves a path under the margin, so it
# is tried again this much higher.
set power_margin_steps {0.0 5.0 10.0}

# fill
set filler_masters [concat {*}[lmap tag {L R SL} { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]

# final views
set cell_gds_files [lmap tag {L R SL} { string cat $kit_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds }]
set gds_allow_empty {fakeregfile_* fakeram_*}

# stage loading
# Behind the tree the constraints take port budgets from the registers' mean clock arrival, which
# they find only with clock_tree_built set.
proc open_stage {path {tree_built 0} {constraints ""}} {
    global corners corner_libs sdc_file platform_dir dont_use clock_wire_layer hold_cells
    if {$constraints eq ""} {
        set constraints $sdc_file
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $path
    set ::clock_tree_built $tree_built
    read_sdc $constraints
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform_dir/setRC.tcl
    # the platform prices clock wire at 51 ohm/um, M1's value; the trunk runs on M5 at 19
    set_wire_rc -clock -layer $clock_wire_layer
    set_dont_use $dont_use
    unset_dont_use $hold_cells
}

proc save_stage {stage} {
    global result_dir
    write_db $result_dir/$stage.odb
    write_def $result_dir/$stage.def
}

# extraction reaches the timer through a SPEF file, one for both corners
proc extract_for_timing {name} {
    global extraction_rules backend_dir corners
    file mkdir $backend_dir
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $backend_dir/$name.spef
    foreach corner $corners {
        read_spef -corner $corner $backend_dir/$name.spef
    }
}

# changes on a routed layout
# What each routed net connects and which master each cell has are noted before a repair, so that
# afterwards only new and resized cells are legalized and only the nets that changed are routed again.
# The kit draws every threshold of a cell alike, so a swap between them keeps the cell in place and
# its wires as they are.
proc cell_layout {inst} {
    regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}
}

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [cell_layout $inst] [$inst getLocation] \
                          [$inst getOrient]]
    }
    lsort $pins
}

proc routed_layout_state {} {
    set signatures {}
    set masters {}
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            dict set signatures [$net getName] [net_signature $net]
        }
    }
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [list [cell_layout $inst] [$inst getPlacementStatus]]
    }
    list $signatures $masters
}

proc route_changes {state stage} {
    global signal_layers route_iterations report_dir
    lassign $state signatures masters
    set block [ord::get_db_block]

    # only new and resized cells are legalized; the rest stay where their wires are
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [cell_layout $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [$inst getPlacementStatus] eq "LOCKED"
            && [lindex [dict get $masters $name] 1] eq "PLACED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose -report_file $report_dir/${stage}_placement.rpt

    # wires of touched nets are removed and routed again
    set touched 0
    foreach name [dict keys $signatures] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        if {[net_signature $net] ne [dict get $signatures $name]} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    global_route -end_incremental

    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -droute_end_iter $route_iterations \
        -output_drc $report_dir/${stage}_drc.rpt \
        -verbose 1
    return $touched
}

proc fail {message} {
    puts stderr "ERROR: $message"
    exit 1
}

# worst slack, negative total and failing ends of one clock at one corner
proc clock_summary {clock corner kind} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -path_delay $kind -scenes $corner \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        return [format "%-8s %-5s %-5s no paths" $clock $corner $kind]
    }
    format "%-8s %-5s %-5s worst %8.1f ps  total %10.1f ps  failing %d" \
        $clock $corner $kind $worst $total $failing
}

proc timing_summary {stage} {
    global report_dir clock_ports corners
    set lines {}
    foreach clock $clock_ports {
        foreach {corner kind} {slow max slow min fast min} {
            if {$corner in $corners} {
                lappend lines [clock_summary $clock $corner $kind]
            }
        }
    }
    set channel [open $report_dir/${stage}_summary.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 3 -fields {slew cap fanout} \
        -digits 1 > $report_dir/${stage}_setup.txt
    report_checks -path_delay min -scenes [lindex $corners end] -group_path_count 3 -digits 1 \
        > $report_dir/${stage}_hold.txt
}
