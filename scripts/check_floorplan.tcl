set passed 0
set missed 0

# misses that signoff/pending lists under floorplan-NAME (rds_deep's under deep-floorplan-NAME, as
# PENDING_KEY gives) are printed as open and do not fail the check
set pending {}
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
set pending_key [expr {[info exists ::env(PENDING_KEY)] ? $::env(PENDING_KEY) : "floorplan"}]
if {[file readable $pending_file]} {
    set channel [open $pending_file r]
    foreach line [split [read $channel] \n] {
        if {[regexp "^(${pending_key}-\\S+)\\s+(.*)\$" $line -> key reason]} {
            dict set pending $key $reason
        }
    }
    close $channel
}
set open_keys {}

proc item {ok name text} {
    global passed missed pending open_keys pending_key
    set text [string map {\\ {}} $text]
    if {$ok} {
        incr passed
        puts [format "PASS  %-20s %s" $name $text]
    } elseif {[dict exists $pending $pending_key-$name]} {
        lappend open_keys $pending_key-$name
        puts [format "OPEN  %-20s %s (pending: %s)" $name $text [dict get $pending $pending_key-$name]]
    } else {
        incr missed
        puts [format "MISS  %-20s %s" $name $text]
    }
}

proc fail {text} {
    puts "ERROR $text"
    exit 2
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

foreach name {PLACED_DEF FLOORPLAN_DEF LEF_FILES SETTINGS_FILES} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}

# design
foreach lef $::env(LEF_FILES) {
    read_text $lef
    if {[catch {read_lef $lef} message]} {
        fail "reading $lef: $message"
    }
}
read_text $::env(PLACED_DEF)
if {[catch {read_def $::env(PLACED_DEF)} message]} {
    fail "reading $::env(PLACED_DEF): $message"
}
set db [ord::get_db]
set block [[$db getChip] getBlock]
if {$block eq "NULL"} {
    fail "$::env(PLACED_DEF) holds no design"
}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set die_xlo [$die xMin]
set die_ylo [$die yMin]
set die_xhi [$die xMax]
set die_yhi [$die yMax]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
    fail "the placed design has no rows"
}

# flow settings, comments removed
set settings ""
foreach path $::env(SETTINGS_FILES) {
    foreach line [split [read_text $path] \n] {
        regsub {#.*$} $line "" line
        append settings $line \n
    }
}

# outline
set width [um [$core dx]]
set height [um [$core dy]]
set ratio [expr {$width / $height}]
item [expr {abs($ratio - 1.6) <= 0.016}] outline \
    [format "core %.2f x %.2f um, ratio %.3f, 1.6 wanted, long edge north (die %.2f x %.2f um)" \
        $width $height $ratio [um [$die dx]] [um [$die dy]]]

# utilization at the floorplan
set target_utilization 52.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set start_cells 0.0
set start_count 0
set in_components 0
foreach line [split [read_text $::env(FLOORPLAN_DEF)] \n] {
    if {[regexp {^COMPONENTS\s} $line]} {
        set in_components 1
        continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
        break
    }
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            fail "$::env(FLOORPLAN_DEF) names the unknown cell $master_name"
        }
        if {[$master getType] eq "CORE"} {
            set start_cells [expr {$start_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr start_count
        }
    }
}
if {$start_count == 0} {
    fail "$::env(FLOORPLAN_DEF) holds no standard cells"
}
# the core is rounded to whole rows and sites, so the start may differ from the target by a little
set start_utilization [expr {100.0 * ($start_cells + $macro_area) / $core_area}]
item [expr {abs($start_utilization - $target_utilization) <= 2.0}] utilization \
    [format "start %.1f%% (%d cells, %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%%" \
        $start_utilization $start_count $start_cells $macro_area $core_area $target_utilization]
if {[regexp {set\s+core_utilization\s+(\S+)} $settings -> fraction]} {
    set setting [expr {100.0 * $fraction}]
    item [expr {abs($setting - $target_utilization) < 0.01}] utilization "flow setting $setting%"
} else {
    item 0 utilization "flow setting core_utilization not found"
}

set placed_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
        set placed_cells [expr {$placed_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts [format "INFO  %-20s placed %.1f%% with taps, scan and repair" utilization \
    [expr {100.0 * ($placed_cells + $macro_area) / $core_area}]]

# macro orientation, halos and facing pairs
set halo 2.0
set channel_width {fakeregfile_128x64 10.0 fakeram_256x128 8.0}
if {[llength $macros] == 0} {
    item 0 macros "no macro is placed"
}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    item [expr {$orient in {R0 MY}}] orientation "$name $orient, R0 or MY wanted"
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    item $inside macro_inside "$name inside the core"
}

if {[regexp {set\s+macro_halo\s+(\S+)} $settings -> setting]} {
    item [expr {$setting == $halo}] halo "flow setting $setting um, $halo um wanted"
} else {
    item 0 halo "flow setting macro_halo not found"
}

set halo_dbu [expr {round($halo * $dbu)}]
set intruders [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu
            && [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
            dict lappend intruders [$macro getName] [$inst getName]
        }
    }
}
foreach macro $macros {
    set name [$macro getName]
    set found {}
    if {[dict exists $intruders $name]} {
        set found [dict get $intruders $name]
    }
    item [expr {[llength $found] == 0}] halo \
        "$name [llength $found] cells within $halo um [lrange $found 0 4]"
}

# A pair is an MY macro with its pins on the east edge and an R0 macro of the same
# kind to its east with its pins on the west edge, level with it.
# A channel may fall short of the plan by less than one site, where a macro snaps to the site grid.
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set paired [dict create]
foreach left $macros {
    if {[$left getOrient] ne "MY"} {
        continue
    }
    set left_box [$left getBBox]
    set best ""
    foreach right $macros {
        if {[$right getOrient] ne "R0" || [[$right getMaster] getName] ne [[$left getMaster] getName]} {
            continue
        }
        set right_box [$right getBBox]
        if {[$right_box xMin] < [$left_box xMax] || [$right_box yMin] != [$left_box yMin]} {
            continue
        }
        if {$best eq "" || [$right_box xMin] < [[$best getBBox] xMin]} {
            set best $right
        }
    }
    if {$best eq "" || [dict exists $paired [$best getName]]} {
        continue
    }
    set gap [um [expr {[[$best getBBox] xMin] - [$left_box xMax]}]]
    set kind [[$left getMaster] getName]
    set wanted 0.0
    if {[dict exists $channel_width $kind]} {
        set wanted [dict get $channel_width $kind]
    }
    item [expr {$gap > $wanted - $site_width}] channel \
        [format "%s and %s face across %.2f um, %.1f um wanted" [$left getName] [$best getName] $gap $wanted]
    dict set paired [$left getName] [$best getName]
    dict set paired [$best getName] [$left getName]
}
foreach inst $macros {
    set name [$inst getName]
    if {[dict exists $paired $name]} {
        item 1 facing_pair "$name faces [dict get $paired $name]"
    } else {
        item 0 facing_pair "$name has no facing partner"
    }
}

# pin sides by group
set side_rules {
    cmd_* south  scan_* south  test_mode south  core_clk south
    mem_* north
    live* west  cam_clk west
    isp_* east
}

proc pin_side {bterm} {
    global die_xlo die_ylo die_xhi die_yhi
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == $die_ylo} { lappend sides south }
            if {[$box yMax] == $die_yhi} { lappend sides north }
            if {[$box xMin] == $die_xlo} { lappend sides west }
            if {[$box xMax] == $die_xhi} { lappend sides east }
        }
    }
    return [lsort -unique $sides]
}

set group_counts [dict create]
set group_misses [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set sides [pin_side $bterm]
    set rule ""
    foreach {pattern side} $side_rules {
        if {[string match $pattern $name]} {
            set rule $pattern
            set wanted $side
            break
        }
    }
    if {$rule eq ""} {
        item [expr {[llength $sides] == 1}] pin_side "$name on [expr {$sides eq "" ? "no edge" : $sides}], no side rule"
        continue
    }
    dict incr group_counts $rule
    if {$sides ne $wanted} {
        dict lappend group_misses $rule "$name on [expr {$sides eq "" ? "no edge" : $sides}]"
    }
}
foreach {pattern side} $side_rules {
    set count [expr {[dict exists $group_counts $pattern] ? [dict get $group_counts $pattern] : 0}]
    set misses [expr {[dict exists $group_misses $pattern] ? [dict get $group_misses $pattern] : {}}]
    if {$count == 0} {
        item 0 pin_side "$pattern no pin found"
    } elseif {[llength $misses] > 0} {
        item 0 pin_side "$pattern [llength $misses] of $count pins off the $side edge: [join [lrange $misses 0 4] {, }]"
    } else {
        item 1 pin_side "$pattern $count pins on the $side edge"
    }
}

# scan chains
proc is_flop {master} {
    return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]
}

proc is_scan_flop {master} {
    return [regexp {^SDF} [$master getName]]
}

proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc single_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc single_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# next chain element after a net: an SI pin or a scan_out port, through repeaters
proc chain_next {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $master]} {
                lappend queue [single_output $inst]
            }
        }
    }
    return $found
}

proc flop_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# clock source of a flop: back through repeaters and clock gates to a port
set clock_cache [dict create]
proc clock_port {inst} {
    global clock_cache
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK"} {
            set net [$iterm getNet]
            break
        }
    }
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set name [$net getName]
        if {[dict exists $clock_cache $name]} {
            return [dict get $clock_cache $name]
        }
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set port [[lindex $bterms 0] getName]
            dict set clock_cache $name $port
            return $port
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        set master [$driver getMaster]
        if {[regexp {^ICG} [$master getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_repeater $master]} {
            set net [single_input $driver]
        } else {
            return "[$master getName]"
        }
    }
    return none
}

set scan_total 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} {
        continue
    }
    if {[is_scan_flop $master]} {
        incr scan_total
    } else {
        lappend plain_flops [$inst getName]
    }
}
# instance names below the top, as the last setting gives them
set instance_prefix ""
foreach {line prefix} [regexp -all -inline {set\s+instance_prefix\s+(\S+)} $settings] {
    set instance_prefix [string trim $prefix \"]
}
regsub -all {[][{}()*+?.\\^$|]} $instance_prefix {\\&} prefix_pattern
set unexpected {}
foreach name $plain_flops {
    if {![regexp "^${prefix_pattern}u_(core|cam)_reset_sync\[./\]" $name]} {
        lappend unexpected $name
    }
}
item [expr {[llength $plain_flops] == 4 && [llength $unexpected] == 0}] scan_flops \
    "$scan_total scan flops, [llength $plain_flops] others (the four reset synchronizer flops wanted) [lrange $unexpected 0 4]"

set chain_domain {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk 8 cam_clk 9 cam_clk}
set lengths [dict create]
set on_chains 0
foreach {chain domain} $chain_domain {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        item 0 scan_chain "chain $chain has no scan_in\[$chain\] port"
        continue
    }
    set net [$port getNet]
    set length 0
    set problem ""
    set last ""
    set visited [dict create]
    while {1} {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            set problem "after [expr {$last eq "" ? "scan_in\[$chain\]" : $last}] [llength $next] successors"
            break
        }
        lassign [lindex $next 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                set problem "ends on $target"
            }
            break
        }
        set name [$target getName]
        if {[dict exists $visited $name]} {
            set problem "loops at $name"
            break
        }
        dict set visited $name 1
        set source [clock_port $target]
        if {$source ne $domain} {
            set problem "$name is clocked from $source"
            break
        }
        incr length
        set last $name
        set net [flop_output $target]
    }
    if {$problem eq "" && [regexp {u_sync_[^./]*[./]meta} $last]} {
        set problem "ends on the first stage $last"
    }
    item [expr {$problem eq ""}] scan_chain "chain $chain on $domain, $length flops $problem"
    if {$problem eq ""} {
        dict lappend lengths $domain $length
        incr on_chains $length
    }
}
item [expr {$on_chains == $scan_total}] scan_chain "$on_chains of $scan_total scan flops on the chains"
foreach domain {core_clk cam_clk} {
    if {![dict exists $lengths $domain]} {
        continue
    }
    set list [lsort -integer [dict get $lengths $domain]]
    set spread [expr {[lindex $list end] - [lindex $list 0]}]
    item [expr {$spread <= 1}] scan_balance "$domain chain lengths $list"
}

# routing layers
set above {}
foreach layer [[$db getTech] getLayers] {
    if {[$layer getName] in {M8 M9 V7 V8 V9 Pad}} {
        lappend above [$layer getName]
    }
}
item [expr {[llength $above] == 0}] tech_layers "technology [expr {$above eq "" ? "ends at M7" : "holds $above"}]"

set named [lsort -unique [regexp -all -inline {\m(?:M8|M9|V7|V8|V9)\M} $settings]]
item [expr {[llength $named] == 0}] settings_layers \
    "flow settings [expr {$named eq "" ? "name no layer above M7" : "name $named"}]"

set signal ""
regexp {set_routing_layers[^\n]*-signal\s+(\S+)} $settings -> signal
item [expr {$signal eq "M2-M7"}] routing_layers "signal routing [expr {$signal eq "" ? "not found in the settings" : $signal}], M2-M7 wanted"

set swire_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                lappend swire_layers [[$wire getTechLayer] getName]
            }
        }
    }
}
set swire_layers [lsort -unique $swire_layers]
item [expr {[llength [lsearch -all -inline -regexp $swire_layers {^(M8|M9|V7|V8)$}]] == 0}] grid_layers \
    "power grid on [expr {$swire_layers eq "" ? "no layer" : $swire_layers}]"

foreach key [dict keys $pending] {
    if {[lsearch -exact $open_keys $key] < 0} {
        incr missed
        puts [format "MISS  %-20s %s" pending "$pending_file lists $key, under which nothing misses"]
    }
}

puts "floorplan check: $passed passed, [llength $open_keys] open, $missed missed"
exit [expr {$missed == 0 ? 0 : 1}]
