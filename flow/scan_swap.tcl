source flow/common.tcl
load_stage $pre_scan_stage

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# the masters' pins differ, so each flop is rebuilt under its own name on the scan twin of its Vt.
# SI reads the flop's own output until the chains are stitched after global placement, so that no
# input is left open and every SI is timed.
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    # flops that are scan flops already, such as spare flops, keep their master
    if {![string match DFF* $name]} continue
    if {![string match $flop_prefix* $name]} {
        lappend unscanned $inst
        continue
    }
    set vt [string range $name [string length $flop_prefix] end]
    set master [$db findMaster $scan_prefix$vt]
    if {$master eq "NULL"} {
        fail "no scan master $scan_prefix$vt for [$inst getName]"
    }
    set instance_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${instance_name}_scan]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $instance_name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# only the flops of the two reset synchronizers stay out of the chains
set synchronizers [lmap inst $unscanned { $inst getName }]
if {[llength $synchronizers] != 4} {
    fail "expected the 4 flops of the reset synchronizers outside scan, found: $synchronizers"
}
foreach name $synchronizers {
    if {![string match *reset_sync* $name]} {
        fail "flop $name has no scan twin and is no reset synchronizer"
    }
}
puts "scan_swap: $swapped flops swapped, left out: [join $synchronizers {, }]"

global_connect
save_stage scan_swap
