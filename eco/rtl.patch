--- a/rtl/hje_pkg.sv
+++ b/rtl/hje_pkg.sv
@@ -22,7 +22,7 @@
 
   // Revision number that CONFIG reads; each release that changes the design moves it, in the metal layers alone
   // once the base layers are fixed
-  localparam logic [3:0] REVISION = 4'd2;
+  localparam logic [3:0] REVISION = 4'd3;
 
   // A tag bank request; a build request carries its row index in row
   typedef struct packed {
--- a/rtl/hje_regs.sv
+++ b/rtl/hje_regs.sv
@@ -6,7 +6,7 @@
   input  logic        hresetn,
   input  logic        hsel,
   input  logic [7:0]  haddr,
-  // SEQ and NONSEQ are taken alike, and no register holds more than two writable bits
+  // SEQ and NONSEQ are taken alike, and no register holds more than three writable bits
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [1:0]  htrans,
   input  logic        hwrite,
@@ -54,6 +54,7 @@
   logic        access_error;
   logic        write_taken;
   logic        ctrl_write;
+  logic        ctrl_refused;
   logic        error_write;
 
   logic        ctrl_phase;
@@ -80,6 +81,7 @@
   logic [31:0] mirror_match_count;
   logic        error_overflow;
   logic        error_keep;
+  logic        error_rejected;
 
   logic        held_phase;
   logic        held_busy;
@@ -131,6 +133,9 @@
   assign ctrl_write = write_taken && word == WORD_CTRL;
   assign error_write = write_taken && word == WORD_ERROR;
 
+  // A word write to CTRL refused only because a control change is pending
+  assign ctrl_refused = data_phase && address_write && address == 8'h00 && address_size == 3'b010 && ctrl_pending;
+
   // Two-cycle error response
   always_ff @(posedge hclk) begin
     if (bus_reset)
@@ -157,7 +162,7 @@
       WORD_BUILD_COUNT: hrdata = mirror_build_count;
       WORD_PROBE_COUNT: hrdata = mirror_probe_count;
       WORD_MATCH_COUNT: hrdata = mirror_match_count;
-      WORD_ERROR:       hrdata = {30'b0, error_keep, error_overflow};
+      WORD_ERROR:       hrdata = {29'b0, error_rejected, error_keep, error_overflow};
       WORD_CONFIG:      hrdata = {20'b0, revision, 4'b0, 4'(LANES)};
       default:          hrdata = '0;
     endcase
@@ -270,6 +275,17 @@
     end
   end
 
+  // Refused CTRL write, kept until written with 1
+  // A set and a clear never meet, because each needs its own data phase.
+  always_ff @(posedge hclk) begin
+    if (bus_reset)
+      error_rejected <= 1'b0;
+    else if (ctrl_refused)
+      error_rejected <= 1'b1;
+    else if (error_write && hwdata[2])
+      error_rejected <= 1'b0;
+  end
+
   // core_clk side
 
   logic        control_req_sync;
