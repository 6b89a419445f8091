source flow/backend_settings.tcl
set_thread_count $thread_count
file mkdir $report_dir $backend_dir

# the released routed database without its fill
set start_db $::env(ECO_START)
# new cells and nets take the ECO's name as a prefix
set eco_name $::env(ECO_NAME)
open_stage $start_db 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    lsort $pins
}

set signatures {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set signatures [$net getName] [net_signature $net]
    }
}
set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# names in the patch are plain; the database escapes the brackets of escaped names
proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        fail "eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        fail "eco: no net $name"
    }
    return $net
}

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        fail "eco: no master $name"
    }
    return $master
}

# the patch's commands
set new_insts {}
set new_registers {}
set clock_peers {}

proc eco_cell {master name} {
    global block new_insts
    lappend new_insts [odb::dbInst_create $block [master_of $master] $name]
}

proc eco_register {master name} {
    global block new_insts new_registers
    set inst [odb::dbInst_create $block [master_of $master] [string map {[ \\[ ] \\]} $name]]
    lappend new_insts $inst
    lappend new_registers $inst
}

proc eco_net {name} {
    global block
    odb::dbNet_create $block $name
}

proc eco_connect {inst_name pin net_name} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    $iterm connect [find_net $net_name]
}

proc eco_rewire {inst_name pin net_name} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect [find_net $net_name]
}

proc eco_clock {name args} {
    global clock_peers
    dict set clock_peers [string map {[ \\[ ] \\]} $name] $args
}

source $::env(ECO_PATCH)
puts "eco: [llength $new_insts] cells and [llength $new_registers] registers from the patch"

# gates whose outputs no longer reach anything
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc sweep {} {
    global block
    set removed 0
    set candidates [$block getInsts]
    while {[llength $candidates]} {
        set next {}
        foreach inst $candidates {
            if {[catch {$inst getName}]} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            set name [$master getName]
            if {[string match *DFF* $name] || [string match SDF* $name] || [string match ICG* $name]} continue
            set outputs 0
            set used 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    set used 1
                }
            }
            if {!$outputs || $used} continue
            set inputs {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[$iterm isOutputSignal]} {
                    $iterm disconnect
                    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                        odb::dbNet_destroy $net
                    }
                } elseif {[$iterm isInputSignal]} {
                    lappend inputs $net
                }
            }
            foreach net $inputs {
                set driver [driver_of $net]
                if {$driver ne "NULL"} {
                    lappend next [$driver getInst]
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        set candidates [lsort -unique $next]
    }
    return $removed
}

set swept [sweep]
puts "eco: $swept dead cells removed"

# first places: the mean of the placed cells that a new cell shares nets with
set unplaced $new_insts
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
    set left {}
    foreach inst $unplaced {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 40 && $round < 10} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
                lassign [$peer getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        } else {
            lappend left $inst
        }
    }
    set unplaced $left
}
if {[llength $unplaced]} {
    fail "eco: [llength $unplaced] new cells share no net with a placed cell"
}

# the placer spreads the new logic among the locked cells of 1.0, which keeps its wires short
# Places from the mean of the neighbours alone left the divider's adders strung across the
# contexts, with 5 to 7 fF on single-fanout carries.
set new_names {}
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_placement -incremental -density $place_density

# operands that the new logic shares with old loads reach it through a buffer beside their driver
# ECO 1.1 took STRIDE and RING_SIZE (*u_context.stride* *u_context.ring_size*) from the registers'
# outputs and from the inverters and buffers behind them, so each of those nets got one buffer for
# its new loads. ECO_TAPPED_REGISTERS lists such registers by pattern, and may be empty.
set tapped_registers {}
if {[info exists ::env(ECO_TAPPED_REGISTERS)]} {
    set tapped_registers $::env(ECO_TAPPED_REGISTERS)
}
set tap_master [master_of BUFx2_ASAP7_75t_R]
set taps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set tapped 0
    foreach pattern $tapped_registers {
        if {[string match $pattern $name]} {
            set tapped 1
        }
    }
    if {!$tapped} continue
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[dict exists $new_names [$load getName]]} {
                lappend loads $iterm
                continue
            }
            set master [[$load getMaster] getName]
            if {[string match INV* $master] || [string match BUF* $master]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
        if {![llength $loads]} continue
        incr taps
        set driver [[driver_of $net] getInst]
        set buffer [odb::dbInst_create $block $tap_master "${eco_name}_tap$taps"]
        set output [odb::dbNet_create $block "${eco_name}_tapnet$taps"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        lappend new_insts $buffer
    }
}
puts "eco: $taps operand taps buffered"

# clock: each new flop joins a leaf net of the tree near it, at most three on one leaf
# Hanging them all on the nearest leaf gave slews of 350 ps, and new leaf buffers on the parent
# nets arrived 30 ps later than the tree's mean.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set new_register_names {}
foreach inst $new_registers {
    dict set new_register_names [$inst getName] 1
}

# the net at the top of a register's branch: a clock port or a clock gate's output
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [$net getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match CLK* $master]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [$net getName]
}

set leaves_of_root {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[dict exists $new_register_names [$inst getName]]} continue
    set leaf_net [[$inst findITerm CLK] getNet]
    dict set leaves_of_root [clock_root $leaf_net] [$leaf_net getName] [[driver_of $leaf_net] getInst]
}

set leaf_sinks_added 3
set leaf_added {}
foreach inst $new_registers {
    set peer [find_inst [lindex [dict get $clock_peers [$inst getName]] 0]]
    set root [clock_root [[$peer findITerm CLK] getNet]]
    set leaves {}
    dict for {name driver} [dict get $leaves_of_root $root] {
        lappend leaves [list $name [distance $inst $driver]]
    }
    set chosen ""
    foreach leaf [lsort -integer -index 1 $leaves] {
        set name [lindex $leaf 0]
        if {![dict exists $leaf_added $name] || [dict get $leaf_added $name] < $leaf_sinks_added} {
            set chosen $name
            break
        }
    }
    if {$chosen eq ""} {
        fail "eco: no leaf net with room for [$inst getName]"
    }
    dict incr leaf_added $chosen
    [$inst findITerm CLK] connect [$block findNet $chosen]
}
puts "eco: [llength $new_registers] new registers on [dict size $leaf_added] leaf clock nets"

# legalize the new cells alone
detailed_placement

# the new logic sized and buffered ahead of routing, with 1.0's cells left as they are
# 1.0's repair rounds repair only to a margin of zero, which left the divider's paths at +2 ps.
set eco_setup_margin 50.0
foreach inst $locked {
    $inst setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
foreach inst $locked {
    $inst setDoNotTouch 0
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file $report_dir/eco_placement.rpt

# scan: each new flop goes into the chain of its clock behind the nearest scan flop
proc scan_successor {net} {
    # The load on a flop's QN net whose path, through delay cells, buffers and inverters, ends at
    # the next SI pin or at a scan output. Where a buffer on that path also drives logic, the SI
    # pin itself is taken instead, so that only the scan link changes.
    set paths [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [list $iterm] : [continue]} }]
    for {set depth 0} {$depth < 16 && [llength $paths]} {incr depth} {
        set next {}
        foreach path $paths {
            set iterm [lindex $path end]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [expr {[llength $path] == 1 || [path_alone $path] ? [lindex $path 0] : $iterm}]
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match HB* $master] && ![string match BUF* $master] && ![string match INV* $master]} continue
            set output [[$inst findITerm Y] getNet]
            foreach bterm [$output getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [expr {[path_alone $path] ? [lindex $path 0] : "NULL"}]
                }
            }
            foreach load [$output getITerms] {
                if {[$load isInputSignal]} {
                    lappend next [concat $path [list $load]]
                }
            }
        }
        set paths $next
    }
    return NULL
}

# every cell on the path but the last drives the next alone
proc path_alone {path} {
    foreach iterm [lrange $path 0 end-1] {
        set output [[[$iterm getInst] findITerm Y] getNet]
        set loads 0
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        if {$loads != 1} {
            return 0
        }
    }
    return 1
}

# the clock port behind a net, through clock gates and buffers
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set old_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $new_register_names [$inst getName]]} {
        dict lappend old_flops [clock_source [[$inst findITerm CLK] getNet]] $inst
    }
}
set anchors {}
foreach inst $new_registers {
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $old_flops $domain]} {
        fail "eco: [$inst getName] is clocked from '$domain', which has no scan chain"
    }
    set best ""
    foreach flop [dict get $old_flops $domain] {
        set gap [distance $inst $flop]
        if {$best eq "" || $gap < $best} {
            set best $gap
            set nearest $flop
        }
    }
    dict lappend anchors [$nearest getName] $inst
}

set scan_report [open $report_dir/eco_scan.txt w]
dict for {anchor_name flops} $anchors {
    set anchor [find_inst $anchor_name]
    set successor [scan_successor [[$anchor findITerm QN] getNet]]
    if {$successor eq "NULL"} {
        fail "eco: no scan successor behind $anchor_name"
    }
    set scan_enable [[$anchor findITerm SE] getNet]
    set net [[$anchor findITerm QN] getNet]
    foreach flop $flops {
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        puts $scan_report "[$flop getName] behind $anchor_name"
    }
    $successor disconnect
    $successor connect $net
}
close $scan_report

set swept_scan [sweep]
puts "eco: $swept_scan delay cells of the old scan links removed"

# the stitching report of the chains as they now run, for the scan shift check
proc next_scan_flop {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [$iterm getInst]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[[$iterm getInst] getMaster] getName]
                if {[string match HB* $master] || [string match BUF* $master] || [string match INV* $master]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return NULL
}

set chain_report [open $report_dir/scan_chains.txt w]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set flop [next_scan_flop [[$block findBTerm "scan_in\[$index\]"] getNet]]
    if {$flop eq "NULL"} {
        fail "eco: no flop behind scan_in\[$index\]"
    }
    set first $flop
    set length 0
    while {$flop ne "NULL"} {
        set last $flop
        incr length
        if {$length > 100000} {
            fail "eco: chain $index runs in a loop"
        }
        set flop [next_scan_flop [[$flop findITerm QN] getNet]]
    }
    set domain [clock_source [[$first findITerm CLK] getNet]]
    puts $chain_report "chain $index $domain $length flops, from [$first getName] to [$last getName]"
}
close $chain_report

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# nets whose pins changed or moved, for the router
set touched [open $result_dir/eco_touched.txt w]
set count 0
foreach name [dict keys $signatures] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[net_signature $net] ne [dict get $signatures $name]} {
        puts $touched $name
        incr count
    }
}
close $touched
puts "eco: $count routed nets touched"

# cells added, removed, resized and moved against 1.0
set added 0
set resized 0
set moved 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} {
        incr added
        continue
    }
    dict set kept $name 1
    lassign [dict get $start_insts $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        incr moved
    }
}
set removed [expr {[dict size $start_insts] - [dict size $kept]}]
set summary [open $report_dir/eco_cells.txt w]
puts $summary "cells added    $added"
puts $summary "cells removed  $removed"
puts $summary "cells resized  $resized"
puts $summary "cells moved    $moved"
puts $summary "nets touched   $count"
close $summary
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved"

save_stage eco_place
