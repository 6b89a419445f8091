# usage: LAYOUT=build/rds/final.odb (or .def) MODE=func SDC=constraints/rds_func.sdc tool -exit scripts/clock_report.tcl
# Latency is the midpoint of the early and late arrival at a register's clock pin, as sign-off
# takes it. Clock gates are not registers and stay out of the skew. The slew check runs only where
# the mode's constraints set set_max_transition -clock_path, and then fails on any pin over it.

source flow/backend_settings.tcl

proc cannot_run {text} {
    puts "ERROR $text"
    exit 2
}

foreach name {MODE SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_run "$name is not set"
    }
}
set mode $::env(MODE)
if {![file readable $::env(SDC)]} {
    cannot_run "the constraints of mode $mode, $::env(SDC), cannot be read"
}

# libraries and layout
define_corners {*}$corners
foreach corner $corners {
    foreach lib $corner_libs($corner) {
        if {[catch {read_liberty -corner $corner $lib} message]} {
            cannot_run "reading $lib: $message"
        }
    }
}
if {![info exists ::env(LAYOUT)] || ![file readable $::env(LAYOUT)]} {
    cannot_run "LAYOUT names no readable layout"
}
if {[file extension $::env(LAYOUT)] eq ".odb"} {
    set failed [catch {read_db $::env(LAYOUT)} message]
} else {
    set failed [catch {
        foreach lef $lef_files {
            read_lef $lef
        }
        read_def $::env(LAYOUT)
    } message]
}
if {$failed} {
    cannot_run "reading $::env(LAYOUT): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getNets]] == 0} {
    cannot_run "$::env(LAYOUT) holds no design"
}

# clock network by connectivity: the pins of the buffers, inverters and gates below each
# clock port, and the clock pins that they drive with the clock gate above each, if any
proc tree_pins {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        cannot_run "no clock net at the port $port"
    }
    set pins {}
    set sinks {}
    set pending [list [list [$bterm getNet] ""]]
    set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net gate
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            lappend pins $name
            if {[regexp {^(BUF|INV|ICG)} $master]} {
                set below [expr {[string match ICG* $master] ? [$inst getName] : $gate}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pins "[$inst getName]/[[$output getMTerm] getName]"
                        lappend pending [list [$output getNet] $below]
                    }
                }
            } else {
                lappend sinks [list $name [[$inst getMaster] isBlock] $gate]
            }
        }
    }
    list $pins $sinks
}

proc sta_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        cannot_run "the timer has no pin $name"
    }
    return $pin
}

# midpoint of early and late rising arrival of one clock at a pin
proc arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head [string first "($clock ^) r " $text]
    if {$head < 0 || [scan [string range $text [expr {$head + [string length "($clock ^) r "]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc worst_slew {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
    set values {}
    foreach {match early late} [regexp -all -inline {([-0-9.]+):([-0-9.]+)} $text] {
        lappend values $early $late
    }
    if {![llength $values]} {
        return ""
    }
    tcl::mathfunc::max {*}$values
}

# the clock path limits that a mode's constraints set
rename set_max_transition set_max_transition_given
proc set_max_transition {args} {
    global limits
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -regexp $args {^[0-9.eE+-]+$}]
        lappend limits [list [lindex $values 0] $args]
    }
    uplevel 1 [list set_max_transition_given {*}$args]
}

set limits {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_for_timing clock_report_$mode

set failed 0
set slew_checked 0
foreach port $clock_ports {
    lassign [tree_pins $port] pins sinks
    set clock [get_clocks -quiet $port]
    if {$clock eq ""} {
        cannot_run "mode $mode has no clock $port"
    }
    set clock_name [get_name $clock]

    # insertion and skew
    foreach corner $corners {
        set times {}
        set macro_times {}
        set unclocked {}
        set branch_times {}
        set branch_macros {}
        set free {}
        set sink_slew 0.0
        set sink_slew_pin ""
        foreach sink $sinks {
            lassign $sink name is_macro gate
            set time [arrival [sta_pin $name] $clock_name $corner]
            if {$time eq ""} {
                lappend unclocked $name
                continue
            }
            set slew [worst_slew [sta_pin $name] $corner]
            if {$slew ne "" && $slew > $sink_slew} {
                set sink_slew $slew
                set sink_slew_pin $name
            }
            if {$is_macro} {
                lappend macro_times $time
                dict incr branch_macros $gate
            } else {
                lappend times $time
                if {$gate eq ""} {
                    lappend free $time
                }
            }
            dict lappend branch_times $gate $time
        }
        if {![llength $times]} {
            cannot_run "no register of $clock_name has an arrival at $corner"
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set line [format "INFO  %-8s %-4s registers %5d  insertion %6.1f to %6.1f ps, mean %6.1f  skew %5.1f ps" \
                      $clock_name $corner [llength $times] $low $high $mean [expr {$high - $low}]]
        if {[llength $macro_times]} {
            append line [format "  macros %6.1f to %6.1f ps" \
                             [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
        }
        puts $line
        puts [format "INFO  %-8s %-4s sink slew worst %.1f ps at %s" $clock_name $corner $sink_slew $sink_slew_pin]

        # each gated branch, registers and macro pins, against the registers on no gate
        if {![llength $free]} {
            set free $times
        }
        set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
        foreach gate [lsort -dictionary [dict keys $branch_times]] {
            if {$gate eq ""} continue
            set branch [dict get $branch_times $gate]
            set macros [expr {[dict exists $branch_macros $gate] ? [dict get $branch_macros $gate] : 0}]
            set branch_low [tcl::mathfunc::min {*}$branch]
            set branch_high [tcl::mathfunc::max {*}$branch]
            set branch_mean [expr {[tcl::mathop::+ {*}$branch] / [llength $branch]}]
            puts [format "INFO  %-8s %-4s gate %s: %d registers, %d macro pins, insertion %6.1f to %6.1f ps, skew %4.1f ps, mean %+.1f ps against the %d ungated" \
                      $clock_name $corner [string map {\\ {}} $gate] [expr {[llength $branch] - $macros}] $macros \
                      $branch_low $branch_high [expr {$branch_high - $branch_low}] \
                      [expr {$branch_mean - $free_mean}] [llength $free]]
        }
        if {[llength $unclocked]} {
            puts [format "INFO  %-8s %-4s %d clock pins without an arrival of %s, such as %s" $clock_name $corner \
                      [llength $unclocked] $clock_name [join [lrange $unclocked 0 2] {, }]]
        }
    }

    # slew at every pin of the tree
    set limit ""
    foreach entry $limits {
        lassign $entry value given
        if {$value ne "" && ($limit eq "" || $value < $limit)} {
            set limit $value
        }
    }
    if {$limit eq ""} continue
    incr slew_checked
    foreach corner $corners {
        set over 0
        set worst 0.0
        set worst_pin ""
        foreach name $pins {
            set slew [worst_slew [sta_pin $name] $corner]
            if {$slew eq ""} {
                cannot_run "no slew at $name in mode $mode at $corner"
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $name
            }
            if {$slew > $limit} {
                puts [format "MISS  slew %s %s %s %.1f ps at %s, limit %.1f" $mode $corner $clock_name $slew $name $limit]
                incr over
            }
        }
        set verdict [expr {$over ? "FAIL" : "PASS"}]
        puts [format "%s  slew %s %s %s: %d pins, worst %.1f ps at %s, limit %.1f ps, %d over" \
                  $verdict $mode $corner $clock_name [llength $pins] $worst $worst_pin $limit $over]
        if {$over} {
            set failed 1
        }
    }
}

# clock pins that an ECO joined to the tree by a stub of its own, held to the tree's sink limit
if {[info exists ::env(CLOCK_STUB_PINS)] && $::env(CLOCK_STUB_PINS) ne ""} {
    set channel [open $::env(CLOCK_STUB_PINS)]
    set stub_pins [regexp -all -inline {\S+} [read $channel]]
    close $channel
    if {![llength $stub_pins]} {
        cannot_run "no pins in $::env(CLOCK_STUB_PINS)"
    }
    # CLOCK_STUB_LIMIT_PS is for the check's fault case alone
    set stub_limit $clock_sink_slew_limit
    if {[info exists ::env(CLOCK_STUB_LIMIT_PS)] && $::env(CLOCK_STUB_LIMIT_PS) ne ""} {
        set stub_limit $::env(CLOCK_STUB_LIMIT_PS)
    }
    foreach corner $corners {
        foreach name $stub_pins {
            set slew [worst_slew [sta_pin $name] $corner]
            if {$slew eq ""} {
                cannot_run "no slew at $name in mode $mode at $corner"
            }
            set verdict [expr {$slew > $stub_limit ? "FAIL" : "PASS"}]
            puts [format "%s  stub %s %s %s slew %.1f ps, limit %.1f ps" $verdict $mode $corner $name $slew \
                      $stub_limit]
            if {$verdict eq "FAIL"} {
                set failed 1
            }
        }
    }
}

if {!$slew_checked} {
    puts "INFO  mode $mode sets no set_max_transition -clock_path, so clock slew is not judged"
}
exit $failed
