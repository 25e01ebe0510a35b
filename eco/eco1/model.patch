diff -ru a/model/model_check_tb.sv b/model/model_check_tb.sv
--- a/model/model_check_tb.sv
+++ b/model/model_check_tb.sv
@@ -188,6 +188,61 @@
     check("error cleared", model.error_count, 0);
     check("irq line cleared", model.irq_line(), 0);
     check("job numbers", model.jobs[$].number, longint'((model.jobs.size() - 1) % 4));
+
+    // UNIT OF A CODE-4 ERROR
+    check("id", ID_VALUE, 32'h5643_4C02);
+    check("error unit cleared", model.error_register_guess(), 32'h0000_0000);
+    model.command(unit_op_word0(4'b0110, dot_op(KIND_DOT8, 0, 0, 0, 0, 0, 1, 0, 0, 0)));
+    model.command(unit_op_word1(dot_op(KIND_DOT8, 0, 0, 0, 0, 0, 1, 0, 0, 0)));
+    check("error units", model.error_units, 4'b0110);
+    check("error unit guess", model.error_register_guess(), 32'h0002_0014);
+    check("read unit 1", model.error_read_matches(32'h0002_0014), 1);
+    check("read unit 2", model.error_read_matches(32'h0002_0024), 1);
+    check("read unit 0", model.error_read_matches(32'h0002_0004), 0);
+    check("read unit 3", model.error_read_matches(32'h0002_0034), 0);
+    check("read bits 7:6", model.error_read_matches(32'h0002_00D4), 0);
+    check("read other count", model.error_read_matches(32'h0003_0014), 0);
+    check("code 4 matches", model.error_code_matches(4), 1);
+    check("unit 2 matches", model.error_unit_matches(4, 2), 1);
+    check("unit 3 does not match", model.error_unit_matches(4, 3), 0);
+    model.command(64'hF000_0000_0000_0000);
+    check("read code 1", model.error_read_matches(32'h0003_0001), 1);
+    check("read code 1 with a unit", model.error_read_matches(32'h0003_0011), 0);
+    check("read code 4 beside code 1", model.error_read_matches(32'h0003_0024), 1);
+    check("code 1 with unit 0 matches", model.error_unit_matches(1, 0), 1);
+    check("code 1 with unit 1 does not match", model.error_unit_matches(1, 1), 0);
+
+    // Clear against a later error: the clear first
+    model.command(unit_op_word0(4'b1000, dot_op(KIND_DOT16, 1, 0, 0, 0, 0, 1, 4, 0, 0)));
+    model.command(unit_op_word1(dot_op(KIND_DOT16, 1, 0, 0, 0, 0, 1, 4, 0, 0)));
+    model.irq_clear_unordered(32'h2, 1);
+    check("unordered clear options", model.error_options.size(), 1);
+    check("clear first, ERROR", model.error_read_matches(32'h0001_0034), 1);
+    check("clear first, settled", model.error_options.size(), 0);
+    check("clear first, count", model.error_count, 1);
+    check("clear first, units", model.error_units, 4'b1000);
+    check("clear first, IRQ_STATUS", model.irq_status_matches(32'h2), 1);
+    check("clear first, no other order", model.error_read_matches(32'h0000_0000), 0);
+
+    // The error first
+    model.command(unit_op_word0(4'b0001, dot_op(KIND_DOT8, 0, 0, 0, 0, 0, 1, 0, 0, 0)));
+    model.command(unit_op_word1(dot_op(KIND_DOT8, 0, 0, 0, 0, 0, 1, 0, 0, 0)));
+    model.irq_clear_unordered(32'h2, 1);
+    check("error first, ERROR", model.error_read_matches(32'h0000_0000), 1);
+    check("error first, IRQ_STATUS", model.irq_status(), 32'h0);
+    check("error first, no other order", model.error_read_matches(32'h0001_0004), 0);
+
+    // IRQ_STATUS settles the order before ERROR is read
+    model.command(64'hF000_0000_0000_0000);
+    model.irq_clear_unordered(32'h2, 1);
+    check("IRQ_STATUS of either order", model.irq_status_matches(32'h2), 1);
+    check("ERROR after IRQ_STATUS", model.error_read_matches(32'h0001_0001), 1);
+    model.command(unit_op_word0(4'b0100, dot_op(KIND_DOT8, 0, 0, 0, 0, 0, 1, 0, 0, 0)));
+    model.command(unit_op_word1(dot_op(KIND_DOT8, 0, 0, 0, 0, 0, 1, 0, 0, 0)));
+    model.irq_clear_unordered(32'h2, 1);
+    check("IRQ_STATUS cleared", model.irq_status_matches(32'h0), 1);
+    check("ERROR after IRQ_STATUS cleared", model.error_read_matches(32'h0001_0024), 0);
+    check("ERROR cleared", model.error_read_matches(32'h0000_0000), 1);
     check("stimulus faults", model.stimulus_faults, 0);
 
     $display("model check: %0d checks, %0d failures", checks, failures);
diff -ru a/model/vcl_model_pkg.sv b/model/vcl_model_pkg.sv
--- a/model/vcl_model_pkg.sv
+++ b/model/vcl_model_pkg.sv
@@ -45,7 +45,7 @@
   localparam bit [11:0] REG_BIST_CTRL   = 12'h114;
   localparam bit [11:0] REG_BIST_STATUS = 12'h118;
 
-  localparam bit [31:0] ID_VALUE = 32'h5643_4C01;
+  localparam bit [31:0] ID_VALUE = 32'h5643_4C02;
 
   typedef struct packed {
     bit [7:0] groups;
@@ -71,6 +71,20 @@
     int      beats;
   } job_t;
 
+  // One state of ERROR and IRQ_STATUS.error
+  typedef struct {
+    int       count;
+    bit [4:0] codes;      // codes recorded since the last clear
+    int       first;      // first code, valid when only one code was recorded
+    bit [3:0] units;      // units whose illegal operations were recorded since the last clear
+    bit       irq;
+  } error_record_t;
+
+  typedef struct {
+    int code;
+    int unit;
+  } error_event_t;
+
   // ARITHMETIC
 
   function automatic longint rnd(longint x, int s);
@@ -280,6 +294,9 @@
     int         error_count;
     bit [4:0]   error_codes;                // codes recorded since the last clear
     int         first_error;                // first code, valid when only one code was recorded
+    bit [3:0]   error_units;                // units of the code-4 errors recorded since the last clear
+    error_record_t error_options[$];        // other records that a clear of unknown order may have left
+    error_event_t  recent_errors[$];        // the last errors, for a clear of unknown order
     bit         irq_done;
     bit         irq_error;
     bit         irq_bist;
@@ -343,6 +360,9 @@
       error_count = 0;
       error_codes = '0;
       first_error = 0;
+      error_units = '0;
+      error_options.delete();
+      recent_errors.delete();
       irq_done = 1'b0;
       irq_error = 1'b0;
       irq_bist = 1'b0;
@@ -393,13 +413,57 @@
 
     // ERRORS AND REGISTERS
 
-    function void record_error(int code);
-      if (error_count < 255)
-        error_count++;
-      if (error_codes == '0)
-        first_error = code;
-      error_codes[code] = 1'b1;
-      irq_error = 1'b1;
+    function error_record_t error_record();
+      error_record_t record;
+      record.count = error_count;
+      record.codes = error_codes;
+      record.first = first_error;
+      record.units = error_units;
+      record.irq = irq_error;
+      return record;
+    endfunction
+
+    function void set_error_record(error_record_t record);
+      error_count = record.count;
+      error_codes = record.codes;
+      first_error = record.first;
+      error_units = record.units;
+      irq_error = record.irq;
+    endfunction
+
+    static function error_record_t cleared_record();
+      error_record_t record;
+      record.count = 0;
+      record.codes = '0;
+      record.first = 0;
+      record.units = '0;
+      record.irq = 1'b0;
+      return record;
+    endfunction
+
+    static function error_record_t add_error(error_record_t record, int code, int unit);
+      if (record.count < 255)
+        record.count++;
+      if (record.codes == '0)
+        record.first = code;
+      record.codes[code] = 1'b1;
+      if (code == ERR_OPERATION)
+        record.units[unit] = 1'b1;
+      record.irq = 1'b1;
+      return record;
+    endfunction
+
+    // For code 4, unit is the unit that discarded the operation
+    function void record_error(int code, int unit = 0);
+      error_event_t latest;
+      set_error_record(add_error(error_record(), code, unit));
+      foreach (error_options[i])
+        error_options[i] = add_error(error_options[i], code, unit);
+      latest.code = code;
+      latest.unit = unit;
+      recent_errors.push_back(latest);
+      if (recent_errors.size() > 16)
+        void'(recent_errors.pop_front());
       errors_total++;
     endfunction
 
@@ -411,30 +475,105 @@
       if (value[0])
         irq_done = 1'b0;
       if (value[1]) begin
-        irq_error = 1'b0;
-        error_count = 0;
-        error_codes = '0;
-        first_error = 0;
+        set_error_record(cleared_record());
+        error_options.delete();
       end
       if (value[2])
         irq_bist = 1'b0;
     endfunction
 
+    // A clearing write that may have taken effect before any of the last errors, as many as late
+    // gives. The model keeps the record of each order until a read shows which one took place.
+    function void irq_clear_unordered(bit [31:0] value, int late);
+      error_record_t options[$];
+      if (late > recent_errors.size())
+        stimulus_fault($sformatf("a clear against %0d errors, more than the model keeps", late));
+      else if (value[1])
+        for (int after = 1; after <= late; after++) begin
+          error_record_t record;
+          record = cleared_record();
+          for (int i = recent_errors.size() - after; i < recent_errors.size(); i++)
+            record = add_error(record, recent_errors[i].code, recent_errors[i].unit);
+          options.push_back(record);
+        end
+      irq_clear(value);
+      error_options = options;
+    endfunction
+
     function bit irq_line();
       return (irq_status() & {29'd0, irq_enable}) != 0;
     endfunction
 
-    // True when the code field of ERROR can be the value read
-    function bit error_code_matches(int code);
-      if (error_codes == '0)
+    static function bit record_code_matches(error_record_t record, int code);
+      if (record.codes == '0)
         return code == 0;
       if (code < 1 || code > 4)
         return 1'b0;
-      return error_codes[code];
+      return record.codes[code];
+    endfunction
+
+    // The model does not know in which cycles the units discarded their operations, so any
+    // unit of a recorded code-4 error can be the one that ERROR holds.
+    static function bit record_unit_matches(error_record_t record, int code, int unit);
+      if (code != ERR_OPERATION)
+        return unit == 0;
+      return record.units[unit];
+    endfunction
+
+    static function bit record_shows(error_record_t record, bit [11:0] address, bit [31:0] data);
+      if (address == REG_IRQ_STATUS)
+        return data[1] == record.irq;
+      return data[31:24] == 0 && data[23:16] == 8'(record.count) && data[15:6] == 0
+          && record_code_matches(record, int'(data[3:0]))
+          && record_unit_matches(record, int'(data[3:0]), int'(data[5:4]));
+    endfunction
+
+    // True when the code field of ERROR can be the value read
+    function bit error_code_matches(int code);
+      return record_code_matches(error_record(), code);
+    endfunction
+
+    // True when ERROR[5:4] can be the value read beside the code read
+    function bit error_unit_matches(int code, int unit);
+      return record_unit_matches(error_record(), code, unit);
+    endfunction
+
+    // Keeps the records that agree with a read of ERROR or IRQ_STATUS, false when none does
+    function bit keep_error_records(bit [11:0] address, bit [31:0] data);
+      error_record_t candidates[$];
+      error_record_t kept[$];
+      candidates = error_options;
+      candidates.push_front(error_record());
+      foreach (candidates[i])
+        if (record_shows(candidates[i], address, data))
+          kept.push_back(candidates[i]);
+      if (kept.size() == 0)
+        return 1'b0;
+      set_error_record(kept.pop_front());
+      error_options = kept;
+      return 1'b1;
+    endfunction
+
+    // True when a read of ERROR can show data
+    function bit error_read_matches(bit [31:0] data);
+      return keep_error_records(REG_ERROR, data);
+    endfunction
+
+    // True when a read of IRQ_STATUS can show data
+    function bit irq_status_matches(bit [31:0] data);
+      if ((data & ~32'h2) != (irq_status() & ~32'h2))
+        return 1'b0;
+      return keep_error_records(REG_IRQ_STATUS, data);
     endfunction
 
     function bit [31:0] error_register_guess();
-      return {8'd0, 8'(error_count), 12'd0, 4'(first_error)};
+      int unit;
+      unit = 0;
+      if (first_error == ERR_OPERATION)
+        for (int u = UNITS - 1; u >= 0; u--)
+          if (error_units[u])
+            unit = u;
+      return {8'd0, 8'(error_count), 10'd0, 2'(unit), 4'(first_error)};
     endfunction
 
     // COMMANDS
@@ -623,7 +762,7 @@
         op = pending[unit][0];
         if (!op_legal(op)) begin
           void'(pending[unit].pop_front());
-          record_error(ERR_OPERATION);
+          record_error(ERR_OPERATION, unit);
           continue;
         end
         if (fifo[unit].size() < kernel_words(op))
