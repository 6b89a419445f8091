source flow/common.tcl
source flow/checks.tcl
load_stage scan_stitch

# port buffers
# The port buffering skips an input whose only load is a buffer, and synthesis puts one there behind
# some ports (the resets, isp_tready). Setup repair may take such a buffer out, which left cam_rst_n
# driving logic in one run, so it is dissolved here and the port gets a port buffer like the rest.
set block [ord::get_db_block]
set dissolved {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} continue
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm connect $net
        }
    }
    lappend dissolved "[$bterm getName] ([$buffer getName])"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}
puts "place: synthesis buffers taken off [llength $dissolved] inputs: [join $dissolved {, }]"

# Both direction flags are given, since without them ports whose outside the constraints describe
# may be skipped. The chains are stitched by now, so the scan ports get buffers too.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# scan_en and test_mode are held by case analysis in both modes, so their trees are repaired only
# when asked. The margin keeps the last scan_en inverters under the slew limit after routing.
estimate_parasitics -placement
repair_design -case_ports -slew_margin 10
detailed_placement
improve_placement
detailed_placement

check_legal
check_constraints
check_macros
check_supplies 1

save_stage place

# the placed netlist, whose scan chains are simulated in CI
write_verilog $result_dir/place.v
