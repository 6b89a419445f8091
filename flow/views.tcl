source flow/backend_settings.tcl

set view_dir $result_dir/views
file mkdir $view_dir

# abstract, netlist and layout, once for both grades
if {![info exists ::env(VIEW_CORNER)]} {
    read_db $result_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog $view_dir/$design.v
    # an earlier copy may be a link into the database's own folder, so it goes first
    file delete $view_dir/$design.gds
    set source [open $result_dir/final.gds rb]
    set target [open $view_dir/$design.gds wb]
    fcopy $source $target
    close $source
    close $target
    exit
}

set corner $::env(VIEW_CORNER)
set grade $::env(VIEW_GRADE)
set name ${design}_${corner}_$grade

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

# the grade's functional SDC for the corner without the input driver
# The model would otherwise count the driver of the clock port into every arc.
set model_sdc $::env(VIEW_MODEL_SDC)
file mkdir [file dirname $model_sdc]
set source [open $view_dir/${design}_func_${corner}_$grade.sdc]
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell*" $line]} {
        puts $target $line
    }
}
close $source
close $target
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# the views' parasitics with the layout's names, read after the SDC so that its loads are timed with them
read_spef $::env(VIEW_LAYOUT_SPEF)
write_timing_model -library_name $name $view_dir/$name.lib
