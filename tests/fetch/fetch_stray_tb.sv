module fetch_stray_tb #(
  parameter int IDS = 16,
  parameter int ROWS = 16,
  parameter int SLOTS = 128,
  parameter bit EXACT_GATES = 1'b0
);

  import rds_pkg::*;

  // run settings
  string test;
  real period_ns;
  int latency;
  int hold;
  int tiles;
  int random_rows;
  int seed;

  // a RAW16 frame of 128 x 64 pixels whose frame row 3 starts 160 bytes before a 4 KB boundary,
  // so every sixteenth row is split into bursts of 5 and 3 beats
  localparam int FRAME_WIDTH = 128;
  localparam int FRAME_HEIGHT = 64;
  localparam int STRIDE = 256;
  localparam logic [39:0] FRAME_BASE = 40'h03_5000_0c60;
  localparam int MAX_ROWS = 4096;
  localparam int ID_WIDTH = $clog2(IDS);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  logic desc_valid;
  logic desc_ready;
  row_desc_t desc;

  logic mem_arvalid;
  logic mem_arready;
  logic [39:0] mem_araddr;
  logic [7:0] mem_arlen;
  logic [2:0] mem_arsize;
  logic [1:0] mem_arburst;
  logic [ID_WIDTH-1:0] mem_arid;
  logic mem_rvalid;
  logic mem_rready;
  logic [255:0] mem_rdata;
  logic [ID_WIDTH-1:0] mem_rid;
  logic [1:0] mem_rresp;
  logic mem_rlast;

  logic beat_valid;
  logic beat_ready;
  logic [255:0] beat_data;
  logic beat_first;
  logic beat_last;
  row_desc_t beat_desc;
  logic rd_error_valid;
  logic [2:0] rd_error_ctx;

  rds_fetch #(
    .IDS(IDS),
    .ROWS(ROWS),
    .SLOTS(SLOTS),
    .EXACT_GATES(EXACT_GATES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc           (desc),
    .mem_arvalid    (mem_arvalid),
    .mem_arready    (mem_arready),
    .mem_araddr     (mem_araddr),
    .mem_arlen      (mem_arlen),
    .mem_arsize     (mem_arsize),
    .mem_arburst    (mem_arburst),
    .mem_arid       (mem_arid),
    .mem_rvalid     (mem_rvalid),
    .mem_rready     (mem_rready),
    .mem_rdata      (mem_rdata),
    .mem_rid        (mem_rid),
    .mem_rresp      (mem_rresp),
    .mem_rlast      (mem_rlast),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_desc      (beat_desc),
    .rd_error_valid (rd_error_valid),
    .rd_error_ctx   (rd_error_ctx)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endfunction

  // xorshift, so a seed gives the same run on every simulator
  longint unsigned random_state;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state % 64'(limit));
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] data;
    for (int k = 0; k < 8; k++) begin
      void'(random_below(2));
      data[32 * k +: 32] = random_state[63:32];
    end
    return data;
  endfunction

  // memory contents, a word of each 32-byte beat from its address
  function automatic logic [255:0] memory_beat(logic [39:0] address);
    logic [255:0] data;
    for (int k = 0; k < 8; k++) begin
      data[32 * k +: 32] = 32'(address[39:5]) * 32'h9e37_79b1 + 32'(k) * 32'h85eb_ca6b + 32'(address[39:32]);
    end
    return data;
  endfunction

  function automatic int row_beats(row_desc_t row);
    return int'(({5'd0, row.addr[4:0]} + 10'(row.bytes) - 10'd1) >> 5) + 1;
  endfunction

  function automatic bit row_split(row_desc_t row);
    return ({1'b0, row.addr[11:0]} + 13'(row.bytes) - 13'd1) >= 13'd4096;
  endfunction

  // rows of the one tile of the frame, halo rows mirrored about the edge row
  function automatic row_desc_t tile_row(int line);
    row_desc_t row;
    int y;
    y = line - HALO;
    if (y < 0) y = -y;
    if (y > FRAME_HEIGHT - 1) y = 2 * (FRAME_HEIGHT - 1) - y;
    row = '0;
    row.addr = FRAME_BASE + 40'(y * STRIDE);
    row.bytes = 9'(2 * FRAME_WIDTH);
    row.packing = PACK_RAW16;
    row.first_col = 1'b1;
    row.last_col = 1'b1;
    row.row = 7'(line);
    row.tile_start = (line == 0);
    row.tile_end = (line == TILE_ROWS - 1);
    return row;
  endfunction

  // a quarter of the random rows start within 9 beats of a page end, to split often
  function automatic row_desc_t random_row();
    row_desc_t row;
    int offset;
    int bytes;
    int beat;
    offset = 2 * random_below(16);
    bytes = 2 * (1 + random_below((288 - offset) / 2 < 132 ? (288 - offset) / 2 : 132));
    beat = random_below(4) == 0 ? 119 + random_below(9) : random_below(128);
    row = '0;
    row.ctx = 3'(random_below(6));
    row.addr = {28'(random_below(32'h7fff_ffff)), 7'(beat), 5'(offset)};
    row.bytes = 9'(bytes);
    row.packing = 2'(random_below(3));
    row.first_col = 1'(random_below(2));
    row.last_col = 1'(random_below(2));
    row.row = 7'(random_below(TILE_ROWS));
    row.tile_start = 1'(random_below(2));
    row.tile_end = 1'(random_below(2));
    return row;
  endfunction

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0666;
    forever #(period_ns / 2.0) clk = !clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // descriptors, always one on offer
  row_desc_t row_list[MAX_ROWS];
  int row_count = 0;
  int beats_expected = 0;
  int bursts_expected = 0;
  int rows_offered = 0;

  assign desc_valid = rst_n && rows_offered < row_count;
  assign desc = row_list[rows_offered < row_count ? rows_offered : 0];

  always @(posedge clk) begin
    if (desc_valid && desc_ready) rows_offered <= rows_offered + 1;
  end

  // read slave
  // Its outputs change on the falling edge, so that a stray beat can be chosen from the AR that
  // the engine presents in the same cycle.
  typedef struct {
    logic [ID_WIDTH-1:0] id;
    logic [39:0] address;
    int beats;
    int sent;
    longint ready_cycle;
  } burst_t;

  burst_t bursts[$];
  logic [IDS-1:0] id_open = '0;
  int ars = 0;
  int strays = 0;

  // slave state between the edges
  bit ar_edge = 1'b0;
  logic [ID_WIDTH-1:0] ar_edge_id;
  bit ar_waiting = 1'b0;
  logic [47+ID_WIDTH:0] ar_waiting_fields;
  int hold_left = 0;
  bit r_held = 1'b0;
  bit offer_stray = 1'b0;
  logic [ID_WIDTH-1:0] offer_id;
  int closed_id = -1;

  // AR and R transfers
  always @(posedge clk) begin
    if (rst_n) begin
      if (ar_waiting && !(mem_arvalid && {mem_araddr, mem_arlen, mem_arid} == ar_waiting_fields))
        fail("AR changed or withdrawn while mem_arready was low");
      ar_waiting = mem_arvalid && !mem_arready;
      ar_waiting_fields = {mem_araddr, mem_arlen, mem_arid};

      ar_edge = 1'b0;
      if (mem_arvalid && mem_arready) begin
        int delay;
        if (mem_arsize != 3'd5 || mem_arburst != 2'b01 || mem_arlen > 8'd15)
          fail($sformatf("burst at %h: arsize %0d, arburst %0d, arlen %0d", mem_araddr, mem_arsize, mem_arburst, mem_arlen));
        if ({5'd0, mem_araddr[11:5]} + 12'(mem_arlen) > 12'd127)
          fail($sformatf("burst at %h of %0d beats crosses 4 KB", mem_araddr, mem_arlen + 1));
        if (id_open[mem_arid]) fail($sformatf("AR with ID %0d while its earlier burst is outstanding", mem_arid));
        if (test == "random") delay = random_below(49);
        else delay = latency > int'(mem_arlen) + 1 ? latency - int'(mem_arlen) - 1 : 0;
        bursts.push_back('{mem_arid, mem_araddr, int'(mem_arlen) + 1, 0, cycle + 1 + longint'(delay)});
        id_open[mem_arid] = 1'b1;
        ars++;
        ar_edge = 1'b1;
        ar_edge_id = mem_arid;
      end

      r_held = mem_rvalid && !mem_rready;
      if (mem_rvalid && mem_rready) begin
        if (offer_stray) begin
          strays++;
        end else begin
          int index;
          index = -1;
          foreach (bursts[i]) if (bursts[i].id == offer_id) index = i;
          if (index < 0) begin
            fail($sformatf("slave offered a beat for ID %0d with no burst", offer_id));
          end else begin
            bursts[index].sent++;
            if (bursts[index].sent == bursts[index].beats) begin
              id_open[offer_id] = 1'b0;
              closed_id = int'(offer_id);
              bursts.delete(index);
            end
          end
        end
      end
    end
  end

  // what the slave offers in this cycle
  always @(negedge clk) begin
    if (!rst_n) begin
      mem_arready <= 1'b0;
      mem_rvalid <= 1'b0;
      mem_rlast <= 1'b0;
      mem_rresp <= 2'b00;
      beat_ready <= 1'b0;
    end else begin
      int stray_id;
      logic [ID_WIDTH-1:0] next_id;
      stray_id = -1;
      next_id = ar_edge_id + ID_WIDTH'(1);
      beat_ready <= test == "random" ? random_below(100) < 85 : 1'b1;

      // mem_arready, in the held test low for the first cycles of every AR
      if (test == "random") begin
        mem_arready <= random_below(100) < 75;
      end else if (test == "held") begin
        if (mem_arvalid && !ar_waiting) hold_left = hold;
        mem_arready <= hold_left == 0;
        if (hold_left > 0) begin
          if (hold_left == hold - 1 && !id_open[mem_arid]) stray_id = int'(mem_arid);
          hold_left--;
        end
      end else begin
        mem_arready <= 1'b1;
      end

      // stray beat for an ID with nothing to receive
      if (test == "between") begin
        if (ar_edge && !id_open[next_id] && !(mem_arvalid && mem_arid == next_id)) stray_id = int'(next_id);
      end else if (test == "same_edge") begin
        if (mem_arvalid && !id_open[mem_arid]) stray_id = int'(mem_arid);
      end else if (test == "random" && random_below(100) < 10) begin
        // an extra beat after a burst's last, or any ID whose AR has not transferred
        if (random_below(2) == 0 && closed_id >= 0 && !id_open[closed_id]) begin
          stray_id = closed_id;
        end else begin
          for (int tries = 0; tries < 4 && stray_id < 0; tries++) begin
            int id;
            id = random_below(IDS);
            if (!id_open[id]) stray_id = id;
          end
        end
      end

      if (!r_held) begin
        if (stray_id >= 0) begin
          offer_stray <= 1'b1;
          offer_id <= ID_WIDTH'(stray_id);
          mem_rvalid <= 1'b1;
          mem_rid <= ID_WIDTH'(stray_id);
          mem_rdata <= random_beat();
          mem_rlast <= test == "random" ? 1'(random_below(2)) : 1'b1;
          mem_rresp <= test == "random" ? 2'(2 * random_below(2)) : 2'b00;
        end else begin
          int index;
          index = -1;
          if (!(test == "random" && random_below(100) < 20)) begin
            int ready[$];
            ready = {};
            foreach (bursts[i]) if (bursts[i].ready_cycle <= cycle) ready.push_back(i);
            if (ready.size() != 0) index = test == "random" ? ready[random_below(ready.size())] : ready[0];
          end
          offer_stray <= 1'b0;
          if (index >= 0) begin
            offer_id <= bursts[index].id;
            mem_rvalid <= 1'b1;
            mem_rid <= bursts[index].id;
            mem_rdata <= memory_beat(bursts[index].address + 40'(32 * bursts[index].sent));
            mem_rlast <= bursts[index].sent == bursts[index].beats - 1;
            mem_rresp <= 2'b00;
          end else begin
            mem_rvalid <= 1'b0;
            mem_rlast <= 1'b0;
          end
        end
      end
    end
  end

  // beats out: each row's beats in order, with their data
  int row_out = 0;
  int beat_in_row = 0;
  int beats_out = 0;

  always @(posedge clk) begin
    if (rst_n && beat_valid && beat_ready) begin
      if (row_out >= row_count) begin
        fail($sformatf("beat after the last row: data %h", beat_data));
      end else begin
        row_desc_t row;
        logic [39:0] address;
        int beats;
        row = row_list[row_out];
        beats = row_beats(row);
        address = {row.addr[39:5], 5'd0} + 40'(32 * beat_in_row);
        if (beat_desc != row)
          fail($sformatf("row %0d: beat descriptor at %h, expected %h", row_out, beat_desc.addr, row.addr));
        if (beat_data != memory_beat(address))
          fail($sformatf("row %0d beat %0d from %h: data %h, expected %h", row_out, beat_in_row, address, beat_data,
                         memory_beat(address)));
        if (beat_first != (beat_in_row == 0))
          fail($sformatf("row %0d beat %0d: beat_first %b", row_out, beat_in_row, beat_first));
        if (beat_last != (beat_in_row == beats - 1))
          fail($sformatf("row %0d beat %0d: beat_last %b", row_out, beat_in_row, beat_last));
        if (beat_last || beat_in_row == beats - 1) begin
          row_out++;
          beat_in_row = 0;
        end else begin
          beat_in_row++;
        end
      end
      beats_out++;
    end
    if (rst_n && rd_error_valid) fail($sformatf("read error reported for context %0d", rd_error_ctx));
  end

  // run
  initial begin
    longint watchdog;
    if (!$value$plusargs("test=%s", test)) test = "between";
    if (!$value$plusargs("latency=%d", latency)) latency = 40;
    if (!$value$plusargs("hold=%d", hold)) hold = 4;
    if (!$value$plusargs("tiles=%d", tiles)) tiles = 1;
    if (!$value$plusargs("rows=%d", random_rows)) random_rows = 400;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    if (test != "between" && test != "held" && test != "same_edge" && test != "random") begin
      $display("BENCH FAIL: unknown test %s", test);
      $finish;
    end
    if (hold < 2) begin
      $display("BENCH FAIL: a hold of %0d cycles leaves no cycle for the stray beat", hold);
      $finish;
    end

    if (test == "random") begin
      for (int i = 0; i < random_rows && i < MAX_ROWS; i++) row_list[row_count++] = random_row();
    end else begin
      for (int i = 0; i < tiles * TILE_ROWS && i < MAX_ROWS; i++) row_list[row_count++] = tile_row(i % TILE_ROWS);
    end
    for (int i = 0; i < row_count; i++) begin
      beats_expected += row_beats(row_list[i]);
      bursts_expected += row_split(row_list[i]) ? 2 : 1;
    end

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    watchdog = longint'(beats_expected) * 20 + 2000;
    while (row_out < row_count && cycle < watchdog) @(posedge clk);

    // an extra beat or burst would show in this time
    repeat (200) @(posedge clk);

    if (row_out != row_count)
      fail($sformatf("watchdog: %0d of %0d rows out after %0d cycles", row_out, row_count, cycle));
    if (beats_out != beats_expected) fail($sformatf("%0d beats out, expected %0d", beats_out, beats_expected));
    if (ars != bursts_expected) fail($sformatf("%0d bursts requested, expected %0d", ars, bursts_expected));
    if (bursts.size() != 0) fail($sformatf("%0d bursts left outstanding", bursts.size()));
    if (strays == 0) fail($sformatf("no stray beat was taken in test %s", test));
    $display("FIGURE rows %0d", row_out);
    $display("FIGURE bursts %0d", ars);
    $display("FIGURE beats %0d", beats_out);
    $display("FIGURE strays %0d", strays);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
