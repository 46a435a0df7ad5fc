// ============================================================================
// csu_index.sv : grid index and B-spline weights per dimension
// ============================================================================

module csu_index (
  input  logic            clk,
  input  logic            rst,
  input  logic            advance,

  input  logic            fraction_valid,
  input  logic [1:0]      fraction_dimension,
  input  logic [31:0]     fraction,
  input  logic [31:0]     charge,

  input  logic [4:0]      cfg_kx,
  input  logic [4:0]      cfg_ky,
  input  logic [3:0]      cfg_kz,

  output logic            result_valid,
  output logic [1:0]      result_dimension,
  output logic [3:0][15:0] result_weight,
  output logic [3:0][3:0] result_grid,
  output logic [1:0]      result_collide,
  output logic [31:0]     result_charge,
  output logic            busy
);

  localparam logic [1:0] DIMENSION_X = 2'd0;
  localparam logic [1:0] DIMENSION_Y = 2'd1;
  localparam logic [1:0] DIMENSION_Z = 2'd2;

  logic [4:0]       scale_size;
  logic [36:0]      scaled;
  logic [31:0]      charge_hold;

  logic             scale_valid;
  logic [1:0]       scale_dimension;
  logic [3:0]       scale_index;
  logic [15:0]      scale_w;

  logic [31:0]      square_sum;
  logic             square_valid;
  logic [1:0]       square_dimension;
  logic [3:0]       square_index;
  logic [15:0]      square_w;
  logic [15:0]      square_w2;

  logic [31:0]      cube_sum;
  logic [17:0]      cube_v2_next;
  logic             cube_valid;
  logic [1:0]       cube_dimension;
  logic [3:0]       cube_index;
  logic [15:0]      cube_w;
  logic [15:0]      cube_w2;
  logic [15:0]      cube_w3;
  logic [16:0]      cube_v;
  logic [16:0]      cube_v2;

  logic [33:0]      spline_sum;
  logic [17:0]      spline_half_sum;
  logic             spline_valid;
  logic [1:0]       spline_dimension;
  logic [3:0]       spline_index;
  logic [16:0]      spline_v3;
  logic [15:0]      spline_weight2;
  logic [15:0]      spline_weight3;

  logic             weight_valid;
  logic [1:0]       weight_dimension;
  logic [3:0]       weight_index;
  logic [15:0]      weight0;
  logic [15:0]      weight2;
  logic [15:0]      weight3;
  logic [16:0]      weight1_sum;

  logic [4:0]       grid_size;
  logic [2:0][4:0]  grid_offset;

  // floor((value + 3) / 6) for value below 2^17, by a reciprocal multiply
  function automatic logic [15:0] divide_by_six(input logic [16:0] value);
    logic [37:0] scaled_value;
    scaled_value = ({21'd0, value} + 38'd3) * 38'd174763;
    return scaled_value[35:20];
  endfunction

  // --------------------------------------------------------------------------
  // Scale by the grid size
  // --------------------------------------------------------------------------

  always_comb begin
    case (fraction_dimension)
      DIMENSION_X: scale_size = cfg_kx;
      DIMENSION_Y: scale_size = cfg_ky;
      default:     scale_size = {1'b0, cfg_kz};
    endcase
  end

  assign scaled = fraction * scale_size;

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

  // The charge is taken with the z fraction and written with the z result.
  // The next atom's z fraction arrives at least six advancing edges later,
  // which is more than the five stages from here to the atom buffer.
  always_ff @(posedge clk) begin
    if (advance & fraction_valid & (fraction_dimension == DIMENSION_Z)) begin
      charge_hold <= charge;
    end
  end

  // --------------------------------------------------------------------------
  // Square
  // --------------------------------------------------------------------------

  assign square_sum = scale_w * scale_w + 32'd32768;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
    end else if (advance) begin
      square_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & scale_valid) begin
      square_dimension <= scale_dimension;
      square_index     <= scale_index;
      square_w         <= scale_w;
      square_w2        <= square_sum[31:16];
    end
  end

  // --------------------------------------------------------------------------
  // Cube
  // --------------------------------------------------------------------------

  // v2 = rnd16(v * v) equals 65536 - 2w + w2 exactly, because v = 65536 - w.
  assign cube_sum     = square_w2 * square_w + 32'd32768;
  assign cube_v2_next = 18'd65536 - {1'b0, square_w, 1'b0} + {2'd0, square_w2};

  always_ff @(posedge clk) begin
    if (rst) begin
      cube_valid <= 1'b0;
    end else if (advance) begin
      cube_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & square_valid) begin
      cube_dimension <= square_dimension;
      cube_index     <= square_index;
      cube_w         <= square_w;
      cube_w2        <= square_w2;
      cube_w3        <= cube_sum[31:16];
      cube_v         <= 17'd65536 - {1'b0, square_w};
      cube_v2        <= cube_v2_next[16:0];
    end
  end

  // --------------------------------------------------------------------------
  // Spline terms
  // --------------------------------------------------------------------------

  // W2 = div6(65536 + 3w + 3w2 - 3w3) reduces to 10923 + (w + w2 - w3) / 2,
  // rounded down, for every w.
  assign spline_sum      = cube_v2 * cube_v + 34'd32768;
  assign spline_half_sum = {2'd0, cube_w} + {2'd0, cube_w2} - {2'd0, cube_w3};

  always_ff @(posedge clk) begin
    if (rst) begin
      spline_valid <= 1'b0;
    end else if (advance) begin
      spline_valid <= cube_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & cube_valid) begin
      spline_dimension <= cube_dimension;
      spline_index     <= cube_index;
      spline_v3        <= spline_sum[32:16];
      spline_weight2   <= 16'd10923 + spline_half_sum[16:1];
      spline_weight3   <= divide_by_six({1'b0, cube_w3});
    end
  end

  // --------------------------------------------------------------------------
  // Weights
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_valid <= 1'b0;
    end else if (advance) begin
      weight_valid <= spline_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & spline_valid) begin
      weight_dimension <= spline_dimension;
      weight_index     <= spline_index;
      weight0          <= divide_by_six(spline_v3);
      weight2          <= spline_weight2;
      weight3          <= spline_weight3;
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

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  assign result_valid      = weight_valid;
  assign result_dimension  = weight_dimension;
  assign result_weight[0]  = weight0;
  assign result_weight[1]  = weight1_sum[15:0];
  assign result_weight[2]  = weight2;
  assign result_weight[3]  = weight3;
  assign result_collide[0] = result_grid[0][0] == result_grid[1][0];
  assign result_collide[1] = result_grid[2][0] == result_grid[3][0];
  assign result_charge     = charge_hold;

  assign busy = scale_valid | square_valid | cube_valid | spline_valid | weight_valid;

endmodule
