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
  input  logic [4:0]   cfg_kx,
  input  logic [4:0]   cfg_ky,
  input  logic [3:0]   cfg_kz,

  output logic         fraction_valid,
  output logic [1:0]   fraction_dimension,
  output logic [4:0]   fraction_size,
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
  logic [15:0]        operand_low_correction;
  logic [2:0][7:0]    operand_high_correction;
  logic [1:0]         operand_top_correction;

  logic [3:0][23:0]   low_next;
  logic [2:0][23:0]   high_next;
  logic [9:0]         high_3_next;

  logic               piece_valid;
  logic               piece_first;
  logic               piece_last;
  logic [1:0]         piece_dimension;
  logic [3:0][23:0]   piece_low;
  logic [1:0][23:0]   piece_high;
  logic [17:0]        piece_high_2;
  logic [9:0]         piece_high_3;

  logic [49:0]        partial_low_next;
  logic [33:0]        partial_high_next;
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic [1:0]         partial_dimension;
  logic [49:0]        partial_low;
  logic [33:0]        partial_high;

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [1:0]         product_dimension;
  logic [49:0]        product;

  logic [49:0]        sum_base;
  logic               sum_done;
  logic [1:0]         sum_dimension;
  logic [4:0]         sum_size;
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

  // The z sum comes first, so that the index unit can queue the charge
  // with it. The z fraction reaches the index unit at the same edge at
  // which the next atom may load the atom register, and the queue takes
  // the old charge at that edge. A longer path from here to the index unit
  // needs a charge register of its own.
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

  // The sign corrections of the pieces are formed here, which keeps the
  // fanout of the sign bits out of the multiplier stage.
  always_ff @(posedge clk) begin
    if (advance & atom_loaded) begin
      operand_low_correction <= step_position[31] ? step_coefficient[15:0] : 16'd0;
      operand_top_correction <= step_position[31] ? step_coefficient[17:16] : 2'd0;
      for (int part = 0; part < 3; part++) begin
        operand_high_correction[part] <= step_coefficient[31] ? step_position[8 * part +: 8] : 8'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // The coefficient splits into a signed high and an unsigned low half, the
  // position into four bytes with a signed top byte. Every piece is a 16 by
  // 8 product, which fits one stage at the slow corner. Signed operands are
  // multiplied as unsigned and corrected by their sign bit, modulo 2^24.
  for (genvar part = 0; part < 4; part++) begin : g_low_piece
    if (part == 3) begin : g_signed_byte
      assign low_next[part] = operand_coefficient[15:0] * operand_position[31:24] - {operand_low_correction, 8'd0};
    end else begin : g_unsigned_byte
      assign low_next[part] = operand_coefficient[15:0] * operand_position[8 * part +: 8];
    end
  end

  for (genvar part = 0; part < 3; part++) begin : g_high_piece
    assign high_next[part] = operand_coefficient[31:16] * operand_position[8 * part +: 8] - {operand_high_correction[part], 16'd0};
  end

  // Only bits 49:0 of a product are kept, so the two top high pieces are
  // cut to the bits below 2^50. The top piece is the product of two signed
  // values, and its second correction lies above bit 9.
  assign high_3_next = operand_coefficient[25:16] * operand_position[31:24] - {operand_top_correction, 8'd0};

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
      piece_low       <= low_next;
      piece_high      <= high_next[1:0];
      piece_high_2    <= high_next[2][17:0];
      piece_high_3    <= high_3_next;
    end
  end

  // --------------------------------------------------------------------------
  // Partial sums
  // --------------------------------------------------------------------------

  // Signed pieces are extended by inverting their top bit and adding the
  // matching negative constant, which keeps replicated sign bits out of the
  // adder trees.
  assign partial_low_next  = {26'd0, piece_low[0]}
                           + {18'd0, piece_low[1], 8'd0}
                           + {10'd0, piece_low[2], 16'd0}
                           + {2'd0, ~piece_low[3][23], piece_low[3][22:0], 24'd0}
                           + 50'h3_8000_0000_0000;
  assign partial_high_next = {10'd0, ~piece_high[0][23], piece_high[0][22:0]}
                           + {2'd0, ~piece_high[1][23], piece_high[1][22:0], 8'd0}
                           + {piece_high_2, 16'd0}
                           + {piece_high_3, 24'd0}
                           + 34'h3_7F80_0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else if (advance) begin
      partial_valid <= piece_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & piece_valid) begin
      partial_first     <= piece_first;
      partial_last      <= piece_last;
      partial_dimension <= piece_dimension;
      partial_low       <= partial_low_next;
      partial_high      <= partial_high_next;
    end
  end

  // --------------------------------------------------------------------------
  // Product modulo 2^50
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & partial_valid) begin
      product_first     <= partial_first;
      product_last      <= partial_last;
      product_dimension <= partial_dimension;
      product           <= partial_low + {partial_high, 16'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Sum and fraction
  // --------------------------------------------------------------------------

  assign sum_base = product_first ? 50'd0 : sum;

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
      sum           <= sum_base + product;
      case (product_dimension)
        DIMENSION_X: sum_size <= cfg_kx;
        DIMENSION_Y: sum_size <= cfg_ky;
        default:     sum_size <= {1'b0, cfg_kz};
      endcase
    end
  end

  assign fraction_valid     = sum_done;
  assign fraction_dimension = sum_dimension;
  assign fraction_size      = sum_size;
  assign fraction           = sum[49:18];

  assign busy = atom_loaded | operand_valid | piece_valid | partial_valid | product_valid | sum_done;

endmodule
