--- a/rtl/csu_regs.sv
+++ b/rtl/csu_regs.sv
@@ -64,9 +64,14 @@
   localparam logic [9:0] ATOMS     = 10'h00C;
   localparam logic [9:0] CONFLICTS = 10'h00D;
   localparam logic [9:0] TIMESTEPS = 10'h00E;
+  localparam logic [9:0] REVISION  = 10'h00F;
 
   localparam logic [31:0] UNIT_COEFFICIENT = 32'h4000_0000;
 
+  // REVISION: grid updates per cycle in bits 23:16, major release in bits
+  // 15:8, minor release in bits 7:0
+  localparam logic [31:0] REVISION_VALUE = 32'h0004_0102;
+
   logic        core_reset_seen;
   logic        error;
 
@@ -335,6 +340,7 @@
       ATOMS:     read_value = read_atoms;
       CONFLICTS: read_value = read_conflicts;
       TIMESTEPS: read_value = read_timesteps;
+      REVISION:  read_value = REVISION_VALUE;
       default:   read_error = 1'b1;
     endcase
   end
