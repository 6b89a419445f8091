module fetch_rate_tb #(
  parameter int IDS = 16,
  parameter int ROWS = 16,
  parameter int SLOTS = 128,
  parameter bit EXACT_GATES = 1'b0
);

  import rds_pkg::*;

  // run settings
  real period_ns;
  int latency;
  int tiles;
  int corrupt_beat;
  int tile_limit;

  // one tile of one middle column of a RAW16 frame 1,920 pixels wide
  localparam int STRIDE = 3840;
  localparam int ROW_BEATS = 9;
  localparam int TILE_BEATS = TILE_ROWS * ROW_BEATS;
  localparam int OUTPUT_BEATS = TILE_ROWS * 17;
  localparam int TARGET_CYCLES = 1300;
  localparam int RING_BEATS = SLOTS;
  localparam int ID_WIDTH = $clog2(IDS);
  localparam logic [39:0] FRAME_BASE = 40'h01_2340_0000;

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
    .beat_ready     (1'b1),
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

  // memory contents, a word of each 32-byte beat from its address
  function automatic logic [255:0] memory_beat(logic [39:0] address);
    logic [255:0] data;
    for (int k = 0; k < 8; k++) begin
      data[32 * k +: 32] = 32'(address[39:5]) * 32'h9e37_79b1 + 32'(k) * 32'h85eb_ca6b + 32'(address[39:32]);
    end
    return data;
  endfunction

  // rows of a tile walked column by column, each column's 72 rows from the top
  function automatic row_desc_t row_of(int index);
    row_desc_t row;
    int tile;
    int line;
    tile = index / TILE_ROWS;
    line = index % TILE_ROWS;
    row = '0;
    row.ctx = 3'd0;
    row.addr = FRAME_BASE + 40'(line * STRIDE) + 40'(2 * (TILE_WIDTH * (tile % 13 + 1) + HALO));
    row.bytes = 9'd256;
    row.packing = PACK_RAW16;
    row.row = 7'(line);
    row.tile_start = (line == 0);
    row.tile_end = (line == TILE_ROWS - 1);
    return row;
  endfunction

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0666;
    forever #(period_ns / 2.0) clk = !clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // descriptors, always one on offer
  int rows_offered = 0;

  assign desc_valid = rst_n && rows_offered < tiles * TILE_ROWS;
  assign desc = row_of(rows_offered);

  always @(posedge clk) begin
    if (desc_valid && desc_ready) rows_offered <= rows_offered + 1;
  end

  // read slave, every burst answered a fixed number of cycles after its AR,
  // beats in the order of the ARs
  typedef struct {
    logic [ID_WIDTH-1:0] id;
    logic [39:0] address;
    int beats;
    longint ready_cycle;
  } burst_t;

  burst_t bursts[$];
  int sent = 0;
  int beats_returned = 0;

  assign mem_arready = rst_n;
  assign mem_rresp = 2'b00;

  always @(posedge clk) begin
    if (!rst_n) begin
      mem_rvalid <= 1'b0;
      mem_rlast <= 1'b0;
    end else begin
      if (mem_arvalid && mem_arready) begin
        if (mem_arsize != 3'd5 || mem_arburst != 2'b01 || mem_arlen > 8'd15)
          fail($sformatf("burst at %h: arsize %0d, arburst %0d, arlen %0d", mem_araddr, mem_arsize, mem_arburst, mem_arlen));
        if (mem_araddr[11:5] + 12'(mem_arlen) > 12'd127)
          fail($sformatf("burst at %h of %0d beats crosses 4 KB", mem_araddr, mem_arlen + 1));
        bursts.push_back('{mem_arid, mem_araddr, int'(mem_arlen) + 1, cycle + longint'(latency)});
      end
      if (mem_rvalid && mem_rready) begin
        beats_returned++;
        sent++;
        if (sent == bursts[0].beats) begin
          void'(bursts.pop_front());
          sent = 0;
        end
      end
      if (!(mem_rvalid && !mem_rready)) begin
        if (bursts.size() != 0 && bursts[0].ready_cycle <= cycle) begin
          logic [255:0] data;
          data = memory_beat(bursts[0].address + 40'(32 * sent));
          // the fault case flips one bit of one beat
          if (beats_returned == corrupt_beat) data[17] = !data[17];
          mem_rvalid <= 1'b1;
          mem_rid <= bursts[0].id;
          mem_rdata <= data;
          mem_rlast <= (sent == bursts[0].beats - 1);
        end else begin
          mem_rvalid <= 1'b0;
          mem_rlast <= 1'b0;
        end
      end
    end
  end

  // beats out: each row's beats in order, with their data
  int row_out = 0;
  int beat_in_row = 0;
  int beats_out = 0;
  longint tile_first_beat[$];

  always @(posedge clk) begin
    if (rst_n && beat_valid) begin
      row_desc_t row;
      logic [39:0] address;
      row = row_of(row_out);
      address = {row.addr[39:5], 5'd0} + 40'(32 * beat_in_row);
      if (beat_desc != row)
        fail($sformatf("row %0d: beat descriptor at %h, expected %h", row_out, beat_desc.addr, row.addr));
      if (beat_data != memory_beat(address))
        fail($sformatf("row %0d beat %0d from %h: data %h, expected %h", row_out, beat_in_row, address, beat_data,
                       memory_beat(address)));
      if (beat_first != (beat_in_row == 0))
        fail($sformatf("row %0d beat %0d: beat_first %b", row_out, beat_in_row, beat_first));
      if (beat_last != (beat_in_row == ROW_BEATS - 1))
        fail($sformatf("row %0d beat %0d: beat_last %b", row_out, beat_in_row, beat_last));
      if (beat_in_row == 0 && row_out % TILE_ROWS == 0) tile_first_beat.push_back(cycle);
      beats_out++;
      if (beat_last || beat_in_row == ROW_BEATS - 1) begin
        row_out++;
        beat_in_row = 0;
      end else begin
        beat_in_row++;
      end
    end
    if (rst_n && rd_error_valid) fail($sformatf("read error reported for context %0d", rd_error_ctx));
  end

  // run, then measure over the tiles after the first
  initial begin
    real rate;
    real tile_cycles;
    real turn_overhead;
    real cover_cycles;
    longint watchdog;
    if (!$value$plusargs("latency=%d", latency)) latency = 220;
    if (!$value$plusargs("tiles=%d", tiles)) tiles = 6;
    if (!$value$plusargs("corrupt_beat=%d", corrupt_beat)) corrupt_beat = -1;
    if (!$value$plusargs("tile_limit=%d", tile_limit)) tile_limit = 0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    watchdog = longint'(tiles) * 4 * TARGET_CYCLES + 2000;
    while (row_out < tiles * TILE_ROWS && cycle < watchdog) @(posedge clk);
    repeat (4) @(posedge clk);
    if (row_out != tiles * TILE_ROWS)
      fail($sformatf("watchdog: %0d of %0d rows out after %0d cycles", row_out, tiles * TILE_ROWS, cycle));
    if (bursts.size() != 0) fail($sformatf("%0d bursts left outstanding", bursts.size()));
    if (errors == 0) begin
      tile_cycles = real'(tile_first_beat[tiles - 1] - tile_first_beat[1]) / real'(tiles - 2);
      rate = real'(TILE_BEATS) / tile_cycles;
      // a ring turn takes the latency and a fixed return path, and the
      // ring covers the latency that leaves a turn at the tile target
      turn_overhead = real'(RING_BEATS) / rate - real'(latency);
      cover_cycles = real'(RING_BEATS) * real'(TARGET_CYCLES) / real'(TILE_BEATS) - turn_overhead;
      $display("FIGURE latency_cycles %0d", latency);
      $display("FIGURE latency_ns %0.1f", real'(latency) * period_ns);
      $display("FIGURE beats_per_cycle %0.3f", rate);
      $display("FIGURE tile_cycles %0.0f", tile_cycles);
      $display("FIGURE tile_ns %0.0f", tile_cycles * period_ns);
      $display("FIGURE cover_cycles %0.0f", cover_cycles);
      $display("FIGURE cover_ns %0.0f", cover_cycles * period_ns);
      // the tile figure is rounded, so a search for the cover needs the exact margin
      if (tile_limit > 0) $display("FIGURE tile_margin_cycles %0.2f", real'(tile_limit) - tile_cycles);
      $display("%0d rows, %0d beats checked, %0d output beats a tile", row_out, beats_out, OUTPUT_BEATS);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
