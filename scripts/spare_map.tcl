# usage: LAYOUT=build/rds_deep/final.odb (or a DEF with LEF_FILES) SPARE_MAP=FILE tool -exit scripts/spare_map.tcl
# The spare stage also sources this file and writes its own map with write_spare_map.

proc spare_group {name} {
    if {[regexp {^spare_([0-9]+)_} $name -> group]} {
        return $group
    }
    return clock
}

proc write_spare_map {block file source} {
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set box [$inst getBBox]
        lappend rows [format "%-24s %-22s %9.3f %9.3f  %-4s %s" $name [[$inst getMaster] getName] \
                          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                          [$inst getOrient] [spare_group $name]]
    }
    file mkdir [file dirname $file]
    set channel [open $file w]
    puts $channel "# spare cells of [$block getName] in $source, written by scripts/spare_map.tcl"
    puts $channel [format "# %-22s %-22s %9s %9s  %-4s %s" instance master x_um y_um orient group]
    puts $channel [join [lsort $rows] \n]
    close $channel
    return [llength $rows]
}

if {[info exists ::env(SPARE_MAP)]} {
    proc cannot_run {text} {
        puts "ERROR $text"
        exit 2
    }
    if {![info exists ::env(LAYOUT)] || ![file readable $::env(LAYOUT)]} {
        cannot_run "LAYOUT names no readable layout"
    }
    if {[file extension $::env(LAYOUT)] eq ".odb"} {
        if {[catch {read_db $::env(LAYOUT)} message]} {
            cannot_run "reading $::env(LAYOUT): $message"
        }
    } else {
        if {![info exists ::env(LEF_FILES)]} {
            cannot_run "a DEF needs LEF_FILES"
        }
        foreach lef $::env(LEF_FILES) {
            if {[catch {read_lef $lef} message]} {
                cannot_run "reading $lef: $message"
            }
        }
        if {[catch {read_def $::env(LAYOUT)} message]} {
            cannot_run "reading $::env(LAYOUT): $message"
        }
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        cannot_run "$::env(LAYOUT) holds no design"
    }
    set count [write_spare_map $block $::env(SPARE_MAP) $::env(LAYOUT)]
    if {$count == 0} {
        puts "ERROR $::env(LAYOUT) holds no spare cells"
        exit 1
    }
    puts "spare_map: $count spare cells of $::env(LAYOUT) in $::env(SPARE_MAP)"
}
