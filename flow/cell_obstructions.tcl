# FAx1, XOR2x1 and a few more carry M2 wires and V1 cuts in their layout that their LEF does not
# obstruct, so the router put cuts 18 nm from them and wires beside them. Their shapes are read from
# the kit's cell GDS and added as obstructions, the cuts grown to the deck's V1 spacing.
# Every stage that routes or checks a layout read from the LEFs calls this before it does.
proc add_cell_obstructions {cell_gds_files v1_cut_spacing} {
    set cell_shapes_script {
import sys
import klayout.db as db
for path in sys.argv[1:]:
    layout = db.Layout()
    layout.read(path)
    for name, number in (("M2", 20), ("V1", 21)):
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        for cell in layout.each_cell():
            for shape in cell.shapes(index).each():
                box = shape.dbox
                print(cell.name, name, box.left, box.bottom, box.right, box.top)
}
    if {![info exists ::env(PYTHON_EXE)]} {
        fail "PYTHON_EXE is not set, so the cell layouts cannot be read"
    }
    if {[catch {exec $::env(PYTHON_EXE) - {*}$cell_gds_files << $cell_shapes_script} cell_shapes]} {
        fail "reading the cell layouts: $cell_shapes"
    }

    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set used {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set used [[$inst getMaster] getName] [$inst getMaster]
    }
    set open_layers {}
    dict for {name master} $used {
        set covered {}
        foreach box [$master getObstructions] {
            lappend covered [[$box getTechLayer] getName]
        }
        foreach layer {M2 V1} {
            if {$layer ni $covered} {
                dict set open_layers $name $layer 1
            }
        }
    }
    set grow [expr {$v1_cut_spacing - double([[$tech findLayer V1] getSpacing]) / $dbu}]
    set added {}
    foreach line [split $cell_shapes \n] {
        if {[llength $line] != 6} continue
        lassign $line name layer left bottom right top
        if {![dict exists $open_layers $name $layer]} continue
        set margin [expr {$layer eq "V1" ? $grow : 0.0}]
        odb::dbBox_create [dict get $used $name] [$tech findLayer $layer] \
            [expr {round(($left - $margin) * $dbu)}] [expr {round(($bottom - $margin) * $dbu)}] \
            [expr {round(($right + $margin) * $dbu)}] [expr {round(($top + $margin) * $dbu)}]
        dict incr added $name
    }
    dict for {name count} $added {
        puts "cell obstructions: $count added to $name"
    }
}
