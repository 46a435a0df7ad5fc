// ============================================================================
// csu_atom_skid.sv : two-entry input buffer of the atom stream
// ============================================================================

module csu_atom_skid (
  input  logic         clk,
  input  logic         rst,
  input  logic         accept_enable,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,
  input  logic         mark_last,
  output logic         empty,
  output logic         holds_last
);

  logic         ready;
  logic         main_valid;
  logic [127:0] main_data;
  logic         main_last;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;

  logic         push;
  logic         pop;
  logic         main_load_input;
  logic         main_load_skid;
  logic         skid_load;
  logic         main_valid_next;
  logic         skid_valid_next;
  logic         main_last_next;
  logic         skid_last_next;

  // --------------------------------------------------------------------------
  // Handshakes
  // --------------------------------------------------------------------------

  assign in_ready = ready & ~rst;
  assign push     = in_valid & in_ready;
  assign pop      = main_valid & out_ready;

  // --------------------------------------------------------------------------
  // Entry moves
  // --------------------------------------------------------------------------

  // The skid entry is only written while the main entry stays, and ready is
  // low whenever both entries are full, so a push never meets a full buffer.
  assign main_load_input = push & (~main_valid | (pop & ~skid_valid));
  assign main_load_skid  = pop & skid_valid;
  assign skid_load       = push & main_valid & ~pop;

  assign main_valid_next = main_load_input | main_load_skid | (main_valid & ~pop);
  assign skid_valid_next = skid_load | (skid_valid & ~pop);

  // --------------------------------------------------------------------------
  // Last flags
  // --------------------------------------------------------------------------

  // A FLUSH marks whichever entry is youngest after this edge, including an
  // atom that enters at the same edge.
  always_comb begin
    main_last_next = main_last;
    skid_last_next = skid_last;
    if (main_load_skid) begin
      main_last_next = skid_last;
    end
    else if (main_load_input) begin
      main_last_next = in_last;
    end
    if (skid_load) begin
      skid_last_next = in_last;
    end
    if (skid_valid_next) begin
      skid_last_next = skid_last_next | mark_last;
    end
    else begin
      main_last_next = main_last_next | mark_last;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ready      <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      ready      <= accept_enable & ~(main_valid_next & skid_valid_next);
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    main_last <= main_last_next;
    skid_last <= skid_last_next;
  end

  always_ff @(posedge clk) begin
    if (main_load_skid) begin
      main_data <= skid_data;
    end
    else if (main_load_input) begin
      main_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign out_valid  = main_valid;
  assign out_data   = main_data;
  assign out_last   = main_last;
  assign empty      = ~main_valid & ~skid_valid;
  assign holds_last = (main_valid & main_last) | (skid_valid & skid_last);

endmodule
