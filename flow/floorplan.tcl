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
# The die is the slot of release 1.1 in the parent's floorplan, whatever the netlist's area, and the
# core keeps the margins on the site and row grid.
set slot [open $slot_table r]
set slot_rows {}
while {[gets $slot line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lappend slot_rows $line
}
close $slot
lassign [lindex $slot_rows 0] kind die_left die_bottom die_width die_height
if {$kind ne "outline" || $die_left != 0 || $die_bottom != 0} {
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

set reorder [find_macros u_fetch.u_reorder*]
set live0 [find_macros u_live0.u_buffer*]
set live1 [find_macros u_live1.u_buffer*]
set stitch [find_macros u_stitch.u_buffer*]
foreach {group count} {reorder 4 live0 2 live1 2 stitch 2} {
    if {[llength [set $group]] != $count} {
        fail "found [llength [set $group]] $group macros, expected $count"
    }
}

# stitch buffers in the south-east, left of a strip kept for the output stage at the isp pins
lassign [macro_size [lindex $stitch 0]] stitch_width stitch_height
set stitch_x [expr {$core_right - $isp_strip - 2 * $stitch_width - $stitch_channel}]
place_pair {*}$stitch $stitch_x $core_bottom $stitch_channel

# reorder ring in the north-east under the mem_r pins, as two facing pairs one above the other
lassign [macro_size [lindex $reorder 0]] regfile_width regfile_height
set reorder_x [expr {$stitch_x - $unpack_gap - 2 * $regfile_width - $reorder_channel}]
set reorder_y [expr {$core_top - $regfile_height}]
place_pair {*}[lrange $reorder 0 1] $reorder_x $reorder_y $reorder_channel
place_pair {*}[lrange $reorder 2 3] $reorder_x [expr {$reorder_y - $pair_gap - $regfile_height}] $reorder_channel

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
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        fail "port [$bterm getName] has no place in the slot"
    }
}
puts "floorplan: $pin_count pins placed from $slot_table"

save_stage floorplan
