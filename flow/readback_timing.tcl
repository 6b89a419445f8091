source flow/settings.tcl

set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set view $::env(READBACK_VIEW)
set grade $::env(READBACK_GRADE)
set budget $::env(READBACK_BUDGET)
set view_dir $::env(VIEW_DIR)
set result_file $::env(READBACK_RESULT)

# the view SDC must stand alone, since a parent has neither the helper nor the sign-off settings
set sdc_file $view_dir/${design}_${mode}_${corner}_$grade.sdc
if {[info exists ::env(READBACK_SDC)]} {
    set sdc_file $::env(READBACK_SDC)
}
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
set misses 0
set number 0
foreach line [split $sdc_text \n] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {(^|[;\[])\s*source\M} $line]} {
        puts "MISS $sdc_file line $number sources a file"
        incr misses
    }
    foreach call [regexp -all -inline {\m(?:at_mean_arrival|mean_clock_arrival)\M} $line] {
        puts "MISS $sdc_file line $number calls $call"
        incr misses
    }
    foreach variable [regexp -all -inline {\menv\(\w+\)} $line] {
        puts "MISS $sdc_file line $number reads $variable"
        incr misses
    }
}
if {$misses} {
    puts "FAIL $sdc_file does not stand alone: $misses misses"
    exit 1
}

# libraries of the corner, the sequential ones as the sign-off timer reads them, and the macros'
# typical views in each
foreach vt $vt_order {
    read_liberty $::env(VIEW_LIBERTY_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach lib $macro_lib_files {
    read_liberty $lib
}
foreach lef $lef_files {
    read_lef $lef
}

# the block's netlist, or its timing model alone in an empty parent
if {$view eq "block"} {
    read_verilog $view_dir/$design.v
    link_design $design
} else {
    read_lef $view_dir/$design.lef
    read_liberty $view_dir/${design}_${corner}_$grade.lib
    read_verilog $::env(READBACK_WRAPPER)
    link_design ${design}_parent
}

# Port budgets count from the register nearest the mean clock arrival, as at sign-off, or from the
# clock port's edge, as the timing model's arcs do. For the clock port the reference pins are left
# out of a copy of the SDC.
if {$budget eq "registers"} {
    foreach name [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} $sdc_text] {
        regexp {\{(.*)\}} $name -> pin
        if {[get_pins -quiet $pin] eq ""} {
            puts stderr "ERROR: reference pin $pin of $sdc_file is not in the netlist"
            exit 1
        }
    }
} else {
    regsub -all -- {\s+-reference_pin \[get_pins \{[^\}]*\}\]} $sdc_text {} sdc_text
    if {[string match *-reference_pin* $sdc_text]} {
        puts stderr "ERROR: $sdc_file names a reference pin in a form that is not read here"
        exit 1
    }
    set sdc_file [file rootname $result_file].sdc
    set channel [open $sdc_file w]
    puts -nonewline $channel $sdc_text
    close $channel
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# parasitics after the SDC, as sign-off reads them, on every net with a load; outputs that drive
# nothing have none
if {$view eq "block"} {
    read_spef $view_dir/$design.spef
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    set unannotated 0
    set listed 0
    set found 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (?:partially )?unannotated drivers} $line -> count]} {
            incr found $count
        }
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
        incr listed
        if {[string first / $name] < 0} {
            set driver [get_ports -quiet $name]
            set net [get_nets -quiet $name]
        } else {
            set driver [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
        }
        # the netlist names a net that reaches an output port after the port; a pin left open
        # has no net and no load
        set loads 0
        if {$net ne "" && $net ne "NULL"} {
            incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -filter "direction == output" [get_full_name $net]]]
        }
        if {$driver eq "" || $loads} {
            incr unannotated
            puts "ERROR: no parasitics for $name"
        }
    }
    if {$listed != $found} {
        puts "ERROR: the annotation report lists $listed drivers of $found"
        exit 1
    }
    if {$unannotated} {
        exit 1
    }
}

set results {}

proc worst {delay args} {
    set worst ""
    set endpoint ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    list $worst $endpoint
}

# whole block: worst slack, total and count of the failing ends
if {$view eq "block" && $budget eq "registers"} {
    foreach {check delay} {setup max hold min} {
        lassign [worst $delay] slack endpoint
        set failing [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $failing {
            set total [expr {$total + [get_property $path slack]}]
        }
        lappend results [format "slack  %-4s  %-5s  %-6s  %-5s  %8.1f  %8.1f  %7d  %s" \
                             $grade $mode $corner $check $slack $total [llength $failing] $endpoint]
    }
}

# clock insertion at the registers and the macros, the midpoint of early and late arrival from
# which the port budgets count
if {$view eq "block" && $budget eq "registers" && $mode eq "func"} {
    foreach clock {core_clk cam_clk} {
        set registers {}
        set macros {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
            if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
                lappend macros $arrival
            } else {
                lappend registers $arrival
            }
        }
        set line [format "clock  %-4s  %-6s  %-7s  %9d  %6.1f  %6.1f  %6.1f" $grade $corner $clock [llength $registers] \
                      [tcl::mathfunc::min {*}$registers] [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
                      [tcl::mathfunc::max {*}$registers]]
        if {[llength $macros]} {
            append line [format "  %6.1f  %6.1f" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
        }
        lappend results $line
    }
}

# the ports whose arcs are compared, in functional mode
# The SDC derates every cell delay, the model's arcs too. The model's setup and hold arcs already
# hold the block's derate and its clock-to-output arcs do not, so the model is also timed with its
# own arcs left as written.
if {$mode eq "func"} {
    set variants [expr {$view eq "model" ? {model underated} : [list $view]}]
    foreach variant $variants {
        if {$variant eq "underated"} {
            set_timing_derate -early 1.0 -cell_delay [get_cells u_$design]
            set_timing_derate -late 1.0 -cell_delay [get_cells u_$design]
        }
        foreach {group direction pattern} {isp_tready from isp_tready isp_tdata to isp_tdata[*] mem_rdata from mem_rdata[*]} {
            foreach {check delay} {setup max hold min} {
                lassign [worst $delay -$direction [get_ports $pattern]] slack endpoint
                if {$slack eq ""} {
                    puts stderr "ERROR: no $check path $direction $pattern"
                    exit 1
                }
                lappend results [format "port %s %s %s %s %s %.1f %s" $corner $variant $budget $group $check $slack $endpoint]
            }
        }
    }
}

# model against block, port group by port group, from the block's two runs and this one
if {$view eq "model"} {
    set lines $results
    foreach file $::env(READBACK_BLOCK_RESULTS) {
        set channel [open $file]
        lappend lines {*}[split [read $channel] \n]
        close $channel
    }
    set slacks {}
    foreach line $lines {
        if {[regexp {^port (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)} $line -> line_corner variant line_budget group check slack]
            && $line_corner eq $corner} {
            dict set slacks $group $check "$variant $line_budget" $slack
        }
    }
    foreach group {isp_tready isp_tdata mem_rdata} {
        foreach check {setup hold} {
            set row {}
            foreach key {{block registers} {block port} {model port} {underated port}} {
                if {![dict exists $slacks $group $check $key]} {
                    puts stderr "ERROR: no $key slack of $group $check at $corner"
                    exit 1
                }
                lappend row [dict get $slacks $group $check $key]
            }
            lappend results [format "arc  %-4s  %-6s  %-10s  %-5s  %8.1f  %8.1f  %8.1f  %8.1f  %11.1f" $grade $corner $group $check {*}$row \
                                 [expr {[lindex $row 2] - [lindex $row 1]}]]
        }
    }
}

foreach line $results {
    puts $line
}
set channel [open $result_file w]
puts $channel [join $results \n]
close $channel
