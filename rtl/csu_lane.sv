// ============================================================================
// csu_lane.sv : point product of one lane
// ============================================================================

module csu_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] qz,
  input  logic [15:0] wxy,
  output logic [31:0] point_value
);

  logic        clk_lane;
  logic [32:0] high_product;
  logic [31:0] low_sum;
  logic [31:0] partial_high;
  logic [15:0] partial_low;

  csu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .clk_gated   (clk_lane)
  );

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // p = rnd16(qz wxy) is the high half's product plus the rounded low half's
  // product shifted down, because the high half's term is a multiple of 2^16.
  assign high_product = $signed(qz[31:16]) * $signed({1'b0, wxy});
  assign low_sum      = qz[15:0] * wxy + 32'd32768;

  always_ff @(posedge clk_lane) begin
    partial_high <= high_product[31:0];
    partial_low  <= low_sum[31:16];
  end

  // --------------------------------------------------------------------------
  // Point value
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_lane) begin
    point_value <= partial_high + {16'd0, partial_low};
  end

endmodule
