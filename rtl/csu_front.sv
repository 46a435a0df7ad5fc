// ============================================================================
// csu_front.sv : front end from atom to bank updates
// ============================================================================

module csu_front #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              atom_valid,
  output logic              atom_ready,
  input  logic [127:0]      atom_data,

  input  logic [31:0]       cfg_h00,
  input  logic [31:0]       cfg_h01,
  input  logic [31:0]       cfg_h02,
  input  logic [31:0]       cfg_h11,
  input  logic [31:0]       cfg_h12,
  input  logic [31:0]       cfg_h22,
  input  logic [4:0]        cfg_kx,
  input  logic [4:0]        cfg_ky,
  input  logic [3:0]        cfg_kz,

  output logic [7:0]        bank_valid,
  output logic [7:0][6:0]   bank_addr,
  output logic [7:0]        bank_half,
  output logic [7:0][31:0]  bank_value,

  output logic              busy,
  output logic              conflict
);

  if ((LANES != 4) && (LANES != 8)) begin : g_lanes_check
    $error("csu_front: LANES must be 4 or 8");
  end

  logic                   clk_front;
  logic                   front_enable;
  logic                   advance;

  logic                   fraction_valid;
  logic [1:0]             fraction_dimension;
  logic [4:0]             fraction_size;
  logic [31:0]            fraction;
  logic [31:0]            charge;
  logic                   transform_busy;

  logic                   result_valid;
  logic                   result_ready;
  logic [1:0]             result_dimension;
  logic [3:0][15:0]       result_weight;
  logic [3:0][3:0]        result_grid;
  logic [1:0]             result_collide;
  logic                   charge_valid;
  logic [1:0]             charge_index;
  logic [31:0]            charge_product;
  logic                   index_busy;

  logic                   group_valid;
  logic [1:0][15:0]       group_weight_x;
  logic [1:0][15:0]       group_weight_y;
  logic [1:0][31:0]       group_qz;
  logic                   operand_valid;
  logic                   product_valid;
  logic [LANES-1:0][2:0]  product_offset;
  logic [LANES-1:0]       lane_enable;
  logic [7:0][LANES-1:0]  bank_select;
  logic                   wrap_busy;

  logic [LANES-1:0][31:0] lane_qz;
  logic [LANES-1:0][15:0] lane_wxy;
  logic [LANES-1:0][31:0] lane_value;

  // --------------------------------------------------------------------------
  // Clock gate and stall
  // --------------------------------------------------------------------------

  assign busy         = transform_busy | index_busy | wrap_busy;
  assign front_enable = rst | atom_valid | busy;

  csu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_front)
  );

  // Transform and index stop together while the index holds a result for a
  // full atom buffer.
  assign advance = ~result_valid | result_ready;

  // --------------------------------------------------------------------------
  // Transform and index
  // --------------------------------------------------------------------------

  csu_transform u_transform (
    .clk                (clk_front),
    .rst                (rst),
    .advance            (advance),
    .atom_valid         (atom_valid),
    .atom_ready         (atom_ready),
    .atom_data          (atom_data),
    .cfg_h00            (cfg_h00),
    .cfg_h01            (cfg_h01),
    .cfg_h02            (cfg_h02),
    .cfg_h11            (cfg_h11),
    .cfg_h12            (cfg_h12),
    .cfg_h22            (cfg_h22),
    .cfg_kx             (cfg_kx),
    .cfg_ky             (cfg_ky),
    .cfg_kz             (cfg_kz),
    .fraction_valid     (fraction_valid),
    .fraction_dimension (fraction_dimension),
    .fraction_size      (fraction_size),
    .fraction           (fraction),
    .charge             (charge),
    .busy               (transform_busy)
  );

  csu_index u_index (
    .clk                (clk_front),
    .rst                (rst),
    .scan_en            (scan_en),
    .advance            (advance),
    .fraction_valid     (fraction_valid),
    .fraction_dimension (fraction_dimension),
    .fraction_size      (fraction_size),
    .fraction           (fraction),
    .charge             (charge),
    .cfg_kx             (cfg_kx),
    .cfg_ky             (cfg_ky),
    .cfg_kz             (cfg_kz),
    .result_valid       (result_valid),
    .result_dimension   (result_dimension),
    .result_weight      (result_weight),
    .result_grid        (result_grid),
    .result_collide     (result_collide),
    .charge_valid       (charge_valid),
    .charge_index       (charge_index),
    .charge_product     (charge_product),
    .busy               (index_busy)
  );

  // --------------------------------------------------------------------------
  // Group schedule and weights
  // --------------------------------------------------------------------------

  csu_wrap #(
    .LANES (LANES)
  ) u_wrap (
    .clk              (clk_front),
    .rst              (rst),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_dimension (result_dimension),
    .result_weight    (result_weight),
    .result_grid      (result_grid),
    .result_collide   (result_collide),
    .charge_valid     (charge_valid),
    .charge_index     (charge_index),
    .charge_product   (charge_product),
    .group_valid      (group_valid),
    .group_weight_x   (group_weight_x),
    .group_weight_y   (group_weight_y),
    .group_qz         (group_qz),
    .operand_valid    (operand_valid),
    .product_valid    (product_valid),
    .product_offset   (product_offset),
    .lane_enable      (lane_enable),
    .bank_select      (bank_select),
    .bank_valid       (bank_valid),
    .bank_addr        (bank_addr),
    .bank_half        (bank_half),
    .conflict         (conflict),
    .busy             (wrap_busy)
  );

  csu_weights #(
    .LANES (LANES)
  ) u_weights (
    .clk            (clk_front),
    .group_valid    (group_valid),
    .group_weight_x (group_weight_x),
    .group_weight_y (group_weight_y),
    .group_qz       (group_qz),
    .operand_valid  (operand_valid),
    .product_valid  (product_valid),
    .product_offset (product_offset),
    .lane_qz        (lane_qz),
    .lane_wxy       (lane_wxy)
  );

  // --------------------------------------------------------------------------
  // Lanes and crossbar
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    csu_lane u_lane (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (lane_enable[lane]),
      .qz          (lane_qz[lane]),
      .wxy         (lane_wxy[lane]),
      .point_value (lane_value[lane])
    );
  end

  csu_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .bank_select (bank_select),
    .lane_value  (lane_value),
    .bank_value  (bank_value)
  );

endmodule
