source flow/backend_settings.tcl

set abstract $::env(READBACK_LEF)
set readback_dir $::env(READBACK_DIR)
file mkdir $readback_dir

set misses 0
proc miss {message} {
    global misses
    incr misses
    puts "MISS $message"
}

# layers that the abstract names
# The reader drops a shape on a layer that the stack lacks with only a warning, so the file is read
# as text first.
read_lef $platform_dir/tech.lef
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set layers {}
set channel [open $abstract]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        dict incr layers $name
    }
}
close $channel
foreach name [dict keys $layers] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        miss "layer $name of the abstract is not in the seven-layer stack"
    } elseif {[$layer getRoutingLevel] > $top_level} {
        miss "layer $name of the abstract lies above M7"
    }
}
puts "INFO abstract layers: [join [lsort [dict keys $layers]]]"

# the abstract and the timing model in an empty parent
foreach lef [lrange $lef_files 1 end] {
    read_lef $lef
}
read_lef $abstract
set model $::env(READBACK_LIBERTY)
read_liberty $model
read_verilog $::env(READBACK_WRAPPER)
link_design ${design}_parent

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $design]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# every LEF pin has a Liberty pin of the same direction, and the other way round
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set lib_pins {}
foreach pin [get_lib_pins [file rootname [file tail $model]]/$design/*] {
    dict set lib_pins [get_full_name $pin] [get_property $pin direction]
}
foreach name [lsort [dict keys $lef_pins]] {
    if {![dict exists $lib_pins $name]} {
        miss "pin $name of the abstract is not in the timing model"
    } elseif {[dict get $lib_pins $name] ne [dict get $lef_pins $name]} {
        miss "pin $name is [dict get $lef_pins $name] in the abstract and [dict get $lib_pins $name] in the timing model"
    }
}
foreach name [lsort [dict keys $lib_pins]] {
    if {![dict exists $lef_pins $name]} {
        miss "pin $name of the timing model is not in the abstract"
    }
}
puts "INFO [dict size $lef_pins] signal pins in the abstract, [dict size $lib_pins] in the timing model"

# parent die and placement
# A margin of 38.4 um is a whole number of the M4 to M7 track pitches, so the block's pins stay on
# the parent's tracks.
set margin 38.4
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]] -site $site
source $platform_dir/tracks.tcl
place_macro -macro_name u_$design -location [list $margin $margin] -orientation R0 -exact
set block [ord::get_db_block]
set instance [$block findInst u_$design]
puts [format "INFO parent die %.3f x %.3f um, %s at (%.3f, %.3f) %s, %.3f x %.3f um" \
          $die_width $die_height $design $margin $margin [$instance getOrient] $width $height]

proc side_of {xmin ymin xmax ymax width height} {
    set sides {}
    if {$xmin <= 0.0005} { lappend sides west }
    if {$xmax >= $width - 0.0005} { lappend sides east }
    if {$ymin <= 0.0005} { lappend sides south }
    if {$ymax >= $height - 0.0005} { lappend sides north }
    if {[llength $sides] == 1} {
        return [lindex $sides 0]
    }
    return inside
}

# signal pins of the abstract: direction, side and layer
set abstract_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {[llength $boxes] != 1} {
        miss "pin [$mterm getName] of the abstract has [llength $boxes] shapes"
        continue
    }
    set box [lindex $boxes 0]
    set side [side_of [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $width $height]
    dict set abstract_pins [$mterm getName] [list [string tolower [$mterm getIoType]] $side [[$box getTechLayer] getName]]
}

# pins of the block's own DEF, read as text up to the end of its pin section
set def_pins {}
set channel [open $::env(BLOCK_DEF)]
set name ""
while {[gets $channel line] >= 0} {
    if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> die_x0 die_y0 die_x1 die_y1]} {
        set def_width [expr {($die_x1 - $die_x0) / double($dbu)}]
        set def_height [expr {($die_y1 - $die_y0) / double($dbu)}]
    } elseif {[regexp {^END PINS} $line]} {
        break
    } elseif {[regexp {^\s*-\s+(\S+)\s+\+\s+NET} $line -> name]} {
        dict set def_pins $name {direction "" layer "" box "" place ""}
        if {[regexp {DIRECTION\s+(\w+)} $line -> direction]} {
            dict set def_pins $name direction [string tolower $direction]
        }
    } elseif {$name ne "" && [regexp {DIRECTION\s+(\w+)} $line -> direction]} {
        dict set def_pins $name direction [string tolower $direction]
    } elseif {$name ne "" && [dict get $def_pins $name box] eq "" \
                  && [regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> layer x0 y0 x1 y1]} {
        dict set def_pins $name layer $layer
        dict set def_pins $name box [list $x0 $y0 $x1 $y1]
    } elseif {$name ne "" && [regexp {(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> status x y orient]} {
        dict set def_pins $name place [list $x $y $orient]
    }
}
close $channel
if {![info exists def_width] || ![dict size $def_pins]} {
    miss "no die area or pins read from $::env(BLOCK_DEF)"
    set def_width $width
    set def_height $height
}
if {abs($def_width - $width) > 0.0005 || abs($def_height - $height) > 0.0005} {
    miss [format "the abstract is %.3f x %.3f um, the block's DEF %.3f x %.3f um" $width $height $def_width $def_height]
}

# the same ports, directions, sides and layers in the abstract and the DEF
set sides {}
foreach name [lsort [dict keys $def_pins]] {
    if {$name in {VDD VSS}} continue
    set pin [dict get $def_pins $name]
    lassign [dict get $pin place] x y orient
    if {$orient ne "N"} {
        miss "pin $name of the DEF is placed $orient, which is not read here"
        continue
    }
    lassign [dict get $pin box] x0 y0 x1 y1
    set side [side_of [expr {($x + $x0 - $die_x0) / double($dbu)}] [expr {($y + $y0 - $die_y0) / double($dbu)}] \
                  [expr {($x + $x1 - $die_x0) / double($dbu)}] [expr {($y + $y1 - $die_y0) / double($dbu)}] \
                  $def_width $def_height]
    set expected [list [dict get $pin direction] $side [dict get $pin layer]]
    if {![dict exists $abstract_pins $name]} {
        miss "pin $name of the DEF is not in the abstract"
        continue
    }
    if {[dict get $abstract_pins $name] ne $expected} {
        miss "pin $name is [join [dict get $abstract_pins $name] {, }] in the abstract and [join $expected {, }] in the DEF"
    }
    dict lappend sides "$side [dict get $pin layer]" [regsub {\[\d+\]$} $name {}]
}
foreach name [dict keys $abstract_pins] {
    if {![dict exists $def_pins $name]} {
        miss "pin $name of the abstract is not in the DEF"
    }
}
foreach key [lsort [dict keys $sides]] {
    set groups {}
    foreach group [dict get $sides $key] {
        dict incr groups $group
    }
    puts "INFO $key, [llength [dict get $sides $key]] pins:\
          [join [lmap {group count} $groups { string cat $group " " $count }] {, }]"
}
puts "INFO [dict size $abstract_pins] signal pins compared with [expr {[dict size $def_pins] - 2}] of the DEF"

# the placed block's pins on the parent's tracks
set off_track 0
foreach iterm [$instance getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
    } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
    }
    if {$centre ni $tracks} {
        incr off_track
        if {$off_track <= 5} {
            miss "pin [[$iterm getMTerm] getName] lies off the parent's [$layer getName] tracks"
        }
    }
}
if {$off_track > 5} {
    miss "[expr {$off_track - 5}] more pins lie off the parent's tracks"
}
puts "INFO [expr {[dict size $abstract_pins] - $off_track}] of [dict size $abstract_pins] pins on the parent's tracks"

# supply pins: M7 only, and every feed point on a strap of its own rail
set supply_boxes {}
foreach rail {VDD VSS} {
    set mterm [$master findMTerm $rail]
    if {$mterm eq "NULL"} {
        miss "the abstract has no $rail pin"
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne "M7"} {
                miss "$rail has a shape on $layer"
                continue
            }
            dict lappend supply_boxes $rail [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![dict exists $supply_boxes $rail]} {
        miss "$rail has no shape on M7"
        continue
    }

    # the core ring's M7 sides are shorter than the straps
    set tallest [tcl::mathfunc::max {*}[lmap box [dict get $supply_boxes $rail] { expr {[lindex $box 3] - [lindex $box 1]} }]]
    set straps [lsort -integer [lmap box [dict get $supply_boxes $rail] {
        if {[lindex $box 3] - [lindex $box 1] < $tallest} continue
        lindex $box 0
    }]]
    set pitches {}
    foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
        dict incr pitches [expr {$right - $left}]
    }
    set pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing $pitches] 0]
    set box [lindex [dict get $supply_boxes $rail] 0]
    puts [format "INFO %s: %d straps on M7, %.3f um wide every %.3f um, and %d shorter shapes" $rail [llength $straps] \
              [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}] [expr {$pitch / double($dbu)}] \
              [expr {[llength [dict get $supply_boxes $rail]] - [llength $straps]}]]
}

proc on_rail {rail x y} {
    global supply_boxes
    if {![dict exists $supply_boxes $rail]} {
        return 0
    }
    foreach box [dict get $supply_boxes $rail] {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# feed points, one list a rail
set feed_pitch 30.0
set feed_points {}
set current ""
set channel [open $::env(POWER_SOURCES)]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*sources\.(\w+)\s*=} $line -> current]} continue
    if {$current ne "" && [regexp {^\s*\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
        dict lappend feed_points $current [list $layer $x $y]
    }
}
close $channel
foreach rail {VDD VSS} {
    if {![dict exists $feed_points $rail]} {
        miss "no feed points for $rail in $::env(POWER_SOURCES)"
        continue
    }
    set points [dict get $feed_points $rail]
    set xs {}
    set ys {}
    set other [expr {$rail eq "VDD" ? "VSS" : "VDD"}]
    foreach point $points {
        lassign $point layer x y
        set x_dbu [expr {round($x * $dbu)}]
        set y_dbu [expr {round($y * $dbu)}]
        if {$layer ne "M7" || ![on_rail $rail $x_dbu $y_dbu] || [on_rail $other $x_dbu $y_dbu]} {
            miss "$rail feed point $layer ($x, $y) is not on a $rail strap of the abstract"
        }
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    foreach values [list $xs $ys] {
        foreach low [lrange $values 0 end-1] high [lrange $values 1 end] {
            if {abs($high - $low - $feed_pitch) > 0.001} {
                miss "$rail feed points $low and $high are [expr {$high - $low}] um apart, not $feed_pitch"
            }
        }
    }
    puts [format "INFO %s: %d feed points on M7, columns at x = %.3f + %.1f k, rows at y = %.3f + %.1f k in the block;\
                  x = %.3f + %.1f k, y = %.3f + %.1f k in the parent" \
              $rail [llength $points] \
              [lindex $xs 0] [expr {[llength $xs] > 1 ? [lindex $xs 1] - [lindex $xs 0] : 0}] \
              [lindex $ys 0] [expr {[llength $ys] > 1 ? [lindex $ys 1] - [lindex $ys 0] : 0}] \
              [expr {[lindex $xs 0] + $margin}] [expr {[llength $xs] > 1 ? [lindex $xs 1] - [lindex $xs 0] : 0}] \
              [expr {[lindex $ys 0] + $margin}] [expr {[llength $ys] > 1 ? [lindex $ys 1] - [lindex $ys 0] : 0}]]
}

# parent supply nets on the block's supply pins
add_global_connection -net VDD -inst_pattern ^u_$design\$ -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern ^u_$design\$ -pin_pattern {^VSS$} -ground
foreach rail {VDD VSS} {
    set iterm [$instance findITerm $rail]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $rail} {
        miss "the parent's $rail does not reach pin $rail of $design"
    }
}

# the parent's wires to every signal pin, none over the block
source $platform_dir/layers.tcl
source flow/cell_obstructions.tcl
add_cell_obstructions $cell_gds_files $v1_cut_spacing
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
global_route
detailed_route -output_drc $readback_dir/parent_drc.rpt
set violations 0
set channel [open $readback_dir/parent_drc.rpt]
foreach line [split [read $channel] \n] {
    if {[string match "*violation type*" $line]} {
        incr violations
    }
}
close $channel
if {$violations} {
    miss "$violations routing violations in the parent, see $readback_dir/parent_drc.rpt"
}
set wiring_faults [check_wiring]
if {$wiring_faults} {
    miss "$wiring_faults wiring faults in the parent"
}

# no wire deeper inside the block than its pins
set keep_out [$instance getBBox]
set depth [expr {round(0.2 * $dbu)}]
set inner [list [expr {[$keep_out xMin] + $depth}] [expr {[$keep_out yMin] + $depth}] \
               [expr {[$keep_out xMax] - $depth}] [expr {[$keep_out yMax] - $depth}]]
set over 0
set routed 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape xMax] > [lindex $inner 0] && [$shape xMin] < [lindex $inner 2]
            && [$shape yMax] > [lindex $inner 1] && [$shape yMin] < [lindex $inner 3]} {
            incr over
            break
        }
    }
}
if {$over} {
    miss "$over parent nets run over the block"
}
puts "INFO $routed parent nets routed to the block's pins, $violations violations, $wiring_faults wiring faults, $over over the block"

if {$misses} {
    puts "FAIL parent read-back: $misses misses"
    exit 1
}
puts "PASS parent read-back"
