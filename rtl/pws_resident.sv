module pws_resident #(
  parameter int SLOTS = 9
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     ctl_rst,
  input  logic                     test_mode,

  input  logic                     head_valid,
  input  logic [11:0]              head_tile,
  input  logic                     head_tile_end,
  input  logic [11:0]              head_draw,
  input  logic [3:0]               head_cover,
  input  logic                     lookup_hold,
  input  logic                     decide_hold,
  output logic                     advance,
  output logic                     promote,
  output logic                     take,

  output logic [11:0]              lookup_tile,
  output logic                     decide_valid,
  output logic [11:0]              decide_tile,
  input  logic [1:0]               home_core,
  input  logic [3:0]               staging_ok,
  input  logic                     core_disable_write,
  input  logic [3:0]               core_disable,
  output logic [3:0]               core_disabled,

  output logic                     migrate,
  output logic [1:0]               migrate_core,

  output logic                     pack_valid,
  output logic [1:0]               pack_core,
  output logic [$clog2(SLOTS)-1:0] pack_slot,
  output logic [4*SLOTS-1:0]       pack_slot_onehot,
  output logic                     pack_draw_change,
  output logic [2:0]               pack_count,
  output logic                     pack_tile_end,
  output logic                     flush,

  input  logic                     decrement_valid,
  input  logic [1:0]               decrement_core,
  input  logic [$clog2(SLOTS)-1:0] decrement_slot,
  input  logic [3:0]               decrement_count,

  output logic                     fence_valid,
  output logic [1:0]               fence_core,
  output logic [11:0]              fence_tile,

  output logic                     event_migration,
  output logic                     event_release
);

  localparam int SW = $clog2(SLOTS);
  localparam int N = 4 * SLOTS;
  localparam int OCCUPANCY_WIDTH = $clog2(SLOTS + 1);
  // a slot takes no stamp from 1020 on, so four more quads always fit
  localparam logic [9:0] COUNT_LIMIT = 10'd1020;

  function automatic logic [SLOTS-1:0] first_slot(input logic [SLOTS-1:0] request);
    logic [SLOTS-1:0] below;
    below = request << 1;
    for (int span = 1; span < SLOTS; span = span * 2) begin
      below = below | (below << span);
    end
    return request & ~below;
  endfunction

  function automatic logic [SW-1:0] slot_index(input logic [SLOTS-1:0] onehot);
    logic [SW-1:0] index;
    index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (onehot[s]) begin
        index = index | SW'(s);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] first_core(input logic [3:0] request);
    return request & ~{request[2:0] | {request[1:0], 1'b0} | {request[0], 2'b0}, 1'b0};
  endfunction

  function automatic logic [1:0] core_index(input logic [3:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int c = 0; c < 4; c++) begin
      if (onehot[c]) begin
        index = index | 2'(c);
      end
    end
    return index;
  endfunction

  // slot state, flattened core-major
  logic [N-1:0][11:0] slot_tile;
  logic [N-1:0][11:0] slot_draw;
  logic [N-1:0]       slot_valid;
  logic [N-1:0]       slot_finished;
  logic [N-1:0]       slot_pending;
  logic [N-1:0]       slot_zero;
  logic [N-1:0]       slot_near_full;

  logic [N-1:0] alloc_en;
  logic [N-1:0] join_en;
  logic [N-1:0] decrement_en;
  logic [N-1:0] fence_en;
  logic [N-1:0] release_en;

  // lookup stage, where the map data arrives
  logic         lookup_valid;
  logic         lookup_tile_end;
  logic [11:0]  lookup_draw;
  logic [2:0]   lookup_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= advance | (lookup_valid & ~promote);
    end
    if (advance) begin
      lookup_tile <= head_tile;
      lookup_tile_end <= head_tile_end;
      lookup_draw <= head_draw;
      lookup_count <= 3'(head_cover[0]) + 3'(head_cover[1]) + 3'(head_cover[2]) + 3'(head_cover[3]);
    end
  end

  // compare with every slot, one cycle ahead of the decision
  logic [N-1:0] lookup_match;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      lookup_match[i] = slot_valid[i] & (slot_tile[i] == lookup_tile);
    end
  end

  // decision stage
  logic              decide_tile_end;
  logic [11:0]       decide_draw;
  logic [2:0]        decide_count;
  logic [N-1:0]      decide_match;
  logic              decide_same_tile;
  logic [N-1:0]      allocated_last;
  logic [N-1:0]      hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
      allocated_last <= '0;
    end else begin
      decide_valid <= promote | (decide_valid & ~take);
      allocated_last <= alloc_en;
    end
    if (promote) begin
      decide_tile <= lookup_tile;
      decide_tile_end <= lookup_tile_end;
      decide_draw <= lookup_draw;
      decide_count <= lookup_count;
      decide_match <= lookup_match;
      decide_same_tile <= decide_valid & (lookup_tile == decide_tile);
    end else begin
      decide_match <= hit;
    end
  end

  // a slot written at the last edge was missed by the early compare. Its hit
  // is dropped unless the stamp carries the tile just written into it. A
  // waiting stamp keeps this corrected vector, since only its own decision
  // can write a slot's tile while it waits.
  assign hit = (decide_match & slot_valid & ~allocated_last) | (allocated_last & {N{decide_same_tile}});

  // mask of disabled cores, loaded by each CORE_DISABLE write
  // Only a reset of both domains clears it. Stamps taken before a control
  // reset alone can be placed long after it, and must still see the mask.
  // The strobe is ignored while ctl_rst is high, because at power-up the
  // control clock can stop before the strobe register is reset, and it then
  // holds its power-up value into the restart.
  always_ff @(posedge clk) begin
    if (rst & ctl_rst) begin
      core_disabled <= '0;
    end else if (core_disable_write & ~ctl_rst) begin
      core_disabled <= core_disable;
    end
  end

  // per core summaries, where a disabled core has no free slot
  logic [3:0]                  hit_core;
  logic [3:0]                  free_core;
  logic [N-1:0]                first_free;
  logic [3:0][SW-1:0]          first_free_index;
  logic [SW-1:0]               hit_slot;

  always_comb begin
    hit_slot = '0;
    for (int c = 0; c < 4; c++) begin
      hit_core[c] = |hit[c*SLOTS +: SLOTS];
      free_core[c] = ~&slot_valid[c*SLOTS +: SLOTS] & ~core_disabled[c];
      first_free[c*SLOTS +: SLOTS] = first_slot(~slot_valid[c*SLOTS +: SLOTS]);
      first_free_index[c] = slot_index(first_free[c*SLOTS +: SLOTS]);
      hit_slot = hit_slot | slot_index(hit[c*SLOTS +: SLOTS]);
    end
  end

  // hit slot fields
  logic        hit_any;
  logic        hit_finished;
  logic        hit_near_full;
  logic        hit_staging_ok;
  logic [11:0] hit_draw;

  always_comb begin
    hit_draw = '0;
    for (int i = 0; i < N; i++) begin
      hit_draw = hit_draw | (slot_draw[i] & {12{hit[i]}});
    end
  end

  assign hit_any = |hit;
  assign hit_finished = |(hit & slot_finished);
  assign hit_near_full = |(hit & slot_near_full);
  assign hit_staging_ok = |(hit_core & staging_ok);

  // least-loaded enabled core, lowest index on a tie
  logic [3:0][OCCUPANCY_WIDTH-1:0] occupancy;
  logic [3:0]         least;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      least[c] = ~core_disabled[c];
      for (int other = 0; other < 4; other++) begin
        if (other < c) begin
          least[c] = least[c] & (core_disabled[other] | (occupancy[c] < occupancy[other]));
        end
        if (other > c) begin
          least[c] = least[c] & (core_disabled[other] | (occupancy[c] <= occupancy[other]));
        end
      end
    end
  end

  // decision
  logic       decide_active;
  logic       join_ok;
  logic       alloc_ok;
  logic       release_request;
  logic       any_free;
  logic       home_free;
  logic [3:0] home_onehot;
  logic [3:0] target;
  logic [1:0] target_index;

  assign decide_active = decide_valid & ~decide_hold;
  assign any_free = |free_core;
  assign home_onehot = 4'b0001 << home_core;
  assign home_free = |(home_onehot & free_core);
  assign target = home_free ? home_onehot : least;
  assign target_index = core_index(target);

  assign join_ok = decide_active & hit_any & ~hit_finished & ~hit_near_full & hit_staging_ok;
  assign alloc_ok = decide_active & ~hit_any & any_free & |(target & staging_ok);
  // with every core disabled a new tile waits, and asks for no release
  assign release_request = decide_active & ~hit_any & ~any_free & ~&core_disabled;
  assign take = join_ok | alloc_ok;
  assign promote = lookup_valid & (~decide_valid | take);
  assign advance = head_valid & ~lookup_hold & (~lookup_valid | promote);

  assign migrate = alloc_ok & ~home_free;
  assign migrate_core = target_index;
  assign event_migration = migrate;

  // fence and release pickers, lowest core then lowest slot
  logic [N-1:0]          fence_first;
  logic [N-1:0]          release_first;
  logic [3:0]            fence_core_any;
  logic [3:0]            release_core_any;
  logic [3:0]            fence_core_pick;
  logic [3:0]            release_core_pick;
  logic [N-1:0]          release_candidate;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      release_candidate[c*SLOTS +: SLOTS] = slot_valid[c*SLOTS +: SLOTS] & ~slot_finished[c*SLOTS +: SLOTS]
                                           & slot_zero[c*SLOTS +: SLOTS] & {SLOTS{~core_disabled[c]}};
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      fence_first[c*SLOTS +: SLOTS] = first_slot(slot_pending[c*SLOTS +: SLOTS]);
      release_first[c*SLOTS +: SLOTS] = first_slot(release_candidate[c*SLOTS +: SLOTS]);
      fence_core_any[c] = |slot_pending[c*SLOTS +: SLOTS];
      release_core_any[c] = |release_candidate[c*SLOTS +: SLOTS];
    end
    fence_core_pick = first_core(fence_core_any);
    release_core_pick = first_core(release_core_any);
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        fence_en[c*SLOTS+s] = fence_first[c*SLOTS+s] & fence_core_pick[c];
        release_en[c*SLOTS+s] = release_first[c*SLOTS+s] & release_core_pick[c] & release_request;
      end
    end
  end

  assign event_release = release_request & |release_core_any;

  // slot enables
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        alloc_en[c*SLOTS+s] = alloc_ok & target[c] & first_free[c*SLOTS+s];
        join_en[c*SLOTS+s] = join_ok & hit[c*SLOTS+s];
        decrement_en[c*SLOTS+s] = decrement_valid & (decrement_core == 2'(c)) & (decrement_slot == SW'(s));
      end
    end
  end

  // clock gates for the slot fields and counters
  logic [3:0] field_clk;
  logic [3:0] count_clk;

  for (genvar c = 0; c < 4; c++) begin : g_gate
    pws_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (rst | decide_valid),
      .test_enable (test_mode),
      .gated_clk   (field_clk[c])
    );

    pws_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (rst | decide_valid | (decrement_valid & (decrement_core == 2'(c)))),
      .test_enable (test_mode),
      .gated_clk   (count_clk[c])
    );
  end

  // slots
  for (genvar i = 0; i < N; i++) begin : g_slot
    localparam int CORE = i / SLOTS;

    logic [11:0] tile_q;
    logic [11:0] draw_q;
    logic [9:0]  count_q;
    logic        zero_q;
    logic        near_full_q;
    logic        valid_q;
    logic        finished_q;
    logic        pending_q;
    logic        take_en;
    logic        finished_next;
    logic        zero_next;
    logic [9:0]  count_base;
    logic [9:0]  count_raised;

    assign take_en = alloc_en[i] | join_en[i];
    assign count_base = count_q - (decrement_en[i] ? 10'(decrement_count) : 10'd0);
    assign count_raised = count_base + 10'(decide_count);
    assign zero_next = take_en ? (count_raised == 10'd0) : (count_base == 10'd0);
    assign finished_next = (take_en & decide_tile_end) | (finished_q & ~fence_en[i]);

    always_ff @(posedge field_clk[CORE]) begin
      if (alloc_en[i]) begin
        tile_q <= decide_tile;
      end
      if (take_en) begin
        draw_q <= decide_draw;
      end
    end

    always_ff @(posedge count_clk[CORE]) begin
      if (rst) begin
        count_q <= '0;
        zero_q <= 1'b1;
        near_full_q <= 1'b0;
      end else begin
        count_q <= take_en ? count_raised : count_base;
        zero_q <= zero_next;
        near_full_q <= take_en ? (count_raised >= COUNT_LIMIT) : (count_base >= COUNT_LIMIT);
      end
    end

    // a tile end with nothing in flight, or a decrement to zero after the
    // tile end, sets the fence pending bit.
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        finished_q <= 1'b0;
        pending_q <= 1'b0;
      end else begin
        valid_q <= alloc_en[i] | (valid_q & ~fence_en[i] & ~release_en[i]);
        finished_q <= finished_next;
        pending_q <= ~fence_en[i] & (pending_q | (finished_next & zero_next));
      end
    end

    assign slot_tile[i] = tile_q;
    assign slot_draw[i] = draw_q;
    assign slot_valid[i] = valid_q;
    assign slot_finished[i] = finished_q;
    assign slot_pending[i] = pending_q;
    assign slot_zero[i] = zero_q;
    assign slot_near_full[i] = near_full_q;
  end

  // occupied slots per core
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        occupancy[c] <= '0;
      end else begin
        occupancy[c] <= occupancy[c]
                        + OCCUPANCY_WIDTH'(alloc_ok & target[c])
                        - OCCUPANCY_WIDTH'(fence_core_pick[c])
                        - OCCUPANCY_WIDTH'(release_request & release_core_pick[c]);
      end
    end
  end

  // packer stage
  always_ff @(posedge clk) begin
    if (rst) begin
      pack_valid <= 1'b0;
      flush <= 1'b0;
    end else begin
      pack_valid <= take;
      flush <= release_request;
    end
    pack_slot_onehot <= alloc_en | join_en;
    pack_core <= alloc_ok ? target_index : core_index(hit_core);
    pack_slot <= alloc_ok ? first_free_index[target_index] : hit_slot;
    pack_draw_change <= hit_any & (hit_draw != decide_draw);
    pack_count <= decide_count;
    pack_tile_end <= decide_tile_end;
  end

  // fence output
  logic [11:0] fence_pick_tile;

  always_comb begin
    fence_pick_tile = '0;
    for (int i = 0; i < N; i++) begin
      fence_pick_tile = fence_pick_tile | (slot_tile[i] & {12{fence_en[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fence_valid <= 1'b0;
      fence_core <= '0;
      fence_tile <= '0;
    end else begin
      fence_valid <= |fence_core_any;
      fence_core <= core_index(fence_core_pick);
      fence_tile <= fence_pick_tile;
    end
  end

endmodule
