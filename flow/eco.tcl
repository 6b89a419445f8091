source flow/backend_settings.tcl
set_thread_count $thread_count
file mkdir $report_dir $backend_dir

# one round a mode, each in a session of its own with that mode's constraints
foreach name {ECO_MODE ECO_SDC ECO_INPUT ECO_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode $::env(ECO_MODE)
set round $mode
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne ""} {
    set round $::env(ECO_ROUND)
}

# the hold rounds load the fast corner alone
# With both corners loaded the port budgets take their reference pin and its latency from a mix of
# the two, and the inputs' hold at the fast corner reads about 13 ps better than sign-off's.
# The slow corner's slew limit is then held at the fast corner by the ratio of their slews, so that
# the hold buffers and resized drivers of this round stay within it.
set fast_alone [expr {[info exists ::env(ECO_CORNERS)] && $::env(ECO_CORNERS) ne ""}]
if {$fast_alone} {
    set corners $::env(ECO_CORNERS)
    set eco_hold_margin $eco_fast_hold_margin
}
open_stage $::env(ECO_INPUT) 1 $::env(ECO_SDC)
if {$fast_alone} {
    set_max_transition $eco_fast_max_slew [current_design]
}
set_routing_layers -signal $signal_layers -clock $clock_layers

file delete $report_dir/eco_${round}_drc.rpt $report_dir/eco_${round}_antenna.rpt

# ends under their margin, which the repair below would take up
proc failing_ends {} {
    global eco_setup_margin eco_hold_margin
    set count 0
    foreach {kind margin} [list max $eco_setup_margin min $eco_hold_margin] {
        incr count [llength [find_timing_paths -path_delay $kind -group_path_count 100000 \
                                 -endpoint_path_count 1 -slack_max $margin]]
    }
    return $count
}

# slew and capacitance limits broken, which a hold round at the fast corner alone cannot see
# The timer counts no slew on nets that case analysis holds, such as the scan_en tree, so the
# slow rounds lift the holds of the mode's ports for the count and the design repair, and set
# them again after it. Sign-off judges those nets at SS too.
set case_ports {}
if {!$fast_alone} {
    set channel [open $::env(ECO_SDC) r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+([^]\s]+)\s*\]} $line -> value port]} {
            lappend case_ports $port $value
        }
    }
    close $channel
}

proc lift_holds {} {
    global case_ports
    foreach {port value} $case_ports {
        unset_case_analysis [get_ports $port]
    }
}

proc set_holds {} {
    global case_ports
    foreach {port value} $case_ports {
        set_case_analysis $value [get_ports $port]
    }
}

proc electrical_misses {} {
    lift_holds
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_holds
    return $count
}

extract_for_timing eco_${round}_before
timing_summary eco_${round}_before
set before [expr {[failing_ends] + [electrical_misses]}]
puts "eco: $before ends under the margins or over a limit in round $round"

if {$before > 0} {
    set state [routed_layout_state]

    # repair on extracted wires
    global_route -start_incremental
    lift_holds
    repair_design -case_ports
    set_holds
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_tool_options

    set touched [route_changes $state eco_$round]
    puts "eco: $touched routed nets touched"
    check_antennas -report_file $report_dir/eco_${round}_antenna.rpt
}

write_db $::env(ECO_OUTPUT).odb
write_def $::env(ECO_OUTPUT).def

extract_for_timing eco_${round}_after
timing_summary eco_$round
puts "eco: [expr {[failing_ends] + [electrical_misses]}] ends under the margins or over a limit in round\
      $round after the change, $before before"
