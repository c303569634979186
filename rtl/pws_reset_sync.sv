module pws_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_sampled
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  // asserted from stage 1, released from stage 2
  assign rst_sampled = ~(stage1_n & stage2_n);
  assign rst = test_mode ? ~rst_n : rst_sampled;

endmodule
