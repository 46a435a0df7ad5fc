--- a/tb/csu_tb.sv
+++ b/tb/csu_tb.sv
@@ -3082,6 +3082,391 @@
   endtask
 
   // ==========================================================================
+  // Run: revision
+  // ==========================================================================
+
+  localparam logic [11:0] ADDR_REVISION  = 12'h03C;
+  // bits 23:16 are the grid updates per cycle, the LANES of the build
+  localparam logic [31:0] REVISION_VALUE = {8'h00, 8'(LANES), 8'h01, 8'h02};
+  localparam logic [31:0] ERROR_CLEAR    = 32'h0000_0100;
+
+  // The monitor leaves 0x03C and the holes below 0x040 unjudged, so the
+  // run checks their responses itself and keeps model_error in step with
+  // the interface document after each of them.
+  int          revision_checks  = 0;
+  logic [11:0] mapped_addresses [13];
+  logic [31:0] snapshot         [13];
+
+  // RVALID and BVALID rises, numbered by clk_reg edge
+  longint      register_edges   = 0;
+  longint      read_rise_edge   = -1;
+  longint      write_rise_edge  = -1;
+  bit          rvalid_before    = 1'b0;
+  bit          bvalid_before    = 1'b0;
+
+  always @(posedge clk)
+    if (register_edge) begin
+      register_edges++;
+      if (edge_rvalid && !rvalid_before)
+        read_rise_edge = register_edges;
+      if (edge_bvalid && !bvalid_before)
+        write_rise_edge = register_edges;
+      rvalid_before = edge_rvalid;
+      bvalid_before = edge_bvalid;
+    end
+
+  task automatic revision_read(input logic [11:0] address, input int response_delay,
+                               input bit aligned, input string where);
+    logic [31:0] value;
+    logic [1:0]  response;
+    bit          aborted;
+    axi_read(address, response_delay, value, response, aborted, aligned);
+    revision_checks++;
+    if (aborted)
+      fail($sformatf("revision: %s: read of %03h did not complete", where, address));
+    else if (response !== OKAY || value !== REVISION_VALUE)
+      fail($sformatf("revision: %s: read of %03h gave RRESP %0d and RDATA %08h, expected %0d and %08h",
+                     where, address, response, value, OKAY, REVISION_VALUE));
+  endtask
+
+  task automatic revision_write(input logic [11:0] address, input logic [31:0] data,
+                                input logic [3:0] strobe, input int order, input bit aligned,
+                                input string where);
+    logic [1:0] response;
+    bit         aborted;
+    axi_write(address, data, strobe, order, order % 2, 0, response, aborted, aligned);
+    revision_checks++;
+    if (aborted)
+      fail($sformatf("revision: %s: write of %08h to %03h did not complete", where, data, address));
+    else if (response !== SLVERR)
+      fail($sformatf("revision: %s: write of %08h to %03h under WSTRB %b gave BRESP %0d, expected %0d",
+                     where, data, address, strobe, response, SLVERR));
+  endtask
+
+  task automatic revision_error(input bit expected, input string where);
+    int state;
+    bit pending;
+    bit error;
+    model_error = expected;
+    read_status(state, pending, error);
+    revision_checks++;
+    if (error !== expected)
+      fail($sformatf("revision: %s: STATUS.ERROR %0d, expected %0d", where, error, expected));
+  endtask
+
+  // read, write, read again, ERROR judged after each access
+  task automatic revision_access(input bit aligned, input string where);
+    bit error_before;
+    error_before = model_error;
+    revision_read(ADDR_REVISION, 0, aligned, where);
+    revision_error(error_before, $sformatf("%s, after the read", where));
+    revision_write(ADDR_REVISION, random_word(), 4'hF, $urandom_range(0, 2), 1'b0, where);
+    revision_error(1'b1, $sformatf("%s, after the write", where));
+    revision_read(ADDR_REVISION, 0, 1'b0, $sformatf("%s, after the write", where));
+    write_register(ADDR_STATUS, ERROR_CLEAR);
+  endtask
+
+  // Every mapped register is read. With compare set, a change since the
+  // last snapshot fails, STATUS.ERROR aside.
+  task automatic revision_snapshot(input bit compare, input string where);
+    logic [31:0] value;
+    logic [31:0] mask;
+    for (int r = 0; r < 13; r++) begin
+      read_register(mapped_addresses[r], value);
+      mask = (mapped_addresses[r] == ADDR_STATUS) ? ~ERROR_CLEAR : 32'hFFFF_FFFF;
+      revision_checks++;
+      if (compare && (value & mask) !== (snapshot[r] & mask))
+        fail($sformatf("revision: %s: %03h reads %08h, before %08h",
+                       where, mapped_addresses[r], value, snapshot[r]));
+      snapshot[r] = value;
+    end
+  endtask
+
+  // a timestep from IDLE or a quiet ACCUMULATE, then the counters
+  task automatic revision_timestep(input string where);
+    stage(random_set(8, 8, 4));
+    apply_staged();
+    queue_random_atoms(8, 0, 1);
+    wait_timesteps(timesteps_seen + 1, 4000);
+    wait_quiet(2000);
+    check_counters(where);
+  endtask
+
+  task automatic revision_core_reset(input bit both);
+    @(negedge clk);
+    rst_n = 1'b0;
+    if (both)
+      rst_reg_n = 1'b0;
+    wait_cycles(10);
+    send_stop = 1'b1;
+    while (send_stop)
+      @(negedge clk);
+    while (clk_reg !== 1'b0)
+      @(negedge clk);
+    rst_n = 1'b1;
+    if (both)
+      rst_reg_n = 1'b1;
+  endtask
+
+  // Bits 23:16 against the rate at the ports: at even dimensions and
+  // without backpressure, atoms from the eighth on enter every 64 / LANES
+  // cycles (specification, section Banks, Groups and Conflicts).
+  task automatic revision_rate();
+    int          count;
+    int          t;
+    int          first;
+    longint      period;
+    int          misses;
+    logic [31:0] value;
+    logic [1:0]  response;
+    bit          aborted;
+
+    count      = 24;
+    ready_mode = READY_STEADY;
+    stage(random_set(8, 8, 4));
+    apply_staged();
+    wait_pending_clear(200, "revision: APPLY before the rate");
+    t = collecting_timestep;
+    queue_random_atoms(count, 0, 1);
+    wait_timesteps(timesteps_seen + 1, 20 * count + 4000);
+    wait_quiet(2000);
+    check_counters("revision: rate");
+    revision_checks++;
+    if (timestep_atoms[t] != count) begin
+      fail($sformatf("revision: rate: timestep %0d holds %0d atoms, expected %0d", t, timestep_atoms[t], count));
+      return;
+    end
+    first  = timestep_first_atom[t];
+    period = atom_accept_cycle[first + 9] - atom_accept_cycle[first + 8];
+    misses = 0;
+    for (int a = 9; a < count; a++)
+      if (atom_accept_cycle[first + a] - atom_accept_cycle[first + a - 1] != period)
+        misses++;
+    if (misses != 0 || period <= 0 || 64 % period != 0) begin
+      fail($sformatf("revision: rate: atoms after the eighth entered %0d cycles apart, with %0d other intervals",
+                     period, misses));
+      return;
+    end
+
+    axi_read(ADDR_REVISION, 0, value, response, aborted);
+    revision_checks++;
+    if (aborted || response !== OKAY)
+      fail($sformatf("revision: rate: read of REVISION gave RRESP %0d", response));
+    else if (value[23:16] !== 8'(LANES) || value[23:16] !== 8'(64 / period))
+      fail($sformatf("revision: REVISION bits 23:16 read %0d; the build has LANES = %0d, and atoms entered every %0d cycles, %0d grid updates per cycle",
+                     value[23:16], LANES, period, 64 / period));
+    note($sformatf("revision: bits 23:16 read %0d, LANES = %0d, an atom every %0d cycles",
+                   value[23:16], LANES, period));
+  endtask
+
+  task automatic test_revision();
+    logic [31:0] value;
+    logic [1:0]  response;
+    bit          aborted;
+    logic [31:0] patterns [6];
+    logic [3:0]  strobes [6];
+    logic [11:0] holes [12];
+    logic [11:0] targets [3];
+    int          offset;
+    int          hits [3];
+    bit          expected;
+    int          base_atoms;
+    int          target;
+
+    mapped_addresses = '{ADDR_CTRL, ADDR_STATUS, ADDR_GRID, ADDR_H00, ADDR_H01, ADDR_H02, ADDR_H11,
+                         ADDR_H12, ADDR_H22, ADDR_ATOMS, ADDR_CONFLICTS, ADDR_TIMESTEPS, ADDR_REVISION};
+
+    // reads, with bits 1:0 ignored and RREADY held back
+    for (int r = 0; r < 4; r++)
+      revision_read(ADDR_REVISION | 12'(r), r, 1'b0, "read");
+    revision_error(1'b0, "after reads of REVISION");
+    read_register(12'h080, value);
+    revision_read(ADDR_REVISION, 0, 1'b0, "read with ERROR set");
+    revision_error(1'b1, "after a read of REVISION with ERROR set");
+    write_register(ADDR_STATUS, ERROR_CLEAR);
+    wait_state(STATE_IDLE, CLEAR_LIMIT + 100, "revision: CLEAR ends");
+    revision_snapshot(1'b0, "");
+
+    // writes in every order, some partial, each setting ERROR
+    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, ~REVISION_VALUE, 32'h0000_0103, REVISION_VALUE, 32'h1234_5678};
+    strobes  = '{4'hF, 4'hF, 4'hF, 4'h3, 4'h1, 4'h8};
+    for (int w = 0; w < 6; w++) begin
+      revision_write(ADDR_REVISION | 12'(w % 4), patterns[w], strobes[w], w % 3, 1'b0, "write");
+      revision_error(1'b1, $sformatf("after write %0d of REVISION", w));
+      write_register(ADDR_STATUS, ERROR_CLEAR);
+    end
+    revision_snapshot(1'b1, "after the writes of REVISION");
+
+    // a read and a write of REVISION offered together
+    for (int r = 0; r < 3; r++) begin
+      fork
+        revision_write(ADDR_REVISION, random_word(), 4'hF, r, 1'b0, "write offered with a read");
+        revision_read(ADDR_REVISION, r, 1'b0, "read offered with a write");
+      join
+      revision_error(1'b1, "after a read and a write of REVISION together");
+      write_register(ADDR_STATUS, ERROR_CLEAR);
+    end
+
+    // holes and addresses from 0x040 on
+    holes = '{12'h00C, 12'h028, 12'h02C, 12'h02E, 12'h040, 12'h044,
+              12'h07C, 12'h0FC, 12'h100, 12'h3FC, 12'h800, 12'hFFF};
+    for (int h = 0; h < 12; h++) begin
+      axi_read(holes[h], h % 3, value, response, aborted);
+      revision_checks++;
+      if (aborted || response !== SLVERR || value !== 32'h0)
+        fail($sformatf("revision: read of %03h gave RRESP %0d and RDATA %08h, expected %0d and 0",
+                       holes[h], response, value, SLVERR));
+      revision_error(1'b1, $sformatf("after a read of %03h", holes[h]));
+      write_register(ADDR_STATUS, ERROR_CLEAR);
+      axi_write(holes[h], (h % 2 == 0) ? 32'hFFFF_FFFF : random_word(), 4'hF, h % 3, 1, 0, response, aborted);
+      revision_checks++;
+      if (aborted || response !== SLVERR)
+        fail($sformatf("revision: write to %03h gave BRESP %0d, expected %0d", holes[h], response, SLVERR));
+      revision_error(1'b1, $sformatf("after a write to %03h", holes[h]));
+      write_register(ADDR_STATUS, ERROR_CLEAR);
+    end
+    revision_snapshot(1'b1, "after the unmapped accesses");
+
+    // A read of REVISION or of a hole against a clear of ERROR, offered
+    // from three clk_reg cycles apart to together, so that RVALID and
+    // BVALID rise on one edge in some tries. Only that edge decides.
+    targets = '{ADDR_REVISION, 12'h028, 12'h100};
+    for (int t = 0; t < 3; t++) begin
+      hits[t] = 0;
+      for (int o = 0; o < 7; o++) begin
+        offset = o - 3;
+        read_register(12'h080, value);
+        register_step();
+        read_rise_edge  = -1;
+        write_rise_edge = -1;
+        fork
+          begin
+            repeat ((offset < 0) ? -offset : 0) register_step();
+            axi_write(ADDR_STATUS, ERROR_CLEAR, 4'hF, 0, 0, 0, response, aborted, 1'b1);
+          end
+          begin
+            repeat ((offset > 0) ? offset : 0) register_step();
+            if (targets[t] == ADDR_REVISION)
+              revision_read(ADDR_REVISION, 0, 1'b1, "read against a clear of ERROR");
+            else begin
+              axi_read(targets[t], 0, value, response, aborted, 1'b1);
+              revision_checks++;
+              if (aborted || response !== SLVERR || value !== 32'h0)
+                fail($sformatf("revision: read of %03h against a clear gave RRESP %0d and RDATA %08h",
+                               targets[t], response, value));
+            end
+          end
+        join
+        if (read_rise_edge == write_rise_edge)
+          hits[t]++;
+        expected = (targets[t] != ADDR_REVISION) && (read_rise_edge >= write_rise_edge);
+        revision_error(expected, $sformatf("read of %03h with RVALID %0d clk_reg edges after the clear's BVALID",
+                                           targets[t], read_rise_edge - write_rise_edge));
+        write_register(ADDR_STATUS, ERROR_CLEAR);
+      end
+      note($sformatf("revision: read of %03h and a clear of ERROR met on one edge %0d times in 7 tries",
+                     targets[t], hits[t]));
+      if (hits[t] == 0)
+        fail($sformatf("revision: RVALID of %03h never rose with BVALID of the clear, so that case was not run",
+                       targets[t]));
+    end
+
+    // while atoms are taken, then with the mesh held back
+    stage(random_set(8, 8, 4));
+    apply_staged();
+    wait_pending_clear(200, "revision: APPLY in IDLE");
+    base_atoms = atoms_taken;
+    target     = timesteps_seen + 1;
+    for (int a = 0; a < 24; a++)
+      queue_atom(random_atom(), a == 23, 0);
+    wait_atoms(base_atoms + 2, 2000);
+    for (int k = 0; k < 3; k++)
+      revision_access(1'b0, "while atoms are taken");
+    if (atoms_taken - base_atoms >= 24)
+      fail("bench: revision: the timestep ended before the accesses, so they did not meet the atoms");
+    ready_mode = READY_LOW;
+    wait_readout_valid(4000, "revision: readout");
+    expect_status(STATE_READOUT, -1, "revision: mesh held back");
+    for (int k = 0; k < 2; k++)
+      revision_access(1'b0, "while the mesh waits");
+    ready_mode    = READY_RANDOM;
+    ready_percent = 50;
+    revision_access(1'b0, "during the readout");
+    ready_mode = READY_STEADY;
+    wait_timesteps(target, 4000);
+    wait_quiet(2000);
+    check_counters("revision: after the traffic");
+    revision_snapshot(1'b0, "");
+    revision_read(ADDR_REVISION, 0, 1'b0, "after the traffic");
+
+    // core reset while atoms are taken, a read in the first cycle after
+    for (int a = 0; a < 40; a++)
+      queue_atom(random_atom(), a == 39, 0);
+    wait_atoms(atoms_taken + 4, 2000);
+    revision_core_reset(1'b0);
+    revision_read(ADDR_REVISION, 0, 1'b1, "first cycle after a core reset");
+    revision_access(1'b0, "after a core reset");
+    wait_state(STATE_IDLE, CLEAR_LIMIT + 100, "revision: CLEAR after the core reset");
+    revision_timestep("revision: after the core reset");
+
+    // register reset during the readout, abandoning a read of REVISION
+    for (int a = 0; a < 12; a++)
+      queue_atom(random_atom(), a == 11, 0);
+    ready_mode = READY_LOW;
+    wait_readout_valid(4000, "revision: readout before the register reset");
+    target = timesteps_seen + 1;
+    fork
+      begin
+        axi_read(ADDR_REVISION, 8, value, response, aborted);
+        if (!aborted && (response !== OKAY || value !== REVISION_VALUE))
+          fail($sformatf("revision: read before the register reset gave RRESP %0d and RDATA %08h",
+                         response, value));
+      end
+      begin
+        repeat (2) register_step();
+        rst_reg_n = 1'b0;
+        repeat (5) register_step();
+        rst_reg_n = 1'b1;
+      end
+    join
+    revision_read(ADDR_REVISION, 0, 1'b1, "first cycle after a register reset");
+    revision_access(1'b0, "after a register reset");
+
+    // a second register reset, a write in the first cycle after
+    read_register(12'h080, value);
+    repeat (2) register_step();
+    rst_reg_n = 1'b0;
+    repeat (4) register_step();
+    rst_reg_n = 1'b1;
+    revision_write(ADDR_REVISION, random_word(), 4'hF, 0, 1'b1, "first cycle after a register reset");
+    revision_error(1'b1, "after a write in the first cycle after a register reset");
+    revision_read(ADDR_REVISION, 0, 1'b0, "after a write following a register reset");
+    write_register(ADDR_STATUS, ERROR_CLEAR);
+    ready_mode = READY_STEADY;
+    wait_timesteps(target, 4000);
+    wait_quiet(2000);
+    check_counters("revision: after the register resets");
+
+    // both resets while atoms are taken, ERROR set before them
+    stage(random_set(8, 8, 4));
+    apply_staged();
+    for (int a = 0; a < 40; a++)
+      queue_atom(random_atom(), a == 39, 0);
+    wait_atoms(atoms_taken + 3, 2000);
+    read_register(12'h080, value);
+    revision_core_reset(1'b1);
+    revision_read(ADDR_REVISION, 0, 1'b1, "first cycle after both resets");
+    revision_error(1'b0, "after both resets");
+    revision_access(1'b0, "after both resets");
+    wait_state(STATE_IDLE, CLEAR_LIMIT + 100, "revision: CLEAR after both resets");
+    revision_timestep("revision: after both resets");
+    revision_rate();
+    revision_read(ADDR_REVISION, 0, 1'b0, "at the end");
+
+    note($sformatf("revision: %0d checks of REVISION, the holes and STATUS.ERROR", revision_checks));
+  endtask
+
+  // ==========================================================================
   // Sequence
   // ==========================================================================
 
@@ -3099,7 +3484,7 @@
       "odd":          test_odd();
       "kz56":         test_kz56();
       "backpressure": test_backpressure();
-      "regs":         test_regs();
+      "regs":         begin test_regs(); reset_both(10); wait_cycles(4); test_revision(); end
       "flush":        test_flush();
       "reset_core":   test_reset_core();
       "reset_reg":    test_reset_reg();
