// ============================================================================
// csu_index.sv : grid index, B-spline weights and charge products
// ============================================================================

module csu_index (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             advance,

  input  logic             fraction_valid,
  input  logic [1:0]       fraction_dimension,
  input  logic [4:0]       fraction_size,
  input  logic [31:0]      fraction,
  input  logic [31:0]      charge,

  input  logic [4:0]       cfg_kx,
  input  logic [4:0]       cfg_ky,
  input  logic [3:0]       cfg_kz,

  output logic             result_valid,
  output logic [1:0]       result_dimension,
  output logic [3:0][15:0] result_weight,
  output logic [3:0][3:0]  result_grid,
  output logic [1:0]       result_collide,

  output logic             charge_valid,
  output logic [1:0]       charge_index,
  output logic [31:0]      charge_product,

  output logic             busy
);

  localparam logic [1:0]  DIMENSION_X      = 2'd0;
  localparam logic [1:0]  DIMENSION_Y      = 2'd1;
  localparam logic [1:0]  DIMENSION_Z      = 2'd2;
  localparam logic [35:0] RECIPROCAL_ROUND = 36'd524289;

  logic [36:0]      scaled;

  logic             scale_valid;
  logic [1:0]       scale_dimension;
  logic [3:0]       scale_index;
  logic [15:0]      scale_w;

  logic             square_valid;
  logic [1:0]       square_dimension;
  logic [3:0]       square_index;
  logic [15:0]      square_w;
  logic [23:0]      square_low;
  logic [23:0]      square_high;

  logic [31:0]      rounded_square_next;
  logic             rounded_valid;
  logic [1:0]       rounded_dimension;
  logic [3:0]       rounded_index;
  logic [15:0]      rounded_w;
  logic [31:0]      rounded_square;

  logic             cube_valid;
  logic [1:0]       cube_dimension;
  logic [3:0]       cube_index;
  logic [15:0]      cube_w;
  logic [31:0]      cube_square;
  logic [23:0]      cube_low;
  logic [23:0]      cube_high;

  logic [31:0]      rounded_cube_next;
  logic [33:0]      excess_next;
  logic             spline_valid;
  logic [1:0]       spline_dimension;
  logic [3:0]       spline_index;
  logic [15:0]      spline_w;
  logic [15:0]      spline_w2;
  logic [15:0]      spline_w3;
  logic [17:0]      spline_excess;

  logic [18:0]      v3_next;
  logic [17:0]      half_sum_next;
  logic             divide_valid;
  logic [1:0]       divide_dimension;
  logic [3:0]       divide_index;
  logic [16:0]      divide_v3;
  logic [15:0]      divide_weight2;
  logic [23:0]      divide_w3_low;
  logic [25:0]      divide_w3_high;

  logic             finish_valid;
  logic [1:0]       finish_dimension;
  logic [3:0]       finish_index;
  logic [15:0]      finish_weight2;
  logic [15:0]      finish_weight3;
  logic [23:0]      finish_v3_low;
  logic [25:0]      finish_v3_high;

  logic             weight_valid;
  logic [1:0]       weight_dimension;
  logic [3:0]       weight_index;
  logic [15:0]      weight0;
  logic [15:0]      weight2;
  logic [15:0]      weight3;
  logic [16:0]      weight1_sum;
  logic             weight_z_taken;

  logic [4:0]       grid_size;
  logic [2:0][4:0]  grid_offset;

  logic [1:0][31:0] charge_queue;
  logic             queue_write;
  logic             queue_read;
  logic             charge_active;
  logic [1:0]       charge_step;
  logic [31:0]      charge_value;
  logic [3:0][15:0] charge_weight;
  logic             charge_piece_valid;
  logic [1:0]       charge_piece_index;
  logic             charge_half_valid;
  logic [1:0]       charge_half_index;

  // div6(a) is (a + 3) 174763 / 2^20 rounded down, exact for a below 2^17.
  // The multiplier 174763 is split into 682 * 256 + 171 over two stages, so
  // that each adds five rows, and the 3 becomes the constant 3 * 174763.
  function automatic logic [23:0] reciprocal_low(input logic [16:0] value);
    return {7'd0, value} * 24'd171;
  endfunction

  function automatic logic [25:0] reciprocal_high(input logic [16:0] value);
    return {9'd0, value} * 26'd682;
  endfunction

  function automatic logic [15:0] reciprocal_sum(input logic [25:0] high, input logic [23:0] low);
    logic [35:0] total;
    total = {2'd0, high, 8'd0} + {12'd0, low} + RECIPROCAL_ROUND;
    return total[35:20];
  endfunction

  // --------------------------------------------------------------------------
  // Scale by the grid size
  // --------------------------------------------------------------------------

  assign scaled = fraction * fraction_size;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
    end else if (advance) begin
      scale_valid <= fraction_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & fraction_valid) begin
      scale_dimension <= fraction_dimension;
      scale_index     <= scaled[35:32];
      scale_w         <= scaled[31:16];
    end
  end

  // --------------------------------------------------------------------------
  // Square w2 = rnd16(w w)
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid  <= 1'b0;
      rounded_valid <= 1'b0;
    end else if (advance) begin
      square_valid  <= scale_valid;
      rounded_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & scale_valid) begin
      square_dimension <= scale_dimension;
      square_index     <= scale_index;
      square_w         <= scale_w;
      square_low       <= scale_w * scale_w[7:0];
      square_high      <= scale_w * scale_w[15:8];
    end
  end

  // Holds w w + 2^15, so that w2 is its upper half.
  assign rounded_square_next = {square_high, 8'd0} + {8'd0, square_low} + 32'd32768;

  always_ff @(posedge clk) begin
    if (advance & square_valid) begin
      rounded_dimension <= square_dimension;
      rounded_index     <= square_index;
      rounded_w         <= square_w;
      rounded_square    <= rounded_square_next;
    end
  end

  // --------------------------------------------------------------------------
  // Cube w3 = rnd16(w2 w)
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cube_valid   <= 1'b0;
      spline_valid <= 1'b0;
    end else if (advance) begin
      cube_valid   <= rounded_valid;
      spline_valid <= cube_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & rounded_valid) begin
      cube_dimension <= rounded_dimension;
      cube_index     <= rounded_index;
      cube_w         <= rounded_w;
      cube_square    <= rounded_square;
      cube_low       <= rounded_square[31:16] * rounded_w[7:0];
      cube_high      <= rounded_square[31:16] * rounded_w[15:8];
    end
  end

  // v3 = rnd16(v2 v) with v = 65536 - w and v2 = 65536 - 2w + w2 expands to
  // 65536 - 3w + w2 + floor((2 w w - w2 w + 2^15) / 2^16). The excess term
  // is formed here from the two products already at hand.
  assign rounded_cube_next = {cube_high, 8'd0} + {8'd0, cube_low} + 32'd32768;
  assign excess_next       = {1'b0, cube_square, 1'b0} - {2'd0, cube_high, 8'd0} - {10'd0, cube_low} - 34'd32768;

  always_ff @(posedge clk) begin
    if (advance & cube_valid) begin
      spline_dimension <= cube_dimension;
      spline_index     <= cube_index;
      spline_w         <= cube_w;
      spline_w2        <= cube_square[31:16];
      spline_w3        <= rounded_cube_next[31:16];
      spline_excess    <= excess_next[33:16];
    end
  end

  // --------------------------------------------------------------------------
  // Spline weights
  // --------------------------------------------------------------------------

  // W2 = div6(65536 + 3w + 3w2 - 3w3) reduces to 10923 + (w + w2 - w3) / 2,
  // rounded down, for every w.
  assign v3_next       = 19'd65536 - ({3'd0, spline_w} + {2'd0, spline_w, 1'b0}) + {3'd0, spline_w2} + {1'b0, spline_excess};
  assign half_sum_next = {2'd0, spline_w} + {2'd0, spline_w2} - {2'd0, spline_w3};

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_valid <= 1'b0;
      finish_valid <= 1'b0;
      weight_valid <= 1'b0;
    end else if (advance) begin
      divide_valid <= spline_valid;
      finish_valid <= divide_valid;
      weight_valid <= finish_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & spline_valid) begin
      divide_dimension <= spline_dimension;
      divide_index     <= spline_index;
      divide_v3        <= v3_next[16:0];
      divide_weight2   <= 16'd10923 + half_sum_next[16:1];
      divide_w3_low    <= reciprocal_low({1'b0, spline_w3});
      divide_w3_high   <= reciprocal_high({1'b0, spline_w3});
    end
  end

  always_ff @(posedge clk) begin
    if (advance & divide_valid) begin
      finish_dimension <= divide_dimension;
      finish_index     <= divide_index;
      finish_weight2   <= divide_weight2;
      finish_weight3   <= reciprocal_sum(divide_w3_high, divide_w3_low);
      finish_v3_low    <= reciprocal_low(divide_v3);
      finish_v3_high   <= reciprocal_high(divide_v3);
    end
  end

  always_ff @(posedge clk) begin
    if (advance & finish_valid) begin
      weight_dimension <= finish_dimension;
      weight_index     <= finish_index;
      weight0          <= reciprocal_sum(finish_v3_high, finish_v3_low);
      weight2          <= finish_weight2;
      weight3          <= finish_weight3;
    end
  end

  assign weight1_sum = 17'd65536 - {1'b0, weight0} - {1'b0, weight2} - {1'b0, weight3};

  // --------------------------------------------------------------------------
  // Stencil indices modulo the grid size
  // --------------------------------------------------------------------------

  always_comb begin
    case (weight_dimension)
      DIMENSION_X: grid_size = cfg_kx;
      DIMENSION_Y: grid_size = cfg_ky;
      default:     grid_size = {1'b0, cfg_kz};
    endcase
  end

  for (genvar offset = 0; offset < 3; offset++) begin : g_grid
    assign grid_offset[offset] = {1'b0, weight_index} - 5'(3 - offset);
    assign result_grid[offset] = grid_offset[offset][4] ? 4'(grid_offset[offset] + grid_size) : grid_offset[offset][3:0];
  end

  assign result_grid[3] = weight_index;

  assign result_valid      = weight_valid;
  assign result_dimension  = weight_dimension;
  assign result_weight[0]  = weight0;
  assign result_weight[1]  = weight1_sum[15:0];
  assign result_weight[2]  = weight2;
  assign result_weight[3]  = weight3;
  assign result_collide[0] = result_grid[0][0] == result_grid[1][0];
  assign result_collide[1] = result_grid[2][0] == result_grid[3][0];

  // --------------------------------------------------------------------------
  // Charge products qz = rnd16(q Wz)
  // --------------------------------------------------------------------------

  // The charge waits in a two-entry queue from the z fraction to the z
  // weights. The next atom's z fraction comes at least six advancing edges
  // later, so no more than two charges are in the queue.
  always_ff @(posedge clk) begin
    if (advance & fraction_valid & (fraction_dimension == DIMENSION_Z)) begin
      charge_queue[queue_write] <= charge;
    end
  end

  assign weight_z_taken = advance & weight_valid & (weight_dimension == DIMENSION_Z);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
    end else begin
      if (advance & fraction_valid & (fraction_dimension == DIMENSION_Z)) begin
        queue_write <= ~queue_write;
      end
      if (weight_z_taken) begin
        queue_read <= ~queue_read;
      end
    end
  end

  // The four products issue in the four cycles after the z weights leave,
  // which ends before the next atom's z weights can arrive.
  always_ff @(posedge clk) begin
    if (rst) begin
      charge_active      <= 1'b0;
      charge_step        <= 2'd0;
      charge_piece_valid <= 1'b0;
      charge_half_valid  <= 1'b0;
      charge_valid       <= 1'b0;
    end else begin
      if (weight_z_taken) begin
        charge_active <= 1'b1;
      end else if (charge_step == 2'd3) begin
        charge_active <= 1'b0;
      end
      if (charge_active) begin
        charge_step <= charge_step + 2'd1;
      end
      charge_piece_valid <= charge_active;
      charge_half_valid  <= charge_piece_valid;
      charge_valid       <= charge_half_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_z_taken) begin
      charge_value  <= charge_queue[queue_read];
      charge_weight <= result_weight;
    end else if (charge_active) begin
      charge_weight <= {16'd0, charge_weight[3:1]};
    end
    charge_piece_index <= charge_step;
    charge_half_index  <= charge_piece_index;
    charge_index       <= charge_half_index;
  end

  csu_lane u_charge_lane (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (charge_active | charge_piece_valid | charge_half_valid),
    .qz          (charge_value),
    .wxy         (charge_weight[0]),
    .point_value (charge_product)
  );

  assign busy = scale_valid | square_valid | rounded_valid | cube_valid | spline_valid
              | divide_valid | finish_valid | weight_valid
              | charge_active | charge_piece_valid | charge_half_valid | charge_valid;

endmodule
