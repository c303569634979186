module pws #(
  parameter int SLOTS = 9
) (
  input  logic         stamp_valid,
  output logic         stamp_ready,
  input  logic [11:0]  stamp_tile,
  input  logic         stamp_tile_end,
  input  logic [255:0] stamp_quad,

  input  logic         cmp_valid,
  input  logic [1:0]   cmp_core,
  input  logic [5:0]   cmp_warp,

  output logic         fence_valid,
  output logic [1:0]   fence_core,
  output logic [11:0]  fence_tile,

  output logic         disp_valid,
  output logic [1:0]   disp_core,
  output logic [5:0]   disp_warp,
  output logic         disp_beat,
  output logic [3:0]   disp_quad_valid,
  output logic [255:0] disp_data,
  input  logic [3:0]   disp_credit,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  output logic         ctl_clk_out,

  input  logic         ctl_awvalid,
  output logic         ctl_awready,
  input  logic [11:0]  ctl_awaddr,
  input  logic         ctl_wvalid,
  output logic         ctl_wready,
  input  logic [31:0]  ctl_wdata,
  input  logic [3:0]   ctl_wstrb,
  output logic         ctl_bvalid,
  input  logic         ctl_bready,
  output logic [1:0]   ctl_bresp,
  input  logic         ctl_arvalid,
  output logic         ctl_arready,
  input  logic [11:0]  ctl_araddr,
  output logic         ctl_rvalid,
  input  logic         ctl_rready,
  output logic [31:0]  ctl_rdata,
  output logic [1:0]   ctl_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int SW = $clog2(SLOTS);

  // scan chains are stitched in the flow
  assign scan_out = '0;

  // clocks and resets
  logic ctl_clk;
  logic core_rst;
  logic ctl_rst;
  logic ctl_rst_core;

  pws_clock_div u_clock_div (
    .clk          (clk),
    .rst_n        (rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .test_mode    (test_mode),
    .ctl_clk      (ctl_clk),
    .ctl_clk_out  (ctl_clk_out),
    .core_rst     (core_rst),
    .ctl_rst      (ctl_rst),
    .ctl_rst_core (ctl_rst_core)
  );

  // control registers
  logic        cfg_enable;
  logic [7:0]  cfg_timeout;
  logic [3:0]  cfg_core_disable;
  logic        cfg_disable_write;
  logic        map_req_toggle;
  logic        map_write;
  logic [7:0]  map_word;
  logic [31:0] map_wdata;
  logic [3:0]  map_wstrb;
  logic        map_ack_toggle;
  logic [31:0] map_rdata;
  logic        map_err;
  logic        init_done;
  logic [31:0] count_stamps;
  logic [31:0] count_stalls;
  logic [31:0] count_migrations;
  logic [31:0] count_releases;
  logic [31:0] count_warps;
  logic [31:0] count_fences;
  logic [31:0] count_errors;

  pws_ctl u_ctl (
    .ctl_clk           (ctl_clk),
    .ctl_rst           (ctl_rst),
    .ctl_rst_n         (ctl_rst_n),
    .ctl_awvalid       (ctl_awvalid),
    .ctl_awready       (ctl_awready),
    .ctl_awaddr        (ctl_awaddr),
    .ctl_wvalid        (ctl_wvalid),
    .ctl_wready        (ctl_wready),
    .ctl_wdata         (ctl_wdata),
    .ctl_wstrb         (ctl_wstrb),
    .ctl_bvalid        (ctl_bvalid),
    .ctl_bready        (ctl_bready),
    .ctl_bresp         (ctl_bresp),
    .ctl_arvalid       (ctl_arvalid),
    .ctl_arready       (ctl_arready),
    .ctl_araddr        (ctl_araddr),
    .ctl_rvalid        (ctl_rvalid),
    .ctl_rready        (ctl_rready),
    .ctl_rdata         (ctl_rdata),
    .ctl_rresp         (ctl_rresp),
    .cfg_enable        (cfg_enable),
    .cfg_timeout       (cfg_timeout),
    .cfg_core_disable  (cfg_core_disable),
    .cfg_disable_write (cfg_disable_write),
    .map_req_toggle    (map_req_toggle),
    .map_write         (map_write),
    .map_word          (map_word),
    .map_wdata         (map_wdata),
    .map_wstrb         (map_wstrb),
    .map_ack_toggle    (map_ack_toggle),
    .map_rdata         (map_rdata),
    .map_err           (map_err),
    .core_busy         (core_rst | ~init_done),
    .core_in_reset     (core_rst),
    .count_stamps      (count_stamps),
    .count_stalls      (count_stalls),
    .count_migrations  (count_migrations),
    .count_releases    (count_releases),
    .count_warps       (count_warps),
    .count_fences      (count_fences),
    .count_errors      (count_errors)
  );

  // stamp input
  logic         advance;
  logic         promote;
  logic         take;
  logic         head_valid;
  logic [11:0]  head_tile;
  logic         head_tile_end;
  logic [11:0]  head_draw;
  logic [3:0]   head_cover;
  logic [255:0] decide_quad;
  logic         event_stamp;
  logic         event_stall;

  pws_stamp_in u_stamp_in (
    .clk            (clk),
    .rst            (core_rst),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .accept_enable  (init_done & cfg_enable),
    .stamp_valid    (stamp_valid),
    .stamp_ready    (stamp_ready),
    .stamp_tile     (stamp_tile),
    .stamp_tile_end (stamp_tile_end),
    .stamp_quad     (stamp_quad),
    .advance        (advance),
    .take           (take),
    .head_valid     (head_valid),
    .head_tile      (head_tile),
    .head_tile_end  (head_tile_end),
    .head_draw      (head_draw),
    .head_cover     (head_cover),
    .decide_quad    (decide_quad),
    .event_stamp    (event_stamp),
    .event_stall    (event_stall)
  );

  // home-core map
  logic        decide_valid;
  logic [11:0] lookup_tile;
  logic [11:0] decide_tile;
  logic [1:0]  home_core;
  logic        lookup_hold;
  logic        decide_hold;
  logic        migrate;
  logic [1:0]  migrate_core;

  pws_tile_map u_tile_map (
    .clk            (clk),
    .rst            (core_rst),
    .ctl_rst        (ctl_rst_core),
    .head_valid     (head_valid),
    .head_row       (head_tile[11:5]),
    .advance        (advance),
    .promote        (promote),
    .lookup_tile    (lookup_tile),
    .decide_tile    (decide_tile),
    .home_core      (home_core),
    .lookup_hold    (lookup_hold),
    .decide_hold    (decide_hold),
    .init_done      (init_done),
    .migrate        (migrate),
    .migrate_core   (migrate_core),
    .map_req_toggle (map_req_toggle),
    .map_write      (map_write),
    .map_word       (map_word),
    .map_wdata      (map_wdata),
    .map_wstrb      (map_wstrb),
    .map_ack_toggle (map_ack_toggle),
    .map_rdata      (map_rdata),
    .map_err        (map_err)
  );

  // resident tiles
  logic [3:0]         staging_ok;
  logic               pack_valid;
  logic [1:0]         pack_core;
  logic [SW-1:0]      pack_slot;
  logic [4*SLOTS-1:0] pack_slot_onehot;
  logic               pack_draw_change;
  logic [2:0]         pack_count;
  logic               pack_tile_end;
  logic               flush;
  logic [3:0]         core_disabled;
  logic               decrement_valid;
  logic [1:0]         decrement_core;
  logic [SW-1:0]      decrement_slot;
  logic [3:0]         decrement_count;
  logic               event_migration;
  logic               event_release;

  pws_resident #(
    .SLOTS (SLOTS)
  ) u_resident (
    .clk                (clk),
    .rst                (core_rst),
    .ctl_rst            (ctl_rst_core),
    .test_mode          (test_mode),
    .head_valid         (head_valid),
    .head_tile          (head_tile),
    .head_tile_end      (head_tile_end),
    .head_draw          (head_draw),
    .head_cover         (head_cover),
    .lookup_hold        (lookup_hold),
    .decide_hold        (decide_hold),
    .advance            (advance),
    .promote            (promote),
    .take               (take),
    .lookup_tile        (lookup_tile),
    .decide_valid       (decide_valid),
    .decide_tile        (decide_tile),
    .home_core          (home_core),
    .staging_ok         (staging_ok),
    .core_disable_write (cfg_disable_write),
    .core_disable       (cfg_core_disable),
    .core_disabled      (core_disabled),
    .migrate            (migrate),
    .migrate_core       (migrate_core),
    .pack_valid         (pack_valid),
    .pack_core          (pack_core),
    .pack_slot          (pack_slot),
    .pack_slot_onehot   (pack_slot_onehot),
    .pack_draw_change   (pack_draw_change),
    .pack_count         (pack_count),
    .pack_tile_end      (pack_tile_end),
    .flush              (flush),
    .decrement_valid    (decrement_valid),
    .decrement_core     (decrement_core),
    .decrement_slot     (decrement_slot),
    .decrement_count    (decrement_count),
    .fence_valid        (fence_valid),
    .fence_core         (fence_core),
    .fence_tile         (fence_tile),
    .event_migration    (event_migration),
    .event_release      (event_release)
  );

  // packers, one per core
  logic [3:0][2:0]    packer_start;
  logic [3:0][4:0]    packer_entry;
  logic [3:0][4:0]    packer_spill_entry;
  logic [3:0]         ready_valid;
  logic [3:0][4:0]    ready_entry;
  logic [3:0][SW-1:0] ready_slot;
  logic [3:0][3:0]    ready_count;
  logic [3:0]         ready_pop;
  logic               free_valid;
  logic [1:0]         free_core;
  logic [4:0]         free_entry;

  for (genvar core = 0; core < 4; core++) begin : g_packer
    pws_packer #(
      .SLOTS (SLOTS)
    ) u_packer (
      .clk               (clk),
      .rst               (core_rst),
      .test_mode         (test_mode),
      .cfg_timeout       (cfg_timeout),
      .flush             (flush & ~core_disabled[core]),
      .stamp_valid       (pack_valid & (pack_core == 2'(core))),
      .stamp_slot        (pack_slot),
      .stamp_onehot      (pack_slot_onehot[core*SLOTS +: SLOTS]),
      .stamp_draw_change (pack_draw_change),
      .stamp_count       (pack_count),
      .stamp_tile_end    (pack_tile_end),
      .stamp_start       (packer_start[core]),
      .stamp_entry       (packer_entry[core]),
      .stamp_spill_entry (packer_spill_entry[core]),
      .staging_ok        (staging_ok[core]),
      .free_valid        (free_valid & (free_core == 2'(core))),
      .free_entry        (free_entry),
      .ready_valid       (ready_valid[core]),
      .ready_entry       (ready_entry[core]),
      .ready_slot        (ready_slot[core]),
      .ready_count       (ready_count[core]),
      .ready_pop         (ready_pop[core])
    );
  end

  // lane crossbar and write stations
  logic [3:0]       lane_valid;
  logic [3:0][1:0]  lane_core;
  logic [3:0][5:0]  lane_row;
  logic [3:0][63:0] lane_data;

  pws_lane_xbar u_lane_xbar (
    .clk              (clk),
    .rst              (core_rst),
    .test_mode        (test_mode),
    .decide_quad      (decide_quad),
    .decide_valid     (decide_valid),
    .pack_valid       (pack_valid),
    .pack_core        (pack_core),
    .pack_start       (packer_start[pack_core]),
    .pack_entry       (packer_entry[pack_core]),
    .pack_spill_entry (packer_spill_entry[pack_core]),
    .lane_valid       (lane_valid),
    .lane_core        (lane_core),
    .lane_row         (lane_row),
    .lane_data        (lane_data)
  );

  // staging lanes
  logic             read_valid;
  logic [1:0]       read_core;
  logic [5:0]       read_row;
  logic [3:0][63:0] read_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    pws_staging_lane u_staging_lane (
      .clk         (clk),
      .rst         (core_rst),
      .write_valid (lane_valid[lane]),
      .write_core  (lane_core[lane]),
      .write_row   (lane_row[lane]),
      .write_data  (lane_data[lane]),
      .read_valid  (read_valid),
      .read_core   (read_core),
      .read_row    (read_row),
      .read_data   (read_data[lane])
    );
  end

  // arbiter and dispatch
  logic          table_write;
  logic [1:0]    table_core;
  logic [5:0]    table_write_warp;
  logic [SW-1:0] table_write_slot;
  logic [3:0]    table_write_count;
  logic          check_valid;
  logic [1:0]    check_core;
  logic [5:0]    check_warp;
  logic          check_in_flight;
  logic          event_warp;
  logic [3:0]    event_credit_overflow;

  pws_arbiter #(
    .SLOTS (SLOTS)
  ) u_arbiter (
    .clk                   (clk),
    .rst                   (core_rst),
    .ready_valid           (ready_valid),
    .ready_entry           (ready_entry),
    .ready_slot            (ready_slot),
    .ready_count           (ready_count),
    .ready_pop             (ready_pop),
    .disp_credit           (disp_credit),
    .read_valid            (read_valid),
    .read_core             (read_core),
    .read_row              (read_row),
    .read_data             (read_data),
    .free_valid            (free_valid),
    .free_core             (free_core),
    .free_entry            (free_entry),
    .table_write           (table_write),
    .table_core            (table_core),
    .table_warp            (table_write_warp),
    .table_slot            (table_write_slot),
    .table_count           (table_write_count),
    .check_valid           (check_valid),
    .check_core            (check_core),
    .check_warp            (check_warp),
    .check_in_flight       (check_in_flight),
    .disp_valid            (disp_valid),
    .disp_core             (disp_core),
    .disp_warp             (disp_warp),
    .disp_beat             (disp_beat),
    .disp_quad_valid       (disp_quad_valid),
    .disp_data             (disp_data),
    .event_warp            (event_warp),
    .event_credit_overflow (event_credit_overflow)
  );

  // warp tables and completions
  logic [3:0]         table_read;
  logic [5:0]         table_read_warp;
  logic [3:0][SW-1:0] table_read_slot;
  logic [3:0][3:0]    table_read_count;
  logic               event_completion_error;

  for (genvar core = 0; core < 4; core++) begin : g_core
    pws_warp_table #(
      .SLOTS (SLOTS)
    ) u_warp_table (
      .clk         (clk),
      .write       (table_write & (table_core == 2'(core))),
      .write_warp  (table_write_warp),
      .write_slot  (table_write_slot),
      .write_count (table_write_count),
      .read        (table_read[core]),
      .read_warp   (table_read_warp),
      .read_slot   (table_read_slot[core]),
      .read_count  (table_read_count[core])
    );
  end

  pws_completion #(
    .SLOTS (SLOTS)
  ) u_completion (
    .clk             (clk),
    .rst             (core_rst),
    .cmp_valid       (cmp_valid),
    .cmp_core        (cmp_core),
    .cmp_warp        (cmp_warp),
    .check_valid     (check_valid),
    .check_core      (check_core),
    .check_warp      (check_warp),
    .check_in_flight (check_in_flight),
    .table_read      (table_read),
    .table_warp      (table_read_warp),
    .table_slot      (table_read_slot),
    .table_count     (table_read_count),
    .decrement_valid (decrement_valid),
    .decrement_core  (decrement_core),
    .decrement_slot  (decrement_slot),
    .decrement_count (decrement_count),
    .event_error     (event_completion_error)
  );

  // event counters
  pws_event_counters u_event_counters (
    .clk              (clk),
    .rst              (core_rst),
    .test_mode        (test_mode),
    .event_stamp      (event_stamp),
    .event_stall      (event_stall),
    .event_migration  (event_migration),
    .event_release    (event_release),
    .event_warp       (event_warp),
    .event_fence      (fence_valid),
    .event_errors     ({event_credit_overflow, event_completion_error}),
    .count_stamps     (count_stamps),
    .count_stalls     (count_stalls),
    .count_migrations (count_migrations),
    .count_releases   (count_releases),
    .count_warps      (count_warps),
    .count_fences     (count_fences),
    .count_errors     (count_errors)
  );

endmodule
