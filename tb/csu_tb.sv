// ============================================================================
// csu_tb.sv : self-checking top-level testbench of csu
// ============================================================================

module csu_tb;

  import csu_tb_reference::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // The top is built with its default LANES = 4. Conflict counts and the
  // atom period assume it, because the bench may not override parameters.
  localparam int LANES           = 4;
  localparam int ATOM_PERIOD     = (LANES == 4) ? 16 : 8;

  localparam int MAX_ATOMS       = 8192;
  localparam int MAX_TIMESTEPS   = 512;
  localparam int MAX_WORDS       = 65536;
  localparam int CLEAR_LIMIT     = 130;

  // ACCUMULATE is taken to have resumed SETTLE_CYCLES after mesh_last or
  // after CLEAR. A FLUSH or APPLY closer than that to a start with atoms
  // waiting fails as a bench error, since its outcome would depend on
  // timing that the ports do not show.
  localparam int SETTLE_CYCLES   = 24;
  localparam int WATCHDOG_CYCLES = 250000;
  localparam int PRINT_LIMIT     = 200;

  localparam logic [11:0] ADDR_CTRL      = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_GRID      = 12'h008;
  localparam logic [11:0] ADDR_H00       = 12'h010;
  localparam logic [11:0] ADDR_H01       = 12'h014;
  localparam logic [11:0] ADDR_H02       = 12'h018;
  localparam logic [11:0] ADDR_H11       = 12'h01C;
  localparam logic [11:0] ADDR_H12       = 12'h020;
  localparam logic [11:0] ADDR_H22       = 12'h024;
  localparam logic [11:0] ADDR_ATOMS     = 12'h030;
  localparam logic [11:0] ADDR_CONFLICTS = 12'h034;
  localparam logic [11:0] ADDR_TIMESTEPS = 12'h038;

  localparam int STATE_CLEAR      = 0;
  localparam int STATE_IDLE       = 1;
  localparam int STATE_ACCUMULATE = 2;
  localparam int STATE_DRAIN      = 3;
  localparam int STATE_READOUT    = 4;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int READY_STEADY = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  localparam int FLUSH_AUTOMATIC = 0;
  localparam int FLUSH_IGNORED   = 1;
  localparam int FLUSH_ACTS      = 2;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk            = 1'b0;
  logic         clk_reg        = 1'b0;
  logic         rst_n          = 1'b0;
  logic         rst_reg_n      = 1'b0;

  logic         atom_valid     = 1'b0;
  logic [127:0] atom_data      = '0;
  logic         atom_last      = 1'b0;
  logic         atom_ready;

  logic         mesh_valid;
  logic [255:0] mesh_data;
  logic         mesh_last;
  logic         mesh_ready     = 1'b0;

  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;

  csu dut (
    .clk            (clk),
    .clk_reg        (clk_reg),
    .rst_n          (rst_n),
    .rst_reg_n      (rst_reg_n),
    .atom_valid     (atom_valid),
    .atom_data      (atom_data),
    .atom_last      (atom_last),
    .atom_ready     (atom_ready),
    .mesh_valid     (mesh_valid),
    .mesh_data      (mesh_data),
    .mesh_last      (mesh_last),
    .mesh_ready     (mesh_ready),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  string  test_name      = "workload";
  int     failures       = 0;
  int     period_ps      = 889;
  longint cycle          = 0;
  bit     register_edge  = 1'b0;

  function automatic void fail(string message);
    failures++;
    if (failures <= PRINT_LIMIT)
      $display("BENCH FAIL [%s] %0.3f ns, clk edge %0d: %s", test_name, $realtime, cycle, message);
    else if (failures == PRINT_LIMIT + 1)
      $display("BENCH FAIL [%s] more failures follow and are only counted", test_name);
  endfunction

  function automatic void note(string message);
    $display("csu_tb [%s] %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  // ==========================================================================
  // Clocks and edge samples
  // ==========================================================================

  // Every port is copied just before each rising edge of clk, so the
  // monitor judges each edge on settled values whatever the event order.
  logic         edge_rst_n          = 1'b1;
  logic         edge_rst_reg_n      = 1'b1;
  logic         edge_atom_valid     = 1'b0;
  logic         edge_atom_ready     = 1'b0;
  logic         edge_atom_last      = 1'b0;
  logic [127:0] edge_atom_data      = '0;
  logic         edge_mesh_valid     = 1'b0;
  logic         edge_mesh_ready     = 1'b0;
  logic         edge_mesh_last      = 1'b0;
  logic [255:0] edge_mesh_data      = '0;
  logic         edge_bvalid_core    = 1'b0;
  logic [1:0]   edge_bresp_core     = 2'b00;

  logic         edge_awvalid        = 1'b0;
  logic         edge_awready        = 1'b0;
  logic [11:0]  edge_awaddr         = '0;
  logic         edge_wvalid         = 1'b0;
  logic         edge_wready         = 1'b0;
  logic [31:0]  edge_wdata          = '0;
  logic [3:0]   edge_wstrb          = '0;
  logic         edge_bvalid         = 1'b0;
  logic         edge_bready         = 1'b0;
  logic [1:0]   edge_bresp          = 2'b00;
  logic         edge_arvalid        = 1'b0;
  logic         edge_arready        = 1'b0;
  logic [11:0]  edge_araddr         = '0;
  logic         edge_rvalid         = 1'b0;
  logic         edge_rready         = 1'b0;
  logic [31:0]  edge_rdata          = '0;
  logic [1:0]   edge_rresp          = 2'b00;

  function automatic void sample_ports(bit register_rise);
    edge_rst_n       = rst_n;
    edge_atom_valid  = atom_valid;
    edge_atom_ready  = atom_ready;
    edge_atom_last   = atom_last;
    edge_atom_data   = atom_data;
    edge_mesh_valid  = mesh_valid;
    edge_mesh_ready  = mesh_ready;
    edge_mesh_last   = mesh_last;
    edge_mesh_data   = mesh_data;
    edge_bvalid_core = s_axil_bvalid;
    edge_bresp_core  = s_axil_bresp;
    if (register_rise) begin
      edge_rst_reg_n = rst_reg_n;
      edge_awvalid   = s_axil_awvalid;
      edge_awready   = s_axil_awready;
      edge_awaddr    = s_axil_awaddr;
      edge_wvalid    = s_axil_wvalid;
      edge_wready    = s_axil_wready;
      edge_wdata     = s_axil_wdata;
      edge_wstrb     = s_axil_wstrb;
      edge_bvalid    = s_axil_bvalid;
      edge_bready    = s_axil_bready;
      edge_bresp     = s_axil_bresp;
      edge_arvalid   = s_axil_arvalid;
      edge_arready   = s_axil_arready;
      edge_araddr    = s_axil_araddr;
      edge_rvalid    = s_axil_rvalid;
      edge_rready    = s_axil_rready;
      edge_rdata     = s_axil_rdata;
      edge_rresp     = s_axil_rresp;
    end
  endfunction

  // clk_reg toggles on every rising edge of clk, so its rising edges
  // coincide with every second rising edge of clk.
  initial begin : clock_source
    real period_ns;
    int  high_ps;
    int  low_ps;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    low_ps    = period_ps - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0);
      register_edge = (clk_reg == 1'b0);
      sample_ports(register_edge);
      clk     = 1'b1;
      clk_reg = ~clk_reg;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Reference state
  // ==========================================================================

  // staging registers and STATUS.ERROR as the bench expects them
  config_set_t  staged                = reset_set();
  bit           model_error           = 1'b0;

  // the set that a timestep not yet locked will use
  config_set_t  applied               = reset_set();
  bit           applied_valid         = 1'b0;
  int           applies_seen          = 0;

  // counters since the core reset
  longint       model_atoms           = 0;
  longint       model_conflicts       = 0;
  longint       model_timesteps       = 0;

  // accepted atoms, in order
  logic [127:0] atom_words            [MAX_ATOMS];
  longint       atom_accept_cycle     [MAX_ATOMS];
  int           stored_atoms          = 0;

  // timesteps, in order
  int           timestep_total        = 0;
  int           collecting_timestep   = 0;
  int           readout_timestep      = 0;
  int           timestep_atoms        [MAX_TIMESTEPS];
  int           timestep_first_atom   [MAX_TIMESTEPS];
  bit           timestep_closed       [MAX_TIMESTEPS];
  bit           timestep_locked       [MAX_TIMESTEPS];
  config_set_t  timestep_config       [MAX_TIMESTEPS];
  int           timestep_conflicts    [MAX_TIMESTEPS];
  longint       timestep_first_cycle  [MAX_TIMESTEPS];
  longint       timestep_last_cycle   [MAX_TIMESTEPS];
  real          timestep_first_time   [MAX_TIMESTEPS];
  real          timestep_last_time    [MAX_TIMESTEPS];
  longint       timestep_beat_first   [MAX_TIMESTEPS];
  longint       timestep_beat_last    [MAX_TIMESTEPS];
  int           timestep_beats        [MAX_TIMESTEPS];

  // readout in progress
  config_set_t  readout_set;
  int           readout_beat          = 0;
  int           readout_beats         = 0;
  bit           readout_valid_seen    = 1'b0;
  bit           readout_steady        = 1'b0;
  logic [31:0]  reference_mesh        [16][16][8];
  logic [255:0] received_beats        [256];
  int           received_timestep     = -1;

  // timing of the core state as seen from the ports
  longint       accumulate_sure_from  = 0;
  longint       lock_ambiguous_until  = -1;
  longint       core_release_cycle    = 0;
  int           flush_override        = FLUSH_AUTOMATIC;
  longint       flush_seen_cycle      = -1;

  // totals of the run
  int           timesteps_seen        = 0;
  int           beats_checked         = 0;
  int           steady_meshes         = 0;
  int           atoms_taken           = 0;
  int           flushes_acted         = 0;
  int           flushes_ignored       = 0;
  int           reads_checked         = 0;
  int           writes_checked        = 0;
  int           same_edge_hits        = 0;

  // write in progress, from acceptance to response
  bit           write_address_done    = 1'b0;
  bit           write_data_done       = 1'b0;
  bit           write_owed            = 1'b0;
  bit           write_effective       = 1'b0;
  logic [11:0]  write_address         = '0;
  logic [31:0]  write_data            = '0;
  logic [3:0]   write_strobe          = '0;
  logic [1:0]   write_expected        = OKAY;
  bit           write_known           = 1'b1;
  longint       write_accept_cycle    = 0;
  longint       write_effect_cycle    = 0;
  bit           b_hold                = 1'b0;
  logic [1:0]   b_hold_resp           = 2'b00;

  // read in progress, from acceptance to response
  bit           read_owed             = 1'b0;
  logic [11:0]  read_address          = '0;
  logic [31:0]  read_expected         = '0;
  logic [31:0]  read_mask             = '0;
  logic [1:0]   read_expected_resp    = OKAY;
  bit           read_known            = 1'b1;
  longint       read_accept_cycle     = 0;
  bit           r_hold                = 1'b0;
  logic [31:0]  r_hold_data           = '0;
  logic [1:0]   r_hold_resp           = 2'b00;

  // resets
  bit           core_live             = 1'b0;
  bit           register_live         = 1'b0;
  int           core_low_edges        = 0;
  int           core_high_edges       = 0;
  bit           core_reset_acted      = 1'b0;
  bit           core_blocked          = 1'b0;
  bit           core_blocked_before   = 1'b0;
  int           core_register_edges   = 0;
  int           core_resets           = 0;
  int           register_low_edges    = 0;
  int           register_high_edges   = 0;
  bit           register_reset_acted  = 1'b0;
  bit           register_blocked      = 1'b0;
  int           register_resets       = 0;

  // streams
  bit           atom_taken            = 1'b0;
  bit           mesh_hold             = 1'b0;
  logic [255:0] hold_data             = '0;
  logic         hold_last             = 1'b0;
  bit           stray_valid           = 1'b0;

  // ==========================================================================
  // Reference arithmetic on the mesh
  // ==========================================================================

  function automatic void clear_reference_mesh();
    for (int x = 0; x < 16; x++)
      for (int y = 0; y < 16; y++)
        for (int z = 0; z < 8; z++)
          reference_mesh[x][y][z] = 32'h0;
  endfunction

  // Returns the atom's conflict cycles.
  function automatic int spread_atom(config_set_t set, logic [127:0] word);
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] q;
    logic [31:0] fraction_x;
    logic [31:0] fraction_y;
    logic [31:0] fraction_z;
    logic [63:0] weights_x;
    logic [63:0] weights_y;
    logic [63:0] weights_z;
    int          kx;
    int          ky;
    int          kz;
    int          mx;
    int          my;
    int          mz;
    int          gx;
    int          gy;
    int          gz;

    x  = word[31:0];
    y  = word[63:32];
    z  = word[95:64];
    q  = word[127:96];
    kx = int'(set.kx);
    ky = int'(set.ky);
    kz = int'(set.kz);

    fraction_x = fraction(set.h00, x, set.h01, y, set.h02, z);
    fraction_y = fraction(set.h11, y, set.h12, z, 32'h0, 32'h0);
    fraction_z = fraction(set.h22, z, 32'h0, 32'h0, 32'h0, 32'h0);

    mx = grid_index(fraction_x, kx);
    my = grid_index(fraction_y, ky);
    mz = grid_index(fraction_z, kz);
    weights_x = spline_weights(weight_fraction(fraction_x, kx));
    weights_y = spline_weights(weight_fraction(fraction_y, ky));
    weights_z = spline_weights(weight_fraction(fraction_z, kz));

    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        for (int k = 0; k < 4; k++) begin
          gx = stencil_index(mx, i, kx);
          gy = stencil_index(my, j, ky);
          gz = stencil_index(mz, k, kz);
          reference_mesh[gx][gy][gz] += point_value(q, int'(weights_x[16*i +: 16]),
                                                    int'(weights_y[16*j +: 16]),
                                                    int'(weights_z[16*k +: 16]));
        end

    return atom_conflicts(LANES, mx, my, mz, kx, ky, kz);
  endfunction

  function automatic logic [255:0] expected_beat(config_set_t set, int number);
    logic [255:0] beat;
    int           beats_y;
    int           beats_z;
    int           bx;
    int           by;
    int           bz;
    int           gx;
    int           gy;
    int           gz;

    beats_y = (int'(set.ky) + 1) / 2;
    beats_z = (int'(set.kz) + 1) / 2;
    bz = number % beats_z;
    by = (number / beats_z) % beats_y;
    bx = number / (beats_z * beats_y);

    for (int k = 0; k < 8; k++) begin
      gx = 2 * bx + (k & 1);
      gy = 2 * by + ((k >> 1) & 1);
      gz = 2 * bz + ((k >> 2) & 1);
      if (gx < int'(set.kx) && gy < int'(set.ky) && gz < int'(set.kz))
        beat[32*k +: 32] = reference_mesh[gx][gy][gz];
      else
        beat[32*k +: 32] = 32'h0;
    end
    return beat;
  endfunction

  // ==========================================================================
  // Timestep bookkeeping
  // ==========================================================================

  function automatic void open_timestep();
    int t;
    if (timestep_total >= MAX_TIMESTEPS) begin
      fail("bench: more timesteps than the bench can hold");
      return;
    end
    t = timestep_total;
    timestep_total++;
    timestep_atoms[t]       = 0;
    timestep_first_atom[t]  = stored_atoms;
    timestep_closed[t]      = 1'b0;
    timestep_locked[t]      = 1'b0;
    timestep_config[t]      = reset_set();
    timestep_conflicts[t]   = 0;
    timestep_first_cycle[t] = 0;
    timestep_last_cycle[t]  = 0;
    timestep_first_time[t]  = 0.0;
    timestep_last_time[t]   = 0.0;
    timestep_beat_first[t]  = 0;
    timestep_beat_last[t]   = 0;
    timestep_beats[t]       = 0;
    collecting_timestep = t;
  endfunction

  function automatic void lock_timestep(int t);
    if (!applied_valid)
      fail($sformatf("timestep %0d starts although no APPLY reached the core since its reset", t));
    timestep_config[t] = applied;
    timestep_locked[t] = 1'b1;
  endfunction

  function automatic void close_timestep(int t);
    timestep_closed[t] = 1'b1;
    open_timestep();
  endfunction

  function automatic void take_atom(logic [127:0] word, logic last);
    int t;
    t = collecting_timestep;
    if (!applied_valid)
      fail("atom accepted although no APPLY reached the core since its reset");
    if (stored_atoms >= MAX_ATOMS) begin
      fail("bench: more atoms than the bench can hold");
      return;
    end
    atom_words[stored_atoms]        = word;
    atom_accept_cycle[stored_atoms] = cycle;
    if (timestep_atoms[t] == 0) begin
      timestep_first_atom[t]  = stored_atoms;
      timestep_first_cycle[t] = cycle;
      timestep_first_time[t]  = $realtime;
    end
    timestep_atoms[t]++;
    timestep_last_cycle[t] = cycle;
    timestep_last_time[t]  = $realtime;
    stored_atoms++;
    model_atoms++;
    atoms_taken++;
    if (!timestep_locked[t] && readout_timestep == t)
      lock_timestep(t);
    if (last)
      close_timestep(t);
  endfunction

  function automatic void core_reset_effect();
    open_timestep();
    readout_timestep           = collecting_timestep;
    readout_beat         = 0;
    readout_valid_seen   = 1'b0;
    applied_valid        = 1'b0;
    model_atoms          = 0;
    model_conflicts      = 0;
    model_timesteps      = 0;
    lock_ambiguous_until = -1;
  endfunction

  function automatic void register_reset_effect();
    staged      = reset_set();
    model_error = 1'b0;
    write_address_done = 1'b0;
    write_data_done    = 1'b0;
    write_owed         = 1'b0;
    write_effective    = 1'b0;
    read_owed          = 1'b0;
    b_hold             = 1'b0;
    r_hold             = 1'b0;
  endfunction

  // ==========================================================================
  // Commands seen by the core
  // ==========================================================================

  function automatic void command_apply();
    if (cycle <= lock_ambiguous_until)
      fail("bench: APPLY reached the core while waiting atoms start a timestep, so its set is not determined");
    if (!applied_valid)
      accumulate_sure_from = ((cycle > core_release_cycle + CLEAR_LIMIT) ? cycle : core_release_cycle + CLEAR_LIMIT)
                           + SETTLE_CYCLES;
    applied       = staged;
    applied_valid = 1'b1;
    applies_seen++;
  endfunction

  function automatic void command_flush();
    int t;
    int verdict;
    t = collecting_timestep;
    if (flush_override != FLUSH_AUTOMATIC)
      verdict = flush_override;
    else if (!applied_valid)
      verdict = FLUSH_IGNORED;
    else if (readout_timestep != t)
      verdict = readout_valid_seen ? FLUSH_IGNORED : FLUSH_AUTOMATIC;
    else if (cycle >= accumulate_sure_from)
      verdict = FLUSH_ACTS;
    else
      verdict = FLUSH_AUTOMATIC;
    flush_override   = FLUSH_AUTOMATIC;
    flush_seen_cycle = cycle;

    case (verdict)
      FLUSH_IGNORED: flushes_ignored++;
      FLUSH_ACTS: begin
        if (!timestep_locked[t])
          lock_timestep(t);
        close_timestep(t);
        flushes_acted++;
      end
      default: fail("bench: FLUSH reached the core in a state that the bench cannot name");
    endcase
  endfunction

  // ==========================================================================
  // Register map prediction
  // ==========================================================================

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    return (old_value & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
  endfunction

  function automatic bit is_hole(logic [11:0] address);
    return address[11:2] == 10'h003 || address[11:2] == 10'h00A ||
           address[11:2] == 10'h00B || address[11:2] == 10'h00F;
  endfunction

  function automatic void effect_write();
    logic [31:0] merged;
    logic [4:0]  kx;
    logic [4:0]  ky;
    logic [3:0]  kz;

    write_expected     = OKAY;
    write_known        = 1'b1;
    write_effect_cycle = cycle;

    if (write_address >= 12'h040) begin
      write_expected = SLVERR;
      model_error    = 1'b1;
    end else if (is_hole(write_address)) begin
      write_known = 1'b0;
    end else begin
      case (write_address[11:2])
        ADDR_CTRL[11:2]: begin
          if (write_strobe[0] && write_data[0])
            command_apply();
          if (write_strobe[0] && write_data[1])
            command_flush();
        end
        ADDR_STATUS[11:2]: begin
          if (write_strobe[1] && write_data[8])
            model_error = 1'b0;
        end
        ADDR_GRID[11:2]: begin
          merged = merge(grid_word(staged), write_data, write_strobe);
          kx = merged[4:0];
          ky = merged[12:8];
          kz = merged[19:16];
          if (kx >= 8 && kx <= 16 && ky >= 8 && ky <= 16 && kz >= 4 && kz <= 8) begin
            staged.kx = kx;
            staged.ky = ky;
            staged.kz = kz;
          end else begin
            write_expected = SLVERR;
            model_error    = 1'b1;
          end
        end
        ADDR_H00[11:2]: staged.h00 = merge(staged.h00, write_data, write_strobe);
        ADDR_H01[11:2]: staged.h01 = merge(staged.h01, write_data, write_strobe);
        ADDR_H02[11:2]: staged.h02 = merge(staged.h02, write_data, write_strobe);
        ADDR_H11[11:2]: staged.h11 = merge(staged.h11, write_data, write_strobe);
        ADDR_H12[11:2]: staged.h12 = merge(staged.h12, write_data, write_strobe);
        ADDR_H22[11:2]: staged.h22 = merge(staged.h22, write_data, write_strobe);
        default: begin
          write_expected = SLVERR;
          model_error    = 1'b1;
        end
      endcase
    end

    if (write_known && edge_bresp_core !== write_expected)
      fail($sformatf("write of %08h to %03h: BRESP %0d, expected %0d",
                     write_data, write_address, edge_bresp_core, write_expected));
  endfunction

  function automatic void predict_read(logic [11:0] address);
    read_address       = address;
    read_expected      = 32'h0;
    read_mask          = 32'hFFFF_FFFF;
    read_expected_resp = OKAY;
    read_known         = 1'b1;
    read_accept_cycle  = cycle;

    if (address >= 12'h040) begin
      read_expected_resp = SLVERR;
    end else if (is_hole(address)) begin
      read_mask  = 32'h0;
      read_known = 1'b0;
    end else begin
      case (address[11:2])
        ADDR_CTRL[11:2]:   read_expected = 32'h0;
        ADDR_STATUS[11:2]: begin
          read_expected = {23'h0, model_error, 8'h0};
          read_mask     = ~32'h0000_0017;
        end
        ADDR_GRID[11:2]:   read_expected = grid_word(staged);
        ADDR_H00[11:2]:    read_expected = staged.h00;
        ADDR_H01[11:2]:    read_expected = staged.h01;
        ADDR_H02[11:2]:    read_expected = staged.h02;
        ADDR_H11[11:2]:    read_expected = staged.h11;
        ADDR_H12[11:2]:    read_expected = staged.h12;
        ADDR_H22[11:2]:    read_expected = staged.h22;
        default:           read_mask = 32'h0;
      endcase
    end
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  function automatic void track_resets();
    if (!edge_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 3) begin
        core_reset_acted = 1'b1;
        core_live        = 1'b1;
        core_resets++;
        core_reset_effect();
      end
    end else begin
      if (core_low_edges > 0)
        core_release_cycle = cycle;
      core_low_edges = 0;
      core_high_edges++;
      if (core_high_edges > 2)
        core_reset_acted = 1'b0;
    end
    core_blocked_before = core_blocked;
    core_blocked        = core_reset_acted;
    if (!core_blocked)
      core_register_edges = 0;
    else if (register_edge)
      core_register_edges++;

    if (register_edge) begin
      if (!edge_rst_reg_n) begin
        register_low_edges++;
        register_high_edges = 0;
        if (register_low_edges == 3) begin
          register_reset_acted = 1'b1;
          register_live        = 1'b1;
          register_resets++;
          register_reset_effect();
        end
      end else begin
        register_low_edges = 0;
        register_high_edges++;
        if (register_high_edges > 2)
          register_reset_acted = 1'b0;
      end
      register_blocked = register_reset_acted;
    end
  endfunction

  // E3 is the third edge with the pin sampled low, R1 the first with it high.
  function automatic string core_reset_edge();
    return (core_low_edges > 0) ? $sformatf("E%0d", core_low_edges) : $sformatf("R%0d", core_high_edges);
  endfunction

  function automatic string register_reset_edge();
    return (register_low_edges > 0) ? $sformatf("E%0d", register_low_edges)
                                    : $sformatf("R%0d", register_high_edges);
  endfunction

  function automatic void check_blocked_outputs();
    if (core_blocked && (edge_atom_ready || edge_mesh_valid))
      fail($sformatf("core reset, clk edge %s: atom_ready %b mesh_valid %b, expected low from just after E2 until after R2",
                     core_reset_edge(), edge_atom_ready, edge_mesh_valid));
    // The AXI readies fall at the first clk_reg edge after the core enters
    // reset, so they are judged from the second such edge on.
    if (register_edge && core_register_edges >= 2 && (edge_awready || edge_wready || edge_arready))
      fail($sformatf("core reset, clk edge %s: AWREADY %b WREADY %b ARREADY %b, expected low from the second clk_reg edge in the core reset",
                     core_reset_edge(), edge_awready, edge_wready, edge_arready));
    if (register_edge && register_blocked &&
        (edge_awready || edge_wready || edge_arready || edge_bvalid || edge_rvalid))
      fail($sformatf("register reset, clk_reg edge %s: AWREADY %b WREADY %b BVALID %b ARREADY %b RVALID %b, expected low from just after E2 until after R2",
                     register_reset_edge(), edge_awready, edge_wready, edge_bvalid, edge_arready, edge_rvalid));
  endfunction

  function automatic void observe_atom();
    atom_taken = 1'b0;
    if (edge_atom_valid && edge_atom_ready && !core_blocked) begin
      atom_taken = 1'b1;
      take_atom(edge_atom_data, edge_atom_last);
    end
  endfunction

  // BVALID is seen one clk edge after the clk_reg edge at which the write
  // takes effect, so that edge is the previous one.
  function automatic void observe_write_effect();
    longint      accepted;
    logic [11:0] address;
    if (write_owed && !write_effective && edge_bvalid_core && !register_blocked) begin
      write_effective = 1'b1;
      if (core_blocked_before)
        fail($sformatf("write of %08h to %03h took effect while the core was in reset, expected it to wait until the reset ended",
                       write_data, write_address));
      effect_write();
      if (read_owed && read_accept_cycle == cycle - 1) begin
        accepted = read_accept_cycle;
        address  = read_address;
        predict_read(address);
        read_accept_cycle = accepted;
      end
    end
  endfunction

  function automatic void compute_expected(int t);
    int conflicts;
    if (!timestep_locked[t]) begin
      fail($sformatf("bench: timestep %0d is read out before it had a set", t));
      lock_timestep(t);
    end
    readout_set = timestep_config[t];
    clear_reference_mesh();
    conflicts = 0;
    for (int a = 0; a < timestep_atoms[t]; a++)
      conflicts += spread_atom(readout_set, atom_words[timestep_first_atom[t] + a]);
    timestep_conflicts[t] = conflicts;
    model_conflicts += conflicts;
    readout_beats = beat_count(readout_set);
  endfunction

  function automatic string beat_difference(logic [255:0] seen, logic [255:0] expected, int number);
    int beats_y;
    int beats_z;
    int bx;
    int by;
    int bz;
    beats_y = (int'(readout_set.ky) + 1) / 2;
    beats_z = (int'(readout_set.kz) + 1) / 2;
    bz = number % beats_z;
    by = (number / beats_z) % beats_y;
    bx = number / (beats_z * beats_y);
    for (int k = 0; k < 8; k++)
      if (seen[32*k +: 32] !== expected[32*k +: 32])
        return $sformatf("point (%0d,%0d,%0d) is %08h, expected %08h",
                         2 * bx + (k & 1), 2 * by + ((k >> 1) & 1), 2 * bz + (k >> 2),
                         seen[32*k +: 32], expected[32*k +: 32]);
    return "";
  endfunction

  function automatic void end_readout();
    int t;
    int next;
    t = readout_timestep;
    timestep_beats[t] = readout_beat;
    received_timestep = t;
    if (readout_steady)
      steady_meshes++;
    if (readout_steady && timestep_beat_last[t] - timestep_beat_first[t] != longint'(readout_beat - 1))
      fail($sformatf("timestep %0d (%0dx%0dx%0d): %0d beats took %0d cycles under steady mesh_ready, expected one beat per cycle",
                     t, readout_set.kx, readout_set.ky, readout_set.kz, readout_beat,
                     timestep_beat_last[t] - timestep_beat_first[t] + 1));
    readout_timestep  = t + 1;
    readout_beat       = 0;
    readout_valid_seen = 1'b0;
    model_timesteps++;
    timesteps_seen++;
    accumulate_sure_from = cycle + SETTLE_CYCLES;

    // Atoms that wait in the input buffer start the next timestep when
    // ACCUMULATE resumes, a few edges from now.
    next = readout_timestep;
    if (!timestep_locked[next] && (timestep_atoms[next] > 0 || timestep_closed[next])) begin
      lock_timestep(next);
      lock_ambiguous_until = cycle + SETTLE_CYCLES;
    end
  endfunction

  function automatic void receive_beat();
    logic [255:0] expected;
    bit           expected_last;
    int           t;
    t = readout_timestep;
    if (readout_beat == 0) begin
      compute_expected(t);
      timestep_beat_first[t] = cycle;
      readout_steady         = 1'b1;
    end
    timestep_beat_last[t] = cycle;

    if (readout_beat >= readout_beats) begin
      fail($sformatf("timestep %0d: beat %0d arrives after all %0d beats of the %0dx%0dx%0d mesh",
                     t, readout_beat, readout_beats, readout_set.kx, readout_set.ky, readout_set.kz));
    end else begin
      expected = expected_beat(readout_set, readout_beat);
      if (edge_mesh_data !== expected)
        fail($sformatf("timestep %0d (%s), beat %0d: %s", t, set_text(readout_set), readout_beat,
                       beat_difference(edge_mesh_data, expected, readout_beat)));
      expected_last = (readout_beat == readout_beats - 1);
      if (edge_mesh_last !== expected_last)
        fail($sformatf("timestep %0d, beat %0d of %0d: mesh_last %b, expected %b",
                       t, readout_beat, readout_beats, edge_mesh_last, expected_last));
      received_beats[readout_beat] = edge_mesh_data;
    end
    beats_checked++;
    readout_beat++;
    if (edge_mesh_last)
      end_readout();
  endfunction

  function automatic void observe_mesh();
    if (readout_beat > 0 && !edge_mesh_ready)
      readout_steady = 1'b0;
    if (mesh_hold && !core_blocked) begin
      if (!edge_mesh_valid)
        fail("mesh_valid fell before its beat was taken");
      else if (edge_mesh_data !== hold_data || edge_mesh_last !== hold_last)
        fail("mesh beat changed while it waited for mesh_ready");
    end
    mesh_hold = edge_mesh_valid && !edge_mesh_ready && !core_blocked;
    hold_data = edge_mesh_data;
    hold_last = edge_mesh_last;

    if (edge_mesh_valid && !core_blocked) begin
      if (readout_timestep == collecting_timestep) begin
        if (!stray_valid)
          fail("mesh_valid high although no timestep has ended");
        stray_valid = 1'b1;
      end else begin
        stray_valid        = 1'b0;
        readout_valid_seen = 1'b1;
        if (edge_mesh_ready)
          receive_beat();
      end
    end
  endfunction

  function automatic void observe_axi();
    bit b_taken;
    bit r_taken;
    if (register_blocked)
      return;
    b_taken = edge_bvalid && edge_bready;
    r_taken = edge_rvalid && edge_rready;

    // one transaction of each kind at a time
    if (write_address_done && !b_taken && edge_awready)
      fail("AWREADY high while a write is in progress");
    if (write_data_done && !b_taken && edge_wready)
      fail("WREADY high while a write is in progress");
    if (read_owed && !r_taken && edge_arready)
      fail("ARREADY high while a read is in progress");

    // write response
    if (b_hold && (!edge_bvalid || edge_bresp !== b_hold_resp))
      fail("BVALID or BRESP changed before the response was taken");
    b_hold      = edge_bvalid && !edge_bready;
    b_hold_resp = edge_bresp;
    if (b_taken) begin
      if (!write_effective)
        fail("write response without a write that owes one");
      else begin
        if (write_known && edge_bresp !== write_expected)
          fail($sformatf("write of %08h to %03h: BRESP %0d, expected %0d",
                         write_data, write_address, edge_bresp, write_expected));
        writes_checked++;
      end
      write_address_done = 1'b0;
      write_data_done    = 1'b0;
      write_owed         = 1'b0;
      write_effective    = 1'b0;
    end

    // write address and data
    if (edge_awvalid && edge_awready) begin
      write_address_done = 1'b1;
      write_address      = edge_awaddr;
    end
    if (edge_wvalid && edge_wready) begin
      write_data_done = 1'b1;
      write_data      = edge_wdata;
      write_strobe    = edge_wstrb;
    end
    if (write_address_done && write_data_done && !write_owed) begin
      write_owed         = 1'b1;
      write_accept_cycle = cycle;
    end

    // read data
    if (r_hold && (!edge_rvalid || edge_rdata !== r_hold_data || edge_rresp !== r_hold_resp))
      fail("RVALID, RDATA or RRESP changed before the data was taken");
    r_hold      = edge_rvalid && !edge_rready;
    r_hold_data = edge_rdata;
    r_hold_resp = edge_rresp;
    if (r_taken) begin
      if (!read_owed)
        fail("read data without a read that owes it");
      else begin
        if ((edge_rdata & read_mask) !== (read_expected & read_mask))
          fail($sformatf("read of %03h accepted at clk edge %0d: RDATA %08h, expected %08h under mask %08h (last write: %08h to %03h accepted at edge %0d, BVALID seen at edge %0d)",
                         read_address, read_accept_cycle, edge_rdata, read_expected, read_mask,
                         write_data, write_address, write_accept_cycle, write_effect_cycle));
        if (read_known && edge_rresp !== read_expected_resp)
          fail($sformatf("read of %03h: RRESP %0d, expected %0d",
                         read_address, edge_rresp, read_expected_resp));
        if (read_address[11:2] == ADDR_STATUS[11:2] && edge_rdata[2:0] > 3'd4)
          fail($sformatf("STATUS.STATE reads %0d, which is no state", edge_rdata[2:0]));
        if (read_known && read_expected_resp == SLVERR)
          model_error = 1'b1;
        reads_checked++;
      end
      read_owed = 1'b0;
    end

    // read address
    if (edge_arvalid && edge_arready) begin
      if (write_owed && write_accept_cycle == cycle && write_address[11:2] == edge_araddr[11:2])
        same_edge_hits++;
      predict_read(edge_araddr);
      read_owed = 1'b1;
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: the run passed %0d clk cycles", WATCHDOG_CYCLES));
      $display("BENCH FAIL [%s] stopped by the watchdog with %0d failures", test_name, failures);
      $finish;
    end
    track_resets();

    // nothing is judged before each reset has acted once
    if (core_live && register_live) begin
      check_blocked_outputs();
      observe_atom();
      observe_write_effect();
      observe_mesh();
      if (register_edge)
        observe_axi();
    end
  end

  // ==========================================================================
  // Atom source and mesh sink
  // ==========================================================================

  logic [127:0] send_words [$];
  bit           send_lasts [$];
  int           send_gaps  [$];
  bit           send_stop  = 1'b0;
  int           gap_left   = -1;

  function automatic void queue_atom(logic [127:0] word, bit last, int gap);
    send_words.push_back(word);
    send_lasts.push_back(last);
    send_gaps.push_back(gap);
  endfunction

  initial begin : atom_source
    forever begin
      @(negedge clk);
      if (atom_valid && atom_taken) begin
        atom_valid = 1'b0;
        void'(send_words.pop_front());
        void'(send_lasts.pop_front());
        void'(send_gaps.pop_front());
        gap_left = -1;
      end
      if (send_stop) begin
        atom_valid = 1'b0;
        send_words.delete();
        send_lasts.delete();
        send_gaps.delete();
        gap_left  = -1;
        send_stop = 1'b0;
      end
      if (!atom_valid && send_words.size() > 0) begin
        if (gap_left < 0)
          gap_left = send_gaps[0];
        if (gap_left == 0) begin
          atom_valid = 1'b1;
          atom_data  = send_words[0];
          atom_last  = send_lasts[0];
          gap_left   = -1;
        end else
          gap_left--;
      end
    end
  end

  int ready_mode    = READY_STEADY;
  int ready_percent = 50;

  initial begin : mesh_sink
    forever begin
      @(negedge clk);
      case (ready_mode)
        READY_STEADY: mesh_ready = 1'b1;
        READY_RANDOM: mesh_ready = ($urandom_range(0, 99) < ready_percent);
        default:      mesh_ready = 1'b0;
      endcase
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  localparam int AXI_TIMEOUT = 400;

  // Each channel pair has one master process that tests post requests to.
  // The simulator inlines every task call, and a protocol loop copied into
  // hundreds of call sites makes the C++ build take many minutes.

  logic [11:0] write_request_address  = '0;
  logic [31:0] write_request_data     = '0;
  logic [3:0]  write_request_strobe   = '0;
  int          write_request_order    = 0;
  int          write_request_delay    = 0;
  int          write_request_wait     = 0;
  bit          write_request_aligned  = 1'b0;
  bit          write_request          = 1'b0;
  logic [1:0]  write_result           = 2'b11;
  bit          write_aborted          = 1'b0;

  logic [11:0] read_request_address   = '0;
  int          read_request_wait      = 0;
  bit          read_request_aligned   = 1'b0;
  bit          read_request           = 1'b0;
  logic [31:0] read_result            = '0;
  logic [1:0]  read_result_response   = 2'b11;
  bit          read_aborted           = 1'b0;

  // Returns at the falling edge of clk just before a rising edge of clk_reg.
  task automatic register_step();
    @(negedge clk);
    while (clk_reg !== 1'b0)
      @(negedge clk);
  endtask

  // Order 0 offers address and data together, 1 the address first and
  // 2 the data first. The other follows "delay" clk_reg cycles after.
  initial begin : axi_write_master
    bit address_done;
    bit data_done;
    int address_wait;
    int data_wait;
    int response_wait;
    int steps;
    bit finished;
    forever begin
      wait (write_request);
      write_result  = 2'b11;
      write_aborted = 1'b0;
      address_done  = 1'b0;
      data_done     = 1'b0;
      address_wait  = (write_request_order == 2) ? -1 : 0;
      data_wait     = (write_request_order == 1) ? -1 : 0;
      response_wait = write_request_wait;
      steps         = 0;
      finished      = 1'b0;

      if (!write_request_aligned)
        register_step();
      s_axil_awaddr  = write_request_address;
      s_axil_wdata   = write_request_data;
      s_axil_wstrb   = write_request_strobe;
      s_axil_awvalid = (address_wait == 0);
      s_axil_wvalid  = (data_wait == 0);
      s_axil_bready  = 1'b0;

      while (!finished) begin
        register_step();
        steps++;
        if (!edge_rst_reg_n || !rst_reg_n) begin
          write_aborted = 1'b1;
          finished      = 1'b1;
        end else if (s_axil_bready && edge_bvalid && edge_bready) begin
          write_result = edge_bresp;
          finished     = 1'b1;
        end else begin
          if (s_axil_awvalid && edge_awvalid && edge_awready) begin
            s_axil_awvalid = 1'b0;
            address_done   = 1'b1;
            if (data_wait < 0)
              data_wait = write_request_delay;
          end
          if (s_axil_wvalid && edge_wvalid && edge_wready) begin
            s_axil_wvalid = 1'b0;
            data_done     = 1'b1;
            if (address_wait < 0)
              address_wait = write_request_delay;
          end
          if (!address_done && !s_axil_awvalid && address_wait >= 0) begin
            if (address_wait == 0)
              s_axil_awvalid = 1'b1;
            else
              address_wait--;
          end
          if (!data_done && !s_axil_wvalid && data_wait >= 0) begin
            if (data_wait == 0)
              s_axil_wvalid = 1'b1;
            else
              data_wait--;
          end
          if (address_done && data_done && !s_axil_bready) begin
            if (response_wait == 0)
              s_axil_bready = 1'b1;
            else
              response_wait--;
          end
          if (steps > AXI_TIMEOUT) begin
            fail($sformatf("write of %08h to %03h got no response in %0d clk_reg cycles (address %0s, data %0s)",
                           write_request_data, write_request_address, AXI_TIMEOUT,
                           address_done ? "taken" : "waiting", data_done ? "taken" : "waiting"));
            write_aborted = 1'b1;
            finished      = 1'b1;
          end
        end
      end

      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      s_axil_bready  = 1'b0;
      write_request  = 1'b0;
    end
  end

  initial begin : axi_read_master
    bit address_done;
    int response_wait;
    int steps;
    bit finished;
    forever begin
      wait (read_request);
      read_result          = 32'h0;
      read_result_response = 2'b11;
      read_aborted         = 1'b0;
      address_done         = 1'b0;
      response_wait        = read_request_wait;
      steps                = 0;
      finished             = 1'b0;

      if (!read_request_aligned)
        register_step();
      s_axil_araddr  = read_request_address;
      s_axil_arvalid = 1'b1;
      s_axil_rready  = 1'b0;

      while (!finished) begin
        register_step();
        steps++;
        if (!edge_rst_reg_n || !rst_reg_n) begin
          read_aborted = 1'b1;
          finished     = 1'b1;
        end else if (s_axil_rready && edge_rvalid && edge_rready) begin
          read_result          = edge_rdata;
          read_result_response = edge_rresp;
          finished             = 1'b1;
        end else begin
          if (s_axil_arvalid && edge_arvalid && edge_arready) begin
            s_axil_arvalid = 1'b0;
            address_done   = 1'b1;
          end
          if (address_done && !s_axil_rready) begin
            if (response_wait == 0)
              s_axil_rready = 1'b1;
            else
              response_wait--;
          end
          if (steps > AXI_TIMEOUT) begin
            fail($sformatf("read of %03h got no data in %0d clk_reg cycles (address %0s)",
                           read_request_address, AXI_TIMEOUT, address_done ? "taken" : "waiting"));
            read_aborted = 1'b1;
            finished     = 1'b1;
          end
        end
      end

      s_axil_arvalid = 1'b0;
      s_axil_rready  = 1'b0;
      read_request   = 1'b0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int order, input int delay,
                           input int response_delay, output logic [1:0] response,
                           output bit aborted, input bit aligned = 1'b0);
    write_request_address = address;
    write_request_data    = data;
    write_request_strobe  = strobe;
    write_request_order   = order;
    write_request_delay   = delay;
    write_request_wait    = response_delay;
    write_request_aligned = aligned;
    write_request         = 1'b1;
    wait (!write_request);
    response = write_result;
    aborted  = write_aborted;
  endtask

  task automatic axi_read(input logic [11:0] address, input int response_delay,
                          output logic [31:0] data, output logic [1:0] response,
                          output bit aborted, input bit aligned = 1'b0);
    read_request_address = address;
    read_request_wait    = response_delay;
    read_request_aligned = aligned;
    read_request         = 1'b1;
    wait (!read_request);
    data     = read_result;
    response = read_result_response;
    aborted  = read_aborted;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit         aborted;
    axi_write(address, data, 4'hF, 0, 0, 0, response, aborted);
  endtask

  task automatic write_strobed(input logic [11:0] address, input logic [31:0] data,
                               input logic [3:0] strobe);
    logic [1:0] response;
    bit         aborted;
    axi_write(address, data, strobe, 0, 0, 0, response, aborted);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         aborted;
    axi_read(address, 0, data, response, aborted);
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_both(input int low_cycles);
    @(negedge clk);
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n     = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  task automatic apply_staged();
    write_register(ADDR_CTRL, 32'h1);
  endtask

  task automatic flush_core();
    write_register(ADDR_CTRL, 32'h2);
  endtask

  task automatic read_status(output int state, output bit pending, output bit error);
    logic [31:0] value;
    read_register(ADDR_STATUS, value);
    state   = int'(value[2:0]);
    pending = value[4];
    error   = value[8];
  endtask

  // Compound steps run in one service process for the same reason as the
  // AXI masters, and the tasks after it only post to it.
  localparam int STEP_STAGE         = 1;
  localparam int STEP_COUNTERS      = 2;
  localparam int STEP_STATUS        = 3;
  localparam int STEP_STATE         = 4;
  localparam int STEP_PENDING_CLEAR = 5;
  localparam int STEP_TIMESTEPS     = 6;
  localparam int STEP_QUIET         = 7;
  localparam int STEP_ATOMS         = 8;
  localparam int STEP_READOUT       = 9;

  int          step_kind    = 0;
  int          step_first   = 0;
  int          step_second  = 0;
  string       step_where   = "";
  config_set_t step_set     = reset_set();
  bit          step_request = 1'b0;

  initial begin : step_service
    logic [31:0] value;
    int          state;
    bit          pending;
    bit          error;
    longint      start;
    bit          done;
    forever begin
      wait (step_request);
      start = cycle;
      done  = 1'b0;
      case (step_kind)

        STEP_STAGE: begin
          write_register(ADDR_GRID, grid_word(step_set));
          write_register(ADDR_H00, step_set.h00);
          write_register(ADDR_H01, step_set.h01);
          write_register(ADDR_H02, step_set.h02);
          write_register(ADDR_H11, step_set.h11);
          write_register(ADDR_H12, step_set.h12);
          write_register(ADDR_H22, step_set.h22);
        end

        STEP_COUNTERS: begin
          if (send_words.size() > 0 || readout_timestep != collecting_timestep || timestep_atoms[collecting_timestep] != 0)
            fail($sformatf("bench: %s: counters checked while atoms are in flight", step_where));
          read_register(ADDR_ATOMS, value);
          if (value != 32'(model_atoms))
            fail($sformatf("%s: ATOMS reads %0d, expected %0d", step_where, value, model_atoms));
          read_register(ADDR_CONFLICTS, value);
          if (value != 32'(model_conflicts))
            fail($sformatf("%s: CONFLICTS reads %0d, expected %0d", step_where, value, model_conflicts));
          read_register(ADDR_TIMESTEPS, value);
          if (value != 32'(model_timesteps))
            fail($sformatf("%s: TIMESTEPS reads %0d, expected %0d", step_where, value, model_timesteps));
        end

        // first is STATE and second PENDING, each -1 when not checked
        STEP_STATUS: begin
          read_status(state, pending, error);
          if (step_first >= 0 && state != step_first)
            fail($sformatf("%s: STATUS.STATE %0d, expected %0d", step_where, state, step_first));
          if (step_second >= 0 && int'(pending) != step_second)
            fail($sformatf("%s: STATUS.PENDING %0d, expected %0d", step_where, pending, step_second));
        end

        // first is STATE, second the limit in cycles
        STEP_STATE: begin
          while (!done) begin
            read_status(state, pending, error);
            if (state == step_first)
              done = 1'b1;
            else if (cycle - start > step_second) begin
              fail($sformatf("%s: STATUS.STATE stayed %0d for %0d cycles, expected %0d",
                             step_where, state, step_second, step_first));
              done = 1'b1;
            end
          end
        end

        // second is the limit in cycles
        STEP_PENDING_CLEAR: begin
          while (!done) begin
            read_status(state, pending, error);
            if (!pending)
              done = 1'b1;
            else if (cycle - start > step_second) begin
              fail($sformatf("%s: STATUS.PENDING still set after %0d cycles (STATE %0d)",
                             step_where, step_second, state));
              done = 1'b1;
            end
          end
        end

        // first counts meshes since the run began, second is the limit
        STEP_TIMESTEPS: begin
          while (timesteps_seen < step_first && !done) begin
            @(negedge clk);
            if (cycle - start > step_second) begin
              fail($sformatf("waited %0d cycles for mesh %0d, %0d arrived (%0d beats of the next one)",
                             step_second, step_first, timesteps_seen, readout_beat));
              done = 1'b1;
            end
          end
        end

        // every accepted atom read out and nothing left to send
        STEP_QUIET: begin
          while ((send_words.size() > 0 || atom_valid || readout_timestep != collecting_timestep ||
                  timestep_atoms[collecting_timestep] != 0) && !done) begin
            @(negedge clk);
            if (cycle - start > step_second) begin
              fail($sformatf("waited %0d cycles for the atoms to drain: %0d queued, %0d timesteps not read out",
                             step_second, send_words.size(), collecting_timestep - readout_timestep));
              done = 1'b1;
            end
          end
        end

        // first counts atoms since the run began, second is the limit
        STEP_ATOMS: begin
          while (atoms_taken < step_first && !done) begin
            @(negedge clk);
            if (cycle - start > step_second) begin
              fail($sformatf("waited %0d cycles for atom %0d, %0d taken", step_second, step_first, atoms_taken));
              done = 1'b1;
            end
          end
        end

        STEP_READOUT: begin
          while (!(readout_valid_seen && readout_timestep != collecting_timestep) && !done) begin
            @(negedge clk);
            if (cycle - start > step_second) begin
              fail($sformatf("%s: no mesh_valid within %0d cycles", step_where, step_second));
              done = 1'b1;
            end
          end
        end

        default: fail("bench: unknown step");
      endcase
      step_request = 1'b0;
    end
  end

  task automatic run_step(input int kind, input int first, input int second, input string where);
    step_kind    = kind;
    step_first   = first;
    step_second  = second;
    step_where   = where;
    step_request = 1'b1;
    wait (!step_request);
  endtask

  task automatic stage(input config_set_t set);
    step_set = set;
    run_step(STEP_STAGE, 0, 0, "");
  endtask

  task automatic check_counters(input string where);
    run_step(STEP_COUNTERS, 0, 0, where);
  endtask

  task automatic expect_status(input int state, input int pending, input string where);
    run_step(STEP_STATUS, state, pending, where);
  endtask

  task automatic wait_state(input int state, input int limit, input string where);
    run_step(STEP_STATE, state, limit, where);
  endtask

  task automatic wait_pending_clear(input int limit, input string where);
    run_step(STEP_PENDING_CLEAR, 0, limit, where);
  endtask

  task automatic wait_timesteps(input int count, input int limit);
    run_step(STEP_TIMESTEPS, count, limit, "");
  endtask

  task automatic wait_quiet(input int limit);
    run_step(STEP_QUIET, 0, limit, "");
  endtask

  task automatic wait_atoms(input int count, input int limit);
    run_step(STEP_ATOMS, count, limit, "");
  endtask

  task automatic wait_readout_valid(input int limit, input string where);
    run_step(STEP_READOUT, 0, limit, where);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  function automatic logic [31:0] random_signed(int limit);
    logic [31:0] span;
    span = 32'(2 * longint'(limit));
    return 32'($urandom_range(0, span)) - 32'(limit);
  endfunction

  function automatic config_set_t unit_set(int kx, int ky, int kz);
    config_set_t set;
    set     = reset_set();
    set.kx  = 5'(kx);
    set.ky  = 5'(ky);
    set.kz  = 4'(kz);
    return set;
  endfunction

  // Diagonal 0.02 to 0.6 and shear up to 0.3, with 30 fraction bits.
  function automatic config_set_t random_set(int kx, int ky, int kz);
    config_set_t set;
    set     = unit_set(kx, ky, kz);
    set.h00 = $urandom_range(32'd21474836, 32'd644245094);
    set.h11 = $urandom_range(32'd21474836, 32'd644245094);
    set.h22 = $urandom_range(32'd21474836, 32'd644245094);
    set.h01 = random_signed(322122547);
    set.h02 = random_signed(322122547);
    set.h12 = random_signed(322122547);
    return set;
  endfunction

  // Charges up to 4.0 in magnitude, sometimes the full range.
  function automatic logic [31:0] random_charge();
    if ($urandom_range(0, 9) == 0)
      return random_word();
    return random_signed(1 << 30);
  endfunction

  function automatic logic [127:0] random_atom();
    return atom_word(random_word(), random_word(), random_word(), random_charge());
  endfunction

  // An odd dimension conflicts when m is 0 or 2, so those come often.
  function automatic int biased_index(int k);
    case ($urandom_range(0, 4))
      0: return 0;
      1: return 2;
      2: return k - 1;
      default: return $urandom_range(0, k - 1);
    endcase
  endfunction

  function automatic logic [127:0] placed_atom(int mx, int wx, int my, int wy, int mz, int wz,
                                               logic [31:0] q, config_set_t set);
    return atom_word(unit_coordinate(mx, wx, int'(set.kx), $urandom_range(0, 4000) - 2000),
                     unit_coordinate(my, wy, int'(set.ky), $urandom_range(0, 4000) - 2000),
                     unit_coordinate(mz, wz, int'(set.kz), $urandom_range(0, 4000) - 2000), q);
  endfunction

  function automatic logic [127:0] biased_atom(config_set_t set);
    return placed_atom(biased_index(int'(set.kx)), $urandom_range(0, 65535),
                       biased_index(int'(set.ky)), $urandom_range(0, 65535),
                       biased_index(int'(set.kz)), $urandom_range(0, 65535),
                       random_charge(), set);
  endfunction

  // The first atom has no gap, so that it follows the atom_last of a
  // timestep queued before it in the next cycle.
  function automatic void queue_random_atoms(int count, int gap_percent, int gap_most);
    for (int a = 0; a < count; a++)
      queue_atom(random_atom(), a == count - 1,
                 (a > 0 && $urandom_range(0, 99) < gap_percent) ? $urandom_range(1, gap_most) : 0);
  endfunction

  function automatic void queue_biased_atoms(config_set_t set, int count, int gap_percent, int gap_most);
    for (int a = 0; a < count; a++)
      queue_atom(biased_atom(set), a == count - 1,
                 (a > 0 && $urandom_range(0, 99) < gap_percent) ? $urandom_range(1, gap_most) : 0);
  endfunction

  // one timestep from a quiet core
  task automatic run_timestep_random(input config_set_t set, input int count, input string where);
    int target;
    stage(set);
    apply_staged();
    target = timesteps_seen + 1;
    queue_random_atoms(count, 0, 1);
    wait_timesteps(target, 40 * count + 4000);
    wait_quiet(2000);
    check_counters(where);
  endtask

  // ==========================================================================
  // Reference self-test
  // ==========================================================================

  task automatic check_reference();
    logic [63:0] weights;
    int          conflicts;
    int          cycles;

    weights = spline_weights(0);
    if (weights !== {16'd0, 16'd10923, 16'd43690, 16'd10923})
      fail($sformatf("bench: weights at w = 0 are %0d %0d %0d %0d", weights[15:0], weights[31:16],
                     weights[47:32], weights[63:48]));
    weights = spline_weights(65535);
    if (weights !== {16'd10922, 16'd43691, 16'd10923, 16'd0})
      fail($sformatf("bench: weights at w = 65535 are %0d %0d %0d %0d", weights[15:0], weights[31:16],
                     weights[47:32], weights[63:48]));
    for (int w = 0; w < 65536; w += 97) begin
      weights = spline_weights(w);
      if (32'(weights[15:0]) + 32'(weights[31:16]) + 32'(weights[47:32]) + 32'(weights[63:48]) != 32'd65536)
        fail($sformatf("bench: weights at w = %0d do not sum to 65536", w));
    end
    conflicts = atom_conflicts(8, 2, 2, 2, 9, 9, 5);
    cycles    = atom_cycles(8, 2, 2, 2, 9, 9, 5);
    if (conflicts != 19 || cycles != 27)
      fail($sformatf("bench: atom at m = (2,2,2) on 9x9x5 gives %0d cycles and %0d conflicts", cycles, conflicts));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    config_set_t set;
    int          count;
    int          t;
    real         cycles_per_atom;
    real         readout_per_beat;
    int          steady_misses;

    count = 320;
    set   = random_set(16, 16, 8);
    ready_mode = READY_STEADY;
    stage(set);
    apply_staged();
    t = collecting_timestep;
    queue_random_atoms(count, 0, 1);
    wait_timesteps(1, 12 * count + 4000);
    wait_quiet(2000);
    check_counters("workload");

    if (timestep_atoms[t] != count) begin
      fail($sformatf("workload: timestep %0d holds %0d atoms, expected %0d", t, timestep_atoms[t], count));
      return;
    end
    // measured once the input buffer has filled, from the eighth atom on
    cycles_per_atom  = real'(atom_accept_cycle[timestep_first_atom[t] + count - 1] - atom_accept_cycle[timestep_first_atom[t] + 8])
                     / real'(count - 9);
    readout_per_beat = real'(timestep_beat_last[t] - timestep_beat_first[t]) / real'(timestep_beats[t] - 1);

    // once the input buffer has filled, atoms enter every ATOM_PERIOD cycles
    steady_misses = 0;
    for (int a = 8; a < count; a++)
      if (atom_accept_cycle[timestep_first_atom[t] + a] - atom_accept_cycle[timestep_first_atom[t] + a - 1] != ATOM_PERIOD)
        steady_misses++;
    if (steady_misses != 0)
      fail($sformatf("workload: %0d of %0d atoms after the eighth did not enter %0d cycles after the one before",
                     steady_misses, count - 8, ATOM_PERIOD));

    $display("FIGURE workload_start_ns %0.3f", timestep_first_time[t]);
    $display("FIGURE workload_end_ns %0.3f", timestep_last_time[t]);
    $display("FIGURE cycles_per_atom %0.4f", cycles_per_atom);
    $display("FIGURE updates_per_cycle %0.4f", 64.0 / cycles_per_atom);
    $display("FIGURE readout_cycles_per_beat %0.4f", readout_per_beat);
    if (timestep_beat_last[t] - timestep_beat_first[t] != longint'(timestep_beats[t] - 1))
      fail($sformatf("workload: %0d beats took %0d cycles under steady mesh_ready, expected one beat per cycle",
                     timestep_beats[t], timestep_beat_last[t] - timestep_beat_first[t] + 1));
  endtask

  // ==========================================================================
  // Run: idle
  // ==========================================================================

  task automatic test_idle();
    config_set_t set;
    int          beats_before;
    set = random_set(16, 16, 8);
    ready_mode = READY_STEADY;
    stage(set);
    apply_staged();
    wait_pending_clear(400, "idle");
    wait_state(STATE_ACCUMULATE, 400, "idle");
    wait_cycles(SETTLE_CYCLES);

    beats_before = beats_checked;
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    wait_cycles(2400);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    if (beats_checked != beats_before)
      fail("idle: beats arrived while no atom was sent");
    expect_status(STATE_ACCUMULATE, 0, "idle: after the idle window");

    queue_random_atoms(12, 30, 6);
    wait_timesteps(1, 3000);
    wait_quiet(2000);
    check_counters("idle");
  endtask

  // ==========================================================================
  // Run: odd
  // ==========================================================================

  task automatic test_odd();
    config_set_t set;
    logic [127:0] conflict_atom;
    int          t;
    int          interval_misses;
    longint      interval;
    string       intervals;

    // the atom of DR-3 alone
    set = unit_set(9, 9, 5);
    stage(set);
    apply_staged();
    conflict_atom = placed_atom(2, 32768, 2, 12345, 2, 54321, 32'h1000_0000, set);
    queue_atom(conflict_atom, 1'b1, 0);
    wait_timesteps(timesteps_seen + 1, 3000);
    wait_quiet(2000);
    if (model_conflicts != ((LANES == 8) ? 19 : 12))
      fail($sformatf("bench: the atom at m = (2,2,2) counts %0d conflict cycles in the reference", model_conflicts));
    check_counters("odd: atom at m = (2,2,2)");

    // A run of the same atom enters once per 27 cycles once the input
    // buffer and the front end have filled.
    t = collecting_timestep;
    for (int a = 0; a < 12; a++)
      queue_atom(conflict_atom, a == 11, 0);
    wait_timesteps(timesteps_seen + 1, 3000);
    wait_quiet(2000);
    check_counters("odd: twelve atoms at m = (2,2,2)");
    interval_misses = 0;
    intervals       = "";
    for (int a = 1; a < 12; a++) begin
      interval  = atom_accept_cycle[timestep_first_atom[t] + a] - atom_accept_cycle[timestep_first_atom[t] + a - 1];
      intervals = {intervals, $sformatf(" %0d", interval)};
      if (a >= 8 && interval != longint'(atom_cycles(LANES, 2, 2, 2, 9, 9, 5)))
        interval_misses++;
    end
    $display("FIGURE odd_atom_cycles %0d",
             atom_accept_cycle[timestep_first_atom[t] + 11] - atom_accept_cycle[timestep_first_atom[t] + 10]);
    if (interval_misses != 0)
      fail($sformatf("odd: %0d of the last 4 atoms at m = (2,2,2) did not enter %0d cycles after the one before (intervals:%s)",
                     interval_misses, atom_cycles(LANES, 2, 2, 2, 9, 9, 5), intervals));

    // other odd grids, indices biased to the conflicting ones
    set = unit_set(11, 13, 7);
    stage(set);
    apply_staged();
    queue_biased_atoms(set, 40, 20, 4);
    wait_timesteps(timesteps_seen + 1, 8000);
    wait_quiet(2000);
    check_counters("odd: 11x13x7");

    set = unit_set(15, 9, 5);
    stage(set);
    apply_staged();
    queue_biased_atoms(set, 40, 0, 1);
    wait_timesteps(timesteps_seen + 1, 8000);
    wait_quiet(2000);
    check_counters("odd: 15x9x5");

    set = unit_set(9, 16, 7);
    stage(set);
    apply_staged();
    queue_biased_atoms(set, 30, 0, 1);
    wait_timesteps(timesteps_seen + 1, 8000);
    wait_quiet(2000);
    check_counters("odd: 9x16x7");

    run_timestep_random(random_set(13, 11, 5), 40, "odd: 13x11x5 random box");
  endtask

  // ==========================================================================
  // Run: kz56
  // ==========================================================================

  task automatic test_kz56();
    config_set_t set;
    int          grids [4][3];
    grids = '{'{9, 10, 5}, '{11, 12, 6}, '{15, 8, 5}, '{13, 14, 6}};
    for (int g = 0; g < 4; g++) begin
      set = (g % 2 == 0) ? unit_set(grids[g][0], grids[g][1], grids[g][2])
                         : random_set(grids[g][0], grids[g][1], grids[g][2]);
      stage(set);
      apply_staged();
      // two timesteps back to back, the second right after atom_last
      if (g % 2 == 0) begin
        queue_biased_atoms(set, 30, 0, 1);
        queue_biased_atoms(set, 30, 0, 1);
      end else begin
        queue_random_atoms(30, 0, 1);
        queue_random_atoms(30, 0, 1);
      end
      wait_timesteps(timesteps_seen + 2, 8000);
      wait_quiet(2000);
      check_counters($sformatf("kz56: %0dx%0dx%0d", grids[g][0], grids[g][1], grids[g][2]));
    end

    // the full grid after Kz = 6 reads the upper half of each column again
    run_timestep_random(random_set(16, 16, 8), 30, "kz56: 16x16x8 after Kz = 6");
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  // The last grid reads an odd number of words per mesh (7 x 5 at Kz = 4),
  // so its three meshes start the output buffer at different entries.
  task automatic test_backpressure();
    config_set_t set;
    int          percents [5];
    int          grids [5][3];
    percents = '{50, 20, 80, 35, 100};
    grids    = '{'{16, 16, 8}, '{9, 9, 5}, '{8, 8, 4}, '{13, 10, 7}, '{13, 9, 4}};
    for (int g = 0; g < 5; g++) begin
      ready_mode    = (percents[g] == 100) ? READY_STEADY : READY_RANDOM;
      ready_percent = percents[g];
      set = (g == 1) ? unit_set(grids[g][0], grids[g][1], grids[g][2])
                     : random_set(grids[g][0], grids[g][1], grids[g][2]);
      stage(set);
      apply_staged();
      // three timesteps, each first atom offered right after atom_last
      for (int s = 0; s < 3; s++) begin
        if (g == 1)
          queue_biased_atoms(set, 20, 40, 5);
        else
          queue_random_atoms(20 + 5 * s, (g == 2) ? 0 : 40, 5);
      end
      wait_timesteps(timesteps_seen + 3, 20000);
      wait_quiet(4000);
      check_counters($sformatf("backpressure: %0dx%0dx%0d", grids[g][0], grids[g][1], grids[g][2]));
    end
    ready_mode = READY_STEADY;
  endtask

  // ==========================================================================
  // Run: regs
  // ==========================================================================

  task automatic test_regs();
    logic [31:0] value;
    logic [1:0]  response;
    bit          aborted;
    int          state;
    bit          pending;
    bit          error;
    config_set_t sets [10];
    logic [11:0] unmapped [5];
    logic [31:0] bad_grids [8];
    logic [31:0] good_grids [4];
    logic [11:0] coefficient_addresses [6];
    int          target;
    bit          drain_seen;
    int          hits;
    logic [31:0] held_value;
    logic [1:0]  held_response;
    bit          held_aborted;

    for (int s = 0; s < 10; s++)
      sets[s] = random_set(8 + s % 9, 16 - s % 9, 4 + s % 5);
    sets[2] = unit_set(9, 9, 5);

    // reset values, and an atom offered while the core has no set
    queue_atom(random_atom(), 1'b0, 0);
    read_status(state, pending, error);
    if (state != STATE_CLEAR && state != STATE_IDLE)
      fail($sformatf("regs: STATUS.STATE %0d after reset, expected CLEAR or IDLE", state));
    if (pending)
      fail("regs: STATUS.PENDING set after reset");
    read_register(ADDR_CTRL, value);
    read_register(ADDR_GRID, value);
    coefficient_addresses = '{ADDR_H00, ADDR_H01, ADDR_H02, ADDR_H11, ADDR_H12, ADDR_H22};
    for (int c = 0; c < 6; c++)
      read_register(coefficient_addresses[c], value);
    read_register(ADDR_ATOMS, value);
    if (value != 0)
      fail($sformatf("regs: ATOMS %0d after reset", value));
    read_register(ADDR_CONFLICTS, value);
    if (value != 0)
      fail($sformatf("regs: CONFLICTS %0d after reset", value));
    read_register(ADDR_TIMESTEPS, value);
    if (value != 0)
      fail($sformatf("regs: TIMESTEPS %0d after reset", value));
    wait_state(STATE_IDLE, CLEAR_LIMIT + 100, "regs: CLEAR ends");

    // bits 1:0 of the address are ignored
    read_register(12'h011, value);
    read_register(12'h00B, value);
    read_register(12'h026, value);

    // unmapped reads, then ERROR and its clear
    unmapped = '{12'h040, 12'h0FC, 12'h100, 12'h7F0, 12'hFFC};
    for (int u = 0; u < 5; u++)
      read_register(unmapped[u], value);
    read_status(state, pending, error);
    write_strobed(ADDR_STATUS, 32'h0000_0100, 4'b1101);
    read_status(state, pending, error);
    if (!error)
      fail("regs: STATUS.ERROR cleared by a write without the strobe of byte 1");
    write_strobed(ADDR_STATUS, 32'h0000_0100, 4'b0010);
    read_status(state, pending, error);
    if (error)
      fail("regs: STATUS.ERROR not cleared by writing 1 to bit 8");

    // unmapped and read-only writes change nothing
    write_register(12'h040, 32'hDEAD_BEEF);
    write_register(12'hFFC, 32'h1234_5678);
    write_register(12'h200, 32'h0000_0001);
    write_register(ADDR_ATOMS, 32'h0000_0055);
    write_register(ADDR_CONFLICTS, 32'h0000_0066);
    write_register(ADDR_TIMESTEPS, 32'h0000_0077);
    read_register(ADDR_ATOMS, value);
    if (value != 0)
      fail($sformatf("regs: ATOMS %0d after a write to it", value));
    read_register(ADDR_CONFLICTS, value);
    if (value != 0)
      fail($sformatf("regs: CONFLICTS %0d after a write to it", value));
    read_register(ADDR_TIMESTEPS, value);
    if (value != 0)
      fail($sformatf("regs: TIMESTEPS %0d after a write to it", value));
    for (int c = 0; c < 6; c++)
      read_register(coefficient_addresses[c], value);
    read_register(ADDR_GRID, value);
    expect_status(STATE_IDLE, 0, "regs: after the unmapped writes");
    write_register(ADDR_STATUS, 32'h0000_0100);

    // GRID range
    bad_grids = '{32'h0008_1007, 32'h0008_1011, 32'h0008_0710, 32'h0008_1110,
                  32'h0003_1010, 32'h0009_1010, 32'h000F_1F1F, 32'h0000_0000};
    for (int g = 0; g < 8; g++)
      write_register(ADDR_GRID, bad_grids[g]);
    read_register(ADDR_GRID, value);
    good_grids = '{32'h0004_0808, 32'h0008_1010, 32'h0005_0C09, 32'hFFF6_EDEF};
    for (int g = 0; g < 4; g++) begin
      write_register(ADDR_GRID, good_grids[g]);
      read_register(ADDR_GRID, value);
    end
    write_register(ADDR_STATUS, 32'h0000_0100);

    // coefficients hold any value
    for (int c = 0; c < 6; c++) begin
      write_register(coefficient_addresses[c], random_word());
      read_register(coefficient_addresses[c], value);
    end

    // partial writes
    for (int b = 0; b < 4; b++) begin
      write_strobed(ADDR_H01, random_word(), 4'(1 << b));
      read_register(ADDR_H01, value);
    end
    write_strobed(ADDR_H12, 32'hFFFF_FFFF, 4'b0000);
    read_register(ADDR_H12, value);
    write_register(ADDR_GRID, 32'h0008_1010);
    write_strobed(ADDR_GRID, 32'h0000_0007, 4'b0001);
    read_register(ADDR_GRID, value);
    write_strobed(ADDR_GRID, 32'h0000_000B, 4'b0001);
    write_strobed(ADDR_GRID, 32'h0000_0C00, 4'b0010);
    write_strobed(ADDR_GRID, 32'h0006_0000, 4'b0100);
    write_strobed(ADDR_GRID, 32'hFF00_0000, 4'b1000);
    read_register(ADDR_GRID, value);
    write_strobed(ADDR_GRID, 32'h0002_0000, 4'b0100);
    read_register(ADDR_GRID, value);
    write_register(ADDR_STATUS, 32'h0000_0100);

    // CTRL acts on byte 0 only and reads as 0
    write_strobed(ADDR_CTRL, 32'h0303_0303, 4'b1110);
    expect_status(STATE_IDLE, 0, "regs: APPLY without the strobe of byte 0");
    read_register(ADDR_CTRL, value);

    // address and data in every order
    for (int order = 0; order < 3; order++)
      for (int delay = 0; delay < 4; delay++) begin
        axi_write(ADDR_H02, random_word(), 4'hF, order, delay, delay, response, aborted);
        axi_read(ADDR_H02, 3 - delay, value, response, aborted);
      end

    // a read and a write of one register offered together
    hits = same_edge_hits;
    for (int r = 0; r < 6; r++) begin
      fork
        axi_write(ADDR_H12, random_word(), 4'hF, r % 3, r / 3, 0, response, aborted);
        begin
          repeat (r / 3) register_step();
          axi_read(ADDR_H12, 0, value, response, aborted);
        end
      join
    end
    note($sformatf("read and write of one register accepted on the same clk_reg edge %0d times in 6 tries",
                   same_edge_hits - hits));
    if (same_edge_hits == hits)
      note("the slave never took a read and a write on one edge, so that outcome was not seen");

    // RDATA holds while RREADY stays low and a write changes the register
    for (int r = 0; r < 4; r++) begin
      fork
        axi_read(ADDR_H12, 6, held_value, held_response, held_aborted);
        begin
          repeat (1 + r % 2) register_step();
          axi_write(ADDR_H12, random_word(), 4'hF, r % 3, 0, 0, response, aborted);
        end
      join
    end
    write_register(ADDR_STATUS, 32'h0000_0100);
    fork
      axi_read(ADDR_STATUS, 6, held_value, held_response, held_aborted);
      begin
        register_step();
        write_register(12'h044, 32'h0000_0000);
      end
    join
    read_status(state, pending, error);
    if (!error)
      fail("regs: STATUS.ERROR clear after a write to an unmapped address");
    write_register(ADDR_STATUS, 32'h0000_0100);

    // APPLY in IDLE, with the waiting atom joining the first timestep
    stage(sets[0]);
    apply_staged();
    wait_pending_clear(CLEAR_LIMIT + 200, "regs: APPLY in IDLE");
    queue_random_atoms(20, 10, 3);
    // staged while busy
    stage(sets[1]);
    target = timesteps_seen + 1;
    wait_timesteps(target, 6000);
    wait_quiet(2000);

    // APPLY in ACCUMULATE before the first atom
    wait_state(STATE_ACCUMULATE, 200, "regs: after the readout");
    apply_staged();
    wait_pending_clear(200, "regs: APPLY in ACCUMULATE before the first atom");
    queue_random_atoms(20, 0, 1);
    wait_timesteps(timesteps_seen + 1, 6000);
    wait_quiet(2000);

    // APPLY in ACCUMULATE after the first atom waits for the next timestep
    queue_random_atoms(20, 0, 1);
    wait_atoms(atoms_taken + 1, 2000);
    stage(sets[2]);
    apply_staged();
    expect_status(STATE_ACCUMULATE, 1, "regs: APPLY after the first atom");
    wait_timesteps(timesteps_seen + 1, 6000);
    wait_pending_clear(200, "regs: set applied during the previous timestep");
    wait_quiet(2000);

    // APPLY in DRAIN, which the 27-cycle last atom stretches
    stage(sets[3]);
    for (int a = 0; a < 10; a++)
      queue_atom(biased_atom(sets[2]), 1'b0, 0);
    queue_atom(placed_atom(2, 100, 2, 200, 2, 300, 32'h0F00_0000, sets[2]), 1'b1, 0);
    target = timesteps_seen + 1;
    while (send_words.size() > 0)
      @(negedge clk);
    drain_seen = 1'b0;
    for (int poll = 0; poll < 40 && !drain_seen; poll++) begin
      read_status(state, pending, error);
      if (state == STATE_DRAIN)
        drain_seen = 1'b1;
    end
    if (!drain_seen)
      fail("regs: STATUS.STATE never read DRAIN after atom_last, so APPLY in DRAIN was not exercised");
    apply_staged();
    read_status(state, pending, error);
    note($sformatf("regs: APPLY written in DRAIN; STATE %0d right after its response", state));
    if (!pending)
      fail("regs: STATUS.PENDING clear after APPLY in DRAIN");
    wait_timesteps(target, 6000);
    wait_pending_clear(200, "regs: APPLY in DRAIN");
    wait_quiet(2000);

    // APPLY in READOUT, with the mesh held back
    ready_mode = READY_LOW;
    queue_random_atoms(15, 0, 1);
    target = timesteps_seen + 1;
    wait_readout_valid(4000, "regs: APPLY in READOUT");
    stage(sets[4]);
    apply_staged();
    expect_status(STATE_READOUT, 1, "regs: APPLY in READOUT");
    ready_mode = READY_STEADY;
    wait_timesteps(target, 6000);
    wait_pending_clear(200, "regs: APPLY in READOUT");
    wait_quiet(2000);

    // APPLY right after mesh_last applies to the next timestep
    queue_random_atoms(15, 0, 1);
    stage(sets[5]);
    wait_timesteps(timesteps_seen + 1, 6000);
    apply_staged();
    wait_pending_clear(200, "regs: APPLY after mesh_last");
    queue_random_atoms(15, 0, 1);
    wait_timesteps(timesteps_seen + 1, 6000);
    wait_quiet(2000);

    // a set staged after APPLY does not leak into the applied one
    queue_random_atoms(15, 0, 1);
    wait_atoms(atoms_taken + 1, 2000);
    stage(sets[6]);
    apply_staged();
    stage(sets[7]);
    wait_timesteps(timesteps_seen + 1, 6000);
    wait_pending_clear(200, "regs: applied set with a later staged one");
    queue_random_atoms(15, 0, 1);
    wait_timesteps(timesteps_seen + 1, 6000);
    wait_quiet(2000);

    // a second APPLY replaces the pending set
    queue_random_atoms(15, 0, 1);
    wait_atoms(atoms_taken + 1, 2000);
    apply_staged();
    stage(sets[8]);
    apply_staged();
    expect_status(STATE_ACCUMULATE, 1, "regs: second APPLY while busy");
    wait_timesteps(timesteps_seen + 1, 6000);
    queue_random_atoms(15, 0, 1);
    wait_timesteps(timesteps_seen + 1, 6000);
    wait_quiet(2000);

    // APPLY and FLUSH together
    stage(sets[9]);
    for (int a = 0; a < 30; a++)
      queue_atom(random_atom(), 1'b0, 0);
    wait_atoms(atoms_taken + 6, 2000);
    write_register(ADDR_CTRL, 32'h3);
    wait_timesteps(timesteps_seen + 1, 6000);
    wait_pending_clear(200, "regs: APPLY with FLUSH");
    queue_random_atoms(10, 0, 1);
    wait_timesteps(timesteps_seen + 1, 6000);
    wait_quiet(2000);
    check_counters("regs: after the phases");

    // APPLY in CLEAR, the staged set surviving a core reset
    stage(sets[1]);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(5);
    rst_n = 1'b1;
    apply_staged();
    read_status(state, pending, error);
    note($sformatf("regs: APPLY written right after a core reset; STATE %0d PENDING %0d after its response",
                   state, pending));
    if (state != STATE_CLEAR)
      fail($sformatf("regs: STATE %0d right after APPLY following a core reset, so APPLY in CLEAR was not exercised", state));
    if (!pending)
      fail("regs: STATUS.PENDING clear after APPLY in CLEAR");
    wait_pending_clear(CLEAR_LIMIT + 200, "regs: APPLY in CLEAR");
    expect_status(STATE_ACCUMULATE, 0, "regs: after CLEAR with a set applied");
    queue_random_atoms(20, 0, 1);
    wait_timesteps(timesteps_seen + 1, 6000);
    wait_quiet(2000);
    check_counters("regs: after the core reset");
  endtask

  // ==========================================================================
  // Run: flush
  // ==========================================================================

  task automatic test_flush();
    config_set_t set;
    int          target;
    int          delays [4];
    int          first;
    int          first_atom;
    longint      offset;
    bit          after_edge;
    string       split;
    string       offsets;

    // during CLEAR and IDLE
    flush_core();
    wait_state(STATE_IDLE, CLEAR_LIMIT + 100, "flush: CLEAR ends");
    flush_core();
    wait_cycles(40);
    if (timesteps_seen != 0 || readout_valid_seen)
      fail("flush: a FLUSH in IDLE started a readout");

    // FLUSH without atoms gives a full mesh of zeros
    set = random_set(16, 16, 8);
    stage(set);
    apply_staged();
    wait_pending_clear(CLEAR_LIMIT + 200, "flush: first APPLY");
    wait_state(STATE_ACCUMULATE, 200, "flush: first APPLY");
    wait_cycles(SETTLE_CYCLES);
    flush_core();
    wait_timesteps(1, 2000);
    set = unit_set(9, 9, 5);
    stage(set);
    apply_staged();
    wait_pending_clear(200, "flush: second set");
    wait_cycles(SETTLE_CYCLES);
    flush_core();
    wait_timesteps(2, 2000);
    wait_quiet(2000);
    check_counters("flush: no atoms");

    // FLUSH with atoms in the input buffer
    set = random_set(12, 12, 6);
    stage(set);
    apply_staged();
    delays = '{0, 3, 5, 7};
    for (int d = 0; d < 4; d++) begin
      target = timesteps_seen + 2;
      for (int a = 0; a < 30; a++)
        queue_atom(random_atom(), a == 29, 0);
      wait_atoms(atoms_taken + 8 + d, 2000);
      wait_cycles(delays[d]);
      flush_core();
      wait_timesteps(target, 8000);
      wait_quiet(2000);
    end
    check_counters("flush: atoms in the buffer");

    // FLUSH racing three atoms, which the core splits at the clk edge after
    // BVALID rises. Each try starts on the same clk_reg phase, so the offsets
    // step the first atom one edge at a time across that edge.
    split        = "";
    offsets      = "";
    after_edge   = 1'b0;
    for (int d = 0; d < 8; d++) begin
      target = timesteps_seen + 2;
      wait_cycles(SETTLE_CYCLES);
      register_step();
      first      = collecting_timestep;
      first_atom = stored_atoms;
      fork
        flush_core();
        begin
          wait_cycles(d);
          for (int a = 0; a < 3; a++)
            queue_atom(random_atom(), 1'b0, 0);
        end
      join
      queue_random_atoms(4, 0, 1);
      wait_timesteps(target, 8000);
      wait_quiet(2000);
      split   = {split, $sformatf(" %0d", timestep_atoms[first])};
      offset  = atom_accept_cycle[first_atom] - flush_seen_cycle;
      offsets = {offsets, $sformatf(" %0d", offset)};
      if (offset == 1)
        after_edge = 1'b1;
    end
    note($sformatf("flush: atoms of three ahead of the FLUSH at offsets 0 to 7:%s", split));
    note($sformatf("flush: first racing atom taken at these edges after the one at which the core saw FLUSH:%s", offsets));
    // The design may hold atom_ready low there, which leaves this case open.
    if (!after_edge)
      note("flush: no atom was taken on the edge after FLUSH with the input buffer empty, so that case was not seen");
    check_counters("flush: racing atoms");

    // FLUSH with the input buffer empty and an atom in the datapath
    for (int a = 0; a < 12; a++)
      queue_atom(random_atom(), a == 11, 30);
    wait_atoms(atoms_taken + 5, 2000);
    flush_core();
    wait_timesteps(timesteps_seen + 2, 8000);
    wait_quiet(2000);
    check_counters("flush: buffer empty");

    // FLUSH in READOUT is ignored
    ready_mode = READY_LOW;
    queue_random_atoms(10, 0, 1);
    target = timesteps_seen + 1;
    wait_readout_valid(4000, "flush: FLUSH in READOUT");
    flush_core();
    expect_status(STATE_READOUT, -1, "flush: FLUSH in READOUT");
    queue_random_atoms(12, 0, 1);
    ready_mode = READY_STEADY;
    wait_timesteps(target + 1, 8000);
    wait_quiet(2000);

    // FLUSH in DRAIN is ignored
    set = unit_set(9, 9, 5);
    stage(set);
    apply_staged();
    wait_pending_clear(200, "flush: 9x9x5");
    for (int a = 0; a < 6; a++)
      queue_atom(biased_atom(set), 1'b0, 0);
    queue_atom(placed_atom(2, 7, 2, 8, 2, 9, 32'hF000_0000, set), 1'b1, 0);
    target = timesteps_seen + 1;
    while (send_words.size() > 0)
      @(negedge clk);
    begin
      int  state;
      bit  pending;
      bit  error;
      bit  drain_seen;
      drain_seen = 1'b0;
      for (int poll = 0; poll < 40 && !drain_seen; poll++) begin
        read_status(state, pending, error);
        drain_seen = (state == STATE_DRAIN);
      end
      if (!drain_seen)
        fail("flush: STATUS.STATE never read DRAIN after atom_last, so FLUSH in DRAIN was not exercised");
      flush_override = FLUSH_IGNORED;
      flush_core();
      read_status(state, pending, error);
      note($sformatf("flush: FLUSH written in DRAIN; STATE %0d right after its response", state));
      if (state != STATE_DRAIN)
        note("flush: DRAIN may have ended before the core saw FLUSH");
    end
    queue_biased_atoms(set, 12, 0, 1);
    wait_timesteps(target + 1, 8000);
    wait_quiet(2000);
    check_counters("flush: outside ACCUMULATE");
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================

  task automatic test_reset_core();
    config_set_t set;
    logic [31:0] value;
    logic [1:0]  response;
    bit          aborted;
    bit          polling;
    int          low_cycles;
    int          base_atoms;
    int          base_beats;

    set = random_set(8, 8, 4);
    stage(set);

    for (int e = 0; e < 12; e++) begin
      apply_staged();
      wait_pending_clear(CLEAR_LIMIT + 300, $sformatf("reset_core %0d: APPLY", e));
      ready_mode    = (e % 2 == 1) ? READY_RANDOM : READY_STEADY;
      ready_percent = 60;

      // atoms for the first eight events, a readout for the rest
      base_atoms = atoms_taken;
      base_beats = beats_checked;
      if (e < 8) begin
        for (int a = 0; a < 40; a++)
          queue_atom(random_atom(), a == 39, 0);
        wait_atoms(base_atoms + 6, 2000);
        wait_cycles(e);
      end else begin
        queue_random_atoms(10, 0, 1);
        while (beats_checked < base_beats + e - 5)
          @(negedge clk);
        wait_cycles(e - 8);
      end

      // A read polls across the reset. On even events a write waits
      // through it, on odd ones a write is offered in the first cycle after.
      polling    = 1'b1;
      low_cycles = 4 + e % 3;
      fork
        begin
          while (polling)
            axi_read(ADDR_STATUS, 0, value, response, aborted);
        end
        begin
          if (e % 2 == 0) begin
            wait_cycles(3);
            axi_write(ADDR_H01, random_word(), 4'hF, e % 3, 1, 0, response, aborted);
          end
        end
        begin
          rst_n = 1'b0;
          wait_cycles(low_cycles);
          send_stop = 1'b1;
          while (send_stop)
            @(negedge clk);
          while (clk_reg !== 1'b0)
            @(negedge clk);
          rst_n = 1'b1;
          queue_atom(random_atom(), 1'b0, 0);
          if (e % 2 == 1)
            axi_write(ADDR_H02, random_word(), 4'hF, 0, 0, 0, response, aborted, 1'b1);
          wait_cycles(40);
          polling = 1'b0;
        end
      join

      // staging kept, counters and sets lost, the core waiting for APPLY
      read_register(ADDR_GRID, value);
      read_register(ADDR_H00, value);
      read_register(ADDR_H01, value);
      read_register(ADDR_H02, value);
      read_register(ADDR_H22, value);
      wait_state(STATE_IDLE, CLEAR_LIMIT + 100, $sformatf("reset_core %0d: CLEAR ends", e));
      expect_status(STATE_IDLE, 0, $sformatf("reset_core %0d: after CLEAR", e));
      wait_cycles(60);
      if (timestep_atoms[collecting_timestep] != 0)
        fail($sformatf("reset_core %0d: an atom was taken in IDLE after the reset", e));
      read_register(ADDR_ATOMS, value);
      if (value != 0)
        fail($sformatf("reset_core %0d: ATOMS %0d after the reset", e, value));
      read_register(ADDR_CONFLICTS, value);
      if (value != 0)
        fail($sformatf("reset_core %0d: CONFLICTS %0d after the reset", e, value));
      read_register(ADDR_TIMESTEPS, value);
      if (value != 0)
        fail($sformatf("reset_core %0d: TIMESTEPS %0d after the reset", e, value));

      // the waiting atom starts a fresh timestep once a set is applied
      if (e % 4 == 3) begin
        set = random_set(8 + e % 9, 16 - e % 5, 4 + e % 5);
        stage(set);
      end
      apply_staged();
      queue_random_atoms(8, 0, 1);
      wait_timesteps(timesteps_seen + 1, 4000);
      wait_quiet(2000);
      check_counters($sformatf("reset_core %0d", e));
    end
    ready_mode = READY_STEADY;
  endtask

  // ==========================================================================
  // Run: reset_reg
  // ==========================================================================

  task automatic register_reset_pulse(input int event_number, input int kind);
    logic [31:0] value;
    logic [1:0]  response;
    bit          aborted;
    int          state;
    bit          pending;
    bit          error;

    // STATUS.ERROR set beforehand, so that its reset is seen
    read_register(12'h080, value);
    fork
      begin
        case (kind)
          0: axi_read(ADDR_H00, 8, value, response, aborted);
          1: axi_write(ADDR_H01, random_word(), 4'hF, 1, 6, 0, response, aborted);
          2: axi_write(ADDR_H02, random_word(), 4'hF, 0, 0, 8, response, aborted);
          default: axi_read(ADDR_GRID, 0, value, response, aborted);
        endcase
      end
      begin
        repeat (1 + event_number % 3) register_step();
        rst_reg_n = 1'b0;
        repeat (4 + event_number % 2) register_step();
        rst_reg_n = 1'b1;
      end
    join

    // an access in the first cycle after the reset ends
    if (event_number % 2 == 0)
      axi_read(ADDR_GRID, 0, value, response, aborted, 1'b1);
    else
      axi_write(ADDR_H11, random_word(), 4'hF, 0, 0, 0, response, aborted, 1'b1);
    if (aborted)
      fail($sformatf("reset_reg %0d: the access offered right after the reset did not complete", event_number));
    read_register(ADDR_GRID, value);
    read_register(ADDR_H00, value);
    read_register(ADDR_H01, value);
    read_register(ADDR_H02, value);
    read_register(ADDR_H11, value);
    read_status(state, pending, error);
    if (error)
      fail($sformatf("reset_reg %0d: STATUS.ERROR still set after the register reset", event_number));
  endtask

  task automatic test_reset_reg();
    config_set_t first_set;
    config_set_t second_set;
    int          state;
    bit          pending;
    bit          error;
    int          target;

    first_set  = random_set(12, 12, 6);
    second_set = random_set(16, 10, 8);
    stage(first_set);
    apply_staged();

    // a long timestep with a set pending behind it
    target = timesteps_seen + 1;
    for (int a = 0; a < 100; a++)
      queue_atom(random_atom(), a == 99, 0);
    wait_atoms(atoms_taken + 2, 2000);
    stage(second_set);
    apply_staged();
    expect_status(STATE_ACCUMULATE, 1, "reset_reg: set pending");

    for (int e = 0; e < 3; e++)
      register_reset_pulse(e, e);
    expect_status(-1, 1, "reset_reg: pending set after three register resets");

    // during the readout, with the next timestep behind it
    ready_mode    = READY_RANDOM;
    ready_percent = 50;
    queue_random_atoms(30, 0, 1);
    wait_readout_valid(8000, "reset_reg: readout");
    register_reset_pulse(3, 3);
    register_reset_pulse(4, 0);
    wait_timesteps(target, 8000);
    ready_mode = READY_STEADY;
    register_reset_pulse(5, 1);
    wait_timesteps(target + 1, 8000);
    wait_quiet(2000);
    expect_status(STATE_ACCUMULATE, 0, "reset_reg: after both timesteps");
    check_counters("reset_reg");

    // staging back at reset values works as a set
    apply_staged();
    wait_pending_clear(200, "reset_reg: reset values applied");
    queue_random_atoms(10, 0, 1);
    wait_timesteps(target + 2, 4000);
    wait_quiet(2000);
    check_counters("reset_reg: reset set");
  endtask

  // ==========================================================================
  // Run: weights
  // ==========================================================================

  // An atom on the 16 x 16 x 8 unit grid whose product of one kind lands on
  // a tie of rnd16 (residue 2^15) or one below it: kind 0 qz, 1 p, 2 wxy.
  // The charge is chosen so that a qz or wxy off by one changes some point.
  function automatic logic [127:0] tie_atom(int kind);
    int           m [3];
    int           w [3];
    logic [63:0]  weights [3];
    logic [127:0] word;
    longint       residue;
    longint       low;
    longint       period;
    longint       weight;
    longint       wxy;
    longint       qz;
    longint       q;
    longint       product;
    int           i;
    int           j;
    int           k;
    int           whole [3];
    bit           found;
    bit           sensitive;

    for (int d = 0; d < 3; d++) begin
      m[d]     = $urandom_range(0, (d == 2) ? 7 : 15);
      w[d]     = $urandom_range(0, 65535);
      whole[d] = $urandom_range(0, 4000) - 2000;
    end
    residue = $urandom_range(0, 1) ? 32768 : 32767;
    i       = $urandom_range(0, 3);
    j       = $urandom_range(0, 3);
    k       = $urandom_range(0, 3);

    // wxy: Wy_j is solved for, then found as W2 or W3 of some w
    if (kind == 2) begin
      found = 1'b0;
      for (int attempt = 0; attempt < 200 && !found; attempt++) begin
        w[0]       = $urandom_range(0, 65535);
        i          = $urandom_range(0, 3);
        weights[0] = spline_weights(w[0]);
        weight     = longint'(weights[0][16*i +: 16]);
        low        = solve_modulo16(weight, residue, period);
        if (low < 0)
          low = solve_modulo16(weight, 32768, period);
        for (longint value = low; value >= 0 && value <= 43691 && !found; value += period) begin
          j     = (value <= 10922) ? 3 : 2;
          w[1]  = weight_fraction_for(j, value);
          found = (w[1] >= 0);
        end
      end
      if (!found) begin
        fail("bench: no wxy tie found in 200 draws");
        w[1] = 0;
      end
    end

    for (int d = 0; d < 3; d++)
      weights[d] = spline_weights(w[d]);
    wxy    = rnd16(longint'(weights[0][16*i +: 16]) * longint'(weights[1][16*j +: 16]));
    weight = longint'(weights[2][16*k +: 16]);
    // A small Wz would need a charge out of range, so W1 (never below 10923)
    // is taken instead
    if (weight < 256) begin
      k      = 1;
      weight = longint'(weights[2][16*k +: 16]);
    end

    case (kind)
      0: begin
        low = solve_modulo16(weight, residue, period);
        if (low < 0)
          low = solve_modulo16(weight, 32768, period);
        sensitive = 1'b0;
        for (int attempt = 0; attempt < 64 && !sensitive; attempt++) begin
          q  = longint'($signed(32'(floor_divide(longint'($signed(random_word())), period) * period + low)));
          qz = rnd16(q * weight);
          for (int a = 0; a < 4; a++)
            for (int b = 0; b < 4; b++) begin
              product = rnd16(longint'(weights[0][16*a +: 16]) * longint'(weights[1][16*b +: 16]));
              if (rnd16((qz - 1) * product) != rnd16(qz * product) &&
                  rnd16((qz + 1) * product) != rnd16(qz * product))
                sensitive = 1'b1;
            end
        end
        if (((q * weight) & 65535) != residue && ((q * weight) & 65535) != 32768)
          fail($sformatf("bench: qz tie construction gives residue %0d", (q * weight) & 65535));
      end
      1: begin
        if (wxy == 0) begin
          i   = 1;
          j   = 1;
          wxy = rnd16(longint'(weights[0][16*i +: 16]) * longint'(weights[1][16*j +: 16]));
        end
        low = solve_modulo16(wxy, residue, period);
        if (low < 0)
          low = solve_modulo16(wxy, 32768, period);
        qz = floor_divide(longint'($urandom_range(0, 32'(weight) << 15)) - (weight << 14), period) * period + low;
        q  = -floor_divide(-(qz * 65536 - 32768), weight);
        if (rnd16(q * weight) != qz)
          fail($sformatf("bench: charge %0d does not round to qz %0d", q, qz));
        if (((qz * wxy) & 65535) != residue && ((qz * wxy) & 65535) != 32768)
          fail($sformatf("bench: p tie construction gives residue %0d", (qz * wxy) & 65535));
      end
      default: begin
        if ($urandom_range(0, 1))
          q = $urandom_range(32'h1000_0000, 32'h7FFF_FFFF);
        else
          q = -longint'($urandom_range(32'h1000_0000, 32'h7FFF_FFFF));
      end
    endcase

    word = atom_word(unit_coordinate(m[0], w[0], 16, whole[0]),
                     unit_coordinate(m[1], w[1], 16, whole[1]),
                     unit_coordinate(m[2], w[2], 8, whole[2]), 32'(q));
    if (weight_fraction(fraction(ONE_30, word[31:0], 32'h0, word[63:32], 32'h0, word[95:64]), 16) != w[0] ||
        weight_fraction(fraction(ONE_30, word[63:32], 32'h0, word[95:64], 32'h0, 32'h0), 16) != w[1] ||
        weight_fraction(fraction(ONE_30, word[95:64], 32'h0, 32'h0, 32'h0, 32'h0), 8) != w[2])
      fail("bench: a tie atom does not land on its weight fractions");
    return word;
  endfunction

  task automatic test_weights();
    config_set_t set;
    config_set_t extreme;
    logic [31:0] charges [5];
    logic [31:0] coordinates [6];
    int          extremes [4];
    int          k;

    charges     = '{32'h7FFF_FFFF, 32'h8000_0000, 32'h0000_0001, 32'hFFFF_FFFF, 32'h8000_0001};
    coordinates = '{32'h7FFF_FFFF, 32'h8000_0000, 32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0001, 32'h8000_0001};
    extremes    = '{0, 65535, 1, 65534};

    // w at 0 and just below 1 in each dimension, m at both ends
    for (int g = 0; g < 2; g++) begin
      set = (g == 0) ? unit_set(8, 8, 4) : unit_set(16, 16, 8);
      stage(set);
      apply_staged();
      k = 0;
      for (int a = 0; a < 64; a++) begin
        queue_atom(placed_atom((a & 1) ? int'(set.kx) - 1 : 0, extremes[a % 4],
                               (a & 2) ? int'(set.ky) - 1 : $urandom_range(0, int'(set.ky) - 1), extremes[(a / 4) % 4],
                               (a & 4) ? int'(set.kz) - 1 : $urandom_range(0, int'(set.kz) - 1), extremes[(a / 16) % 4],
                               charges[a % 5], set), a == 63, 0);
      end
      wait_timesteps(timesteps_seen + 1, 4000);
      wait_quiet(2000);
      check_counters("weights: w at the ends");
    end

    // the case of DR-10: x = -1.25, H00 = 0.1 gives w = 0 at Kx = 16
    set     = unit_set(16, 16, 8);
    set.h00 = 32'h0666_6666;
    stage(set);
    apply_staged();
    for (int a = 0; a < 8; a++)
      queue_atom(atom_word(32'hFFEC_0000, random_word(), random_word(), charges[a % 5]), a == 7, 0);
    wait_timesteps(timesteps_seen + 1, 4000);
    wait_quiet(2000);
    check_counters("weights: DR-10");

    // extreme coefficients, coordinates and charges on both grid sizes
    for (int g = 0; g < 2; g++) begin
      extreme     = (g == 0) ? unit_set(8, 8, 4) : unit_set(16, 16, 8);
      extreme.h00 = 32'h7FFF_FFFF;
      extreme.h01 = 32'h8000_0000;
      extreme.h02 = 32'h7FFF_FFFF;
      extreme.h11 = 32'h8000_0000;
      extreme.h12 = 32'hC000_0000;
      extreme.h22 = (g == 0) ? 32'h7FFF_FFFF : 32'h8000_0001;
      stage(extreme);
      apply_staged();
      for (int a = 0; a < 36; a++)
        queue_atom(atom_word(coordinates[a % 6], coordinates[(a / 6) % 6], coordinates[(a + 3) % 6],
                             charges[a % 5]), a == 35, 0);
      wait_timesteps(timesteps_seen + 1, 4000);
      wait_quiet(2000);
      check_counters("weights: extreme box");
    end

    // products on a rounding tie or one below it
    set = unit_set(16, 16, 8);
    stage(set);
    apply_staged();
    for (int a = 0; a < 60; a++)
      queue_atom(tie_atom(a % 3), a == 59, 0);
    wait_timesteps(timesteps_seen + 1, 4000);
    wait_quiet(2000);
    check_counters("weights: rounding ties");

    // sums that wrap: many full-scale charges on one point
    set = unit_set(16, 16, 8);
    stage(set);
    apply_staged();
    for (int a = 0; a < 24; a++)
      queue_atom(placed_atom(5, 0, 5, 0, 3, 0, (a % 3 == 2) ? 32'h8000_0000 : 32'h7FFF_FFFF, set), a == 23, 0);
    wait_timesteps(timesteps_seen + 1, 4000);
    wait_quiet(2000);
    check_counters("weights: wrapping sums");
  endtask

  // ==========================================================================
  // Run: forward
  // ==========================================================================

  // Atom n+1's group g (g = 0 to 3) issues g + 1 cycles after atom n's
  // group 7 and meets its points when m moves as below; "other half" moves
  // z by two more within the same word.
  function automatic void next_forward_index(int distance, bit other_half, config_set_t set,
                                             inout int mx, inout int my, inout int mz);
    int kx;
    int ky;
    int kz;
    int shift_x;
    int shift_y;
    int shift_z;
    int low_z;
    kx = int'(set.kx);
    ky = int'(set.ky);
    kz = int'(set.kz);
    case (distance)
      1:       begin shift_x = 2; shift_y = 2; shift_z = 2; end
      2:       begin shift_x = 0; shift_y = 2; shift_z = 2; end
      3:       begin shift_x = 2; shift_y = 0; shift_z = 2; end
      default: begin shift_x = 0; shift_y = 0; shift_z = 2; end
    endcase
    low_z = (mz + kz - 1) % kz;
    if (other_half && low_z % 2 == 0)
      shift_z += ((low_z >> 1) % 2 == 0) ? 2 : -2;
    mx = (mx + shift_x) % kx;
    my = (my + shift_y) % ky;
    mz = (mz + shift_z + kz) % kz;
  endfunction

  // Word and half of bank 0 that group "group" of an atom at m writes, and
  // the m that makes it write a given word and half. The group's pairs then
  // start on even indices, so all eight banks see the same word and half.
  function automatic void index_for_word(int word, int half, int group,
                                         output int mx, output int my, output int mz);
    mx = (2 * ((word >> 4) & 7) + 3 - 2 * (group & 1) + 16) % 16;
    my = (2 * ((word >> 1) & 7) + 3 - 2 * ((group >> 1) & 1) + 16) % 16;
    mz = (4 * (word & 1) + 2 * half + 3 - 2 * ((group >> 2) & 1) + 8) % 8;
  endfunction

  function automatic void queue_forward_chain(config_set_t set, int count, int gap_most);
    int mx;
    int my;
    int mz;
    mx = $urandom_range(0, int'(set.kx) - 1);
    my = $urandom_range(0, int'(set.ky) - 1);
    mz = 1;
    for (int a = 0; a < count; a++) begin
      queue_atom(placed_atom(mx, $urandom_range(0, 65535), my, $urandom_range(0, 65535),
                             mz, $urandom_range(0, 65535), random_charge(), set),
                 a == count - 1, (gap_most > 0) ? $urandom_range(1, gap_most) : 0);
      next_forward_index(1 + (a % 4), (a / 4) % 2 == 1, set, mx, my, mz);
    end
  endfunction

  // The pipeline model's cases are updates of one slice (cycle, word, half,
  // value). From the ports each update becomes one of a run of back-to-back
  // atoms whose chosen group writes that word and half. Distances of up to
  // 15 cycles are kept where the group order allows, others grow to 8 or
  // more. The start edge, the values and the other 63 points of each atom
  // follow from the atoms and are not those of the file.
  localparam int CASE_WORDS = 4096;
  logic [31:0] case_words [CASE_WORDS];

  task automatic run_forwarding_file(input string name);
    string        path;
    int           file;
    int           records;
    int           timesteps;
    int           group;
    int           previous_group;
    longint       previous_cycle;
    int           mx;
    int           my;
    int           mz;
    int           count;
    int           updates;
    logic [127:0] words [$];
    bit           lasts [$];
    config_set_t  set;

    path = {"tests/cases/", name};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("forward: %s is missing, so its case was not run", path));
      return;
    end
    $fclose(file);
    for (int w = 0; w < CASE_WORDS; w++)
      case_words[w] = 32'hE0F0_E0F0;
    $readmemh(path, case_words);

    // The timestep before leaves charge on words 7f and 00 and ends with an
    // atom whose last group writes word 00, the first word read out.
    set = unit_set(16, 16, 8);
    stage(set);
    apply_staged();
    for (int a = 0; a < 6; a++)
      queue_atom(random_atom(), 1'b0, 0);
    queue_atom(placed_atom(1, 100, 1, 200, 7, 300, 32'h4000_0000, set), 1'b0, 0);
    queue_atom(placed_atom(1, 400, 1, 500, 1, 600, 32'h4000_0000, set), 1'b1, 0);

    // the file's timesteps waiting in the input buffer behind it
    records        = 0;
    updates        = 0;
    timesteps      = 0;
    count          = 0;
    previous_group = 7;
    previous_cycle = -100;
    while (4 * records + 3 < CASE_WORDS && case_words[4 * records] !== 32'hE0F0_E0F0) begin
      if (case_words[4 * records] == 32'hFFFF_FFFF) begin
        if (count > 0) begin
          lasts[lasts.size() - 1] = 1'b1;
          timesteps++;
        end
        count          = 0;
        previous_group = 7;
        previous_cycle = -100;
      end else begin
        if (count == 0)
          group = (case_words[4 * records] == 0) ? 0 : 7;
        else begin
          group = previous_group + int'(longint'(case_words[4 * records]) - previous_cycle) - 8;
          if (group < 0 || group > 7)
            group = 7;
        end
        index_for_word(int'(case_words[4 * records + 1]), int'(case_words[4 * records + 2]), group, mx, my, mz);
        words.push_back(placed_atom(mx, $urandom_range(0, 65535), my, $urandom_range(0, 65535),
                                    mz, $urandom_range(0, 65535), case_words[4 * records + 3], set));
        lasts.push_back(1'b0);
        previous_group = group;
        previous_cycle = longint'(case_words[4 * records]);
        count++;
        updates++;
      end
      records++;
    end
    if (count > 0) begin
      lasts[lasts.size() - 1] = 1'b1;
      timesteps++;
    end
    if (timesteps == 0) begin
      fail($sformatf("forward: %s holds no update", path));
      return;
    end
    foreach (words[a])
      queue_atom(words[a], lasts[a], 0);

    wait_timesteps(timesteps_seen + 1 + timesteps, 4000 + 400 * timesteps);
    wait_quiet(2000);
    note($sformatf("forward: %s, %0d updates in %0d timesteps replayed", name, updates, timesteps));
  endtask

  task automatic test_forward();
    config_set_t set;
    int          grids [3][3];
    string       names [10];

    // chains at distances 1 to 4, same point and other half
    grids = '{'{16, 16, 8}, '{8, 8, 4}, '{10, 12, 6}};
    for (int g = 0; g < 3; g++) begin
      set = unit_set(grids[g][0], grids[g][1], grids[g][2]);
      stage(set);
      apply_staged();
      queue_forward_chain(set, 64, 0);
      wait_timesteps(timesteps_seen + 1, 6000);
      wait_quiet(2000);
      check_counters($sformatf("forward: %0dx%0dx%0d", grids[g][0], grids[g][1], grids[g][2]));
    end

    // the same chain with idle cycles between atoms
    set = unit_set(16, 16, 8);
    stage(set);
    apply_staged();
    queue_forward_chain(set, 48, 6);
    wait_timesteps(timesteps_seen + 1, 6000);
    wait_quiet(2000);
    check_counters("forward: chain with gaps");

    names = '{"forwarding_distance1.txt", "forwarding_distance2.txt", "forwarding_distance3.txt",
              "forwarding_distance4.txt", "forwarding_youngest.txt", "forwarding_cex_depth2.txt",
              "forwarding_cex_drain.txt", "forwarding_cex_half.txt", "forwarding_cex_history.txt",
              "forwarding_cex_resume.txt"};
    for (int n = 0; n < 10; n++)
      run_forwarding_file(names[n]);
    check_counters("forward: cases of the pipeline model");
  endtask

  // ==========================================================================
  // Run: vectors
  // ==========================================================================

  logic [31:0] vector_words [MAX_WORDS];

  task automatic run_vector_file(input string name);
    string       path;
    int          file;
    int          position;
    int          timesteps;
    int          atoms;
    int          expected_conflicts;
    int          expected_beats;
    int          t;
    int          mismatches;
    int          model_mismatches;
    config_set_t set;
    logic [255:0] file_beat;

    path = {"tests/cases/", name};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("vectors: %s is missing, so it was not run", path));
      return;
    end
    $fclose(file);
    for (int w = 0; w < MAX_WORDS; w++)
      vector_words[w] = 32'hE0F0_E0F0;
    $readmemh(path, vector_words);

    position  = 0;
    timesteps = int'(vector_words[position]);
    position++;
    if (timesteps < 1 || timesteps > 64) begin
      fail($sformatf("vectors: %s gives %0d timesteps", path, timesteps));
      return;
    end

    for (int s = 0; s < timesteps; s++) begin
      set.kx  = 5'(vector_words[position]);
      set.ky  = 5'(vector_words[position + 1]);
      set.kz  = 4'(vector_words[position + 2]);
      set.h00 = vector_words[position + 3];
      set.h01 = vector_words[position + 4];
      set.h02 = vector_words[position + 5];
      set.h11 = vector_words[position + 6];
      set.h12 = vector_words[position + 7];
      set.h22 = vector_words[position + 8];
      position += 9;
      atoms = int'(vector_words[position]);
      position++;
      if (position + 5 * atoms + 2 >= MAX_WORDS) begin
        fail($sformatf("vectors: %s timestep %0d runs past the end of the file", path, s));
        return;
      end

      stage(set);
      apply_staged();
      wait_pending_clear(CLEAR_LIMIT + 200, $sformatf("vectors: %s timestep %0d", name, s));
      t = collecting_timestep;
      for (int a = 0; a < atoms; a++) begin
        queue_atom(atom_word(vector_words[position], vector_words[position + 1],
                             vector_words[position + 2], vector_words[position + 3]),
                   vector_words[position + 4][0], 0);
        position += 5;
      end
      expected_conflicts = int'(vector_words[position]);
      expected_beats     = int'(vector_words[position + 1]);
      position += 2;

      wait_timesteps(timesteps_seen + 1, 40 * atoms + 4000);
      wait_quiet(2000);

      if (received_timestep != t) begin
        fail($sformatf("vectors: %s timestep %0d was not read out as one mesh", name, s));
        return;
      end
      if (expected_conflicts != timestep_conflicts[t])
        fail($sformatf("vectors: %s timestep %0d: the file gives %0d conflict cycles, the bench %0d",
                       name, s, expected_conflicts, timestep_conflicts[t]));
      if (expected_beats != timestep_beats[t])
        fail($sformatf("vectors: %s timestep %0d: the file gives %0d beats, the design sent %0d",
                       name, s, expected_beats, timestep_beats[t]));
      mismatches       = 0;
      model_mismatches = 0;
      for (int b = 0; b < expected_beats && b < 256; b++) begin
        for (int k = 0; k < 8; k++)
          file_beat[32*k +: 32] = vector_words[position + 8 * b + k];
        if (b < timestep_beats[t] && received_beats[b] !== file_beat) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("vectors: %s timestep %0d beat %0d: design %h, file %h",
                           name, s, b, received_beats[b], file_beat));
        end
        if (expected_beat(timestep_config[t], b) !== file_beat)
          model_mismatches++;
      end
      if (mismatches > 4)
        fail($sformatf("vectors: %s timestep %0d: %0d beats differ from the file in all", name, s, mismatches));
      if (model_mismatches != 0)
        fail($sformatf("vectors: %s timestep %0d: %0d beats of the file differ from the bench's reference",
                       name, s, model_mismatches));
      position += 8 * expected_beats;
    end

    if (vector_words[position] !== 32'hE0F0_E0F0)
      fail($sformatf("vectors: %s has no end marker after %0d timesteps", path, timesteps));
    check_counters($sformatf("vectors: %s", name));
    note($sformatf("vectors: %s, %0d timesteps compared", name, timesteps));
  endtask

  task automatic test_vectors();
    string names [4];
    names = '{"vectors_even.hex", "vectors_odd.hex", "vectors_kz56.hex", "vectors_extreme.hex"};
    for (int n = 0; n < 4; n++)
      run_vector_file(names[n]);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : sequence_main
    void'($value$plusargs("test=%s", test_name));
    open_timestep();
    readout_timestep = collecting_timestep;
    check_reference();

    reset_both(10);
    wait_cycles(4);
    case (test_name)
      "workload":     test_workload();
      "idle":         test_idle();
      "odd":          test_odd();
      "kz56":         test_kz56();
      "backpressure": test_backpressure();
      "regs":         test_regs();
      "flush":        test_flush();
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      "weights":      test_weights();
      "forward":      test_forward();
      "vectors":      test_vectors();
      default:        fail($sformatf("no test named %s", test_name));
    endcase

    wait_cycles(8);
    note($sformatf("%0d atoms, %0d meshes, %0d beats, %0d AXI writes and %0d reads checked",
                   atoms_taken, timesteps_seen, beats_checked, writes_checked, reads_checked));
    note($sformatf("%0d meshes read out under steady mesh_ready, each checked for one beat per cycle",
                   steady_meshes));
    note($sformatf("%0d APPLY and %0d FLUSH commands seen by the core, %0d FLUSH ignored, %0d core and %0d register resets",
                   applies_seen, flushes_acted + flushes_ignored, flushes_ignored, core_resets, register_resets));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d failed checks", test_name, failures);
    $finish;
  end

endmodule
