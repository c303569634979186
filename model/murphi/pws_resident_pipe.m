const
  CORES: 2;
  SLOTS: 1;
  TILES: 3;
  WARP_IDS: 1;
  STAMP_QUADS: 2;
  WARP_QUADS: 2;
  COUNT_MAX: 5;
  STAGING_WARPS: SLOTS + 2;
  STAMPS: 5;
  MAP_PATTERNS: 8;
  MASKS: 4;  -- 2 ^ CORES
  STAGING_RESERVE: 2;
  MAP_FORWARD: true;
  CANCEL_EARLY_HIT: true;
  PREVIOUS_CYCLE_COMPARE: true;
  PLACEMENT_MASK: true;
  HELD_MASK: 0;
  HOLD_ANY_TIME: false;

type
  core_t: 0 .. CORES - 1;
  slot_t: 0 .. CORES * SLOTS - 1;
  tile_t: scalarset(TILES);
  warp_t: scalarset(WARP_IDS);
  quads_t: 0 .. STAMP_QUADS;
  warp_quads_t: 1 .. WARP_QUADS;
  fill_t: 0 .. WARP_QUADS - 1;
  count_t: 0 .. COUNT_MAX;
  depth_t: 0 .. STAGING_WARPS;
  position_t: 0 .. STAGING_WARPS - 1;
  outcome_t: enum { IDLE, JOIN, ALLOCATE, RELEASE, STALL };
  mask_t: 0 .. MASKS - 1;

  stamp_r: record
    valid: boolean;
    tile: tile_t;
    tile_end: boolean;
    quads: quads_t;
  end;

  head_r: record
    valid: boolean;
    tile: tile_t;
    tile_end: boolean;
    quads: quads_t;
    hit: boolean;
    hit_slot: slot_t;
    map_core: core_t;
  end;

  write_r: record
    valid: boolean;
    tile: tile_t;
    slot: slot_t;
    allocated: boolean;
  end;

  map_write_r: record
    valid: boolean;
    tile: tile_t;
    core: core_t;
  end;

  slot_r: record
    valid: boolean;
    tile: tile_t;
    count: count_t;
    finished: boolean;
    pending: boolean;
    fill: fill_t;
  end;

  pack_r: record
    valid: boolean;
    slot: slot_t;
    quads: quads_t;
    tile_end: boolean;
    tile: tile_t;  -- for checking only
  end;

  warp_r: record
    slot: slot_t;
    quads: warp_quads_t;
    tile: tile_t;  -- for checking only
  end;

  queue_r: record
    length: depth_t;
    entry: array[position_t] of warp_r;
  end;

  table_r: record
    valid: boolean;
    slot: slot_t;
    quads: warp_quads_t;
    tile: tile_t;  -- for checking only
  end;

var
  input: stamp_r;
  head: head_r;
  last_write: write_r;
  map_sram: array[tile_t] of core_t;
  map_write: map_write_r;
  -- write that reached the array at the last edge, where a read of the same
  -- row returned the old contents
  map_written: map_write_r;
  slots: array[slot_t] of slot_r;
  pack: pack_r;
  ready: array[core_t] of queue_r;
  warp_table: array[core_t] of array[warp_t] of table_r;
  input_free: array[mask_t] of boolean;
  mask_usable: array[mask_t] of boolean;
  -- Copy of CORE_DISABLE that the decision reads. It is loaded with the edge
  -- and undefined between edges unless the mask is held.
  disabled: array[core_t] of boolean;

  -- rasterizer and checking state
  stamps_left: 0 .. STAMPS;
  pass_open: array[tile_t] of boolean;
  fence_owed: array[tile_t] of boolean;
  mask_held: boolean;

-- slot queries

function core_of(s: slot_t): core_t;
begin
  return s / SLOTS;
end;

function occupied(c: core_t): 0 .. SLOTS;
var n: 0 .. SLOTS;
begin
  n := 0;
  for s: slot_t do
    if core_of(s) = c & slots[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function enabled(c: core_t): boolean;
begin
  return !PLACEMENT_MASK | !disabled[c];
end;

-- bit c of a mask value disables core c
procedure load_mask(m: mask_t);
var rest: mask_t;
begin
  rest := m;
  for c: core_t do
    disabled[c] := rest % 2 = 1;
    rest := rest / 2;
  end;
end;

function mask_value(): mask_t;
var m: 0 .. MASKS;
    weight: 1 .. MASKS;
begin
  m := 0;
  weight := 1;
  for c: core_t do
    if disabled[c] then
      m := m + weight;
    end;
    if c < CORES - 1 then
      weight := weight * 2;
    end;
  end;
  return m;
end;

function open_core(c: core_t): boolean;
begin
  return enabled(c) & occupied(c) < SLOTS;
end;

function any_free(): boolean;
begin
  return exists c: core_t do open_core(c) end;
end;

function any_enabled(): boolean;
begin
  return exists c: core_t do enabled(c) end;
end;

function first_free(c: core_t): slot_t;
begin
  for s: slot_t do
    if core_of(s) = c & !slots[s].valid then
      return s;
    end;
  end;
  error "core has no free slot";
end;

function releasable(s: slot_t): boolean;
begin
  return slots[s].valid & !slots[s].finished & slots[s].count = 0 & enabled(core_of(s));
end;

function first_releasable(): slot_t;
begin
  for s: slot_t do
    if releasable(s) then
      return s;
    end;
  end;
  error "no releasable slot";
end;

function staging_free(c: core_t): -STAGING_WARPS .. STAGING_WARPS;
var n: -STAGING_WARPS .. STAGING_WARPS;
begin
  n := STAGING_WARPS - ready[c].length;
  for s: slot_t do
    if core_of(s) = c & slots[s].fill > 0 then
      n := n - 1;
    end;
  end;
  return n;
end;

-- home core, or the least-loaded enabled core with the lowest index on a tie
function placement(home: core_t): core_t;
var best: core_t;
    found: boolean;
begin
  if open_core(home) then
    return home;
  end;
  best := home;
  found := false;
  for c: core_t do
    if open_core(c) & (!found | occupied(c) < occupied(best)) then
      best := c;
      found := true;
    end;
  end;
  if !found then
    error "no enabled core has a free slot";
  end;
  return best;
end;

-- decision stage

-- compare with the tile allocated or finished in the previous cycle
function bypass_hit(): boolean;
begin
  return PREVIOUS_CYCLE_COMPARE & last_write.valid & last_write.tile = head.tile;
end;

-- registered hit, cancelled when its slot was allocated since the compare
function early_hit(): boolean;
begin
  if !head.hit then
    return false;
  end;
  if CANCEL_EARLY_HIT & last_write.valid & last_write.allocated
     & last_write.slot = head.hit_slot & last_write.tile != head.tile then
    return false;
  end;
  return true;
end;

function lookup_slot(): slot_t;
begin
  if bypass_hit() then
    return last_write.slot;
  end;
  return head.hit_slot;
end;

function hit_now(): boolean;
begin
  return (bypass_hit() | early_hit()) & slots[lookup_slot()].valid;
end;

function forwarded_home(): core_t;
begin
  if MAP_FORWARD & map_write.valid & map_write.tile = head.tile then
    return map_write.core;
  end;
  if MAP_FORWARD & map_written.valid & map_written.tile = head.tile then
    return map_written.core;
  end;
  return head.map_core;
end;

function stored_home(t: tile_t): core_t;
begin
  if map_write.valid & map_write.tile = t then
    return map_write.core;
  end;
  return map_sram[t];
end;

function outcome(): outcome_t;
var s: slot_t;
begin
  if !head.valid then
    return IDLE;
  end;

  if hit_now() then
    s := lookup_slot();
    if slots[s].finished
       | slots[s].count + STAMP_QUADS > COUNT_MAX
       | staging_free(core_of(s)) < STAGING_RESERVE then
      return STALL;
    end;
    return JOIN;
  end;

  if any_free() then
    if staging_free(placement(forwarded_home())) < STAGING_RESERVE then
      return STALL;
    end;
    return ALLOCATE;
  end;

  if exists r: slot_t do releasable(r) end then
    if staging_free(core_of(first_releasable())) < STAGING_RESERVE then
      return STALL;
    end;
    return RELEASE;
  end;
  return STALL;
end;

function input_taken(): boolean;
begin
  return !input.valid | outcome() != STALL;
end;

function open_after(t: tile_t; tile_end: boolean): 0 .. TILES;
var n: 0 .. TILES;
begin
  n := 0;
  for u: tile_t do
    if (u = t & !tile_end) | (u != t & pass_open[u]) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- quads in flight, counted from the warps themselves

function slot_quads(s: slot_t): 0 .. 16;
var n: 0 .. 16;
begin
  n := slots[s].fill;
  if pack.valid & pack.slot = s then
    n := n + pack.quads;
  end;
  for c: core_t do
    for i: position_t do
      if i < ready[c].length & ready[c].entry[i].slot = s then
        n := n + ready[c].entry[i].quads;
      end;
    end;
    for w: warp_t do
      if warp_table[c][w].valid & warp_table[c][w].slot = s then
        n := n + warp_table[c][w].quads;
      end;
    end;
  end;
  return n;
end;

function tile_quads(t: tile_t): 0 .. 16;
var n: 0 .. 16;
begin
  n := 0;
  for s: slot_t do
    if slots[s].valid & slots[s].tile = t then
      n := n + slots[s].fill;
    end;
  end;
  if pack.valid & pack.tile = t then
    n := n + pack.quads;
  end;
  for c: core_t do
    for i: position_t do
      if i < ready[c].length & ready[c].entry[i].tile = t then
        n := n + ready[c].entry[i].quads;
      end;
    end;
    for w: warp_t do
      if warp_table[c][w].valid & warp_table[c][w].tile = t then
        n := n + warp_table[c][w].quads;
      end;
    end;
  end;
  return n;
end;

-- packer

procedure close_warp(s: slot_t; quads: warp_quads_t; t: tile_t);
var c: core_t;
begin
  c := core_of(s);
  if ready[c].length = STAGING_WARPS then
    error "staging overflow";
  end;
  ready[c].entry[ready[c].length].slot := s;
  ready[c].entry[ready[c].length].quads := quads;
  ready[c].entry[ready[c].length].tile := t;
  ready[c].length := ready[c].length + 1;
end;

procedure land_pack();
var fill: 0 .. WARP_QUADS + STAMP_QUADS;
    s: slot_t;
begin
  if pack.valid then
    s := pack.slot;
    fill := slots[s].fill + pack.quads;
    if fill >= WARP_QUADS then
      close_warp(s, WARP_QUADS, pack.tile);
      fill := fill - WARP_QUADS;
    end;
    if pack.tile_end & fill > 0 then
      close_warp(s, fill, pack.tile);
      fill := 0;
    end;
    slots[s].fill := fill;
  end;
end;

procedure dispatch(c: core_t);
var first: warp_r;
    done: boolean;
begin
  done := false;
  for w: warp_t do
    if !done & ready[c].length > 0 & !warp_table[c][w].valid then
      first := ready[c].entry[0];
      for i: position_t do
        if i + 1 < ready[c].length then
          ready[c].entry[i] := ready[c].entry[i + 1];
        end;
      end;
      ready[c].length := ready[c].length - 1;
      undefine ready[c].entry[ready[c].length];
      warp_table[c][w].valid := true;
      warp_table[c][w].slot := first.slot;
      warp_table[c][w].quads := first.quads;
      warp_table[c][w].tile := first.tile;
      done := true;
    end;
  end;
end;

procedure free_slot(s: slot_t);
begin
  undefine slots[s].tile;
  slots[s].valid := false;
  slots[s].count := 0;
  slots[s].finished := false;
  slots[s].pending := false;
  slots[s].fill := 0;
end;

-- one clock edge

procedure clock(mask: mask_t; completion: boolean; completion_slot: slot_t; completion_quads: warp_quads_t);
var decision: outcome_t;
    target: slot_t;
    home: core_t;
    release_close: boolean;
    fence: boolean;
    fence_slot: slot_t;
    next_valid: boolean;
    next_tile: tile_t;
    next_hit: boolean;
    next_hit_slot: slot_t;
    next_map: core_t;
    start: boolean;
    before: array[core_t] of 0 .. SLOTS;
begin
  if !mask_held then
    load_mask(mask);
  end;

  -- decision from the current registers
  decision := outcome();
  if decision = JOIN then
    target := lookup_slot();
  elsif decision = ALLOCATE | decision = RELEASE then
    home := forwarded_home();
    if home != stored_home(head.tile) then
      error "map read missed a recent migration";
    end;
    if map_written.valid & map_written.tile = head.tile then
      cover "map data forwarded from the row just written" true;
    end;
    if decision = ALLOCATE then
      target := first_free(placement(home));
      if disabled[home] then
        cover "new tile placed away from its disabled home core" true;
      end;
    else
      cover "release and allocation in one cycle" true;
      target := first_releasable();
      if exists c: core_t do disabled[c] end then
        cover "release with a core disabled" true;
      end;
    end;
    if disabled[core_of(target)] then
      error "tile placed on a disabled core";
    end;
  end;
  release_close := head.valid & !hit_now() & !any_free() & any_enabled();
  for c: core_t do
    before[c] := occupied(c);
  end;

  if head.valid then
    if bypass_hit() & !head.hit then
      cover "previous-cycle compare finds the tile" true;
    end;
    if head.hit & !early_hit() then
      cover "early hit cancelled" true;
    end;
    if decision = STALL & !hit_now() & !any_enabled() then
      cover "stamp waits with every core disabled" true;
    end;
    if decision = STALL & hit_now() then
      if slots[lookup_slot()].finished then
        cover "stamp waits for the fence of its tile" true;
      elsif slots[lookup_slot()].count + STAMP_QUADS > COUNT_MAX then
        cover "stamp waits on the counter bound" true;
      else
        cover "stamp waits for staging" true;
      end;
    end;
  end;
  if decision = JOIN & completion & completion_slot = target then
    if head.quads > 0 then
      cover "increment and decrement of one slot in one cycle" true;
    end;
    if head.tile_end & slots[target].count + head.quads = completion_quads then
      cover "tile end and the last completion in one cycle" true;
    end;
  end;

  -- fence picker, lowest pending slot first
  fence := false;
  for s: slot_t do
    if !fence & slots[s].pending then
      fence := true;
      fence_slot := s;
    end;
  end;
  if fence then
    if !fence_owed[slots[fence_slot].tile] then
      error "fence without a tile end";
    end;
    if tile_quads(slots[fence_slot].tile) > 0 then
      error "fence before the last completion of its tile";
    end;
    if disabled[core_of(fence_slot)] then
      cover "fence frees a slot of a disabled core" true;
    end;
  end;

  -- lookup for the stamp that decides next cycle, repeated while the head stalls
  if decision = STALL then
    next_valid := true;
    next_tile := head.tile;
  else
    next_valid := input.valid;
    if input.valid then
      next_tile := input.tile;
    end;
  end;
  next_hit := false;
  if next_valid then
    for s: slot_t do
      if slots[s].valid & slots[s].tile = next_tile then
        next_hit := true;
        next_hit_slot := s;
      end;
    end;
    next_map := map_sram[next_tile];
  end;

  -- arbiter, then packer
  for c: core_t do
    dispatch(c);
  end;
  land_pack();
  if release_close then
    for s: slot_t do
      if slots[s].valid & !slots[s].finished & slots[s].fill > 0 & enabled(core_of(s)) then
        close_warp(s, slots[s].fill, slots[s].tile);
        slots[s].fill := 0;
      end;
    end;
  end;

  -- completion decrement
  if completion then
    if !slots[completion_slot].valid then
      error "completion for a free slot";
    end;
    if slots[completion_slot].count < completion_quads then
      error "completion below zero";
    end;
    slots[completion_slot].count := slots[completion_slot].count - completion_quads;
  end;

  -- stamp decision write
  pack.valid := false;
  undefine pack.slot;
  undefine pack.quads;
  undefine pack.tile_end;
  undefine pack.tile;
  last_write.valid := false;
  undefine last_write.tile;
  undefine last_write.slot;
  undefine last_write.allocated;
  if map_write.valid then
    map_sram[map_write.tile] := map_write.core;
  end;
  map_written := map_write;
  map_write.valid := false;
  undefine map_write.tile;
  undefine map_write.core;

  if decision = JOIN | decision = ALLOCATE | decision = RELEASE then
    start := decision != JOIN;
    if start then
      if completion & completion_slot = target then
        error "completion for a slot being allocated";
      end;
      slots[target].valid := true;
      slots[target].tile := head.tile;
      slots[target].count := 0;
      slots[target].finished := false;
      if home != core_of(target) then
        cover "migration" true;
        map_write.valid := true;
        map_write.tile := head.tile;
        map_write.core := core_of(target);
      end;
    end;
    slots[target].count := slots[target].count + head.quads;
    if head.tile_end then
      slots[target].finished := true;
      if fence_owed[head.tile] then
        error "second tile end before the fence";
      end;
      fence_owed[head.tile] := true;
    end;
    if head.quads > 0 | head.tile_end then
      pack.valid := true;
      pack.slot := target;
      pack.quads := head.quads;
      pack.tile_end := head.tile_end;
      pack.tile := head.tile;
    end;
    if start | head.tile_end then
      last_write.valid := true;
      last_write.tile := head.tile;
      last_write.slot := target;
      last_write.allocated := start;
    end;
  end;

  -- fence output frees its slot
  if fence then
    fence_owed[slots[fence_slot].tile] := false;
    free_slot(fence_slot);
  end;

  -- fence pending from the new counter and finished bits
  for s: slot_t do
    slots[s].pending := slots[s].valid & slots[s].finished & slots[s].count = 0;
  end;

  for c: core_t do
    if disabled[c] & occupied(c) > before[c] then
      error "occupancy of a disabled core rose";
    end;
  end;
  if (decision = JOIN | decision = ALLOCATE | decision = RELEASE)
     & head.tile_end & head.quads = 0 & slots[target].pending
     & !(completion & completion_slot = target) then
    cover "tile end with nothing in flight" true;
  end;

  -- stamp registers
  if decision = STALL then
    head.hit := next_hit;
    if next_hit then
      head.hit_slot := next_hit_slot;
    else
      undefine head.hit_slot;
    end;
    head.map_core := next_map;
  else
    head.valid := next_valid;
    if next_valid then
      head.tile := input.tile;
      head.tile_end := input.tile_end;
      head.quads := input.quads;
      head.hit := next_hit;
      if next_hit then
        head.hit_slot := next_hit_slot;
      else
        undefine head.hit_slot;
      end;
      head.map_core := next_map;
    else
      undefine head;
      head.valid := false;
    end;
    undefine input;
    input.valid := false;
  end;
end;

procedure take_stamp(t: tile_t; tile_end: boolean; quads: quads_t);
begin
  input.valid := true;
  input.tile := t;
  input.tile_end := tile_end;
  input.quads := quads;
  stamps_left := stamps_left - 1;
  pass_open[t] := !tile_end;
end;

-- whether the input register can take a stamp at the next edge, for each
-- mask, kept so that the rule guards do not repeat the decision
procedure settle();
var held_value: mask_t;
    new_tile: boolean;
begin
  if mask_held then
    held_value := mask_value();
    for m: mask_t do
      mask_usable[m] := m = held_value;
      input_free[m] := m = held_value & input_taken();
    end;
  else
    -- The mask only changes the edge when a new tile is at the head, so other
    -- edges take mask 0 to avoid repeating them.
    new_tile := head.valid & !hit_now();
    for m: mask_t do
      load_mask(m);
      mask_usable[m] := m = 0 | new_tile;
      input_free[m] := mask_usable[m] & input_taken();
    end;
    undefine disabled;
  end;
end;

procedure finish_completion(c: core_t; w: warp_t);
begin
  warp_table[c][w].valid := false;
  undefine warp_table[c][w].slot;
  undefine warp_table[c][w].quads;
  undefine warp_table[c][w].tile;
end;

-- reset

ruleset map_pattern: 0 .. MAP_PATTERNS - 1; held: boolean do
  startstate "reset"
  var weight: 1 .. MAP_PATTERNS;
  begin
    undefine input;
    input.valid := false;
    undefine head;
    head.valid := false;
    undefine last_write;
    last_write.valid := false;
    undefine map_write;
    map_write.valid := false;
    undefine map_written;
    map_written.valid := false;
    for s: slot_t do
      free_slot(s);
    end;
    undefine pack;
    pack.valid := false;
    for c: core_t do
      ready[c].length := 0;
      undefine ready[c].entry;
      for w: warp_t do
        finish_completion(c, w);
      end;
    end;

    -- any initial map, so that tiles stay symmetric
    weight := 1;
    for t: tile_t do
      map_sram[t] := (map_pattern / weight) % CORES;
      if weight * CORES <= MAP_PATTERNS then
        weight := weight * CORES;
      end;
      pass_open[t] := false;
      fence_owed[t] := false;
    end;
    mask_held := held;
    if held then
      load_mask(HELD_MASK);
    end;
    stamps_left := STAMPS;
    settle();
  end;
end;

-- clock edges, with or without a stamp and a completion at the pins

-- The rasterizer ends every pass within its stamp budget. A completion is
-- applied at the edge that chooses it. The warp table read and the decrement
-- stages are folded into that edge, which loses no order because the shader
-- may complete at any edge after the grant.

-- Each edge names the disable mask that its decision reads. A write can give
-- CORE_DISABLE any value at any edge, so the copy can hold any value at every
-- decision, independent of the value at the edge before, and need not be
-- kept as state.

ruleset mask: mask_t do
  rule "cycle"
    mask_usable[mask]
  ==>
  begin
    clock(mask, false, 0, 1);
    settle();
  end;

  ruleset t: tile_t; tile_end: boolean; quads: quads_t do
    rule "cycle with stamp"
      input_free[mask] & stamps_left > 0 & open_after(t, tile_end) < stamps_left
    ==>
    begin
      clock(mask, false, 0, 1);
      take_stamp(t, tile_end, quads);
      settle();
    end;
  end;

  ruleset c: core_t; w: warp_t do
    rule "cycle with completion"
      mask_usable[mask] & warp_table[c][w].valid
    ==>
    begin
      clock(mask, true, warp_table[c][w].slot, warp_table[c][w].quads);
      finish_completion(c, w);
      settle();
    end;

    ruleset t: tile_t; tile_end: boolean; quads: quads_t do
      rule "cycle with stamp and completion"
        input_free[mask] & warp_table[c][w].valid
        & stamps_left > 0 & open_after(t, tile_end) < stamps_left
      ==>
      begin
        clock(mask, true, warp_table[c][w].slot, warp_table[c][w].quads);
        finish_completion(c, w);
        take_stamp(t, tile_end, quads);
        settle();
      end;
    end;
  end;
end;

-- From here on the mask is HELD_MASK at every edge. The liveness property is
-- proved from the held states, which is the deadlock check for a fixed mask.
rule "hold the disable mask"
  HOLD_ANY_TIME & !mask_held
==>
begin
  load_mask(HELD_MASK);
  mask_held := true;
  settle();
end;

-- properties

invariant "a tile is resident in at most one slot"
  forall s: slot_t do forall u: slot_t do
    (s != u & slots[s].valid & slots[u].valid) -> slots[s].tile != slots[u].tile
  end end;

invariant "quads in flight belong to their slot's tile"
  (pack.valid & pack.quads > 0 ->
    (slots[pack.slot].valid & slots[pack.slot].tile = pack.tile))
  & forall c: core_t do
      (forall i: position_t do
        i < ready[c].length ->
          (slots[ready[c].entry[i].slot].valid
           & slots[ready[c].entry[i].slot].tile = ready[c].entry[i].tile)
      end)
      & (forall w: warp_t do
        warp_table[c][w].valid ->
          (slots[warp_table[c][w].slot].valid
           & slots[warp_table[c][w].slot].tile = warp_table[c][w].tile)
      end)
    end;

invariant "slot counter equals its quads in flight"
  forall s: slot_t do
    slots[s].valid -> slots[s].count = slot_quads(s)
  end;

invariant "a free slot has nothing in flight"
  forall s: slot_t do
    !slots[s].valid -> slot_quads(s) = 0
  end;

invariant "a fence is owed only by a finished resident tile"
  forall t: tile_t do
    fence_owed[t] ->
      exists s: slot_t do slots[s].valid & slots[s].tile = t & slots[s].finished end
  end;

invariant "staging never overflows"
  forall c: core_t do staging_free(c) >= 0 end;

-- checked from the states with the mask held, which includes release 1.2's
-- model when every core is enabled from reset
liveness "every stamp is taken and every pass fenced"
  !mask_held
  | (stamps_left = 0 & !input.valid & !head.valid & forall s: slot_t do !slots[s].valid end);
