-- Reorder ring of rds_deep's fetch engine cycle by cycle, scaled to 2 IDs and
-- 16 slots so that it keeps the design's one ID to eight slots. One rule is one
-- clock edge. A slot's bank is its top bit, and regions are contiguous modulo
-- the ring, so they cross the bank boundary and the ring end.
-- A beat carries the slot that its region gives it, and a macro word holds the
-- slot of the beat written into it. A word is undefined once it has been read,
-- so a read that does not find its own slot's fresh beat is an error.
-- The fabric sees an AR in the cycle after allocation, before the AR queue
-- would let it, and a slot is free again when its read is issued, a cycle
-- before the design takes it back, so ring reuse is checked with less slack
-- than the design has. Read errors, rows of two bursts, the descriptor and row
-- tables and the register gates are left out. Bursts are 1 to 3 beats long.

const
  IDS: 2;
  SLOTS: 16;
  BANK_SLOTS: 8;
  MAX_LEN: 3;
  SKID: 3;

type
  id_t: 0..IDS-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..1;
  bank_row_t: 0..BANK_SLOTS-1;
  len_t: 1..MAX_LEN;
  count_t: 0..MAX_LEN;

  slot_state_t: enum { FREE, HELD, RELEASED };

  beat_t: record
    slot: slot_t;
    last: boolean;
  end;

  fabric_t: record
    base: slot_t;
    len: len_t;
    sent: count_t;
  end;

var
  -- allocation
  pending_valid: boolean;
  pending_len: len_t;
  alloc_id: id_t;
  alloc_slot: slot_t;
  bursts: 0..IDS;
  used: 0..SLOTS;

  -- ID table: region base and beats written
  region_base: array[id_t] of slot_t;
  burst_len: array[id_t] of len_t;
  written: array[id_t] of count_t;
  remaining: array[id_t] of count_t;
  done: array[id_t] of boolean;

  -- R pin register
  r_valid: boolean;
  r_id: id_t;
  r_beat: beat_t;

  -- macros of both banks, their registered outputs and the read side
  macro: array[bank_t] of array[bank_row_t] of slot_t;
  macro_out: array[bank_t] of slot_t;
  release_id: id_t;
  released: 0..SLOTS;
  read_slot: slot_t;
  read_valid: boolean;
  read_bank: bank_t;
  skid: array[0..SKID-1] of slot_t;
  skid_count: 0..SKID;

  -- fabric, reset together with the engine
  fabric_busy: array[id_t] of boolean;
  fabric: array[id_t] of fabric_t;

  -- observer
  slot_state: array[slot_t] of slot_state_t;
  expect_slot: slot_t;
  resets: 0..1;

procedure clear_all();
begin
  pending_valid := false;
  undefine pending_len;
  alloc_id := 0;
  alloc_slot := 0;
  bursts := 0;
  used := 0;
  for i: id_t do
    undefine region_base[i];
    undefine burst_len[i];
    undefine written[i];
    remaining[i] := 0;
    done[i] := false;
    fabric_busy[i] := false;
    undefine fabric[i];
  end;
  r_valid := false;
  undefine r_id;
  undefine r_beat;
  for b: bank_t do
    for k: bank_row_t do
      undefine macro[b][k];
    end;
    undefine macro_out[b];
  end;
  release_id := 0;
  released := 0;
  read_slot := 0;
  read_valid := false;
  undefine read_bank;
  for k: 0..SKID-1 do
    undefine skid[k];
  end;
  skid_count := 0;
  for s: slot_t do
    slot_state[s] := FREE;
  end;
  expect_slot := 0;
end;

startstate "reset"
  clear_all();
  resets := 0;
end;

-- one clock edge; inputs: a new burst offered to the allocator (0 = none),
-- an R beat at the pins (IDS = none) and the consumer's ready
ruleset offer: 0..MAX_LEN; send: 0..IDS; ready: boolean do
  rule "clock"
    (offer = 0 | !pending_valid)
    & (send = IDS | fabric_busy[send])
  ==>
  var
    alloc: boolean;
    write: boolean;
    wslot: slot_t;
    wbank: bank_t;
    release: boolean;
    base: slot_t;
    rlen: len_t;
    read: boolean;
    rbank: bank_t;
    pop: boolean;
    read_word: slot_t;
    next_bursts: 0..IDS;
  begin
    -- decisions from the registers of this cycle
    alloc := pending_valid & bursts < IDS & used + pending_len <= SLOTS;
    release := bursts > 0 & done[release_id];
    read := released > 0 & skid_count + (read_valid ? 1 : 0) < SKID;
    pop := ready & skid_count > 0;
    write := r_valid & remaining[r_id] > 0;
    assert !r_valid | write "beat for an ID with no outstanding burst";
    rbank := read_slot / BANK_SLOTS;
    if read then
      assert slot_state[read_slot] = RELEASED "read of an unreleased slot";
      assert !isundefined(macro[rbank][read_slot % BANK_SLOTS])
        "read finds no beat, its write has not landed or went to the other bank";
      read_word := macro[rbank][read_slot % BANK_SLOTS];
    end;

    -- skid pop and consumer check
    if pop then
      assert skid[0] = expect_slot "beat out of ring order";
      expect_slot := (expect_slot + 1) % SLOTS;
      for k: 0..SKID-2 do
        if k + 1 < skid_count then
          skid[k] := skid[k + 1];
        else
          undefine skid[k];
        end;
      end;
      undefine skid[SKID-1];
      skid_count := skid_count - 1;
    end;

    -- registered bank select into the skid; the other bank's output is stale
    if read_valid then
      assert skid_count < SKID "skid overflow";
      assert !isundefined(macro_out[read_bank]) "bank select takes a stale macro output";
      skid[skid_count] := macro_out[read_bank];
      skid_count := skid_count + 1;
    end;
    for b: bank_t do
      undefine macro_out[b];
    end;

    -- macro read of one bank: the word before this edge's write
    read_valid := read;
    if read then
      assert read_word = read_slot "read finds another slot's beat";
      macro_out[rbank] := read_word;
      read_bank := rbank;
      undefine macro[rbank][read_slot % BANK_SLOTS];
      slot_state[read_slot] := FREE;
      read_slot := (read_slot + 1) % SLOTS;
      released := released - 1;
    else
      undefine read_bank;
    end;

    -- release of the oldest burst
    next_bursts := bursts;
    if release then
      base := region_base[release_id];
      rlen := burst_len[release_id];
      for k: 0..MAX_LEN-1 do
        if k < rlen then
          slot_state[(base + k) % SLOTS] := RELEASED;
        end;
      end;
      released := released + rlen;
      done[release_id] := false;
      undefine region_base[release_id];
      undefine burst_len[release_id];
      undefine written[release_id];
      release_id := (release_id + 1) % IDS;
      next_bursts := next_bursts - 1;
    end;

    -- write stage: slot from the ID table, bank from that slot, macro write at this edge
    if write then
      wslot := (region_base[r_id] + written[r_id]) % SLOTS;
      wbank := wslot / BANK_SLOTS;
      assert r_beat.slot = wslot "write outside the burst's region";
      assert slot_state[wslot] = HELD "write into a released or free slot";
      assert r_beat.last = (remaining[r_id] = 1) "rlast does not match the length";
      assert isundefined(macro[wbank][wslot % BANK_SLOTS]) "write over a beat not yet read";
      macro[wbank][wslot % BANK_SLOTS] := r_beat.slot;
      written[r_id] := written[r_id] + 1;
      remaining[r_id] := remaining[r_id] - 1;
      if remaining[r_id] = 0 then
        done[r_id] := true;
        undefine written[r_id];
      end;
    end;

    -- R pin register
    r_valid := send < IDS;
    if send < IDS then
      r_id := send;
      r_beat.slot := (fabric[send].base + fabric[send].sent) % SLOTS;
      r_beat.last := fabric[send].sent + 1 = fabric[send].len;
      fabric[send].sent := fabric[send].sent + 1;
      if fabric[send].sent = fabric[send].len then
        fabric_busy[send] := false;
        undefine fabric[send];
      end;
    else
      undefine r_id;
      undefine r_beat;
    end;

    -- allocation: next ID, region of the burst's length from the next slot
    used := used + (alloc ? pending_len : 0) - (read ? 1 : 0);
    if alloc then
      assert !done[alloc_id] & remaining[alloc_id] = 0 "allocation of a busy ID";
      assert !fabric_busy[alloc_id] "fabric holds a burst of a free ID";
      region_base[alloc_id] := alloc_slot;
      burst_len[alloc_id] := pending_len;
      written[alloc_id] := 0;
      remaining[alloc_id] := pending_len;
      for k: 0..MAX_LEN-1 do
        if k < pending_len then
          assert slot_state[(alloc_slot + k) % SLOTS] = FREE "region overlaps a live slot";
          slot_state[(alloc_slot + k) % SLOTS] := HELD;
        end;
      end;
      fabric_busy[alloc_id] := true;
      fabric[alloc_id].base := alloc_slot;
      fabric[alloc_id].len := pending_len;
      fabric[alloc_id].sent := 0;
      alloc_slot := (alloc_slot + pending_len) % SLOTS;
      alloc_id := (alloc_id + 1) % IDS;
      next_bursts := next_bursts + 1;
      pending_valid := false;
      undefine pending_len;
    end;
    bursts := next_bursts;

    if offer > 0 then
      pending_valid := true;
      pending_len := offer;
    end;
  end;
end;

-- core reset with bursts outstanding; the fabric shares the reset
rule "reset"
  resets = 0 & bursts > 0
==>
begin
  clear_all();
  resets := 1;
end;

-- the cases that the bank rule is about must be reached
cover "region crosses the bank boundary"
  exists i: id_t do
    !isundefined(region_base[i]) & region_base[i] < BANK_SLOTS
    & region_base[i] + burst_len[i] > BANK_SLOTS
  endexists;

cover "region crosses the ring end"
  exists i: id_t do
    !isundefined(region_base[i]) & region_base[i] + burst_len[i] > SLOTS
  endexists;

cover "ring full"
  used = SLOTS;

cover "allocation waits for ring space"
  pending_valid & bursts < IDS & used + pending_len > SLOTS;

-- deadlock freedom: every state can drain
liveness "drains"
  bursts = 0 & used = 0 & skid_count = 0 & !read_valid & !r_valid;
