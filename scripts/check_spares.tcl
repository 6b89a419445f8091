# usage: LAYOUT=build/rds_deep/final.odb (or a DEF with LEF_FILES) SPARE_REFERENCE=MAP tool -exit scripts/check_spares.tcl
# MAP is the spare stage's own map. Every spare cell in it must still be in the layout with its
# master, place and orientation, fixed, kept from optimization (in a database), with its inputs on
# its group's tie cells and its flops behind the spare clock gate. SPARE_TAKEN, where given, is an
# ECO's assignment: the cells that it lists keep their places but have left their ties and gate.

source scripts/spare_map.tcl

proc cannot_run {text} {
    puts "ERROR $text"
    exit 2
}

# design
if {![info exists ::env(LAYOUT)] || ![file readable $::env(LAYOUT)]} {
    cannot_run "LAYOUT names no readable layout"
}
set database [expr {[file extension $::env(LAYOUT)] eq ".odb"}]
if {$database} {
    if {[catch {read_db $::env(LAYOUT)} message]} {
        cannot_run "reading $::env(LAYOUT): $message"
    }
} else {
    if {![info exists ::env(LEF_FILES)]} {
        cannot_run "a DEF needs LEF_FILES"
    }
    foreach lef $::env(LEF_FILES) {
        if {[catch {read_lef $lef} message]} {
            cannot_run "reading $lef: $message"
        }
    }
    if {[catch {read_def $::env(LAYOUT)} message]} {
        cannot_run "reading $::env(LAYOUT): $message"
    }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    cannot_run "$::env(LAYOUT) holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# reference
if {![info exists ::env(SPARE_REFERENCE)] || ![file readable $::env(SPARE_REFERENCE)]} {
    cannot_run "SPARE_REFERENCE names no readable map"
}
set reference {}
set channel [open $::env(SPARE_REFERENCE) r]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 6} {
        cannot_run "$::env(SPARE_REFERENCE): cannot read '$line'"
    }
    dict set reference [lindex $line 0] [lrange $line 1 end]
}
close $channel
if {![dict size $reference]} {
    cannot_run "$::env(SPARE_REFERENCE) lists no spare cells"
}

set taken {}
if {[info exists ::env(SPARE_TAKEN)] && $::env(SPARE_TAKEN) ne ""} {
    if {![file readable $::env(SPARE_TAKEN)]} {
        cannot_run "SPARE_TAKEN names no readable assignment"
    }
    set channel [open $::env(SPARE_TAKEN) r]
    while {[gets $channel line] >= 0} {
        if {[string match #* [string trim $line]] || [string trim $line] eq ""} continue
        lappend taken [lindex $line 0]
    }
    close $channel
    if {![llength $taken]} {
        cannot_run "$::env(SPARE_TAKEN) lists no taken cells"
    }
}

set misses 0
proc miss {name text} {
    global misses
    puts "MISS $name: $text"
    incr misses
}

proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the cell pin or port behind a clock pin, through the tree's buffers and inverters
proc clock_origin {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# the spare tie cell that drives a pin alone, or nothing
proc tie_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return ""
    }
    set drivers {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lappend drivers [$other getInst]
        }
    }
    if {[llength $drivers] != 1} {
        return ""
    }
    set inst [lindex $drivers 0]
    if {![string match spare_* [$inst getName]] || ![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
        return ""
    }
    return [$inst getName]
}

proc base_cell {master} {
    regsub {_ASAP7_75t_[A-Z]+$} $master {} base
    return $base
}

# presence, master and place
set spares {}
dict for {name row} $reference {
    lassign $row master x y orient group
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        miss $name "missing from the layout"
        continue
    }
    dict set spares $name $inst
    set found [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        set same [expr {[base_cell $found] eq [base_cell $master]}]
    } elseif {[string match ICG* $master]} {
        set same [string match ICG* $found]
    } else {
        set same [expr {$found eq $master}]
    }
    if {!$same} {
        miss $name "master $found, $master in the reference"
    }
    set box [$inst getBBox]
    set place [format "%.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    if {$place ne [format "%.3f %.3f" $x $y] || [$inst getOrient] ne $orient} {
        miss $name "moved from ($x, $y) $orient to ([join $place {, }]) [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        miss $name "placement status [$inst getPlacementStatus], not fixed"
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $reference [$inst getName]]} {
        miss [$inst getName] "a spare cell that the reference does not list"
    }
}

# ties and clocks
set gate spare_clock_gate
dict for {name inst} $spares {
    set master [[$inst getMaster] getName]
    set group [lindex [dict get $reference $name] 4]
    if {$name in $taken} continue
    if {[regexp {^TIE(HI|LO)} $master]} {
        if {$database && ![$inst isDoNotTouch]} {
            miss $name "not kept from optimization"
        }
        continue
    }
    if {[string match SDF* $master]} {
        set tie [tie_of [$inst findITerm D]]
        if {$tie eq "" || [spare_group $tie] ne $group} {
            miss $name "D is not tied by its group's tie cell"
        }
        set wanted [expr {$name eq "spare_enable_flop" ? "core_clk" : "$gate/GCLK"}]
        set origin [clock_origin [$inst findITerm CLK]]
        if {$origin ne $wanted} {
            miss $name "clocked from '$origin', not $wanted"
        }
        continue
    }
    if {[string match ICG* $master]} {
        set driver [driver_of [[$inst findITerm ENA] getNet]]
        if {$driver eq "NULL" || [[$driver getInst] getName] ne "spare_enable_flop"} {
            miss $name "the enable does not come from spare_enable_flop"
        }
        set origin [clock_origin [$inst findITerm CLK]]
        if {$origin ne "core_clk"} {
            miss $name "clocked from '$origin', not core_clk"
        }
        continue
    }
    if {$database && ![$inst isDoNotTouch]} {
        miss $name "not kept from optimization"
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set tie [tie_of $iterm]
        if {$tie eq "" || [spare_group $tie] ne $group} {
            set net [$iterm getNet]
            miss $name "input [[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on its group's tie cell"
        }
    }
}

set groups [llength [lsort -unique [lsearch -all -inline -not [lmap row [dict values $reference] { lindex $row 4 }] clock]]]
if {$misses} {
    puts "FAIL spare cells: $misses misses among [dict size $reference] cells in $groups groups"
    exit 1
}
foreach name $taken {
    if {![dict exists $reference $name]} {
        miss $name "taken by the ECO but not a spare cell of the reference"
    }
}
if {$misses} {
    puts "FAIL spare cells: $misses misses among [dict size $reference] cells in $groups groups"
    exit 1
}
if {[llength $taken]} {
    puts "PASS spare cells: [dict size $reference] cells in $groups groups present, unmoved and fixed, [llength $taken] taken by the ECO and the other [expr {[dict size $reference] - [llength $taken]}] tied"
} else {
    puts "PASS spare cells: [dict size $reference] cells in $groups groups present, unmoved, fixed and tied"
}
