// ============================================================================
// csu_regs.sv : AXI4-Lite slave and staging registers
// ============================================================================

module csu_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_reset,

  // AXI4-Lite slave
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // Commands and staged set
  output logic        apply_command,
  output logic        flush_command,
  output logic [4:0]  staged_kx,
  output logic [4:0]  staged_ky,
  output logic [3:0]  staged_kz,
  output logic [31:0] staged_h00,
  output logic [31:0] staged_h01,
  output logic [31:0] staged_h02,
  output logic [31:0] staged_h11,
  output logic [31:0] staged_h12,
  output logic [31:0] staged_h22,

  // Core status and counters
  input  logic [2:0]  core_state,
  input  logic        core_pending,
  input  logic [31:0] atom_count,
  input  logic [31:0] conflict_count,
  input  logic [31:0] timestep_count
);

  // Responses
  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Word offsets
  localparam logic [9:0] CTRL      = 10'h000;
  localparam logic [9:0] STATUS    = 10'h001;
  localparam logic [9:0] GRID      = 10'h002;
  localparam logic [9:0] H00       = 10'h004;
  localparam logic [9:0] H01       = 10'h005;
  localparam logic [9:0] H02       = 10'h006;
  localparam logic [9:0] H11       = 10'h007;
  localparam logic [9:0] H12       = 10'h008;
  localparam logic [9:0] H22       = 10'h009;
  localparam logic [9:0] ATOMS     = 10'h00C;
  localparam logic [9:0] CONFLICTS = 10'h00D;
  localparam logic [9:0] TIMESTEPS = 10'h00E;

  localparam logic [31:0] UNIT_COEFFICIENT = 32'h4000_0000;

  logic        core_reset_seen;
  logic        error;

  logic        awready;
  logic        wready;
  logic        bvalid;
  logic        arready;
  logic        rvalid;

  logic        aw_handshake;
  logic        w_handshake;
  logic        b_handshake;
  logic        ar_handshake;
  logic        r_handshake;

  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_go;
  logic [31:0] write_mask;
  logic [31:0] grid_value;
  logic [31:0] grid_merged;
  logic        kx_in_range;
  logic        ky_in_range;
  logic        kz_in_range;
  logic        grid_in_range;
  logic        write_coefficient;
  logic        write_plain;
  logic        write_accepted;
  logic        write_error;
  logic        error_clear;

  logic [9:0]  read_index;
  logic [2:0]  read_state;
  logic        read_pending;
  logic [31:0] read_atoms;
  logic [31:0] read_conflicts;
  logic [31:0] read_timesteps;
  logic        read_go;
  logic [31:0] read_value;
  logic        read_error;

  // --------------------------------------------------------------------------
  // Port gating
  // --------------------------------------------------------------------------

  // A core reset also closes the address and data channels, because a
  // command or counter read accepted then would reach logic in reset. The
  // core reset is registered on clk_reg first, since it can change at a clk
  // edge in the middle of a clk_reg cycle and the output budget is half of it.
  always_ff @(posedge clk) begin
    core_reset_seen <= core_reset;
  end

  assign s_axil_awready = awready & ~rst & ~core_reset_seen;
  assign s_axil_wready  = wready & ~rst & ~core_reset_seen;
  assign s_axil_arready = arready & ~rst & ~core_reset_seen;
  assign s_axil_bvalid  = bvalid & ~rst;
  assign s_axil_rvalid  = rvalid & ~rst;

  assign aw_handshake = s_axil_awvalid & s_axil_awready;
  assign w_handshake  = s_axil_wvalid & s_axil_wready;
  assign b_handshake  = s_axil_bvalid & s_axil_bready;
  assign ar_handshake = s_axil_arvalid & s_axil_arready;
  assign r_handshake  = s_axil_rvalid & s_axil_rready;

  // --------------------------------------------------------------------------
  // Write channels
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (aw_handshake) begin
      write_index <= s_axil_awaddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (w_handshake) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // The write takes effect one edge after both channels are in, at the edge
  // at which BVALID rises. It waits while the core is in reset, since a
  // command issued then would be lost; the ready gate above closes only at
  // the next clk_reg edge, so one write can slip in.
  assign write_go = ~awready & ~wready & ~bvalid & ~core_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      awready <= 1'b1;
      wready  <= 1'b1;
      bvalid  <= 1'b0;
    end
    else begin
      if (aw_handshake) begin
        awready <= 1'b0;
      end
      else if (b_handshake) begin
        awready <= 1'b1;
      end
      if (w_handshake) begin
        wready <= 1'b0;
      end
      else if (b_handshake) begin
        wready <= 1'b1;
      end
      if (write_go) begin
        bvalid <= 1'b1;
      end
      else if (b_handshake) begin
        bvalid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  assign grid_value    = {12'd0, staged_kz, 3'd0, staged_ky, 3'd0, staged_kx};
  assign grid_merged   = (grid_value & ~write_mask) | (write_data & write_mask);
  assign kx_in_range   = (grid_merged[4:0] >= 5'd8) & (grid_merged[4:0] <= 5'd16);
  assign ky_in_range   = (grid_merged[12:8] >= 5'd8) & (grid_merged[12:8] <= 5'd16);
  assign kz_in_range   = (grid_merged[19:16] >= 4'd4) & (grid_merged[19:16] <= 4'd8);
  assign grid_in_range = kx_in_range & ky_in_range & kz_in_range;

  assign write_coefficient = (write_index >= H00) & (write_index <= H22);
  assign write_plain       = (write_index == CTRL) | (write_index == STATUS) | write_coefficient;
  assign write_accepted    = write_plain | ((write_index == GRID) & grid_in_range);
  assign write_error       = ~write_accepted;
  assign error_clear       = (write_index == STATUS) & write_strobe[1] & write_data[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_bresp <= OKAY;
    end
    else if (write_go) begin
      s_axil_bresp <= write_error ? SLVERR : OKAY;
    end
  end

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_command <= 1'b0;
      flush_command <= 1'b0;
    end
    else begin
      apply_command <= write_go & (write_index == CTRL) & write_strobe[0] & write_data[0];
      flush_command <= write_go & (write_index == CTRL) & write_strobe[0] & write_data[1];
    end
  end

  // --------------------------------------------------------------------------
  // Staging registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_kx <= 5'd16;
      staged_ky <= 5'd16;
      staged_kz <= 4'd8;
    end
    else if (write_go & (write_index == GRID) & grid_in_range) begin
      staged_kx <= grid_merged[4:0];
      staged_ky <= grid_merged[12:8];
      staged_kz <= grid_merged[19:16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_h00 <= UNIT_COEFFICIENT;
      staged_h01 <= '0;
      staged_h02 <= '0;
      staged_h11 <= UNIT_COEFFICIENT;
      staged_h12 <= '0;
      staged_h22 <= UNIT_COEFFICIENT;
    end
    else if (write_go) begin
      if (write_index == H00) begin
        staged_h00 <= (staged_h00 & ~write_mask) | (write_data & write_mask);
      end
      if (write_index == H01) begin
        staged_h01 <= (staged_h01 & ~write_mask) | (write_data & write_mask);
      end
      if (write_index == H02) begin
        staged_h02 <= (staged_h02 & ~write_mask) | (write_data & write_mask);
      end
      if (write_index == H11) begin
        staged_h11 <= (staged_h11 & ~write_mask) | (write_data & write_mask);
      end
      if (write_index == H12) begin
        staged_h12 <= (staged_h12 & ~write_mask) | (write_data & write_mask);
      end
      if (write_index == H22) begin
        staged_h22 <= (staged_h22 & ~write_mask) | (write_data & write_mask);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read channels
  // --------------------------------------------------------------------------

  // Core fields are captured at the edge that accepts the read address, and
  // the response is formed from the capture one edge later.
  always_ff @(posedge clk) begin
    if (ar_handshake) begin
      read_index     <= s_axil_araddr[11:2];
      read_state     <= core_state;
      read_pending   <= core_pending;
      read_atoms     <= atom_count;
      read_conflicts <= conflict_count;
      read_timesteps <= timestep_count;
    end
  end

  assign read_go = ~arready & ~rvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      arready <= 1'b1;
      rvalid  <= 1'b0;
    end
    else begin
      if (ar_handshake) begin
        arready <= 1'b0;
      end
      else if (r_handshake) begin
        arready <= 1'b1;
      end
      if (read_go) begin
        rvalid <= 1'b1;
      end
      else if (r_handshake) begin
        rvalid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read decode
  // --------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (read_index)
      CTRL:      read_value = '0;
      STATUS:    read_value = {23'd0, error, 3'd0, read_pending, 1'b0, read_state};
      GRID:      read_value = grid_value;
      H00:       read_value = staged_h00;
      H01:       read_value = staged_h01;
      H02:       read_value = staged_h02;
      H11:       read_value = staged_h11;
      H12:       read_value = staged_h12;
      H22:       read_value = staged_h22;
      ATOMS:     read_value = read_atoms;
      CONFLICTS: read_value = read_conflicts;
      TIMESTEPS: read_value = read_timesteps;
      default:   read_error = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      s_axil_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_rresp <= OKAY;
    end
    else if (read_go) begin
      s_axil_rresp <= read_error ? SLVERR : OKAY;
    end
  end

  // --------------------------------------------------------------------------
  // Error flag
  // --------------------------------------------------------------------------

  // A new error on either channel wins over a clear on the same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      error <= 1'b0;
    end
    else if ((write_go & write_error) | (read_go & read_error)) begin
      error <= 1'b1;
    end
    else if (write_go & error_clear) begin
      error <= 1'b0;
    end
  end

endmodule
