package rds_deep_pkg;

  import rds_ref_pkg::*;
  import rds_tb_pkg::*;

  localparam int DEEP_IDS = 32;
  localparam int DEEP_SLOTS = 256;
  localparam int BANK_SLOTS = 128;

  // error beats that the fabric can return
  typedef enum int {
    ERROR_SLVERR_FIRST,
    ERROR_DECERR_LAST,
    ERROR_EVERY_BEAT,
    ERROR_DECERR_MIDDLE,
    ERROR_RLAST_EARLY,
    ERROR_RLAST_MISSING,
    ERROR_KINDS
  } error_kind_t;

  // ID issue
  int next_id;
  int in_flight;
  int in_flight_largest;
  int id_wraps;
  int split_wraps;
  int full_with_splits;
  bit split_first_pending;

  // ring regions as the fetch engine allocates them, from slot 0 after a core reset
  int slot_next;
  int bank_crossings;
  int ring_crossings;
  int ring_laps;

  // returns
  int out_of_order_bursts;
  int interleaved_bursts;

  // error injection: the next burst of error_job_context, the next first half of a split row of
  // error_split_context, or the next burst of context c with ID error_id[c] gets error_next_kind
  int error_job_context;
  int error_split_context;
  int error_id[CONTEXTS];
  logic [DEEP_IDS-1:0] error_ids_seen;
  error_kind_t error_next_kind;
  int error_kind_count[ERROR_KINDS];
  int error_beats;

  // stale returns after a core reset
  bit stale_returns;
  int stale_beats_sent;
  int stale_beats_after_done;
  int stale_bursts_held;
  int resets_at_full;

  function automatic void deep_reset_state();
    next_id = 0;
    in_flight = 0;
    in_flight_largest = 0;
    id_wraps = 0;
    split_wraps = 0;
    full_with_splits = 0;
    split_first_pending = 0;
    slot_next = 0;
    bank_crossings = 0;
    ring_crossings = 0;
    ring_laps = 0;
    out_of_order_bursts = 0;
    interleaved_bursts = 0;
    error_job_context = -1;
    error_split_context = -1;
    error_id = '{default: -1};
    error_ids_seen = '0;
    error_next_kind = ERROR_SLVERR_FIRST;
    error_kind_count = '{default: 0};
    error_beats = 0;
    stale_returns = 0;
    stale_beats_sent = 0;
    stale_beats_after_done = 0;
    stale_bursts_held = 0;
    resets_at_full = 0;
  endfunction

  // the fabric shares the core reset, so IDs and ring slots start again from 0
  function automatic void deep_core_reset();
    next_id = 0;
    slot_next = 0;
    split_first_pending = 0;
  endfunction

  // a burst taken on the AR channel, in issue order
  function automatic void deep_burst_issued(int id, int beats, int outstanding);
    int last_slot;
    if (id != next_id)
      fail($sformatf("AR with ID %0d, expected ID %0d next in turn", id, next_id));
    if (next_id == DEEP_IDS - 1)
      id_wraps++;
    next_id = (id + 1) % DEEP_IDS;
    if (outstanding > in_flight_largest)
      in_flight_largest = outstanding;

    last_slot = slot_next + beats - 1;
    if (slot_next < BANK_SLOTS && last_slot >= BANK_SLOTS)
      bank_crossings++;
    if (last_slot >= DEEP_SLOTS)
      ring_crossings++;
    if (last_slot >= DEEP_SLOTS - 1)
      ring_laps++;
    slot_next = (last_slot + 1) % DEEP_SLOTS;
  endfunction

  function automatic void print_deep_summary();
    $display("fabric: largest number in flight %0d, ID wraps %0d, split rows %0d (%0d across ID 31 to 0), every ID in flight with 8 or more split rows %0d times",
             in_flight_largest, id_wraps, split_rows, split_wraps, full_with_splits);
    $display("ring: %0d laps, %0d regions across slots 127/128, %0d across 255/0", ring_laps, bank_crossings, ring_crossings);
    $display("returns: %0d bursts finished ahead of an older one, %0d bursts begun while another was part-way",
             out_of_order_bursts, interleaved_bursts);
    $display("errors: %0d bursts with error beats or a wrong rlast, %0d error beats; stale beats after core resets %0d (%0d after their ID's new burst)",
             error_kind_count.sum(), error_beats, stale_beats_sent, stale_beats_after_done);
  endfunction

endpackage
