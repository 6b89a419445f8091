set design rds
if {[info exists ::env(DESIGN)] && $::env(DESIGN) ne ""} {
    set design $::env(DESIGN)
}
set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
set platform_dir build/platform
set result_dir build/$design
if {[info exists ::env(RESULT_DIR)]} {
    set result_dir $::env(RESULT_DIR)
}
set report_dir $result_dir/reports

# libraries
set vt_order {LVT RVT SLVT}
set lib_files {}
foreach vt $vt_order {
    lappend lib_files \
        $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $kit_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $kit_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macro_masters {fakeregfile_128x64 fakeram_256x128}
set macro_lib_files [lmap master $macro_masters { string cat $kit_dir/lib/NLDM/$master.lib }]

set lef_files [list $platform_dir/tech.lef]
foreach tag {L R SL} {
    lappend lef_files $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
    lappend lef_files $kit_dir/lef/$master.lef
}

# cells
# every register maps to DFFHQNx1 for the scan swap; only the reset synchronizers take the
# asynchronous DFFASRHQNx1, which has no scan twin
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DHL* DLL*
}
set flop_prefix DFFHQNx1_ASAP7_75t_
set scan_prefix SDFHx1_ASAP7_75t_
set tap_cell TAPCELL_ASAP7_75t_R
set site asap7sc7p5t
# instance names below the top, which rds_deep's wrapper prefixes
set instance_prefix ""
set thread_count 8
if {[info exists ::env(THREADS)]} {
    set thread_count $::env(THREADS)
}

# constraints
set sdc_file constraints/rds_func.sdc

# floorplan
# rds keeps the outline and pins of its slot; a level with an outline of its own takes the slot's
# pins in their order and scales their places to its edges
set slot_table flow/slot.txt
set slot_outline 1
set core_utilization 0.52
set core_margin 2.0
set macro_halo 2.0
set reorder_channel 10.0
set stitch_channel 8.0
set live_channel 10.0
set pair_gap 10.0
set reorder_pairs_per_row 1
set reorder_column_gap 10.0
set isp_strip 12.0
set unpack_gap 12.0
set live_gap 10.0
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 4.32
set m5_strap_offset 1.35
set m6_strap_width 0.416
set m6_strap_pitch 5.4
set m6_strap_offset 1.35
set m7_strap_width 0.544
set m7_strap_pitch 6.0
set m7_strap_offset 7.5
set ring_width 0.544
set ring_spacing 0.2
set ring_offset 0.3
set macro_strap_pitch 4.32
set macro_strap_offset 1.08
set reorder_strap_pitch 2.16
set reorder_strap_offset 0.54
set m6_m7_cut_pitch {0.34 0.08}

# the stage that the scan swap starts from
set pre_scan_stage pdn

# placement
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_R
set scan_core_chains 8
set scan_cam_chains 2
set scan_band 5.0

if {$design eq "rds_deep"} {
    source flow/settings_deep.tcl
}
