source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $result_dir/final.def
set block [ord::get_db_block]

# cell names of the released layout
set released [dict create]
set eco_name $::env(ECO_NAME)
set def [open $::env(PICTURE_RELEASED_DEF)]
set in_components 0
while {[gets $def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        dict set released $name $master
    }
}
close $def
if {[dict size $released] == 0} {
    error "no cells read from $::env(PICTURE_RELEASED_DEF)"
}

# added cells by kind, fill left out because the ECO fills the rows again
# highlight groups 0 to 4 draw in green, yellow, cyan, magenta and red
set kinds {logic register tap clock repair}
array set group {logic 4 register 2 tap 1 clock 3 repair 0}
array set colour {logic red register cyan tap yellow clock magenta repair green}
array set legend {
    logic "new logic" register "new registers" tap "operand taps" clock "clock buffers"
    repair "repair cells"
}
foreach kind $kinds {
    set added($kind) {}
}
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] == "CORE_SPACER"} {
        continue
    }
    if {[dict exists $released $name]} {
        incr kept
        continue
    }
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set kind register
    } elseif {[string match ${eco_name}_tap* $name]} {
        set kind tap
    } elseif {[string match ${eco_name}_clkbuf* $name]} {
        set kind clock
    } elseif {[string match ${eco_name}_* $name]} {
        set kind logic
    } else {
        set kind repair
    }
    lappend added($kind) $inst
}

# released cells that are gone, fill left out
set fill_masters [lsort -unique [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getType] != "CORE_SPACER"} continue
    [$inst getMaster] getName
}]]
set removed 0
dict for {name master} $released {
    if {[lsearch -exact -sorted $fill_masters $master] < 0 && [$block findInst $name] == "NULL"} {
        incr removed
    }
}

# bounding boxes in um
set dbu [$block getDefUnits]

proc bounding_box {insts dbu} {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($dbu)} }]
}

set total 0
puts [format "%-9s %-8s %6s  %s" kind colour cells "bounding box (um)"]
foreach kind $kinds {
    set count [llength $added($kind)]
    incr total $count
    set box {}
    if {$count > 0} {
        set box [format "%.2f %.2f %.2f %.2f" {*}[bounding_box $added($kind) $dbu]]
    }
    puts [format "%-9s %-8s %6d  %s" $kind $colour($kind) $count $box]
}
puts [format "%-9s %-8s %6d" added "" $total]
puts [format "%-9s %-8s %6d" removed "" $removed]
puts [format "%-9s %-8s %6d" kept "" $kept]

# the view holds every cell of the ECO's own netlist; repair buffers lie where the repair put them
set own [concat $added(logic) $added(register) $added(tap) $added(clock)]
if {[llength $own] == 0} {
    error "no ECO cells in $result_dir/final.def"
}
lassign [bounding_box $own $dbu] x0 y0 x1 y1
puts [format "ECO cells  %.2f %.2f %.2f %.2f um, %.1f x %.1f um" $x0 $y0 $x1 $y1 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]

set margin 5.0
set die [$block getDieArea]
set area [list \
    [expr {max($x0 - $margin, [$die xMin] / double($dbu))}] \
    [expr {max($y0 - $margin, [$die yMin] / double($dbu))}] \
    [expr {min($x1 + $margin, [$die xMax] / double($dbu))}] \
    [expr {min($y1 + $margin, [$die yMax] / double($dbu))}]]

set outside 0
foreach inst $added(repair) {
    set box [$inst getBBox]
    if {[$box xMax] / double($dbu) < [lindex $area 0] || [$box xMin] / double($dbu) > [lindex $area 2]
            || [$box yMax] / double($dbu) < [lindex $area 1] || [$box yMin] / double($dbu) > [lindex $area 3]} {
        incr outside
    }
}
puts "repair cells outside the view: $outside"

# um per pixel
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
set picture $::env(PICTURE_FILE)

# The display controls take effect only in the viewer, so the drawing runs there, and the
# viewer closes when it is done. Wires and unchanged cells are hidden, since at this scale
# their outlines cover the marked cells, and the macros show where the region lies.
gui::show {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false

    set line 0
    foreach kind $kinds {
        foreach inst $added($kind) {
            gui::highlight_inst [$inst getName] $group($kind)
        }
        set position [list [expr {[lindex $area 2] - 1.0}] [expr {[lindex $area 3] - 1.0 - 2.5 * $line}]]
        add_label -position $position -anchor "top right" -color $colour($kind) -size 14 \
            "$legend($kind) [llength $added($kind)]"
        incr line
    }

    save_image -area $area -resolution $resolution $picture
} false

if {![file exists $picture]} {
    error "no picture written to $picture"
}
puts "picture $picture, [format %.2f $resolution] um a pixel"
