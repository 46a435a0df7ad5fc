// ============================================================================
// csu_lane.sv : rounded product of a charge and a weight
// ============================================================================

module csu_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] qz,
  input  logic [15:0] wxy,
  output logic [31:0] point_value
);

  logic             clk_lane;
  logic [3:0][23:0] piece_next;
  logic [3:0][23:0] piece;
  logic [31:0]      low_next;
  logic [31:0]      high_next;
  logic [31:0]      low_product;
  logic [31:0]      high_product;
  logic [47:0]      total;

  csu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .clk_gated   (clk_lane)
  );

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // Pieces are numbered {charge half, weight byte}. The signed high half is
  // multiplied as unsigned and corrected by its sign, which maps to one
  // more row of the same adder tree.
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar part = 0; part < 2; part++) begin : g_byte
      logic [7:0] weight_byte;
      assign weight_byte = wxy[8 * part +: 8];

      if (half == 1) begin : g_signed_half
        assign piece_next[2 * half + part] = qz[31:16] * weight_byte - {(qz[31] ? weight_byte : 8'd0), 16'd0};
      end else begin : g_unsigned_half
        assign piece_next[2 * half + part] = qz[15:0] * weight_byte;
      end
    end
  end

  always_ff @(posedge clk_lane) begin
    piece <= piece_next;
  end

  // --------------------------------------------------------------------------
  // Half products
  // --------------------------------------------------------------------------

  // The high half product is signed, and only its low 32 bits are kept.
  assign low_next  = {8'd0, piece[0]} + {piece[1], 8'd0};
  assign high_next = {{8{piece[2][23]}}, piece[2]} + {piece[3], 8'd0};

  always_ff @(posedge clk_lane) begin
    low_product  <= low_next;
    high_product <= high_next;
  end

  // --------------------------------------------------------------------------
  // Rounded sum
  // --------------------------------------------------------------------------

  // rnd16 keeps bits 47:16 of the product plus 2^15. The high half product
  // fills bits 47:16, so its sign needs no extension.
  assign total = {high_product, 16'd0} + {16'd0, low_product} + 48'd32768;

  always_ff @(posedge clk_lane) begin
    point_value <= total[47:16];
  end

endmodule
