# usage: LAYOUT=X.odb|X.def OUT=DIR [SIGNOFF_DIR=DIR] [SAIF=FILE SAIF_SCOPE=PATH] openroad -exit scripts/power_split.tcl
# With SIGNOFF_DIR the libraries, parasitics, port loads and, unless SAIF is given, the activity are
# the sign-off's own. Without it the typical libraries, the functional constraints' loads and
# parasitics estimated from placement are used.
# The clock-pin power of registers and macros is their internal power in a second report in which
# every net outside the clock network is quiet (density 0, duty kept), since their output arcs are
# charged only when the output toggles.

source flow/backend_settings.tcl

proc cannot_run {text} {
    puts "ERROR $text"
    exit 2
}

foreach name {LAYOUT OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_run "$name is not set"
    }
}
set out_dir $::env(OUT)
file mkdir $out_dir
set signoff_dir ""
if {[info exists ::env(SIGNOFF_DIR)] && $::env(SIGNOFF_DIR) ne ""} {
    set signoff_dir [file normalize $::env(SIGNOFF_DIR)]
}
set saif ""
if {[info exists ::env(SAIF)] && $::env(SAIF) ne ""} {
    set saif $::env(SAIF)
    if {![info exists ::env(SAIF_SCOPE)] || $::env(SAIF_SCOPE) eq ""} {
        cannot_run "SAIF_SCOPE is not set"
    }
}
if {$signoff_dir eq "" && $saif eq ""} {
    cannot_run "no activity: set SIGNOFF_DIR or SAIF"
}

# libraries
if {$signoff_dir ne ""} {
    # the sign-off's own power script names its libraries, SPEF and activity
    set power_script $signoff_dir/power/power.tcl
    if {![file readable $power_script]} {
        cannot_run "no power script at $power_script"
    }
    set handle [open $power_script]
    set text [read $handle]
    close $handle
    namespace eval ::so {}
    foreach variable {libs spef annotate} {
        if {![regexp -line "^set ::so::$variable (.*)\$" $text -> value]} {
            cannot_run "$power_script sets no ::so::$variable"
        }
        set ::so::$variable [lindex [eval list $value] 0]
    }
    set libraries $::so::libs
    set inputs [list $::so::spef $signoff_dir/power/ports.sdc]
    if {$saif eq ""} {
        lappend inputs $::so::annotate
    }
} else {
    set libraries {}
    foreach vt $vt_order {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set found [glob -nocomplain $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_${release}.lib*]
            if {[llength $found] != 1} {
                cannot_run "expected one typical $group $vt library in the kit, found [llength $found]"
            }
            lappend libraries [lindex $found 0]
        }
    }
    set libraries [concat $libraries $macro_lib_files]
    set inputs [list $sdc_file $platform_dir/setRC.tcl]
}
if {$saif ne ""} {
    lappend inputs $saif
}
foreach path [concat $libraries $inputs] {
    if {![file readable $path]} {
        cannot_run "input $path cannot be read"
    }
}
suppress_message STA 1212
foreach lib $libraries {
    read_liberty $lib
}

# layout
set layout $::env(LAYOUT)
if {![file readable $layout]} {
    cannot_run "no layout at $layout"
}
if {[file extension $layout] eq ".odb"} {
    set failed [catch {read_db $layout} message]
} else {
    set failed [catch {
        foreach lef $lef_files {
            read_lef $lef
        }
        read_def $layout
    } message]
}
if {$failed} {
    cannot_run "reading $layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    cannot_run "$layout holds no design"
}

# parasitics and loads
if {$signoff_dir ne ""} {
    set divider ""
    set spef [open $::so::spef]
    while {[gets $spef line] >= 0 && $divider eq ""} {
        regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $spef
    if {$divider eq ""} {
        cannot_run "no *DIVIDER in $::so::spef"
    }
    sta::set_path_divider $divider
    read_spef $::so::spef
    sta::set_path_divider /
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source $signoff_dir/power/ports.sdc
} else {
    if {[catch {read_sdc $sdc_file} message]} {
        cannot_run "constraints $sdc_file: $message"
    }
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# activity
if {$saif ne ""} {
    # The simulator escapes every dot and dollar of a flat name, which read_saif then fails to
    # match, so those escapes are dropped. It refuses an escaped slash, which a few flat names hold
    # (the reset synchronizers' cells and nets), so their entries are left out and those pins stay
    # unannotated.
    set source [open $saif]
    set target [open $out_dir/read.saif w]
    set skip_depth 0
    set depth 0
    set left_out 0
    while {[gets $source line] >= 0} {
        set before $depth
        incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
        if {$skip_depth} {
            if {$depth < $skip_depth} {
                set skip_depth 0
            }
            continue
        }
        if {[string first "\\/" $line] >= 0} {
            incr left_out
            if {$depth > $before} {
                set skip_depth [expr {$before + 1}]
            }
            continue
        }
        puts $target [string map {"\\." . "\\$" $} $line]
    }
    close $source
    close $target
    puts "SAIF $left_out entries with a slash in the name left out"
    read_saif -scope $::env(SAIF_SCOPE) $out_dir/read.saif
} else {
    source $::so::annotate
}
with_output_to_variable annotation {report_activity_annotation}
set handle [open $out_dir/annotation.txt w]
puts $handle $annotation
close $handle

# clock network by connectivity, with the gate above each sink
proc clock_network {port} {
    global block clock_nets
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        cannot_run "no clock net at the port $port"
    }
    set tree {}
    set sinks {}
    set pending [list [list [$bterm getNet] ""]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net gate
        set pending [lrange $pending 1 end]
        set net_name [string map {\\ {}} [$net getName]]
        if {[info exists clock_nets($net_name)]} continue
        set clock_nets($net_name) $port
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set inst_name [string map {\\ {}} [$inst getName]]
            if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
                lappend tree [list $inst_name [$master getName] $gate]
                set below [expr {[string match ICG* [$master getName]] ? $inst_name : $gate}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $below]
                    }
                }
            } else {
                lappend sinks [list $inst_name [$master getName] [[$iterm getMTerm] getName] [$master isBlock] $gate]
            }
        }
    }
    list $tree $sinks
}

set classes [open $out_dir/clock_classes.tsv w]
puts $classes "kind\tinstance\tmaster\tpin\tclock\tgate"
array set clock_nets {}
set wanted {}
foreach port $clock_ports {
    lassign [clock_network $port] tree sinks
    if {![llength $sinks]} {
        cannot_run "the clock $port reaches no register"
    }
    foreach cell $tree {
        lassign $cell name master gate
        puts $classes [join [list tree $name $master "" $port $gate] \t]
    }
    foreach sink $sinks {
        lassign $sink name master pin is_macro gate
        if {$is_macro} {
            set kind macro
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            set kind register
        } else {
            set kind load
        }
        if {$kind ne "load"} {
            dict set wanted $name $kind
        }
        puts $classes [join [list $kind $name $master $pin $port $gate] \t]
    }
}
close $classes

# macro outlines for the drop report
set outlines [open $out_dir/macros.tsv w]
puts $outlines "instance\tmaster\tllx_um\tlly_um\turx_um\tury_um"
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $outlines [join [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \t]
    }
}
close $outlines

# every instance on the full activity
set scene [sta::cmd_scene]
set instances {}
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set power [sta::instance_power $inst $scene]
    puts $table [join [list $name [get_property $inst ref_name] {*}$power] \t]
    if {[dict exists $wanted $name]} {
        dict set instances $name [list $inst [lindex $power 0]]
    }
}
close $table
if {[dict size $instances] != [dict size $wanted]} {
    cannot_run "the timer has [dict size $instances] of the [dict size $wanted] registers and macros"
}
set design [sta::design_power $scene]
set handle [open $out_dir/design.tsv w]
puts $handle "internal_w\tswitching_w\tleakage_w\ttotal_w"
puts $handle [join [lrange $design 0 3] \t]
close $handle

# every pin off the clock network quiet, its duty kept so that the when-conditions of the clock
# pin's tables weigh as before
# All duties are read before the first change, since a read after a change propagates the whole
# design again.
set quiet_pins {}
foreach pin [get_pins -hierarchical *] {
    set net [$pin net]
    if {$net ne "NULL" && [info exists clock_nets([string map {\\ {}} [get_full_name $net]])]} continue
    lappend quiet_pins $pin [lindex [get_property $pin activity] 1]
}
set quiet_ports {}
foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports || [get_property $port direction] ne "input"} continue
    lappend quiet_ports $port [lindex [get_property $port activity] 1]
}
foreach {pin duty} $quiet_pins {
    sta::set_power_pin_activity $pin 0 $duty
}
foreach {port duty} $quiet_ports {
    sta::set_power_input_port_activity $port 0 $duty
}

set table [open $out_dir/clock_pins.tsv w]
puts $table "instance\tinternal_w\tclock_pin_w"
dict for {name entry} $instances {
    lassign $entry inst internal
    puts $table [join [list $name $internal [lindex [sta::instance_power $inst $scene] 0]] \t]
}
close $table
puts "SPLIT [dict size $instances] registers and macros, [array size clock_nets] clock nets,\
      [expr {[llength $quiet_pins] / 2}] pins quiet"
