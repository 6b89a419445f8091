package rds_tb_pkg;

  import rds_pkg::*;
  import rds_ref_pkg::*;

  localparam int CONTEXTS = DEFAULT_CONTEXTS;
  localparam int MAX_OUTSTANDING = 16;
  localparam real CAM_PERIOD_NS = 1.876;

  // margin after which a live segment is taken as committed in the output stage
  localparam int LIVE_COMMIT_CYCLES = 16;

  // cmd_tready timing with cmd_rsp_tready high: cycles from a START to the next word taken, and
  // the longest run of cmd_tready low, with and without a START waiting for the ring checks
  localparam int START_REFUSED_CYCLES = 8;
  localparam int START_BUSY_CYCLES = 6;
  localparam int START_ACCEPTED_CYCLES = 86;
  localparam int START_RING_RULE_CYCLES = 87;
  localparam int COMMAND_STALL_LIMIT = 86;
  localparam int COMMAND_STALL_PLAIN_LIMIT = 16;

  // an accepted job starts, and loads its deadline, this many cycles later than in release 1.0
  localparam int CHECK_CYCLES = START_ACCEPTED_CYCLES - 7;

  longint core_cycle;
  real core_period_ns;
  int errors;
  event core_tick;
  event cam_tick;

  // stimulus shared with the bench top
  logic core_reset_n;
  logic cam_reset_n;
  bit isp_stall;
  bit response_stall;
  int response_ready_percent;
  logic irq_level;
  bit isp_in_packet;
  int isp_packet_tid;
  longint core_released_cycle;

  typedef struct packed {
    logic [63:0] word;
    logic last;
  } command_t;

  command_t command_queue[$];
  int commands_sent;
  bit offer_during_reset;
  logic [63:0] offer_word;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", core_cycle, message);
  endfunction

  // what a run has checked
  int tile_beats_checked;
  int live_beats_checked;
  int bursts_checked;
  int split_rows;
  int response_count[8];
  int live_first_checks;
  int alternation_checks;

  // fabric settings
  int latency_min;
  int latency_max;
  int arready_percent;
  int rvalid_gap_percent;
  bit interleave;
  int error_context;
  bit error_by_rlast;
  int bursts_accepted;

  // ISP settings
  int isp_ready_percent;

  // jobs

  class bench_job extends tile_job;
    longint start_cycle;
    logic [TIME_WIDTH-1:0] deadline;
    bit aborting;
    int abort_min_tiles;
    int abort_max_tiles;
    bit read_error;
    int error_row;
    bit miss_seen;
    int rows_fetched;
    int rows_sent;
    int overtaken;
    longint tile_first_cycle[$];
    longint tile_end_cycle[$];
    longint last_row_cycle;

    function new(int context_id, job_config_t cfg, longint cycle);
      super.new(context_id, cfg);
      start_cycle = cycle + CHECK_CYCLES;
      deadline = TIME_WIDTH'(start_cycle) + TIME_WIDTH'(cfg.budget);
      aborting = 0;
      read_error = 0;
      error_row = -1;
      miss_seen = 0;
      rows_fetched = 0;
      rows_sent = 0;
      overtaken = 0;
      last_row_cycle = start_cycle;
    endfunction

    function int tiles_done();
      return tile_end_cycle.size();
    endfunction

    // tiles whose tile end left before the cycle
    function int tiles_done_before(longint cycle);
      int count;
      count = 0;
      foreach (tile_end_cycle[i])
        if (tile_end_cycle[i] < cycle)
          count++;
      return count;
    endfunction

    function int largest_tile_interval(int from_tile);
      longint largest;
      largest = 0;
      for (int k = from_tile; k + 1 < tile_first_cycle.size(); k++)
        if (tile_first_cycle[k + 1] - tile_first_cycle[k] > largest)
          largest = tile_first_cycle[k + 1] - tile_first_cycle[k];
      return int'(largest);
    endfunction
  endclass

  bench_job jobs[CONTEXTS];
  logic [6:0][47:0] registers[CONTEXTS];
  logic [2:0] last_flags[CONTEXTS];
  int last_tiles[CONTEXTS];
  int jobs_ended;

  // context of each issued row, in issue order
  int row_order[$];
  bit trace_rows;
  int rows_issued;

  // rows already granted when a job with an earlier deadline starts still go out first, and the
  // scheduler's queue, the fetch engine's input and the walker's first row allow this many
  localparam int DEADLINE_SLACK_ROWS = 5;
  bit deadline_check;

  // responses

  class expected_response;
    logic [63:0] value;
    logic [63:0] mask;
    int tiles_low;
    int tiles_high;
    longint sent_cycle;
    int context_id;
    bit is_status;
    bench_job job;
    // a WRITE that raced a job end may have been taken instead of refused
    bit optional;
    logic [63:0] write;
  endclass

  expected_response command_responses[$];
  bit job_end_race;
  int responses_seen;
  longint irq_clear_cycle;
  bit irq_cleared_ever;

  // live inputs

  typedef struct packed {
    logic [63:0] data;
    logic user;
    logic last;
  } live_word_t;

  class live_channel;
    int stream;
    live_model model;
    live_word_t plan[$];
    int gap_percent;
    int errors_seen;
    int words_accepted;
    int words_sent;
    int beats_seen;
    isp_beat_t old_beats[$];
    bit old_open;
    int old_extra;
    bit mid_segment;
    longint last_beat_cycle;
    longint last_reset_cycle;
    int frame_number;
    real last_beat_ns;
    longint recent_pops[$];
    longint blocked_cycle;
    int handshakes_timed;

    function new(int stream);
      this.stream = stream;
      model = new(stream);
      gap_percent = 0;
      errors_seen = 0;
      words_accepted = 0;
      words_sent = 0;
      beats_seen = 0;
      old_open = 0;
      old_extra = 0;
      mid_segment = 0;
      last_beat_cycle = 0;
      last_reset_cycle = 0;
      frame_number = 0;
      last_beat_ns = 0.0;
      blocked_cycle = 0;
      handshakes_timed = 0;
    endfunction

    function int beats_waiting();
      return model.beats.size() + (old_open ? old_beats.size() : 0);
    endfunction

    // a segment that the output stage must hold by now
    function bit surely_pending(longint cycle);
      int index;
      if (old_open || mid_segment)
        return 0;
      if (cycle - last_reset_cycle < 64 || cycle - last_beat_cycle < LIVE_COMMIT_CYCLES)
        return 0;
      index = model.segment_end();
      if (index < 0)
        return 0;
      return model.ready_cycle[index] + LIVE_COMMIT_CYCLES <= cycle;
    endfunction

    // cam reset alone: a segment started on the port is finished, and whole segments already
    // committed may follow in any number
    function void cam_reset(longint cycle);
      old_beats = model.beats;
      old_open = old_beats.size() > 0;
      old_extra = old_beats.size();
      model.restart();
      last_reset_cycle = cycle;
    endfunction

    // core reset: the segment in flight is dropped
    function void core_reset(longint cycle);
      old_beats.delete();
      old_open = 0;
      mid_segment = 0;
      model.restart();
      last_reset_cycle = cycle;
      recent_pops.delete();
    endfunction

    // the output stage holds three beats, so the stream's last beat reached it no earlier than
    // the pop of the fourth last, and with the port free since then it left at most three
    // cycles later
    function bit last_beat_timed();
      return recent_pops.size() == 4 && blocked_cycle < recent_pops[0];
    endfunction

    function void beat_left(longint cycle);
      last_beat_cycle = cycle;
      last_beat_ns = $realtime;
      recent_pops.push_back(cycle);
      if (recent_pops.size() > 4)
        void'(recent_pops.pop_front());
    endfunction

    function void check_beat(isp_beat_t beat, longint cycle);
      isp_beat_t expected;
      beats_seen++;
      live_beats_checked++;
      if (old_open) begin
        if (mid_segment || (old_extra > 0 && old_beats.size() > 0 && beat == old_beats[0])) begin
          if (!mid_segment)
            old_extra--;
          expected = old_beats.pop_front();
          if (beat != expected)
            fail($sformatf("live%0d beat after cam reset: expected data %h user %b last %b, seen data %h user %b last %b",
                           stream, expected.data, expected.user, expected.last, beat.data, beat.user, beat.last));
          if (old_beats.size() == 0 && beat.last)
            old_open = 0;
          mid_segment = !beat.last;
          beat_left(cycle);
          return;
        end
        old_open = 0;
        old_beats.delete();
      end
      if (model.beats.size() == 0) begin
        fail($sformatf("live%0d beat with none expected: data %h user %b last %b", stream, beat.data, beat.user, beat.last));
        return;
      end
      expected = model.beats.pop_front();
      void'(model.ready_cycle.pop_front());
      if (beat != expected)
        fail($sformatf("live%0d beat: expected data %h user %b last %b, seen data %h user %b last %b",
                       stream, expected.data, expected.user, expected.last, beat.data, beat.user, beat.last));
      mid_segment = !beat.last;
      beat_left(cycle);
    endfunction
  endclass

  live_channel live[2];

  // ring of each START taken, held until its refusal or JOB_END
  bit ring_armed[CONTEXTS];
  logic [39:0] ring_low[CONTEXTS];
  logic [40:0] ring_high[CONTEXTS];
  int ring_bursts_checked;
  int ring_faults;

  function automatic void arm_ring(int c, job_config_t cfg);
    ring_armed[c] = 1;
    ring_low[c] = cfg.ring_base;
    ring_high[c] = {1'b0, cfg.ring_base} + {1'b0, cfg.ring_size};
  endfunction

  function automatic void ring_burst_seen(logic [39:0] address, logic [7:0] length);
    logic [40:0] finish;
    finish = {1'b0, address} + 41'(32 * (int'(length) + 1));
    ring_bursts_checked++;
    for (int c = 0; c < CONTEXTS; c++)
      if (ring_armed[c] && address >= ring_low[c] && finish <= ring_high[c])
        return;
    ring_faults++;
    fail($sformatf("ar_in_ring: burst %h to %h is not inside the ring of any started job", address, finish));
  endfunction

  // set for the fault case, where START takes jobs that break the ring rules as release 1.0 did
  bit ring_rules_unchecked;

  // START timing
  string start_kind;
  bit start_timing_check;
  int start_cycles_low[string];
  int start_cycles_high[string];
  int command_stall_largest;

  // refusals by the ring checks, which need a division, are answered later than the others
  function automatic string kind_of_start(job_config_t cfg, logic [3:0] reason);
    longint ring_end;
    if (reason == 0)
      return "accepted";
    if (reason != WHY_RING)
      return "refused";
    ring_end = longint'(cfg.ring_base) + longint'(cfg.ring_size);
    if (cfg.ring_size == 0 || cfg.frame_addr < cfg.ring_base || longint'(cfg.frame_addr) >= ring_end)
      return "refused";
    if (ring_end > 64'h100_0000_0000)
      return "refused";
    return "ring_rule";
  endfunction

  function automatic int start_cycles_stated(string kind);
    case (kind)
      "accepted": return START_ACCEPTED_CYCLES;
      "ring_rule": return START_RING_RULE_CYCLES;
      "busy": return START_BUSY_CYCLES;
      default: return START_REFUSED_CYCLES;
    endcase
  endfunction

  function automatic void start_answered(string kind, int cycles);
    if (!start_cycles_low.exists(kind) || cycles < start_cycles_low[kind])
      start_cycles_low[kind] = cycles;
    if (!start_cycles_high.exists(kind) || cycles > start_cycles_high[kind])
      start_cycles_high[kind] = cycles;
    if (start_timing_check && cycles != start_cycles_stated(kind))
      fail($sformatf("START %s: next word taken after %0d cycles, expected %0d", kind, cycles, start_cycles_stated(kind)));
  endfunction

  // figures
  int live_latency_largest;
  int live_latency_count;
  bit measure_live_latency;

  function automatic void print_summary();
    $display("checked: %0d tile beats, %0d live beats, %0d bursts (%0d rows split at 4 KB), %0d jobs ended",
             tile_beats_checked, live_beats_checked, bursts_checked, split_rows, jobs_ended);
    $display("responses: %0d JOB_END, %0d REFUSED, %0d DEADLINE_MISS, %0d STATUS, %0d LIVE_ERROR",
             response_count[1], response_count[2], response_count[3], response_count[4], response_count[5]);
    $display("packet boundaries with a live segment waiting: %0d, with both waiting: %0d", live_first_checks,
             alternation_checks);
    $display("bursts checked against their ring: %0d, outside: %0d", ring_bursts_checked, ring_faults);
  endfunction

  function automatic void bench_reset_state();
    core_cycle = 0;
    errors = 0;
    latency_min = 100;
    latency_max = 180;
    arready_percent = 100;
    rvalid_gap_percent = 0;
    interleave = 1;
    error_context = -1;
    error_by_rlast = 0;
    bursts_accepted = 0;
    isp_ready_percent = 100;
    core_reset_n = 1'b0;
    cam_reset_n = 1'b0;
    isp_stall = 0;
    response_stall = 0;
    response_ready_percent = 100;
    irq_level = 1'b0;
    isp_in_packet = 0;
    isp_packet_tid = 0;
    core_released_cycle = 0;
    commands_sent = 0;
    offer_during_reset = 0;
    offer_word = '0;
    jobs_ended = 0;
    rows_issued = 0;
    deadline_check = 0;
    responses_seen = 0;
    job_end_race = 0;
    irq_clear_cycle = 0;
    irq_cleared_ever = 0;
    tile_beats_checked = 0;
    live_beats_checked = 0;
    bursts_checked = 0;
    split_rows = 0;
    response_count = '{default: 0};
    live_first_checks = 0;
    alternation_checks = 0;
    live_latency_largest = 0;
    live_latency_count = 0;
    measure_live_latency = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      jobs[c] = null;
      registers[c] = '0;
      last_flags[c] = '0;
      last_tiles[c] = 0;
    end
    for (int s = 0; s < 2; s++)
      live[s] = new(s);
    ring_armed = '{default: 0};
    ring_rules_unchecked = 0;
    ring_bursts_checked = 0;
    ring_faults = 0;
    start_kind = "";
    start_timing_check = 0;
    command_stall_largest = 0;
  endfunction

  // core reset: jobs, responses and fetches are gone
  function automatic void core_reset_state(longint cycle);
    for (int c = 0; c < CONTEXTS; c++) begin
      jobs[c] = null;
      registers[c] = '0;
      last_flags[c] = '0;
      last_tiles[c] = 0;
    end
    row_order.delete();
    command_responses.delete();
    // words not yet taken are lost with the reset
    commands_sent += command_queue.size();
    command_queue.delete();
    deadline_check = 0;
    error_context = -1;
    ring_armed = '{default: 0};
    for (int s = 0; s < 2; s++)
      live[s].core_reset(cycle);
  endfunction

  function automatic int context_of_address(logic [39:0] address);
    for (int c = 0; c < CONTEXTS; c++)
      if (jobs[c] != null)
        if (address >= jobs[c].cfg.ring_base && {1'b0, address} < {1'b0, jobs[c].cfg.ring_base} + {1'b0, jobs[c].cfg.ring_size})
          return c;
    return -1;
  endfunction

  // the fabric accepted a burst
  function automatic bit burst_issued(logic [39:0] address, logic [7:0] length);
    int c;
    logic [39:0] expected_address;
    int expected_beats;
    bit row_last;
    bench_job job;
    bit marked;
    c = context_of_address(address);
    if (c < 0) begin
      fail($sformatf("burst at %h is outside the ring of every running job", address));
      return 0;
    end
    job = jobs[c];
    if (job.fetch_done()) begin
      fail($sformatf("context %0d: burst at %h after the job's last row", c, address));
      return 0;
    end
    job.expected_burst(expected_address, expected_beats, row_last);
    bursts_checked++;
    if (job.fetch_part == 1)
      split_rows++;
    if (address != expected_address || int'(length) + 1 != expected_beats)
      fail($sformatf("context %0d tile %0d row %0d: expected burst %h of %0d beats, seen %h of %0d beats",
                     c, job.fetch_tile, job.fetch_row, expected_address, expected_beats, address, int'(length) + 1));
    marked = 0;
    if (error_context == c) begin
      marked = 1;
      error_context = -1;
      job.read_error = 1;
      job.error_row = job.rows_fetched;
    end
    if (row_last) begin
      if (deadline_check)
        for (int other = 0; other < CONTEXTS; other++)
          if (other != c && jobs[other] != null && core_cycle >= jobs[other].start_cycle)
            if (!jobs[other].aborting && !jobs[other].fetch_done() && deadline_earlier(jobs[other].deadline, job.deadline)) begin
              jobs[other].overtaken++;
              if (jobs[other].overtaken == DEADLINE_SLACK_ROWS + 1)
                fail($sformatf("%0d rows of context %0d issued while context %0d with an earlier deadline had %0d rows left",
                               jobs[other].overtaken, c, other, jobs[other].tiles * ROWS_PER_TILE - jobs[other].rows_fetched));
            end
      if (trace_rows)
        $display("cycle %0d: row %0d of context %0d issued, deadline %0d", core_cycle, job.rows_fetched, c, job.deadline);
      row_order.push_back(c);
      rows_issued++;
      job.rows_fetched++;
    end
    job.advance_fetch(row_last);
    return marked;
  endfunction

  // commands

  function automatic void expect_refusal(logic [63:0] word, logic [3:0] reason, longint cycle);
    expected_response entry;
    entry = new();
    entry.value = response_word(RSP_REFUSED, word[59:56], {4'd0, reason}, word[63:60], 32'd0);
    entry.mask = '1;
    entry.sent_cycle = cycle;
    entry.context_id = int'(word[59:56]);
    entry.is_status = 0;
    entry.job = null;
    entry.optional = 0;
    entry.write = '0;
    command_responses.push_back(entry);
  endfunction

  function automatic void expect_status(int c, longint cycle);
    expected_response entry;
    bench_job job;
    logic [7:0] flags;
    logic [7:0] flags_mask;
    entry = new();
    job = jobs[c];
    flags_mask = 8'hff;
    if (job == null) begin
      flags = {5'd0, last_flags[c]};
      entry.value = response_word(RSP_STATUS, 4'(c), flags, 4'd0, 32'd0);
      entry.tiles_low = last_tiles[c];
      entry.tiles_high = last_tiles[c];
    end else begin
      flags = {5'd0, job.miss_seen, job.read_error, job.aborting};
      if (job.read_error && job.rows_sent <= job.error_row)
        flags_mask[1] = 0;
      if (!job.miss_seen && cycle - job.start_cycle >= longint'(job.cfg.budget) - 4)
        flags_mask[2] = 0;
      entry.value = response_word(RSP_STATUS, 4'(c), flags, job.aborting ? 4'd2 : 4'd1, 32'd0);
      entry.tiles_low = job.tiles_done_before(cycle - 4);
      entry.tiles_high = -1;
    end
    entry.mask = {8'hff, flags_mask, 48'hffff_0000_0000};
    entry.sent_cycle = cycle;
    entry.context_id = c;
    entry.is_status = 1;
    entry.job = job;
    entry.optional = 0;
    entry.write = '0;
    command_responses.push_back(entry);
  endfunction

  function automatic void command_sent(logic [63:0] word, longint cycle);
    logic [3:0] opcode;
    int c;
    logic [7:0] number;
    logic [3:0] reason;
    job_config_t cfg;
    bench_job job;
    opcode = word[63:60];
    c = int'(word[59:56]);
    number = word[55:48];
    if (opcode == OP_IRQ_CLEAR) begin
      irq_clear_cycle = cycle;
      irq_cleared_ever = 1;
      return;
    end
    if (!(opcode inside {OP_WRITE, OP_START, OP_ABORT, OP_STATUS})) begin
      expect_refusal(word, WHY_BAD_OPCODE, cycle);
      return;
    end
    if (c >= CONTEXTS) begin
      expect_refusal(word, WHY_BAD_CONTEXT, cycle);
      return;
    end
    case (opcode)
      OP_WRITE: begin
        if (number > REG_BUDGET)
          expect_refusal(word, WHY_BAD_REGISTER, cycle);
        else if (jobs[c] != null && job_end_race) begin
          expect_refusal(word, WHY_BUSY, cycle);
          command_responses[$].optional = 1;
          command_responses[$].write = word;
        end else if (jobs[c] != null)
          expect_refusal(word, WHY_BUSY, cycle);
        else
          registers[c][number] = word[47:0] & register_mask(number);
      end
      OP_START: begin
        if (jobs[c] != null) begin
          start_kind = "busy";
          expect_refusal(word, WHY_BUSY, cycle);
        end else begin
          cfg = config_from_registers(registers[c]);
          reason = start_refusal(cfg);
          start_kind = kind_of_start(cfg, reason);
          if (ring_rules_unchecked && start_kind == "ring_rule") begin
            reason = 0;
            start_kind = "accepted";
          end
          arm_ring(c, cfg);
          if (reason != 0) begin
            expect_refusal(word, reason, cycle);
          end else begin
            job = new(c, cfg, cycle);
            if (trace_rows)
              $display("cycle %0d: context %0d started with a budget of %0d", cycle, c, cfg.budget);
            jobs[c] = job;
          end
        end
      end
      OP_ABORT: begin
        job = jobs[c];
        if (job == null) begin
          expect_refusal(word, WHY_IDLE, cycle);
        end else if (!job.aborting) begin
          job.aborting = 1;
          // the tile of the last issued row must finish; the walker leads the fetch by a few rows
          job.abort_min_tiles = (job.rows_fetched + ROWS_PER_TILE - 1) / ROWS_PER_TILE;
          job.abort_max_tiles = (job.rows_fetched + 4 + ROWS_PER_TILE - 1) / ROWS_PER_TILE;
          if (job.abort_max_tiles > job.tiles)
            job.abort_max_tiles = job.tiles;
        end
      end
      default:
        expect_status(c, cycle);
    endcase
  endfunction

  // a racing WRITE with no refusal was taken by the context
  function automatic void take_optional_write(expected_response entry);
    logic [7:0] number;
    number = entry.write[55:48];
    registers[entry.context_id][number] = entry.write[47:0] & register_mask(number);
  endfunction

  function automatic void settle_optional_refusals();
    while (command_responses.size() > 0 && command_responses[0].optional)
      take_optional_write(command_responses.pop_front());
  endfunction

  // response arrivals

  function automatic void check_job_end(logic [63:0] word, longint cycle);
    int c;
    bench_job job;
    logic [2:0] flags;
    int tiles;
    bit late;
    bit early;
    c = int'(word[59:56]);
    flags = word[50:48];
    tiles = int'(word[31:0]);
    if (c >= CONTEXTS || jobs[c] == null) begin
      fail($sformatf("JOB_END %h for context %0d, which has no job", word, c));
      return;
    end
    job = jobs[c];
    if (word[55:51] != 0 || word[47:32] != 0)
      fail($sformatf("JOB_END %h: reserved fields not zero", word));
    if (job.rows_sent != job.rows_fetched || job.output_beat != 0 || job.output_row != 0)
      fail($sformatf("context %0d: JOB_END before every issued row left (issued %0d, sent %0d, beat %0d of row %0d)",
                     c, job.rows_fetched, job.rows_sent, job.output_beat, job.output_row));
    if (flags[0] != job.aborting)
      fail($sformatf("context %0d: JOB_END aborted flag %0d, expected %0d", c, flags[0], job.aborting));
    if (flags[1] != job.read_error)
      fail($sformatf("context %0d: JOB_END read error flag %0d, expected %0d", c, flags[1], job.read_error));
    if (flags[2] != job.miss_seen)
      fail($sformatf("context %0d: JOB_END missed flag %0d, DEADLINE_MISS %0s", c, flags[2], job.miss_seen ? "seen" : "not seen"));
    late = job.last_row_cycle > job.start_cycle + longint'(job.cfg.budget) + 24;
    early = job.last_row_cycle + 16 < job.start_cycle + longint'(job.cfg.budget);
    if (late && !flags[2])
      fail($sformatf("context %0d: job ended %0d cycles after its deadline without a miss", c,
                     job.last_row_cycle - job.start_cycle - longint'(job.cfg.budget)));
    if (early && flags[2])
      fail($sformatf("context %0d: job ended before its deadline but was reported missed", c));
    if (tiles != job.tiles_done())
      fail($sformatf("context %0d: JOB_END reports %0d tiles, %0d tile ends were sent", c, tiles, job.tiles_done()));
    if (job.aborting) begin
      if (job.tiles_done() < job.abort_min_tiles || job.tiles_done() > job.abort_max_tiles)
        fail($sformatf("context %0d: aborted job sent %0d tiles, expected %0d to %0d", c, job.tiles_done(),
                       job.abort_min_tiles, job.abort_max_tiles));
    end else if (job.tiles_done() != job.tiles) begin
      fail($sformatf("context %0d: JOB_END after %0d of %0d tiles", c, job.tiles_done(), job.tiles));
    end
    last_flags[c] = flags;
    last_tiles[c] = tiles;
    jobs[c] = null;
    ring_armed[c] = 0;
    jobs_ended++;
  endfunction

  function automatic void response_seen(logic [63:0] word, logic last, longint cycle);
    expected_response entry;
    int c;
    bench_job job;
    responses_seen++;
    response_count[word[62:60]]++;
    c = int'(word[59:56]);
    if (!last)
      fail($sformatf("response %h without cmd_rsp_tlast", word));
    case (word[63:60])
      RSP_JOB_END:
        check_job_end(word, cycle);
      RSP_DEADLINE_MISS: begin
        if (c >= CONTEXTS || jobs[c] == null) begin
          fail($sformatf("DEADLINE_MISS %h for a context with no job", word));
        end else begin
          job = jobs[c];
          if (word[55:0] != 0)
            fail($sformatf("DEADLINE_MISS %h: fields not zero", word));
          if (job.miss_seen)
            fail($sformatf("context %0d: second DEADLINE_MISS for one job", c));
          if (cycle <= job.start_cycle + longint'(job.cfg.budget))
            fail($sformatf("context %0d: DEADLINE_MISS %0d cycles after START with a budget of %0d", c,
                           cycle - job.start_cycle, job.cfg.budget));
          job.miss_seen = 1;
        end
      end
      RSP_LIVE_ERROR: begin
        if (c > 1 || word[55:48] != 8'd1 || word[47:0] != 0) begin
          fail($sformatf("LIVE_ERROR %h malformed", word));
        end else begin
          live[c].errors_seen++;
          if (live[c].errors_seen > live[c].model.odd_lines)
            fail($sformatf("live%0d: LIVE_ERROR number %0d, only %0d odd lines were sent", c, live[c].errors_seen,
                           live[c].model.odd_lines));
        end
      end
      RSP_REFUSED, RSP_STATUS: begin
        if (word[63:60] == RSP_REFUSED && word[47:44] == OP_START && word[55:48] != 8'(WHY_BUSY) && c < CONTEXTS)
          ring_armed[c] = 0;
        while (command_responses.size() > 0 && command_responses[0].optional
               && (word & command_responses[0].mask) != (command_responses[0].value & command_responses[0].mask))
          take_optional_write(command_responses.pop_front());
        if (command_responses.size() == 0) begin
          fail($sformatf("response %h with no command waiting for one", word));
        end else begin
          entry = command_responses.pop_front();
          if ((word & entry.mask) != (entry.value & entry.mask))
            fail($sformatf("command response: expected %h (mask %h), seen %h", entry.value, entry.mask, word));
          if (entry.is_status) begin
            // a running job's count lies between the tiles sent before the command and those sent by now
            if (entry.job != null)
              entry.tiles_high = entry.job.tiles_done();
            if (int'(word[31:0]) < entry.tiles_low || int'(word[31:0]) > entry.tiles_high)
              fail($sformatf("STATUS of context %0d reports %0d tiles, expected %0d to %0d", entry.context_id,
                             word[31:0], entry.tiles_low, entry.tiles_high));
          end
        end
      end
      default:
        fail($sformatf("response %h of unknown type", word));
    endcase
  endfunction

  // ISP tile beats

  function automatic void tile_beat_seen(int c, isp_beat_t beat, longint cycle);
    bench_job job;
    isp_beat_t expected;
    job = jobs[c];
    if (job == null || job.output_done()) begin
      fail($sformatf("ISP beat of context %0d with no beat expected: data %h user %b last %b", c, beat.data, beat.user, beat.last));
      return;
    end
    if (job.rows_sent >= job.rows_fetched)
      fail($sformatf("context %0d: ISP row %0d before its burst was issued", c, job.rows_sent));
    expected = job.expected_beat();
    tile_beats_checked++;
    if (beat != expected)
      fail($sformatf("context %0d tile %0d row %0d beat %0d: expected data %h user %b last %b, seen data %h user %b last %b",
                     c, job.output_tile, job.output_row, job.output_beat, expected.data, expected.user, expected.last,
                     beat.data, beat.user, beat.last));
    if (job.output_row == 0 && job.output_beat == 0)
      job.tile_first_cycle.push_back(cycle);
    if (job.output_beat == BEATS_PER_ROW - 1) begin
      if (row_order.size() == 0) begin
        fail($sformatf("context %0d: row on the ISP port with no row issued", c));
      end else begin
        if (row_order[0] != c)
          fail($sformatf("ISP row of context %0d, but the oldest issued row is of context %0d", c, row_order[0]));
        void'(row_order.pop_front());
      end
      job.rows_sent++;
      job.last_row_cycle = cycle;
      if (job.output_row == ROWS_PER_TILE - 1)
        job.tile_end_cycle.push_back(cycle);
    end
    job.advance_output();
  endfunction

endpackage
