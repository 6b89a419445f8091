set cts_tool_options [list -max_skew $cts_max_skew]
set eco_hold_tool_options [list -hold_missed_only]
