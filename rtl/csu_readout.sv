// ============================================================================
// csu_readout.sv : mesh stream, readout clear and reset clear
// ============================================================================

module csu_readout (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             start_clear,
  input  logic             start_readout,
  input  logic [4:0]       cfg_kx,
  input  logic [4:0]       cfg_ky,
  input  logic [3:0]       cfg_kz,
  output logic             done,
  output logic             read_valid,
  output logic [6:0]       read_addr,
  output logic             clear_valid,
  output logic [6:0]       clear_addr,
  input  logic [7:0]       read_data_valid,
  input  logic [7:0][63:0] read_data,
  output logic             mesh_valid,
  output logic [255:0]     mesh_data,
  output logic             mesh_last,
  input  logic             mesh_ready
);

  // Half-0 and half-1 beats wait in separate queues, so no slot needs a write
  // mux. A slot stays reserved for six cycles from its issue, across the
  // issue register, the slice input register, the SRAM, the slice data
  // register and the queue. Words issue every two cycles, or two in three at
  // Kz = 5 or 6, so three half-1 slots and four half-0 slots keep one beat
  // per cycle.
  localparam int LOW_SLOTS  = 4;
  localparam int HIGH_SLOTS = 3;

  logic                  clk_readout;
  logic                  active;

  logic                  walking;
  logic                  clearing;
  logic                  streaming;
  logic [2:0]            walk_x;
  logic [2:0]            walk_y;
  logic                  walk_z;
  logic [6:0]            walk_addr;
  logic [4:0]            kx_less_one;
  logic [4:0]            ky_less_one;
  logic [2:0]            last_x;
  logic [2:0]            last_y;
  logic                  last_z;
  logic                  single_upper;
  logic                  at_x;
  logic                  at_y;
  logic                  at_z;
  logic                  last_word;
  logic                  word_pair;
  logic                  clear_step;
  logic                  room;
  logic                  issue;
  logic                  step;

  logic [LOW_SLOTS-1:0]  low_reserve;
  logic [LOW_SLOTS-1:0]  low_fill;
  logic [LOW_SLOTS-1:0]  low_drain;
  logic [LOW_SLOTS-1:0]  low_busy;
  logic [LOW_SLOTS-1:0]  low_full;
  logic [LOW_SLOTS-1:0]  low_pair;
  logic [LOW_SLOTS-1:0]  low_last;
  logic [LOW_SLOTS-1:0]  low_free;
  logic [LOW_SLOTS-1:0]  low_reserve_mask;
  logic [LOW_SLOTS-1:0]  low_fill_mask;
  logic [LOW_SLOTS-1:0]  low_drain_mask;
  logic [LOW_SLOTS-1:0]  low_select;
  logic [255:0]          low_data [LOW_SLOTS];

  logic [HIGH_SLOTS-1:0] high_reserve;
  logic [HIGH_SLOTS-1:0] high_fill;
  logic [HIGH_SLOTS-1:0] high_drain;
  logic [HIGH_SLOTS-1:0] high_busy;
  logic [HIGH_SLOTS-1:0] high_full;
  logic [HIGH_SLOTS-1:0] high_last;
  logic [HIGH_SLOTS-1:0] high_free;
  logic [HIGH_SLOTS-1:0] high_reserve_mask;
  logic [HIGH_SLOTS-1:0] high_fill_mask;
  logic [HIGH_SLOTS-1:0] high_drain_mask;
  logic [HIGH_SLOTS-1:0] high_select;
  logic [255:0]          high_data [HIGH_SLOTS];

  logic                  land;
  logic                  land_pair;
  logic [255:0]          beat_low;
  logic [255:0]          beat_high;

  logic                  take_high;
  logic                  output_valid;
  logic                  output_load;
  logic                  head_full;
  logic                  head_last;
  logic [255:0]          head_data;
  logic                  pop;
  logic                  accept_last;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  assign active = rst
                | start_clear | start_readout
                | walking | streaming
                | read_valid | clear_valid | done;

  csu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .clk_gated   (clk_readout)
  );

  // --------------------------------------------------------------------------
  // Word walk
  // --------------------------------------------------------------------------

  // The clear walks all 128 words with the same counters as the readout,
  // whose limits come from the working dimensions.
  assign kx_less_one  = cfg_kx - 5'd1;
  assign ky_less_one  = cfg_ky - 5'd1;
  assign last_x       = clearing ? 3'd7 : kx_less_one[3:1];
  assign last_y       = clearing ? 3'd7 : ky_less_one[3:1];
  assign last_z       = clearing | (cfg_kz > 4'd4);
  assign single_upper = (cfg_kz == 4'd5) | (cfg_kz == 4'd6);

  assign at_x      = (walk_x == last_x);
  assign at_y      = (walk_y == last_y);
  assign at_z      = (walk_z == last_z);
  assign last_word = at_x & at_y & at_z;
  assign word_pair = ~(single_upper & walk_z);
  assign walk_addr = {walk_x, walk_y, walk_z};

  assign clear_step = walking & clearing;
  assign issue      = walking & ~clearing & room;
  assign step       = clear_step | issue;

  always_ff @(posedge clk_readout) begin
    if (start_clear | start_readout) begin
      walk_x <= 3'd0;
      walk_y <= 3'd0;
      walk_z <= 1'b0;
    end
    else if (step) begin
      walk_z <= ~at_z;
      if (at_z) begin
        walk_y <= at_y ? 3'd0 : walk_y + 3'd1;
      end
      if (at_z & at_y) begin
        walk_x <= walk_x + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_readout) begin
    if (rst) begin
      walking   <= 1'b0;
      clearing  <= 1'b0;
      streaming <= 1'b0;
    end
    else if (start_clear) begin
      walking   <= 1'b1;
      clearing  <= 1'b1;
    end
    else if (start_readout) begin
      walking   <= 1'b1;
      clearing  <= 1'b0;
      streaming <= 1'b1;
    end
    else begin
      if (step & last_word) begin
        walking <= 1'b0;
      end
      if (accept_last) begin
        streaming <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read and clear requests
  // --------------------------------------------------------------------------

  // A word read for the stream is written to zero in the next cycle. Its
  // read comes first and its beats already hold reserved slots.
  always_ff @(posedge clk_readout) begin
    if (rst) begin
      read_valid  <= 1'b0;
      clear_valid <= 1'b0;
    end
    else begin
      read_valid  <= issue;
      clear_valid <= clear_step | read_valid;
    end
  end

  always_ff @(posedge clk_readout) begin
    if (issue) begin
      read_addr <= walk_addr;
    end
    clear_addr <= clearing ? walk_addr : read_addr;
  end

  // --------------------------------------------------------------------------
  // Slot reservation
  // --------------------------------------------------------------------------

  // A half-1 slot that the output register takes in this cycle counts as
  // free already, which holds its reservation to six cycles. Its half-0 slot
  // left a cycle earlier and needs no such look-ahead.
  assign low_free  = ~low_busy;
  assign high_free = ~high_busy | high_drain_mask;
  assign room      = (|(low_reserve & low_free)) & (~word_pair | (|(high_reserve & high_free)));

  assign low_reserve_mask  = issue ? low_reserve : '0;
  assign high_reserve_mask = (issue & word_pair) ? high_reserve : '0;

  always_ff @(posedge clk_readout) begin
    if (rst) begin
      low_reserve  <= LOW_SLOTS'(1);
      high_reserve <= HIGH_SLOTS'(1);
      low_busy     <= '0;
      high_busy    <= '0;
    end
    else begin
      low_busy  <= (low_busy & ~low_drain_mask) | low_reserve_mask;
      high_busy <= (high_busy & ~high_drain_mask) | high_reserve_mask;
      if (issue) begin
        low_reserve <= {low_reserve[LOW_SLOTS-2:0], low_reserve[LOW_SLOTS-1]};
      end
      if (issue & word_pair) begin
        high_reserve <= {high_reserve[HIGH_SLOTS-2:0], high_reserve[HIGH_SLOTS-1]};
      end
    end
  end

  always_ff @(posedge clk_readout) begin
    for (int slot = 0; slot < LOW_SLOTS; slot++) begin
      if (low_reserve_mask[slot]) begin
        low_pair[slot] <= word_pair;
        low_last[slot] <= last_word & ~word_pair;
      end
    end
    for (int slot = 0; slot < HIGH_SLOTS; slot++) begin
      if (high_reserve_mask[slot]) begin
        high_last[slot] <= last_word;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot fill
  // --------------------------------------------------------------------------

  // Every slice answers in the same cycle, so bank 0 stands for all eight.
  assign land           = read_data_valid[0];
  assign land_pair      = |(low_fill & low_pair);
  assign low_fill_mask  = land ? low_fill : '0;
  assign high_fill_mask = (land & land_pair) ? high_fill : '0;

  for (genvar bank = 0; bank < 8; bank++) begin : g_beat
    assign beat_low[32*bank +: 32]  = read_data[bank][31:0];
    assign beat_high[32*bank +: 32] = read_data[bank][63:32];
  end

  always_ff @(posedge clk_readout) begin
    if (rst) begin
      low_fill  <= LOW_SLOTS'(1);
      high_fill <= HIGH_SLOTS'(1);
      low_full  <= '0;
      high_full <= '0;
    end
    else begin
      low_full  <= (low_full & ~low_drain_mask) | low_fill_mask;
      high_full <= (high_full & ~high_drain_mask) | high_fill_mask;
      if (land) begin
        low_fill <= {low_fill[LOW_SLOTS-2:0], low_fill[LOW_SLOTS-1]};
      end
      if (land & land_pair) begin
        high_fill <= {high_fill[HIGH_SLOTS-2:0], high_fill[HIGH_SLOTS-1]};
      end
    end
  end

  always_ff @(posedge clk_readout) begin
    for (int slot = 0; slot < LOW_SLOTS; slot++) begin
      if (low_fill_mask[slot]) begin
        low_data[slot] <= beat_low;
      end
    end
    for (int slot = 0; slot < HIGH_SLOTS; slot++) begin
      if (high_fill_mask[slot]) begin
        high_data[slot] <= beat_high;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // A word's half-1 beat lands with its half-0 beat, so it is always ready
  // in the cycle after the half-0 beat has left.
  assign low_select  = take_high ? '0 : low_drain;
  assign high_select = take_high ? high_drain : '0;
  assign head_full   = (|(low_select & low_full)) | (|(high_select & high_full));
  assign head_last   = (|(low_select & low_last)) | (|(high_select & high_last));

  always_comb begin
    head_data = '0;
    for (int slot = 0; slot < LOW_SLOTS; slot++) begin
      head_data = head_data | ({256{low_select[slot]}} & low_data[slot]);
    end
    for (int slot = 0; slot < HIGH_SLOTS; slot++) begin
      head_data = head_data | ({256{high_select[slot]}} & high_data[slot]);
    end
  end

  assign output_load     = ~output_valid | mesh_ready;
  assign pop             = output_load & head_full;
  assign low_drain_mask  = (pop & ~take_high) ? low_drain : '0;
  assign high_drain_mask = (pop & take_high) ? high_drain : '0;
  assign accept_last     = output_valid & mesh_ready & mesh_last;

  always_ff @(posedge clk_readout) begin
    if (rst) begin
      low_drain    <= LOW_SLOTS'(1);
      high_drain   <= HIGH_SLOTS'(1);
      take_high    <= 1'b0;
      output_valid <= 1'b0;
      mesh_last    <= 1'b0;
    end
    else begin
      if (pop & ~take_high) begin
        low_drain <= {low_drain[LOW_SLOTS-2:0], low_drain[LOW_SLOTS-1]};
      end
      if (pop & take_high) begin
        high_drain <= {high_drain[HIGH_SLOTS-2:0], high_drain[HIGH_SLOTS-1]};
      end
      if (pop) begin
        take_high <= ~take_high & (|(low_drain & low_pair));
        mesh_last <= head_last;
      end
      if (output_load) begin
        output_valid <= head_full;
      end
    end
  end

  always_ff @(posedge clk_readout) begin
    if (pop) begin
      mesh_data <= head_data;
    end
  end

  // mesh_valid falls in the cycle in which rst rises, one edge before the
  // register clears, so that no beat is taken by logic entering reset.
  assign mesh_valid = output_valid & ~rst;

  // --------------------------------------------------------------------------
  // Done
  // --------------------------------------------------------------------------

  // The clear reports done as its last request leaves, two edges before the
  // bank writes that word. No update can reach a slice that soon.
  always_ff @(posedge clk_readout) begin
    if (rst) begin
      done <= 1'b0;
    end
    else begin
      done <= (clear_step & last_word) | accept_last;
    end
  end

endmodule
