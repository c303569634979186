`timescale 1ns/1ps

module pws_tb;

`ifdef PWS_BENCH_SLOTS
  localparam int SLOTS = `PWS_BENCH_SLOTS;
`else
  localparam int SLOTS = 9;
`endif
  localparam int BUFFER_DEPTH = 16;
  localparam int HOLD = -1;
  localparam int DEFAULT_DELAY = -2;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] NO_RESPONSE = 2'b11;
  localparam logic [31:0] MAP_RESET_WORD = 32'hE4E4_E4E4;
  localparam logic [15:0] FULL = 16'hFFFF;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] TIMEOUT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] CORE_DISABLE = 12'h00C;
  localparam logic [11:0] STAMPS = 12'h010;
  localparam logic [11:0] STALLS = 12'h014;
  localparam logic [11:0] MIGRATIONS = 12'h018;
  localparam logic [11:0] RELEASES = 12'h01C;
  localparam logic [11:0] WARPS = 12'h020;
  localparam logic [11:0] FENCES = 12'h024;
  localparam logic [11:0] ERRORS = 12'h028;
  localparam logic [11:0] MAP = 12'h400;

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.111;
  realtime high_time = 0.556;
  realtime low_time = 0.555;
  int max_cycles = 60000;
  logic [31:0] random_state = 32'h1;

  // clock and edge count
  logic clk = 1'b0;
  int cycle = 0;

  // ports
  logic         rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         stamp_valid = 1'b0;
  logic         stamp_ready;
  logic [11:0]  stamp_tile = '0;
  logic         stamp_tile_end = 1'b0;
  logic [255:0] stamp_quad = '0;
  logic         cmp_valid = 1'b0;
  logic [1:0]   cmp_core = '0;
  logic [5:0]   cmp_warp = '0;
  logic         fence_valid;
  logic [1:0]   fence_core;
  logic [11:0]  fence_tile;
  logic         disp_valid;
  logic [1:0]   disp_core;
  logic [5:0]   disp_warp;
  logic         disp_beat;
  logic [3:0]   disp_quad_valid;
  logic [255:0] disp_data;
  logic [3:0]   disp_credit = '0;
  logic         ctl_clk_out;
  logic         ctl_awvalid = 1'b0;
  logic         ctl_awready;
  logic [11:0]  ctl_awaddr = '0;
  logic         ctl_wvalid = 1'b0;
  logic         ctl_wready;
  logic [31:0]  ctl_wdata = '0;
  logic [3:0]   ctl_wstrb = '0;
  logic         ctl_bvalid;
  logic         ctl_bready = 1'b0;
  logic [1:0]   ctl_bresp;
  logic         ctl_arvalid = 1'b0;
  logic         ctl_arready;
  logic [11:0]  ctl_araddr = '0;
  logic         ctl_rvalid;
  logic         ctl_rready = 1'b0;
  logic [31:0]  ctl_rdata;
  logic [1:0]   ctl_rresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  pws dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .stamp_valid     (stamp_valid),
    .stamp_ready     (stamp_ready),
    .stamp_tile      (stamp_tile),
    .stamp_tile_end  (stamp_tile_end),
    .stamp_quad      (stamp_quad),
    .cmp_valid       (cmp_valid),
    .cmp_core        (cmp_core),
    .cmp_warp        (cmp_warp),
    .fence_valid     (fence_valid),
    .fence_core      (fence_core),
    .fence_tile      (fence_tile),
    .disp_valid      (disp_valid),
    .disp_core       (disp_core),
    .disp_warp       (disp_warp),
    .disp_beat       (disp_beat),
    .disp_quad_valid (disp_quad_valid),
    .disp_data       (disp_data),
    .disp_credit     (disp_credit),
    .ctl_clk_out     (ctl_clk_out),
    .ctl_awvalid     (ctl_awvalid),
    .ctl_awready     (ctl_awready),
    .ctl_awaddr      (ctl_awaddr),
    .ctl_wvalid      (ctl_wvalid),
    .ctl_wready      (ctl_wready),
    .ctl_wdata       (ctl_wdata),
    .ctl_wstrb       (ctl_wstrb),
    .ctl_bvalid      (ctl_bvalid),
    .ctl_bready      (ctl_bready),
    .ctl_bresp       (ctl_bresp),
    .ctl_arvalid     (ctl_arvalid),
    .ctl_arready     (ctl_arready),
    .ctl_araddr      (ctl_araddr),
    .ctl_rvalid      (ctl_rvalid),
    .ctl_rready      (ctl_rready),
    .ctl_rdata       (ctl_rdata),
    .ctl_rresp       (ctl_rresp),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

`ifdef PWS_BENCH_SLOTS
  defparam dut.SLOTS = SLOTS;
`endif

  // design registers named by the specification for the internal events.
  // They are read only in a build with PWS_INTERNAL_EVENTS defined, because the
  // sign-off also runs this bench on netlists that keep none of these names.
  wire [3:0][5:0] ready_write_pointer;
  wire            grant_valid;
  wire            grant_beat;
  wire [1:0]      grant_core;

`ifdef PWS_INTERNAL_EVENTS
  localparam bit INTERNAL_EVENTS = 1;

  for (genvar c = 0; c < 4; c++) begin : g_ready_queue
    assign ready_write_pointer[c] = dut.g_packer[c].u_packer.write_pointer;
  end

  assign grant_valid = dut.u_arbiter.grant_valid;
  assign grant_beat = dut.u_arbiter.grant_beat;
  assign grant_core = dut.u_arbiter.grant_core;
`else
  localparam bit INTERNAL_EVENTS = 0;

  assign ready_write_pointer = '0;
  assign grant_valid = 1'b0;
  assign grant_beat = 1'b0;
  assign grant_core = '0;
`endif

  // reference model
  logic [7:0] timeout_cycles = 8'd64;
  logic       strict = 1'b0;
  logic       latency_check = 1'b0;

  pws_ref reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .stamp_valid     (stamp_valid),
    .stamp_ready     (stamp_ready),
    .stamp_tile      (stamp_tile),
    .stamp_tile_end  (stamp_tile_end),
    .stamp_quad      (stamp_quad),
    .cmp_valid       (cmp_valid),
    .cmp_core        (cmp_core),
    .cmp_warp        (cmp_warp),
    .fence_valid     (fence_valid),
    .fence_core      (fence_core),
    .fence_tile      (fence_tile),
    .disp_valid      (disp_valid),
    .disp_core       (disp_core),
    .disp_warp       (disp_warp),
    .disp_beat       (disp_beat),
    .disp_quad_valid (disp_quad_valid),
    .disp_data       (disp_data),
    .disp_credit     (disp_credit),
    .ready_write_pointer (ready_write_pointer),
    .grant_valid     (grant_valid),
    .grant_beat      (grant_beat),
    .grant_core      (grant_core),
    .internal_events (INTERNAL_EVENTS),
    .timeout_cycles  (timeout_cycles),
    .strict          (strict),
    .latency_check   (latency_check)
  );

  // verdict
  int bench_failures = 0;

  function automatic int failures();
    return bench_failures + reference.failures;
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    bench_failures++;
  endtask

  task automatic finish_run();
    if (failures() == 0) begin
      $display("test=%s done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d checks failed", test_name, failures());
    end
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test=%s still running after %0d cycles", test_name, max_cycles));
      finish_run();
    end
    if (failures() >= 10) finish_run();
  end

  // random numbers
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // rasterizer
  typedef struct packed {
    logic [11:0]  tile;
    logic         tile_end;
    logic [255:0] quads;
    int           delay;
    int           at_edge;
  } stamp_t;

  typedef logic [$bits(stamp_t)-1:0] stamp_word_t;

  stamp_word_t stamp_queue [$];
  stamp_t next_stamp;
  bit     next_loaded = 0;
  int     next_wait = 0;
  int     stamps_taken = 0;
  int     last_take_edge = -1;
  int     tile_taken [4096];
  int     tile_take_edge [4096];
  int     tile_first_take [4096];
  int     tile_second_take [4096];
  int     tile_stamp_count [4096];
  int     tile_cursor [4] = '{0, 0, 0, 0};
  int     serial = 1;
  bit     stamp_hold = 0;

  initial begin
    for (int t = 0; t < 4096; t++) begin
      tile_taken[t] = 0;
      tile_take_edge[t] = -1;
      tile_first_take[t] = -1;
      tile_second_take[t] = -1;
      tile_stamp_count[t] = 0;
    end
  end

  always @(posedge clk) begin : rasterizer
    if (stamp_valid && stamp_ready) begin
      stamps_taken++;
      last_take_edge = cycle;
      tile_taken[stamp_tile]++;
      tile_take_edge[stamp_tile] = cycle;
      if (tile_first_take[stamp_tile] < 0) tile_first_take[stamp_tile] = cycle;
      else if (tile_second_take[stamp_tile] < 0) tile_second_take[stamp_tile] = cycle;
    end
    if (stamp_hold) begin
      if (stamp_valid && !stamp_ready) begin
        stamp_t offered;
        offered.tile = stamp_tile;
        offered.tile_end = stamp_tile_end;
        offered.quads = stamp_quad;
        offered.delay = 0;
        offered.at_edge = -1;
        if (next_loaded) stamp_queue.push_front(next_stamp);
        stamp_queue.push_front(offered);
        next_loaded = 0;
      end
      stamp_valid <= 1'b0;
    end else if (!stamp_valid || stamp_ready) begin
      if (!next_loaded && stamp_queue.size() > 0) begin
        next_stamp = stamp_queue.pop_front();
        next_wait = next_stamp.delay;
        next_loaded = 1;
      end
      if (next_loaded && next_wait > 0) begin
        next_wait--;
        stamp_valid <= 1'b0;
      end else if (next_loaded && (next_stamp.at_edge < 0 || cycle + 1 >= next_stamp.at_edge)) begin
        stamp_valid <= 1'b1;
        stamp_tile <= next_stamp.tile;
        stamp_tile_end <= next_stamp.tile_end;
        stamp_quad <= next_stamp.quads;
        next_loaded = 0;
      end else begin
        stamp_valid <= 1'b0;
      end
    end
  end

  function automatic logic [255:0] make_quads(input int tile, input logic [15:0] coverage, input int draw);
    logic [255:0] quads;
    for (int q = 0; q < 4; q++) begin
      logic [63:0] record;
      record[63:52] = draw[11:0];
      record[51:28] = serial[23:0];
      record[27:24] = coverage[4 * q +: 4];
      record[23:16] = 8'(tile_stamp_count[tile] * 4 + q);
      record[15:12] = 4'(random_next());
      record[11:0] = tile[11:0];
      quads[64 * q +: 64] = record;
      serial++;
    end
    tile_stamp_count[tile]++;
    return quads;
  endfunction

  task automatic push_stamp(input int tile, input bit tile_end, input logic [15:0] coverage, input int draw,
                            input int delay = 0, input int at_edge = -1);
    stamp_t stamp;
    stamp.tile = tile[11:0];
    stamp.tile_end = tile_end;
    stamp.quads = make_quads(tile, coverage, draw);
    stamp.delay = delay;
    stamp.at_edge = at_edge;
    stamp_queue.push_back(stamp);
  endtask

  function automatic logic [15:0] covered(input int count);
    logic [15:0] coverage = '0;
    for (int q = 0; q < count; q++) coverage[4 * q +: 4] = 4'hF;
    return coverage;
  endfunction

  function automatic logic [15:0] random_coverage(input int percent_uncovered);
    logic [15:0] coverage = '0;
    for (int q = 0; q < 4; q++) begin
      if (random_range(1, 100) > percent_uncovered) coverage[4 * q +: 4] = 4'(random_range(1, 15));
    end
    return coverage;
  endfunction

  // tiles with the given home core in the reset map, never used before in this run
  function automatic int fresh_tile(input int home);
    int tile = 4 * (tile_cursor[home] % 512) + home;
    tile_cursor[home]++;
    return tile;
  endfunction

  // a fresh tile whose map entry still names its home core
  function automatic int fresh_home_tile(input int home);
    int tile;
    do tile = fresh_tile(home); while (reference.map_core[tile] != home || tile_taken[tile] != 0);
    return tile;
  endfunction

  function automatic int stamps_pending();
    return stamp_queue.size() + (next_loaded ? 1 : 0);
  endfunction

  // shader cores
  typedef struct packed {
    int         due;
    logic [1:0] core;
    logic [5:0] warp;
    int         tile;
  } completion_t;

  typedef logic [$bits(completion_t)-1:0] completion_word_t;

  int          credit_delay [4] = '{4, 4, 4, 4};
  bit          credit_hold [4] = '{0, 0, 0, 0};
  int          credit_extra [4] = '{0, 0, 0, 0};
  int          credit_extra_sent [4] = '{0, 0, 0, 0};
  int          credit_extra_from = 0;
  int          free_requests [4] = '{0, 0, 0, 0};
  int          free_done [4] = '{0, 0, 0, 0};
  int          credits_owed [4] = '{0, 0, 0, 0};
  int          buffer_due [$];
  int          buffer_core [$];
  int          completion_delay [4] = '{30, 30, 30, 30};
  int          completion_jitter = 0;
  int          tile_delay [4096];
  completion_word_t completion_queue [$];
  completion_word_t held_completions [$];
  completion_word_t completion_requests [$];
  bit          shader_in_reset = 1;
  int          core_release = -1000;
  int          last_credit_edge [4] = '{-1, -1, -1, -1};
  int          last_beat0_edge [4] = '{-1, -1, -1, -1};
  int          beats_total = 0;
  int          beat_tile = 0;
  int          grant_cores [$];

  initial begin
    for (int t = 0; t < 4096; t++) tile_delay[t] = DEFAULT_DELAY;
  end

  task automatic insert_completion(input completion_t entry);
    int position = completion_queue.size();
    completion_t other;
    while (position > 0) begin
      other = completion_queue[position - 1];
      if (other.due <= entry.due) break;
      position--;
    end
    completion_queue.insert(position, entry);
  endtask

  // buffer entries of all cores in one queue, oldest first
  function automatic int buffer_first(input int core);
    foreach (buffer_core[i]) begin
      if (buffer_core[i] == core) return i;
    end
    return -1;
  endfunction

  task automatic buffer_free(input int position);
    buffer_due.delete(position);
    buffer_core.delete(position);
  endtask

  always @(posedge clk) begin : shader_cores
    logic [3:0] credit_next;
    completion_t head;
    credit_next = '0;
    if (!rst_n) begin
      shader_in_reset = 1;
      completion_queue.delete();
      held_completions.delete();
      buffer_due.delete();
      buffer_core.delete();
      for (int c = 0; c < 4; c++) begin
        credits_owed[c] = 0;
        credit_extra_sent[c] = credit_extra[c];
        free_done[c] = free_requests[c];
      end
      disp_credit <= '0;
      cmp_valid <= 1'b0;
    end else begin
      if (shader_in_reset) begin
        shader_in_reset = 0;
        core_release = cycle;
        for (int c = 0; c < 4; c++) credits_owed[c] = BUFFER_DEPTH;
      end

      // beats
      if (disp_valid) begin
        beats_total++;
        if (!disp_beat) begin
          beat_tile = disp_data[11:0];
          last_beat0_edge[disp_core] = cycle;
          grant_cores.push_back(disp_core);
        end else begin
          completion_t entry;
          int delay;
          delay = tile_delay[beat_tile];
          buffer_due.push_back(cycle + credit_delay[disp_core]);
          buffer_core.push_back(disp_core);
          entry.core = disp_core;
          entry.warp = disp_warp;
          entry.tile = beat_tile;
          if (delay == HOLD) begin
            entry.due = 0;
            held_completions.push_back(entry);
          end else begin
            if (delay == DEFAULT_DELAY) delay = completion_delay[disp_core];
            if (completion_jitter > 0) delay += random_range(0, completion_jitter);
            entry.due = cycle + delay;
            insert_completion(entry);
          end
        end
      end
      while (completion_requests.size() > 0) insert_completion(completion_requests.pop_front());

      // buffer entries freed
      for (int c = 0; c < 4; c++) begin
        while (free_done[c] < free_requests[c] && buffer_first(c) >= 0) begin
          buffer_free(buffer_first(c));
          credits_owed[c]++;
          free_done[c]++;
        end
        while (!credit_hold[c] && buffer_first(c) >= 0 && buffer_due[buffer_first(c)] <= cycle) begin
          buffer_free(buffer_first(c));
          credits_owed[c]++;
        end
      end

      // no credit or completion before edge R+4
      if (cycle + 1 >= core_release + 4) begin
        for (int c = 0; c < 4; c++) begin
          if (credit_extra_sent[c] < credit_extra[c] && cycle + 1 >= credit_extra_from) begin
            credit_next[c] = 1'b1;
            credit_extra_sent[c]++;
          end else if (credits_owed[c] > 0) begin
            credit_next[c] = 1'b1;
            credits_owed[c]--;
          end
          if (credit_next[c]) last_credit_edge[c] = cycle + 1;
        end
        if (completion_queue.size() > 0) head = completion_queue[0];
        if (completion_queue.size() > 0 && head.due <= cycle + 1) begin
          void'(completion_queue.pop_front());
          cmp_valid <= 1'b1;
          cmp_core <= head.core;
          cmp_warp <= head.warp;
        end else begin
          cmp_valid <= 1'b0;
        end
      end else begin
        cmp_valid <= 1'b0;
      end
      disp_credit <= credit_next;
    end
  end

  // dispatched warps by tile, quads counted over both beats
  int warp_log_tile [$];
  int warp_log_quads [$];

  always @(posedge clk) begin : warp_log
    if (rst_n && disp_valid) begin
      if (!disp_beat) begin
        warp_log_tile.push_back(int'(disp_data[11:0]));
        warp_log_quads.push_back($countones(disp_quad_valid));
      end else if (warp_log_quads.size() > 0) begin
        int last;
        last = warp_log_quads.size() - 1;
        warp_log_quads[last] = warp_log_quads[last] + $countones(disp_quad_valid);
      end
    end
  end

  function automatic string warp_sizes(input int tile);
    string sizes = "";
    foreach (warp_log_tile[i]) begin
      if (warp_log_tile[i] != tile) continue;
      if (sizes != "") sizes = {sizes, " "};
      sizes = {sizes, $sformatf("%0d", warp_log_quads[i])};
    end
    return sizes == "" ? "none" : sizes;
  endfunction

  // completions held for a tile go out from the given edge on
  completion_word_t kept [$];

  task automatic release_completions(input int tile, input int due);
    tile_delay[tile] = DEFAULT_DELAY;
    kept.delete();
    foreach (held_completions[i]) begin
      completion_t entry;
      entry = held_completions[i];
      if (entry.tile == tile) begin
        entry.due = due;
        completion_requests.push_back(entry);
      end else begin
        kept.push_back(entry);
      end
    end
    held_completions = kept;
  endtask

  task automatic release_all_holds();
    for (int c = 0; c < 4; c++) credit_hold[c] = 0;
    for (int t = 0; t < 4096; t++) begin
      if (tile_delay[t] == HOLD) tile_delay[t] = DEFAULT_DELAY;
    end
    while (held_completions.size() > 0) begin
      completion_t entry;
      entry = held_completions.pop_front();
      entry.due = cycle + 2;
      completion_requests.push_back(entry);
    end
  endtask

  task automatic send_completion(input int core, input int warp, input int due);
    completion_t entry;
    entry.core = core[1:0];
    entry.warp = warp[5:0];
    entry.tile = -1;
    entry.due = due;
    completion_requests.push_back(entry);
  endtask

  function automatic bit shader_idle();
    return completion_queue.size() == 0 && held_completions.size() == 0 && completion_requests.size() == 0 && !cmp_valid;
  endfunction

  task automatic set_shader(input int credit_cycles, input int completion_cycles);
    for (int c = 0; c < 4; c++) begin
      credit_delay[c] = credit_cycles;
      completion_delay[c] = completion_cycles;
    end
  endtask

  // core port and reset checks
  bit checks_armed = 0;
  bit enable_bit = 1;
  logic rst_sampled = 1'b0;
  int ready_deadline = -1;
  bit ready_seen = 0;
  int both_low_since = -1;
  int enable_off_edge = -1;

  int rst_low_run = 0;

  always @(posedge clk) begin : core_port_checks
    rst_sampled <= rst_n;
    rst_low_run = rst_n ? 0 : rst_low_run + 1;
    if (!rst_n && !ctl_rst_n) begin
      if (both_low_since < 0) begin
        both_low_since = cycle;
        full_reset_seen(cycle);
      end
    end else begin
      both_low_since = -1;
    end
    if (rst_n && !rst_sampled) begin
      ready_seen = 0;
      ready_deadline = enable_bit ? cycle + 161 : -1;
    end
    if (checks_armed) begin
      if (!rst_sampled && stamp_ready) begin
        fail("stamp_ready high at the edge after rst_n was sampled low");
      end
      if (rst_n && stamp_valid && stamp_ready && cycle < core_release + 130) begin
        fail($sformatf("stamp taken %0d cycles after the core reset was released, during map initialization",
                       cycle - core_release));
      end
      if (rst_low_run >= 3 && {stamp_ready, fence_valid, fence_core, fence_tile, disp_valid, disp_core, disp_warp, disp_beat,
                                disp_quad_valid} != '0) begin
        fail("a core output is not at its reset value 0 while the core is in reset");
      end
      if (rst_n && stamp_ready) ready_seen = 1;
      if (rst_n && ready_deadline >= 0 && cycle >= ready_deadline && !ready_seen) begin
        fail($sformatf("stamp_ready did not rise by edge R+160 after the core reset released at cycle %0d", core_release));
        ready_deadline = -1;
      end
      if (enable_off_edge >= 0 && cycle > enable_off_edge && stamp_valid && stamp_ready) begin
        fail("stamp taken after the write response of CTRL.ENABLE = 0");
      end
      if ((^{stamp_ready, fence_valid, fence_core, fence_tile}) === 1'bx) fail("a stamp or fence output is unknown after reset");
      if ((^{disp_valid, disp_core, disp_warp, disp_beat, disp_quad_valid}) === 1'bx) fail("a dispatch output is unknown after reset");
      if ((^{ctl_clk_out, ctl_awready, ctl_wready, ctl_bvalid, ctl_bresp, ctl_arready, ctl_rvalid, ctl_rresp}) === 1'bx) begin
        fail("a control output is unknown after reset");
      end
    end
  end

  // control clock checks
  bit       clock_armed = 0;
  realtime  ctl_rise_time = 0;
  int       ctl_edges = 0;
  int       ctl_low_run = 0;
  int       ctl_second_low_cycle = -1;
  int       ctl_rises_seen = 0;

  always @(posedge ctl_clk_out) begin : control_clock
    if (clock_armed) begin
      if ($realtime - ctl_rise_time < 2.0 * period_ns - 0.002) begin
        fail($sformatf("ctl_clk_out rose %0.3f ns after its previous rise, less than two clk periods", $realtime - ctl_rise_time));
      end
      if (both_low_since >= 0 && ctl_second_low_cycle >= 0 && !rst_n && !ctl_rst_n) begin
        int hold_edge;
        hold_edge = both_low_since > ctl_second_low_cycle ? both_low_since : ctl_second_low_cycle;
        if (cycle > hold_edge + 6) begin
          fail($sformatf("ctl_clk_out rose %0d clk edges after both resets had been sampled low", cycle - hold_edge));
        end
      end
    end
    ctl_rise_time = $realtime;
    ctl_rises_seen++;
  end

  always @(negedge ctl_clk_out) begin
    if (clock_armed && $realtime - ctl_rise_time < high_time - 0.002) begin
      fail("ctl_clk_out pulse shorter than a clk high phase");
    end
  end

  // a reset of one domain alone leaves ctl_clk_out running, unless a full reset stopped it
  int single_reset_run = 0;
  bit stopped_by_full_reset = 0;

  always @(posedge clk) begin : single_reset_clock
    if (!rst_n && !ctl_rst_n) stopped_by_full_reset = 1;
    else if (rst_n) stopped_by_full_reset = 0;
    if (rst_n != ctl_rst_n && !stopped_by_full_reset) single_reset_run++;
    else single_reset_run = 0;
    if (clock_armed && single_reset_run > 8 && $realtime - ctl_rise_time > 2.0 * period_ns + 0.002) begin
      if (rst_n) fail("ctl_clk_out stopped during a reset of the control domain alone");
      else fail("ctl_clk_out stopped during a reset of the core domain alone");
      single_reset_run = -100000;
    end
  end

  // slot field and count clocks, sampled in the high phase of each clk pulse.
  // The decision stage holds a stamp that does not stall from edge 2 and loads
  // the slot registers at edge 3, so a pulse at edge 3 after the last stamp is
  // legal and the clocks must be idle from edge 4.
  localparam int DECISION_EDGE = 3;
  localparam int DECREMENT_EDGE = 3;

  bit gating_check = 0;
  int gating_edges = 0;
  int gating_pulses = 0;
  int both_resets_high = 0;
  int last_completion_edge [4] = '{-1000, -1000, -1000, -1000};

  function automatic string edge_text(input int edge_number);
    return edge_number < 0 ? "none" : $sformatf("cycle %0d", edge_number);
  endfunction

`ifdef PWS_INTERNAL_EVENTS
  always @(posedge clk) begin : clock_gating
    int e;
    e = cycle;
    both_resets_high = (rst_n && ctl_rst_n) ? both_resets_high + 1 : 0;
    if (rst_n && cmp_valid) last_completion_edge[cmp_core] = e;
    #(high_time / 2);
    if (gating_check && both_resets_high > 2 && e - last_take_edge > DECISION_EDGE) begin
      gating_edges++;
      for (int c = 0; c < 4; c++) begin
        if (dut.u_resident.field_clk[c]) begin
          gating_pulses++;
          fail($sformatf("clock gating: field clock of core %0d pulsed at cycle %0d, last stamp taken at %s", c, e, edge_text(last_take_edge)));
        end
        if (dut.u_resident.count_clk[c] && e - last_completion_edge[c] > DECREMENT_EDGE) begin
          gating_pulses++;
          fail($sformatf("clock gating: count clock of core %0d pulsed at cycle %0d, last stamp taken at %s, last completion of the core at %s",
                         c, e, edge_text(last_take_edge), edge_text(last_completion_edge[c])));
        end
      end
    end
  end
`endif

  task automatic gating_report(input string what);
    if (!INTERNAL_EVENTS) begin
      $display("clock gating: not observed in %s, the bench was built without PWS_INTERNAL_EVENTS", what);
      return;
    end
    $display("clock gating: %0d idle edges checked in %s, %0d pulses of a field or count clock there", gating_edges, what, gating_pulses);
    if (gating_edges == 0) fail($sformatf("clock gating: no idle edge was checked in %s", what));
  endtask

  // AXI port checks
  bit          axi_armed = 0;
  int          ctl_release_edge = -100;
  logic        ctl_rst_previous = 1'b0;
  bit          write_pending = 0;
  bit          read_pending = 0;
  logic        bvalid_previous = 1'b0;
  logic        bready_previous = 1'b0;
  logic [1:0]  bresp_previous = '0;
  logic        rvalid_previous = 1'b0;
  logic        rready_previous = 1'b0;
  logic [1:0]  rresp_previous = '0;
  logic [31:0] rdata_previous = '0;

  always @(posedge ctl_clk_out) begin : axi_monitor
    int e;
    e = ctl_edges;
    ctl_edges <= ctl_edges + 1;

    if (!ctl_rst_n) begin
      ctl_low_run++;
      if (ctl_low_run == 1) control_reset_seen(clk_edge_now());
      if (ctl_low_run == 2) ctl_second_low_cycle = cycle;
    end else begin
      ctl_low_run = 0;
      ctl_second_low_cycle = -1;
      if (!ctl_rst_previous) ctl_release_edge = e;
    end

    if (axi_armed) begin
      if (!ctl_rst_previous && (ctl_awready || ctl_wready || ctl_arready)) begin
        fail("an AXI ready output is high at the ctl_clk edge after ctl_rst_n was sampled low");
      end
      if (ctl_rst_n && e <= ctl_release_edge + 2 && (ctl_awready || ctl_wready || ctl_arready)) begin
        fail($sformatf("an AXI ready output is high %0d edges after the control reset release (low through Rc+1)", e - ctl_release_edge));
      end
      if (ctl_awready != ctl_wready) fail("ctl_awready and ctl_wready differ");
      if (ctl_low_run >= 3 && (ctl_bvalid || ctl_rvalid)) fail("an AXI response is valid while the control domain is in reset");
      if (ctl_low_run >= 3 && {ctl_awready, ctl_wready, ctl_bresp, ctl_arready, ctl_rresp} != '0) begin
        fail("an AXI output is not at its reset value 0 while the control domain is in reset");
      end
      if (ctl_rst_n && ctl_rst_previous) begin
        if (bvalid_previous && !bready_previous && (!ctl_bvalid || ctl_bresp != bresp_previous)) begin
          fail("the write response changed before it was taken");
        end
        if (rvalid_previous && !rready_previous && (!ctl_rvalid || ctl_rresp != rresp_previous
            || (ctl_rresp == OKAY && ctl_rdata != rdata_previous))) begin
          fail("the read response changed before it was taken");
        end
        if (ctl_bvalid && !write_pending) fail("write response without a write");
        if (ctl_rvalid && !read_pending) fail("read response without a read");
      end
    end

    if (!ctl_rst_n) begin
      write_pending = 0;
      read_pending = 0;
    end else begin
      if (ctl_bvalid && ctl_bready) write_pending = 0;
      if (ctl_rvalid && ctl_rready) read_pending = 0;
      if (ctl_awvalid && ctl_awready && ctl_wvalid && ctl_wready) write_pending = 1;
      if (ctl_arvalid && ctl_arready) read_pending = 1;
    end
    ctl_rst_previous <= ctl_rst_n;
    bvalid_previous <= ctl_bvalid;
    bready_previous <= ctl_bready;
    bresp_previous <= ctl_bresp;
    rvalid_previous <= ctl_rvalid;
    rready_previous <= ctl_rready;
    rresp_previous <= ctl_rresp;
    rdata_previous <= ctl_rdata;
  end

  // AXI master
  // a write offered just after a ctl_clk_out edge is taken four clk edges later
  localparam int WRITE_TAKEN = 4;

  int axi_accept_edge = -1;
  int axi_accept_cycle = -1;
  int axi_response_edge = -1;

  // the clk edge at or just before the current time, numbered as cycle numbers it
  function automatic int clk_edge_now();
    return int'($floor(($realtime - low_time) / period_ns + 0.5));
  endfunction

  function automatic bit is_map(input logic [11:0] address);
    return address[11:10] == 2'b01;
  endfunction

  // test threads change inputs a moment after the edge, because verilator runs a non-blocking assignment in an
  // initial process as a blocking one and the block would otherwise sample it at the same edge
  task automatic after_edge();
    #0.02;
  endtask

  // the caller is at a ctl_clk_out edge, or at a clk edge while ctl_clk_out is stopped
  task automatic axi_write_now(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response);
    int waited = 0;
    response = NO_RESPONSE;
    axi_accept_edge = -1;
    after_edge();
    ctl_awvalid = 1'b1;
    ctl_awaddr = address;
    ctl_wvalid = 1'b1;
    ctl_wdata = data;
    ctl_wstrb = strobe;
    forever begin
      @(posedge ctl_clk_out);
      if (!ctl_rst_n) begin
        after_edge();
        ctl_awvalid = 1'b0;
        ctl_wvalid = 1'b0;
        return;
      end
      if (ctl_awready && ctl_wready) break;
      if (++waited > 64) begin
        fail($sformatf("AXI write of %h not taken in 64 ctl_clk cycles", address));
        after_edge();
        ctl_awvalid = 1'b0;
        ctl_wvalid = 1'b0;
        return;
      end
    end
    axi_accept_edge = ctl_edges;
    axi_accept_cycle = clk_edge_now();
    after_edge();
    ctl_awvalid = 1'b0;
    ctl_wvalid = 1'b0;
    ctl_bready = 1'b1;
    waited = 0;
    forever begin
      @(posedge ctl_clk_out);
      waited++;
      if (!ctl_rst_n) begin
        after_edge();
        ctl_bready = 1'b0;
        return;
      end
      if (ctl_bvalid) break;
      if (waited > 40) begin
        fail($sformatf("no write response for %h in 40 ctl_clk cycles", address));
        after_edge();
        ctl_bready = 1'b0;
        return;
      end
    end
    if (waited > (is_map(address) ? 17 : 2)) begin
      fail($sformatf("write response for %h came %0d ctl_clk edges after acceptance", address, waited));
    end
    axi_response_edge = cycle;
    response = ctl_bresp;
    if (reference.trace) $display("%0d: write %h data %h strobe %b response %0d", cycle, address, data, strobe, response);
    after_edge();
    ctl_bready = 1'b0;
  endtask

  task automatic axi_read_now(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    response = NO_RESPONSE;
    data = '0;
    axi_accept_edge = -1;
    after_edge();
    ctl_arvalid = 1'b1;
    ctl_araddr = address;
    forever begin
      @(posedge ctl_clk_out);
      if (!ctl_rst_n) begin
        after_edge();
        ctl_arvalid = 1'b0;
        return;
      end
      if (ctl_arready) break;
      if (++waited > 64) begin
        fail($sformatf("AXI read of %h not taken in 64 ctl_clk cycles", address));
        after_edge();
        ctl_arvalid = 1'b0;
        return;
      end
    end
    axi_accept_edge = ctl_edges;
    after_edge();
    ctl_arvalid = 1'b0;
    ctl_rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge ctl_clk_out);
      waited++;
      if (!ctl_rst_n) begin
        after_edge();
        ctl_rready = 1'b0;
        return;
      end
      if (ctl_rvalid) break;
      if (waited > 40) begin
        fail($sformatf("no read response for %h in 40 ctl_clk cycles", address));
        after_edge();
        ctl_rready = 1'b0;
        return;
      end
    end
    if (waited > (is_map(address) ? 17 : 2)) begin
      fail($sformatf("read response for %h came %0d ctl_clk edges after acceptance", address, waited));
    end
    axi_response_edge = cycle;
    response = ctl_rresp;
    data = ctl_rdata;
    if (reference.trace) $display("%0d: read %h data %h response %0d", cycle, address, data, response);
    after_edge();
    ctl_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    @(posedge ctl_clk_out);
    axi_write_now(address, data, strobe, response);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge ctl_clk_out);
    axi_read_now(address, data, response);
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response != expected) begin
      fail($sformatf("%s: write of %h to %h answered %0d, expected %0d", what, data, address, response, expected));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [1:0] expected, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != expected) begin
      fail($sformatf("%s: read of %h answered %0d, expected %0d", what, address, response, expected));
    end else if (expected == OKAY && data != value) begin
      fail($sformatf("%s: read of %h returned %h, expected %h", what, address, data, value));
    end
  endtask

  task automatic write_timeout(input int value);
    int start = cycle;
    expect_write(TIMEOUT, value, 4'h0, OKAY, "TIMEOUT write");
    timeout_cycles = value[7:0];
    reference.note_timeout_write(start, cycle + 2);
  endtask

  // expected CORE_DISABLE, and the mask of disabled cores that placements use
  logic [3:0] core_disable = '0;
  logic [3:0] core_mask = '0;
  int ctl_reset_cycle = -1;

  // a control reset alone returns the register to 0 and leaves the mask as it was
  task automatic control_reset_seen(input int edge_number);
    ctl_reset_cycle = edge_number;
    core_disable = '0;
  endtask

  // only a reset of both domains together clears the mask, and the core is in reset, so nothing is placed meanwhile
  task automatic full_reset_seen(input int edge_number);
    core_mask = '0;
    reference.note_disable(4'b0000, edge_number, edge_number);
  endtask

  task automatic write_core_disable_now(input logic [31:0] value, input logic [3:0] strobe, input string what,
                                        input logic [11:0] address = CORE_DISABLE);
    logic [1:0] response;
    reference.disable_write_offered(clk_edge_now());
    axi_write_now(address, value, strobe, response);
    if (response == OKAY) begin
      core_disable = value[3:0];
      core_mask = value[3:0];
      reference.note_disable(value[3:0], axi_accept_cycle + 2, axi_accept_cycle + 2);
    end else if (response != NO_RESPONSE) begin
      fail($sformatf("%s: write of %h to CORE_DISABLE answered %0d", what, value, response));
      reference.note_disable(core_mask, axi_accept_cycle, axi_accept_cycle + 2);
    end else if (axi_accept_edge >= 0) begin
      // taken before a control reset cut its response: the mask loads, the register is reset
      core_mask = value[3:0];
      reference.note_disable(value[3:0], axi_accept_cycle + 2, axi_accept_cycle + 2);
    end else begin
      reference.disable_write_dropped();
    end
  endtask

  task automatic write_core_disable(input logic [31:0] value, input logic [3:0] strobe = 4'hF,
                                    input string what = "CORE_DISABLE write");
    @(posedge ctl_clk_out);
    write_core_disable_now(value, strobe, what);
  endtask

  task automatic write_enable(input bit enable);
    if (enable) enable_off_edge = -1;
    expect_write(CTRL, {31'b0, enable}, 4'hF, OKAY, "CTRL write");
    enable_bit = enable;
    if (!enable) enable_off_edge = axi_response_edge - 2;
  endtask

  function automatic logic [31:0] map_word(input int word);
    logic [31:0] value;
    for (int i = 0; i < 16; i++) value[2 * i +: 2] = reference.map_core[16 * word + i];
    return value;
  endfunction

  task automatic wait_status_ready(input string what);
    logic [31:0] data;
    logic [1:0] response;
    for (int i = 0; i < 200; i++) begin
      axi_read(STATUS, data, response);
      if (response == OKAY && data == 32'h1) return;
      if (response != OKAY) fail($sformatf("%s: STATUS read answered %0d", what, response));
      if (data != 32'h0 && data != 32'h2) fail($sformatf("%s: STATUS read %h", what, data));
    end
    fail($sformatf("%s: STATUS.MAP_READY never rose", what));
  endtask

  // counters against the model, with traffic idle
  task automatic check_counters(input string what, input bit stalls = 0);
    expect_read(STAMPS, OKAY, reference.stamps_seen, {what, ", STAMPS"});
    expect_read(WARPS, OKAY, reference.warps_seen, {what, ", WARPS"});
    expect_read(FENCES, OKAY, reference.fences_seen, {what, ", FENCES"});
    expect_read(ERRORS, OKAY, reference.errors_expected, {what, ", ERRORS"});
    if (reference.migrations_exact) expect_read(MIGRATIONS, OKAY, reference.migrations, {what, ", MIGRATIONS"});
    if (stalls) expect_read(STALLS, OKAY, reference.stalls_seen, {what, ", STALLS"});
  endtask

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_stamps_sent(input int limit = 20000);
    int start = cycle;
    while (stamps_pending() > 0 || stamp_valid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("stamps not taken within %0d cycles (%0d waiting)", limit, stamps_pending()));
        return;
      end
    end
  endtask

  task automatic close_open_passes();
    for (int t = 0; t < 4096; t++) begin
      if (reference.tile_open(t)) push_stamp(t, 1, 16'h0, reference.tile_last_draw[t]);
    end
  endtask

  // a run that cannot drain goes on after a core reset, so that the later parts are still checked
  task automatic wait_quiet(input string what, input int limit = 8000);
    int start = cycle;
    while (!(reference.quiet() && shader_idle() && stamps_pending() == 0 && !stamp_valid)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: not idle after %0d cycles: %s", what, limit, reference.drain_report()));
        recover();
        return;
      end
    end
    wait_cycles(8);
  endtask

  task automatic recover();
    int start;
    stamp_queue.delete();
    release_all_holds();
    core_reset(8);
    start = cycle;
    while (!stamp_ready && cycle < start + 400) @(posedge clk);
    wait_stamps_sent();
    close_open_passes();
    wait_cycles(400);
  endtask

  task automatic drain(input string what, input int limit = 8000);
    release_all_holds();
    wait_stamps_sent(limit);
    close_open_passes();
    wait_quiet(what, limit);
  endtask

  task automatic wait_no_beats(input int quiet_cycles, input int limit = 5000);
    int start = cycle;
    int last = beats_total;
    int since = cycle;
    while (cycle - since < quiet_cycles) begin
      @(posedge clk);
      if (beats_total != last) begin
        last = beats_total;
        since = cycle;
      end
      if (cycle - start > limit) return;
    end
  endtask

  task automatic wait_ready_low(input int run, input int limit, input string what);
    int start = cycle;
    int low = 0;
    while (low < run) begin
      @(posedge clk);
      low = stamp_ready ? 0 : low + 1;
      if (cycle - start > limit) begin
        fail($sformatf("%s: stamp_ready never stayed low for %0d cycles", what, run));
        return;
      end
    end
  endtask

  // resets
  task automatic core_reset(input int length);
    @(posedge clk);
    after_edge();
    rst_n = 1'b0;
    wait_cycles(length);
    after_edge();
    rst_n = 1'b1;
    @(posedge clk);
  endtask

  task automatic control_reset_assert();
    @(posedge ctl_clk_out);
    after_edge();
    ctl_rst_n = 1'b0;
    ctl_awvalid = 1'b0;
    ctl_wvalid = 1'b0;
    ctl_arvalid = 1'b0;
    ctl_bready = 1'b0;
    ctl_rready = 1'b0;
  endtask

  task automatic after_control_reset();
    timeout_cycles = 8'd64;
    enable_bit = 1;
    enable_off_edge = -1;
  endtask

  // ctl_rst_n low for the given number of ctl_clk edges
  task automatic control_reset_pulse(input int edges);
    control_reset_assert();
    repeat (edges) @(posedge ctl_clk_out);
    after_edge();
    ctl_rst_n = 1'b1;
    after_control_reset();
  endtask

  // traffic: one stream per core, each a run of tiles of pass_length full stamps, interleaved
  bit traffic_stop = 0;
  bit traffic_running = 0;

  task automatic stream_traffic(input int stamps, input int pass_length, input int streams, input bit one_core);
    int tile [4];
    int left [4];
    int draw [4];
    traffic_running = 1;
    for (int s = 0; s < streams; s++) begin
      tile[s] = fresh_tile(one_core ? 0 : s);
      left[s] = pass_length;
      draw[s] = random_range(1, 4000);
    end
    for (int i = 0; i < stamps && !traffic_stop; i++) begin
      int s;
      s = i % streams;
      while (stamp_queue.size() >= 8 && !traffic_stop) @(posedge clk);
      if (traffic_stop) break;
      push_stamp(tile[s], left[s] == 1, FULL, draw[s]);
      left[s]--;
      if (left[s] == 0) begin
        tile[s] = fresh_tile(one_core ? 0 : s);
        left[s] = pass_length;
        draw[s] = random_range(1, 4000);
      end
    end
    traffic_running = 0;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    while (traffic_running) @(posedge clk);
    traffic_stop = 0;
  endtask

  task automatic measure(input int stamps_before, input int window, output real stamp_rate, output real beat_rate);
    int stamps_start;
    int beats_start;
    while (stamps_taken < stamps_before) @(posedge clk);
    stamps_start = stamps_taken;
    beats_start = beats_total;
    wait_cycles(window);
    stamp_rate = real'(stamps_taken - stamps_start) / real'(window);
    beat_rate = real'(beats_total - beats_start) / real'(window);
  endtask

  // tiles of the current test part
  int tiles [$];

  // sustained workload
  task automatic test_workload();
    real stamp_rate;
    real beat_rate;
    strict = 1;
    set_shader(4, 200);
    fork
      stream_traffic(4800, 64, 4, 0);
    join_none
    measure(600, 4000, stamp_rate, beat_rate);
    $display("FIGURE stamps_per_cycle %0.4f", stamp_rate);
    $display("FIGURE beats_per_cycle %0.4f", beat_rate);
    if (stamp_rate < 0.99) fail($sformatf("workload took %0.4f stamps per cycle, below 0.99", stamp_rate));
    if (beat_rate < 0.99) fail($sformatf("workload sent %0.4f beats per cycle, below 0.99", beat_rate));
    while (traffic_running) @(posedge clk);
    drain("workload");
    strict = 0;
    check_counters("workload", 1);
  endtask

  // latency bounds
  task automatic test_latency();
    int tile;
    int worst;
    strict = 1;
    latency_check = 1;
    gating_check = 1;
    set_shader(2, 20);

    // full warp, then tile end
    for (int c = 0; c < 4; c++) begin
      tile = fresh_tile(c);
      push_stamp(tile, 0, FULL, 7);
      push_stamp(tile, 0, FULL, 7);
      wait_cycles(40);
      push_stamp(tile, 1, covered(3), 7);
      wait_quiet("latency, full and tile end");
    end

    // draw change, then an uncovered tile end
    tile = fresh_tile(1);
    push_stamp(tile, 0, covered(2), 5);
    push_stamp(tile, 0, covered(2), 6);
    wait_cycles(40);
    push_stamp(tile, 1, 16'h0, 6);
    wait_quiet("latency, draw change");

    // timeout expiry at the reset value 64
    tile = fresh_tile(2);
    push_stamp(tile, 0, covered(2), 9);
    wait_cycles(100);
    if (reference.tile_first_beat_edge[tile] < 0) fail("latency: a warp did not time out after 100 cycles with TIMEOUT 64");
    push_stamp(tile, 1, 16'h0, 9);
    wait_quiet("latency, timeout");

    // completion to fence
    for (int c = 0; c < 4; c++) begin
      tile = fresh_tile(c);
      tile_delay[tile] = HOLD;
      push_stamp(tile, 0, FULL, 3);
      push_stamp(tile, 1, covered(1), 3);
      wait_cycles(40);
      release_completions(tile, cycle + 4);
      wait_quiet("latency, completion to fence");
      if (reference.tile_fence_edge[tile] < 0) fail($sformatf("latency: tile %0d was not fenced", tile));
    end

    // tile end with nothing in flight
    for (int c = 0; c < 4; c++) begin
      tile = fresh_tile(c);
      push_stamp(tile, 0, FULL, 4);
      wait_cycles(120);
      push_stamp(tile, 1, 16'h0, 4);
      wait_quiet("latency, tile end to fence");
    end

    // credit to first beat
    latency_check = 0;
    gating_check = 0;
    worst = 0;
    for (int c = 0; c < 4; c++) begin
      int previous;
      int credit_edge;
      tile = fresh_tile(c);
      credit_hold[c] = 1;
      previous = reference.warps_per_core[c];
      for (int w = 0; w < BUFFER_DEPTH + 1; w++) begin
        push_stamp(tile, 0, FULL, 2);
        push_stamp(tile, 0, FULL, 2);
      end
      wait_stamps_sent();
      wait_cycles(60);
      if (reference.warps_per_core[c] - previous != BUFFER_DEPTH) begin
        fail($sformatf("latency: core %0d took %0d warps on %0d credits", c, reference.warps_per_core[c] - previous, BUFFER_DEPTH));
      end
      credit_edge = last_credit_edge[c];
      free_requests[c]++;
      while (last_credit_edge[c] == credit_edge) @(posedge clk);
      credit_edge = last_credit_edge[c];
      wait_cycles(20);
      if (last_beat0_edge[c] < credit_edge) begin
        fail($sformatf("latency: no beat on core %0d after the credit at cycle %0d", c, credit_edge));
      end else if (last_beat0_edge[c] - credit_edge > 7) begin
        fail($sformatf("latency: credit at cycle %0d, first beat at cycle %0d on core %0d (bound 6)",
                       credit_edge, last_beat0_edge[c], c));
      end
      if (last_beat0_edge[c] - credit_edge > worst) worst = last_beat0_edge[c] - credit_edge;
      credit_hold[c] = 0;
      push_stamp(tile, 1, 16'h0, 2);
      wait_quiet("latency, credit to beat");
    end
    $display("latency: first beat by edge %0d after the closing stamp or expiry (bound 11)", reference.worst_stamp_latency - 1);
    if (INTERNAL_EVENTS) begin
      $display("latency: ready queue write by edge %0d after the closing stamp or expiry (bound 6)", reference.worst_queue_latency);
      $display("latency: first beat by edge %0d after the grant (bound 5)", reference.worst_grant_latency);
    end
    $display("latency: first beat by edge %0d after a credit (bound 6)", worst - 1);
    $display("latency: fence by edge %0d after the last completion (bound 5)", reference.worst_completion_latency - 1);
    $display("latency: fence by edge %0d after a tile end with nothing in flight (bound 6)", reference.worst_tile_end_latency - 1);
    if (!INTERNAL_EVENTS) begin
      $display("internal events: not observed, the bench was built without PWS_INTERNAL_EVENTS");
    end else if (reference.worst_queue_latency < 0 || reference.worst_grant_latency < 0) begin
      fail("latency: a ready-queue write or a grant was never measured");
    end
    gating_report("the latency test");
    strict = 0;
    check_counters("latency");
  endtask

  // stalls
  task automatic test_stalls();
    int tile;
    int other;
    int taken;
    int closed_warps;
    int stalls;
    int start;
    logic [31:0] releases;
    logic [31:0] data;
    logic [1:0] response;
    set_shader(2, 30);

    // one tile with 768 quads in flight: 64 warp IDs and 32 staged warps of its core
    tile = fresh_tile(0);
    tile_delay[tile] = HOLD;
    for (int i = 0; i < 220; i++) push_stamp(tile, 0, FULL, 11);
    wait_ready_low(200, 4000, "stalls, warp IDs and staging of core 0");
    if (reference.in_flight[0] != 64) fail($sformatf("stalls: %0d warps of core 0 in flight, expected all 64 IDs", reference.in_flight[0]));
    taken = tile_taken[tile];
    $display("stalls: %0d stamps of tile %0d taken before the stall, %0d warps of core 0 in flight", taken, tile, reference.in_flight[0]);
    if (taken > 2 * (64 + 32) + 4 || taken < 2 * (64 + 28)) begin
      fail($sformatf("stalls: %0d stamps taken before the staging stall, expected %0d to %0d", taken, 2 * (64 + 28), 2 * (64 + 32) + 4));
    end
    release_completions(tile, cycle + 2);
    wait_stamps_sent();
    push_stamp(tile, 1, 16'h0, 11);
    wait_quiet("stalls, full core 0");

    // credits withheld: staging of core 1 fills and holds the stamps behind
    credit_hold[1] = 1;
    taken = reference.warps_per_core[1];
    tile = fresh_tile(1);
    other = fresh_tile(2);
    for (int i = 0; i < 110; i++) push_stamp(tile, 0, FULL, 12);
    for (int i = 0; i < 10; i++) push_stamp(other, i == 9, FULL, 12);
    wait_ready_low(100, 4000, "stalls, staging of core 1");
    if (reference.warps_per_core[1] - taken != BUFFER_DEPTH) begin
      fail($sformatf("stalls: core 1 took %0d warps on %0d credits", reference.warps_per_core[1] - taken, BUFFER_DEPTH));
    end
    taken = tile_taken[tile];
    if (taken > 2 * (BUFFER_DEPTH + 32) + 4 || taken < 2 * (BUFFER_DEPTH + 28)) begin
      fail($sformatf("stalls: %0d stamps taken with credits withheld, expected %0d to %0d", taken,
                     2 * (BUFFER_DEPTH + 28), 2 * (BUFFER_DEPTH + 32) + 4));
    end
    if (tile_taken[other] != 0) fail("stalls: stamps behind a stalled stamp were taken");
    credit_hold[1] = 0;
    wait_stamps_sent();
    push_stamp(tile, 1, 16'h0, 12);
    wait_quiet("stalls, credits withheld");

    // a stamp of a finished tile waits for the fence
    tile = fresh_tile(2);
    other = fresh_tile(3);
    tile_delay[tile] = HOLD;
    taken = stamps_taken;
    push_stamp(tile, 0, FULL, 13);
    push_stamp(tile, 1, FULL, 13);
    push_stamp(tile, 0, FULL, 14);
    push_stamp(tile, 1, FULL, 14);
    for (int i = 0; i < 10; i++) push_stamp(other, i == 9, FULL, 13);
    wait_ready_low(100, 2000, "stalls, finished tile");
    if (stamps_taken - taken > 8) begin
      fail($sformatf("stalls: %0d stamps taken while a finished tile waited for its fence", stamps_taken - taken));
    end
    if (reference.tile_first_beat_edge[other] >= 0) fail("stalls: a stamp behind the waiting one was dispatched");
    if (reference.tile_fence_edge[tile] >= 0) fail("stalls: fence raised before the completions");
    release_completions(tile, cycle + 2);
    wait_quiet("stalls, finished tile");

    // every slot of core 0 with an open warp and a closed one waiting, staging exhausted, TIMEOUT 0
    write_timeout(0);
    credit_hold[0] = 1;
    tile = fresh_tile(0);
    for (int i = 0; i < 2 * BUFFER_DEPTH; i++) push_stamp(tile, i == 2 * BUFFER_DEPTH - 1, FULL, 15);
    wait_stamps_sent();
    wait_no_beats(60);
    tiles.delete();
    for (int k = 0; k < SLOTS; k++) tiles.push_back(fresh_tile(0));
    // closed warps per tile so that the open ones and the closed ones fill all 32 staging warps
    closed_warps = (32 - SLOTS + SLOTS - 1) / SLOTS;
    foreach (tiles[k]) begin
      for (int w = 0; w < closed_warps; w++) begin
        push_stamp(tiles[k], 0, FULL, 16);
        push_stamp(tiles[k], 0, FULL, 16);
      end
      push_stamp(tiles[k], 0, covered(2), 16);
    end
    foreach (tiles[k]) push_stamp(tiles[k], 0, covered(1), 16);
    wait_ready_low(100, 2000, "stalls, staging of core 0 held by open warps");
    credit_hold[0] = 0;
    foreach (tiles[k]) push_stamp(tiles[k], 1, covered(1), 16);
    wait_quiet("stalls, open warps in every slot");

    // every core disabled: a new tile waits and holds the stamps behind it, while the stamps ahead of it go on.
    // TIMEOUT is still 0, so an open warp can only close by the release rule, which must not act.
    tiles.delete();
    for (int c = 0; c < 4; c++) begin
      tiles.push_back(fresh_home_tile(c));
      push_stamp(tiles[c], 0, covered(2), 17);
    end
    wait_stamps_sent();
    wait_cycles(20);
    axi_read(RELEASES, releases, response);
    write_core_disable(32'hF);
    tile = fresh_home_tile(1);
    push_stamp(tiles[0], 0, FULL, 17);
    push_stamp(tiles[0], 0, FULL, 17);
    push_stamp(tile, 1, 16'h0, 18);
    for (int i = 0; i < 8; i++) push_stamp(tiles[1], 0, FULL, 17);
    wait_ready_low(100, 2000, "stalls, every core disabled");
    stalls = reference.stalls_seen;
    axi_read(STALLS, data, response);
    if (response != OKAY || data < stalls - 90 || data > reference.stalls_seen) begin
      fail($sformatf("stalls: STALLS read %0d (response %0d) while stamps waited, the model counted %0d to %0d", data, response,
                     stalls, reference.stalls_seen));
    end
    expect_read(RELEASES, OKAY, releases, "stalls, RELEASES with every core disabled");
    if (warp_sizes(tiles[0]) != "8") begin
      fail($sformatf("stalls: the stamps ahead of the waiting tile went out as warps of %s quads, expected 8", warp_sizes(tiles[0])));
    end
    if (tile_taken[tile] != 1 || reference.tile_fence_edge[tile] >= 0) fail("stalls: the new tile was placed with every core disabled");
    if (tile_taken[tiles[1]] - 1 > 4) fail($sformatf("stalls: %0d stamps taken behind the waiting tile", tile_taken[tiles[1]] - 1));
    for (int c = 1; c < 4; c++) begin
      if (reference.tile_first_beat_edge[tiles[c]] >= 0) begin
        fail($sformatf("stalls: open warp of tile %0d closed with every core disabled", tiles[c]));
      end
    end

    // core 2 enabled at edge A: the waiting tile is decided at A+2 and its fence follows the tile-end latency from there
    write_core_disable(32'hB);
    wait_cycles(20);
    start = axi_accept_cycle;
    if (reference.tile_last_core[tile] != 2) begin
      fail($sformatf("stalls: the waiting tile %0d went to core %0d after only core 2 was enabled", tile, reference.tile_last_core[tile]));
    end else if (reference.tile_fence_edge[tile] < start + 4 || reference.tile_fence_edge[tile] > start + 6) begin
      fail($sformatf("stalls: fence of the waiting tile at edge A+%0d of the write that enabled core 2, expected A+4 to A+6",
                     reference.tile_fence_edge[tile] - start));
    end
    $display("stalls: waiting tile fenced at edge A+%0d of the write that enabled its core", reference.tile_fence_edge[tile] - start);
    for (int c = 2; c < 4; c++) begin
      if (reference.tile_first_beat_edge[tiles[c]] >= 0) begin
        fail($sformatf("stalls: open warp of tile %0d on core %0d closed when core 2 was enabled for the waiting tile (first beat A+%0d)",
                       tiles[c], c, reference.tile_first_beat_edge[tiles[c]] - start));
      end
    end
    write_core_disable(0);
    foreach (tiles[c]) push_stamp(tiles[c], 1, 16'h0, 17);
    wait_quiet("stalls, every core disabled");
    expect_read(RELEASES, OKAY, releases, "stalls, RELEASES after every core was disabled");
    write_timeout(64);
    check_counters("stalls", 1);
  endtask

  // migration, map forwarding and release
  task automatic test_migration();
    int burst_tile [5] = '{64, 65, 68, 66, 72};
    int burst_core [5] = '{1, 1, 2, 2, 3};
    int burst [7] = '{64, 64, 65, 68, 66, 72, 64};
    int load_home [4] = '{0, 0, 2, 3};
    int placed_home [5] = '{1, 1, 1, 0, 1};
    int placed_core [5] = '{2, 3, 0, 0, 2};
    int held [$];
    int disabled_core [2] = '{3, 0};
    logic [31:0] migrated;
    logic [31:0] released;
    logic [31:0] data;
    logic [1:0] response;
    set_shader(2, 30);

    // fill core 0 with open tiles
    for (int k = 0; k < SLOTS; k++) push_stamp(4 * k, 0, covered(2), 1);
    wait_quiet("migration, core 0 filled");

    // a row of tiles right behind the migrating one
    foreach (burst[i]) push_stamp(burst[i], 0, covered(2), 1);
    wait_quiet("migration, burst");
    foreach (burst_tile[i]) begin
      if (reference.tile_last_core[burst_tile[i]] != burst_core[i]) begin
        fail($sformatf("migration: tile %0d went to core %0d, expected %0d", burst_tile[i], reference.tile_last_core[burst_tile[i]],
                       burst_core[i]));
      end
    end
    expect_read(MAP + 4 * 4, OKAY, map_word(4), "migration, map row after migrations");
    expect_read(MAP + 4 * 4, OKAY, 32'hE4E7_E6E5, "migration, rewritten entries");
    expect_read(MAP, OKAY, MAP_RESET_WORD, "migration, untouched map word");
    expect_read(MIGRATIONS, OKAY, 3, "migration, MIGRATIONS");

    // a migrated tile that ends at once and starts again reads its rewritten entry within two cycles
    for (int gap = 1; gap <= 3; gap++) begin
      int tile;
      tile = 128 + 4 * gap;
      push_stamp(tile, 1, 16'h0, 1);
      push_stamp(tile, 1, FULL, 1, gap - 1);
      wait_quiet("migration, pass after a migrated uncovered pass");
      if (reference.tile_last_core[tile] != 3) begin
        fail($sformatf("migration: second pass of tile %0d went to core %0d, expected core 3 from its rewritten entry",
                       tile, reference.tile_last_core[tile]));
      end
    end
    expect_read(MIGRATIONS, OKAY, 6, "migration, MIGRATIONS after passes that follow a migration at once");
    for (int gap = 1; gap <= 3; gap++) begin
      int tile;
      tile = 128 + 4 * gap;
      axi_read(MAP + 4 * (tile / 16), data, response);
      if (response != OKAY || data[2 * (tile % 16) +: 2] != reference.tile_last_core[tile]) begin
        fail($sformatf("migration: map entry of tile %0d reads %0d, its pass went to core %0d", tile,
                       data[2 * (tile % 16) +: 2], reference.tile_last_core[tile]));
      end
    end

    // second passes follow the rewritten map
    close_open_passes();
    wait_quiet("migration, first passes");
    push_stamp(64, 1, FULL, 2);
    push_stamp(68, 1, FULL, 2);
    push_stamp(72, 1, FULL, 2);
    wait_quiet("migration, second passes");
    foreach (burst_tile[i]) begin
      int t;
      t = burst_tile[i];
      if (t != 65 && t != 66 && reference.tile_last_core[t] != burst_core[i]) begin
        fail($sformatf("migration: second pass of tile %0d went to core %0d, expected %0d from the map",
                       t, reference.tile_last_core[t], burst_core[i]));
      end
    end
    check_counters("migration");

    // more open tiles than slots
    write_timeout(0);
    set_shader(2, 20);
    tiles.delete();
    for (int i = 0; i < 4 * SLOTS + 8; i++) tiles.push_back(fresh_tile(i % 4));
    foreach (tiles[i]) push_stamp(tiles[i], 0, FULL, 3);
    foreach (tiles[i]) push_stamp(tiles[i], 0, covered(2), 3);
    foreach (tiles[i]) push_stamp(tiles[i], 1, 16'h0, 3);
    wait_quiet("migration, more open tiles than slots", 40000);
    axi_read(RELEASES, data, response);
    if (response != OKAY || data < 8) fail($sformatf("migration: RELEASES read %0d (response %0d), expected at least 8", data, response));
    write_timeout(64);
    check_counters("migration, releases");

    // every slot holds an unfinished tile with nothing in flight, so each new tile releases exactly one slot
    axi_read(RELEASES, data, response);
    tiles.delete();
    for (int i = 0; i < 4 * SLOTS; i++) begin
      tiles.push_back(fresh_tile(i % 4));
      push_stamp(tiles[i], 0, 16'h0, 4);
    end
    wait_stamps_sent();
    for (int i = 0; i < 3; i++) begin
      tiles.push_back(fresh_tile(i));
      push_stamp(tiles[tiles.size() - 1], 0, 16'h0, 4);
      wait_stamps_sent();
      wait_cycles(20);
    end
    expect_read(RELEASES, OKAY, data + 3, "migration, one release for each of three new tiles with every slot idle");
    foreach (tiles[i]) push_stamp(tiles[i], 1, 16'h0, 4);
    wait_quiet("migration, releases of idle slots", 40000);
    check_counters("migration, releases of idle slots");

    // home core 1 disabled and empty: new tiles of core 1 go to the enabled core with the fewest occupied slots
    set_shader(2, 30);
    axi_read(MIGRATIONS, data, response);
    migrated = data;
    write_core_disable(32'h2);
    tiles.delete();
    foreach (load_home[i]) begin
      tiles.push_back(fresh_home_tile(load_home[i]));
      push_stamp(tiles[i], 0, covered(2), 5);
    end
    wait_quiet("migration, load before the home core is disabled");
    tiles.delete();
    foreach (placed_home[i]) begin
      tiles.push_back(fresh_home_tile(placed_home[i]));
      push_stamp(tiles[i], 0, covered(2), 5);
    end
    wait_quiet("migration, home core disabled");
    foreach (tiles[i]) begin
      if (reference.tile_last_core[tiles[i]] != placed_core[i]) begin
        fail($sformatf("migration: tile %0d of core %0d went to core %0d with core 1 disabled, expected core %0d", tiles[i],
                       placed_home[i], reference.tile_last_core[tiles[i]], placed_core[i]));
      end
      axi_read(MAP + 4 * (tiles[i] / 16), data, response);
      if (response != OKAY || data[2 * (tiles[i] % 16) +: 2] != placed_core[i]) begin
        fail($sformatf("migration: map entry of tile %0d reads %0d (response %0d), expected core %0d", tiles[i],
                       data[2 * (tiles[i] % 16) +: 2], response, placed_core[i]));
      end
    end
    expect_read(MIGRATIONS, OKAY, migrated + 4, "migration, MIGRATIONS with the home core disabled");

    // the next pass of a migrated tile goes to its new home core and counts no migration
    close_open_passes();
    wait_quiet("migration, passes with the home core disabled");
    push_stamp(tiles[0], 1, covered(3), 6);
    wait_quiet("migration, second pass after a migration for a disabled core");
    if (reference.tile_last_core[tiles[0]] != placed_core[0]) begin
      fail($sformatf("migration: second pass of tile %0d went to core %0d, expected core %0d from its map entry", tiles[0],
                     reference.tile_last_core[tiles[0]], placed_core[0]));
    end
    expect_read(MIGRATIONS, OKAY, migrated + 4, "migration, MIGRATIONS after a pass on the new home core");
    write_core_disable(0);
    check_counters("migration, home core disabled");

    // one core disabled with two idle slots and two open warps: the release rule acts on the 27 slots of the others only
    write_timeout(0);
    set_shader(2, 20);
    foreach (disabled_core[d]) begin
      int off;
      int enabled [3];
      off = disabled_core[d];
      for (int i = 0; i < 3; i++) enabled[i] = i < off ? i : i + 1;
      axi_read(RELEASES, data, response);
      released = data;
      held.delete();
      for (int i = 0; i < 4; i++) begin
        held.push_back(fresh_home_tile(off));
        push_stamp(held[i], 0, i < 2 ? 16'h0 : covered(2), 7);
      end
      wait_stamps_sent();
      wait_cycles(20);
      write_core_disable(32'b1 << off);
      tiles.delete();
      for (int i = 0; i < 3 * SLOTS; i++) begin
        tiles.push_back(fresh_home_tile(enabled[i % 3]));
        push_stamp(tiles[i], 0, covered(2), 7);
      end
      wait_stamps_sent();
      wait_cycles(20);
      expect_read(RELEASES, OKAY, released, "migration, RELEASES with 27 tiles on the enabled cores");
      for (int i = 0; i < 3; i++) begin
        tiles.push_back(fresh_home_tile(i == 1 ? enabled[2] : off));
        push_stamp(tiles[tiles.size() - 1], 0, 16'h0, 7);
        wait_stamps_sent();
        wait_cycles(80);
      end
      expect_read(RELEASES, OKAY, released + 3, $sformatf("migration, one release for each of three new tiles with core %0d disabled", off));
      foreach (held[i]) begin
        if (reference.tile_first_beat_edge[held[i]] >= 0) begin
          fail($sformatf("migration: open warp of tile %0d on disabled core %0d closed by the release rule", held[i], off));
        end
      end
      foreach (held[i]) push_stamp(held[i], 1, 16'h0, 7);
      foreach (tiles[i]) push_stamp(tiles[i], 1, 16'h0, 7);
      wait_quiet("migration, release rule with one core disabled", 40000);
      foreach (held[i]) begin
        if (reference.tile_last_core[held[i]] != off) begin
          fail($sformatf("migration: tile %0d lost its slot on disabled core %0d and was fenced on core %0d", held[i], off,
                         reference.tile_last_core[held[i]]));
        end
      end
      for (int i = 3 * SLOTS; i < tiles.size(); i++) begin
        if (reference.tile_last_core[tiles[i]] == off) begin
          fail($sformatf("migration: new tile %0d was placed on disabled core %0d", tiles[i], off));
        end
      end
      write_core_disable(0);
      check_counters($sformatf("migration, release rule with core %0d disabled", off));
    end

    // one core enabled with an open warp in every slot: a new tile of another core is placed there after one release
    for (int c = 0; c < 4; c++) begin
      int newcomer;
      axi_read(RELEASES, data, response);
      released = data;
      write_core_disable(~(32'b1 << c) & 32'hF);
      tiles.delete();
      for (int k = 0; k < SLOTS; k++) begin
        tiles.push_back(fresh_home_tile(c));
        push_stamp(tiles[k], 0, covered(2), 8);
      end
      wait_stamps_sent();
      wait_cycles(20);
      newcomer = fresh_home_tile((c + 1) % 4);
      tiles.push_back(newcomer);
      push_stamp(newcomer, 0, 16'h0, 8);
      wait_stamps_sent();
      wait_cycles(80);
      expect_read(RELEASES, OKAY, released + 1, $sformatf("migration, one release with only core %0d enabled", c));
      foreach (tiles[k]) push_stamp(tiles[k], 1, 16'h0, 8);
      wait_quiet($sformatf("migration, release with only core %0d enabled", c));
      if (reference.tile_last_core[newcomer] != c) begin
        fail($sformatf("migration: tile %0d went to core %0d with only core %0d enabled", newcomer, reference.tile_last_core[newcomer], c));
      end
    end
    write_core_disable(0);
    check_counters("migration, release with one core enabled");
    write_timeout(64);
  endtask

  // tiles interleaved on one core
  task automatic test_interleave();
    real stamp_rate;
    real beat_rate;
    strict = 1;
    set_shader(2, 60);
    fork
      stream_traffic(2600, 64, 4, 1);
    join_none
    measure(300, 2000, stamp_rate, beat_rate);
    $display("interleave: %0.4f stamps and %0.4f beats per cycle", stamp_rate, beat_rate);
    if (stamp_rate < 0.99) fail($sformatf("interleave: %0.4f stamps per cycle with four tiles on core 0, below 0.99", stamp_rate));
    if (beat_rate < 0.99) fail($sformatf("interleave: %0.4f beats per cycle with four tiles on core 0, below 0.99", beat_rate));
    while (traffic_running) @(posedge clk);
    drain("interleave");
    strict = 0;
    check_counters("interleave");
  endtask

  // warps of one tile and the first beat after the close of its first warp
  task automatic check_warps(input int tile, input int stalls_before, input int start, input string expected, input int close,
                             input string what);
    int beat;
    wait_quiet({"timeout, ", what});
    if (reference.stalls_seen != stalls_before || tile_first_take[tile] != start) begin
      fail($sformatf("timeout, %s: stamps of tile %0d stalled or came late, so the case did not run at its planned edges",
                     what, tile));
    end
    beat = reference.tile_first_beat_edge[tile];
    if (warp_sizes(tile) != expected) begin
      fail($sformatf("timeout, %s: tile %0d went out as warps of %s quads, expected %s (first stamp at cycle %0d, TIMEOUT %0d)",
                     what, tile, warp_sizes(tile), expected, start, timeout_cycles));
    end else if (close >= 0 && (beat < close || beat - close > 12)) begin
      fail($sformatf("timeout, %s: first beat of tile %0d by edge %0d after the close at cycle %0d (bound 11)",
                     what, tile, beat - close - 1, close));
    end
  endtask

  // timeout and draw change
  task automatic test_timeout();
    int tile;
    int start;
    int stalls;
    set_shader(2, 20);
    write_timeout(16);
    expect_read(TIMEOUT, OKAY, 16, "timeout, TIMEOUT read back");
    strict = 1;
    latency_check = 1;
    gating_check = 1;

    // close on expiry
    tile = fresh_tile(0);
    push_stamp(tile, 0, covered(2), 1);
    wait_cycles(60);
    if (reference.tile_first_beat_edge[tile] < 0) fail("timeout: warp not closed 60 cycles after its last stamp with TIMEOUT 16");
    push_stamp(tile, 1, 16'h0, 1);
    wait_quiet("timeout, expiry");

    // gaps of TIMEOUT - 1, TIMEOUT and TIMEOUT + 1
    for (int gap = 15; gap <= 17; gap++) begin
      tile = fresh_tile(1);
      push_stamp(tile, 0, covered(2), 1);
      push_stamp(tile, 0, covered(2), 1, gap - 1);
      push_stamp(tile, 1, 16'h0, 1, 2);
      wait_quiet("timeout, gap");
      if (tile_second_take[tile] - tile_first_take[tile] != gap) begin
        fail($sformatf("timeout: the first two stamps of tile %0d were not taken %0d cycles apart", tile, gap));
      end
    end

    // an uncovered stamp inside the count does not move the expiry
    for (int gap = 16; gap <= 19; gap++) begin
      stalls = reference.stalls_seen;
      start = cycle + 20;
      tile = fresh_tile(1);
      push_stamp(tile, 0, covered(2), 1, 0, start);
      push_stamp(tile, 0, 16'h0, 1, 0, start + 5);
      push_stamp(tile, 0, covered(2), 1, 0, start + gap);
      push_stamp(tile, 1, 16'h0, 1, 0, start + gap + 2);
      check_warps(tile, stalls, start, gap == 16 ? "4" : "2 2", gap == 16 ? start + gap + 2 : start + 16,
                  $sformatf("uncovered stamp between covered stamps %0d cycles apart", gap));
    end

    // an uncovered stamp at the expiry edge does not hold the close
    stalls = reference.stalls_seen;
    start = cycle + 20;
    tile = fresh_tile(1);
    push_stamp(tile, 0, covered(2), 1, 0, start);
    push_stamp(tile, 0, 16'h0, 1, 0, start + 16);
    push_stamp(tile, 0, covered(2), 1, 0, start + 17);
    push_stamp(tile, 1, 16'h0, 1, 0, start + 19);
    check_warps(tile, stalls, start, "2 2", start + 16, "uncovered stamp at the expiry edge");

    // uncovered stamps at every edge of the count
    stalls = reference.stalls_seen;
    start = cycle + 20;
    tile = fresh_tile(1);
    push_stamp(tile, 0, covered(2), 1, 0, start);
    for (int i = 1; i <= 16; i++) push_stamp(tile, 0, 16'h0, 1, 0, start + i);
    push_stamp(tile, 1, 16'h0, 1, 0, start + 60);
    check_warps(tile, stalls, start, "2", start + 16, "uncovered stamps at every edge of the count");

    // draw change on a covered stamp and on an uncovered one
    tile = fresh_tile(2);
    push_stamp(tile, 0, covered(2), 3);
    push_stamp(tile, 0, covered(2), 4);
    push_stamp(tile, 0, 16'h0, 5, 4);
    push_stamp(tile, 0, covered(3), 5, 9);
    push_stamp(tile, 1, 16'h0, 5, 2);
    wait_quiet("timeout, draw change");
    tile = fresh_tile(3);
    push_stamp(tile, 0, covered(2), 7);
    push_stamp(tile, 0, 16'h0, 8, 2);
    push_stamp(tile, 0, covered(2), 7, 2);
    push_stamp(tile, 1, 16'h0, 7, 2);
    wait_quiet("timeout, uncovered stamp of another draw");

    // several tiles expiring on their own
    tiles.delete();
    for (int i = 0; i < 4; i++) begin
      tiles.push_back(fresh_tile(i));
      push_stamp(tiles[i], 0, covered(1 + i), 6, i == 0 ? 0 : 3);
    end
    wait_cycles(60);
    foreach (tiles[i]) push_stamp(tiles[i], 1, 16'h0, 6);
    wait_quiet("timeout, several tiles");

    // expiry in the cycle of a draw-change close on the same core, with a tile-end close by the same stamp, then a
    // covered stamp of the tile one edge after the expiry, which opens a new warp
    for (int offset = -2; offset <= 0; offset++) begin
      int other;
      stalls = reference.stalls_seen;
      start = cycle + 20;
      tile = fresh_home_tile(2);
      other = fresh_home_tile(2);
      if (offset == 0) reference.note_held_close(tile);
      push_stamp(tile, 0, covered(2), 10, 0, start);
      push_stamp(other, 0, covered(2), 11, 0, start + timeout_cycles - 2 + offset);
      push_stamp(other, 0, covered(2), 12, 0, start + timeout_cycles - 1 + offset);
      push_stamp(other, 1, covered(2), 13, 0, start + timeout_cycles + offset);
      push_stamp(tile, 0, covered(1), 10, 0, start + timeout_cycles + 1);
      push_stamp(tile, 1, 16'h0, 10, 0, start + timeout_cycles + 3);
      check_warps(tile, stalls, start, "2 1", -1, $sformatf("expiry %0d edges after a close by two of one stamp", -offset));
      if (tile_first_take[other] != start + timeout_cycles - 2 + offset || tile_second_take[tile] != start + timeout_cycles + 1) begin
        fail($sformatf("timeout: stamps of tiles %0d and %0d taken at cycles %0d and %0d, meant %0d and %0d", other, tile,
                       tile_first_take[other], tile_second_take[tile], start + timeout_cycles - 2 + offset, start + timeout_cycles + 1));
      end
      if (warp_sizes(other) != "2 2 2") fail($sformatf("timeout: tile %0d went out as warps of %s quads, expected 2 2 2", other, warp_sizes(other)));
    end

    // expiry held back by a full and a tile-end close of one stamp on the same core: the next stamp of the tile, one
    // edge late, opens a new warp
    write_timeout(7);
    for (int c = 0; c < 4; c += 3) begin
      int other;
      stalls = reference.stalls_seen;
      start = cycle + 20;
      tile = fresh_home_tile(c);
      other = fresh_home_tile(c);
      reference.note_held_close(tile);
      push_stamp(tile, 0, covered(1), 7, 0, start);
      push_stamp(other, 0, FULL, 3, 0, start + 1);
      push_stamp(other, 0, covered(1), 3, 0, start + 2);
      push_stamp(other, 1, FULL, 3, 0, start + 7);
      push_stamp(tile, 0, covered(1), 7, 0, start + 8);
      push_stamp(tile, 1, 16'h0, 7, 0, start + 9);
      check_warps(tile, stalls, start, "1 1", -1, $sformatf("expiry held back on core %0d", c));
      if (tile_first_take[other] != start + 1 || tile_take_edge[other] != start + 7 || tile_second_take[tile] != start + 8) begin
        fail($sformatf("timeout: stamps of tiles %0d and %0d not taken at their planned edges", tile, other));
      end
      if (warp_sizes(other) != "8 1") fail($sformatf("timeout: tile %0d went out as warps of %s quads, expected 8 1", other, warp_sizes(other)));
    end
    write_timeout(16);

    // TIMEOUT = 0 never closes
    write_timeout(0);
    tile = fresh_tile(3);
    push_stamp(tile, 0, covered(2), 8);
    wait_cycles(400);
    if (reference.tile_first_beat_edge[tile] >= 0) fail("timeout: warp closed with TIMEOUT 0");
    push_stamp(tile, 1, 16'h0, 8);
    wait_quiet("timeout, disabled");

    // every slot of every core expires on its own, with an uncovered stamp inside the count.
    // TIMEOUT 200 has bits 7 and 6 set, so the upper bits of every slot's count take part.
    write_timeout(200);
    tiles.delete();
    for (int k = 0; k < 4 * SLOTS; k++) begin
      tiles.push_back(fresh_tile(k % 4));
      push_stamp(tiles[k], 0, covered(1 + k % 3), 14, 1);
    end
    foreach (tiles[k]) push_stamp(tiles[k], 0, 16'h0, 14, 1);
    wait_stamps_sent();
    while (cycle < tile_first_take[tiles[4 * SLOTS - 1]] + 200 + 30) @(posedge clk);
    foreach (tiles[k]) begin
      if (reference.tile_first_beat_edge[tiles[k]] < 0) begin
        fail($sformatf("timeout: warp of tile %0d in slot %0d of core %0d not closed %0d cycles after its last quad with TIMEOUT 200",
                       tiles[k], k / 4, k % 4, cycle - tile_first_take[tiles[k]]));
      end
    end
    foreach (tiles[k]) push_stamp(tiles[k], 1, 16'h0, 14);
    wait_quiet("timeout, every slot");

    write_timeout(64);
    strict = 0;
    latency_check = 0;
    gating_check = 0;
    gating_report("the timeout test");
    check_counters("timeout");
  endtask

  // credits and warp IDs
  task automatic test_credits();
    int tile;
    int previous [4];
    int core_tiles [4];
    logic [31:0] data;
    logic [1:0] response;
    set_shader(2, 30);

    // every credit from edge R+4 on is counted
    for (int c = 0; c < 4; c++) begin
      credit_hold[c] = 1;
      previous[c] = reference.warps_per_core[c];
      core_tiles[c] = fresh_tile(c);
    end
    for (int w = 0; w < BUFFER_DEPTH + 2; w++) begin
      for (int c = 0; c < 4; c++) begin
        push_stamp(core_tiles[c], 0, FULL, 1);
        push_stamp(core_tiles[c], 0, FULL, 1);
      end
    end
    wait_stamps_sent();
    wait_no_beats(100);
    for (int c = 0; c < 4; c++) begin
      if (reference.warps_per_core[c] - previous[c] != BUFFER_DEPTH) begin
        fail($sformatf("credits: core %0d took %0d warps on the %0d credits sent from edge R+4", c,
                       reference.warps_per_core[c] - previous[c], BUFFER_DEPTH));
      end
    end

    // every core waiting with warps gets two credits in the same cycles: grants go round the cores
    grant_cores.delete();
    for (int c = 0; c < 4; c++) free_requests[c] += 2;
    wait_no_beats(60);
    if (grant_cores.size() != 8) begin
      fail($sformatf("credits: %0d grants after two credits for each of four waiting cores, expected 8", grant_cores.size()));
    end else begin
      for (int i = 1; i < 8; i++) begin
        if (grant_cores[i] != (grant_cores[i - 1] + 1) % 4) begin
          fail($sformatf("credits: grant %0d went to core %0d after core %0d with every core waiting",
                         i, grant_cores[i], grant_cores[i - 1]));
        end
      end
    end
    drain("credits, first credits");

    // completions delayed past 64 warps of every core
    for (int c = 0; c < 4; c++) begin
      completion_delay[c] = 1200;
      core_tiles[c] = fresh_tile(c);
    end
    for (int i = 0; i < 160; i++) begin
      for (int c = 0; c < 4; c++) push_stamp(core_tiles[c], i == 159, FULL, 2);
    end
    wait_no_beats(200, 3000);
    for (int c = 0; c < 4; c++) begin
      if (reference.in_flight[c] != 64) begin
        fail($sformatf("credits: %0d warps of core %0d in flight when grants stopped, expected 64", reference.in_flight[c], c));
      end
    end
    wait_quiet("credits, warp IDs", 10000);
    for (int c = 0; c < 4; c++) begin
      if (reference.max_in_flight[c] != 64) begin
        fail($sformatf("credits: at most %0d warps of core %0d in flight, expected 64", reference.max_in_flight[c], c));
      end
      completion_delay[c] = 30;
    end

    // credits beyond 63 saturate and count as errors
    credit_extra[3] += 50;
    wait_cycles(80);
    expect_read(ERRORS, OKAY, 3, "credits, three credits beyond 63");
    credit_hold[3] = 1;
    previous[3] = reference.warps_per_core[3];
    tile = fresh_tile(3);
    for (int i = 0; i < 80; i++) push_stamp(tile, 0, FULL, 3);
    wait_stamps_sent();
    wait_no_beats(100);
    if (reference.warps_per_core[3] - previous[3] != 40) begin
      fail($sformatf("credits: core 3 took %0d of 40 warps with 63 credits", reference.warps_per_core[3] - previous[3]));
    end
    drain("credits, saturated counter");

    // four credits beyond 63 and a stray completion in one cycle
    for (int c = 0; c < 3; c++) credit_extra[c] += 63 - BUFFER_DEPTH;
    wait_cycles(80);
    expect_read(ERRORS, OKAY, 3, "credits, counters filled to 63");
    credit_extra_from = cycle + 10;
    for (int c = 0; c < 4; c++) credit_extra[c] += 1;
    send_completion(2, 9, credit_extra_from);
    wait_cycles(30);
    expect_read(ERRORS, OKAY, 8, "credits, five errors in one cycle");

    // completions for warp IDs not in flight
    send_completion(1, 5, cycle + 3);
    wait_cycles(20);
    tile = fresh_tile(1);
    push_stamp(tile, 1, FULL, 4);
    wait_quiet("credits, one warp");
    send_completion(1, reference.last_warp[1], cycle + 3);
    wait_cycles(20);
    expect_read(ERRORS, OKAY, 10, "credits, stray completions");
    tile = fresh_tile(1);
    for (int i = 0; i < 12; i++) push_stamp(tile, i == 11, FULL, 5);
    wait_quiet("credits, after stray completions");
    check_counters("credits");

    // the same after a core reset, with shader state reset alongside
    core_reset(6);
    wait_status_ready("credits, core reset");
    credit_hold[2] = 1;
    previous[2] = reference.warps_per_core[2];
    tile = fresh_tile(2);
    for (int i = 0; i < 2 * (BUFFER_DEPTH + 2); i++) push_stamp(tile, 0, FULL, 6);
    wait_stamps_sent();
    wait_no_beats(100);
    if (reference.warps_per_core[2] - previous[2] != BUFFER_DEPTH) begin
      fail($sformatf("credits: after a core reset core 2 took %0d warps on %0d credits",
                     reference.warps_per_core[2] - previous[2], BUFFER_DEPTH));
    end
    drain("credits, after core reset");
    check_counters("credits, after core reset");
  endtask

  // core reset alone
  task automatic test_core_reset();
    int release_cycle;
    int placed [4] = '{2, 3, 2, 3};
    set_shader(3, 40);
    write_timeout(50);

    // mid-traffic, with stamps offered through the reset
    fork
      stream_traffic(100000, 16, 4, 0);
    join_none
    wait_cycles(600);
    @(posedge clk);
    after_edge();
    rst_n = 1'b0;
    stop_traffic();
    stamp_queue.delete();
    push_stamp(fresh_tile(1), 1, FULL, 20);
    expect_read(STATUS, OKAY, 32'h2, "core reset, STATUS in reset");
    expect_read(STAMPS, SLVERR, 0, "core reset, counter in reset");
    expect_read(MAP + 8, SLVERR, 0, "core reset, map in reset");
    expect_read(TIMEOUT, OKAY, 50, "core reset, TIMEOUT kept");
    wait_cycles(4);
    release_cycle = cycle + 1;
    after_edge();
    rst_n = 1'b1;
    expect_read(STAMPS, SLVERR, 0, "core reset, counter in the first cycle after");
    expect_read(MAP + 8, SLVERR, 0, "core reset, map in the first cycle after");
    wait_status_ready("core reset");
    expect_read(MAP + 8, OKAY, MAP_RESET_WORD, "core reset, map initialized again");
    wait_stamps_sent();
    if (last_take_edge < release_cycle || last_take_edge > release_cycle + 161) begin
      fail("core reset: the stamp offered through the reset was not taken by edge R+161");
    end
    fork
      stream_traffic(600, 16, 4, 0);
    join_none
    wait_cycles(200);
    while (traffic_running) @(posedge clk);
    drain("core reset, traffic after");
    check_counters("core reset, traffic after");

    // open tiles with warps in flight, no stamps during the reset, then the same tiles again
    tiles.delete();
    for (int c = 0; c < 4; c++) begin
      tiles.push_back(fresh_tile(c));
      tile_delay[tiles[c]] = HOLD;
    end
    for (int i = 0; i < 6; i++) begin
      foreach (tiles[c]) push_stamp(tiles[c], 0, FULL, 21);
    end
    wait_stamps_sent();
    wait_cycles(120);
    core_reset(8);
    foreach (tiles[c]) tile_delay[tiles[c]] = DEFAULT_DELAY;
    wait_status_ready("core reset, second");
    expect_read(STAMPS, OKAY, 0, "core reset, STAMPS after the reset");
    for (int i = 0; i < 6; i++) begin
      foreach (tiles[c]) push_stamp(tiles[c], i == 5, FULL, 22);
    end
    wait_quiet("core reset, same tiles again");
    foreach (tiles[c]) begin
      if (reference.tile_fence_edge[tiles[c]] < 0) fail($sformatf("core reset: tile %0d not fenced after the reset", tiles[c]));
    end
    check_counters("core reset, same tiles");
    expect_read(TIMEOUT, OKAY, 50, "core reset, TIMEOUT after");
    write_timeout(64);

    // core 0 disabled through a core reset in mid-traffic, then core 1 too by a write in the first cycle after it
    write_core_disable(32'h1);
    fork
      stream_traffic(100000, 16, 4, 0);
    join_none
    wait_cycles(500);
    @(posedge clk);
    after_edge();
    rst_n = 1'b0;
    stop_traffic();
    stamp_queue.delete();
    expect_read(CORE_DISABLE, OKAY, 32'h1, "core reset, CORE_DISABLE kept in reset");
    wait_cycles(4);
    @(posedge ctl_clk_out);
    after_edge();
    rst_n = 1'b1;
    write_core_disable_now(32'h3, 4'hF, "core reset, CORE_DISABLE write in the first cycle after");
    expect_read(CORE_DISABLE, OKAY, 32'h3, "core reset, CORE_DISABLE written in the first cycle after");
    expect_read(STATUS, OKAY, 32'h0, "core reset, map still initializing after the CORE_DISABLE write");
    wait_status_ready("core reset, CORE_DISABLE written");
    tiles.delete();
    for (int i = 0; i < 4; i++) begin
      tiles.push_back(fresh_home_tile(i));
      push_stamp(tiles[i], 1, covered(2), 23);
    end
    wait_quiet("core reset, tiles of the disabled cores 0 and 1");
    foreach (tiles[i]) begin
      if (reference.tile_last_core[tiles[i]] != placed[i]) begin
        fail($sformatf("core reset: tile %0d of core %0d went to core %0d, expected %0d with cores 0 and 1 disabled", tiles[i], i,
                       reference.tile_last_core[tiles[i]], placed[i]));
      end
    end
    fork
      stream_traffic(800, 16, 4, 0);
    join_none
    wait_cycles(200);
    while (traffic_running) @(posedge clk);
    drain("core reset, traffic with cores 0 and 1 disabled");
    check_counters("core reset, traffic with cores 0 and 1 disabled", 1);
    if (reference.migrations < 20) fail($sformatf("core reset: only %0d migrations with cores 0 and 1 disabled", reference.migrations));
    write_core_disable(0);
  endtask

  // core 3 disabled at power-up, then a control reset alone while stamps of new tiles of core 3 wait behind a fence
  task automatic disable_kept(input bit rewrite);
    string what = rewrite ? "ctl reset, CORE_DISABLE written again" : "ctl reset, CORE_DISABLE not written again";
    int tile;
    int reset_cycle;
    expect_read(CORE_DISABLE, OKAY, 32'h8, {what, ", CORE_DISABLE before"});
    fork
      stream_traffic(400, 16, 4, 0);
    join_none
    wait_cycles(100);
    while (traffic_running) @(posedge clk);
    drain(what);
    write_timeout(0);
    tile = fresh_home_tile(0);
    tile_delay[tile] = HOLD;
    tiles.delete();
    push_stamp(tile, 1, covered(4), 50);
    push_stamp(tile, 0, covered(4), 51);
    for (int i = 0; i < 4; i++) begin
      tiles.push_back(fresh_home_tile(3));
      push_stamp(tiles[i], 1, covered(4), 52);
    end
    wait_ready_low(8, 400, what);
    if (rewrite) stamp_hold = 1;
    control_reset_pulse(2);
    reset_cycle = ctl_reset_cycle;
    reference.note_timeout_write(reset_cycle, cycle + 40);
    release_completions(tile, cycle + 2);
    if (rewrite) begin
      wait_cycles(60);
      write_core_disable(32'h8, 4'hF, {what, ", after the reset"});
      stamp_hold = 0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        tiles.push_back(fresh_home_tile(3));
        push_stamp(tiles[4 + i], 1, covered(2), 53);
      end
    end
    push_stamp(tile, 1, 16'h0, 51);
    wait_quiet(what);
    foreach (tiles[i]) begin
      if (reference.tile_first_beat_edge[tiles[i]] < 0 || reference.tile_last_core[tiles[i]] == 3) begin
        fail($sformatf("%s: tile %0d went to core %0d with core 3 disabled before the control reset at cycle %0d", what,
                       tiles[i], reference.tile_last_core[tiles[i]], reset_cycle));
      end
    end
    expect_read(CORE_DISABLE, OKAY, rewrite ? 32'h8 : 32'h0, {what, ", CORE_DISABLE after"});
    expect_read(TIMEOUT, OKAY, 32'h40, {what, ", TIMEOUT after"});
    check_counters(what);
  endtask

  // cut 0: a map read answered about 100 edges before a control reset alone, which must hold no stamp, and stamps
  // of tiles taken at their expiry edges through and just after the reset join their warps. cut > 0: the reset cuts a map read that
  // many ctl_clk edges after taking it. cut < 0: a map read held from edge Rc. Only that read may hold a stamp, so
  // these cases leave out the tiles at their expiry edges.
  localparam int ACCESS_STALLS = 2;

  task automatic reset_under_stamps(input int cut);
    string what = $sformatf("ctl reset, map access and control reset under stamps, case %0d", cut);
    int stream [4];
    int joined [$];
    int joined_at [7] = '{30, 32, 34, 36, 38, 40, 80};
    int base;
    int stalls;
    logic [31:0] data;
    logic [1:0] response;
    if (cut == 0) expect_read(MAP, OKAY, map_word(0), {what, ", map read"});
    base = cycle + 30;
    for (int c = 0; c < 4; c++) stream[c] = fresh_tile(c);
    if (cut == 0) foreach (joined_at[i]) joined.push_back(fresh_home_tile(1));
    for (int k = 0; k < 260; k++) begin
      int j;
      j = -1;
      foreach (joined[i]) if (k == joined_at[i] || k == joined_at[i] + 64) j = i;
      if (j >= 0) push_stamp(joined[j], 0, covered(1), 41, 0, base + k);
      else push_stamp(stream[k % 4], k >= 256, FULL, 40, 0, base + k);
    end
    foreach (joined[i]) push_stamp(joined[i], 1, 16'h0, 41, 0, base + 260 + i);
    while (cycle < base) @(posedge clk);
    stalls = reference.stalls_seen;
    while (cycle < base + 90) @(posedge clk);

    if (cut == 0) begin
      control_reset_pulse(2);
    end else if (cut > 0) begin
      fork
        begin
          logic [31:0] lost;
          logic [1:0] answer;
          axi_read(MAP, lost, answer);
          if (answer != NO_RESPONSE) fail($sformatf("%s: the cut map read answered %0d", what, answer));
        end
        begin
          @(posedge ctl_clk_out);
          while (!(ctl_arvalid && ctl_arready)) @(posedge ctl_clk_out);
          repeat (cut - 1) @(posedge ctl_clk_out);
          control_reset_pulse(2);
        end
      join
    end else begin
      control_reset_assert();
      repeat (2) @(posedge ctl_clk_out);
      after_edge();
      ctl_rst_n = 1'b1;
      after_control_reset();
      axi_read_now(MAP, data, response);
      if (axi_accept_edge < ctl_release_edge + 3 || axi_accept_edge > ctl_release_edge + 8) begin
        fail($sformatf("%s: map read held from edge Rc taken at edge Rc+%0d, expected Rc+3 to Rc+8", what,
                       axi_accept_edge - ctl_release_edge));
      end
      if (response != OKAY || data != map_word(0)) begin
        fail($sformatf("%s: map read held from edge Rc answered %0d with %h, expected %h", what, response, data, map_word(0)));
      end
    end

    wait_stamps_sent();
    stalls = reference.stalls_seen - stalls;
    $display("%s: %0d stalls", what, stalls);
    if (stalls > (cut == 0 ? 0 : ACCESS_STALLS)) begin
      fail($sformatf("%s: %0d edges with stamp_ready low under stamps at every edge, expected at most %0d", what, stalls,
                     cut == 0 ? 0 : ACCESS_STALLS));
    end
    wait_quiet(what);
    foreach (joined[i]) begin
      int first;
      first = base + joined_at[i];
      if (tile_first_take[joined[i]] != first || tile_second_take[joined[i]] != first + 64) begin
        fail($sformatf("%s: stamps of tile %0d taken at cycles %0d and %0d, meant %0d and %0d", what, joined[i],
                       tile_first_take[joined[i]], tile_second_take[joined[i]], first, first + 64));
      end else if (warp_sizes(joined[i]) != "2") begin
        fail($sformatf("%s: tile %0d went out as warps of %s quads, expected one warp of 2 (stamps 64 edges apart, TIMEOUT 64)",
                       what, joined[i], warp_sizes(joined[i])));
      end
    end
    expect_read(TIMEOUT, OKAY, 32'h40, {what, ", TIMEOUT"});
    check_counters(what);
  endtask

  // control reset alone, and the control clock across every reset
  task automatic test_ctl_reset();
    logic [31:0] data;
    logic [1:0] response;
    int count;
    int start;
    int tile;
    set_shader(3, 40);
    disable_kept(1);
    disable_kept(0);
    write_core_disable(0);
    write_timeout(40);

    // mid-traffic, with an AXI write in progress
    fork
      stream_traffic(100000, 16, 4, 0);
    join_none
    wait_cycles(400);
    start = cycle;
    fork
      begin
        logic [1:0] lost;
        axi_write(CTRL, 1, 4'hF, lost);
      end
      begin
        @(posedge ctl_clk_out);
        control_reset_assert();
      end
    join
    count = stamps_taken;
    wait_cycles(24);
    if (stamps_taken == count) fail("ctl reset: no stamps taken during a control reset");
    count = beats_total;
    wait_cycles(8);
    if (beats_total == count) fail("ctl reset: no beats during a control reset");
    @(posedge ctl_clk_out);
    after_edge();
    ctl_rst_n = 1'b1;
    after_control_reset();
    reference.note_timeout_write(start, cycle + 40);
    axi_read_now(CTRL, data, response);
    if (response != OKAY || data != 32'h1) fail($sformatf("ctl reset: first read of CTRL answered %0d with %h", response, data));
    if (axi_accept_edge < ctl_release_edge + 3 || axi_accept_edge > ctl_release_edge + 8) begin
      fail($sformatf("ctl reset: request held from the release taken at edge Rc+%0d, expected Rc+3 to Rc+8",
                     axi_accept_edge - ctl_release_edge));
    end
    expect_read(TIMEOUT, OKAY, 32'h40, "ctl reset, TIMEOUT reset value");
    stop_traffic();
    drain("ctl reset");
    check_counters("ctl reset");

    // control resets beside a map access, with stamps at every edge
    strict = 1;
    reset_under_stamps(0);
    for (int cut = 1; cut <= 3; cut++) reset_under_stamps(cut);
    reset_under_stamps(-1);
    strict = 0;

    // a write in the first cycle after a control reset
    control_reset_assert();
    wait_cycles(8);
    @(posedge ctl_clk_out);
    after_edge();
    ctl_rst_n = 1'b1;
    start = cycle;
    axi_write_now(TIMEOUT, 33, 4'hF, response);
    if (response != OKAY) fail("ctl reset: write in the first cycle after the reset failed");
    reference.note_timeout_write(start - 20, cycle + 2);
    timeout_cycles = 33;
    expect_read(TIMEOUT, OKAY, 33, "ctl reset, TIMEOUT written in the first cycle");

    // the same for CORE_DISABLE, whose value then steers new tiles of core 3
    write_core_disable(32'h6);
    control_reset_assert();
    wait_cycles(8);
    @(posedge ctl_clk_out);
    after_edge();
    ctl_rst_n = 1'b1;
    after_control_reset();
    reference.note_timeout_write(cycle - 20, cycle + 2);
    write_core_disable_now(32'h8, 4'hF, "ctl reset, CORE_DISABLE write in the first cycle after");
    if (axi_accept_edge < ctl_release_edge + 3 || axi_accept_edge > ctl_release_edge + 8) begin
      fail($sformatf("ctl reset: CORE_DISABLE write held from the release taken at edge Rc+%0d, expected Rc+3 to Rc+8",
                     axi_accept_edge - ctl_release_edge));
    end
    expect_read(CORE_DISABLE, OKAY, 32'h8, "ctl reset, CORE_DISABLE written in the first cycle");
    expect_read(TIMEOUT, OKAY, 64, "ctl reset, TIMEOUT reset value after the second reset");
    write_timeout(33);
    tiles.delete();
    for (int i = 0; i < 3; i++) begin
      tiles.push_back(fresh_home_tile(3));
      push_stamp(tiles[i], 1, covered(2), 30);
    end
    wait_quiet("ctl reset, tiles of core 3 after the CORE_DISABLE write");
    foreach (tiles[i]) begin
      if (reference.tile_last_core[tiles[i]] != i) begin
        fail($sformatf("ctl reset: tile %0d of disabled core 3 went to core %0d, expected %0d", tiles[i],
                       reference.tile_last_core[tiles[i]], i));
      end
    end

    // core reset alone keeps ctl_clk_out running
    count = ctl_rises_seen;
    core_reset(16);
    if (ctl_rises_seen - count < 8) fail("ctl reset: ctl_clk_out slowed during a core reset");
    wait_status_ready("ctl reset, core reset");
    expect_read(TIMEOUT, OKAY, 33, "ctl reset, TIMEOUT kept through a core reset");

    // full reset stops ctl_clk_out, then the first access after it
    expect_read(CORE_DISABLE, OKAY, 32'h8, "ctl reset, CORE_DISABLE kept through a core reset");
    @(posedge ctl_clk_out);
    start = cycle;
    after_edge();
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    wait_cycles(40);
    count = ctl_rises_seen;
    wait_cycles(20);
    if (ctl_rises_seen != count) fail("ctl reset: ctl_clk_out kept running through a full reset");
    @(posedge clk);
    after_edge();
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    after_control_reset();
    reference.note_timeout_write(start, cycle + 40);
    axi_read_now(STAMPS, data, response);
    if (response != SLVERR) fail("ctl reset: counter read in the first cycle after a full reset did not answer SLVERR");
    expect_read(CTRL, OKAY, 1, "ctl reset, CTRL after full reset");
    expect_read(TIMEOUT, OKAY, 64, "ctl reset, TIMEOUT after full reset");
    expect_read(CORE_DISABLE, OKAY, 0, "ctl reset, CORE_DISABLE after full reset");
    wait_status_ready("ctl reset, full reset");

    // full reset released on the control side first: ctl_clk_out stays stopped until rst_n is sampled high
    @(posedge ctl_clk_out);
    after_edge();
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    wait_cycles(40);
    after_edge();
    ctl_rst_n = 1'b1;
    after_control_reset();
    count = ctl_rises_seen;
    wait_cycles(24);
    if (ctl_rises_seen != count) begin
      fail($sformatf("ctl reset: ctl_clk_out rose %0d times while stopped with the core still in reset",
                     ctl_rises_seen - count));
    end
    @(posedge clk);
    after_edge();
    rst_n = 1'b1;
    start = cycle;
    count = ctl_rises_seen;
    wait_cycles(5);
    if (ctl_rises_seen == count) fail("ctl reset: ctl_clk_out did not start again by edge R+3 after rst_n was released");
    expect_read(CTRL, OKAY, 1, "ctl reset, CTRL after the stopped clock restarted");
    wait_status_ready("ctl reset, core released last");

    // traffic after all of it
    fork
      stream_traffic(400, 16, 4, 0);
    join_none
    wait_cycles(100);
    while (traffic_running) @(posedge clk);
    drain("ctl reset, after full reset");
    check_counters("ctl reset, after full reset");

    // every core disabled in mid-traffic, then a control reset: CORE_DISABLE reads 0, the waiting tile keeps waiting
    // until a write enables its core
    write_core_disable(32'h4);
    fork
      stream_traffic(100000, 16, 4, 0);
    join_none
    wait_cycles(300);
    stop_traffic();
    wait_stamps_sent();
    tiles.delete();
    for (int t = 0; t < 4096; t++) begin
      if (reference.tile_open(t)) tiles.push_back(t);
    end
    write_core_disable(32'hF);
    tile = fresh_home_tile(2);
    push_stamp(tiles[0], 0, FULL, reference.tile_last_draw[tiles[0]]);
    push_stamp(tile, 1, 16'h0, 31);
    for (int i = 0; i < 6; i++) push_stamp(tiles[0], 0, FULL, reference.tile_last_draw[tiles[0]]);
    wait_ready_low(40, 2000, "ctl reset, every core disabled");
    axi_read(RELEASES, data, response);
    if (reference.tile_fence_edge[tile] >= 0) fail($sformatf("ctl reset: tile %0d placed with every core disabled", tile));
    control_reset_assert();
    wait_cycles(12);
    @(posedge ctl_clk_out);
    after_edge();
    ctl_rst_n = 1'b1;
    after_control_reset();
    expect_read(CORE_DISABLE, OKAY, 0, "ctl reset, CORE_DISABLE after a control reset");
    wait_cycles(60);
    if (reference.tile_fence_edge[tile] >= 0 || stamp_ready) begin
      fail($sformatf("ctl reset: tile %0d that waited with every core disabled was placed after a control reset alone", tile));
    end
    write_core_disable(32'hB);
    start = axi_accept_cycle;
    wait_cycles(12);
    if (reference.tile_last_core[tile] != 2) begin
      fail($sformatf("ctl reset: tile %0d that waited with every core disabled went to core %0d, expected its home core 2",
                     tile, reference.tile_last_core[tile]));
    end else if (reference.tile_fence_edge[tile] < start + 4 || reference.tile_fence_edge[tile] > start + 6) begin
      fail($sformatf("ctl reset: fence of the waiting tile at edge A+%0d of the write enabling core 2, expected A+4 to A+6",
                     reference.tile_fence_edge[tile] - start));
    end
    $display("ctl reset: waiting tile fenced at edge A+%0d of the write enabling core 2", reference.tile_fence_edge[tile] - start);
    expect_read(RELEASES, OKAY, data, "ctl reset, RELEASES through a control reset with every core disabled");
    write_core_disable(0);
    close_open_passes();
    wait_quiet("ctl reset, traffic after every core was disabled");
    check_counters("ctl reset, every core disabled", 1);
  endtask

  // register map and map window
  task automatic test_axi();
    logic [31:0] data;
    logic [1:0] response;
    int tile;
    logic [11:0] unmapped [8] = '{12'h02C, 12'h030, 12'h10C, 12'h100, 12'h3FC, 12'h800, 12'h80C, 12'hFFC};
    int written [12] = '{32, 33, 34, 35, 40, 41, 42, 43, 4092, 4093, 4094, 4095};

    // the first cycle after the power-on reset is handled in the reset sequence
    wait_status_ready("axi");
    expect_read(MAP + 4, OKAY, MAP_RESET_WORD, "axi, map write in the first cycle after reset had no effect");

    // reset values
    expect_read(CTRL, OKAY, 1, "axi, CTRL reset value");
    expect_read(TIMEOUT, OKAY, 32'h40, "axi, TIMEOUT reset value");
    expect_read(STATUS, OKAY, 1, "axi, STATUS");
    for (int a = STAMPS; a <= ERRORS; a += 4) expect_read(a, OKAY, 0, "axi, counter reset value");
    for (int w = 0; w < 256; w++) expect_read(MAP + 4 * w, OKAY, MAP_RESET_WORD, "axi, map reset value");
    expect_read(12'h005, OKAY, 32'h40, "axi, address bits 1:0 ignored");
    expect_read(12'h403, OKAY, MAP_RESET_WORD, "axi, map address bits 1:0 ignored");

    // CORE_DISABLE takes the whole word whatever the strobes, and its reserved bits read zero
    expect_read(CORE_DISABLE, OKAY, 5, "axi, CORE_DISABLE after initialization");
    write_core_disable(32'hFFFF_FFFA, 4'h0, "axi, CORE_DISABLE write without strobes");
    expect_read(CORE_DISABLE, OKAY, 32'hA, "axi, CORE_DISABLE reserved bits");
    write_core_disable(32'h0000_0003, 4'b1000, "axi, CORE_DISABLE write with strobe 3 only");
    expect_read(CORE_DISABLE, OKAY, 32'h3, "axi, CORE_DISABLE written with strobe 3 only");
    write_core_disable(32'h8765_4320, 4'b0001, "axi, CORE_DISABLE write of zero");
    expect_read(CORE_DISABLE, OKAY, 32'h0, "axi, CORE_DISABLE written to zero");
    @(posedge ctl_clk_out);
    write_core_disable_now(32'h0000_0006, 4'hF, "axi, CORE_DISABLE address bits 1:0", 12'h00E);
    expect_read(12'h00D, OKAY, 32'h6, "axi, CORE_DISABLE address bits 1:0 ignored");
    expect_read(CTRL, OKAY, 1, "axi, CTRL after CORE_DISABLE writes");
    expect_read(TIMEOUT, OKAY, 32'h40, "axi, TIMEOUT after CORE_DISABLE writes");
    write_core_disable(0);

    // SLVERR
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], SLVERR, 0, "axi, unmapped read");
      expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "axi, unmapped write");
    end
    for (int a = STATUS; a <= ERRORS; a += 4) begin
      if (a == 12'h00C) continue;
      expect_write(a, 32'h5A5A_5A5A, 4'hF, SLVERR, "axi, write to a read-only register");
    end
    expect_read(STATUS, OKAY, 1, "axi, STATUS after writes");
    for (int a = STAMPS; a <= ERRORS; a += 4) expect_read(a, OKAY, 0, "axi, counter after writes");
    expect_read(CTRL, OKAY, 1, "axi, CTRL after unmapped writes");
    expect_read(CORE_DISABLE, OKAY, 0, "axi, CORE_DISABLE after unmapped writes");

    // CTRL and TIMEOUT take the whole word whatever the strobes
    write_timeout(32'h1234_5621);
    expect_read(TIMEOUT, OKAY, 32'h21, "axi, TIMEOUT reserved bits");
    write_timeout(64);
    tile = fresh_tile(1);
    expect_write(CTRL, 32'hFFFF_FFFE, 4'h0, OKAY, "axi, CTRL write of ENABLE = 0");
    enable_bit = 0;
    enable_off_edge = axi_response_edge - 2;
    expect_read(CTRL, OKAY, 0, "axi, CTRL reads ENABLE = 0");
    for (int i = 0; i < 4; i++) push_stamp(tile, i == 3, FULL, 1);
    wait_cycles(60);
    if (tile_taken[tile] != 0) fail("axi: stamps taken with ENABLE = 0");
    write_enable(1);
    wait_quiet("axi, ENABLE back to 1");

    // strobes on the map window
    expect_write(MAP + 8, 32'h1B1B_1B1B, 4'b0101, OKAY, "axi, map write with strobes");
    for (int i = 0; i < 4; i++) begin
      reference.set_map(32 + i, 2'(3 - i));
      reference.set_map(40 + i, 2'(3 - i));
    end
    expect_read(MAP + 8, OKAY, 32'hE41B_E41B, "axi, map word after strobed write");
    expect_write(MAP + 8, 32'h0000_0000, 4'b0000, OKAY, "axi, map write without strobes");
    expect_read(MAP + 8, OKAY, 32'hE41B_E41B, "axi, map word after write without strobes");
    expect_write(MAP + 4 * 255, 32'h8000_0000, 4'b1000, OKAY, "axi, last map word");
    for (int t = 4092; t < 4096; t++) reference.set_map(t, t == 4095 ? 2 : 0);
    expect_read(MAP + 4 * 255, OKAY, 32'h80E4_E4E4, "axi, last map word read back");
    foreach (written[i]) push_stamp(written[i], 1, FULL, 2);
    wait_quiet("axi, tiles placed by written map entries");

    // a map write is seen by the stamps that follow its response, neighbours in the row unchanged
    tile = fresh_tile(1);
    data = map_word(tile / 16);
    data[2 * (tile % 16) +: 2] = 2'd3;
    expect_write(MAP + 4 * (tile / 16), data, 4'hF, OKAY, "axi, map write ahead of stamps");
    push_stamp(tile, 1, FULL, 3);
    push_stamp(tile + 1, 1, FULL, 3);
    push_stamp(tile + 2, 1, FULL, 3);
    reference.set_map(tile, 3);
    wait_quiet("axi, stamps after a map write");

    // read and write accepted at one edge
    axi_read_write(TIMEOUT, 32'h22);
    timeout_cycles = 8'h22;
    reference.note_timeout_write(cycle - 20, cycle + 2);
    expect_read(TIMEOUT, OKAY, 32'h22, "axi, TIMEOUT after the simultaneous write");
    axi_read_write(MAP + 4 * 200, 32'h5555_5555);
    for (int t = 3200; t < 3216; t++) reference.set_map(t, 1);
    expect_read(MAP + 4 * 200, OKAY, 32'h5555_5555, "axi, map word after the simultaneous write");
    write_timeout(64);

    // map accesses under sustained stamps
    fork
      stream_traffic(2400, 64, 4, 0);
    join_none
    wait_cycles(200);
    for (int i = 0; i < 40; i++) begin
      int word;
      logic [31:0] value;
      word = 128 + random_range(0, 127);
      value = random_next();
      if (i % 3 == 0) begin
        expect_write(MAP + 4 * word, value, 4'hF, OKAY, "axi, map write under traffic");
        for (int k = 0; k < 16; k++) reference.set_map(16 * word + k, value[2 * k +: 2]);
      end
      expect_read(MAP + 4 * word, OKAY, map_word(word), "axi, map read under traffic");
      word = random_range(0, 15);
      expect_read(MAP + 4 * word, OKAY, map_word(word), "axi, map read of tiles in use");
    end
    while (traffic_running) @(posedge clk);
    drain("axi, traffic");
    check_counters("axi", 1);

    // a new tile of core 2 decided at edges A to A+3 of a write that disables core 2: A+2 is the first to migrate
    for (int offset = 0; offset <= 3; offset++) begin
      int start;
      int stalls;
      int decided;
      int expected;
      tile = fresh_home_tile(2);
      stalls = reference.stalls_seen;
      @(posedge ctl_clk_out);
      start = clk_edge_now();
      decided = start + 8 + WRITE_TAKEN + offset;
      push_stamp(tile, 1, covered(2), 24, 0, decided - 3);
      repeat (4) @(posedge ctl_clk_out);
      write_core_disable_now(32'h4, 4'hF, "axi, CORE_DISABLE write beside a placement");
      wait_quiet("axi, placement beside a CORE_DISABLE write");
      expected = offset >= 2 ? 0 : 2;
      if (axi_accept_cycle != start + 8 + WRITE_TAKEN || tile_take_edge[tile] != decided - 3 || reference.stalls_seen != stalls) begin
        fail($sformatf("axi: write taken at cycle %0d and stamp of tile %0d at %0d, meant %0d and %0d without a stall",
                       axi_accept_cycle, tile, tile_take_edge[tile], start + 8 + WRITE_TAKEN, decided - 3));
      end else if (reference.tile_last_core[tile] != expected) begin
        fail($sformatf("axi: tile %0d decided at edge A+%0d of a write disabling its home core 2 went to core %0d, expected %0d",
                       tile, offset, reference.tile_last_core[tile], expected));
      end
      write_core_disable(0);
    end
    if (reference.migrations_exact) begin
      expect_read(MIGRATIONS, OKAY, reference.migrations, "axi, MIGRATIONS after placements beside CORE_DISABLE writes");
    end

    // a core reset arriving while a map access is in progress: either answer, but always one
    for (int offset = 2; offset <= 9; offset++) begin
      fork
        begin
          logic [31:0] value;
          logic [1:0] answer;
          if (offset % 2 == 0) axi_read(MAP + 12, value, answer);
          else axi_write(MAP + 12, MAP_RESET_WORD, 4'hF, answer);
          if (answer != OKAY && answer != SLVERR) fail($sformatf("axi: map access cut by a core reset answered %0d", answer));
        end
        begin
          wait_cycles(offset);
          core_reset(4);
        end
      join
      wait_status_ready("axi, core reset during a map access");
    end

    // core reset: map window answers SLVERR from the first cycle after until initialized
    core_reset(6);
    axi_write_now_sync(MAP + 12, 32'h0, 4'hF, response);
    if (response != SLVERR) fail($sformatf("axi: map write in the first cycle after a core reset answered %0d", response));
    expect_read(MAP + 12, SLVERR, 0, "axi, map read during initialization");
    expect_read(STATUS, OKAY, 0, "axi, STATUS during initialization");
    wait_status_ready("axi, core reset");
    expect_read(MAP + 12, OKAY, MAP_RESET_WORD, "axi, map word after initialization");
    expect_read(MAP + 8, OKAY, MAP_RESET_WORD, "axi, written map word initialized again");
    check_counters("axi, after core reset");

    // CORE_DISABLE answers OKAY with the core in reset and keeps its value through it
    write_core_disable(32'h6);
    @(posedge clk);
    after_edge();
    rst_n = 1'b0;
    expect_read(STATUS, OKAY, 32'h2, "axi, STATUS in a core reset");
    expect_read(CORE_DISABLE, OKAY, 32'h6, "axi, CORE_DISABLE in a core reset");
    write_core_disable(32'h9, 4'h0, "axi, CORE_DISABLE write in a core reset");
    expect_read(CORE_DISABLE, OKAY, 32'h9, "axi, CORE_DISABLE written in a core reset");
    after_edge();
    rst_n = 1'b1;
    wait_status_ready("axi, core reset with CORE_DISABLE written");
    expect_read(CORE_DISABLE, OKAY, 32'h9, "axi, CORE_DISABLE after the core reset");

    // tiles of the disabled cores 0 and 3 go to cores 1 and 2
    tiles.delete();
    for (int i = 0; i < 4; i++) begin
      tiles.push_back(fresh_home_tile(i % 2 == 0 ? 0 : 3));
      push_stamp(tiles[i], 0, covered(1), 25);
    end
    wait_quiet("axi, tiles of disabled cores after a core reset");
    foreach (tiles[i]) begin
      if (reference.tile_last_core[tiles[i]] != 1 + i % 2) begin
        fail($sformatf("axi: tile %0d of disabled core %0d went to core %0d, expected %0d", tiles[i], tiles[i] % 4,
                       reference.tile_last_core[tiles[i]], 1 + i % 2));
      end
    end
    expect_read(MAP + 4 * (tiles[0] / 16), OKAY, map_word(tiles[0] / 16), "axi, map word of migrated tiles");
    write_core_disable(0);
    close_open_passes();
    wait_quiet("axi, migrated tiles closed");
    check_counters("axi, CORE_DISABLE through a core reset");
  endtask

  task automatic axi_write_now_sync(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                    output logic [1:0] response);
    @(posedge ctl_clk_out);
    axi_write_now(address, data, strobe, response);
  endtask

  // a read and a write of one address offered together
  task automatic axi_read_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] old_value;
    logic [1:0] response;
    int read_edge = -1;
    int write_edge = -1;
    logic [31:0] read_data = '0;
    logic [1:0] read_response = NO_RESPONSE;
    logic [1:0] write_response = NO_RESPONSE;
    int waited = 0;

    axi_read(address, old_value, response);
    @(posedge ctl_clk_out);
    after_edge();
    ctl_arvalid = 1'b1;
    ctl_araddr = address;
    ctl_awvalid = 1'b1;
    ctl_awaddr = address;
    ctl_wvalid = 1'b1;
    ctl_wdata = value;
    ctl_wstrb = 4'hF;
    ctl_bready = 1'b1;
    ctl_rready = 1'b1;
    while ((read_response == NO_RESPONSE || write_response == NO_RESPONSE) && waited < 64) begin
      bit read_taken;
      bit write_taken;
      bit read_done;
      bit write_done;
      @(posedge ctl_clk_out);
      waited++;
      read_taken = ctl_arvalid && ctl_arready;
      write_taken = ctl_awvalid && ctl_awready && ctl_wready;
      read_done = ctl_rvalid && ctl_rready && read_edge >= 0;
      write_done = ctl_bvalid && ctl_bready && write_edge >= 0;
      if (read_taken) read_edge = ctl_edges;
      if (write_taken) write_edge = ctl_edges;
      if (read_done) begin
        read_response = ctl_rresp;
        read_data = ctl_rdata;
      end
      if (write_done) write_response = ctl_bresp;
      after_edge();
      if (read_taken) ctl_arvalid = 1'b0;
      if (write_taken) begin
        ctl_awvalid = 1'b0;
        ctl_wvalid = 1'b0;
      end
      if (read_done) ctl_rready = 1'b0;
      if (write_done) ctl_bready = 1'b0;
    end
    ctl_arvalid = 1'b0;
    ctl_awvalid = 1'b0;
    ctl_wvalid = 1'b0;
    ctl_bready = 1'b0;
    ctl_rready = 1'b0;
    if (read_edge != write_edge) begin
      fail($sformatf("axi: read and write of %h offered together were taken at edges %0d and %0d", address, read_edge, write_edge));
    end
    if (read_response != OKAY || write_response != OKAY) begin
      fail($sformatf("axi: simultaneous read and write of %h answered %0d and %0d", address, read_response, write_response));
    end else if (read_data != old_value) begin
      fail($sformatf("axi: read taken with a write of %h returned %h, expected the old value %h", address, read_data, old_value));
    end
  endtask

  // fences
  task automatic test_fence();
    int tile;
    int other;
    int newcomers [$];
    int first_fence [13];
    int second_fence [13];
    int start;
    int base;
    logic [31:0] data;
    logic [1:0] response;
    set_shader(2, 25);

    // uncovered last stamp, and tiles with no coverage at all
    tile = fresh_tile(0);
    for (int i = 0; i < 3; i++) push_stamp(tile, 0, FULL, 1);
    push_stamp(tile, 1, 16'h0, 1);
    other = fresh_tile(1);
    push_stamp(other, 1, 16'h0, 1);
    tiles.delete();
    tiles.push_back(tile);
    tiles.push_back(other);
    tile = fresh_tile(2);
    for (int i = 0; i < 3; i++) push_stamp(tile, 0, 16'h0, 1);
    push_stamp(tile, 1, 16'h0, 1);
    tiles.push_back(tile);
    wait_quiet("fence, uncovered stamps");
    foreach (tiles[i]) begin
      if (reference.tile_fence_edge[tiles[i]] < 0) fail($sformatf("fence: tile %0d with an uncovered last stamp not fenced", tiles[i]));
    end

    // tile end followed at once by the next pass
    write_timeout(0);
    tile = fresh_tile(3);
    push_stamp(tile, 0, FULL, 2);
    push_stamp(tile, 1, FULL, 2);
    push_stamp(tile, 0, FULL, 2);
    push_stamp(tile, 1, covered(2), 2);
    push_stamp(tile, 1, covered(2), 2);
    push_stamp(tile, 0, covered(3), 3);
    push_stamp(tile, 1, 16'h0, 3);
    other = fresh_tile(3);
    push_stamp(other, 1, covered(2), 2);
    base = failures();
    wait_quiet("fence, back-to-back passes");
    if (failures() == base && reference.fences_seen < 6) fail("fence: back-to-back passes of one tile did not all raise their fences");
    write_timeout(64);

    // tile end and completion of the last warp in one cycle, over a range of offsets
    for (int offset = -4; offset <= 4; offset++) begin
      int due;
      tile = fresh_tile(1);
      tile_delay[tile] = HOLD;
      push_stamp(tile, 0, FULL, 4);
      push_stamp(tile, 0, FULL, 4);
      wait_cycles(40);
      due = cycle + 12;
      release_completions(tile, due);
      push_stamp(tile, 1, 16'h0, 4, 0, due + offset);
      wait_quiet("fence, tile end with completion");
      if (tile_take_edge[tile] != due + offset) begin
        fail($sformatf("fence: tile-end stamp taken at cycle %0d, meant %0d", tile_take_edge[tile], due + offset));
      end
      if (reference.tile_fence_edge[tile] < 0) fail($sformatf("fence: tile %0d not fenced with offset %0d", tile, offset));
    end

    // two fences ready in one cycle: core 0 must never wait for core 1
    for (int offset = -6; offset <= 6; offset++) begin
      int due;
      tile = fresh_tile(0);
      other = fresh_tile(1);
      tile_delay[tile] = HOLD;
      push_stamp(tile, 0, FULL, 5);
      push_stamp(tile, 1, FULL, 5);
      wait_cycles(40);
      due = cycle + 12;
      release_completions(tile, due);
      push_stamp(other, 1, 16'h0, 5, 0, due + offset);
      wait_quiet("fence, two fences");
      if (tile_take_edge[other] != due + offset) begin
        fail($sformatf("fence: tile-end stamp taken at cycle %0d, meant %0d", tile_take_edge[other], due + offset));
      end
      first_fence[offset + 6] = reference.tile_fence_edge[tile] - due;
      second_fence[offset + 6] = reference.tile_fence_edge[other] - (due + offset);
    end
    base = first_fence[6];
    for (int offset = -6; offset <= 6; offset++) begin
      if (first_fence[offset + 6] != base) begin
        fail($sformatf("fence: with the core 1 tile end at offset %0d the core 0 fence came %0d cycles after its completion, otherwise %0d",
                       offset, first_fence[offset + 6], base));
      end
    end
    base = second_fence[0];
    for (int offset = -6; offset <= 6; offset++) begin
      if (second_fence[offset + 6] < base) base = second_fence[offset + 6];
    end
    tile = 0;
    for (int offset = -6; offset <= 6; offset++) begin
      if (second_fence[offset + 6] != base) tile++;
    end
    if (tile != 1) fail($sformatf("fence: %0d offsets delayed the core 1 fence, expected exactly one collision", tile));

    // the same within core 0: the slot allocated first is the lower one and must never wait
    for (int offset = -6; offset <= 6; offset++) begin
      int due;
      tile = fresh_tile(0);
      other = fresh_tile(0);
      tile_delay[tile] = HOLD;
      push_stamp(tile, 0, FULL, 7);
      push_stamp(tile, 1, FULL, 7);
      wait_cycles(40);
      due = cycle + 12;
      release_completions(tile, due);
      push_stamp(other, 1, 16'h0, 7, 0, due + offset);
      wait_quiet("fence, two fences of one core");
      first_fence[offset + 6] = reference.tile_fence_edge[tile] - due;
      second_fence[offset + 6] = reference.tile_fence_edge[other] - (due + offset);
    end
    base = first_fence[6];
    for (int offset = -6; offset <= 6; offset++) begin
      if (first_fence[offset + 6] != base) begin
        fail($sformatf("fence: with a second slot of core 0 ending at offset %0d, the first slot's fence came %0d cycles after %s",
                       offset, first_fence[offset + 6], $sformatf("its completion, otherwise %0d", base)));
      end
    end

    // slot reuse after a release: the next stamp of the released tile must not join the new tile's slot
    write_timeout(0);
    set_shader(2, 300);
    tiles.delete();
    for (int i = 0; i < 4 * SLOTS; i++) tiles.push_back(fresh_tile(i % 4));
    foreach (tiles[i]) push_stamp(tiles[i], 0, covered(2), 6);
    wait_stamps_sent();
    wait_cycles(40);
    base = reference.warps_seen;
    start = cycle;
    tile = tiles[21];
    tile_delay[tile] = 1;
    other = fresh_tile(2);
    push_stamp(other, 0, covered(2), 6);
    push_stamp(tile, 0, covered(3), 6);
    push_stamp(fresh_tile(3), 0, covered(2), 6);
    while (reference.warps_seen < base + 4 * SLOTS && cycle < start + 4000) @(posedge clk);
    set_shader(2, 25);
    tile_delay[tile] = DEFAULT_DELAY;
    wait_stamps_sent(4000);
    base = cycle;
    while (reference.tile_last_core[other] < 0 && cycle < base + 4000) @(posedge clk);
    if (reference.tile_last_core[other] != 1) begin
      fail($sformatf("fence: new tile %0d went to core %0d, not to the released slot of tile %0d on core 1", other,
                     reference.tile_last_core[other], tile));
    end
    wait_cycles(600);
    expect_read(RELEASES, OKAY, 3, "fence, one release for each tile placed while every slot was taken");
    drain("fence, release", 40000);
    axi_read(RELEASES, data, response);
    if (response != OKAY || data == 0) fail("fence: RELEASES did not count the release");
    write_timeout(64);
    check_counters("fence");

    // two stamps of a new tile back to back take one slot, on a home core with one free slot and on an empty one
    axi_read(MIGRATIONS, data, response);
    base = data - reference.migrations;
    tiles.delete();
    for (int k = 0; k < SLOTS - 1; k++) begin
      tiles.push_back(fresh_tile(2));
      push_stamp(tiles[k], 0, 16'h0, 8);
    end
    for (int variant = 0; variant < 2; variant++) begin
      tile = fresh_tile(variant == 0 ? 2 : 1);
      push_stamp(tile, 0, 16'h0, 8);
      push_stamp(tile, 0, 16'h0, 8);
      for (int i = 0; i < 3; i++) push_stamp(tile, 0, FULL, 8);
      push_stamp(tile, 1, covered(2), 8);
      push_stamp(tile, 0, FULL, 9, 30);
      push_stamp(tile, 1, covered(1), 9);
      wait_quiet("fence, two stamps of a new tile back to back");
      if (reference.tile_last_core[tile] != (variant == 0 ? 2 : 1)) begin
        fail($sformatf("fence: tile %0d whose first two stamps came back to back went to core %0d", tile, reference.tile_last_core[tile]));
      end
    end
    expect_read(MIGRATIONS, OKAY, base + reference.migrations, "fence, MIGRATIONS after two stamps of a new tile back to back");
    close_open_passes();
    wait_quiet("fence, open tiles of core 2");

    // a release and a fence in one cycle, with the released tile's tile end right behind the new tile
    axi_read(RELEASES, data, response);
    base = data;
    tiles.delete();
    for (int k = 0; k < 4 * SLOTS - 2; k++) begin
      tiles.push_back(fresh_tile(k / SLOTS));
      tile_delay[tiles[k]] = HOLD;
      push_stamp(tiles[k], 0, FULL, 10);
      push_stamp(tiles[k], 0, FULL, 10);
    end
    wait_stamps_sent();
    wait_cycles(60);
    tile = fresh_tile(3);
    push_stamp(tile, 0, 16'h0, 10);
    wait_cycles(20);
    other = fresh_tile(3);
    start = fresh_tile(0);
    tile_delay[start] = HOLD;
    push_stamp(other, 1, 16'h0, 10);
    push_stamp(start, 0, covered(2), 10);
    push_stamp(tile, 1, 16'h0, 10);
    wait_cycles(200);
    expect_read(RELEASES, OKAY, base + 1, "fence, one release for the new tile");
    if (reference.tile_fence_edge[tile] < 0) fail($sformatf("fence: released tile %0d got no fence for its tile end", tile));
    tiles.push_back(start);
    release_all_holds();
    foreach (tiles[k]) push_stamp(tiles[k], 1, 16'h0, 10);
    wait_quiet("fence, release and fence in one cycle");
    check_counters("fence, release and fence in one cycle");

    // core 2 disabled while three of its tiles stream and a finished one waits for completions: they drain and fence
    // on core 2, new tiles go to cores 0, 1 and 3, and the next pass of the finished tile goes to core 0
    axi_read(MIGRATIONS, data, response);
    base = data;
    tiles.delete();
    for (int k = 0; k < 3; k++) tiles.push_back(fresh_home_tile(2));
    tile = fresh_home_tile(2);
    tile_delay[tile] = HOLD;
    push_stamp(tile, 0, FULL, 11);
    push_stamp(tile, 1, FULL, 11);
    for (int i = 0; i < 4; i++) foreach (tiles[k]) push_stamp(tiles[k], 0, FULL, 12);
    wait_stamps_sent();
    write_core_disable(32'h4);
    for (int i = 0; i < 4; i++) foreach (tiles[k]) push_stamp(tiles[k], 0, FULL, 12);
    newcomers.delete();
    for (int k = 0; k < 3; k++) begin
      newcomers.push_back(fresh_home_tile(2));
      push_stamp(newcomers[k], 0, covered(2), 13);
    end
    foreach (tiles[k]) push_stamp(tiles[k], 1, covered(1), 12);
    push_stamp(tile, 0, FULL, 14);
    foreach (newcomers[k]) push_stamp(newcomers[k], 1, 16'h0, 13);
    wait_cycles(120);
    if (reference.tile_fence_edge[tile] >= 0) fail($sformatf("fence: tile %0d fenced before its completions", tile));
    release_completions(tile, cycle + 2);
    wait_stamps_sent();
    push_stamp(tile, 1, covered(1), 14);
    wait_quiet("fence, core 2 disabled mid-stream");
    foreach (tiles[k]) begin
      if (reference.tile_last_core[tiles[k]] != 2 || reference.tile_fence_edge[tiles[k]] < 0) begin
        fail($sformatf("fence: tile %0d streaming when core 2 was disabled ended on core %0d", tiles[k],
                       reference.tile_last_core[tiles[k]]));
      end
    end
    foreach (newcomers[k]) begin
      if (reference.tile_last_core[newcomers[k]] != (k == 2 ? 3 : k)) begin
        fail($sformatf("fence: new tile %0d of disabled core 2 went to core %0d, expected %0d", newcomers[k],
                       reference.tile_last_core[newcomers[k]], k == 2 ? 3 : k));
      end
    end
    if (reference.tile_last_core[tile] != 0) begin
      fail($sformatf("fence: next pass of tile %0d, finished on disabled core 2, went to core %0d, expected 0", tile,
                     reference.tile_last_core[tile]));
    end
    expect_read(MIGRATIONS, OKAY, base + 4, "fence, MIGRATIONS with core 2 disabled mid-stream");
    expect_read(MAP + 4 * (tile / 16), OKAY, map_word(tile / 16), "fence, map entry of the finished tile's next pass");
    write_core_disable(0);
    check_counters("fence, core 2 disabled mid-stream");
  endtask

  // random mix
  bit axi_stop = 0;
  bit axi_running = 0;

  task automatic random_axi();
    logic [31:0] data;
    axi_running = 1;
    while (!axi_stop) begin
      int word;
      wait_cycles(random_range(40, 160));
      if (axi_stop) break;
      case (random_range(0, 7))
        0: expect_read(CTRL, OKAY, 1, "random, CTRL");
        1: expect_read(TIMEOUT, OKAY, timeout_cycles, "random, TIMEOUT");
        2: expect_read(STATUS, OKAY, 1, "random, STATUS");
        3: begin
          word = random_range(128, 255);
          expect_read(MAP + 4 * word, OKAY, map_word(word), "random, map read");
        end
        4: begin
          word = random_range(128, 255);
          data = random_next();
          expect_write(MAP + 4 * word, data, 4'hF, OKAY, "random, map write");
          for (int k = 0; k < 16; k++) reference.set_map(16 * word + k, data[2 * k +: 2]);
        end
        5: write_core_disable(disable_choice(), 4'(random_next()), "random, CORE_DISABLE write");
        6: expect_read(CORE_DISABLE, OKAY, core_disable, "random, CORE_DISABLE");
        default: expect_read(12'h0F0, SLVERR, 0, "random, unmapped");
      endcase
    end
    axi_running = 0;
  endtask

  // mostly one or two cores disabled, sometimes none or all four
  function automatic logic [31:0] disable_choice();
    logic [31:0] value;
    value = random_next();
    case (random_range(0, 7))
      0: value[3:0] = 4'h0;
      1: value[3:0] = 4'hF;
      2, 3, 4: value[3:0] = 4'b0001 << random_range(0, 3);
      default: value[3:0] = ~(4'b0011 << random_range(0, 2));
    endcase
    return value;
  endfunction

  task automatic start_random_axi();
    axi_stop = 0;
    fork
      random_axi();
    join_none
  endtask

  task automatic stop_random_axi();
    axi_stop = 1;
    while (axi_running) @(posedge clk);
  endtask

  function automatic int random_pass_length();
    return random_range(1, 5) == 1 ? random_range(1, 2) : random_range(1, 48);
  endfunction

  task automatic random_traffic(input int stamps, input int pool, input int home);
    int tile [40];
    int left [40];
    int draw [40];
    for (int i = 0; i < pool; i++) begin
      tile[i] = home >= 0 ? fresh_tile(home) : fresh_tile(random_range(0, 3));
      left[i] = random_pass_length();
      draw[i] = random_range(0, 4000);
    end
    for (int i = 0; i < stamps; i++) begin
      int k;
      int gap;
      int roll;
      k = random_range(0, pool - 1);
      gap = 0;
      roll = random_range(1, 100);
      if (roll > 97) gap = random_range(10, 90);
      else if (roll > 75) gap = random_range(1, 4);
      if (random_range(1, 16) == 1) draw[k] = (draw[k] + 1) % 4096;
      while (stamp_queue.size() >= 8) @(posedge clk);
      push_stamp(tile[k], left[k] == 1, random_range(1, 20) == 1 ? 16'h0 : random_coverage(20), draw[k], gap);
      left[k]--;
      if (left[k] == 0) begin
        if (random_range(1, 10) > 3) tile[k] = home >= 0 ? fresh_tile(home) : fresh_tile(random_range(0, 3));
        left[k] = random_pass_length();
      end
    end
  endtask

  task automatic test_random();
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) random_state = 1;
    for (int phase = 0; phase < 6; phase++) begin
      for (int c = 0; c < 4; c++) begin
        credit_delay[c] = random_range(1, 30);
        completion_delay[c] = random_range(5, 250);
      end
      completion_jitter = random_range(0, 20);
      start_random_axi();

      case (phase)
        1: begin
          fork
            begin
              wait_cycles(random_range(200, 600));
              credit_hold[random_range(0, 3)] = 1;
              wait_cycles(random_range(100, 400));
              for (int c = 0; c < 4; c++) credit_hold[c] = 0;
            end
          join_none
          random_traffic(1200, random_range(4, 40), -1);
        end
        2: begin
          random_traffic(600, random_range(4, 24), -1);
          stop_random_axi();
          wait_cycles(random_range(0, 200));
          @(posedge clk);
          after_edge();
          rst_n = 1'b0;
          stamp_queue.delete();
          wait_cycles(random_range(2, 12));
          after_edge();
          rst_n = 1'b1;
          wait_status_ready("random, core reset");
          start_random_axi();
          random_traffic(600, random_range(4, 24), -1);
        end
        3: random_traffic(1000, 24, random_range(0, 3));
        4: begin
          random_traffic(600, random_range(4, 24), -1);
          stop_random_axi();
          control_reset_assert();
          reference.note_timeout_write(cycle - 4, cycle + 80);
          wait_cycles(random_range(4, 20));
          @(posedge ctl_clk_out);
          after_edge();
          ctl_rst_n = 1'b1;
          after_control_reset();
          start_random_axi();
          random_traffic(600, random_range(4, 24), -1);
        end
        default: random_traffic(1200, random_range(4, 40), -1);
      endcase

      stop_random_axi();
      write_core_disable(0);
      completion_jitter = 0;
      drain($sformatf("random, phase %0d", phase), 40000);
      check_counters($sformatf("random, phase %0d", phase));
      write_timeout(random_range(1, 10) == 1 ? 0 : random_range(4, 120));
    end
    write_timeout(64);
  endtask

  // power-on reset and test selection
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_time = period_ns - high_time;
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9) ^ test_name.len();
    if (random_state == 0) random_state = 1;
    if (test_name == "credits" || test_name == "migration" || test_name == "fence") max_cycles = 90000;
    else if (test_name == "random") max_cycles = 160000;
    else max_cycles = 60000;

    fork
      forever begin
        #(low_time) clk = 1'b1;
        #(high_time) clk = 1'b0;
      end
    join_none

    wait_cycles(8);
    checks_armed = 1;
    @(posedge clk);
    after_edge();
    rst_n = 1'b1;
    // at power-up the control reset stays low through the second ctl_clk_out edge of the restart
    repeat (2) @(posedge ctl_clk_out);
    after_edge();
    ctl_rst_n = 1'b1;
    clock_armed = 1;
    axi_armed = 1;
    if (test_name == "axi") begin
      logic [31:0] data;
      logic [1:0] response;
      axi_read_now(MAP, data, response);
      if (response != SLVERR) fail($sformatf("axi: map read in the first cycle after reset answered %0d", response));
      axi_write_now_sync(MAP + 4, 32'h0, 4'hF, response);
      if (response != SLVERR) fail($sformatf("axi: map write right after reset answered %0d", response));
      expect_read(STAMPS, SLVERR, 0, "axi, counter read during initialization");
      expect_read(STATUS, OKAY, 0, "axi, STATUS during initialization");
      expect_read(CORE_DISABLE, OKAY, 0, "axi, CORE_DISABLE reset value during initialization");
      write_core_disable(32'h0000_0005, 4'hF, "axi, CORE_DISABLE write during initialization");
      expect_read(CORE_DISABLE, OKAY, 5, "axi, CORE_DISABLE written during initialization");
      expect_read(STATUS, OKAY, 0, "axi, STATUS still initializing after the CORE_DISABLE accesses");
    end
    if (test_name == "ctl_reset") begin
      write_core_disable(32'h8, 4'hF, "ctl reset, CORE_DISABLE written at power-up");
      if (axi_response_edge > core_release + 131) fail("ctl reset: CORE_DISABLE written at power-up answered after R+131");
    end
    while (!stamp_ready && cycle < 400) @(posedge clk);

    if (test_name == "workload") test_workload();
    else if (test_name == "latency") test_latency();
    else if (test_name == "stalls") test_stalls();
    else if (test_name == "migration") test_migration();
    else if (test_name == "interleave") test_interleave();
    else if (test_name == "timeout") test_timeout();
    else if (test_name == "credits") test_credits();
    else if (test_name == "core_reset") test_core_reset();
    else if (test_name == "ctl_reset") test_ctl_reset();
    else if (test_name == "axi") test_axi();
    else if (test_name == "fence") test_fence();
    else if (test_name == "random") test_random();
    else fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
