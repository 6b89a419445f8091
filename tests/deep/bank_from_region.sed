s/^        id_slot\[i\] <= write_slot + SLOT_WIDTH'(1);$/        id_slot[i] <= {write_slot[SLOT_WIDTH-1:7], write_slot[6:0] + 7'd1};/
