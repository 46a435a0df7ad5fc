// ============================================================================
// csu_weights.sv : group products wxy and lane operands
// ============================================================================

module csu_weights #(
  parameter int LANES = 8
) (
  input  logic                   clk,

  input  logic                   group_valid,
  input  logic [1:0][15:0]       group_weight_x,
  input  logic [1:0][15:0]       group_weight_y,
  input  logic [1:0][31:0]       group_qz,

  input  logic                   operand_valid,
  input  logic                   product_valid,
  input  logic [LANES-1:0][2:0]  product_offset,

  output logic [LANES-1:0][31:0] lane_qz,
  output logic [LANES-1:0][15:0] lane_wxy
);

  logic [1:0][15:0]       operand_x;
  logic [1:0][15:0]       operand_y;
  logic [1:0][31:0]       operand_qz;

  logic [3:0][23:0]       low_next;
  logic [3:0][23:0]       high_next;
  logic [3:0][23:0]       product_low;
  logic [3:0][23:0]       product_high;
  logic [1:0][31:0]       product_qz;
  logic [3:0][15:0]       wxy_next;
  logic [LANES-1:0][31:0] qz_select;
  logic [LANES-1:0][15:0] wxy_select;

  // --------------------------------------------------------------------------
  // Group operands
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (group_valid) begin
      operand_x  <= group_weight_x;
      operand_y  <= group_weight_y;
      operand_qz <= group_qz;
    end
  end

  // --------------------------------------------------------------------------
  // Products wxy = rnd16(Wx Wy)
  // --------------------------------------------------------------------------

  // Index 2 by + bx, split at the bytes of Wy
  for (genvar y = 0; y < 2; y++) begin : g_wxy_y
    for (genvar x = 0; x < 2; x++) begin : g_wxy_x
      logic [31:0] rounded;
      assign low_next[2 * y + x]  = operand_x[x] * operand_y[y][7:0];
      assign high_next[2 * y + x] = operand_x[x] * operand_y[y][15:8];
      assign rounded              = {product_high[2 * y + x], 8'd0} + {8'd0, product_low[2 * y + x]} + 32'd32768;
      assign wxy_next[2 * y + x]  = rounded[31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_low  <= low_next;
      product_high <= high_next;
      product_qz   <= operand_qz;
    end
  end

  // --------------------------------------------------------------------------
  // Lane operands
  // --------------------------------------------------------------------------

  // Every lane has its own operand register, placed by the lane, so that
  // the wire from this unit and the fanout into the lane's multipliers
  // fall in different stages. With four lanes the point of a lane changes
  // with the cycle's split dimension.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign qz_select[lane]  = product_offset[lane][2] ? product_qz[1] : product_qz[0];
    assign wxy_select[lane] = wxy_next[product_offset[lane][1:0]];
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      lane_qz  <= qz_select;
      lane_wxy <= wxy_select;
    end
  end

endmodule
