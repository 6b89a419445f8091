# usage: SIGNOFF_DIR=build/signoff/rds MODE=func CORNER=SS SDC=constraints/rds_func.sdc OUT=exceptions_func
#        openroad -exit scripts/exception_report.tcl
# Writes OUT.txt and OUT.tsv. Exits 1 when an exception reaches a register-to-register path within
# one clock, and 2 when the report cannot be made.

source scripts/signoff_session.tcl

if {![info exists ::env(OUT)] || $::env(OUT) eq ""} {
    cannot_run "OUT is not set"
}

# exceptions held back
# The constraints are read with the path exceptions recorded but not applied, so that the paths each
# one covers can be found.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set exceptions {}
proc hold_back {command arguments} {
    global exceptions
    set site ""
    for {set level [expr {[info frame] - 1}]} {$level > 0 && $site eq ""} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
            set site [list [dict get $frame file] [dict get $frame line] [dict get $frame cmd]]
        }
    }
    if {$site eq ""} {
        cannot_run "no file and line for $command $arguments"
    }
    lappend exceptions [list $command $arguments {*}$site]
}
foreach command $exception_commands {
    rename ::$command ::held_$command
    proc ::$command {args} "hold_back $command \$args"
}
read_constraints
foreach command $exception_commands {
    rename ::$command {}
    rename ::held_$command ::$command
}
if {![llength $exceptions]} {
    puts "mode $mode has no path exceptions"
}

# reason: the comment block above the exception, past the lines that set its variables, else the
# comment right below it
# The first line of a block that follows a blank line is the group label, not a reason.
array set sources {}
proc reason_of {file line} {
    global sources exception_commands
    if {![info exists sources($file)]} {
        set handle [open $file]
        set sources($file) [split [read $handle] \n]
        close $handle
    }
    set lines $sources($file)
    set at [expr {$line - 2}]
    while {$at >= 0 && [regexp {^\s*([^#\s]\S*)} [lindex $lines $at] -> word] && $word ni $exception_commands} {
        incr at -1
    }
    set found {}
    for {} {$at >= 0 && [regexp {^\s*#\s?(.*)$} [lindex $lines $at] -> text]} {incr at -1} {
        set found [linsert $found 0 $text]
    }
    if {[llength $found] > 1 && [string trim [lindex $lines $at]] eq ""} {
        set found [lrange $found 1 end]
    }
    for {set at $line} {![llength $found] && [regexp {^\s*#\s?(.*)$} [lindex $lines $at] -> text]} {incr at} {
        lappend found $text
    }
    if {![llength $found]} {
        return "(no comment)"
    }
    join $found " "
}

proc relative {file} {
    global repository
    set file [file normalize $file]
    if {[string first $repository/ $file] == 0} {
        return [string range $file [string length $repository/] end]
    }
    return $file
}

# objects by name, with bus bits folded into ranges
proc names_of {objects} {
    set buses {}
    set singles {}
    foreach object $objects {
        set type [sta::object_type $object]
        if {$type eq "Clock"} {
            lappend singles "clock [get_name $object]"
            continue
        }
        set name [get_full_name $object]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
        } else {
            lappend singles $name
        }
    }
    dict for {base bits} $buses {
        set bits [lsort -integer -unique $bits]
        set low [lindex $bits 0]
        set high [lindex $bits end]
        if {$high - $low + 1 == [llength $bits]} {
            lappend singles [expr {$low == $high ? "$base\[$low\]" : "$base\[$high:$low\]"}]
        } else {
            lappend singles "$base\[[join $bits ,]\]"
        }
    }
    if {[llength $singles] > 6} {
        return "[join [lrange $singles 0 5] {, }] and [expr {[llength $singles] - 6}] more"
    }
    join $singles ", "
}

# -from, -through and -to of one exception, one filter for each pair of clock groups
proc filters_of {command arguments} {
    set filter {}
    set groups {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {$word in {-comment -name}} {
            incr at
        } elseif {$word eq "-group"} {
            lappend groups [lindex $arguments [incr at]]
        } elseif {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend filter $word [lindex $arguments [incr at]]
        }
    }
    if {$command ne "set_clock_groups"} {
        return [list $filter]
    }
    if {[llength $groups] == 1} {
        lappend groups [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
    }
    set filters {}
    foreach one $groups {
        foreach other $groups {
            if {$one ne $other} {
                lappend filters [list -from $one -to $other]
            }
        }
    }
    return $filters
}

proc sides_of {command arguments} {
    switch $command {
        set_max_delay { return max }
        set_min_delay { return min }
        set_multicycle_path { return [expr {"-hold" in $arguments ? "min" : "max"}] }
    }
    if {"-hold" in $arguments && "-setup" ni $arguments} {
        return min
    }
    if {"-setup" in $arguments && "-hold" ni $arguments} {
        return max
    }
    return {max min}
}

proc ends_of {side filter {count 10000000}} {
    if {[catch {sta::find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
                    {*}$filter} ends]} {
        cannot_run "cannot search the paths of $filter: $ends"
    }
    return $ends
}

proc ps {value} {
    format %.1f $value
}

# the registers of one clock that a -from or -to list names, by clock, instance or pin
proc registers_of {objects label kind} {
    global by_instance clock_pins data_pins
    sta::parse_clk_inst_port_pin_arg $objects named_clocks instances pins
    if {$label in [lmap clock $named_clocks { get_name $clock }]} {
        return [set ${kind}_pins($label)]
    }
    set found {}
    foreach instance $instances {
        set name [get_full_name $instance]
        if {[dict exists $by_instance($label,$kind) $name]} {
            lappend found {*}[dict get $by_instance($label,$kind) $name]
        }
    }
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $by_instance($label,$kind) $name]} {
            lappend found {*}[dict get $by_instance($label,$kind) $name]
        }
    }
    lsort -unique $found
}

proc within_clock {label} {
    global clock_pins data_pins
    set found {}
    foreach end [ends_of min_max [list -from $clock_pins($label) -to $data_pins($label)]] {
        set launch [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        if {$launch eq "NULL" || $capture eq "NULL" || [get_name $launch] ne $label || [get_name $capture] ne $label} continue
        set key [list [get_full_name [get_property $end endpoint]] [$end min_max]]
        dict set found $key [list [get_property $end slack] [$end is_path_delay]]
    }
    return $found
}

# Within-clock ends are first timed with no exception at all. Then the delay limits are applied,
# because they cut no path and time some that had no clock, and the other exceptions stay held back
# while the paths that each exception covers are found.
sta::worst_slack_cmd max
set clocks [lmap clock [all_clocks] { if {[$clock is_virtual]} continue; set clock }]
foreach clock $clocks {
    set label [get_name $clock]
    set clock_pins($label) [all_registers -clock $clock -clock_pins]
    set data_pins($label) [concat [all_registers -clock $clock -data_pins] [all_registers -clock $clock -async_pins]]
    set by_instance($label,clock) {}
    set by_instance($label,data) {}
    foreach kind {clock data} {
        foreach pin [set ${kind}_pins($label)] {
            dict lappend by_instance($label,$kind) [get_full_name [$pin instance]] $pin
        }
    }
    set before($label) [within_clock $label]
}
foreach exception $exceptions {
    lassign $exception command arguments
    if {$command ni {set_max_delay set_min_delay}} continue
    if {[catch {$command {*}$arguments} message]} {
        cannot_run "$command $arguments: $message"
    }
}

# covered endpoints
set report {}
set rows {}
set described {}
foreach exception $exceptions {
    lassign $exception command arguments file line text
    set site [relative $file]:$line
    set filters [filters_of $command $arguments]
    set covered {}
    foreach filter $filters {
        foreach end [ends_of min_max $filter] {
            set pin [get_property $end endpoint]
            dict lappend covered [get_full_name $pin] [unit_of $pin] [$end min_max]
        }
    }
    set units {}
    dict for {name facts} $covered {
        set unit [lindex $facts 0]
        dict incr units $unit
        set sides [lsort -unique [lmap {unit side} $facts { set side }]]
        lappend rows [list covers $mode $site $command $name $unit [join $sides ,]]
    }
    set from {}
    set to {}
    set through {}
    foreach filter $filters {
        foreach {option objects} $filter {
            switch -regexp $option {
                from$ { lappend from {*}$objects }
                to$ { lappend to {*}$objects }
                through$ { lappend through {*}$objects }
            }
        }
    }
    set lines [list "$site  $text"]
    lappend lines "  from [expr {[llength $from] ? [names_of $from] : "any"}], to [expr {[llength $to] ? [names_of $to] : "any"}][expr {[llength $through] ? ", through [names_of $through]" : ""}]"
    lappend lines "  reason: [reason_of $file $line]"
    set by_unit [lmap {unit number} [lsort -stride 2 -index 0 $units] { string cat "$unit $number" }]
    lappend lines "  covers [dict size $covered] endpoints[expr {[dict size $covered] ? ": [join $by_unit {, }]" : ""}]"
    lappend described [list $site $command $arguments $filters $lines [dict size $covered]]
    lappend rows [list exception $mode $site $command [dict size $covered] [names_of $from] [names_of $to]]
}

# Each exception's own -from and -to, narrowed to one clock's registers, must reach no path.
set faults {}
foreach item $described {
    lassign $item site command arguments filters
    foreach filter $filters {
        foreach clock $clocks {
            set label [get_name $clock]
            set from {}
            set to {}
            set rest {}
            foreach {option objects} $filter {
                switch -regexp $option {
                    from$ { lappend from {*}[registers_of $objects $label clock] }
                    to$ { lappend to {*}[registers_of $objects $label data] }
                    default { lappend rest $option $objects }
                }
            }
            if {![llength [lsearch -all -regexp $filter {from$}]]} {
                set from $clock_pins($label)
            }
            if {![llength [lsearch -all -regexp $filter {to$}]]} {
                set to $data_pins($label)
            }
            if {![llength $from] || ![llength $to]} continue
            foreach end [ends_of min_max [concat -from [list $from] $rest -to [list $to]]] {
                set launch [get_property $end startpoint_clock]
                set capture [get_property $end endpoint_clock]
                if {$launch eq "NULL" || $capture eq "NULL" || [get_name $launch] ne $label || [get_name $capture] ne $label} continue
                set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
                lappend faults "$site $command covers [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]] ($check) within $label"
            }
        }
    }
}

# other exceptions applied
foreach exception $exceptions {
    lassign $exception command arguments
    if {$command in {set_max_delay set_min_delay}} continue
    if {[catch {$command {*}$arguments} message]} {
        cannot_run "$command $arguments: $message"
    }
}

# Every end within one clock must keep its slack once the exceptions are in, and none may be a
# path delay end.
set counts {}
foreach clock $clocks {
    set label [get_name $clock]
    set after [within_clock $label]
    set setup 0
    set hold 0
    dict for {key facts} $before($label) {
        lassign $key endpoint side
        if {$side eq "max"} { incr setup } else { incr hold }
        if {![dict exists $after $key]} {
            lappend faults "$endpoint ($side) within $label is no longer timed once the exceptions are applied"
            continue
        }
        lassign [dict get $after $key] slack path_delay
        if {$path_delay} {
            lappend faults "$endpoint ($side) within $label is a path delay end"
        } elseif {abs($slack - [lindex $facts 0]) > 0.001} {
            lappend faults "$endpoint ($side) within $label changes slack from [ps [lindex $facts 0]] to [ps $slack] ps under the exceptions"
        }
    }
    dict for {key facts} $after {
        if {![dict exists $before($label) $key]} {
            lappend faults "[lindex $key 0] ([lindex $key 1]) within $label is timed only with the exceptions applied"
        }
    }
    if {$setup == 0} {
        cannot_run "no register-to-register end within $label"
    }
    lappend counts "$label $setup setup and $hold hold ends"
}

# slack under each bound, with the exceptions applied
foreach item $described {
    lassign $item site command arguments filters lines size
    if {$command in {set_max_delay set_min_delay set_multicycle_path} && $size} {
        foreach side [sides_of $command $arguments] {
            set worst ""
            foreach filter $filters {
                foreach end [ends_of $side $filter 1] {
                    set slack [get_property $end slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
            }
            lappend lines "  worst [expr {$side eq "max" ? "setup" : "hold"}] slack under it: [expr {$worst eq "" ? "none timed" : "[ps $worst] ps"}]"
        }
    }
    lappend report {*}$lines ""
}

lappend report "within one clock: [join $counts {, }]"
foreach fault $faults {
    lappend report "  $fault"
}
if {[llength $faults]} {
    lappend report "EXCEPTIONS FAIL $mode: [llength $faults] findings of register-to-register paths within one clock under an exception"
} else {
    lappend report "EXCEPTIONS PASS $mode: [llength $exceptions] exceptions, none on a register-to-register path within one clock"
}

set header [list "mode $mode, constraints [relative $sdc_path], corner $corner, [llength $exceptions] path exceptions" ""]
set handle [open $::env(OUT).txt w]
puts $handle [join [concat $header $report] \n]
close $handle
set handle [open $::env(OUT).tsv w]
foreach row $rows {
    puts $handle [join $row \t]
}
close $handle
puts [join [concat $header $report] \n]
exit [expr {[llength $faults] ? 1 : 0}]
