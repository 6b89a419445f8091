s/^      write_pointer <= '0;$//
s/^      mark_write_pointer <= '0;$//
s/^      write_pointer_gray <= '0;$//
s/^      mark_write_pointer_gray <= '0;$//
s/^      error_toggle <= 1'b0;$//
/^      pad_pending <= pad_next;$/a\      read_pointer_seen <= {read_pointer_binary, 1'b0};\
      mark_read_pointer_seen <= 4'(from_gray(9'(mark_read_pointer_sync)));\
    end\
  end\
\
  always_ff @(posedge cam_clk) begin\
    if (!cam_run) begin\
      write_pointer <= '0;\
      mark_write_pointer <= '0;\
      write_pointer_gray <= '0;\
      mark_write_pointer_gray <= '0;\
      error_toggle <= 1'b0;\
    end else begin
s/^      read_pointer_seen <= {read_pointer_binary, 1'b0};$//
s/^      mark_read_pointer_seen <= 4'(from_gray(9'(mark_read_pointer_sync)));$//
