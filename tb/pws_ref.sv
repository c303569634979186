`timescale 1ns/1ps

module pws_ref (
  input logic         clk,
  input logic         rst_n,
  input logic         stamp_valid,
  input logic         stamp_ready,
  input logic [11:0]  stamp_tile,
  input logic         stamp_tile_end,
  input logic [255:0] stamp_quad,
  input logic         cmp_valid,
  input logic [1:0]   cmp_core,
  input logic [5:0]   cmp_warp,
  input logic         fence_valid,
  input logic [1:0]   fence_core,
  input logic [11:0]  fence_tile,
  input logic         disp_valid,
  input logic [1:0]   disp_core,
  input logic [5:0]   disp_warp,
  input logic         disp_beat,
  input logic [3:0]   disp_quad_valid,
  input logic [255:0] disp_data,
  input logic [3:0]   disp_credit,
  input logic [3:0][5:0] ready_write_pointer,
  input logic         grant_valid,
  input logic         grant_beat,
  input logic [1:0]   grant_core,
  input logic         internal_events,
  input logic [7:0]   timeout_cycles,
  input logic         strict,
  input logic         latency_check
);

`ifdef PWS_BENCH_SLOTS
  localparam int SLOTS = `PWS_BENCH_SLOTS;
`else
  localparam int SLOTS = 9;
`endif
  localparam int TILES = 4096;
  localparam int SERIALS = 1 << 18;
  localparam int PASSES = 1 << 15;
  localparam int STAMPS = 1 << 17;

  // bounds counted between sampling edges
  localparam int STAMP_TO_BEAT = 12;
  localparam int COMPLETION_TO_FENCE = 6;
  localparam int TILE_END_TO_FENCE = 7;

  // bounds of the internal events, counted from the edge that loads each register
  localparam int STAMP_TO_QUEUE = 6;
  localparam int GRANT_TO_BEAT = 5;

  // a stamp taken while more tiles are open than slots exist can release a slot long after it is taken
  localparam int RELEASE_GRACE = 2000;

  localparam logic [1:0] QUAD_NONE = 2'd0;
  localparam logic [1:0] QUAD_LIVE = 2'd1;
  localparam logic [1:0] QUAD_UNCOVERED = 2'd2;
  localparam logic [1:0] QUAD_SENT = 2'd3;

  int cycle = 0;
  int failures = 0;

  // quads by serial number (primitive ID field)
  logic [63:0] quad_record [SERIALS];
  logic [1:0]  quad_state [SERIALS];
  int          quad_stamp [SERIALS];

  // stamps
  int stamp_count = 0;
  int stamp_tile_id [STAMPS];
  int stamp_pass [STAMPS];
  int stamp_edge [STAMPS];
  int stamp_draw [STAMPS];
  bit stamp_end [STAMPS];
  int stamp_covered [STAMPS];
  int stamp_left [STAMPS];

  // tile passes
  int pass_count = 0;
  int pass_tile [PASSES];
  bit pass_ended [PASSES];
  int pass_end_edge [PASSES];
  int pass_quads_in [PASSES];
  int pass_quads_out [PASSES];
  int pass_warps_open [PASSES];
  int pass_core [PASSES];
  bit pass_predicted [PASSES];
  int pass_first_edge [PASSES];
  bit pass_movable [PASSES];
  int pass_due [PASSES];
  bit pass_due_by_completion [PASSES];
  int pass_bound [PASSES][4];
  int pass_pinned [PASSES][4];

  // tiles
  int         pending_head [TILES];
  int         pending_tail [TILES];
  int         pending_count [TILES];
  int         quad_next [SERIALS];
  int         stamps_head [TILES];
  int         stamps_tail [TILES];
  int         stamp_next [STAMPS];
  int         passes_head [TILES];
  int         passes_tail [TILES];
  int         passes_count [TILES];
  int         pass_next [PASSES];
  int         tile_open_pass [TILES];
  int         tile_last_draw [TILES];
  int         tile_fence_edge [TILES];
  int         tile_first_beat_edge [TILES];
  int         tile_last_core [TILES];
  logic [1:0] map_core [TILES];
  int         resident [$];

  // warps in flight and credits held by the block
  bit warp_busy [4][64];
  int warp_pass [4][64];
  int credits [4];

  // beat 0 waiting for its beat 1
  bit           beat_open = 0;
  logic [1:0]   beat_core;
  logic [5:0]   beat_warp;
  logic [3:0]   beat_mask;
  logic [255:0] beat_data;
  int           beat_edge;

  // ready-queue writes and grants by the edge that loaded them, oldest first
  int         queue_write_edge [4][$];
  logic [5:0] write_pointer_seen [4];
  int         grant_edge [$];
  int         grant_edge_core [$];

  // reset tracking
  bit armed = 0;
  bit in_reset = 0;
  int reset_edge = 0;
  int release_edge = 0;

  // windows in which a slot can be released, and TIMEOUT changes
  int release_from [$];
  int release_to [$];
  int timeout_from [$];
  int timeout_to [$];

  // CORE_DISABLE as placements see it, oldest first. Entry i can be in force from disable_from[i] and is in force
  // from disable_to[i] on.
  logic [3:0] disable_value [$];
  int         disable_from [$];
  int         disable_to [$];
  int         disable_open = -1;

  // event counts since the last core reset
  int stamps_seen = 0;
  int stalls_seen = 0;
  int warps_seen = 0;
  int fences_seen = 0;
  int errors_expected = 0;
  int migrations = 0;
  bit migrations_exact = 1;
  int live_quads = 0;
  int warps_in_flight = 0;
  int unfenced_ended = 0;
  int warps_per_core [4];
  int max_in_flight [4];
  int in_flight [4];
  int worst_stamp_latency = 0;
  int worst_completion_latency = 0;
  int worst_tile_end_latency = 0;
  int worst_queue_latency = -1;
  int worst_grant_latency = -1;
  int last_warp [4];
  int last_close_edge [4];
  int last_beat_edge [4];

  // tiles whose next timeout close the bench holds back behind other closes of their core
  bit close_held [TILES];

  task automatic fail(input string reason);
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    failures++;
  endtask

  // model state
  task automatic clear_model();
    for (int t = 0; t < TILES; t++) begin
      pending_head[t] = -1;
      pending_tail[t] = -1;
      pending_count[t] = 0;
      stamps_head[t] = -1;
      stamps_tail[t] = -1;
      passes_head[t] = -1;
      passes_tail[t] = -1;
      passes_count[t] = 0;
      tile_open_pass[t] = -1;
      tile_last_draw[t] = 0;
      tile_fence_edge[t] = -1;
      tile_first_beat_edge[t] = -1;
      tile_last_core[t] = -1;
      map_core[t] = t[1:0];
      close_held[t] = 0;
    end
    resident.delete();
    for (int s = 0; s < SERIALS; s++) begin
      quad_state[s] = QUAD_NONE;
    end
    for (int c = 0; c < 4; c++) begin
      for (int w = 0; w < 64; w++) begin
        warp_busy[c][w] = 0;
      end
      credits[c] = 0;
      warps_per_core[c] = 0;
      max_in_flight[c] = 0;
      in_flight[c] = 0;
      last_warp[c] = -1;
      last_close_edge[c] = -1;
      last_beat_edge[c] = -1000;
      queue_write_edge[c].delete();
    end
    grant_edge.delete();
    grant_edge_core.delete();
    beat_open = 0;
    release_from.delete();
    release_to.delete();
    stamps_seen = 0;
    stalls_seen = 0;
    warps_seen = 0;
    fences_seen = 0;
    errors_expected = 0;
    migrations = 0;
    migrations_exact = 1;
    live_quads = 0;
    warps_in_flight = 0;
    unfenced_ended = 0;
  endtask

  bit trace = 0;

  initial begin
    trace = $test$plusargs("trace");
    clear_model();
    disable_value.push_back(4'b0000);
    disable_from.push_back(-1000000);
    disable_to.push_back(-1000000);
  end

  // per tile lists, kept as linked lists in flat arrays
  task automatic pending_push(input int tile, input int serial);
    quad_next[serial] = -1;
    if (pending_count[tile] == 0) pending_head[tile] = serial;
    else quad_next[pending_tail[tile]] = serial;
    pending_tail[tile] = serial;
    pending_count[tile]++;
  endtask

  task automatic pending_pop(input int tile);
    pending_head[tile] = quad_next[pending_head[tile]];
    pending_count[tile]--;
  endtask

  task automatic stamps_push(input int tile, input int stamp);
    stamp_next[stamp] = -1;
    if (stamps_head[tile] < 0) stamps_head[tile] = stamp;
    else stamp_next[stamps_tail[tile]] = stamp;
    stamps_tail[tile] = stamp;
  endtask

  task automatic passes_push(input int tile, input int pass);
    pass_next[pass] = -1;
    if (passes_count[tile] == 0) passes_head[tile] = pass;
    else pass_next[passes_tail[tile]] = pass;
    passes_tail[tile] = pass;
    passes_count[tile]++;
  endtask

  task automatic passes_pop(input int tile);
    passes_head[tile] = pass_next[passes_head[tile]];
    passes_count[tile]--;
  endtask

  // queries for the testbench
  function automatic bit quiet();
    return live_quads == 0 && warps_in_flight == 0 && unfenced_ended == 0 && !beat_open;
  endfunction

  function automatic bit tile_open(input int tile);
    return tile_open_pass[tile] >= 0;
  endfunction

  function automatic bit tile_resident(input int tile);
    return passes_count[tile] > 0;
  endfunction

  function automatic int open_pass_count();
    int count = 0;
    for (int t = 0; t < TILES; t++) begin
      if (tile_open_pass[t] >= 0) count++;
    end
    return count;
  endfunction

  function automatic string drain_report();
    for (int t = 0; t < TILES; t++) begin
      if (pending_count[t] > 0) begin
        return $sformatf("tile %0d still has %0d covered quads that were never dispatched", t, pending_count[t]);
      end
    end
    for (int c = 0; c < 4; c++) begin
      for (int w = 0; w < 64; w++) begin
        if (warp_busy[c][w]) return $sformatf("warp %0d of core %0d was never completed", w, c);
      end
    end
    for (int t = 0; t < TILES; t++) begin
      for (int pass = passes_head[t]; passes_count[t] > 0 && pass >= 0; pass = pass_next[pass]) begin
        if (pass_ended[pass]) begin
          return $sformatf("tile %0d ended at cycle %0d and was never fenced", t, pass_end_edge[pass]);
        end
      end
    end
    return "nothing outstanding";
  endfunction

  task automatic set_map(input int tile, input logic [1:0] core);
    map_core[tile] = core;
  endtask

  task automatic note_held_close(input int tile);
    close_held[tile] = 1;
  endtask

  task automatic note_timeout_write(input int from, input int to);
    timeout_from.push_back(from);
    timeout_to.push_back(to);
  endtask

  function automatic bit timeout_changed(input int start, input int stop);
    for (int i = 0; i < timeout_from.size(); i++) begin
      if (timeout_from[i] <= stop && timeout_to[i] >= start) return 1;
    end
    return 0;
  endfunction

  function automatic bit release_window(input int start, input int stop);
    for (int i = 0; i < release_from.size(); i++) begin
      if (release_from[i] <= stop && release_to[i] >= start) return 1;
    end
    return 0;
  endfunction

  function automatic bit release_possible(input int edge_number);
    return release_to.size() > 0 && release_to[release_to.size() - 1] >= edge_number;
  endfunction

  // core disable history
  task automatic disable_write_offered(input int edge_number);
    if (disable_open < 0) disable_open = edge_number;
  endtask

  task automatic disable_write_dropped();
    disable_open = -1;
  endtask

  task automatic note_disable(input logic [3:0] value, input int from, input int to);
    if (value == disable_now()) begin
      disable_open = -1;
      return;
    end
    disable_value.push_back(value);
    disable_from.push_back(from);
    disable_to.push_back(to);
    disable_open = -1;
    if (trace) $display("%0d: CORE_DISABLE %b from edge %0d, surely from %0d", cycle, value, from, to);

    // a new tile that waited with every core disabled, or one that now finds the enabled cores full, can release a slot
    if (enabled_count(value) > 0 && resident.size() >= enabled_count(value) * SLOTS) open_release_window(cycle);
  endtask

  function automatic int enabled_count(input logic [3:0] value);
    return 4 - $countones(value);
  endfunction

  function automatic bit disable_possible(input int index, input int first, input int last);
    int last_edge;
    last_edge = index + 1 < disable_value.size() ? disable_to[index + 1] - 1 : 1 << 30;
    return disable_from[index] <= last && last_edge >= first;
  endfunction

  function automatic bit core_may_be_enabled(input int core, input int first, input int last);
    if (disable_open >= 0 && last >= disable_open) return 1;
    for (int i = disable_value.size() - 1; i >= 0; i--) begin
      if (disable_possible(i, first, last) && !disable_value[i][core]) return 1;
    end
    return 0;
  endfunction

  function automatic bit core_surely_enabled(input int core, input int first, input int last);
    if (disable_open >= 0 && last >= disable_open) return 0;
    for (int i = disable_value.size() - 1; i >= 0; i--) begin
      if (disable_possible(i, first, last) && disable_value[i][core]) return 0;
    end
    return 1;
  endfunction

  // fewest enabled cores that a placement from this edge on can see, leaving out the value with every core
  // disabled, which releases nothing. 0 when that is the only value.
  function automatic int fewest_enabled(input int edge_number);
    int fewest = 0;
    if (disable_open >= 0) return 1;
    for (int i = 0; i < disable_value.size(); i++) begin
      int count;
      count = enabled_count(disable_value[i]);
      if (disable_possible(i, edge_number, 1 << 30) && count > 0 && (fewest == 0 || count < fewest)) fewest = count;
    end
    return fewest;
  endfunction

  function automatic logic [3:0] disable_now();
    return disable_value[disable_value.size() - 1];
  endfunction

  task automatic open_release_window(input int edge_number);
    if (release_to.size() > 0 && release_to[release_to.size() - 1] >= edge_number) begin
      release_to[release_to.size() - 1] = edge_number + RELEASE_GRACE;
    end else begin
      release_from.push_back(edge_number);
      release_to.push_back(edge_number + RELEASE_GRACE);
    end
    foreach (resident[i]) begin
      int rt;
      rt = resident[i];
      for (int other = passes_head[rt]; other >= 0; other = pass_next[other]) pass_movable[other] = 1;
    end
  endtask

  // the occupancy bounds taken when a pass opens hold only if no change of CORE_DISABLE can fall before its placement
  function automatic bit disable_settled(input int first, input int last);
    if (disable_open >= 0 && last >= disable_open) return 0;
    for (int i = disable_value.size() - 1; i > 0; i--) begin
      if (disable_from[i] <= last && disable_to[i] >= first) return 0;
      if (disable_to[i] < first) break;
    end
    return 1;
  endfunction

  task automatic review_prediction(input int pass, input int edge_number);
    if (pass_predicted[pass] && !disable_settled(pass_first_edge[pass], edge_number)) begin
      pass_predicted[pass] = 0;
      pass_core[pass] = -1;
    end
  endtask

  // placement
  task automatic open_pass(input int tile, input int edge_number);
    int pass;
    bit fresh;
    int others;
    int enabled;
    int bound [4];
    int pinned [4];

    if (pass_count >= PASSES) begin
      fail("testbench capacity: too many tile passes");
      $finish;
    end
    pass = pass_count++;
    fresh = passes_count[tile] == 0;
    pass_tile[pass] = tile;
    pass_ended[pass] = 0;
    pass_end_edge[pass] = -1;
    pass_quads_in[pass] = 0;
    pass_quads_out[pass] = 0;
    pass_warps_open[pass] = 0;
    pass_core[pass] = -1;
    pass_predicted[pass] = 0;
    pass_first_edge[pass] = edge_number;
    pass_movable[pass] = 0;
    pass_due[pass] = -1;
    pass_due_by_completion[pass] = 0;

    // upper bound on the occupied slots of each core when this pass is placed, and the part known for sure
    bound = '{0, 0, 0, 0};
    pinned = '{0, 0, 0, 0};
    others = 0;
    foreach (resident[i]) begin
      int first;
      if (resident[i] == tile) continue;
      others++;
      first = passes_head[resident[i]];
      review_prediction(first, edge_number);
      if (passes_count[resident[i]] == 1 && pass_core[first] >= 0 && !pass_movable[first]) begin
        bound[pass_core[first]]++;
        pinned[pass_core[first]]++;
      end else begin
        for (int c = 0; c < 4; c++) bound[c]++;
      end
    end
    for (int c = 0; c < 4; c++) begin
      pass_bound[pass][c] = bound[c];
      pass_pinned[pass][c] = pinned[c];
    end

    enabled = fewest_enabled(edge_number);
    if (enabled > 0 && others >= enabled * SLOTS) open_release_window(edge_number);
    if (release_possible(edge_number)) pass_movable[pass] = 1;

    if (fresh) resident.push_back(tile);
    passes_push(tile, pass);
    tile_open_pass[tile] = pass;

    if (fresh && !pass_movable[pass] && bound[map_core[tile]] < SLOTS
        && core_surely_enabled(map_core[tile], edge_number, edge_number)) begin
      pass_core[pass] = map_core[tile];
      pass_predicted[pass] = 1;
    end
  endtask

  task automatic resolve_core(input int pass, input int core, input int edge_number);
    int tile = pass_tile[pass];
    int home = map_core[tile];
    int first = pass_first_edge[pass] + 3;
    bit settled = disable_settled(pass_first_edge[pass], edge_number);

    tile_last_core[tile] = core;
    review_prediction(pass, edge_number);
    if (pass_core[pass] != core && !core_may_be_enabled(core, first, edge_number)) begin
      fail($sformatf("tile %0d was placed on core %0d, which was disabled from cycle %0d to %0d", tile, core, first, edge_number));
    end
    if (pass_core[pass] < 0) begin
      if (!pass_movable[pass] && core != home) begin
        if (settled && pass_bound[pass][home] < SLOTS && core_surely_enabled(home, first, edge_number)) begin
          fail($sformatf("tile %0d was placed on core %0d although its home core %0d had a free slot (at most %0d of %0d taken)",
                         tile, core, home, pass_bound[pass][home], SLOTS));
        end else if (settled && pass_pinned[pass][core] >= SLOTS) begin
          fail($sformatf("tile %0d migrated to core %0d, which had no free slot", tile, core));
        end
        migrations++;
      end
      if (pass_movable[pass] && core != home) migrations_exact = 0;
      if (core != home) map_core[tile] = core;
      pass_core[pass] = core;
    end else if (pass_core[pass] != core) begin
      if (pass_movable[pass]) begin
        migrations_exact = 0;
        map_core[tile] = core;
        pass_core[pass] = core;
      end else if (pass_predicted[pass]) begin
        fail($sformatf("tile %0d was placed on core %0d, expected its home core %0d (at most %0d of %0d slots taken there)",
                       tile, core, pass_core[pass], pass_bound[pass][pass_core[pass]], SLOTS));
        pass_core[pass] = core;
      end else begin
        fail($sformatf("one pass of tile %0d went to cores %0d and %0d without a release", tile, pass_core[pass], core));
        pass_core[pass] = core;
      end
    end
    pass_predicted[pass] = 0;
  endtask

  task automatic check_due(input int pass, input int edge_number, input bit by_completion);
    if (pass_ended[pass] && pass_due[pass] < 0 && pass_quads_out[pass] == pass_quads_in[pass] && pass_warps_open[pass] == 0) begin
      pass_due[pass] = edge_number;
      pass_due_by_completion[pass] = by_completion;
    end
  endtask

  // stamps
  task automatic take_stamp(input int edge_number);
    int tile = stamp_tile;
    int pass;
    int stamp;
    int covered = 0;

    if (stamp_count >= STAMPS) begin
      fail("testbench capacity: too many stamps");
      $finish;
    end
    if (tile_open_pass[tile] < 0) open_pass(tile, edge_number);
    pass = tile_open_pass[tile];
    stamp = stamp_count++;
    stamp_tile_id[stamp] = tile;
    stamp_pass[stamp] = pass;
    stamp_edge[stamp] = edge_number;
    stamp_draw[stamp] = stamp_quad[63:52];
    stamp_end[stamp] = stamp_tile_end;

    for (int q = 0; q < 4; q++) begin
      logic [63:0] record;
      int serial;
      record = stamp_quad[64 * q +: 64];
      serial = record[51:28];
      if (serial >= SERIALS || quad_state[serial] != QUAD_NONE) begin
        fail($sformatf("testbench: quad serial %0d reused", serial));
        continue;
      end
      quad_record[serial] = record;
      if (record[27:24] != 0) begin
        quad_state[serial] = QUAD_LIVE;
        quad_stamp[serial] = stamp;
        pending_push(tile, serial);
        covered++;
        live_quads++;
      end else begin
        quad_state[serial] = QUAD_UNCOVERED;
      end
    end
    stamp_covered[stamp] = covered;
    stamp_left[stamp] = covered;
    pass_quads_in[pass] += covered;
    stamps_push(tile, stamp);
    tile_last_draw[tile] = stamp_quad[63:52];
    stamps_seen++;
    if (trace) $display("%0d: stamp tile %0d draw %0d end %0d covered %0d", edge_number, tile, stamp_quad[63:52], stamp_tile_end, covered);

    if (stamp_tile_end) begin
      pass_ended[pass] = 1;
      pass_end_edge[pass] = edge_number;
      tile_open_pass[tile] = -1;
      unfenced_ended++;
      check_due(pass, edge_number, 0);
    end
  endtask

  // dispatch
  task automatic take_beat(input int edge_number);
    if (beat_open) begin
      beat_open = 0;
      if (disp_valid && disp_beat && disp_core == beat_core && disp_warp == beat_warp) begin
        finish_warp(edge_number);
        return;
      end
      fail($sformatf("beat 1 of warp %0d of core %0d did not follow its beat 0 of cycle %0d", beat_warp, beat_core, beat_edge));
      if (!disp_valid || disp_beat) return;
    end
    if (!disp_valid) return;
    if (disp_beat) begin
      fail($sformatf("beat 1 of warp %0d of core %0d came without a beat 0", disp_warp, disp_core));
      return;
    end
    beat_open = 1;
    beat_core = disp_core;
    beat_warp = disp_warp;
    beat_mask = disp_quad_valid;
    beat_data = disp_data;
    beat_edge = edge_number;
    if (internal_events) take_grant(edge_number);
    if (credits[disp_core] == 0) begin
      fail($sformatf("core %0d was sent warp %0d without a credit", disp_core, disp_warp));
    end else begin
      credits[disp_core]--;
    end
    if (warp_busy[disp_core][disp_warp]) begin
      fail($sformatf("warp ID %0d of core %0d was given again before its completion", disp_warp, disp_core));
    end
  endtask

  // the first beat of every warp follows the oldest grant not yet sent
  task automatic take_grant(input int edge_number);
    int granted;
    int core;
    int latency;
    if (grant_edge.size() == 0) begin
      fail($sformatf("beat 0 of warp %0d of core %0d without a grant", disp_warp, disp_core));
      return;
    end
    granted = grant_edge.pop_front();
    core = grant_edge_core.pop_front();
    latency = edge_number - 1 - granted;
    if (core != disp_core) begin
      fail($sformatf("beat 0 of warp %0d went to core %0d, the grant at cycle %0d to core %0d", disp_warp, disp_core, granted, core));
    end else if (latency_check) begin
      if (latency > worst_grant_latency) worst_grant_latency = latency;
      if (latency > GRANT_TO_BEAT) begin
        fail($sformatf("core %0d: first beat of warp %0d by edge %0d after its grant at cycle %0d (bound %0d)",
                       core, disp_warp, latency, granted, GRANT_TO_BEAT));
      end
    end
  endtask

  function automatic bit mask_is_prefix(input logic [3:0] mask);
    return mask == 4'b0000 || mask == 4'b0001 || mask == 4'b0011 || mask == 4'b0111 || mask == 4'b1111;
  endfunction

  task automatic finish_warp(input int edge_number);
    logic [63:0] records [8];
    int serials [8];
    logic [3:0] mask1 = disp_quad_valid;
    int count = 0;
    int tile;
    int pass;
    int draw;
    int core = beat_core;
    int warp = beat_warp;
    int last_stamp;
    int cursor;
    int written = -1;

    // a core's ready queue is read in order, so its warps go out in the order written
    if (internal_events) begin
      if (queue_write_edge[core].size() == 0) begin
        fail($sformatf("warp %0d of core %0d was dispatched without a write into the ready queue", warp, core));
      end else begin
        written = queue_write_edge[core].pop_front();
      end
    end

    if (!mask_is_prefix(beat_mask) || !mask_is_prefix(mask1) || beat_mask == 0 || (beat_mask != 4'b1111 && mask1 != 0)) begin
      fail($sformatf("warp %0d of core %0d: disp_quad_valid %b then %b does not fill positions from 0", warp, core, beat_mask, mask1));
      return;
    end
    for (int q = 0; q < 4; q++) begin
      if (beat_mask[q]) records[count++] = beat_data[64 * q +: 64];
    end
    for (int q = 0; q < 4; q++) begin
      if (mask1[q]) records[count++] = disp_data[64 * q +: 64];
    end

    for (int i = 0; i < count; i++) begin
      logic [63:0] record;
      int serial;
      record = records[i];
      serial = record[51:28];
      if (serial >= SERIALS || quad_state[serial] == QUAD_NONE) begin
        fail($sformatf("warp %0d of core %0d, position %0d: quad %h was never sent to the block", warp, core, i, records[i]));
        return;
      end
      if (quad_state[serial] == QUAD_UNCOVERED) begin
        fail($sformatf("warp %0d of core %0d, position %0d: uncovered quad %h was dispatched", warp, core, i, records[i]));
        return;
      end
      if (quad_state[serial] == QUAD_SENT) begin
        fail($sformatf("warp %0d of core %0d, position %0d: quad %h was dispatched twice", warp, core, i, records[i]));
        return;
      end
      if (records[i] != quad_record[serial]) begin
        fail($sformatf("warp %0d of core %0d, position %0d: quad %h arrived as %h", warp, core, i, quad_record[serial], records[i]));
      end
      serials[i] = serial;
    end

    tile = stamp_tile_id[quad_stamp[serials[0]]];
    pass = stamp_pass[quad_stamp[serials[0]]];
    draw = stamp_draw[quad_stamp[serials[0]]];
    for (int i = 0; i < count; i++) begin
      int stamp;
      stamp = quad_stamp[serials[i]];
      if (stamp_tile_id[stamp] != tile) begin
        fail($sformatf("warp %0d of core %0d holds quads of tiles %0d and %0d", warp, core, tile, stamp_tile_id[stamp]));
        return;
      end
      if (stamp_pass[stamp] != pass) begin
        fail($sformatf("warp %0d of core %0d holds quads of two passes of tile %0d", warp, core, tile));
        return;
      end
      if (stamp_draw[stamp] != draw) begin
        fail($sformatf("warp %0d of core %0d holds quads of draws %0d and %0d", warp, core, draw, stamp_draw[stamp]));
      end
    end

    // order within the tile
    cursor = pending_head[tile];
    for (int i = 0; i < count; i++) begin
      if (i >= pending_count[tile] || cursor != serials[i]) begin
        fail($sformatf("tile %0d: warp %0d of core %0d position %0d holds quad serial %0d, expected serial %0d next",
                       tile, warp, core, i, serials[i], i < pending_count[tile] ? cursor : -1));
        return;
      end
      cursor = quad_next[cursor];
    end
    if (passes_count[tile] == 0 || passes_head[tile] != pass) begin
      fail($sformatf("tile %0d: a later pass was dispatched before the earlier pass was fenced", tile));
    end

    check_open_span(tile, draw, quad_stamp[serials[0]], quad_stamp[serials[count - 1]]);

    for (int i = 0; i < count; i++) begin
      pending_pop(tile);
      quad_state[serials[i]] = QUAD_SENT;
      stamp_left[quad_stamp[serials[i]]]--;
    end
    live_quads -= count;
    pass_quads_out[pass] += count;
    resolve_core(pass, core, edge_number);

    warp_busy[core][warp] = 1;
    warp_pass[core][warp] = pass;
    last_warp[core] = warp;
    in_flight[core]++;
    if (in_flight[core] > max_in_flight[core]) max_in_flight[core] = in_flight[core];
    pass_warps_open[pass]++;
    warps_in_flight++;
    warps_seen++;
    warps_per_core[core]++;
    if (tile_first_beat_edge[tile] < 0) tile_first_beat_edge[tile] = beat_edge;

    last_stamp = quad_stamp[serials[count - 1]];
    if (trace) $display("%0d: warp %0d core %0d tile %0d quads %0d (first beat %0d)", edge_number, warp, core, tile, count, beat_edge);
    check_close(tile, pass, draw, count, last_stamp, warp, core, written);

    while (stamps_head[tile] >= 0 && stamp_left[stamps_head[tile]] == 0) begin
      if (stamps_head[tile] == stamps_tail[tile]) stamps_tail[tile] = -1;
      stamps_head[tile] = stamp_next[stamps_head[tile]];
    end
  endtask

  // draw changes and timeouts inside the span of a warp
  task automatic check_open_span(input int tile, input int draw, input int first_stamp, input int final_stamp);
    int previous = -1;
    bit in_span = 0;
    int timeout = timeout_cycles;

    for (int stamp = stamps_head[tile]; stamp >= 0; stamp = stamp_next[stamp]) begin
      if (stamp == first_stamp) in_span = 1;
      if (!in_span) continue;
      if (stamp_draw[stamp] != draw) begin
        fail($sformatf("tile %0d: warp kept open across a stamp of draw %0d (cycle %0d)", tile, stamp_draw[stamp], stamp_edge[stamp]));
      end
      if (stamp_covered[stamp] > 0) begin
        if (strict && previous >= 0 && timeout != 0 && stamp_edge[stamp] - stamp_edge[previous] > timeout
            && !timeout_changed(stamp_edge[previous], stamp_edge[stamp])) begin
          fail($sformatf("tile %0d: warp kept open from cycle %0d to %0d with TIMEOUT %0d",
                         tile, stamp_edge[previous], stamp_edge[stamp], timeout));
        end
        previous = stamp;
      end
      if (stamp == final_stamp) break;
    end
  endtask

  // why the warp closed
  task automatic check_close(input int tile, input int pass, input int draw, input int count, input int last_stamp,
                             input int warp, input int core, input int written);
    int closing = -1;
    bit legal = 0;
    int next_covered = -1;
    int timeout = timeout_cycles;
    bit after = 0;
    bit held = 0;
    int due;
    string reason = "";

    if (count == 8) begin
      legal = 1;
      closing = stamp_edge[last_stamp];
    end else if (stamp_left[last_stamp] > 0) begin
      reason = "the same stamp still had quads for it";
    end else if (stamp_end[last_stamp]) begin
      legal = 1;
      closing = stamp_edge[last_stamp];
    end else begin
      for (int stamp = stamps_head[tile]; stamp >= 0; stamp = stamp_next[stamp]) begin
        if (stamp == last_stamp) begin
          after = 1;
          continue;
        end
        if (!after) continue;

        // a stamp taken after the expiry finds the warp closed already
        if (timeout != 0 && stamp_edge[stamp] > stamp_edge[last_stamp] + timeout
            && !timeout_changed(stamp_edge[last_stamp], stamp_edge[stamp])) begin
          break;
        end
        if (stamp_draw[stamp] != draw) begin
          legal = 1;
          closing = stamp_edge[stamp];
          break;
        end
        if (stamp_covered[stamp] > 0) begin
          next_covered = stamp;
          break;
        end
        if (stamp_end[stamp]) begin
          legal = 1;
          closing = stamp_edge[stamp];
          break;
        end
      end
      if (!legal) begin
        int expiry;
        bit changed;
        expiry = stamp_edge[last_stamp] + timeout;
        changed = timeout_changed(stamp_edge[last_stamp], beat_edge);
        if (changed) begin
          legal = 1;
        end else if (timeout == 0) begin
          reason = "TIMEOUT is 0";
        end else if (beat_edge < expiry) begin
          reason = $sformatf("first beat at cycle %0d, before the timeout could expire at cycle %0d", beat_edge, expiry);
        end else if (strict && next_covered >= 0 && stamp_edge[next_covered] <= expiry) begin
          reason = $sformatf("the next stamp of the tile came at cycle %0d, by the expiry at cycle %0d, and must have joined",
                             stamp_edge[next_covered], expiry);
        end else begin
          legal = 1;
          closing = expiry;
          held = close_held[tile];
          close_held[tile] = 0;
        end
      end
    end

    if (!legal && release_window(stamp_edge[last_stamp], beat_edge)) begin
      legal = 1;
      closing = -1;
    end
    if (!legal) begin
      fail($sformatf("warp %0d of core %0d (tile %0d) closed with %0d quads without a closing event: %s",
                     warp, core, tile, count, reason));
    end
    if (strict && closing >= 0) begin
      if (closing < last_close_edge[core]) begin
        fail($sformatf("core %0d: warp %0d closed at cycle %0d went out after a warp that closed at cycle %0d",
                       core, warp, closing, last_close_edge[core]));
      end
      last_close_edge[core] = closing;
    end

    // a held-back close has no bound, and a warp queued behind another of its core goes out two edges after it
    if (held) closing = -1;
    due = closing + STAMP_TO_BEAT;
    if (last_beat_edge[core] + 2 > due) due = last_beat_edge[core] + 2;
    last_beat_edge[core] = beat_edge;
    if (latency_check && closing >= 0 && due == closing + STAMP_TO_BEAT && beat_edge - closing > worst_stamp_latency) begin
      worst_stamp_latency = beat_edge - closing;
    end
    if (latency_check && closing >= 0 && beat_edge > due) begin
      fail($sformatf("tile %0d: first beat at cycle %0d, %0d cycles after the closing stamp or expiry at cycle %0d (due by cycle %0d)",
                     tile, beat_edge, beat_edge - closing, closing, due - 1));
    end
    if (latency_check && closing >= 0 && written >= 0) begin
      if (written - closing > worst_queue_latency) worst_queue_latency = written - closing;
      if (written - closing > STAMP_TO_QUEUE) begin
        fail($sformatf("tile %0d: warp written into the ready queue of core %0d by edge %0d after the closing stamp or expiry at cycle %0d (bound %0d)",
                       tile, core, written - closing, closing, STAMP_TO_QUEUE));
      end
    end
  endtask

  // ready-queue writes and grants, seen at the edge after the one that loaded them
  task automatic take_internal(input int edge_number);
    logic [5:0] queued;
    for (int c = 0; c < 4; c++) begin
      queued = ready_write_pointer[c] - write_pointer_seen[c];
      for (int n = 0; n < int'(queued); n++) queue_write_edge[c].push_back(edge_number - 1);
    end
    if (grant_valid && !grant_beat) begin
      grant_edge.push_back(edge_number - 1);
      grant_edge_core.push_back(grant_core);
    end
  endtask

  // completions, credits and fences
  task automatic take_completion(input int edge_number);
    int pass;
    if (!cmp_valid) return;
    if (trace) $display("%0d: completion core %0d warp %0d", edge_number, cmp_core, cmp_warp);
    if (!warp_busy[cmp_core][cmp_warp]) begin
      errors_expected++;
      return;
    end
    pass = warp_pass[cmp_core][cmp_warp];
    warp_busy[cmp_core][cmp_warp] = 0;
    warps_in_flight--;
    in_flight[cmp_core]--;
    pass_warps_open[pass]--;
    check_due(pass, edge_number, 1);
  endtask

  task automatic take_credits();
    for (int c = 0; c < 4; c++) begin
      if (disp_credit[c]) begin
        if (credits[c] >= 63) begin
          errors_expected++;
        end else begin
          credits[c]++;
        end
      end
    end
  endtask

  task automatic take_fence(input int edge_number);
    int tile;
    int pass;
    if (!fence_valid) return;
    tile = fence_tile;
    if (trace) $display("%0d: fence tile %0d core %0d", edge_number, fence_tile, fence_core);
    if (passes_count[tile] == 0) begin
      fail($sformatf("fence for tile %0d on core %0d, which has no pass waiting for one", tile, fence_core));
      return;
    end
    pass = passes_head[tile];
    if (!pass_ended[pass]) begin
      fail($sformatf("fence for tile %0d before its tile end", tile));
      return;
    end
    if (pass_due[pass] < 0) begin
      fail($sformatf("fence for tile %0d before all its completions (%0d of %0d quads dispatched, %0d warps not completed)",
                     tile, pass_quads_out[pass], pass_quads_in[pass], pass_warps_open[pass]));
      return;
    end
    review_prediction(pass, edge_number);
    if (pass_core[pass] >= 0 && pass_core[pass] != fence_core && !pass_movable[pass]) begin
      fail($sformatf("fence for tile %0d names core %0d, but the tile was placed on core %0d", tile, fence_core, pass_core[pass]));
    end
    if (pass_core[pass] < 0 || pass_movable[pass]) resolve_core(pass, fence_core, edge_number);
    if (latency_check) begin
      int bound;
      bound = pass_due_by_completion[pass] ? COMPLETION_TO_FENCE : TILE_END_TO_FENCE;
      if (pass_due_by_completion[pass] && edge_number - pass_due[pass] > worst_completion_latency) begin
        worst_completion_latency = edge_number - pass_due[pass];
      end
      if (!pass_due_by_completion[pass] && edge_number - pass_due[pass] > worst_tile_end_latency) begin
        worst_tile_end_latency = edge_number - pass_due[pass];
      end
      if (edge_number - pass_due[pass] > bound) begin
        fail($sformatf("fence for tile %0d at cycle %0d, %0d cycles after the %s at cycle %0d (bound %0d)", tile, edge_number,
                       edge_number - pass_due[pass], pass_due_by_completion[pass] ? "last completion" : "tile end",
                       pass_due[pass], bound - 1));
      end
    end
    passes_pop(tile);
    unfenced_ended--;
    fences_seen++;
    tile_fence_edge[tile] = edge_number;
    tile_last_core[tile] = fence_core;
    if (passes_count[tile] == 0) begin
      foreach (resident[i]) begin
        if (resident[i] == tile) begin
          resident.delete(i);
          break;
        end
      end
    end
  endtask

  // per edge
  always @(posedge clk) begin
    int edge_number;
    edge_number = cycle;
    cycle <= cycle + 1;

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_edge = edge_number;
        if (armed) take_fence(edge_number);
      end else if (edge_number == reset_edge + 1) begin
        if (armed) take_fence(edge_number);
        clear_model();
      end else if (armed) begin
        if (disp_valid) fail("disp_valid high while the core is in reset");
        if (fence_valid) fail("fence_valid high while the core is in reset");
      end
    end else begin
      if (in_reset) begin
        if (edge_number == reset_edge + 1) clear_model();
        in_reset = 0;
        armed = 1;
        release_edge = edge_number;
      end
      if (armed) begin
        if (internal_events) take_internal(edge_number);
        take_beat(edge_number);
        take_fence(edge_number);
        if (edge_number >= release_edge + 4) take_completion(edge_number);
        if (stamp_valid && stamp_ready) take_stamp(edge_number);
        if (stamp_valid && !stamp_ready) stalls_seen++;
        if (edge_number >= release_edge + 4) take_credits();
      end
    end
    for (int c = 0; c < 4; c++) write_pointer_seen[c] = ready_write_pointer[c];
  end

endmodule
