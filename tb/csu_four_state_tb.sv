// ============================================================================
// csu_four_state_tb.sv : unknown-state reset check of csu for Icarus
// ============================================================================

`timescale 1ns/1ps

module csu_four_state_tb;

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
  // Clocks
  // ==========================================================================

  real    period_ns;
  integer edges;

  initial begin
    period_ns = 0.889;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    clk     = 1'b0;
    clk_reg = 1'b0;
    edges   = 0;
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      clk_reg = ~clk_reg;
      edges   = edges + 1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  reg     checking_core;
  reg     checking_register;
  integer checked_edges;
  integer reset_edges;
  integer unknown_count;
  reg     in_reset;

  task check_output(input [8*16:1] name, input unknown);
    begin
      if (unknown) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 20)
          $display("FOUR-STATE FAIL %0.3f ns, clk edge %0d: %0s is X or Z", $realtime, edges, name);
      end
    end
  endtask

  // Judged at the falling edge, on values that settled after the rising
  // one. Each domain is judged from its own E3 on.
  always @(negedge clk) begin
    if (checking_core) begin
      checked_edges = checked_edges + 1;
      if (in_reset)
        reset_edges = reset_edges + 1;
      check_output("atom_ready",     ^atom_ready === 1'bx);
      check_output("mesh_valid",     ^mesh_valid === 1'bx);
      check_output("mesh_last",      ^mesh_last === 1'bx);
      check_output("scan_out",       ^scan_out === 1'bx);
    end
    if (checking_register) begin
      check_output("s_axil_awready", ^s_axil_awready === 1'bx);
      check_output("s_axil_wready",  ^s_axil_wready === 1'bx);
      check_output("s_axil_bvalid",  ^s_axil_bvalid === 1'bx);
      check_output("s_axil_bresp",   ^s_axil_bresp === 1'bx);
      check_output("s_axil_arready", ^s_axil_arready === 1'bx);
      check_output("s_axil_rvalid",  ^s_axil_rvalid === 1'bx);
      check_output("s_axil_rresp",   ^s_axil_rresp === 1'bx);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  reg [8*32:1] x_input;
  reg          idle_atom_valid;
  reg          idle_awvalid;
  reg          idle_wvalid;
  reg          idle_arvalid;
  reg          idle_mesh_ready;
  reg          released_rst_n;
  reg          released_rst_reg_n;
  integer      waited;
  integer      beats;
  integer      atoms_sent;
  reg          mesh_done;

  // Sets valid at the falling edge of clk before a clk_reg edge and waits
  // until the address or data has been taken.
  task register_edge_ahead;
    begin
      @(negedge clk);
      while (clk_reg !== 1'b0)
        @(negedge clk);
    end
  endtask

  task write_register(input [11:0] address, input [31:0] data);
    reg address_done;
    reg data_done;
    reg response_done;
    begin
      register_edge_ahead;
      s_axil_awaddr  = address;
      s_axil_wdata   = data;
      s_axil_wstrb   = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid  = 1'b1;
      s_axil_bready  = 1'b1;
      address_done   = 1'b0;
      data_done      = 1'b0;
      response_done  = 1'b0;
      waited         = 0;
      while (s_axil_awvalid || s_axil_wvalid || s_axil_bready) begin
        #0.01;
        if (s_axil_awvalid && s_axil_awready === 1'b1)
          address_done = 1'b1;
        if (s_axil_wvalid && s_axil_wready === 1'b1)
          data_done = 1'b1;
        if (s_axil_bready && s_axil_bvalid === 1'b1)
          response_done = 1'b1;
        register_edge_ahead;
        if (response_done)
          s_axil_bready = 1'b0;
        if (address_done) begin
          s_axil_awvalid = idle_awvalid;
          s_axil_awaddr  = 12'hxxx;
        end
        if (data_done) begin
          s_axil_wvalid = idle_wvalid;
          s_axil_wdata  = 32'hxxxx_xxxx;
          s_axil_wstrb  = 4'hx;
        end
        waited = waited + 1;
        if (waited > 200) begin
          $display("FOUR-STATE FAIL write to %03h got no response", address);
          unknown_count = unknown_count + 1;
          s_axil_awvalid = idle_awvalid;
          s_axil_wvalid  = idle_wvalid;
          s_axil_bready  = 1'b0;
        end
      end
    end
  endtask

  task read_register(input [11:0] address);
    reg address_done;
    reg data_done;
    begin
      register_edge_ahead;
      s_axil_araddr  = address;
      s_axil_arvalid = 1'b1;
      s_axil_rready  = 1'b1;
      address_done   = 1'b0;
      data_done      = 1'b0;
      waited         = 0;
      while (s_axil_arvalid || s_axil_rready) begin
        #0.01;
        if (s_axil_arvalid && s_axil_arready === 1'b1)
          address_done = 1'b1;
        if (s_axil_rready && s_axil_rvalid === 1'b1)
          data_done = 1'b1;
        register_edge_ahead;
        if (data_done)
          s_axil_rready = 1'b0;
        if (address_done) begin
          s_axil_arvalid = idle_arvalid;
          s_axil_araddr  = 12'hxxx;
        end
        waited = waited + 1;
        if (waited > 200) begin
          $display("FOUR-STATE FAIL read of %03h got no data", address);
          unknown_count = unknown_count + 1;
          s_axil_arvalid = idle_arvalid;
          s_axil_rready  = 1'b0;
        end
      end
    end
  endtask

  task send_atom(input last);
    begin
      @(negedge clk);
      atom_valid = 1'b1;
      atom_data  = {$random, $random, $random, $random};
      atom_last  = last;
      waited     = 0;
      #0.01;
      while (atom_ready !== 1'b1 && waited < 2000) begin
        @(negedge clk);
        #0.01;
        waited = waited + 1;
      end
      if (waited >= 2000) begin
        $display("FOUR-STATE FAIL atom not taken");
        unknown_count = unknown_count + 1;
      end
      @(negedge clk);
      atom_valid = idle_atom_valid;
      atom_data  = 128'hx;
      atom_last  = 1'bx;
      atoms_sent = atoms_sent + 1;
    end
  endtask

  // A bad input stays unknown from the end of the reset on, wherever the
  // bench would otherwise hold it idle, to show the check failing.
  task release_inputs;
    begin
      idle_atom_valid    = (x_input == "atom_valid")     ? 1'bx : 1'b0;
      idle_awvalid       = (x_input == "s_axil_awvalid") ? 1'bx : 1'b0;
      idle_wvalid        = (x_input == "s_axil_wvalid")  ? 1'bx : 1'b0;
      idle_arvalid       = (x_input == "s_axil_arvalid") ? 1'bx : 1'b0;
      idle_mesh_ready    = (x_input == "mesh_ready")     ? 1'bx : 1'b1;
      released_rst_n     = (x_input == "rst_n")          ? 1'bx : 1'b1;
      released_rst_reg_n = (x_input == "rst_reg_n")      ? 1'bx : 1'b1;
      atom_valid     = idle_atom_valid;
      mesh_ready     = idle_mesh_ready;
      s_axil_awvalid = idle_awvalid;
      s_axil_wvalid  = idle_wvalid;
      s_axil_bready  = 1'b0;
      s_axil_arvalid = idle_arvalid;
      s_axil_rready  = 1'b0;
    end
  endtask

  always @(posedge clk)
    if (mesh_valid === 1'b1 && mesh_ready === 1'b1) begin
      beats = beats + 1;
      if (mesh_last === 1'b1)
        mesh_done = 1'b1;
    end

  initial begin
    x_input = "";
    if (!$value$plusargs("x_input=%s", x_input))
      x_input = "";
    checking_core     = 1'b0;
    checking_register = 1'b0;
    in_reset      = 1'b1;
    checked_edges = 0;
    reset_edges   = 0;
    unknown_count = 0;
    beats         = 0;
    atoms_sent    = 0;
    mesh_done     = 1'b0;

    // both resets from time zero, every other input unknown
    rst_n          = 1'b0;
    rst_reg_n      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 16'hxxxx;
    atom_valid     = 1'bx;
    atom_data      = 128'hx;
    atom_last      = 1'bx;
    mesh_ready     = 1'bx;
    s_axil_awvalid = 1'bx;
    s_axil_awaddr  = 12'hxxx;
    s_axil_wvalid  = 1'bx;
    s_axil_wdata   = 32'hxxxx_xxxx;
    s_axil_wstrb   = 4'hx;
    s_axil_bready  = 1'bx;
    s_axil_arvalid = 1'bx;
    s_axil_araddr  = 12'hxxx;
    s_axil_rready  = 1'bx;

    // E3 is the third rising edge of clk, and of clk_reg the fifth of clk
    wait (edges == 3);
    checking_core = 1'b1;
    wait (edges == 5);
    checking_register = 1'b1;
    wait (edges == 16);
    @(negedge clk);
    release_inputs;
    wait (clk_reg === 1'b1);
    @(negedge clk);
    rst_n     = released_rst_n;
    rst_reg_n = released_rst_reg_n;
    in_reset  = 1'b0;

    // a short configured run: 8x8x4 grid, unit box, four atoms
    repeat (20) @(negedge clk);
    write_register(12'h008, 32'h0004_0808);
    write_register(12'h000, 32'h0000_0001);
    read_register(12'h004);
    send_atom(1'b0);
    send_atom(1'b0);
    send_atom(1'b0);
    send_atom(1'b1);
    waited = 0;
    while (!mesh_done && waited < 3000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    read_register(12'h030);
    read_register(12'h040);
    repeat (20) @(negedge clk);

    $display("four-state: %0d falling clk edges checked from E3 of each reset on, %0d of them in reset with every input but clocks, resets and scan_en unknown",
             checked_edges, reset_edges);
    $display("four-state: outputs checked: atom_ready mesh_valid mesh_last s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp s_axil_arready s_axil_rvalid s_axil_rresp scan_out");
    $display("four-state: configured run of %0d atoms, %0d mesh beats, mesh_last %0s; input left unknown after the reset: %0s",
             atoms_sent, beats, mesh_done ? "seen" : "not seen", (x_input == "") ? "none" : x_input);
    if (!mesh_done) begin
      $display("FOUR-STATE FAIL the configured run did not finish its mesh");
      unknown_count = unknown_count + 1;
    end
    if (unknown_count == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL %0d unknown outputs or stalls", unknown_count);
    $finish;
  end

endmodule
