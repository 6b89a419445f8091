source flow/backend_settings.tcl
set_thread_count $thread_count
file mkdir $report_dir
open_stage $result_dir/cts.odb 1

# clock wires at double spacing
# the rule is given only now, after the repairs of the tree stage, which stop on ruled nets
create_ndr -name $clock_ndr -spacing $clock_ndr_spacing
assign_ndr -ndr $clock_ndr -all_clocks

# layers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# the reports are written only where congestion is left, so older ones must not stand
file delete $report_dir/congestion.rpt $report_dir/congestion_repaired.rpt
global_route \
    -congestion_iterations $congestion_iterations \
    -congestion_report_file $report_dir/congestion.rpt \
    -verbose
estimate_parasitics -global_routing
timing_summary global_route_unrepaired

# repair on routed estimates
global_route -start_incremental
# routed wires can put the scan_en tree over the slew limit again, and case analysis hides it unless asked
repair_design -case_ports
repair_timing -setup -setup_margin $global_route_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_guard
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
check_placement -verbose -report_file $report_dir/global_route_placement.rpt

estimate_parasitics -global_routing
timing_summary global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $report_dir/global_route_limits.txt

save_stage global_route
