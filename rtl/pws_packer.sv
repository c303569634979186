module pws_packer #(
  parameter int SLOTS = 9
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_mode,
  input  logic [7:0]               cfg_timeout,
  input  logic                     flush,

  input  logic                     stamp_valid,
  input  logic [$clog2(SLOTS)-1:0] stamp_slot,
  input  logic [SLOTS-1:0]         stamp_onehot,
  input  logic                     stamp_draw_change,
  input  logic [2:0]               stamp_count,
  input  logic                     stamp_tile_end,
  output logic [2:0]               stamp_start,
  output logic [4:0]               stamp_entry,
  output logic [4:0]               stamp_spill_entry,

  output logic                     staging_ok,
  input  logic                     free_valid,
  input  logic [4:0]               free_entry,

  output logic                     ready_valid,
  output logic [4:0]               ready_entry,
  output logic [$clog2(SLOTS)-1:0] ready_slot,
  output logic [3:0]               ready_count,
  input  logic                     ready_pop
);

  localparam int SW = $clog2(SLOTS);
  localparam int RECORD_WIDTH = 5 + SW + 4;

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

  function automatic logic [4:0] first_entry(input logic [31:0] request);
    logic [31:0] below;
    logic [31:0] onehot;
    logic [4:0]  index;
    below = request << 1;
    for (int span = 1; span < 32; span = span * 2) begin
      below = below | (below << span);
    end
    onehot = request & ~below;
    index = '0;
    for (int e = 0; e < 32; e++) begin
      if (onehot[e]) begin
        index = index | 5'(e);
      end
    end
    return index;
  endfunction

  // open warp of every slot
  logic [SLOTS-1:0][2:0] fill;
  logic [SLOTS-1:0][4:0] entry;
  logic [SLOTS-1:0][7:0] timer;
  logic [SLOTS-1:0]      armed;

  // staging free list
  logic [31:0] free_map;
  logic [5:0]  free_count;
  logic [4:0]  next_free;

  assign next_free = first_entry(free_map);
  assign staging_ok = free_count >= 6'd2;

  // stamp placement
  logic [2:0]       current_fill;
  logic [4:0]       current_entry;
  logic             draw_close;
  logic [3:0]       total;
  logic             open_new;
  logic             full;
  logic             spill;
  logic [2:0]       final_fill;
  logic [4:0]       final_entry;
  logic             need_entry;
  logic             end_close;
  logic [SLOTS-1:0] expired;
  logic             current_expired;

  // A warp whose timeout passed while the picker served other closes takes
  // no more quads. The next stamp of its tile closes it as on a draw change.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      expired[s] = armed[s] & (timer[s] == 8'd0) & (fill[s] != 3'd0);
    end
  end

  always_comb begin
    current_fill = '0;
    current_entry = '0;
    for (int s = 0; s < SLOTS; s++) begin
      current_fill = current_fill | (fill[s] & {3{stamp_onehot[s]}});
      current_entry = current_entry | (entry[s] & {5{stamp_onehot[s]}});
    end
  end

  assign current_expired = |(expired & stamp_onehot);
  assign draw_close = (stamp_draw_change | current_expired) & (current_fill != 3'd0);
  assign stamp_start = draw_close ? 3'd0 : current_fill;
  assign total = 4'(stamp_start) + 4'(stamp_count);
  assign open_new = (stamp_start == 3'd0) & (stamp_count != 3'd0);
  assign full = total >= 4'd8;
  assign spill = total > 4'd8;
  assign stamp_spill_entry = next_free;
  assign stamp_entry = open_new ? next_free : current_entry;
  assign final_fill = full ? 3'(total - 4'd8) : total[2:0];
  assign final_entry = spill ? next_free : stamp_entry;
  assign need_entry = stamp_valid & (open_new | spill);
  assign end_close = stamp_tile_end & (final_fill != 3'd0);

  // timeout and flush closes, one a cycle, never on a warp the stamp changes
  // or closes. A warp expires at count 1, the cycle in which a stamp taken at
  // the pins TIMEOUT cycles after its last covered one reaches this stage. A
  // stamp with no quads, no draw change and no tile end leaves a warp that has
  // not expired as it is, so the close goes ahead in its cycle.
  logic             stamp_changes;
  logic [SLOTS-1:0] close_request;
  logic [SLOTS-1:0] close_pick;
  logic [SW-1:0]    close_slot;
  logic             close_any;

  assign stamp_changes = (stamp_count != 3'd0) | stamp_draw_change | stamp_tile_end;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      close_request[s] = (fill[s] != 3'd0)
                         & ((armed[s] & (timer[s] <= 8'd1)) | flush)
                         & ~(stamp_onehot[s] & (stamp_changes | expired[s]));
    end
  end

  assign close_pick = first_slot(close_request);
  assign close_slot = slot_index(close_pick);
  assign close_any = |close_request;

  // closed warps of this cycle, at most two written a cycle in close order
  logic                    first_close;
  logic                    second_close;
  logic                    picker_close;
  logic [RECORD_WIDTH-1:0] first_record;
  logic [RECORD_WIDTH-1:0] end_record;
  logic [RECORD_WIDTH-1:0] picker_record;

  assign first_close = stamp_valid & (draw_close | full);
  assign second_close = stamp_valid & end_close;
  assign picker_close = close_any & ~(first_close & second_close);
  assign first_record = draw_close ? {current_entry, stamp_slot, 1'b0, current_fill}
                                   : {stamp_entry, stamp_slot, 4'd8};
  assign end_record = {final_entry, stamp_slot, 1'b0, final_fill};
  assign picker_record = {entry[close_slot], close_slot, 1'b0, fill[close_slot]};

  // slot state
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        fill[s] <= '0;
        entry[s] <= '0;
        timer[s] <= '0;
        armed[s] <= 1'b0;
      end else begin
        if (stamp_onehot[s]) begin
          fill[s] <= stamp_tile_end ? 3'd0 : final_fill;
          entry[s] <= final_entry;
        end
        if (picker_close & close_pick[s]) begin
          fill[s] <= '0;
        end

        // only covered quads restart the count
        if (stamp_onehot[s] & (stamp_count != 3'd0)) begin
          timer[s] <= cfg_timeout;
          armed[s] <= cfg_timeout != 8'd0;
        end else if (timer[s] != 8'd0) begin
          timer[s] <= timer[s] - 8'd1;
        end
      end
    end
  end

  // free list
  logic [31:0] free_set;
  logic [31:0] free_clear;

  assign free_set = free_valid ? (32'd1 << free_entry) : 32'd0;
  assign free_clear = need_entry ? (32'd1 << next_free) : 32'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      free_count <= 6'd32;
    end else begin
      free_map <= (free_map & ~free_clear) | free_set;
      free_count <= free_count + 6'(free_valid) - 6'(need_entry);
    end
  end

  // closed warps are registered before they enter the ready queue
  logic                    first_close_q;
  logic                    second_close_q;
  logic                    picker_close_q;
  logic [RECORD_WIDTH-1:0] first_record_q;
  logic [RECORD_WIDTH-1:0] end_record_q;
  logic [RECORD_WIDTH-1:0] picker_record_q;
  logic [RECORD_WIDTH-1:0] close_a;
  logic [RECORD_WIDTH-1:0] close_b;
  logic [1:0]              close_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_close_q <= 1'b0;
      second_close_q <= 1'b0;
      picker_close_q <= 1'b0;
    end else begin
      first_close_q <= first_close;
      second_close_q <= second_close;
      picker_close_q <= picker_close;
    end
    first_record_q <= first_record;
    end_record_q <= end_record;
    picker_record_q <= picker_record;
  end

  assign close_a = first_close_q ? first_record_q : (second_close_q ? end_record_q : picker_record_q);
  assign close_b = (first_close_q & second_close_q) ? end_record_q : picker_record_q;
  assign close_count = 2'(first_close_q) + 2'(second_close_q) + 2'(picker_close_q);

  // ready queue of closed warps
  logic                          queue_clk;
  logic [31:0][RECORD_WIDTH-1:0] queue;
  logic [5:0]                    write_pointer;
  logic [5:0]                    read_pointer;
  logic [4:0]                    write_next;

  pws_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (rst | (close_count != 2'd0)),
    .test_enable (test_mode),
    .gated_clk   (queue_clk)
  );

  assign write_next = write_pointer[4:0] + 5'd1;

  always_ff @(posedge queue_clk) begin
    if (close_count != 2'd0) begin
      queue[write_pointer[4:0]] <= close_a;
    end
    if (close_count == 2'd2) begin
      queue[write_next] <= close_b;
    end
  end

  // a warp is queued two edges after its closing stamp leaves this stage, so
  // its first read comes one edge after the staging write of its last quads.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 6'(close_count);
      read_pointer <= read_pointer + 6'(ready_pop);
    end
  end

  assign ready_valid = read_pointer != write_pointer;
  assign {ready_entry, ready_slot, ready_count} = queue[read_pointer[4:0]];

endmodule
