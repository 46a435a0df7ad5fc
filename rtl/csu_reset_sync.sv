// ============================================================================
// csu_reset_sync.sv : two-flop reset synchronizer
// ============================================================================

module csu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // The raw pin is sampled as data, so neither flop has an asynchronous
  // reset and both keep a scan equivalent.
  always_ff @(posedge clk) begin
    first_stage  <= reset_n;
    second_stage <= first_stage;
  end

  assign reset = ~second_stage;

endmodule
