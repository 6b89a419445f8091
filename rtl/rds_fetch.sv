module rds_fetch
  import rds_pkg::*;
#(
  parameter int IDS = 16,
  parameter int ROWS = 16,
  parameter int SLOTS = 128,
  parameter bit EXACT_GATES = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic desc_valid,
  output logic desc_ready,
  input  row_desc_t desc,

  output logic mem_arvalid,
  input  logic mem_arready,
  output logic [39:0] mem_araddr,
  output logic [7:0] mem_arlen,
  output logic [2:0] mem_arsize,
  output logic [1:0] mem_arburst,
  output logic [$clog2(IDS)-1:0] mem_arid,

  input  logic mem_rvalid,
  output logic mem_rready,
  input  logic [255:0] mem_rdata,
  input  logic [$clog2(IDS)-1:0] mem_rid,
  input  logic [1:0] mem_rresp,
  input  logic mem_rlast,

  output logic beat_valid,
  input  logic beat_ready,
  output logic [255:0] beat_data,
  output logic beat_first,
  output logic beat_last,
  output row_desc_t beat_desc,

  output logic rd_error_valid,
  output logic [2:0] rd_error_ctx
);

  localparam int ID_WIDTH = $clog2(IDS);
  localparam int ROW_WIDTH = $clog2(ROWS);
  localparam int SLOT_WIDTH = $clog2(SLOTS);
  localparam int BURST_COUNT_WIDTH = $clog2(IDS + 1);
  localparam int ROW_COUNT_WIDTH = $clog2(ROWS + 1);
  localparam int BANKS = SLOTS / 128;
  localparam int MACROS = 4 * BANKS;
  localparam int SKID = 3;

  // descriptor register and last beat in the 4 KB page
  logic row_valid;
  row_desc_t row_desc;
  logic [7:0] row_last_beat;
  logic row_take;
  logic row_load;
  logic row_clock;

  assign desc_ready = !row_valid;
  assign row_load = desc_valid && desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (row_load) begin
      row_valid <= 1'b1;
    end else if (row_take) begin
      row_valid <= 1'b0;
    end
  end

  rds_clock_gate u_row_gate (
    .clk(clk),
    .enable(row_load),
    .scan_en(scan_en),
    .gclk(row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_desc <= desc;
    row_last_beat <= 8'(({1'b0, desc.addr[11:0]} + {4'd0, desc.bytes} - 13'd1) >> 5);
  end

  // burst lengths and the 4 KB split
  logic [7:0] first_beat;
  logic [7:0] last_beat;
  logic [7:0] row_beats_minus1;
  logic row_split;

  assign first_beat = {1'b0, row_desc.addr[11:5]};
  assign last_beat = row_last_beat;
  assign row_beats_minus1 = last_beat - first_beat;
  assign row_split = row_last_beat[7];

  logic burst_valid;
  row_desc_t burst_desc;
  logic burst_split;
  logic burst_second;
  logic [3:0] burst_len0_minus1;
  logic [3:0] burst_len1_minus1;
  logic [4:0] burst_len0;
  logic [4:0] burst_len1;
  logic [3:0] burst_row_minus1;
  logic [39:5] burst_addr0;
  logic [39:12] burst_addr1;
  logic burst_done;
  logic alloc;
  logic burst_clock;

  assign burst_done = alloc && (burst_second || !burst_split);
  assign row_take = row_valid && (!burst_valid || burst_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
      burst_second <= 1'b0;
    end else begin
      if (row_take) begin
        burst_valid <= 1'b1;
      end else if (burst_done) begin
        burst_valid <= 1'b0;
      end
      if (row_take || burst_done) begin
        burst_second <= 1'b0;
      end else if (alloc) begin
        burst_second <= 1'b1;
      end
    end
  end

  rds_clock_gate u_burst_gate (
    .clk(clk),
    .enable(row_take),
    .scan_en(scan_en),
    .gclk(burst_clock)
  );

  always_ff @(posedge burst_clock) begin
    burst_desc <= row_desc;
    burst_split <= row_split;
    burst_row_minus1 <= row_beats_minus1[3:0];
    burst_len0_minus1 <= row_split ? 4'(7'd127 - row_desc.addr[11:5]) : row_beats_minus1[3:0];
    burst_len1_minus1 <= last_beat[3:0];
    burst_len0 <= row_split ? 5'(8'd128 - first_beat) : 5'(row_beats_minus1 + 8'd1);
    burst_len1 <= 5'(last_beat[3:0]) + 5'd1;
    burst_addr0 <= row_desc.addr[39:5];
    burst_addr1 <= row_desc.addr[39:12] + 28'd1;
  end

  // allocation: next ID, ring region as long as the burst, row entry
  // IDs are taken in turn with no free list, because bursts are released in
  // issue order. Ring space comes back when a beat's read is issued.
  logic [ID_WIDTH-1:0] alloc_id;
  logic [SLOT_WIDTH-1:0] alloc_slot;
  logic [SLOT_WIDTH:0] ring_free;
  logic [BURST_COUNT_WIDTH-1:0] bursts;
  logic [ROW_COUNT_WIDTH-1:0] rows;
  logic [1:0] ar_count;
  logic [3:0] alloc_len_minus1;
  logic [4:0] alloc_len;
  logic [39:5] alloc_addr;
  logic release_go;
  logic read_go;
  logic read_credit;
  logic row_pop;

  assign alloc_len_minus1 = burst_second ? burst_len1_minus1 : burst_len0_minus1;
  assign alloc_len = burst_second ? burst_len1 : burst_len0;
  assign alloc_addr = burst_second ? {burst_addr1, 7'd0} : burst_addr0;
  assign alloc = burst_valid
               && ((SLOT_WIDTH + 1)'(alloc_len) <= ring_free)
               && (bursts != BURST_COUNT_WIDTH'(IDS))
               && (burst_second || rows != ROW_COUNT_WIDTH'(ROWS))
               && (ar_count != 2'd2);

  // ring space with and without this cycle's read credit
  // Both sums are formed from the register and the read credit only selects one, because
  // read_go arrives late and also drives the reorder read gates.
  logic [SLOT_WIDTH:0] free_plus;
  logic [SLOT_WIDTH:0] free_kept;
  logic [SLOT_WIDTH:0] free_taken;
  logic [SLOT_WIDTH:0] free_plus_taken;
  logic [SLOT_WIDTH:0] free_left;

  assign free_plus = ring_free + (SLOT_WIDTH + 1)'(1);
  assign free_kept = read_credit ? free_plus : ring_free;
  assign free_taken = ring_free - (SLOT_WIDTH + 1)'(alloc_len);
  assign free_plus_taken = free_plus - (SLOT_WIDTH + 1)'(alloc_len);
  assign free_left = read_credit ? free_plus_taken : free_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_id <= '0;
      alloc_slot <= '0;
      ring_free <= (SLOT_WIDTH + 1)'(SLOTS);
      bursts <= '0;
      rows <= '0;
    end else begin
      if (alloc) begin
        alloc_id <= alloc_id + ID_WIDTH'(1);
        alloc_slot <= alloc_slot + SLOT_WIDTH'(alloc_len);
      end
      ring_free <= alloc ? free_left : free_kept;
      bursts <= bursts + BURST_COUNT_WIDTH'(alloc) - BURST_COUNT_WIDTH'(release_go);
      rows <= rows + ROW_COUNT_WIDTH'(alloc && !burst_second) - ROW_COUNT_WIDTH'(row_pop);
    end
  end

  // AR queue and output register
  logic [1:0] ar_write;
  logic [1:0] ar_read;
  logic [1:0][39:5] ar_queue_addr;
  logic [1:0][3:0] ar_queue_len;
  logic [1:0][ID_WIDTH-1:0] ar_queue_id;
  logic ar_load;

  assign ar_load = (!mem_arvalid || mem_arready) && (ar_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_write <= 2'b01;
      ar_read <= 2'b01;
      ar_count <= '0;
    end else begin
      if (alloc) ar_write <= {ar_write[0], ar_write[1]};
      if (ar_load) ar_read <= {ar_read[0], ar_read[1]};
      ar_count <= ar_count + {1'b0, alloc} - {1'b0, ar_load};
    end
  end

  // the wide gate opens while the burst waits, because alloc settles late
  for (genvar i = 0; i < 2; i++) begin : g_ar_entry
    logic entry_write;
    logic entry_open;
    logic entry_clock;

    assign entry_write = alloc && ar_write[i];
    assign entry_open = EXACT_GATES ? entry_write : burst_valid && ar_write[i];

    rds_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_open),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (EXACT_GATES || entry_write) begin
        ar_queue_addr[i] <= alloc_addr;
        ar_queue_len[i] <= alloc_len_minus1;
        ar_queue_id[i] <= alloc_id;
      end
    end
  end

  logic ar_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_arvalid <= 1'b0;
    end else if (ar_load) begin
      mem_arvalid <= 1'b1;
    end else if (mem_arready) begin
      mem_arvalid <= 1'b0;
    end
  end

  // opened while the queue holds a request, which keeps mem_arready off the gate
  rds_clock_gate u_ar_gate (
    .clk(clk),
    .enable(ar_count != 2'd0 || !rst_n),
    .scan_en(scan_en),
    .gclk(ar_clock)
  );

  always_ff @(posedge ar_clock) begin
    if (!rst_n) begin
      mem_araddr <= '0;
      mem_arlen <= '0;
      mem_arid <= '0;
    end else if (ar_load) begin
      mem_araddr <= {ar_read[0] ? ar_queue_addr[0] : ar_queue_addr[1], 5'd0};
      mem_arlen <= {4'd0, ar_read[0] ? ar_queue_len[0] : ar_queue_len[1]};
      mem_arid <= ar_read[0] ? ar_queue_id[0] : ar_queue_id[1];
    end
  end

  assign mem_arsize = 3'd5;
  assign mem_arburst = 2'b01;

  // R pin register
  logic r_valid;
  logic [255:0] r_data;
  logic [ID_WIDTH-1:0] r_id;
  logic r_bad;
  logic r_last;
  logic r_take;
  logic r_clock;

  assign r_take = mem_rvalid && mem_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_rready <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      mem_rready <= 1'b1;
      r_valid <= r_take;
    end
  end

  // the beat fields are read only under r_valid, so they load only with a beat
  rds_clock_gate u_r_gate (
    .clk(clk),
    .enable(r_take),
    .scan_en(scan_en),
    .gclk(r_clock)
  );

  always_ff @(posedge r_clock) begin
    r_data <= mem_rdata;
    r_id <= mem_rid;
    r_bad <= mem_rresp != 2'b00;
    r_last <= mem_rlast;
  end

  // AR transfers, a cycle late
  // A beat taken on the edge that transfers its AR was sent before the request, so an ID
  // opens to beats only from the edge after its AR transfer.
  logic ar_done;
  logic [ID_WIDTH-1:0] ar_done_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_done <= 1'b0;
    end else begin
      ar_done <= mem_arvalid && mem_arready;
    end
  end

  always_ff @(posedge clk) begin
    ar_done_id <= mem_arid;
  end

  // ID table; a beat for an ID with nothing left, or whose AR has not transferred, is dropped
  logic [IDS-1:0][SLOT_WIDTH-1:0] id_slot;
  logic [IDS-1:0][4:0] id_remaining;
  logic [IDS-1:0][4:0] id_len;
  logic [IDS-1:0][2:0] id_ctx;
  logic [IDS-1:0] id_bad;
  logic [IDS-1:0] id_row_end;
  logic [IDS-1:0] id_done;
  logic [IDS-1:0] id_issued;
  logic [ID_WIDTH-1:0] release_id;

  logic [SLOT_WIDTH-1:0] write_slot;
  logic [4:0] write_remaining;
  logic write_go;
  logic write_final;

  assign write_slot = id_slot[r_id];
  assign write_remaining = id_remaining[r_id];
  assign write_go = r_valid && (write_remaining != 5'd0) && id_issued[r_id];
  assign write_final = write_remaining == 5'd1;

  // a clock gate an ID
  // alloc, write_go and release_go settle late, so the wide gate opens on register terms
  // that contain them, and the registers load only on the exact terms. With exact gates an
  // entry takes its write and release terms from its own registers, which are the looked-up
  // values whenever r_id or release_id selects it, so the 32-way lookup stays off its
  // gate and its load.
  for (genvar i = 0; i < IDS; i++) begin : g_id
    logic id_alloc;
    logic id_write;
    logic id_release;
    logic id_open;
    logic id_clock;
    logic [SLOT_WIDTH-1:0] entry_slot;
    logic [4:0] entry_remaining;
    logic entry_final;

    assign id_alloc = alloc && (alloc_id == ID_WIDTH'(i));
    assign id_write = EXACT_GATES
                      ? r_valid && (r_id == ID_WIDTH'(i)) && (id_remaining[i] != 5'd0) && id_issued[i]
                      : write_go && (r_id == ID_WIDTH'(i));
    assign id_release = EXACT_GATES
                        ? id_done[i] && (release_id == ID_WIDTH'(i)) && (bursts != '0)
                        : release_go && (release_id == ID_WIDTH'(i));
    assign id_open = EXACT_GATES
                     ? id_alloc || id_write || id_release
                     : (burst_valid && alloc_id == ID_WIDTH'(i)) || (r_valid && r_id == ID_WIDTH'(i))
                       || (id_done[i] && release_id == ID_WIDTH'(i));
    assign entry_slot = EXACT_GATES ? id_slot[i] : write_slot;
    assign entry_remaining = EXACT_GATES ? id_remaining[i] : write_remaining;
    assign entry_final = EXACT_GATES ? id_remaining[i] == 5'd1 : write_final;

    rds_clock_gate u_id_gate (
      .clk(clk),
      .enable(id_open || !rst_n),
      .scan_en(scan_en),
      .gclk(id_clock)
    );

    always_ff @(posedge id_clock) begin
      if (!rst_n) begin
        id_remaining[i] <= '0;
        id_done[i] <= 1'b0;
      end else if (id_alloc) begin
        id_remaining[i] <= alloc_len;
      end else if (id_write) begin
        id_remaining[i] <= entry_remaining - 5'd1;
        if (entry_final) id_done[i] <= 1'b1;
      end else if (id_release) begin
        id_done[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        id_issued[i] <= 1'b0;
      end else if (id_alloc) begin
        id_issued[i] <= 1'b0;
      end else if (ar_done && ar_done_id == ID_WIDTH'(i)) begin
        id_issued[i] <= 1'b1;
      end
    end

    // an rlast that disagrees with the length marks the burst like an error response
    always_ff @(posedge id_clock) begin
      if (id_alloc) begin
        id_slot[i] <= alloc_slot;
        id_len[i] <= alloc_len;
        id_ctx[i] <= burst_desc.ctx;
        id_bad[i] <= 1'b0;
        id_row_end[i] <= burst_second || !burst_split;
      end else if (id_write) begin
        id_slot[i] <= entry_slot + SLOT_WIDTH'(1);
        id_bad[i] <= id_bad[i] || r_bad || (r_last != entry_final);
      end
    end
  end

  // reorder macros, u_reorder[4b+k] holds bits 64k+63:64k of slots 128b to 128b+127
  logic [SLOT_WIDTH-1:0] read_slot;
  logic [255:0] ring_data;
  logic [BANKS-1:0][255:0] bank_data;
  logic [MACROS-1:0] reorder_write;
  logic [MACROS-1:0] reorder_read;
  logic [MACROS-1:0] reorder_write_clock;
  logic [MACROS-1:0] reorder_read_clock;

  // the bank of a write or read is that beat's own slot, never its region's, since a
  // region can cross from one bank into the other
  if (BANKS == 1) begin : g_one_bank
    assign reorder_write = {MACROS{write_go}};
    assign reorder_read = {MACROS{read_go}};
    assign ring_data = bank_data[0];
  end else begin : g_banks
    logic [SLOT_WIDTH-8:0] read_bank;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign reorder_write[4*b +: 4] = {4{write_go && write_slot[SLOT_WIDTH-1:7] == (SLOT_WIDTH - 7)'(b)}};
      assign reorder_read[4*b +: 4] = {4{read_go && read_slot[SLOT_WIDTH-1:7] == (SLOT_WIDTH - 7)'(b)}};
    end

    // the macro words of the read come out a cycle after read_go, with its bank
    always_ff @(posedge clk) begin
      read_bank <= read_slot[SLOT_WIDTH-1:7];
    end

    assign ring_data = bank_data[read_bank];
  end

  // one gate a macro clock pin, enabled by that port's own access
  rds_clock_gate u_reorder_write_gate [MACROS-1:0] (
    .clk(clk),
    .enable(reorder_write),
    .scan_en(scan_en),
    .gclk(reorder_write_clock)
  );

  rds_clock_gate u_reorder_read_gate [MACROS-1:0] (
    .clk(clk),
    .enable(reorder_read),
    .scan_en(scan_en),
    .gclk(reorder_read_clock)
  );

  rds_regfile_128x64 u_reorder [MACROS-1:0] (
    .wclk(reorder_write_clock),
    .rclk(reorder_read_clock),
    .write(reorder_write),
    .write_addr(write_slot[6:0]),
    .write_data({BANKS{r_data}}),
    .read(reorder_read),
    .read_addr(read_slot[6:0]),
    .read_data(bank_data)
  );

  // in-order release
  logic [SLOT_WIDTH:0] release_end;
  logic row_bad;

  assign release_go = (bursts != '0) && id_done[release_id];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_id <= '0;
      release_end <= '0;
      row_bad <= 1'b0;
      rd_error_valid <= 1'b0;
      rd_error_ctx <= '0;
    end else begin
      rd_error_valid <= 1'b0;
      if (release_go) begin
        release_id <= release_id + ID_WIDTH'(1);
        release_end <= release_end + (SLOT_WIDTH + 1)'(id_len[release_id]);
        if (id_row_end[release_id]) begin
          rd_error_valid <= row_bad || id_bad[release_id];
          rd_error_ctx <= id_ctx[release_id];
          row_bad <= 1'b0;
        end else begin
          row_bad <= row_bad || id_bad[release_id];
        end
      end
    end
  end

  // row table: descriptor and beat count of each row in the ring
  logic [ROW_WIDTH-1:0] row_write;
  row_desc_t [ROWS-1:0] row_table;
  logic [ROWS-1:0][3:0] row_table_minus1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write <= '0;
    end else if (alloc && !burst_second) begin
      row_write <= row_write + ROW_WIDTH'(1);
    end
  end

  // the wide gate opens while the burst waits, because alloc settles late
  for (genvar i = 0; i < ROWS; i++) begin : g_row_entry
    logic entry_write;
    logic entry_open;
    logic entry_clock;

    assign entry_write = alloc && !burst_second && (row_write == ROW_WIDTH'(i));
    assign entry_open = EXACT_GATES ? entry_write : burst_valid && !burst_second && row_write == ROW_WIDTH'(i);

    rds_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_open),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (EXACT_GATES || entry_write) begin
        row_table[i] <= burst_desc;
        row_table_minus1[i] <= burst_row_minus1;
      end
    end
  end

  // read issue, credited against the skid so back-pressure loses no beat
  logic [SLOT_WIDTH:0] read_ptr;
  logic [ROW_WIDTH-1:0] read_row;
  logic [3:0] read_index;
  logic read_first;
  logic read_last;
  logic read_valid;
  logic read_valid_first;
  logic read_valid_last;
  logic [1:0] skid_count;

  assign read_slot = read_ptr[SLOT_WIDTH-1:0];
  assign read_go = (read_ptr != release_end) && ({1'b0, skid_count} + {2'd0, read_valid} < 3'(SKID));

  // the two-bank ring takes a read's slot back a cycle late, from read_valid, which keeps
  // read_go and its wider compare off the ring_free sums; one bank keeps the direct credit
  assign read_credit = BANKS > 1 ? read_valid : read_go;
  assign read_first = read_index == 4'd0;
  assign read_last = read_index == row_table_minus1[read_row];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_row <= '0;
      read_index <= '0;
      read_valid <= 1'b0;
      read_valid_first <= 1'b0;
      read_valid_last <= 1'b0;
    end else begin
      read_valid <= read_go;
      if (read_go) begin
        read_ptr <= read_ptr + (SLOT_WIDTH + 1)'(1);
        read_valid_first <= read_first;
        read_valid_last <= read_last;
        if (read_last) begin
          read_row <= read_row + ROW_WIDTH'(1);
          read_index <= '0;
        end else begin
          read_index <= read_index + 4'd1;
        end
      end
    end
  end

  // skid of registered macro words, one-hot pointers
  logic [SKID-1:0][255:0] skid_data;
  logic [SKID-1:0] skid_first;
  logic [SKID-1:0] skid_last;
  logic [SKID-1:0] skid_write;
  logic [SKID-1:0] skid_read;
  logic beat_pop;

  assign beat_valid = skid_count != 2'd0;
  assign beat_pop = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= 3'b001;
      skid_read <= 3'b001;
      skid_count <= '0;
      skid_first <= '0;
      skid_last <= '0;
    end else begin
      if (read_valid) begin
        skid_write <= {skid_write[1:0], skid_write[2]};
        for (int i = 0; i < SKID; i++) begin
          if (skid_write[i]) begin
            skid_first[i] <= read_valid_first;
            skid_last[i] <= read_valid_last;
          end
        end
      end
      if (beat_pop) skid_read <= {skid_read[1:0], skid_read[2]};
      skid_count <= skid_count + {1'b0, read_valid} - {1'b0, beat_pop};
    end
  end

  for (genvar i = 0; i < SKID; i++) begin : g_skid_entry
    logic entry_write;
    logic entry_clock;

    assign entry_write = read_valid && skid_write[i];

    rds_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      skid_data[i] <= ring_data;
    end
  end

  always_comb begin
    beat_data = '0;
    beat_first = 1'b0;
    beat_last = 1'b0;
    for (int i = 0; i < SKID; i++) begin
      if (skid_read[i]) begin
        beat_data = beat_data | skid_data[i];
        beat_first = beat_first | skid_first[i];
        beat_last = beat_last | skid_last[i];
      end
    end
  end

  // descriptor of the head beat's row, registered
  logic [ROW_WIDTH-1:0] out_row;
  row_desc_t out_desc;

  assign row_pop = beat_pop && beat_last;
  assign beat_desc = out_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_row <= '0;
      out_desc <= '0;
    end else begin
      if (row_pop) out_row <= out_row + ROW_WIDTH'(1);
      if (row_pop) begin
        if (rows > ROW_COUNT_WIDTH'(1)) out_desc <= row_table[out_row + ROW_WIDTH'(1)];
      end else if (rows != '0) begin
        out_desc <= row_table[out_row];
      end
    end
  end

endmodule
