s/^        id_slot\[i\] <= entry_slot + SLOT_WIDTH'(1);$/        id_slot[i] <= {entry_slot[SLOT_WIDTH-1:7], entry_slot[6:0] + 7'd1};/
