# usage: source from a report script run at the repository root, with SIGNOFF_DIR, MODE, CORNER
# and SDC in the environment
# The set-up follows the sign-off's own timing session: the corner's libraries with its patched
# sequential copies, the final database, the SPEF read before and after the constraints, propagated
# clocks, on-chip variation and recovery, removal and gating checks.

proc cannot_run {text} {
    puts "ERROR $text"
    exit 2
}

foreach name {SIGNOFF_DIR MODE CORNER SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_run "$name is not set"
    }
}
set signoff_dir [file normalize $::env(SIGNOFF_DIR)]
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_path $::env(SDC)
set repository [pwd]
array set corner_roles {SS slow TT typical FF fast}
if {![info exists corner_roles($corner)]} {
    cannot_run "no corner $corner, only SS, TT and FF"
}

source flow/settings.tcl

proc need_file {path what} {
    if {![file readable $path]} {
        cannot_run "no $what at $path"
    }
    return $path
}

# libraries
set libraries {}
foreach vt $vt_order {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set found [glob -nocomplain $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            cannot_run "expected one $group $vt library for $corner in the kit, found [llength $found]"
        }
        set library [file normalize [lindex $found 0]]
        set patched $signoff_dir/liberty$library
        if {$group eq "SEQ"} {
            need_file $patched "patched copy of [file tail $library]"
            set library $patched
        }
        lappend libraries $library
    }
}
foreach library $macro_lib_files {
    lappend libraries [need_file $library "macro library"]
}

set odb_path [need_file $signoff_dir/layout/final.odb "signed-off database"]
set spef_path [need_file $signoff_dir/parasitics/$corner.spef "SPEF of corner $corner"]
need_file $sdc_path "constraints of mode $mode"

suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}
read_db $odb_path
if {[ord::get_db_block] eq "NULL"} {
    cannot_run "$odb_path holds no design"
}

# the SPEF names its own hierarchy divider
proc read_parasitics {} {
    global spef_path
    set divider ""
    set spef [open $spef_path]
    while {[gets $spef line] >= 0 && $divider eq ""} {
        regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $spef
    if {$divider eq ""} {
        cannot_run "no *DIVIDER in $spef_path"
    }
    sta::set_path_divider $divider
    read_spef $spef_path
    sta::set_path_divider /
}
read_parasitics

# constraints
# Port budgets are taken from the mean clock arrival at the registers, which the constraints find
# only with clock_tree_built set. The sign-off reads the SPEF again after them, because an arrival
# asked for inside the SDC freezes the net models that a later set_load would change.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $corner_roles($corner) SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
proc read_constraints {} {
    global sdc_path mode
    if {[catch {uplevel #0 [list source $sdc_path]} message]} {
        cannot_run "constraints of mode $mode: $message"
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    read_parasitics
}

# unit of a start or end: the macro's own name, else the first level of the instance name
proc unit_of {pin} {
    global instance_prefix
    if {[$pin is_top_level_port]} {
        return port
    }
    set instance [$pin instance]
    set name [get_full_name $instance]
    if {[[sta::sta_to_db_inst $instance] getMaster] ne "NULL" && [[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
        return $name
    }
    # units are named as below rds's top
    if {$instance_prefix ne "" && [string first $instance_prefix $name] == 0} {
        set name [string range $name [string length $instance_prefix] end]
    }
    if {[regexp {^([^./]+)[./]} $name -> unit]} {
        return $unit
    }
    return top
}

proc object_name {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    get_full_name [$pin instance]
}

proc all_items {iterator} {
    set items {}
    while {[$iterator has_next]} {
        lappend items [$iterator next]
    }
    $iterator finish
    return $items
}
