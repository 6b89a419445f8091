source flow/common.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_verilog $result_dir/synth.v
link_design $design
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# rds's die is the slot of release 1.1 in the parent's floorplan, whatever the netlist's area. A level
# with an outline of its own sizes its core from the synthesized cells, its spare cells and its macros
# at the start utilization, and keeps the die that its settings fix once the first synthesis gave it.
# Either core keeps the margins on the site and row grid.
set slot [open $slot_table r]
set slot_rows {}
while {[gets $slot line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lappend slot_rows $line
}
close $slot
lassign [lindex $slot_rows 0] kind slot_left slot_bottom slot_width slot_height
if {$kind ne "outline" || $slot_left != 0 || $slot_bottom != 0} {
    fail "$slot_table does not begin with an outline at the origin"
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_height 0.270
set site_width 0.054
set margin_x [expr {$site_width * ceil($core_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($core_margin / $row_height)}]

if {$slot_outline} {
    set die_width $slot_width
    set die_height $slot_height
} else {
    set spare_area [expr {$spare_area_share * $cell_area}]
    set wanted_area [expr {($cell_area + $spare_area + $macro_area) / $core_utilization}]
    set wanted_height [expr {sqrt($wanted_area / $core_aspect)}]
    set derived_height [expr {$row_height * round($wanted_height / $row_height)}]
    set derived_width [expr {$site_width * round($core_aspect * $wanted_height / $site_width)}]
    set derived_die_width [expr {$derived_width + 2 * $margin_x}]
    set derived_die_height [expr {$derived_height + 2 * $margin_y}]
    puts [format "floorplan: outline from the areas: (cells %.1f + spares %.1f + macros %.1f um2) / %.2f = core %.1f um2" \
              $cell_area $spare_area $macro_area $core_utilization $wanted_area]
    puts [format "floorplan: at %.2f : 1, core %.3f x %.3f um on the row and site grid, die %.3f x %.3f um with margins of %.3f and %.3f um" \
              $core_aspect $derived_width $derived_height $derived_die_width $derived_die_height $margin_x $margin_y]
    if {[info exists die_width] && [info exists die_height]} {
        puts [format "floorplan: die fixed in the settings at %.3f x %.3f um" $die_width $die_height]
    } else {
        set die_width $derived_die_width
        set die_height $derived_die_height
        puts "floorplan: no die in the settings, the derived one is used"
    }
}
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f %%, %.0f %% planned" \
          $cell_area $macro_area $core_width $core_height $utilization [expr {100 * $core_utilization}]]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $site
source $platform_dir/tracks.tcl
source $platform_dir/layers.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# macros sit on the site grid across and on the M4 track grid upward, rounded towards the core's inside
proc snap {value origin pitch} {
    expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-6)}
}

# a facing pair puts the left macro mirrored, so both pin edges face the channel between them
proc place_pair {left right x y channel} {
    global core_left site_width
    lassign [macro_size $left] width
    set x [snap $x $core_left $site_width]
    set y [snap $y 0.0 0.048]
    set right_x [snap [expr {$x + $width + $channel}] $core_left $site_width]
    place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY -exact
    place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0 -exact
}

set reorder [find_macros ${instance_prefix}u_fetch.u_reorder*]
set live0 [find_macros ${instance_prefix}u_live0.u_buffer*]
set live1 [find_macros ${instance_prefix}u_live1.u_buffer*]
set stitch [find_macros ${instance_prefix}u_stitch.u_buffer*]
set reorder_count [expr {4 * $reorder_pairs_per_row}]
foreach {group count} [list reorder $reorder_count live0 2 live1 2 stitch 2] {
    if {[llength [set $group]] != $count} {
        fail "found [llength [set $group]] $group macros, expected $count"
    }
}

# stitch buffers in the south-east, left of a strip kept for the output stage at the isp pins
lassign [macro_size [lindex $stitch 0]] stitch_width stitch_height
set stitch_x [expr {$core_right - $isp_strip - 2 * $stitch_width - $stitch_channel}]
place_pair {*}$stitch $stitch_x $core_bottom $stitch_channel

# reorder ring under the mem_r pins, west of the unpacker's gap, as two rows of facing pairs. Each
# row holds one bank, so a beat writes four macros side by side and bank 0 lies above bank 1.
lassign [macro_size [lindex $reorder 0]] regfile_width regfile_height
set pair_width [expr {2 * $regfile_width + $reorder_channel}]
set reorder_x [expr {$stitch_x - $unpack_gap - $reorder_pairs_per_row * $pair_width
                     - ($reorder_pairs_per_row - 1) * $reorder_column_gap}]
set reorder_y [expr {$core_top - $regfile_height}]
if {[info exists reorder_x_grid]} {
    set reorder_x [snap $reorder_x $core_left $reorder_x_grid]
}
set index 0
foreach row {0 1} {
    set y [expr {$reorder_y - $row * ($pair_gap + $regfile_height)}]
    for {set column 0} {$column < $reorder_pairs_per_row} {incr column} {
        set x [expr {$reorder_x + $column * ($pair_width + $reorder_column_gap)}]
        place_pair {*}[lrange $reorder $index [expr {$index + 1}]] $x $y $reorder_channel
        incr index 2
    }
}

# live buffers in the west, one pair an input, stacked about the middle with cam_clk between them
set middle [expr {($core_bottom + $core_top) / 2}]
set live_x [expr {$core_left + $live_gap}]
set live0_y [expr {$middle + $pair_gap / 2}]
set live1_y [expr {$middle - $pair_gap / 2 - $regfile_height}]
place_pair {*}$live0 $live_x $live0_y $live_channel
place_pair {*}$live1 $live_x $live1_y $live_channel

foreach inst [concat $reorder $live0 $live1 $stitch] {
    $inst setPlacementStatus FIRM
}

# rows and taps
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# pins where release 1.1 put them, with their layers and sizes
set pin_count 0
if {$slot_outline} {
    foreach row [lrange $slot_rows 1 end] {
        lassign $row kind name layer side x y width height
        if {$kind ne "pin" || $side eq "inside"} continue
        if {[$block findBTerm $name] eq "NULL"} {
            fail "the slot's pin $name is no port of the netlist"
        }
        place_pin -pin_name $name -layer $layer -pin_size [list $width $height] \
            -location [list [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
        incr pin_count
    }
}

# On an outline of its own each side keeps the slot's pins in their order, their layers and sizes,
# at places scaled by the edge's length and rounded to the pin grid. A pin that rounding brings
# closer than the pin pitch to the one before moves on along the edge.
if {!$slot_outline} {
    set sides {north {} south {} east {} west {}}
    set slot_pins {}
    foreach row [lrange $slot_rows 1 end] {
        lassign $row kind name layer side x y width height
        if {$kind ne "pin" || $side eq "inside"} continue
        if {[$block findBTerm $name] eq "NULL"} {
            fail "the slot's pin $name is no port of the netlist"
        }
        dict lappend sides $side $row
        dict set slot_pins $name $row
    }

    # a bus that is wider here, such as a wider ID, has its new bits follow its last bit of the slot
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || [dict exists $slot_pins $name]} continue
        if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            fail "port $name has no place in the slot"
        }
        set sibling ""
        for {set lower [expr {$bit - 1}]} {$lower >= 0} {incr lower -1} {
            if {[dict exists $slot_pins "$bus\[$lower\]"]} {
                set sibling [dict get $slot_pins "$bus\[$lower\]"]
                break
            }
        }
        if {$sibling eq ""} {
            fail "port $name has no place in the slot and no lower bit of its bus there"
        }
        lassign $sibling kind sibling_name layer side x y width height
        set offset [expr {0.001 * ($bit - $lower)}]
        if {$side in {north south}} {
            set x [expr {$x + $offset}]
        } else {
            set y [expr {$y + $offset}]
        }
        dict lappend sides $side [list pin $name $layer $side $x $y $width $height]
        puts "floorplan: $name follows $sibling_name"
    }

    foreach side {north south east west} {
        set across [expr {$side in {north south}}]
        set along_index [expr {$across ? 4 : 5}]
        set scale [expr {$across ? $die_width / $slot_width : $die_height / $slot_height}]
        set previous ""
        foreach row [lsort -real -index $along_index [dict get $sides $side]] {
            lassign $row kind name layer side x y width height
            set along [expr {$pin_grid * round([lindex $row $along_index] * $scale / $pin_grid)}]
            if {$previous ne "" && $along < $previous + $pin_pitch - 1e-6} {
                set along [expr {$previous + $pin_pitch}]
            }
            set previous $along
            switch $side {
                north { set location [list [expr {$along + $width / 2}] [expr {$die_height - $height / 2}]] }
                south { set location [list [expr {$along + $width / 2}] [expr {$height / 2}]] }
                east { set location [list [expr {$die_width - $width / 2}] [expr {$along + $height / 2}]] }
                west { set location [list [expr {$width / 2}] [expr {$along + $height / 2}]] }
            }
            place_pin -pin_name $name -layer $layer -pin_size [list $width $height] -location $location
            incr pin_count
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        fail "port [$bterm getName] has no place in the slot"
    }
}
puts "floorplan: $pin_count pins placed from $slot_table"

save_stage floorplan
