module rds_deep_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [4:0]   arid,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [4:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import rds_ref_pkg::*;
  import rds_tb_pkg::*;
  import rds_deep_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  class burst;
    logic [4:0] id;
    logic [39:0] address;
    int beats;
    int sent;
    longint ready_cycle;
    longint order;
    bit error;
    bit early_last;
    bit split_first;
    int kind;
  endclass

  typedef enum int {
    ID_UNUSED,
    ID_BUSY,
    ID_DONE
  } id_state_t;

  burst outstanding[$];
  burst stale[$];
  id_state_t id_state[DEEP_IDS];
  longint id_done_cycle[DEEP_IDS];
  burst current;
  bit current_stale;
  longint issued;
  int highest_offered;
  logic reset_before;
  logic previous_arvalid;
  logic previous_arready;
  logic [39:0] previous_araddr;
  logic [7:0] previous_arlen;
  logic [4:0] previous_arid;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
    current = null;
    current_stale = 0;
    issued = 0;
    id_state = '{default: ID_UNUSED};
    id_done_cycle = '{default: 0};
    highest_offered = -1;
    reset_before = 1'b0;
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

  function automatic bit job_started();
    for (int c = 0; c < CONTEXTS; c++)
      if (jobs[c] != null && core_cycle >= jobs[c].start_cycle)
        return 1;
    return 0;
  endfunction

  // a stale beat is legal only while its ID has no beat left to receive: before the ID's first burst
  // since the reset, or a few cycles after that burst's last beat. Once a job has started, the ID must
  // also be at least 8 places from the next in turn, since the fetch engine may take it for a burst
  // before the burst's AR reaches the pins.
  function automatic bit stale_allowed(int id);
    int distance;
    distance = (id - next_id + DEEP_IDS) % DEEP_IDS;
    case (id_state[id])
      ID_UNUSED: return (highest_offered < 0 && !job_started()) || distance >= 8;
      ID_DONE: return core_cycle >= id_done_cycle[id] + 4 && distance >= 8;
      default: return 0;
    endcase
  endfunction

  function automatic int pick_stale();
    int candidates[$];
    for (int i = 0; i < stale.size(); i++)
      if (stale_allowed(int'(stale[i].id)))
        candidates.push_back(i);
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic void mark_error(int c, int rows_before, burst entry);
    bench_job job;
    job = jobs[c];
    entry.kind = int'(error_next_kind);
    if (entry.kind == ERROR_RLAST_EARLY && entry.beats < 2)
      entry.kind = ERROR_RLAST_MISSING;
    error_kind_count[entry.kind]++;
    error_next_kind = error_kind_t'((int'(error_next_kind) + 1) % int'(ERROR_KINDS));
    error_job_context = -1;
    error_id[c] = -1;
    error_ids_seen[entry.id] = 1'b1;
    if (!job.read_error) begin
      job.read_error = 1;
      job.error_row = rows_before;
    end
  endfunction

  function automatic void accept_burst();
    burst entry;
    longint end_address;
    int c;
    int rows_before;
    bench_job job;
    entry = new();
    entry.id = arid;
    entry.address = araddr;
    entry.beats = int'(arlen) + 1;
    entry.sent = 0;
    entry.ready_cycle = core_cycle + longint'($urandom_range(latency_max, latency_min));
    entry.order = issued++;
    entry.kind = -1;
    entry.split_first = 0;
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
    if (outstanding.size() >= DEEP_IDS)
      fail($sformatf("burst at %h: already %0d bursts outstanding", araddr, outstanding.size()));
    foreach (outstanding[i])
      if (outstanding[i].id == arid)
        fail($sformatf("burst at %h uses ID %0d, which is still outstanding", araddr, arid));
    deep_burst_issued(int'(arid), entry.beats, outstanding.size() + 1);
    ring_burst_seen(araddr, arlen);

    c = context_of_address(araddr);
    rows_before = c >= 0 ? jobs[c].rows_fetched : 0;
    entry.error = burst_issued(araddr, arlen);
    entry.early_last = entry.error && error_by_rlast && entry.beats > 1;
    if (entry.early_last)
      entry.error = 0;
    if (c >= 0) begin
      job = jobs[c];
      // the first burst of a split row leaves the job waiting for the row's second part
      if (job.fetch_part == 1) begin
        entry.split_first = 1;
        if (error_split_context == c) begin
          error_split_context = -1;
          mark_error(c, rows_before, entry);
        end
        if (arid == 5'(DEEP_IDS - 1))
          split_wraps++;
      end
      if (error_job_context == c || error_id[c] == int'(arid))
        mark_error(c, rows_before, entry);
    end
    bursts_accepted++;
    outstanding.push_back(entry);
    if (outstanding.size() == DEEP_IDS) begin
      int splits;
      splits = 0;
      foreach (outstanding[i])
        splits += int'(outstanding[i].split_first);
      if (splits >= 8)
        full_with_splits++;
    end
  endfunction

  function automatic logic [1:0] beat_response(burst entry);
    case (entry.kind)
      ERROR_SLVERR_FIRST: return entry.sent == 0 ? SLVERR : OKAY;
      ERROR_DECERR_LAST: return entry.sent == entry.beats - 1 ? DECERR : OKAY;
      ERROR_EVERY_BEAT: return entry.sent % 2 == 0 ? SLVERR : DECERR;
      ERROR_DECERR_MIDDLE: return entry.sent == entry.beats / 2 ? DECERR : OKAY;
      default: return (entry.error && entry.sent == entry.beats / 2) ? SLVERR : OKAY;
    endcase
  endfunction

  function automatic logic beat_last(burst entry);
    case (entry.kind)
      ERROR_RLAST_EARLY: return entry.sent == entry.beats - 2;
      ERROR_RLAST_MISSING: return 1'b0;
      default: return entry.sent == entry.beats - (entry.early_last ? 2 : 1);
    endcase
  endfunction

  function automatic void burst_finished(burst entry);
    bit older_waiting;
    older_waiting = 0;
    foreach (outstanding[i])
      if (outstanding[i] == entry) begin
        outstanding.delete(i);
        break;
      end
    foreach (outstanding[i])
      if (outstanding[i].order < entry.order)
        older_waiting = 1;
    id_state[entry.id] = ID_DONE;
    id_done_cycle[entry.id] = core_cycle;
    if (older_waiting)
      out_of_order_bursts++;
  endfunction

  function automatic bit another_open(burst entry);
    foreach (outstanding[i])
      if (outstanding[i] != entry && outstanding[i].sent > 0)
        return 1;
    return 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // the fabric shares the core reset, so every outstanding burst is dropped; with stale returns
      // on, the bursts are kept back and their beats offered after the release instead
      if (!reset_before) begin
        if (outstanding.size() == DEEP_IDS)
          resets_at_full++;
        stale.delete();
        if (stale_returns)
          foreach (outstanding[i])
            stale.push_back(outstanding[i]);
        stale_bursts_held += stale.size();
      end
      outstanding.delete();
      current = null;
      highest_offered = -1;
      id_state = '{default: ID_UNUSED};
      deep_core_reset();
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      previous_arvalid <= 1'b0;
    end else begin
      // address channel
      if (previous_arvalid && !previous_arready)
        if (!arvalid || araddr != previous_araddr || arlen != previous_arlen || arid != previous_arid)
          fail("mem_ar request changed or withdrawn before mem_arready");
      if (arvalid && int'(arid) > highest_offered)
        highest_offered = int'(arid);
      if (arvalid)
        id_state[arid] = ID_BUSY;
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
        if (rresp != OKAY && !current_stale)
          error_beats++;
        current.sent++;
        if (current_stale) begin
          stale_beats_sent++;
          if (id_state[current.id] == ID_DONE)
            stale_beats_after_done++;
          if (current.sent == current.beats)
            foreach (stale[i])
              if (stale[i] == current) begin
                stale.delete(i);
                break;
              end
        end else if (current.sent == current.beats) begin
          burst_finished(current);
        end
        current = null;
      end
      if (!(rvalid && !rready)) begin
        int index;
        int stale_index;
        index = ($urandom_range(99) < rvalid_gap_percent) ? -1 : pick_ready();
        stale_index = pick_stale();
        if (stale_index >= 0 && (index < 0 || $urandom_range(1) == 0)) begin
          current = stale[stale_index];
          current_stale = 1;
          rvalid <= 1'b1;
          rid <= current.id;
          rdata <= ~memory_beat(current.address + 40'(32 * current.sent));
          rlast <= $urandom_range(3) == 0;
          rresp <= 2'($urandom_range(3));
        end else if (index < 0) begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end else begin
          current = outstanding[index];
          current_stale = 0;
              if (current.sent == 0 && another_open(current))
            interleaved_bursts++;
          rvalid <= 1'b1;
          rid <= current.id;
          rdata <= memory_beat(current.address + 40'(32 * current.sent));
          rlast <= beat_last(current);
          rresp <= beat_response(current);
        end
      end
    end
    in_flight = outstanding.size();
    reset_before <= !rst_n;
  end

endmodule
