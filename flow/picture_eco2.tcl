source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $result_dir/final.def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# taken spare cells by context, from the assignment
set taken [dict create]
set channel [open $::env(PICTURE_ASSIGNMENT)]
while {[gets $channel line] >= 0} {
    if {[string match "#*" [string trim $line]] || [string trim $line] eq ""} continue
    dict lappend taken [lindex $line 3] [lindex $line 0]
}
close $channel
if {[dict size $taken] == 0} {
    error "no taken spare cells in $::env(PICTURE_ASSIGNMENT)"
}

# nets routed whole by the ECO, from the splice report; the stubs of the other nets are too short
# to show beside their nets' older wiring
set nets {}
set channel [open $::env(PICTURE_SPLICE)]
while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+): routed whole} $line -> name]} {
        lappend nets $name
    }
}
close $channel

# view around every taken cell
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
dict for {context cells} $taken {
    foreach name $cells {
        set box [[$block findInst $name] getBBox]
        set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
        set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
        set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
        set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
    }
}
set margin 12.0
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts [format "taken cells  %.2f %.2f %.2f %.2f um" $x0 $y0 $x1 $y1]

set resolution 0.05
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
set picture $::env(PICTURE_FILE)

# highlight groups 0 to 3 draw in green, yellow, cyan and magenta, one a context, and the new nets
# in red; every layer and cell else is hidden
array set colour {0 green 1 yellow 2 cyan 3 magenta}
gui::show {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false

    set line 0
    dict for {context cells} $taken {
        foreach name $cells {
            gui::highlight_inst $name $context
        }
        set position [list [expr {[lindex $area 2] - 1.0}] [expr {[lindex $area 3] - 1.0 - 2.0 * $line}]]
        add_label -position $position -anchor "top right" -color $colour($context) -size 14 \
            "context $context: [llength $cells] spare cells"
        incr line
    }
    foreach name $nets {
        gui::highlight_net $name 4
    }
    save_image -area $area -resolution $resolution $picture
} false

if {![file exists $picture]} {
    error "no picture written to $picture"
}
puts "picture $picture, [format %.2f $resolution] um a pixel, [llength $nets] new nets in red"
