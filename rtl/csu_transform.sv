// ============================================================================
// csu_transform.sv : fractional box coordinates of one atom
// ============================================================================

module csu_transform (
  input  logic         clk,
  input  logic         rst,
  input  logic         advance,

  input  logic         atom_valid,
  output logic         atom_ready,
  input  logic [127:0] atom_data,

  input  logic [31:0]  cfg_h00,
  input  logic [31:0]  cfg_h01,
  input  logic [31:0]  cfg_h02,
  input  logic [31:0]  cfg_h11,
  input  logic [31:0]  cfg_h12,
  input  logic [31:0]  cfg_h22,

  output logic         fraction_valid,
  output logic [1:0]   fraction_dimension,
  output logic [31:0]  fraction,
  output logic [31:0]  charge,
  output logic         busy
);

  localparam logic [1:0] DIMENSION_X = 2'd0;
  localparam logic [1:0] DIMENSION_Y = 2'd1;
  localparam logic [1:0] DIMENSION_Z = 2'd2;
  localparam logic [2:0] LAST_STEP   = 3'd5;

  logic               atom_loaded;
  logic               atom_taken;
  logic [2:0]         step;
  logic [31:0]        atom_x;
  logic [31:0]        atom_y;
  logic [31:0]        atom_z;
  logic [31:0]        atom_charge;

  logic [31:0]        step_coefficient;
  logic [31:0]        step_position;
  logic               step_first;
  logic               step_last;
  logic [1:0]         step_dimension;

  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic [1:0]         operand_dimension;
  logic [31:0]        operand_coefficient;
  logic [31:0]        operand_position;

  logic [31:0]        low_low;
  logic signed [32:0] high_low;
  logic signed [32:0] low_high;
  logic signed [31:0] high_high;

  logic               piece_valid;
  logic               piece_first;
  logic               piece_last;
  logic [1:0]         piece_dimension;
  logic [31:0]        piece_low_low;
  logic [31:0]        piece_high_low;
  logic [31:0]        piece_low_high;
  logic [17:0]        piece_high_high;

  logic [33:0]        product_upper;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [1:0]         product_dimension;
  logic [49:0]        product;

  logic               sum_done;
  logic [1:0]         sum_dimension;
  logic [49:0]        sum;

  // --------------------------------------------------------------------------
  // Atom register and step sequence
  // --------------------------------------------------------------------------

  assign atom_ready = advance & ~rst & (~atom_loaded | (step == LAST_STEP));
  assign atom_taken = atom_valid & atom_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      atom_loaded <= 1'b0;
      step        <= 3'd0;
    end else if (advance) begin
      if (~atom_loaded | (step == LAST_STEP)) begin
        atom_loaded <= atom_taken;
        step        <= 3'd0;
      end else begin
        step <= step + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (atom_taken) begin
      atom_x      <= atom_data[31:0];
      atom_y      <= atom_data[63:32];
      atom_z      <= atom_data[95:64];
      atom_charge <= atom_data[127:96];
    end
  end

  assign charge = atom_charge;

  // The z sum comes first, so that the index unit can take the charge
  // with it before the next atom overwrites the atom register.
  always_comb begin
    case (step)
      3'd0: begin
        step_coefficient = cfg_h22;
        step_position    = atom_z;
        step_first       = 1'b1;
        step_last        = 1'b1;
        step_dimension   = DIMENSION_Z;
      end
      3'd1: begin
        step_coefficient = cfg_h11;
        step_position    = atom_y;
        step_first       = 1'b1;
        step_last        = 1'b0;
        step_dimension   = DIMENSION_Y;
      end
      3'd2: begin
        step_coefficient = cfg_h12;
        step_position    = atom_z;
        step_first       = 1'b0;
        step_last        = 1'b1;
        step_dimension   = DIMENSION_Y;
      end
      3'd3: begin
        step_coefficient = cfg_h00;
        step_position    = atom_x;
        step_first       = 1'b1;
        step_last        = 1'b0;
        step_dimension   = DIMENSION_X;
      end
      3'd4: begin
        step_coefficient = cfg_h01;
        step_position    = atom_y;
        step_first       = 1'b0;
        step_last        = 1'b0;
        step_dimension   = DIMENSION_X;
      end
      default: begin
        step_coefficient = cfg_h02;
        step_position    = atom_z;
        step_first       = 1'b0;
        step_last        = 1'b1;
        step_dimension   = DIMENSION_X;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Operand register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else if (advance) begin
      operand_valid <= atom_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & atom_loaded) begin
      operand_first       <= step_first;
      operand_last        <= step_last;
      operand_dimension   <= step_dimension;
      operand_coefficient <= step_coefficient;
      operand_position    <= step_position;
    end
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // Only bits 49:0 of the product are kept, so the high by high piece
  // contributes just its low 18 bits.
  assign low_low   = operand_coefficient[15:0] * operand_position[15:0];
  assign high_low  = $signed(operand_coefficient[31:16]) * $signed({1'b0, operand_position[15:0]});
  assign low_high  = $signed({1'b0, operand_coefficient[15:0]}) * $signed(operand_position[31:16]);
  assign high_high = $signed(operand_coefficient[31:16]) * $signed(operand_position[31:16]);

  always_ff @(posedge clk) begin
    if (rst) begin
      piece_valid <= 1'b0;
    end else if (advance) begin
      piece_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & operand_valid) begin
      piece_first     <= operand_first;
      piece_last      <= operand_last;
      piece_dimension <= operand_dimension;
      piece_low_low   <= low_low;
      piece_high_low  <= high_low[31:0];
      piece_low_high  <= low_high[31:0];
      piece_high_high <= high_high[17:0];
    end
  end

  // --------------------------------------------------------------------------
  // Product modulo 2^50
  // --------------------------------------------------------------------------

  assign product_upper = {18'd0, piece_low_low[31:16]}
                       + {{2{piece_high_low[31]}}, piece_high_low}
                       + {{2{piece_low_high[31]}}, piece_low_high}
                       + {piece_high_high, 16'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= piece_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & piece_valid) begin
      product_first     <= piece_first;
      product_last      <= piece_last;
      product_dimension <= piece_dimension;
      product           <= {product_upper, piece_low_low[15:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Sum and fraction
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_done <= 1'b0;
    end else if (advance) begin
      sum_done <= product_valid & product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & product_valid) begin
      sum_dimension <= product_dimension;
      if (product_first) begin
        sum <= product;
      end else begin
        sum <= sum + product;
      end
    end
  end

  assign fraction_valid     = sum_done;
  assign fraction_dimension = sum_dimension;
  assign fraction           = sum[49:18];

  assign busy = atom_loaded | operand_valid | piece_valid | product_valid | sum_done;

endmodule
