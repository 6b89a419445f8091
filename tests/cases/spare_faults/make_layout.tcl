# usage: LAYOUT=build/rds_deep/final.odb FAULT_LAYOUT=OUT.odb tool -exit tests/cases/spare_faults/make_layout.tcl
# A copy of the layout with three spare faults that the spare check must name: spare_00_inv
# removed, spare_01_nand2 one site to the right, and input B of spare_02_xor2 moved from its tie
# cell onto scan_en.

read_db $::env(LAYOUT)
set block [ord::get_db_block]

proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        puts "ERROR the layout has no $name"
        exit 2
    }
    $inst setDoNotTouch 0
    return $inst
}

odb::dbInst_destroy [spare spare_00_inv]

set nand [spare spare_01_nand2]
$nand setPlacementStatus PLACED
lassign [$nand getLocation] x y
$nand setLocation [expr {$x + [[lindex [$block getRows] 0] getSpacing]}] $y

set input [[spare spare_02_xor2] findITerm B]
$input disconnect
$input connect [[$block findBTerm scan_en] getNet]

write_db $::env(FAULT_LAYOUT)
