source flow/settings.tcl

set spef_file $::env(VIEW_SPEF)
file mkdir [file dirname $spef_file]

foreach lef $lef_files {
    read_lef $lef
}
read_def $result_dir/final.def

# via resistance
# The LEF gives the cuts none, so they take the kit's values (in kohm in setRC.tcl), as the sign-off
# extraction does. Without them setup at SS reads about 11 ps better than at sign-off.
set channel [open $platform_dir/setRC.tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
    }
}
close $channel

# the kit's full rules, which the sign-off extraction reads too; one set serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef_file.tmp

# A few flat instance and net names hold a slash (the reset synchronizers' cells), which a reader
# would take for a level of hierarchy. The hand-off copy escapes them, as the netlist does. The copy
# for sessions on the layout database names another divider instead, as the sign-off timing reads it.
set layout_spef_file $::env(VIEW_LAYOUT_SPEF)
file mkdir [file dirname $layout_spef_file]
set source [open $spef_file.tmp]
set target [open $spef_file w]
set layout_target [open $layout_spef_file w]
set in_name_map 0
set escaped 0
while {[gets $source line] >= 0} {
    set layout_line $line
    if {$line eq "*DIVIDER /"} {
        set layout_line "*DIVIDER |"
    } elseif {$line eq "*NAME_MAP"} {
        set in_name_map 1
    } elseif {[string match {\*PORTS*} $line] || [string match {\*D_NET *} $line]} {
        set in_name_map 0
    } elseif {$in_name_map && [string first / $line] >= 0} {
        set line [string map {/ \\/} $line]
        incr escaped
    }
    puts $target $line
    puts $layout_target $layout_line
}
close $source
close $target
close $layout_target
file delete $spef_file.tmp
puts "view_parasitics: $escaped names with a slash"
