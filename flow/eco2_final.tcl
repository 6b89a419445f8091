# the abort-at-deadline ECO's final layout from the spliced DEF: wiring and rule checks, then the
# database, netlist and GDS
source flow/backend_settings.tcl
set_thread_count $thread_count
file mkdir $result_dir $report_dir

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(ECO2_SPLICED)

# cell layouts that their LEF leaves open
source flow/cell_obstructions.tcl
add_cell_obstructions $cell_gds_files $v1_cut_spacing
set block [ord::get_db_block]

# a DEF keeps no do-not-touch attribute, so the spare logic and tie cells get theirs back, as the
# release's database has it, the taken cells too
set kept 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "eco2_final: $kept spare cells kept from optimization"

# every net in one piece; the cut branches that rise to V4 stay as dead ends of their nets
if {[info commands wiring_report] eq ""} {
    fail "the wiring cannot be checked: the file that BACKEND_HOOKS names defines no wiring_report"
}
set wiring [wiring_report]
set opens [regexp -all -line {^Open } $wiring]
set dead_ends [regexp -all -line {^DeadEnd } $wiring]
set other [regexp -all -line {^(Ring|Joint|Loop) } $wiring]
set channel [open $report_dir/eco2_wiring.txt w]
puts $channel $wiring
close $channel
puts "eco2_final: $opens opens, $dead_ends dead ends, $other other wiring faults"
if {$opens > 0 || $other > 0} {
    fail "the ECO's wiring has $opens opens and $other other faults, see $report_dir/eco2_wiring.txt"
}

# design rules over the whole layout, as the router checks them; release 3.1's layout has none
drt::check_drc -output_file $report_dir/eco_metal_drc.rpt
set channel [open $report_dir/eco_metal_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
puts "eco2_final: $violations rule violations"
if {$violations > 0} {
    fail "$violations rule violations, see $report_dir/eco_metal_drc.rpt"
}

write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog -remove_cells $filler_masters $result_dir/final.v

# the release's GDS merge, taken from its final stage so that both stream alike
set channel [open flow/final.tcl]
set release_final [read $channel]
close $channel
if {![regexp {set merge_script \{(.*?)\n\}\n} $release_final -> merge_script]} {
    fail "no GDS merge found in flow/final.tcl"
}
if {![info exists ::env(PYTHON_EXE)]} {
    fail "PYTHON_EXE is not set, so the GDS cannot be merged"
}
if {[catch {exec $::env(PYTHON_EXE) - $result_dir/final.def $platform_dir/layers.map $result_dir/final.gds \
                $lef_files $cell_gds_files $gds_allow_empty << $merge_script 2>@1} message]} {
    file delete $result_dir/final.gds
    fail "gds merge: $message"
}
puts $message
