source flow/settings.tcl

set spef_file $::env(VIEW_SPEF)
file mkdir [file dirname $spef_file]

foreach lef $lef_files {
    read_lef $lef
}
read_def $result_dir/final.def

# via resistance
# The LEF gives the cuts none, so they take the kit's values (in kohm in setRC.tcl), as the sign-off
# extraction does. Without them the registers' clock arrivals differ from sign-off's.
set channel [open $platform_dir/setRC.tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
    }
}
close $channel

# the kit's full rules, which the sign-off extraction reads too
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef_file.tmp

# Some flat net names hold a slash, which the reader would take for a level of hierarchy, so the
# file names another divider.
set source [open $spef_file.tmp]
set target [open $spef_file w]
while {[gets $source line] >= 0} {
    if {$line eq "*DIVIDER /"} {
        set line "*DIVIDER |"
    }
    puts $target $line
}
close $source
close $target
file delete $spef_file.tmp
