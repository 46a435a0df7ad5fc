// ============================================================================
// csu_crossbar.sv : one-hot select of lane values to banks
// ============================================================================

module csu_crossbar #(
  parameter int LANES = 8
) (
  input  logic [7:0][LANES-1:0]  bank_select,
  input  logic [LANES-1:0][31:0] lane_value,
  output logic [7:0][31:0]       bank_value
);

  function automatic logic [31:0] select_value(input logic [LANES-1:0] select, input logic [LANES-1:0][31:0] value);
    logic [31:0] selected;
    selected = 32'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected = selected | ({32{select[lane]}} & value[lane]);
    end
    return selected;
  endfunction

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign bank_value[bank] = select_value(bank_select[bank], lane_value);
  end

endmodule
