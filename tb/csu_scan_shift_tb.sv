// ============================================================================
// csu_scan_shift_tb.sv : scan shift of every chain on the csu netlist
// ============================================================================

`timescale 1ns/10ps

module csu_scan_shift_tb;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  reg          clk;
  reg          clk_reg;
  reg          rst_n;
  reg          rst_reg_n;
  reg          atom_valid;
  reg  [127:0] atom_data;
  reg          atom_last;
  wire         atom_ready;
  wire         mesh_valid;
  wire [255:0] mesh_data;
  wire         mesh_last;
  reg          mesh_ready;
  reg          s_axil_awvalid;
  wire         s_axil_awready;
  reg  [11:0]  s_axil_awaddr;
  reg          s_axil_wvalid;
  wire         s_axil_wready;
  reg  [31:0]  s_axil_wdata;
  reg  [3:0]   s_axil_wstrb;
  wire         s_axil_bvalid;
  reg          s_axil_bready;
  wire [1:0]   s_axil_bresp;
  reg          s_axil_arvalid;
  wire         s_axil_arready;
  reg  [11:0]  s_axil_araddr;
  wire         s_axil_rvalid;
  reg          s_axil_rready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  reg          scan_en;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;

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
  // Chains
  // ==========================================================================

  localparam integer CHAINS     = 16;
  localparam integer MAX_CYCLES = 40000;

  integer chain_length    [0:CHAINS-1];
  reg     chain_inverting [0:CHAINS-1];
  integer chain_inverters [0:CHAINS-1];
  integer errors          [0:CHAINS-1];
  integer compared        [0:CHAINS-1];
  integer first_error     [0:CHAINS-1];

  // Lengths traced from the netlist by scripts/scan_chains.py. A length of
  // -1 marks a chain of another group, and 0 a chain that was not traced.
  task load_chains;
    begin
      `include "chains.svh"
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain gets zeros, then ones, then a random stream, each as long as
  // the longest chain, and a further such stretch to bring the last bits out.
  reg     [CHAINS-1:0] stream [0:MAX_CYCLES-1];
  real    period_ns;
  integer seed;
  integer random_state;
  integer longest;
  integer cycles;
  integer cycle;
  integer chain;
  integer failed;
  reg     expected;

  initial begin
    period_ns = 10.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    seed = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed;
    load_chains;

    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain]      = 0;
      compared[chain]    = 0;
      first_error[chain] = -1;
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    cycles = 4 * longest;
    if (longest == 0 || cycles > MAX_CYCLES) begin
      $display("SCAN-SHIFT FAIL longest chain of %0d flops is out of range", longest);
      $finish;
    end
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      if (cycle < longest)
        stream[cycle] = {CHAINS{1'b0}};
      else if (cycle < 2 * longest)
        stream[cycle] = {CHAINS{1'b1}};
      else
        stream[cycle] = $random(random_state);
    end

    // functional inputs quiet, resets held, scan enabled throughout
    clk            = 1'b0;
    clk_reg        = 1'b0;
    rst_n          = 1'b0;
    rst_reg_n      = 1'b0;
    atom_valid     = 1'b0;
    atom_data      = 128'h0;
    atom_last      = 1'b0;
    mesh_ready     = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = 12'h0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = 32'h0;
    s_axil_wstrb   = 4'h0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = 12'h0;
    s_axil_rready  = 1'b0;
    scan_en        = 1'b1;
    scan_in        = {CHAINS{1'b0}};

    // A bit set up before rising edge k reaches scan_out after edge
    // k + length - 1 and is read just before edge k + length.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (chain_length[chain] > 0 && cycle >= chain_length[chain]) begin
          expected = stream[cycle - chain_length[chain]][chain] ^ chain_inverting[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              first_error[chain] = cycle;
            errors[chain] = errors[chain] + 1;
          end
        end
      end
      scan_in = stream[cycle];
      #(period_ns / 2.0);
      clk     = 1'b1;
      clk_reg = 1'b1;
      #(period_ns / 2.0);
      clk     = 1'b0;
      clk_reg = 1'b0;
    end

    // verdict
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_length[chain] == 0) begin
        failed = failed + 1;
        $display("scan-shift chain %2d: not simulated, no traced length", chain);
      end else if (chain_length[chain] > 0) begin
        if (errors[chain] != 0 || compared[chain] < 3 * longest) begin
          failed = failed + 1;
          $display("scan-shift chain %2d: length %4d, %0d inverters, scan_out %0s: FAIL, %0d of %0d bits wrong, first at cycle %0d",
                   chain, chain_length[chain], chain_inverters[chain], chain_inverting[chain] ? "inverted" : "true",
                   errors[chain], compared[chain], first_error[chain]);
        end else begin
          $display("scan-shift chain %2d: length %4d, %0d inverters, scan_out %0s: PASS, %0d bits compared",
                   chain, chain_length[chain], chain_inverters[chain], chain_inverting[chain] ? "inverted" : "true",
                   compared[chain]);
        end
      end
    end
    $display("scan-shift: %0d cycles of %0.1f ns, seed %0d", cycles, period_ns, seed);
    if (failed == 0)
      $display("SCAN-SHIFT PASS");
    else
      $display("SCAN-SHIFT FAIL %0d chains", failed);
    $finish;
  end

endmodule
