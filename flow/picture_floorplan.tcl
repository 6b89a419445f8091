source flow/settings.tcl
set stage $::env(PICTURE_STAGE)

foreach lef $lef_files {
    read_lef $lef
}
read_def $result_dir/$stage.def

# The drawing is made outside the tool from this list of boxes and connections, because the
# viewer's picture can neither colour cells by unit nor hold a legend.
set block [ord::get_db_block]
set dump [open $::env(PICTURE_DATA) w]
puts $dump "dbu [$block getDefUnits]"
set die [$block getDieArea]
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $dump "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# cells and macros, fill left out, named as below rds's top
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type == "CORE_SPACER"} {
        continue
    }
    set name [$inst getName]
    if {$instance_prefix ne "" && [string first $instance_prefix $name] == 0} {
        set name [string range $name [string length $instance_prefix] end]
    }
    set box [$inst getBBox]
    puts $dump "inst [$inst getId] $name [$master getName] $type\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# connections of every signal and clock net
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type == "POWER" || $type == "GROUND"} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getId] [[$iterm getMTerm] getConstName] [$iterm getIoType]
    }
    foreach bterm [$net getBTerms] {
        lappend pins port [$bterm getName] [$bterm getIoType]
    }
    puts $dump "net [$net getName] $type $pins"
}

# ports
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
        continue
    }
    set box [$bterm getBBox]
    puts $dump "port [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# top grid straps
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] != "M7"} {
                continue
            }
            puts $dump "strap [$net getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
        }
    }
}
close $dump
