module pws_clock_div (
  input  logic clk,
  input  logic rst_n,
  input  logic ctl_rst_n,
  input  logic test_mode,
  output logic ctl_clk,
  output logic ctl_clk_out,
  output logic core_rst,
  output logic ctl_rst,
  output logic ctl_rst_core
);

  logic       toggle;
  logic       clock_stop;
  logic [2:0] ctl_reset_edges;
  logic [1:0] restart_edges;
  logic       restart_hold;
  logic       ctl_rst_sampled;
  logic       ctl_rst_flops;

  // core reset sampler
  pws_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst),
    .rst_sampled ()
  );

  // control reset sampler
  pws_reset_sync u_ctl_reset_sync (
    .clk         (ctl_clk),
    .rst_n       (ctl_rst_n),
    .test_mode   (test_mode),
    .rst         (ctl_rst_sampled),
    .rst_sampled (ctl_rst_flops)
  );

  // control reset edge count
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst_n) begin
      ctl_reset_edges <= 3'b000;
    end else begin
      ctl_reset_edges <= {ctl_reset_edges[1:0], 1'b1};
    end
  end

  // stop only after three ctl_clk edges have sampled ctl_rst_n low. the control
  // flops have then seen ctl_rst on two edges, and stage 1 of the sampler stays
  // low while stopped, which holds ctl_rst for two more edges after the restart.
  assign clock_stop = core_rst & ctl_reset_edges[2];

  // divide by two
  always_ff @(posedge clk) begin
    toggle <= ~toggle & ~clock_stop;
  end

  // restart hold
  // From power-up the edge count can already read full, so the clock can stop
  // before any ctl_clk edge has sampled the reset. The control domain is
  // therefore held in reset from the stop until two ctl_clk edges after the
  // restart. toggle is high at every clk edge that is also a ctl_clk edge.
  always_ff @(posedge clk) begin
    if (clock_stop) begin
      restart_edges <= 2'b00;
    end else if (toggle & ~restart_edges[1]) begin
      restart_edges <= restart_edges + 2'b01;
    end
  end

  assign restart_hold = ~test_mode & ~restart_edges[1];
  assign ctl_rst = ctl_rst_sampled | restart_hold;

  // The core domain takes the control reset from the sampler's flops, never
  // through the test bypass, so no path runs from the ctl_rst_n pin into core
  // logic. Such a path is timed from ctl_clk_out while test_mode is free, and
  // its setup blocked the hold repair of the map handshake.
  assign ctl_rst_core = ctl_rst_flops | restart_hold;

  pws_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (toggle),
    .test_enable (test_mode),
    .gated_clk   (ctl_clk)
  );

  assign ctl_clk_out = ctl_clk;

endmodule
