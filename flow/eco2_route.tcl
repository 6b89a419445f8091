# stub routing of the abort-at-deadline ECO, in a scratch database read from the rewired DEF
# Every wire of the released layout is held as fixed special wiring, those of the changed nets
# included. Each stub joins the new pins of a net that keeps its wiring to the nearest pin that
# stays on it, as a temporary net of its own, and the nets without wiring are routed whole. The
# router keeps to M2 to M4, so the new shapes are M1 pins' vias, V1 to V3 and M2 to M4 only.
source flow/common.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(ECO2_REWIRED)

# cell layouts that their LEF leaves open
source flow/backend_settings.tcl
source flow/cell_obstructions.tcl
add_cell_obstructions $cell_gds_files $v1_cut_spacing

set block [ord::get_db_block]
set tech [ord::get_db_tech]

set routed_whole {}
set stubs {}
set channel [open $::env(ECO2_STUBS)]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        route { lappend routed_whole [lindex $words 1] }
        stub { lappend stubs [lrange $words 1 end] }
        default { error "unknown line in $::env(ECO2_STUBS): $line" }
    }
}
close $channel
puts "eco2_route: [llength $stubs] stubs, [llength $routed_whole] nets routed whole"

# hold every other wire as special wiring
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set name [$net getName]
    if {[lsearch -exact $routed_whole $name] >= 0} continue
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [$shape getViaXY]
                odb::dbSBox_create $swire $via [lindex $point 0] [lindex $point 1] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
        incr held
    }
    $net setSpecial
}
puts "eco2_route: $held nets held with $shapes shapes"

# temporary nets of the stubs
proc move_pin {block instance pin net} {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $instance/$pin"
    }
    $iterm disconnect
    $iterm connect $net
}

foreach stub $stubs {
    set pins [lassign $stub name target landing landing_pin]
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    move_pin $block $landing $landing_pin $net
    foreach {instance pin} $pins {
        move_pin $block $instance $pin $net
    }
}

foreach name $routed_whole {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "net $name is missing or has wiring"
    }
}

set_routing_layers -signal M2-M4 -clock M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $::env(ECO2_DRC) -verbose 1

write_def $::env(ECO2_ROUTED)
