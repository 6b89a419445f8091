# usage: SIGNOFF_DIR=build/signoff/rds MODE=func CORNER=SS SDC=constraints/rds_func.sdc CHECK=setup COUNT=10
#        OUT=paths.tsv openroad -exit scripts/path_report.tcl
# Every time is in ps. A data path's delay counts from the launching clock pin (from the port for an
# input), and its cells include the launching register for the threshold voltage counts only.

source scripts/signoff_session.tcl

foreach name {CHECK COUNT OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_run "$name is not set"
    }
}
set check $::env(CHECK)
array set sides {setup max hold min}
if {![info exists sides($check)]} {
    cannot_run "CHECK is setup or hold, not $check"
}
set side $sides($check)
set count $::env(COUNT)
if {![string is integer -strict $count] || $count < 1} {
    cannot_run "COUNT must be a positive number"
}

read_constraints

# long paths of the plan
# Each entry is a glob on the start (register or port) and one on the end, named as below rds's top
# (rds_deep's wrapper prefix is taken off first), and the first class that
# matches a path takes it, with the end given as a pin. The reset tree comes first so that it stays
# out of the long paths, and a hop of a scan chain (an end on SI) is kept apart from them all.
set classes {
    reset      {{*_rst_n *} {u_*_reset_sync* *}}
    isp_tready {{isp_tready *}}
    deadline   {{*.u_context.deadline* *} {u_sched.time_now* *} {* u_sched.*later*} {u_sched.*later* *}}
    return     {{mem_r* *} {u_fetch.r_* *} {* u_fetch.u_reorder*} {u_fetch.u_reorder* *} {u_fetch.* u_unpack.*} {u_unpack.* u_unpack.*}}
    walker     {{u_context* u_context*} {u_context* u_fetch.*}}
}

proc local_name {name} {
    global instance_prefix
    if {$instance_prefix ne "" && [string first $instance_prefix $name] == 0} {
        return [string range $name [string length $instance_prefix] end]
    }
    return $name
}

proc class_of {start end} {
    global classes
    set start [local_name $start]
    set end [local_name $end]
    if {[string match */SI $end]} {
        return scan
    }
    foreach {class specs} $classes {
        foreach spec $specs {
            lassign $spec from to
            if {[string match $from $start] && [string match $to $end]} {
                return $class
            }
        }
    }
    return other
}

proc ps {value} {
    format %.1f $value
}

# launching clock pin of a register or macro output, by its clock-to-output arc
proc launch_arrival {pin} {
    global side
    foreach vertex [$pin vertices] {
        foreach edge [all_items [$vertex in_edge_iterator]] {
            if {[$edge role] ne "Reg Clk to Q"} continue
            set clock_pin [$edge from_pin]
            set arc [lindex [$edge timing_arcs] 0]
            set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] [$arc from_edge_name] $side]
            if {$path eq "NULL"} {
                error "no clock arrives at [get_full_name $clock_pin]"
            }
            return [get_property $path arrival]
        }
    }
    error "no clock-to-output arc ends at [get_full_name $pin]"
}

proc vt_of {cell} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
        return $vt
    }
    return other
}

proc describe {end} {
    set points [get_property $end points]
    if {[llength $points] < 2} {
        error "a path of [llength $points] points"
    }
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set start [object_name $start_pin]
    set finish [object_name $end_pin]
    array set vts {R 0 L 0 SL 0 other 0}

    # launch
    set first_arrival [get_property [lindex $points 0] arrival]
    if {[$start_pin is_top_level_port]} {
        set launch_latency ""
        set start_time $first_arrival
    } else {
        set launch_latency [launch_arrival $start_pin]
        set start_time $launch_latency
        set clock_to_output [expr {$first_arrival - $launch_latency}]
        if {$clock_to_output <= 0 || $clock_to_output > 500} {
            error "clock to output of $start is [ps $clock_to_output] ps"
        }
        set cell [[$start_pin instance] liberty_cell]
        incr vts([vt_of [$cell name]])
    }

    # data path
    set cells 0
    set logic 0
    set wire 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$pin eq "NULL" || ![string is double -strict $arrival]} {
            error "a point without pin or arrival"
        }
        if {$previous ne ""} {
            set step [expr {$arrival - $previous_arrival}]
            set same_cell [expr {![$pin is_top_level_port] && ![$previous is_top_level_port]
                                 && [get_full_name [$pin instance]] eq [get_full_name [$previous instance]]}]
            if {$same_cell} {
                set cell [[$pin instance] liberty_cell]
                if {$cell eq "NULL"} {
                    error "no Liberty cell for [get_full_name [$pin instance]]"
                }
                incr cells
                if {![$cell is_buffer] && ![$cell is_inverter]} {
                    incr logic
                }
                incr vts([vt_of [$cell name]])
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }
    set data_delay [expr {$previous_arrival - $start_time}]
    if {$data_delay <= 0} {
        error "data path delay [ps $data_delay] ps from $start to $finish"
    }

    # capture
    set capture_latency ""
    set target [$end target_clk_path]
    if {$target ne "NULL" && ![$end_pin is_top_level_port]} {
        set target_pin [get_property $target pin]
        if {![$target_pin is_top_level_port] && [get_full_name [$target_pin instance]] eq $finish} {
            set capture_latency [get_property $target arrival]
        }
    }
    set skew ""
    if {$launch_latency ne "" && $capture_latency ne ""} {
        set skew [ps [expr {$capture_latency - $launch_latency}]]
    }

    set launch_clock [get_property $end startpoint_clock]
    set capture_clock [get_property $end endpoint_clock]
    set role [$end check_role]
    if {[$end is_path_delay]} {
        set role "$role (path delay)"
    }
    list [ps [get_property $end slack]] $role \
        [expr {$launch_clock eq "NULL" ? "-" : [get_name $launch_clock]}] \
        [expr {$capture_clock eq "NULL" ? "-" : [get_name $capture_clock]}] \
        $start [unit_of $start_pin] [get_full_name $end_pin] [unit_of $end_pin] $cells $logic \
        [ps $data_delay] [ps $wire] [format %.3f [expr {$wire / $data_delay}]] \
        $vts(R) $vts(L) $vts(SL) $vts(other) \
        [expr {$launch_latency eq "" ? "-" : [ps $launch_latency]}] \
        [expr {$capture_latency eq "" ? "-" : [ps $capture_latency]}] \
        [expr {$skew eq "" ? "-" : $skew}] [class_of $start [get_full_name $end_pin]]
}

# worst paths, one per endpoint
set ends [lrange [sta::find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
                      -sort_by_slack] 0 [expr {$count - 1}]]
if {[llength $ends] < $count} {
    cannot_run "only [llength $ends] $check paths in mode $mode at $corner"
}

# The worst slack must be the sign-off's own, or this session is not the signed-off set-up.
set facts [need_file $signoff_dir/timing/$mode/$corner/sta.tsv "sign-off timing record"]
set signoff_worst ""
set record [open $facts]
while {[gets $record line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "worst" && [lindex $fields 1] eq $side} {
        set signoff_worst [expr {[lindex $fields 2] * 1000.0}]
    }
}
close $record
if {$signoff_worst eq "" || ![string is double -strict $signoff_worst]} {
    cannot_run "no worst $side slack in $facts"
}
set worst [get_property [lindex $ends 0] slack]
if {abs($worst - $signoff_worst) > 0.01} {
    cannot_run "worst $check slack [ps $worst] ps differs from the sign-off's [ps $signoff_worst] ps"
}

set rows {}
set rank 0
foreach end $ends {
    incr rank
    if {[catch {describe $end} fields]} {
        cannot_run "path $rank of $check in mode $mode at $corner: $fields"
    }
    lappend rows [concat path $mode $corner $check $rank $fields]
}

# margin of each long path: the worst of its own paths, up to 200 endpoints a query
# A class can have no path of a check in a mode, such as a port with only a delay limit in shift.
set registers {}
foreach instance [all_registers -cells] {
    dict set registers [local_name [get_full_name $instance]] $instance
}
set data_pins {}
foreach pin [all_registers -data_pins] {
    if {[$pin port_name] ni {SI SE}} {
        dict lappend data_pins [local_name [get_full_name [$pin instance]]] $pin
    }
}

# a start is a port or a register, an end a port or the data pins of a register, scan inputs left out
proc objects_of {pattern side} {
    global registers data_pins
    set ports [get_ports -quiet $pattern]
    if {[llength $ports]} {
        return $ports
    }
    set found [dict filter $registers key $pattern]
    if {$side eq "to"} {
        set found [dict filter $data_pins key $pattern]
    }
    if {![dict size $found]} {
        cannot_run "no port or register matches $pattern"
    }
    concat {*}[dict values $found]
}
foreach {class specs} $classes {
    if {$class eq "reset"} continue
    set best ""
    foreach spec $specs {
        lassign $spec from to
        set filter {}
        if {$from ne "*"} {
            lappend filter -from [objects_of $from from]
        }
        if {$to ne "*"} {
            lappend filter -to [objects_of $to to]
        }
        foreach end [sta::find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 \
                         -sort_by_slack {*}$filter] {
            set start [object_name [get_property $end startpoint]]
            set finish [get_full_name [get_property $end endpoint]]
            if {[class_of $start $finish] ne $class} continue
            set slack [get_property $end slack]
            if {$best eq "" || $slack < [lindex $best 0]} {
                set best [list $slack $start $finish]
            }
            break
        }
    }
    if {$best eq ""} {
        lappend rows [list class $mode $corner $check $class - - -]
        continue
    }
    lassign $best slack start finish
    lappend rows [list class $mode $corner $check $class [ps $slack] $start $finish]
}

set out [open $::env(OUT).tmp w]
foreach row $rows {
    puts $out [join $row \t]
}
close $out
file rename -force $::env(OUT).tmp $::env(OUT)
puts "path report: $count $check paths of mode $mode at $corner, worst [ps $worst] ps, in $::env(OUT)"
