source flow/common.tcl
source scripts/spare_map.tcl
load_stage pdn

if {![info exists spare_masters]} {
    fail "$design has no spare-cell settings"
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_of {name} {
    global db spare_flavour
    set master [$db findMaster $name$spare_flavour]
    if {$master eq "NULL"} {
        fail "no cell $name$spare_flavour in the libraries"
    }
    return $master
}

# the gates and ties must be cells that the flow may use
foreach {kind name} $spare_masters {
    if {[string match flop* $kind]} continue
    foreach pattern $dont_use {
        if {[string match $pattern $name$spare_flavour]} {
            fail "spare $kind $name$spare_flavour is on the dont_use list ($pattern)"
        }
    }
}

# count from the synthesized cells' area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set group_area 0.0
foreach row $spare_rows {
    foreach kind $row {
        set master [master_of [dict get $spare_masters $kind]]
        set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set group_count [expr {max(1, round($spare_area_share * $cell_area / $group_area))}]

# macro keep-outs
set keepouts {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc in_keepout {x0 y0 x1 y1} {
    global keepouts
    foreach box $keepouts {
        lassign $box left bottom right top
        if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} {
            return 1
        }
    }
    return 0
}

# control zone
# The contexts, the scheduler and the command decoder lie between the live buffers in the west
# and the stitch buffers in the east, below the reorder block, so the spares are denser there.
proc macro_boxes {pattern} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $boxes]} {
        fail "no macro matches $pattern"
    }
    return $boxes
}

set core [$block getCoreArea]
set zone_left [$core xMin]
foreach box [macro_boxes *u_live*] {
    set zone_left [expr {max($zone_left, [lindex $box 2] + $halo)}]
}
set zone_right [$core xMax]
foreach box [macro_boxes *u_stitch*] {
    set zone_right [expr {min($zone_right, [lindex $box 0] - $halo)}]
}
set zone_bottom [$core yMin]
set zone_top [$core yMax]
foreach box [macro_boxes *u_reorder*] {
    set zone_top [expr {min($zone_top, [lindex $box 1] - $halo)}]
}
set zone_x [expr {($zone_left + $zone_right) / 2}]
set zone_y [expr {($zone_bottom + $zone_top) / 2}]
puts [format "spare_cells: control zone %.1f to %.1f um across, %.1f to %.1f um up" \
          [expr {double($zone_left) / $dbu}] [expr {double($zone_right) / $dbu}] \
          [expr {double($zone_bottom) / $dbu}] [expr {double($zone_top) / $dbu}]]

# group points
# A grid of about the pitch over the core, and one of half the pitch over the control zone. The
# groups are shared out evenly, and the points nearest the zone's middle take the rest.
proc lattice {left bottom right top pitch} {
    set columns [expr {max(1, round(double($right - $left) / $pitch))}]
    set rows [expr {max(1, round(double($top - $bottom) / $pitch))}]
    set step_x [expr {double($right - $left) / $columns}]
    set step_y [expr {double($top - $bottom) / $rows}]
    set points {}
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            lappend points [list [expr {round($left + ($i + 0.5) * $step_x)}] \
                                [expr {round($bottom + ($j + 0.5) * $step_y)}]]
        }
    }
    return $points
}

proc distance {point x y} {
    expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
}

# a point inside a macro's keep-out moves to the nearest clear spot beside it, so that the channels
# and the strips along the core's edge keep their spares
proc clear_point {x y margin} {
    global keepouts core
    set boxes {}
    foreach box $keepouts {
        lassign $box left bottom right top
        lappend boxes [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]
    }
    set candidates [list [list $x $y]]
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            lappend candidates [list $left $y] [list $right $y] [list $x $bottom] [list $x $top]
        }
    }
    set best {}
    foreach candidate $candidates {
        lassign $candidate cx cy
        if {$cx < [$core xMin] + $margin || $cx > [$core xMax] - $margin
            || $cy < [$core yMin] + $margin || $cy > [$core yMax] - $margin} continue
        set clear 1
        foreach box $boxes {
            lassign $box left bottom right top
            if {$cx > $left && $cx < $right && $cy > $bottom && $cy < $top} {
                set clear 0
            }
        }
        if {$clear && ($best eq "" || [distance $candidate $x $y] < [distance $best $x $y])} {
            set best $candidate
        }
    }
    return $best
}

set pitch [expr {$spare_pitch * $dbu}]
set reach [expr {$pitch / 4}]
set margin [expr {2 * $dbu}]
set points {}
foreach point [concat \
                   [lattice [$core xMin] [$core yMin] [$core xMax] [$core yMax] $pitch] \
                   [lattice $zone_left $zone_bottom $zone_right $zone_top [expr {$pitch / 2}]]] {
    set point [clear_point {*}$point $margin]
    if {$point eq ""} continue
    lassign $point x y
    set crowded 0
    foreach other $points {
        if {[distance $other $x $y] < $reach} {
            set crowded 1
        }
    }
    if {!$crowded} {
        lappend points [list $x $y [distance $point $zone_x $zone_y]]
    }
}
set points [lsort -integer -index 2 $points]
set point_count [llength $points]
if {$point_count == 0} {
    fail "no point of the spare grid is clear of the macros"
}
set targets {}
for {set k 0} {$k < $group_count} {incr k} {
    lappend targets [lrange [lindex $points [expr {$k % $point_count}]] 0 1]
}

# rows and what already stands in them
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getBBox] dy]
set site_width [$first_row getSpacing]
set search_reach [expr {round($pitch / 2)}]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# the row at height y that holds x0 to x1 clear of other cells and keep-outs, or nothing
proc row_fits {y x0 x1} {
    global rows taken row_height
    if {![dict exists $rows $y] || [in_keepout $x0 $y $x1 [expr {$y + $row_height}]]} {
        return {}
    }
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
                return {}
            }
        }
    }
    foreach segment [dict get $rows $y] {
        lassign $segment left right orient
        if {$left <= $x0 && $x1 <= $right} {
            return $orient
        }
    }
    return {}
}

# the nearest free place on the site grid for rows of cells of the given widths, one above the other
proc find_place {x y widths} {
    global rows row_height site_width core search_reach
    set width [tcl::mathfunc::max {*}$widths]
    set bases [lsort -integer -index 0 [lmap base [dict keys $rows] { list [expr {abs($base - $y)}] $base }]]
    set best {}
    set best_distance inf
    foreach entry $bases {
        lassign $entry offset base
        if {$offset >= $best_distance || $offset > $search_reach} break
        for {set shift 0} {$offset + $shift < $best_distance && $shift <= $search_reach} {incr shift $site_width} {
            foreach sign {1 -1} {
                set left [expr {$x - $width / 2 + $sign * $shift}]
                set left [expr {[$core xMin] + $site_width * round(double($left - [$core xMin]) / $site_width)}]
                set orients {}
                for {set k 0} {$k < [llength $widths]} {incr k} {
                    set orient [row_fits [expr {$base + $k * $row_height}] $left [expr {$left + [lindex $widths $k]}]]
                    if {$orient eq ""} break
                    lappend orients $orient
                }
                if {[llength $orients] == [llength $widths]} {
                    set best [list $left $base $orients]
                    set best_distance [expr {$offset + $shift}]
                    break
                }
            }
        }
    }
    return $best
}

# create, tie, place and fix the cells of one row of a group
proc place_row {prefix kinds x y orient} {
    global block spare_masters taken
    set insts {}
    foreach kind $kinds {
        set master [master_of [dict get $spare_masters $kind]]
        set inst [odb::dbInst_create $block $master $prefix$kind]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
        set x [expr {$x + [$master getWidth]}]
        lappend insts $inst
    }
    return $insts
}

proc row_widths {kinds} {
    global spare_masters
    set width 0
    foreach kind $kinds {
        incr width [[master_of [dict get $spare_masters $kind]] getWidth]
    }
    return $width
}

proc new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        fail "net $name exists already"
    }
    odb::dbNet_create $block $name
}

set clock_net [[$block findBTerm $spare_clock_port] getNet]
set scan_net [[$block findBTerm $spare_scan_port] getNet]
if {$clock_net eq "NULL" || $scan_net eq "NULL"} {
    fail "no net on $spare_clock_port or $spare_scan_port"
}

# spare clock gate
# Its enable comes from a flop whose data input is tied high, so it is low from the first clock
# edge on, and its test enable is scan_en: the spare flops clock in shift only. With the enable
# tied low the timer takes the gate as shut in every mode, and the spare flops, the scan inputs
# behind them and the scan outputs would be timed in no mode.
set gate_master [master_of $spare_clock_gate]
set room_master [master_of $spare_clock_gate_room]
set flop_master [master_of [dict get $spare_masters flop_0]]
set tie_master [master_of [dict get $spare_masters tie_high]]
set place [find_place $zone_x $zone_y \
               [list [expr {[$tie_master getWidth] + [$flop_master getWidth] + [$room_master getWidth]}]]]
if {$place eq ""} {
    fail "no room for the spare clock gate"
}
lassign $place x y orients
set tie [odb::dbInst_create $block $tie_master spare_clock_tie_high]
set enable_flop [odb::dbInst_create $block $flop_master spare_enable_flop]
set gate [odb::dbInst_create $block $gate_master spare_clock_gate]
foreach inst [list $tie $enable_flop $gate] {
    $inst setOrient [lindex $orients 0]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
}
dict lappend taken $y [list [lindex $place 0] [expr {$x - [$gate_master getWidth] + [$room_master getWidth]}]]
set high [new_net spare_clock_high]
set enable [new_net spare_clock_enable]
set spare_clock [new_net spare_clock]
[$tie findITerm H] connect $high
[$enable_flop findITerm D] connect $high
[$enable_flop findITerm CLK] connect $clock_net
[$enable_flop findITerm SE] connect $scan_net
[$enable_flop findITerm QN] connect $enable
[$enable_flop findITerm SI] connect $enable
[$gate findITerm ENA] connect $enable
[$gate findITerm SE] connect $scan_net
[$gate findITerm CLK] connect $clock_net
[$gate findITerm GCLK] connect $spare_clock

# groups
set kept [list $tie]
set cell_count 3
set spare_area [expr {double([$tie_master getWidth] + [$flop_master getWidth] + [$gate_master getWidth]) * $row_height}]
set widths [lmap kinds $spare_rows { row_widths $kinds }]
for {set group 0} {$group < $group_count} {incr group} {
    lassign [lindex $targets $group] x y
    set place [find_place $x $y $widths]
    if {$place eq ""} {
        fail "no room for spare group $group near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um"
    }
    lassign $place x y orients
    set prefix [format spare_%02d_ $group]
    set cells {}
    foreach kinds $spare_rows orient $orients {
        foreach inst [place_row $prefix $kinds $x $y $orient] {
            dict set cells [string range [$inst getName] [string length $prefix] end] $inst
        }
        incr y $row_height
    }
    set low [new_net ${prefix}low]
    set high [new_net ${prefix}high]
    [[dict get $cells tie_low] findITerm L] connect $low
    [[dict get $cells tie_high] findITerm H] connect $high

    dict for {kind inst} $cells {
        incr cell_count
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
        if {[string match flop* $kind]} {
            # the flop reads its own output on SI until the chains are stitched
            set output [new_net [$inst getName]_scan]
            [$inst findITerm CLK] connect $spare_clock
            [$inst findITerm D] connect $low
            [$inst findITerm SE] connect $scan_net
            [$inst findITerm QN] connect $output
            [$inst findITerm SI] connect $output
            continue
        }
        lappend kept $inst
        if {[string match tie* $kind]} continue
        set level [expr {$kind in $spare_high_inputs ? $high : $low}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $level
            }
        }
    }
}

# kept from optimization once connected; the flops stay free for the tree builder
foreach inst $kept {
    $inst setDoNotTouch 1
}
global_connect

set spare_area [expr {$spare_area / $dbu / $dbu}]
puts [format "spare_cells: %d groups at %d points, %d cells, %.1f um2, %.2f %% of the synthesized cells' %.1f um2" \
          $group_count $point_count $cell_count $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
write_spare_map $block $report_dir/spare_cells.txt $result_dir/spares.odb

save_stage spares
