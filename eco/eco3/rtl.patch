diff -ru a/rtl/axi_write_master.sv b/rtl/axi_write_master.sv
--- a/rtl/axi_write_master.sv	2026-12-22 14:21:02.924293420 +0000
+++ b/rtl/axi_write_master.sv	2026-12-22 14:21:45.389153194 +0000
@@ -49,8 +49,6 @@
   logic [34:0]  staged_address;
   logic [3:0]   staged_length;
   logic         send;
-  logic         address_accepted;
-  logic [3:0]   accepted_length;
   logic [2:0]   outstanding;
   logic [2:0]   outstanding_next;
 
@@ -138,24 +136,13 @@
     end
   end
 
-  // Data of a burst is released one cycle after its address was accepted
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      address_accepted <= 1'b0;
-      accepted_length  <= '0;
-    end else begin
-      address_accepted <= awvalid && awready;
-      if (awvalid && awready) begin
-        accepted_length <= awlen;
-      end
-    end
-  end
-
+  // A burst's length enters the data channel as its address is loaded, so that
+  // its first beat follows AWVALID by a cycle or more and never waits for AWREADY
   burst_length_fifo u_lengths (
     .clk         (clk),
     .rst_n       (rst_n),
-    .push        (address_accepted),
-    .push_length (accepted_length),
+    .push        (send),
+    .push_length (staged_length),
     .pop         (beat_taken && last_of_burst),
     .head_valid  (length_valid),
     .head_length (length_head)
diff -ru a/rtl/command_frontend.sv b/rtl/command_frontend.sv
--- a/rtl/command_frontend.sv	2026-12-22 14:21:02.924909386 +0000
+++ b/rtl/command_frontend.sv	2026-12-22 14:37:05.105760253 +0000
@@ -110,6 +110,7 @@
   logic [2:0]  settle [4];
   logic        dma_fields_clk;
   logic        broadcast_fields_clk;
+  logic        drained_state;
 
   // QUEUE
   command_queue u_queue (
@@ -328,12 +329,17 @@
   assign dma_active       = dma_running;
   assign broadcast_active = broadcast_running;
 
+  // The register holds the previous cycle's state, so a word that has just
+  // entered the queue is not in it. Drained also needs the queue empty in this
+  // cycle: no word queued and none held in the command register.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      drained <= 1'b0;
+      drained_state <= 1'b0;
     end else begin
-      drained <= (queue_words == '0) && (&unit_quiet) && !dma_running && !broadcast_running && !bist_running;
+      drained_state <= (queue_words == '0) && (&unit_quiet) && !dma_running && !broadcast_running && !bist_running;
     end
   end
 
+  assign drained = drained_state && (queue_fifo_words == '0) && (head_words == '0);
+
 endmodule
