--- a/rtl/csu.sv
+++ b/rtl/csu.sv
@@ -130,7 +130,9 @@
   // Register file
   // --------------------------------------------------------------------------
 
-  csu_regs u_regs (
+  csu_regs #(
+    .LANES (LANES)
+  ) u_regs (
     .clk            (clk_reg),
     .rst            (rst_reg),
     .core_reset     (rst),
--- a/rtl/csu_regs.sv
+++ b/rtl/csu_regs.sv
@@ -2,7 +2,10 @@
 // csu_regs.sv : AXI4-Lite slave and staging registers
 // ============================================================================
 
-module csu_regs (
+module csu_regs #(
+  // grid updates per cycle of the block, as csu's LANES
+  parameter int LANES = 4
+) (
   input  logic        clk,
   input  logic        rst,
   input  logic        core_reset,
@@ -64,9 +67,14 @@
   localparam logic [9:0] ATOMS     = 10'h00C;
   localparam logic [9:0] CONFLICTS = 10'h00D;
   localparam logic [9:0] TIMESTEPS = 10'h00E;
+  localparam logic [9:0] REVISION  = 10'h00F;
 
   localparam logic [31:0] UNIT_COEFFICIENT = 32'h4000_0000;
 
+  // REVISION: grid updates per cycle (LANES) in bits 23:16, major release
+  // in bits 15:8, minor release in bits 7:0
+  localparam logic [31:0] REVISION_VALUE = {8'h00, 8'(LANES), 8'h01, 8'h02};
+
   logic        core_reset_seen;
   logic        error;
 
@@ -335,6 +343,7 @@
       ATOMS:     read_value = read_atoms;
       CONFLICTS: read_value = read_conflicts;
       TIMESTEPS: read_value = read_timesteps;
+      REVISION:  read_value = REVISION_VALUE;
       default:   read_error = 1'b1;
     endcase
   end
