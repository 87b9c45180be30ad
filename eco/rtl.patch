diff -ru a/rtl/shiraz_wdb.sv b/rtl/shiraz_wdb.sv
--- a/rtl/shiraz_wdb.sv
+++ b/rtl/shiraz_wdb.sv
@@ -143,6 +143,9 @@
   logic [3:0]                core_error_cause;
   logic [SNAPSHOT_WIDTH-1:0] core_snapshot;
   logic [SNAPSHOT_WIDTH-1:0] ahb_snapshot;
+  logic                      round_end;
+  logic                      core_refresh;
+  logic [3:0]                cause_clear_sent;
 
   logic                      unused_scan_in;
 
@@ -425,7 +428,9 @@
     .occupancy_total     (core_occupancy_total),
     .stale_count         (core_stale_count),
     .error_count         (core_error_count),
-    .error_cause         (core_error_cause)
+    .error_cause         (core_error_cause),
+    .cause_clear_capture (core_refresh),
+    .cause_clear_sent    (cause_clear_sent)
   );
 
   // Cross enables to the core and core values to hclk
@@ -440,7 +445,9 @@
     .ahb_control (control),
     .core_enable (core_enable),
     .core_values (core_snapshot),
-    .ahb_values  (ahb_snapshot)
+    .ahb_values  (ahb_snapshot),
+    .round_end   (round_end),
+    .core_refresh (core_refresh)
   );
 
   // AHB-Lite registers
@@ -463,7 +470,9 @@
     .occupancy_total (ahb_snapshot[21:14]),
     .stale_count     (ahb_snapshot[53:22]),
     .error_count     (ahb_snapshot[85:54]),
-    .error_cause     (ahb_snapshot[89:86])
+    .error_cause     (ahb_snapshot[89:86]),
+    .round_end       (round_end),
+    .cause_clear_sent (cause_clear_sent)
   );
 
   // Tie the scan outputs until the chains are stitched after placement
diff -ru a/rtl/wdb_ahb_regs.sv b/rtl/wdb_ahb_regs.sv
--- a/rtl/wdb_ahb_regs.sv
+++ b/rtl/wdb_ahb_regs.sv
@@ -21,7 +21,10 @@
   input  logic [7:0]   occupancy_total,
   input  logic [31:0]  stale_count,
   input  logic [31:0]  error_count,
-  input  logic [3:0]   error_cause
+  input  logic [3:0]   error_cause,
+
+  input  logic         round_end,
+  output logic [3:0]   cause_clear_sent
 );
 
   localparam logic [11:2] ADDRESS_CONTROL = 10'h000;
@@ -34,6 +37,9 @@
   logic        data_write;
   logic [11:2] data_address;
   logic        write_control;
+  logic        write_cause;
+  logic [3:0]  cause_clear_write;
+  logic [3:0]  cause_clear_collect;
   logic [4:0]  control_current;
   logic [11:2] read_address;
   logic        read_request;
@@ -67,6 +73,23 @@
     end
   end
 
+  // Collect ERROR_CAUSE clears (write one to clear) and send them with the next snapshot request.
+  // The sent bits change only on the edge on which the request toggles, or on an hclk reset.
+  assign write_cause = data_pending & data_write & ~reset & (data_address == ADDRESS_ERROR_CAUSE);
+  assign cause_clear_write = write_cause ? hwdata[3:0] : 4'd0;
+
+  always_ff @(posedge hclk) begin
+    if (reset) begin
+      cause_clear_collect <= 4'd0;
+      cause_clear_sent <= 4'd0;
+    end else if (round_end) begin
+      cause_clear_collect <= 4'd0;
+      cause_clear_sent <= cause_clear_collect | cause_clear_write;
+    end else begin
+      cause_clear_collect <= cause_clear_collect | cause_clear_write;
+    end
+  end
+
   // Forward a CONTROL write to a read in the next address phase
   assign control_current = write_control ? hwdata[4:0] : control;
 
diff -ru a/rtl/wdb_cdc.sv b/rtl/wdb_cdc.sv
--- a/rtl/wdb_cdc.sv
+++ b/rtl/wdb_cdc.sv
@@ -11,7 +11,10 @@
   output logic [4:0]       core_enable,
 
   input  logic [WIDTH-1:0] core_values,
-  output logic [WIDTH-1:0] ahb_values
+  output logic [WIDTH-1:0] ahb_values,
+
+  output logic             round_end,
+  output logic             core_refresh
 );
 
   logic             request;
@@ -68,6 +71,10 @@
   // The first round after an hclk reset only primes the loop, because its snapshot may predate the reset.
   assign returned = acknowledge_seen == request;
 
+  // The request toggles on this hclk edge unless hclk is in reset, and the core copies on refresh
+  assign round_end = returned;
+  assign core_refresh = refresh;
+
   always_ff @(posedge hclk) begin
     if (ahb_reset) begin
       request <= 1'b0;
diff -ru a/rtl/wdb_counters.sv b/rtl/wdb_counters.sv
--- a/rtl/wdb_counters.sv
+++ b/rtl/wdb_counters.sv
@@ -16,13 +16,17 @@
   output logic [7:0]      occupancy_total,
   output logic [31:0]     stale_count,
   output logic [31:0]     error_count,
-  output logic [3:0]      error_cause
+  output logic [3:0]      error_cause,
+
+  input  logic            cause_clear_capture,
+  input  logic [3:0]      cause_clear_sent
 );
 
   logic [1:0] stale_increment;
   logic [2:0] error_increment;
   logic [3:0] cause_event;
   logic [3:0] cause_increment;
+  logic [3:0] cause_clear_held;
 
   // Collect this cycle's causes
   assign cause_event[0] = |malformed_event;
@@ -41,7 +45,17 @@
     end
   end
 
-  // Count and keep sticky causes
+  // Capture the sent clears when the core copies the snapshot, and hold them for one cycle.
+  // The sent bits have been stable for at least two core_clk edges then, except after an hclk reset.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      cause_clear_held <= 4'd0;
+    end else begin
+      cause_clear_held <= cause_clear_capture ? cause_clear_sent : 4'd0;
+    end
+  end
+
+  // Count, and keep the causes until a clear is applied; a cause in the same cycle wins
   always_ff @(posedge clk) begin
     if (reset) begin
       stale_count <= 32'd0;
@@ -50,7 +64,7 @@
     end else begin
       stale_count <= stale_count + 32'(stale_increment);
       error_count <= error_count + 32'(error_increment);
-      error_cause <= error_cause | cause_increment;
+      error_cause <= (error_cause & ~cause_clear_held) | cause_increment;
     end
   end
 
