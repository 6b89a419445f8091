source flow/backend_settings.tcl
set_thread_count $thread_count
file mkdir $report_dir $backend_dir

open_stage $result_dir/eco_place.odb 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file delete $report_dir/route_drc.rpt $report_dir/route_antenna.rpt

# the wires of the touched nets go, the rest stay
global_route -start_incremental
set channel [open $result_dir/eco_touched.txt]
set touched [split [string trim [read $channel]] \n]
close $channel
set destroyed 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: wires of $destroyed touched nets removed"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations \
    -output_drc $report_dir/route_drc.rpt \
    -verbose 1
check_antennas -report_file $report_dir/route_antenna.rpt

# nets without a wire after routing
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        puts "eco: no wire on [$net getName]"
    }
}
if {$unrouted} {
    fail "eco: $unrouted nets without a wire"
}

save_stage route

extract_for_timing route
timing_summary route
