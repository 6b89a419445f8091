set cts_tool_options [list -max_skew $cts_max_skew]
set eco_hold_tool_options [list -hold_missed_only]

# opens, dead ends, rings and joints of the routed wiring by metal alone, one line each
proc wiring_report {} {
    utl::redirectStringBegin
    check_wiring -verbose
    return [utl::redirectStringEnd]
}
