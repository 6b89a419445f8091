module rds_isp_out
  import rds_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         t_valid,
  output logic         t_ready,
  input  logic [127:0] t_data,
  input  logic [3:0]   t_tid,
  input  logic [3:0]   t_user,
  input  logic         t_last,

  input  logic         l0_valid,
  output logic         l0_ready,
  input  logic [127:0] l0_data,
  input  logic [3:0]   l0_user,
  input  logic         l0_last,

  input  logic         l1_valid,
  output logic         l1_ready,
  input  logic [127:0] l1_data,
  input  logic [3:0]   l1_user,
  input  logic         l1_last,

  output logic         isp_tvalid,
  input  logic         isp_tready,
  output logic [127:0] isp_tdata,
  output logic [3:0]   isp_tid,
  output logic [3:0]   isp_tuser,
  output logic         isp_tlast,

  output logic         row_sent_valid,
  output logic [2:0]   row_sent_ctx,
  output logic         row_sent_tile_end
);

  // sources: 0 tile rows, 1 live0, 2 live1
  localparam int SOURCES = 3;
  localparam int TILE = 0;
  localparam int LIVE0 = 1;
  localparam int LIVE1 = 2;

  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   tid;
    logic [3:0]   user;
    logic         last;
  } entry_t;

  logic   in_valid [SOURCES];
  entry_t in_entry [SOURCES];

  assign in_valid[TILE] = t_valid;
  assign in_valid[LIVE0] = l0_valid;
  assign in_valid[LIVE1] = l1_valid;
  assign in_entry[TILE] = '{data: t_data, tid: t_tid, user: t_user, last: t_last};
  assign in_entry[LIVE0] = '{data: l0_data, tid: TID_LIVE0, user: l0_user, last: l0_last};
  assign in_entry[LIVE1] = '{data: l1_data, tid: TID_LIVE1, user: l1_user, last: l1_last};

  // two-entry queues
  entry_t [SOURCES-1:0][1:0] queue;
  logic [1:0]   write_ptr [SOURCES];
  logic [1:0]   read_ptr [SOURCES];
  logic [2:0]   empty;
  logic [2:0]   full;
  logic [2:0]   push;
  logic [2:0]   pop;
  entry_t       head [SOURCES];

  for (genvar s = 0; s < SOURCES; s++) begin : g_queue
    assign empty[s] = write_ptr[s] == read_ptr[s];
    assign full[s] = write_ptr[s] == {~read_ptr[s][1], read_ptr[s][0]};
    assign push[s] = in_valid[s] && !full[s];
    assign head[s] = queue[s][read_ptr[s][0]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr[s] <= '0;
      end else if (push[s]) begin
        write_ptr[s] <= write_ptr[s] + 2'd1;
      end
    end

    // a clock gate an entry
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic entry_write;
      logic entry_clock;

      assign entry_write = push[s] && (write_ptr[s][0] == 1'(e));

      rds_clock_gate u_entry_gate (
        .clk(clk),
        .enable(entry_write || !rst_n),
        .scan_en(scan_en),
        .gclk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        if (!rst_n) begin
          queue[s][e] <= '0;
        end else begin
          queue[s][e] <= in_entry[s];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_ptr[s] <= '0;
      end else if (pop[s]) begin
        read_ptr[s] <= read_ptr[s] + 2'd1;
      end
    end
  end

  assign t_ready = !full[TILE];
  assign l0_ready = !full[LIVE0];
  assign l1_ready = !full[LIVE1];

  // packet select
  logic [2:0] select;
  logic       boundary;
  logic       live1_served;
  logic [2:0] ready_beat;
  logic       select_ready;
  entry_t     select_head;

  assign ready_beat = select & ~empty;
  assign select_ready = |ready_beat;

  always_comb begin
    select_head = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (select[s]) begin
        select_head = select_head | head[s];
      end
    end
  end

  // next packet, counting the selected queue as if its head has gone
  logic       live0_waiting;
  logic       live1_waiting;
  logic [2:0] decision;

  assign live0_waiting = select[LIVE0] ? full[LIVE0] : !empty[LIVE0];
  assign live1_waiting = select[LIVE1] ? full[LIVE1] : !empty[LIVE1];

  always_comb begin
    if (live0_waiting && (!live1_waiting || live1_served)) begin
      decision = 3'b010;
    end else if (live1_waiting) begin
      decision = 3'b100;
    end else begin
      decision = 3'b001;
    end
  end

  // isp_tready load
  // isp_tready arrives late and meets only terms ready from registers. it drives
  // the output register enables, the queue pops and the packet select.
  logic take;
  logic load;
  logic redecide;

  assign take = !isp_tvalid || isp_tready;
  assign load = (select_ready && !isp_tvalid) || (select_ready && isp_tready);
  assign pop = take ? ready_beat : 3'b000;
  assign redecide = (load && select_head.last) || (boundary && !select_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 3'b001;
      boundary <= 1'b1;
      live1_served <= 1'b1;
    end else begin
      if (redecide) begin
        select <= decision;
        if (decision != 3'b001) begin
          live1_served <= decision[LIVE1];
        end
      end
      if (load) begin
        boundary <= select_head.last;
      end
    end
  end

  // output register
  logic out_tile;
  logic out_toggle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      isp_tvalid <= 1'b0;
      isp_tdata <= '0;
      isp_tid <= '0;
      isp_tuser <= '0;
      isp_tlast <= 1'b0;
      out_tile <= 1'b0;
      out_toggle <= 1'b0;
    end else begin
      if (take) begin
        isp_tvalid <= select_ready;
      end
      if (load) begin
        isp_tdata <= select_head.data;
        isp_tid <= select_head.tid;
        isp_tuser <= select_head.user;
        isp_tlast <= select_head.last;
        out_tile <= select[TILE];
        out_toggle <= !out_toggle;
      end
    end
  end

  // tile row sent
  // a beat has left when the next cycle shows the output register empty or
  // reloaded. row_sent therefore follows one cycle after the pop and gives
  // isp_tready no further load.
  logic       held_row_end;
  logic       held_toggle;
  logic [2:0] held_ctx;
  logic       held_tile_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_row_end <= 1'b0;
      held_toggle <= 1'b0;
      held_ctx <= '0;
      held_tile_end <= 1'b0;
    end else begin
      held_row_end <= isp_tvalid && isp_tlast && out_tile;
      held_toggle <= out_toggle;
      held_ctx <= isp_tid[2:0];
      held_tile_end <= isp_tuser[USER_TILE_END];
    end
  end

  assign row_sent_valid = held_row_end && (!isp_tvalid || out_toggle != held_toggle);
  assign row_sent_ctx = held_ctx;
  assign row_sent_tile_end = held_tile_end;

endmodule
