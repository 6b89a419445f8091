source flow/backend_settings.tcl
set_thread_count $thread_count
file mkdir $report_dir
open_stage $result_dir/global_route.odb 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# cell layouts that their LEF leaves open
source flow/cell_obstructions.tcl
add_cell_obstructions $cell_gds_files $v1_cut_spacing

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations \
    -output_drc $report_dir/route_drc.rpt \
    -verbose 1

# the kit's technology LEF has no antenna rules, so this check finds nothing to judge on ASAP7
check_antennas -report_file $report_dir/route_antenna.rpt

# written before any extraction, which drops the router's patches
save_stage route

set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
    set channel [open $report_dir/route_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "route: $violations violations left by the router"

extract_for_timing route
timing_summary route
