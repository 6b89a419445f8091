/^  \/\/ ID table; a beat for an ID with nothing left is dropped$/i\  logic ar_done;\
  logic [3:0] ar_done_id;\
\
  always_ff @(posedge clk) begin\
    if (!rst_n) begin\
      ar_done <= 1'b0;\
    end else begin\
      ar_done <= mem_arvalid && mem_arready;\
    end\
  end\
\
  always_ff @(posedge clk) begin\
    ar_done_id <= mem_arid;\
  end
/^  logic \[IDS-1:0\] id_done;$/a\  logic [IDS-1:0] id_issued;
s/^  assign write_go = r_valid && (write_remaining != 5'd0);$/  assign write_go = r_valid \&\& (write_remaining != 5'd0) \&\& id_issued[r_id];/
/^    \/\/ an rlast that disagrees with the length marks the burst like an error response$/i\    always_ff @(posedge clk) begin\
      if (!rst_n) begin\
        id_issued[i] <= 1'b0;\
      end else if (id_alloc) begin\
        id_issued[i] <= 1'b0;\
      end else if (ar_done && ar_done_id == 4'(i)) begin\
        id_issued[i] <= 1'b1;\
      end\
    end
