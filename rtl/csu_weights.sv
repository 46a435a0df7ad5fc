// ============================================================================
// csu_weights.sv : weight products wxy and qz of each group
// ============================================================================

module csu_weights #(
  parameter int LANES = 8
) (
  input  logic                   clk,

  input  logic                   group_valid,
  input  logic [1:0][15:0]       group_weight_x,
  input  logic [1:0][15:0]       group_weight_y,
  input  logic [1:0][15:0]       group_weight_z,
  input  logic [31:0]            group_charge,

  input  logic                   operand_valid,
  input  logic                   product_valid,
  input  logic [LANES-1:0][2:0]  product_offset,

  output logic [LANES-1:0][31:0] lane_qz,
  output logic [LANES-1:0][15:0] lane_wxy
);

  logic [1:0][15:0]         operand_x;
  logic [1:0][15:0]         operand_y;
  logic [1:0][15:0]         operand_z;
  logic [31:0]              operand_charge;

  logic [3:0][15:0]         wxy_next;
  logic [1:0][31:0]         high_next;
  logic [1:0][15:0]         low_next;

  logic [3:0][15:0]         product_wxy;
  logic [1:0][31:0]         product_high;
  logic [1:0][15:0]         product_low;
  logic [1:0][31:0]         qz_next;

  // --------------------------------------------------------------------------
  // Group operands
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (group_valid) begin
      operand_x      <= group_weight_x;
      operand_y      <= group_weight_y;
      operand_z      <= group_weight_z;
      operand_charge <= group_charge;
    end
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  // rnd16(q Wz) splits q into a signed high half and an unsigned low half,
  // and only the low half's product carries the rounding constant.
  for (genvar y = 0; y < 2; y++) begin : g_wxy_y
    for (genvar x = 0; x < 2; x++) begin : g_wxy_x
      logic [31:0] wxy_sum;
      assign wxy_sum            = operand_x[x] * operand_y[y] + 32'd32768;
      assign wxy_next[2 * y + x] = wxy_sum[31:16];
    end
  end

  for (genvar z = 0; z < 2; z++) begin : g_qz
    logic [32:0] high_product;
    logic [31:0] low_sum;
    assign high_product = $signed(operand_charge[31:16]) * $signed({1'b0, operand_z[z]});
    assign low_sum      = operand_charge[15:0] * operand_z[z] + 32'd32768;
    assign high_next[z] = high_product[31:0];
    assign low_next[z]  = low_sum[31:16];
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_wxy  <= wxy_next;
      product_high <= high_next;
      product_low  <= low_next;
    end
  end

  // --------------------------------------------------------------------------
  // Lane operands
  // --------------------------------------------------------------------------

  for (genvar z = 0; z < 2; z++) begin : g_qz_sum
    assign qz_next[z] = product_high[z] + {16'd0, product_low[z]};
  end

  if (LANES == 8) begin : g_eight_lanes
    logic [1:0][31:0] weight_qz;
    logic [3:0][15:0] weight_wxy;

    always_ff @(posedge clk) begin
      if (product_valid) begin
        weight_qz  <= qz_next;
        weight_wxy <= product_wxy;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_qz[lane]  = weight_qz[lane / 4];
      assign lane_wxy[lane] = weight_wxy[lane % 4];
    end
  end else begin : g_four_lanes
    // The point of a lane changes with the cycle's split dimension, so
    // each lane gets its own operand register.
    logic [LANES-1:0][31:0] qz_select;
    logic [LANES-1:0][15:0] wxy_select;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign qz_select[lane]  = product_offset[lane][2] ? qz_next[1] : qz_next[0];
      assign wxy_select[lane] = product_wxy[product_offset[lane][1:0]];
    end

    always_ff @(posedge clk) begin
      if (product_valid) begin
        lane_qz  <= qz_select;
        lane_wxy <= wxy_select;
      end
    end
  end

endmodule
