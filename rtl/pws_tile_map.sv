module pws_tile_map (
  input  logic        clk,
  input  logic        rst,
  input  logic        ctl_rst,

  input  logic        head_valid,
  input  logic [6:0]  head_row,
  input  logic        advance,
  input  logic        promote,
  input  logic [11:0] lookup_tile,
  input  logic [11:0] decide_tile,
  output logic [1:0]  home_core,
  output logic        lookup_hold,
  output logic        decide_hold,
  output logic        init_done,

  input  logic        migrate,
  input  logic [1:0]  migrate_core,

  input  logic        map_req_toggle,
  input  logic        map_write,
  input  logic [7:0]  map_word,
  input  logic [31:0] map_wdata,
  input  logic [3:0]  map_wstrb,
  output logic        map_ack_toggle,
  output logic [31:0] map_rdata,
  output logic        map_err
);

  localparam logic [63:0] INIT_ROW = 64'hE4E4_E4E4_E4E4_E4E4;

  // write register and its forwarding copy
  logic        write_valid;
  logic [6:0]  write_row;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        forward_valid;
  logic [6:0]  forward_row;
  logic [63:0] forward_data;
  logic [63:0] forward_mask;

  logic [6:0]  init_row;
  logic        axi_pending;
  logic        axi_go;
  logic        axi_read_wait;
  logic        axi_half;
  logic        read_enable;
  logic [6:0]  read_row;
  logic [63:0] read_data;

  // an AXI access waits for an idle write register, so its read needs no
  // forwarding. No stamp enters the lookup stage while it is pending, and
  // the decision stage waits in the cycle it takes the port. While ctl_rst is
  // high no access starts and the acknowledge toggle holds, because the
  // control side copies it into its request toggle.
  assign axi_pending = (map_req_toggle != map_ack_toggle) & ~axi_read_wait & init_done & ~ctl_rst;
  assign axi_go = axi_pending & ~write_valid;
  assign lookup_hold = axi_pending;
  assign decide_hold = axi_go;

  assign read_enable = (axi_go & ~map_write) | (head_valid & ~axi_pending);
  assign read_row = (axi_go & ~map_write) ? map_word[7:1] : head_row;

  pws_sram_128x64 u_sram (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_row),
    .rd_data (read_data),
    .wr_en   (write_valid),
    .wr_addr (write_row),
    .wr_data (write_data),
    .wr_mask (write_mask)
  );

  // home core of the stamp in the lookup stage, from the macro in its first
  // cycle and from its own register while it waits
  logic       lookup_first;
  logic [1:0] lookup_saved;
  logic [5:0] lookup_bit;
  logic [1:0] lookup_read;
  logic [1:0] lookup_forwarded;
  logic [1:0] lookup_home;

  assign lookup_bit = {lookup_tile[4:0], 1'b0};
  assign lookup_read = lookup_first ? read_data[lookup_bit +: 2] : lookup_saved;

  always_comb begin
    lookup_forwarded = lookup_read;
    if (forward_valid & (forward_row == lookup_tile[11:5]) & forward_mask[lookup_bit]) begin
      lookup_forwarded = forward_data[lookup_bit +: 2];
    end
    lookup_home = lookup_forwarded;
    if (write_valid & (write_row == lookup_tile[11:5]) & write_mask[lookup_bit]) begin
      lookup_home = write_data[lookup_bit +: 2];
    end
  end

  // the decision stage takes the home core from a register. Only the write
  // decided in the previous cycle is still to be applied.
  logic [1:0] decide_saved;
  logic [5:0] field_bit;

  assign field_bit = {decide_tile[4:0], 1'b0};

  always_comb begin
    home_core = decide_saved;
    if (write_valid & (write_row == decide_tile[11:5]) & write_mask[field_bit]) begin
      home_core = write_data[field_bit +: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_first <= 1'b0;
    end else begin
      lookup_first <= advance;
    end
    lookup_saved <= lookup_home;
    decide_saved <= promote ? lookup_home : home_core;
  end

  // initialization, migration and AXI writes
  logic [63:0] axi_data;
  logic [63:0] axi_mask;

  assign axi_data = map_word[0] ? {map_wdata, 32'd0} : {32'd0, map_wdata};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      axi_mask[8*b +: 8] = map_word[0] ? 8'd0 : {8{map_wstrb[b]}};
      axi_mask[32+8*b +: 8] = map_word[0] ? {8{map_wstrb[b]}} : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      forward_valid <= 1'b0;
      init_row <= '0;
      init_done <= 1'b0;
    end else begin
      forward_valid <= write_valid;
      if (~init_done) begin
        write_valid <= 1'b1;
        init_row <= init_row + 7'd1;
        init_done <= init_row == 7'd127;
      end else begin
        write_valid <= migrate | (axi_go & map_write);
      end
    end
    if (~init_done) begin
      write_row <= init_row;
      write_data <= INIT_ROW;
      write_mask <= '1;
    end else if (axi_go) begin
      write_row <= map_word[7:1];
      write_data <= axi_data;
      write_mask <= axi_mask;
    end else begin
      write_row <= decide_tile[11:5];
      write_data <= {32{migrate_core}};
      write_mask <= 64'd3 << field_bit;
    end
    forward_row <= write_row;
    forward_data <= write_data;
    forward_mask <= write_mask;
  end

  // AXI window answers, with an error during reset and initialization
  // A reset of both domains clears the acknowledge, and the control side then
  // copies it, so the toggles start known and equal.
  always_ff @(posedge clk) begin
    if (rst) begin
      map_ack_toggle <= ~ctl_rst & map_req_toggle;
      map_err <= 1'b1;
      map_rdata <= '0;
      axi_read_wait <= 1'b0;
      axi_half <= 1'b0;
    end else if (~init_done) begin
      if (~ctl_rst) begin
        map_ack_toggle <= map_req_toggle;
      end
      map_err <= 1'b1;
    end else if (ctl_rst) begin
      axi_read_wait <= 1'b0;
    end else if (axi_read_wait) begin
      axi_read_wait <= 1'b0;
      map_rdata <= axi_half ? read_data[63:32] : read_data[31:0];
      map_err <= 1'b0;
      map_ack_toggle <= ~map_ack_toggle;
    end else if (axi_go) begin
      if (map_write) begin
        map_err <= 1'b0;
        map_ack_toggle <= ~map_ack_toggle;
      end else begin
        axi_read_wait <= 1'b1;
        axi_half <= map_word[0];
      end
    end
  end

endmodule
