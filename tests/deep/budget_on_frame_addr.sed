s/^        REG_FRAME_ADDR: frame_addr <= ctl_value\[ADDR_WIDTH-1:0\];$/        REG_FRAME_ADDR: begin frame_addr <= ctl_value[ADDR_WIDTH-1:0]; if (CTX_ID == 1) budget <= ctl_value[31:0]; end/
