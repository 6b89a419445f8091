# usage: gatesyn tools/eqcheck/unit_synth.tcl TOP NETLIST SDC STAGE_DIR SOURCES..
# the settings of tools/synth.tcl for one unit, which has no reset synchronizer to keep
lassign $argv top netlist unit_sdc stage_dir
set sources [lrange $argv 4 end]
source flow/settings.tcl

set_thread_count $thread_count

read_liberty -dont_use [lsearch -all -inline -not $dont_use ICG*] {*}$lib_files
read_liberty {*}$macro_lib_files
read_lef {*}$lef_files

read_rtl -top $top {*}$sources

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc $unit_sdc

set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -goal speed -stages $stage_dir
write_netlist $netlist
write_hints $stage_dir/hints
