source flow/common.tcl
load_stage floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# Every fifth M7 strap of a rail stands on a column of its feed points, which are 30 um apart. The
# ring in the core margin joins the ends of the M6 and M7 straps, so the rows above the last feed
# row and below the first are fed from all sides.
# On an outline of its own the feed columns, VDD and VSS in turn at half the feed pitch, are
# centred in the core, so the outermost columns stand equally far from the east and west edges.
if {$m7_strap_offset eq "centred"} {
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set core_width [expr {double([$core dx]) / $dbu}]
    set column_pitch [expr {$feed_pitch / 2}]
    set columns [expr {int(floor($core_width / $column_pitch))}]
    set first_column [expr {($core_width - ($columns - 1) * $column_pitch) / 2}]
    set m7_strap_offset [expr {0.001 * round(1000 * $first_column)}]
    puts [format "pdn: %d feed columns %.1f um apart, the first %.3f um into the core, M7 strap offset %.3f um" \
              $columns $column_pitch $first_column $m7_strap_offset]
}
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_ring -grid core_grid -layers {M6 M7} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] -offset $m5_strap_offset
add_pdn_stripe -grid core_grid -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch \
    -spacing [expr {$m6_strap_pitch / 2 - $m6_strap_width}] -offset $m6_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
    -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] -offset $m7_strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# the default V6 arrays stand 34 nm apart where the rules want 45
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# macros
# their supply pins are M4 bars across the whole macro, crossed here by M5 straps that join M6.
# The grid ends at the outline, so that the core straps still reach the rails beside it.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells fakeram_256x128 \
    -starts_with POWER
add_pdn_stripe -grid macro_grid -layer M5 -width $m5_strap_width -pitch $macro_strap_pitch \
    -spacing [expr {$macro_strap_pitch / 2 - $m5_strap_width}] -offset $macro_strap_offset
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}

# reorder macros
# They draw the most current per area, so their M5 straps stand at half the pitch.
define_pdn_grid -name reorder_grid -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -starts_with POWER
add_pdn_stripe -grid reorder_grid -layer M5 -width $m5_strap_width -pitch $reorder_strap_pitch \
    -spacing [expr {$reorder_strap_pitch / 2 - $m5_strap_width}] -offset $reorder_strap_offset
add_pdn_connect -grid reorder_grid -layers {M4 M5}
add_pdn_connect -grid reorder_grid -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/pdn_$net.rpt} message]} {
        fail "power grid of $net: $message"
    }
}

save_stage pdn
