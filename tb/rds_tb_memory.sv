module rds_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arid,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import rds_ref_pkg::*;
  import rds_tb_pkg::*;

  class burst;
    logic [3:0] id;
    logic [39:0] address;
    int beats;
    int sent;
    longint ready_cycle;
    bit error;
    bit early_last;
  endclass

  burst outstanding[$];
  burst current;
  bit reset_seen;
  logic previous_arvalid;
  logic previous_arready;
  logic [39:0] previous_araddr;
  logic [7:0] previous_arlen;
  logic [3:0] previous_arid;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
    current = null;
    reset_seen = 1'b0;
    previous_arvalid = 1'b0;
    previous_arready = 1'b0;
    previous_araddr = '0;
    previous_arlen = '0;
    previous_arid = '0;
  end

  function automatic int pick_ready();
    int candidates[$];
    for (int i = 0; i < outstanding.size(); i++)
      if (outstanding[i].ready_cycle <= core_cycle)
        candidates.push_back(i);
    if (candidates.size() == 0)
      return -1;
    if (!interleave)
      return candidates[0];
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic void accept_burst();
    burst entry;
    longint end_address;
    entry = new();
    entry.id = arid;
    entry.address = araddr;
    entry.beats = int'(arlen) + 1;
    entry.sent = 0;
    entry.ready_cycle = core_cycle + longint'($urandom_range(latency_max, latency_min));
    end_address = longint'(araddr) + 32 * longint'(entry.beats);
    if (arsize != 3'd5)
      fail($sformatf("burst at %h: arsize %0d, expected 5", araddr, arsize));
    if (arburst != 2'b01)
      fail($sformatf("burst at %h: arburst %b, expected INCR", araddr, arburst));
    if (araddr[4:0] != 0)
      fail($sformatf("burst at %h is not aligned to 32 bytes", araddr));
    if (arlen > 8'd15)
      fail($sformatf("burst at %h: arlen %0d over 15", araddr, arlen));
    if ((longint'(araddr) >> 12) != ((end_address - 1) >> 12))
      fail($sformatf("burst at %h of %0d beats crosses 4 KB", araddr, entry.beats));
    if (outstanding.size() >= MAX_OUTSTANDING)
      fail($sformatf("burst at %h: already %0d bursts outstanding", araddr, outstanding.size()));
    foreach (outstanding[i])
      if (outstanding[i].id == arid)
        fail($sformatf("burst at %h uses ID %0d, which is still outstanding", araddr, arid));
    ring_burst_seen(araddr, arlen);
    entry.error = burst_issued(araddr, arlen);
    entry.early_last = entry.error && error_by_rlast && entry.beats > 1;
    if (entry.early_last)
      entry.error = 0;
    bursts_accepted++;
    outstanding.push_back(entry);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // the fabric shares the core reset, so every outstanding burst is dropped
      outstanding.delete();
      current = null;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      previous_arvalid <= 1'b0;
      reset_seen <= 1'b1;
    end else begin
      // address channel
      if (previous_arvalid && !previous_arready)
        if (!arvalid || araddr != previous_araddr || arlen != previous_arlen || arid != previous_arid)
          fail("mem_ar request changed or withdrawn before mem_arready");
      if (arvalid && arready)
        accept_burst();
      previous_arvalid <= arvalid;
      previous_arready <= arready;
      previous_araddr <= araddr;
      previous_arlen <= arlen;
      previous_arid <= arid;
      arready <= ($urandom_range(99) < arready_percent);

      // read data channel
      if (rvalid && rready) begin
        current.sent++;
        if (current.sent == current.beats) begin
          foreach (outstanding[i])
            if (outstanding[i] == current) begin
              outstanding.delete(i);
              break;
            end
        end
        current = null;
      end
      if (!(rvalid && !rready)) begin
        int index;
        index = ($urandom_range(99) < rvalid_gap_percent) ? -1 : pick_ready();
        if (index < 0) begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end else begin
          current = outstanding[index];
          rvalid <= 1'b1;
          rid <= current.id;
          rdata <= memory_beat(current.address + 40'(32 * current.sent));
          rlast <= current.sent == current.beats - (current.early_last ? 2 : 1);
          rresp <= (current.error && current.sent == current.beats / 2) ? 2'b10 : 2'b00;
        end
      end
    end
  end

endmodule
