diff -ru a/model/model_check_tb.sv b/model/model_check_tb.sv
--- a/model/model_check_tb.sv
+++ b/model/model_check_tb.sv
@@ -279,6 +279,22 @@
     check("status with the error before the clear", model.status_matches(32'h0000_0080), 1);
     check("no error after STATUS without it", model.status_matches(32'h0000_1080), 0);
     check("ERROR after STATUS without the error", model.error_read_matches(32'h0000_0000), 1);
+
+    // STATUS FIELDS AGAINST EACH OTHER
+    check("drained alone", model.status_consistent(32'h0000_0080), 1);
+    check("drained with a held error", model.status_consistent(32'h0000_1080), 1);
+    check("one word queued", model.status_consistent(32'h0000_0100), 1);
+    check("word being run", model.status_consistent(32'h0000_0000), 1);
+    check("full queue, DMA busy", model.status_consistent(32'h0000_0810), 1);
+    check("BIST running", model.status_consistent(32'h0000_0040), 1);
+    check("drained with a queued word", model.status_consistent(32'h0000_0180), 0);
+    check("drained with a full queue", model.status_consistent(32'h0000_0880), 0);
+    check("drained with unit 2 busy", model.status_consistent(32'h0000_0084), 0);
+    check("drained with DMA busy", model.status_consistent(32'h0000_0090), 0);
+    check("drained with a broadcast", model.status_consistent(32'h0000_00A0), 0);
+    check("drained with BIST running", model.status_consistent(32'h0000_00C0), 0);
+    check("nine queued words", model.status_consistent(32'h0000_0900), 0);
+    check("reserved bit 13", model.status_consistent(32'h0000_2000), 0);
     check("stimulus faults", model.stimulus_faults, 0);
 
     $display("model check: %0d checks, %0d failures", checks, failures);
diff -ru a/model/vcl_model_pkg.sv b/model/vcl_model_pkg.sv
--- a/model/vcl_model_pkg.sv
+++ b/model/vcl_model_pkg.sv
@@ -580,6 +580,16 @@
       return keep_error_records(REG_STATUS, data);
     endfunction
 
+    // True when the fields of one STATUS read agree with each other, whatever the cluster does.
+    // Drained needs an empty queue, idle units and engines and no BIST.
+    function bit status_consistent(bit [31:0] data);
+      if (data[31:13] != 0 || data[11:8] > 4'd8)
+        return 1'b0;
+      if (data[7] && (data[11:8] != 0 || data[6:0] != 0))
+        return 1'b0;
+      return 1'b1;
+    endfunction
+
     function bit [31:0] error_register_guess();
       int unit;
       unit = 0;
