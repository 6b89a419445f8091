source flow/backend_settings.tcl

set corner $::env(VIEW_CORNER)
set view_dir $result_dir/views
file mkdir $view_dir

# one corner a session
# With several corners loaded the timing model takes the slow clock-to-output at every corner.
set view_libs {}
foreach vt $vt_order {
    lappend view_libs \
        $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
        $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $kit_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $kit_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach lib [concat $view_libs $macro_lib_files] {
    read_liberty $lib
}
read_db $result_dir/final.odb

# constraints without the input driver
# The model would otherwise count the driver of the clock port into every arc.
set source [open $sdc_file]
set model_sdc [open $view_dir/rds_model.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell*" $line]} {
        puts $model_sdc $line
    }
}
close $source
close $model_sdc
set ::clock_tree_built 1
read_sdc $view_dir/rds_model.sdc
set_propagated_clock [all_clocks]

# parasitics and timing model
# The extraction reaches the timer only through the SPEF, so it is read back before the model is
# written. Without it the model's clock tree and output arcs miss every wire delay.
extract_parasitics -ext_model_file $extraction_rules
write_spef $view_dir/rds_$corner.spef
read_spef $view_dir/rds_$corner.spef
write_timing_model -library_name rds_$corner $view_dir/rds_$corner.lib

# abstract, netlist and layout, once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/rds.lef
    write_verilog $view_dir/rds.v
    file copy -force $result_dir/final.gds $view_dir/rds.gds
    file copy -force constraints/rds_func.sdc $view_dir/rds_func.sdc
    file copy -force constraints/rds_shift.sdc $view_dir/rds_shift.sdc
}
