// ============================================================================
// csu_ctrl.sv : timestep sequence, configuration sets and counters
// ============================================================================

module csu_ctrl (
  input  logic        clk,
  input  logic        rst,

  // Register file
  input  logic        apply_command,
  input  logic        flush_command,
  input  logic [4:0]  staged_kx,
  input  logic [4:0]  staged_ky,
  input  logic [3:0]  staged_kz,
  input  logic [31:0] staged_h00,
  input  logic [31:0] staged_h01,
  input  logic [31:0] staged_h02,
  input  logic [31:0] staged_h11,
  input  logic [31:0] staged_h12,
  input  logic [31:0] staged_h22,

  // Input buffer
  output logic        accept_enable,
  output logic        release_atom,
  output logic        mark_last,
  input  logic        buffer_valid,
  input  logic        buffer_last,
  input  logic        buffer_empty,
  input  logic        buffer_holds_last,
  input  logic        atom_accepted,

  // Front end, slices and readout
  input  logic        front_ready,
  input  logic        front_busy,
  input  logic        conflict,
  input  logic [7:0]  slice_busy,
  output logic        start_clear,
  output logic        start_readout,
  input  logic        readout_done,
  input  logic        mesh_last_accepted,

  // Working set
  output logic [4:0]  cfg_kx,
  output logic [4:0]  cfg_ky,
  output logic [3:0]  cfg_kz,
  output logic [31:0] cfg_h00,
  output logic [31:0] cfg_h01,
  output logic [31:0] cfg_h02,
  output logic [31:0] cfg_h11,
  output logic [31:0] cfg_h12,
  output logic [31:0] cfg_h22,

  // Status and counters
  output logic [2:0]  state,
  output logic        pending,
  output logic [31:0] atom_count,
  output logic [31:0] conflict_count,
  output logic [31:0] timestep_count
);

  // STATE codes
  localparam logic [2:0] CLEAR      = 3'd0;
  localparam logic [2:0] IDLE       = 3'd1;
  localparam logic [2:0] ACCUMULATE = 3'd2;
  localparam logic [2:0] DRAIN      = 3'd3;
  localparam logic [2:0] READOUT    = 3'd4;

  logic [2:0]  state_next;
  logic        apply_previous;
  logic        flush_previous;
  logic        apply_seen;
  logic        flush_seen;
  logic        accumulating;
  logic        started;
  logic        started_now;
  logic        flush_waiting;
  logic        atom_taken;
  logic        timestep_end;
  logic        entering_accumulate;
  logic        load;
  logic        drain_idle;

  logic [4:0]  pending_kx;
  logic [4:0]  pending_ky;
  logic [3:0]  pending_kz;
  logic [31:0] pending_h00;
  logic [31:0] pending_h01;
  logic [31:0] pending_h02;
  logic [31:0] pending_h11;
  logic [31:0] pending_h12;
  logic [31:0] pending_h22;

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  // A command lasts one clk_reg cycle, two clk cycles, so only its rising
  // edge counts.
  always_ff @(posedge clk) begin
    apply_previous <= apply_command;
    flush_previous <= flush_command;
  end

  assign apply_seen = apply_command & ~apply_previous;
  assign flush_seen = flush_command & ~flush_previous;

  // --------------------------------------------------------------------------
  // Atom flow
  // --------------------------------------------------------------------------

  assign accumulating  = state == ACCUMULATE;
  assign accept_enable = (state != CLEAR) & (state != IDLE);
  assign release_atom  = accumulating;
  assign atom_taken    = buffer_valid & release_atom & front_ready;

  // Buffered atoms were all accepted in this timestep unless one of them is
  // marked last, and in that case the timestep has started anyway.
  assign started_now = started | ~buffer_empty;

  // FLUSH is ignored when the buffer already holds the last atom of the
  // timestep, because the atoms behind it belong to the next one.
  assign mark_last = flush_seen & accumulating & ~buffer_holds_last;

  // With nothing to mark, the buffer was empty at the FLUSH edge and the
  // timestep ends one cycle later. Atoms taken meanwhile wait in the buffer.
  assign timestep_end = accumulating & ((atom_taken & buffer_last) | (flush_waiting & buffer_empty));

  // Timestep flags
  always_ff @(posedge clk) begin
    if (rst) begin
      started       <= 1'b0;
      flush_waiting <= 1'b0;
    end
    else begin
      started       <= accumulating & started_now;
      flush_waiting <= mark_last;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  assign entering_accumulate = ((state == IDLE) & pending) | ((state == READOUT) & readout_done);

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      CLEAR: begin
        if (readout_done) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (pending) begin
          state_next = ACCUMULATE;
        end
      end
      ACCUMULATE: begin
        if (timestep_end) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_idle) begin
          state_next = READOUT;
        end
      end
      READOUT: begin
        if (readout_done) begin
          state_next = ACCUMULATE;
        end
      end
      default: begin
        state_next = CLEAR;
      end
    endcase
  end

  // The clear starts in the first cycle after reset. The idle flag is only
  // collected inside DRAIN, so it first covers the cycle after the last atom
  // was taken, when the front end reports it busy.
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= CLEAR;
      start_clear   <= 1'b1;
      start_readout <= 1'b0;
      drain_idle    <= 1'b0;
    end
    else begin
      state         <= state_next;
      start_clear   <= 1'b0;
      start_readout <= (state == DRAIN) & drain_idle;
      drain_idle    <= (state == DRAIN) & ~front_busy & ~(|slice_busy);
    end
  end

  // --------------------------------------------------------------------------
  // Pending set
  // --------------------------------------------------------------------------

  // A load while ACCUMULATE runs needs a timestep without accepted atoms,
  // which also means the front end is empty.
  assign load = pending & (entering_accumulate | (accumulating & ~started_now));

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end
    else if (apply_seen) begin
      pending <= 1'b1;
    end
    else if (load) begin
      pending <= 1'b0;
    end
  end

  // Copy of the staged set
  always_ff @(posedge clk) begin
    if (apply_seen) begin
      pending_kx  <= staged_kx;
      pending_ky  <= staged_ky;
      pending_kz  <= staged_kz;
      pending_h00 <= staged_h00;
      pending_h01 <= staged_h01;
      pending_h02 <= staged_h02;
      pending_h11 <= staged_h11;
      pending_h12 <= staged_h12;
      pending_h22 <= staged_h22;
    end
  end

  // --------------------------------------------------------------------------
  // Working set
  // --------------------------------------------------------------------------

  // The dimensions get a reset so that the readout and wrap counters start
  // from known values before the first APPLY.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_kx <= 5'd16;
      cfg_ky <= 5'd16;
      cfg_kz <= 4'd8;
    end
    else if (load) begin
      cfg_kx <= pending_kx;
      cfg_ky <= pending_ky;
      cfg_kz <= pending_kz;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cfg_h00 <= pending_h00;
      cfg_h01 <= pending_h01;
      cfg_h02 <= pending_h02;
      cfg_h11 <= pending_h11;
      cfg_h12 <= pending_h12;
      cfg_h22 <= pending_h22;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // The port handshakes only enable the counters, so the increment does not
  // sit on the input paths.
  always_ff @(posedge clk) begin
    if (rst) begin
      atom_count <= '0;
    end
    else if (atom_accepted) begin
      atom_count <= atom_count + 32'd1;
    end
  end

  // Conflict cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      conflict_count <= '0;
    end
    else if (conflict) begin
      conflict_count <= conflict_count + 32'd1;
    end
  end

  // Meshes sent
  always_ff @(posedge clk) begin
    if (rst) begin
      timestep_count <= '0;
    end
    else if (mesh_last_accepted) begin
      timestep_count <= timestep_count + 32'd1;
    end
  end

endmodule
