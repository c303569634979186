module pws_ctl (
  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        ctl_rst_n,

  input  logic        ctl_awvalid,
  output logic        ctl_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] ctl_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ctl_wvalid,
  output logic        ctl_wready,
  input  logic [31:0] ctl_wdata,
  input  logic [3:0]  ctl_wstrb,
  output logic        ctl_bvalid,
  input  logic        ctl_bready,
  output logic [1:0]  ctl_bresp,
  input  logic        ctl_arvalid,
  output logic        ctl_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] ctl_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        ctl_rvalid,
  input  logic        ctl_rready,
  output logic [31:0] ctl_rdata,
  output logic [1:0]  ctl_rresp,

  output logic        cfg_enable,
  output logic [7:0]  cfg_timeout,
  output logic [3:0]  cfg_core_disable,
  output logic        cfg_disable_write,

  output logic        map_req_toggle,
  output logic        map_write,
  output logic [7:0]  map_word,
  output logic [31:0] map_wdata,
  output logic [3:0]  map_wstrb,
  input  logic        map_ack_toggle,
  input  logic [31:0] map_rdata,
  input  logic        map_err,

  input  logic        core_busy,
  input  logic        core_in_reset,

  input  logic [31:0] count_stamps,
  input  logic [31:0] count_stalls,
  input  logic [31:0] count_migrations,
  input  logic [31:0] count_releases,
  input  logic [31:0] count_warps,
  input  logic [31:0] count_fences,
  input  logic [31:0] count_errors
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [9:0] WORD_CTRL       = 10'h000;
  localparam logic [9:0] WORD_TIMEOUT    = 10'h001;
  localparam logic [9:0] WORD_STATUS     = 10'h002;
  localparam logic [9:0] WORD_DISABLE    = 10'h003;
  localparam logic [9:0] WORD_STAMPS     = 10'h004;
  localparam logic [9:0] WORD_STALLS     = 10'h005;
  localparam logic [9:0] WORD_MIGRATIONS = 10'h006;
  localparam logic [9:0] WORD_RELEASES   = 10'h007;
  localparam logic [9:0] WORD_WARPS      = 10'h008;
  localparam logic [9:0] WORD_FENCES     = 10'h009;
  localparam logic [9:0] WORD_ERRORS     = 10'h00A;

  logic        write_accept;
  logic        read_accept;
  logic [9:0]  write_index;
  logic [9:0]  read_index;
  logic        write_to_map;
  logic        read_from_map;

  logic        read_hit;
  logic        read_counter;
  logic [31:0] read_value;

  logic        map_rd_pending;
  logic [7:0]  map_rd_word;
  logic        map_wr_pending;
  logic [7:0]  map_wr_word;
  logic        map_wr_first;
  logic        map_busy;
  logic        map_idle;
  logic        map_launch;
  logic        map_launch_write;
  logic        map_done;

  // handshakes
  assign write_accept = ctl_awvalid & ctl_awready & ctl_wvalid & ctl_wready;
  assign read_accept  = ctl_arvalid & ctl_arready;

  assign write_index   = ctl_awaddr[11:2];
  assign read_index    = ctl_araddr[11:2];
  assign write_to_map  = (ctl_awaddr[11:10] == 2'b01);
  assign read_from_map = (ctl_araddr[11:10] == 2'b01);

  // ready registers
  // the raw pin drops every ready at the first edge that samples ctl_rst_n low,
  // one edge before ctl_rst reaches the rest of the logic.
  always_ff @(posedge ctl_clk) begin
    ctl_awready <= ctl_rst_n & ~ctl_rst & ctl_awvalid & ctl_wvalid & ~ctl_awready
                 & ~map_wr_pending & (~ctl_bvalid | ctl_bready);
    ctl_wready  <= ctl_rst_n & ~ctl_rst & ctl_awvalid & ctl_wvalid & ~ctl_awready
                 & ~map_wr_pending & (~ctl_bvalid | ctl_bready);
    ctl_arready <= ctl_rst_n & ~ctl_rst & ctl_arvalid & ~ctl_arready
                 & ~map_rd_pending & (~ctl_rvalid | ctl_rready);
  end

  // control registers
  // a write taken at the edge that first samples the reset is dropped here, so
  // the core never sees its value for the ctl_clk cycle before ctl_rst.
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      cfg_enable       <= 1'b1;
      cfg_timeout      <= 8'h40;
      cfg_core_disable <= 4'h0;
    end else if (write_accept & ctl_rst_n) begin
      if (write_index == WORD_CTRL) begin
        cfg_enable <= ctl_wdata[0];
      end
      if (write_index == WORD_TIMEOUT) begin
        cfg_timeout <= ctl_wdata[7:0];
      end
      if (write_index == WORD_DISABLE) begin
        cfg_core_disable <= ctl_wdata[3:0];
      end
    end
  end

  // the core loads its mask from CORE_DISABLE only on a write, so a control
  // reset alone leaves the mask that the core applies as it was
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      cfg_disable_write <= 1'b0;
    end else begin
      cfg_disable_write <= write_accept & ctl_rst_n & (write_index == WORD_DISABLE);
    end
  end

  // write response
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      ctl_bvalid <= 1'b0;
      ctl_bresp  <= RESP_OKAY;
    end else if (map_done & map_write) begin
      ctl_bvalid <= 1'b1;
      ctl_bresp  <= map_err ? RESP_SLVERR : RESP_OKAY;
    end else if (write_accept & ~(write_to_map & ~core_busy)) begin
      ctl_bvalid <= 1'b1;
      if ((write_index == WORD_CTRL) | (write_index == WORD_TIMEOUT) | (write_index == WORD_DISABLE)) begin
        ctl_bresp <= RESP_OKAY;
      end else begin
        ctl_bresp <= RESP_SLVERR;
      end
    end else if (ctl_bready) begin
      ctl_bvalid <= 1'b0;
    end
  end

  // register read
  always_comb begin
    read_hit     = 1'b1;
    read_counter = 1'b1;
    read_value   = 32'h0;
    case (read_index)
      WORD_CTRL: begin
        read_counter = 1'b0;
        read_value   = {31'h0, cfg_enable};
      end
      WORD_TIMEOUT: begin
        read_counter = 1'b0;
        read_value   = {24'h0, cfg_timeout};
      end
      WORD_STATUS: begin
        read_counter = 1'b0;
        read_value   = {30'h0, core_in_reset, ~core_busy};
      end
      WORD_DISABLE: begin
        read_counter = 1'b0;
        read_value   = {28'h0, cfg_core_disable};
      end
      WORD_STAMPS: begin
        read_value = count_stamps;
      end
      WORD_STALLS: begin
        read_value = count_stalls;
      end
      WORD_MIGRATIONS: begin
        read_value = count_migrations;
      end
      WORD_RELEASES: begin
        read_value = count_releases;
      end
      WORD_WARPS: begin
        read_value = count_warps;
      end
      WORD_FENCES: begin
        read_value = count_fences;
      end
      WORD_ERRORS: begin
        read_value = count_errors;
      end
      default: begin
        read_hit     = 1'b0;
        read_counter = 1'b0;
      end
    endcase
  end

  // read response
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      ctl_rvalid <= 1'b0;
      ctl_rdata  <= 32'h0;
      ctl_rresp  <= RESP_OKAY;
    end else if (map_done & ~map_write) begin
      ctl_rvalid <= 1'b1;
      ctl_rdata  <= map_err ? 32'h0 : map_rdata;
      ctl_rresp  <= map_err ? RESP_SLVERR : RESP_OKAY;
    end else if (read_accept & ~(read_from_map & ~core_busy)) begin
      ctl_rvalid <= 1'b1;
      if (read_hit & ~(read_counter & core_busy)) begin
        ctl_rdata <= read_value;
        ctl_rresp <= RESP_OKAY;
      end else begin
        ctl_rdata <= 32'h0;
        ctl_rresp <= RESP_SLVERR;
      end
    end else if (ctl_rready) begin
      ctl_rvalid <= 1'b0;
    end
  end

  // map window queue
  // a waiting write goes first only when it was accepted at an earlier edge
  // than the waiting read.
  assign map_idle         = ~map_busy & (map_req_toggle == map_ack_toggle);
  assign map_launch       = map_idle & ctl_rst_n & (map_rd_pending | map_wr_pending);
  assign map_launch_write = map_wr_pending & (~map_rd_pending | map_wr_first);
  assign map_done         = map_busy & (map_req_toggle == map_ack_toggle);

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      map_rd_pending <= 1'b0;
      map_rd_word    <= 8'h00;
      map_wr_pending <= 1'b0;
      map_wr_word    <= 8'h00;
      map_wdata      <= 32'h0;
      map_wstrb      <= 4'h0;
      map_wr_first   <= 1'b0;
    end else begin
      if (read_accept & read_from_map & ~core_busy) begin
        map_rd_pending <= 1'b1;
        map_rd_word    <= ctl_araddr[9:2];
        map_wr_first   <= map_wr_pending & ~(map_done & map_write);
      end else if (map_done & ~map_write) begin
        map_rd_pending <= 1'b0;
      end

      if (write_accept & write_to_map & ~core_busy) begin
        map_wr_pending <= 1'b1;
        map_wr_word    <= ctl_awaddr[9:2];
        map_wdata      <= ctl_wdata;
        map_wstrb      <= ctl_wstrb;
      end else if (map_done & map_write) begin
        map_wr_pending <= 1'b0;
        map_wr_first   <= 1'b0;
      end
    end
  end

  // map handshake
  // A control reset takes the request toggle from the acknowledge, which the
  // core holds while ctl_rst is high, so the two agree when the reset ends.
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      map_req_toggle <= map_ack_toggle;
      map_write      <= 1'b0;
      map_busy       <= 1'b0;
    end else if (map_launch) begin
      map_req_toggle <= ~map_req_toggle;
      map_write      <= map_launch_write;
      map_busy       <= 1'b1;
    end else if (map_done) begin
      map_busy <= 1'b0;
    end
  end

  assign map_word = map_write ? map_wr_word : map_rd_word;

endmodule
