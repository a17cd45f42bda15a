--- a/rtl/loach_pfe.sv
+++ b/rtl/loach_pfe.sv
@@ -84,6 +84,7 @@
     logic          stale;
     logic          snap_ack;
     logic [511:0]  snap_hold;
+    logic [7:0]    status;
 
     logic [3:0]    source_clk;
     logic [3:0]    dest_clk;
@@ -413,12 +414,16 @@
         .native_in_event    (native_in_event),
         .fold_out_event     (fold_out_event),
         .native_out_event   (native_out_event),
+        .source_busy        (source_busy),
+        .dest_busy          (dest_busy),
+        .outstanding        (outstanding),
         .enable             (enable),
         .quantum_fold       (quantum_fold),
         .quantum_native     (quantum_native),
         .stale              (stale),
         .snap_ack           (snap_ack),
-        .snap_hold          (snap_hold)
+        .snap_hold          (snap_hold),
+        .status             (status)
     );
 
     pfe_ring_node u_ring_node (
@@ -437,6 +442,7 @@
         .stale              (stale),
         .snap_ack           (snap_ack),
         .snap_hold          (snap_hold),
+        .status             (status),
         .cfg_toggle         (cfg_toggle),
         .cfg_enable         (cfg_enable),
         .cfg_quantum_fold   (cfg_quantum_fold),
--- a/rtl/pfe_config.sv
+++ b/rtl/pfe_config.sv
@@ -13,12 +13,17 @@
     input  logic [3:0]   fold_out_event,
     input  logic [3:0]   native_out_event,
 
+    input  logic [3:0]   source_busy,
+    input  logic [3:0]   dest_busy,
+    input  logic [3:0]   outstanding,
+
     output logic [3:0]   enable,
     output logic [31:0]  quantum_fold,
     output logic [31:0]  quantum_native,
     output logic         stale,
     output logic         snap_ack,
-    output logic [511:0] snap_hold
+    output logic [511:0] snap_hold,
+    output logic [7:0]   status
 );
 
     logic              toggle_sync;
@@ -59,6 +64,16 @@
         end
     end
 
+    // Pipe status on the ungated clock. A bit falls only once the applied enable is clear
+    // and the region is empty at the same edge, so a 0 means that region's clock has stopped.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            status <= 8'hFF;
+        end else begin
+            status <= {enable | outstanding | dest_busy, enable | source_busy};
+        end
+    end
+
     // event counters
     always_comb begin
         for (int pipe = 0; pipe < 4; pipe++) begin
--- a/rtl/pfe_ring_node.sv
+++ b/rtl/pfe_ring_node.sv
@@ -18,6 +18,7 @@
     input  logic         stale,
     input  logic         snap_ack,
     input  logic [511:0] snap_hold,
+    input  logic [7:0]   status,
 
     output logic         cfg_toggle,
     output logic [3:0]   cfg_enable,
@@ -38,6 +39,9 @@
     logic              write_served;
     logic              read_served;
     logic [31:0]       read_data;
+    logic              is_status;
+    logic              status_read;
+    logic [7:0]        status_sync;
 
     logic              stale_sync;
     logic              ack_sync;
@@ -69,6 +73,10 @@
     assign write_served = served && ring_in_write;
     assign read_served = served && !ring_in_write;
 
+    // STATUS is read-only: a write to it passes unchanged and loads nothing
+    assign is_status = offset == 8'h02;
+    assign status_read = selected && is_status && !ring_in_write;
+
     // configuration registers
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -147,6 +155,15 @@
         end
     end
 
+    // pipe status, each bit an independent level
+    pfe_sync #(
+        .WIDTH (8)
+    ) u_sync_status (
+        .clk (clk),
+        .d   (status),
+        .q   (status_sync)
+    );
+
     // read data
     always_comb begin
         if (is_enable) begin
@@ -177,8 +194,12 @@
     always_ff @(posedge clk) begin
         out_write <= ring_in_write;
         out_addr <= ring_in_addr;
-        out_data <= read_served ? read_data : ring_in_data;
-        out_ack <= ring_in_ack || served;
+        if (status_read) begin
+            out_data <= {24'd0, status_sync};
+        end else begin
+            out_data <= read_served ? read_data : ring_in_data;
+        end
+        out_ack <= ring_in_ack || served || status_read;
     end
 
     // fields are masked instead of reset, and the mask also clears the
