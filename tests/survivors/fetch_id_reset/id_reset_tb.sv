module id_reset_tb;

  import rds_pkg::*;

  localparam int ROWS = 6;
  localparam int ROW_BEATS = 2;
  localparam int RESET_CYCLES = 16;
  localparam int LATENCY = 8;
  localparam int LATE_LATENCY = 60;
  localparam logic [39:0] FIRST_BASE = 40'h00_1000_0000;
  localparam logic [39:0] SECOND_BASE = 40'h00_2000_0000;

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
  logic [3:0] mem_arid;
  logic mem_rvalid;
  logic mem_rready;
  logic [255:0] mem_rdata;
  logic [3:0] mem_rid;
  logic [1:0] mem_rresp;
  logic mem_rlast;

  logic beat_valid;
  logic [255:0] beat_data;
  logic beat_first;
  logic beat_last;
  row_desc_t beat_desc;
  logic rd_error_valid;
  logic [2:0] rd_error_ctx;

  rds_fetch dut (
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

  function automatic logic [255:0] memory_beat(logic [39:0] address);
    logic [255:0] data;
    for (int k = 0; k < 8; k++) begin
      data[32 * k +: 32] = 32'(address[39:5]) * 32'h9e37_79b1 + 32'(k) * 32'h85eb_ca6b + 32'(address[39:32]);
    end
    return data;
  endfunction

  // two-beat rows of one job, each a burst of its own
  logic [39:0] base = FIRST_BASE;

  function automatic row_desc_t row_of(int index);
    row_desc_t row;
    row = '0;
    row.addr = base + 40'(index * 4096);
    row.bytes = 9'(32 * ROW_BEATS);
    row.packing = PACK_RAW16;
    row.row = 7'(index);
    row.tile_start = (index == 0);
    return row;
  endfunction

  initial forever #0.5 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  // descriptors
  int rows_offered = 0;

  assign desc_valid = rst_n && rows_offered < ROWS;
  assign desc = row_of(rows_offered);

  always @(posedge clk) begin
    if (!rst_n) rows_offered <= 0;
    else if (desc_valid && desc_ready) rows_offered <= rows_offered + 1;
  end

  // read slave, which answers each burst whole once its latency has passed,
  // the earliest ready first
  // Bursts of held_id never come back, and those of late_id come late.
  typedef struct {
    logic [3:0] id;
    logic [39:0] address;
    int beats;
    longint ready_cycle;
  } burst_t;

  burst_t bursts[$];
  int serving = -1;
  int sent = 0;
  int held_id = -1;
  int late_id = -1;
  int beats_taken[16];

  assign mem_arready = rst_n;
  assign mem_rresp = 2'b00;

  always @(posedge clk) begin
    if (!rst_n) begin
      // the fabric shares the core reset and drops every outstanding burst
      bursts.delete();
      serving = -1;
      sent = 0;
      mem_rvalid <= 1'b0;
      mem_rlast <= 1'b0;
    end else begin
      if (mem_arvalid && mem_arready) begin
        int wait_cycles;
        wait_cycles = (int'(mem_arid) == late_id) ? LATE_LATENCY : LATENCY;
        if (int'(mem_arid) == held_id) wait_cycles = 1_000_000;
        bursts.push_back('{mem_arid, mem_araddr, int'(mem_arlen) + 1, cycle + longint'(wait_cycles)});
      end
      if (mem_rvalid && mem_rready) begin
        beats_taken[mem_rid]++;
        sent++;
        if (sent == bursts[serving].beats) begin
          bursts.delete(serving);
          serving = -1;
          sent = 0;
        end
      end
      if (serving < 0) begin
        for (int i = 0; i < bursts.size(); i++) begin
          if (serving < 0 && bursts[i].ready_cycle <= cycle) serving = i;
        end
      end
      if (serving >= 0 && !(mem_rvalid && !mem_rready)) begin
        mem_rvalid <= 1'b1;
        mem_rid <= bursts[serving].id;
        mem_rdata <= memory_beat(bursts[serving].address + 40'(32 * sent));
        mem_rlast <= (sent == bursts[serving].beats - 1);
      end else if (!(mem_rvalid && !mem_rready)) begin
        mem_rvalid <= 1'b0;
        mem_rlast <= 1'b0;
      end
    end
  end

  // beats out, checked against the rows of the current job
  int row_out = 0;
  int beat_in_row = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      row_out = 0;
      beat_in_row = 0;
    end else begin
      if (beat_valid) begin
        row_desc_t row;
        logic [39:0] address;
        row = row_of(row_out);
        address = row.addr + 40'(32 * beat_in_row);
        if (row_out >= ROWS)
          fail($sformatf("beat after the last row, data %h", beat_data));
        else if (beat_data != memory_beat(address))
          fail($sformatf("row %0d beat %0d from %h: data %h, expected %h", row_out, beat_in_row, address,
                         beat_data, memory_beat(address)));
        if (beat_desc != row)
          fail($sformatf("row %0d: beat descriptor at %h, expected %h", row_out, beat_desc.addr, row.addr));
        if (beat_first != (beat_in_row == 0) || beat_last != (beat_in_row == ROW_BEATS - 1))
          fail($sformatf("row %0d beat %0d: beat_first %b, beat_last %b", row_out, beat_in_row, beat_first,
                         beat_last));
        if (beat_in_row == ROW_BEATS - 1) begin
          row_out++;
          beat_in_row = 0;
        end else begin
          beat_in_row++;
        end
      end
      if (rd_error_valid) fail($sformatf("read error reported for context %0d", rd_error_ctx));
    end
  end

  initial begin
    // first job: every burst but ID 0's comes back, so ID 5 is complete and
    // waits for release when the core reset comes
    held_id = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    while (!(beats_taken[5] == ROW_BEATS && bursts.size() == 1) && cycle < 500) @(posedge clk);
    repeat (4) @(posedge clk);
    if (beats_taken[5] != ROW_BEATS || row_out != 0)
      fail($sformatf("first job: %0d beats of ID 5 taken, %0d rows out", beats_taken[5], row_out));
    $display("first job: IDs 1 to 5 complete and ID 0 outstanding at cycle %0d", cycle);

    // core reset of the minimum length
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);

    // second job: ID 5 is used again and its bursts come late, so its row may
    // leave only after them
    base <= SECOND_BASE;
    held_id = -1;
    late_id = 5;
    rst_n <= 1'b1;
    while (row_out < ROWS && cycle < 1000) @(posedge clk);
    repeat (20) @(posedge clk);
    if (row_out != ROWS) fail($sformatf("second job: %0d of %0d rows out", row_out, ROWS));
    if (bursts.size() != 0) fail($sformatf("second job: %0d bursts left outstanding", bursts.size()));
    if (errors == 0) begin
      $display("second job: %0d rows out by cycle %0d", row_out, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
