source flow/backend_settings.tcl
set_thread_count $thread_count
file mkdir $report_dir
open_stage $result_dir/route.odb 1
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete $report_dir/power_drc.rpt

extract_for_timing power_before
timing_summary power_before
report_power -corner [lindex $corners 0] -digits 3 > $report_dir/power_before.txt

# recovery on extracted wires
proc cell_masters {} {
    lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }
}

set state [routed_layout_state]
global_route -start_incremental
# The repair also takes its recovery back whole if a path that starts under the margin ends worse,
# so the margin is held a little under the worst slack that routing left.
set floor [expr {min($power_setup_margin, [worst_slack -max] - 1.0)}]
set masters [cell_masters]
foreach step $power_margin_steps {
    set margin [expr {$floor + $step}]
    puts [format "power: recovery down to %.1f ps of setup slack" $margin]
    repair_timing -recover_power $power_recover_percent -setup_margin $margin
    if {[cell_masters] ne $masters} break
}
set touched [route_changes $state power]
puts "power: $touched routed nets touched"

# written before any extraction, which drops the router's patches
save_stage power

extract_for_timing power
timing_summary power
report_power -corner [lindex $corners 0] -digits 3 > $report_dir/power.txt
