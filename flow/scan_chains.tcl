source flow/settings.tcl

set chains_file $::env(SCAN_CHAINS_FILE)
read_db $result_dir/final.odb
set block [ord::get_db_block]

proc fail {message} {
    puts stderr "ERROR: $message"
    exit 1
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc plain {name} {
    string map {\\ {}} $name
}

# back from a net through buffers and inverters to a port or a flop's QN: {kind name inversions}
# Hold repair puts delay cells into the chains, so a scan input reaches its flop through several.
proc scan_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list none [$net getName] $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$driver getMTerm] getName] in {Q QN}} {
            return [list flop [$inst getName] $inversions]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } else {
            return [list cell "[$inst getName] ($master)" $inversions]
        }
    }
    return [list none [$net getName] $inversions]
}

# the clock port behind a clock pin, through the tree's buffers and inverters and the clock gates,
# with the port's edge that clocks the pin's rising edge
proc clock_port {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] [expr {$inversions % 2 ? "falling" : "rising"}]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } else {
            return {}
        }
    }
    return {}
}

# a flop whose master has QN and no Q inverts what it passes on
proc inverting {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm QN] ne "NULL" && [$master findMTerm Q] eq "NULL"}
}

# who follows whom: the source of every scan input pin
set follower {}
set scan_masters {}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    incr scan_flops
    dict set scan_masters [regsub {_ASAP7_75t_.*} $master {}] 1
    if {![inverting $inst]} {
        incr plain_flops
    }
    lassign [scan_source [[$inst findITerm SI] getNet]] kind name inversions
    if {$kind ni {port flop}} {
        fail "SI of [$inst getName] comes from $kind $name"
    }
    set key "$kind $name"
    if {[dict exists $follower $key]} {
        fail "$kind $name feeds SI of both [lindex [dict get $follower $key] 0] and [$inst getName]"
    }
    dict set follower $key [list [$inst getName] $inversions]

    # shift enable straight from scan_en
    lassign [scan_source [[$inst findITerm SE] getNet]] kind name inversions
    if {$kind ne "port" || $name ne "scan_en" || $inversions % 2} {
        fail "SE of [plain [$inst getName]] comes from $kind $name through $inversions inverters"
    }
}

# one chain for each pair of scan ports, as the database connects them
set chain_indices {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend chain_indices $index
    }
}
if {![llength $chain_indices]} {
    fail "the layout has no scan_out port"
}

# walk each chain from scan_in to scan_out
set summary {}
set listings {}
set edges {}
set total 0
foreach index [lsort -integer $chain_indices] {
    set input "scan_in\[$index\]"
    set output "scan_out\[$index\]"
    set output_bterm [$block findBTerm $output]
    if {[$block findBTerm $input] eq "NULL" || $output_bterm eq "NULL"} {
        fail "chain $index has no port $input or $output"
    }
    lassign [scan_source [$output_bterm getNet]] end_kind end_name end_inversions
    if {$end_kind ne "flop"} {
        fail "$output is driven from $end_kind $end_name"
    }

    set key "port $input"
    set parity 0
    set flops {}
    set clocks {}
    while {[dict exists $follower $key]} {
        lassign [dict get $follower $key] name inversions
        set parity [expr {($parity + $inversions) % 2}]
        set inst [$block findInst $name]
        lappend flops [list $name $parity]
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        dict set clocks [lindex $clock 0] 1
        dict set edges [lindex $clock 1] 1
        set parity [expr {($parity + [inverting $inst]) % 2}]
        set key "flop $name"
        if {[llength $flops] > $scan_flops} {
            fail "chain $index loops"
        }
    }
    if {![llength $flops] || [lindex $flops end 0] ne $end_name} {
        fail "chain $index runs from $input to [lindex $flops end 0], but $output is driven from $end_name"
    }
    set output_parity [expr {($parity + $end_inversions) % 2}]

    # a chain shifts on one clock
    if {[dict size $clocks] != 1 || [lindex [dict keys $clocks] 0] eq ""} {
        fail "chain $index is clocked from '[join [dict keys $clocks] {', '}]'"
    }
    set domain [lindex [dict keys $clocks] 0]
    incr total [llength $flops]

    lappend summary [format "%-5s  %-12s  %-12s  %-8s  %6d  %s" \
                         $index $input $output $domain [llength $flops] [expr {$output_parity ? "yes" : "no"}]]
    set rows [list "chain $index, $input to $output, $domain" \
                  [format "%-8s  %-10s  %-9s  %s" position from_input to_output register]]
    set position 0
    foreach entry $flops {
        lassign $entry name from_input
        incr position
        set inst [$block findInst $name]
        # the register's state reaches scan_out through its own QN and every flop after it
        set to_output [expr {($output_parity + $from_input) % 2}]
        lappend rows [format "%-8d  %-10s  %-9s  %s" $position $from_input $to_output [plain $name]]
    }
    lappend listings [join $rows \n]
}
if {$total != $scan_flops} {
    fail "the chains hold $total of the $scan_flops scan flops"
}

# shift settings from the shift constraints
set channel [open constraints/rds_shift.sdc]
set shift_text [read $channel]
close $channel
if {![regexp -line {^set shift_period ([0-9.]+)} $shift_text -> shift_period]} {
    fail "no shift_period in constraints/rds_shift.sdc"
}

set channel [open $chains_file w]
puts $channel "# generated by flow/scan_chains.tcl from $result_dir/final.odb"
puts $channel ""
puts $channel "Shift mode: scan_en = 1, test_mode = 1, core_clk and cam_clk at\
               [format %g [expr {1e6 / $shift_period}]] MHz."
puts $channel "Every scan flop shifts on the [join [lsort [dict keys $edges]] { or }] edge of its clock port."
if {$plain_flops == 0} {
    puts $channel "The scan flops ([join [lsort [dict keys $scan_masters]] {, }]) have QN only, so each flop that a\
                   bit passes inverts it."
} else {
    puts $channel "$plain_flops scan flops have Q. The others have QN only and invert what they pass on."
}
puts $channel "Position 1 is next to scan_in. from_input is 1 where the register holds the complement of the"
puts $channel "bit given at scan_in, to_output where scan_out shows the complement of the register's state."
puts $channel ""
puts $channel [format "%-5s  %-12s  %-12s  %-8s  %6s  %s" chain scan_in scan_out clock length "scan_out inverted"]
puts $channel [join $summary \n]
puts $channel ""
puts $channel [join $listings \n\n]
close $channel

puts "scan_chains: [llength $chain_indices] chains, $total flops, written to $chains_file"
puts [join $summary \n]
