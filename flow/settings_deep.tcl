# rds_deep holds rds as u_core, with the reorder ring in eight register files
set instance_prefix u_core.

# floorplan
# The core is sized from the synthesized cells, about 1 % of spare cells and the 14 macros at the
# start utilization, 1.6 : 1 with the long edge north.
set slot_outline 0
set core_aspect 1.6
set spare_area_share 0.01
# die from the first synthesis of release 3.1: 6,736.7 um2 of cells, 67.4 of spares and 6,179.7 of
# macros at 52 % make a core of 199.854 x 125.010 um
set die_width 203.958
set die_height 129.330
set reorder_pairs_per_row 2
# The reorder pairs start on a 0.432 um grid from the core's left edge, the least common multiple of
# the site width and the M3, M4 and M5 track pitches, so that their M4 pins meet the tracks as in
# release 3.0's outline. Off that grid the router left pin-access violations at four of them.
set reorder_x_grid 0.432
set pin_grid 0.048
set pin_pitch 0.096

# the stage that the scan swap starts from
set pre_scan_stage spares

# power grid
set feed_pitch 30.0
set m7_strap_offset centred

# spare cells
set spare_pitch 30.0
set spare_flavour _ASAP7_75t_R
set spare_masters {
    nand2 NAND2x1 nor2 NOR2x1 inv INVx1 buf BUFx2 ao22 AO22x1 oai21 OAI21x1 xor2 XOR2x1
    flop_0 SDFHx1 flop_1 SDFHx1 tie_low TIELOx1 tie_high TIEHIx1
}
set spare_rows {
    {tie_low nand2 inv buf ao22 oai21 xor2}
    {tie_high nor2 flop_0 flop_1}
}
# A NAND's off transistors are in series with its inputs low and a NOR's with them high, which
# keeps the leakage of an idle spare low.
set spare_high_inputs {nor2}
set spare_clock_gate ICGx1
set spare_clock_port core_clk
set spare_scan_port scan_en
# the tree stage sizes every clock gate up, so the spare gate keeps room for the largest plain ICG
set spare_clock_gate_room ICGx5
