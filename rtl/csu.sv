// ============================================================================
// csu.sv : charge spreader top level
// ============================================================================

module csu #(
  parameter int LANES = 4
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         clk_reg,
  input  logic         rst_n,
  input  logic         rst_reg_n,

  // Atom stream
  input  logic         atom_valid,
  input  logic [127:0] atom_data,
  input  logic         atom_last,
  output logic         atom_ready,

  // Mesh stream
  output logic         mesh_valid,
  output logic [255:0] mesh_data,
  output logic         mesh_last,
  input  logic         mesh_ready,

  // AXI4-Lite
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic             rst;
  logic             rst_reg;

  logic             apply_command;
  logic             flush_command;
  logic [4:0]       staged_kx;
  logic [4:0]       staged_ky;
  logic [3:0]       staged_kz;
  logic [31:0]      staged_h00;
  logic [31:0]      staged_h01;
  logic [31:0]      staged_h02;
  logic [31:0]      staged_h11;
  logic [31:0]      staged_h12;
  logic [31:0]      staged_h22;
  logic [2:0]       core_state;
  logic             core_pending;
  logic [31:0]      atom_count;
  logic [31:0]      conflict_count;
  logic [31:0]      timestep_count;

  logic [4:0]       cfg_kx;
  logic [4:0]       cfg_ky;
  logic [3:0]       cfg_kz;
  logic [31:0]      cfg_h00;
  logic [31:0]      cfg_h01;
  logic [31:0]      cfg_h02;
  logic [31:0]      cfg_h11;
  logic [31:0]      cfg_h12;
  logic [31:0]      cfg_h22;

  logic             atom_accepted;
  logic             accept_enable;
  logic             release_atom;
  logic             mark_last;
  logic             buffer_valid;
  logic [127:0]     buffer_data;
  logic             buffer_last;
  logic             buffer_empty;
  logic             buffer_holds_last;

  logic             front_valid;
  logic             front_ready;
  logic             front_busy;
  logic             conflict;
  logic [7:0]       bank_valid;
  logic [7:0][6:0]  bank_addr;
  logic [7:0]       bank_half;
  logic [7:0][31:0] bank_value;

  logic [7:0]       slice_busy;
  logic             read_valid;
  logic [6:0]       read_addr;
  logic             clear_valid;
  logic [6:0]       clear_addr;
  logic [7:0]       read_data_valid;
  logic [7:0][63:0] read_data;

  logic             start_clear;
  logic             start_readout;
  logic             readout_done;
  logic             mesh_last_accepted;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  csu_reset_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (rst)
  );

  csu_reset_sync u_register_reset_sync (
    .clk     (clk_reg),
    .reset_n (rst_reg_n),
    .reset   (rst_reg)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  csu_regs u_regs (
    .clk            (clk_reg),
    .rst            (rst_reg),
    .core_reset     (rst),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .apply_command  (apply_command),
    .flush_command  (flush_command),
    .staged_kx      (staged_kx),
    .staged_ky      (staged_ky),
    .staged_kz      (staged_kz),
    .staged_h00     (staged_h00),
    .staged_h01     (staged_h01),
    .staged_h02     (staged_h02),
    .staged_h11     (staged_h11),
    .staged_h12     (staged_h12),
    .staged_h22     (staged_h22),
    .core_state     (core_state),
    .core_pending   (core_pending),
    .atom_count     (atom_count),
    .conflict_count (conflict_count),
    .timestep_count (timestep_count)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  assign atom_accepted      = atom_valid & atom_ready;
  assign mesh_last_accepted = mesh_valid & mesh_ready & mesh_last;

  csu_ctrl u_ctrl (
    .clk                (clk),
    .rst                (rst),
    .apply_command      (apply_command),
    .flush_command      (flush_command),
    .staged_kx          (staged_kx),
    .staged_ky          (staged_ky),
    .staged_kz          (staged_kz),
    .staged_h00         (staged_h00),
    .staged_h01         (staged_h01),
    .staged_h02         (staged_h02),
    .staged_h11         (staged_h11),
    .staged_h12         (staged_h12),
    .staged_h22         (staged_h22),
    .accept_enable      (accept_enable),
    .release_atom       (release_atom),
    .mark_last          (mark_last),
    .buffer_valid       (buffer_valid),
    .buffer_last        (buffer_last),
    .buffer_empty       (buffer_empty),
    .buffer_holds_last  (buffer_holds_last),
    .atom_accepted      (atom_accepted),
    .front_ready        (front_ready),
    .front_busy         (front_busy),
    .conflict           (conflict),
    .slice_busy         (slice_busy),
    .start_clear        (start_clear),
    .start_readout      (start_readout),
    .readout_done       (readout_done),
    .mesh_last_accepted (mesh_last_accepted),
    .cfg_kx             (cfg_kx),
    .cfg_ky             (cfg_ky),
    .cfg_kz             (cfg_kz),
    .cfg_h00            (cfg_h00),
    .cfg_h01            (cfg_h01),
    .cfg_h02            (cfg_h02),
    .cfg_h11            (cfg_h11),
    .cfg_h12            (cfg_h12),
    .cfg_h22            (cfg_h22),
    .state              (core_state),
    .pending            (core_pending),
    .atom_count         (atom_count),
    .conflict_count     (conflict_count),
    .timestep_count     (timestep_count)
  );

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  csu_atom_skid u_atom_skid (
    .clk           (clk),
    .rst           (rst),
    .accept_enable (accept_enable),
    .in_valid      (atom_valid),
    .in_ready      (atom_ready),
    .in_data       (atom_data),
    .in_last       (atom_last),
    .out_valid     (buffer_valid),
    .out_ready     (release_atom & front_ready),
    .out_data      (buffer_data),
    .out_last      (buffer_last),
    .mark_last     (mark_last),
    .empty         (buffer_empty),
    .holds_last    (buffer_holds_last)
  );

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------

  assign front_valid = buffer_valid & release_atom;

  csu_front #(
    .LANES (LANES)
  ) u_front (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .atom_valid (front_valid),
    .atom_ready (front_ready),
    .atom_data  (buffer_data),
    .cfg_h00    (cfg_h00),
    .cfg_h01    (cfg_h01),
    .cfg_h02    (cfg_h02),
    .cfg_h11    (cfg_h11),
    .cfg_h12    (cfg_h12),
    .cfg_h22    (cfg_h22),
    .cfg_kx     (cfg_kx),
    .cfg_ky     (cfg_ky),
    .cfg_kz     (cfg_kz),
    .bank_valid (bank_valid),
    .bank_addr  (bank_addr),
    .bank_half  (bank_half),
    .bank_value (bank_value),
    .busy       (front_busy),
    .conflict   (conflict)
  );

  // --------------------------------------------------------------------------
  // Accumulate slices
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < 8; bank++) begin : u_slice
    csu_acc_slice u_acc_slice (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .update_valid    (bank_valid[bank]),
      .update_addr     (bank_addr[bank]),
      .update_half     (bank_half[bank]),
      .update_value    (bank_value[bank]),
      .read_valid      (read_valid),
      .read_addr       (read_addr),
      .read_data_valid (read_data_valid[bank]),
      .read_data       (read_data[bank]),
      .clear_valid     (clear_valid),
      .clear_addr      (clear_addr),
      .busy            (slice_busy[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Readout
  // --------------------------------------------------------------------------

  csu_readout u_readout (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start_clear     (start_clear),
    .start_readout   (start_readout),
    .cfg_kx          (cfg_kx),
    .cfg_ky          (cfg_ky),
    .cfg_kz          (cfg_kz),
    .done            (readout_done),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .clear_valid     (clear_valid),
    .clear_addr      (clear_addr),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .mesh_valid      (mesh_valid),
    .mesh_data       (mesh_data),
    .mesh_last       (mesh_last),
    .mesh_ready      (mesh_ready)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched at scan insertion, which rewires these outputs.
  assign scan_out = '0;

endmodule
