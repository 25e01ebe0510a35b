diff -ru a/rtl/apb_registers.sv b/rtl/apb_registers.sv
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -27,7 +27,7 @@
   input  logic        response_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5643_4C01;
+  localparam logic [31:0] ID_VALUE = 32'h5643_4C02;
 
   logic [31:0] scratch;
   logic        core_up;
@@ -52,12 +52,14 @@
   // SYNCHRONIZERS
   // The core counts as up once its own reset has ended, and as down as soon
   // as its reset pin falls, so that an access waiting in the crossing learns
-  // of a core reset without the core synchronizer's delay.
+  // of a core reset without the core synchronizer's delay. Both synchronizers
+  // keep sampling through an APB reset, so that a core-side access started
+  // as the APB logic leaves reset sees the core's state.
   sync_2ff #(
     .RESET_VALUE (1'b0)
   ) u_core_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (core_running),
     .q     (core_released)
   );
@@ -66,7 +68,7 @@
     .RESET_VALUE (1'b0)
   ) u_core_pin_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (core_reset_pin_n),
     .q     (core_pin_high)
   );
diff -ru a/rtl/core_registers.sv b/rtl/core_registers.sv
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -50,8 +50,10 @@
   logic [2:0]  irq_set;
   logic [2:0]  irq_clear;
   logic [3:0]  error_code;
+  logic [1:0]  error_unit;
   logic [7:0]  error_count;
   logic [3:0]  new_code;
+  logic [1:0]  new_unit;
   logic [8:0]  count_sum;
   logic [15:0] done_tag;
   logic [15:0] done_count;
@@ -69,21 +71,33 @@
 
   // ERROR RECORDING
   // Errors of one cycle are registered first and then all counted, and the
-  // lowest code is the one kept.
+  // lowest code is the one kept. With code 4 the lowest reporting unit's number
+  // goes with it; with any other code the unit number is 0.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       new_errors <= '0;
       new_code   <= '0;
+      new_unit   <= '0;
     end else begin
       new_errors <= {2'd0, decode_error} + {2'd0, dma_error}
                   + {2'd0, unit_error[0]} + {2'd0, unit_error[1]}
                   + {2'd0, unit_error[2]} + {2'd0, unit_error[3]};
+      new_unit   <= 2'd0;
       if (decode_error) begin
         new_code <= 4'd1;
       end else if (dma_error) begin
         new_code <= dma_error_store ? 4'd3 : 4'd2;
       end else if (|unit_error) begin
         new_code <= 4'd4;
+        if (unit_error[0]) begin
+          new_unit <= 2'd0;
+        end else if (unit_error[1]) begin
+          new_unit <= 2'd1;
+        end else if (unit_error[2]) begin
+          new_unit <= 2'd2;
+        end else begin
+          new_unit <= 2'd3;
+        end
       end else begin
         new_code <= 4'd0;
       end
@@ -98,12 +112,14 @@
       irq_status  <= '0;
       irq_enable  <= '0;
       error_code  <= '0;
+      error_unit  <= '0;
       error_count <= '0;
     end else begin
       irq_status  <= (irq_status & ~irq_clear) | irq_set;
       error_count <= count_sum[8] ? 8'd255 : count_sum[7:0];
       if (irq_clear[1] || (error_code == 4'd0)) begin
         error_code <= new_code;
+        error_unit <= new_unit;
       end
       if (access && access_write && (access_index == INDEX_IRQ_ENABLE)) begin
         irq_enable <= access_data;
@@ -162,7 +178,7 @@
       INDEX_STATUS:      read_data = {20'd0, queue_words, drained && !bist_running, bist_running, broadcast_active, dma_active, unit_active};
       INDEX_IRQ_STATUS:  read_data = {29'd0, irq_status};
       INDEX_IRQ_ENABLE:  read_data = {29'd0, irq_enable};
-      INDEX_ERROR:       read_data = {8'd0, error_count, 12'd0, error_code};
+      INDEX_ERROR:       read_data = {8'd0, error_count, 10'd0, error_unit, error_code};
       INDEX_DONE_TAG:    read_data = {done_count, done_tag};
       INDEX_BIST_STATUS: read_data = {24'd0, bist_groups, bist_fail, bist_done, bist_running};
       default:           read_data = 32'd0;
