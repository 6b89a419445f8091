# usage: gatesyn tools/synth.tcl TOP NETLIST SDC STAGE_DIR SOURCES..
lassign $argv top netlist sdc_file stage_dir
set sources [lrange $argv 4 end]
source flow/settings.tcl

set_thread_count $thread_count

# the first library sets the units, so the macros come last
read_liberty -dont_use [lsearch -all -inline -not $dont_use ICG*] {*}$lib_files
read_liberty {*}$macro_lib_files
read_lef {*}$lef_files

read_rtl -top $top {*}$sources

# the reset bypass mux stays inside its synchronizer, so the raw reset reaches the
# synchronizer flops and the mux and nothing else
set_keep_hierarchy -in_place rds_reset_sync

# registers keep their names and polarity, so scan swap and the equivalence check pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc_file

# the clock gates of rds_clock_gate stay as instantiated, also those held open
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# the adders of the walker and the deadlines are mapped for speed, not area
synthesize -goal speed -stages $stage_dir
write_netlist $netlist
write_hints $stage_dir/hints

set report_dir [file dirname $netlist]/reports
file mkdir $report_dir
report_cell_usage > $report_dir/synth_cells.txt
report_design_area > $report_dir/synth_area.txt
report_results > $report_dir/synth_results.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
report_worst_slack -max > $report_dir/synth_slack.txt
