diff -ru a/tb/vcl_bench_pkg.sv b/tb/vcl_bench_pkg.sv
--- a/tb/vcl_bench_pkg.sv
+++ b/tb/vcl_bench_pkg.sv
@@ -202,13 +202,17 @@
       bit [31:0] expected;
       case (address)
         REG_STATUS:     expected = 32'h0000_0080;
-        REG_IRQ_STATUS: expected = model.irq_status();
         REG_IRQ_ENABLE: expected = {29'd0, model.irq_enable};
         REG_DONE_TAG:   expected = {16'(model.sync_count), model.done_tag};
+        REG_IRQ_STATUS: begin
+          if (!model.irq_status_matches(data))
+            fail($sformatf("IRQ_STATUS read 0x%08h, model 0x%08h", data, model.irq_status()));
+          return;
+        end
         REG_ERROR: begin
-          if (data[23:16] != 8'(model.error_count) || data[31:24] != 0 || data[15:4] != 0
-              || !model.error_code_matches(int'(data[3:0])))
-            fail($sformatf("ERROR read 0x%08h, model count %0d codes %05b", data, model.error_count, model.error_codes));
+          if (!model.error_read_matches(data))
+            fail($sformatf("ERROR read 0x%08h, model count %0d codes %05b units %04b", data, model.error_count,
+                           model.error_codes, model.error_units));
           return;
         end
         default: begin
diff -ru a/tb/vector_cluster_tb.sv b/tb/vector_cluster_tb.sv
--- a/tb/vector_cluster_tb.sv
+++ b/tb/vector_cluster_tb.sv
@@ -244,6 +244,21 @@
     error_before = (evt_error === 1'b1);
   end
 
+  // First rise of evt_error and first fall of evt_irq since a test set them to 0
+  longint error_rise_cycle;
+  longint irq_fall_cycle;
+  bit     error_seen_high;
+  bit     irq_seen_high;
+
+  always @(posedge clk) begin
+    if (evt_error === 1'b1 && !error_seen_high && error_rise_cycle == 0)
+      error_rise_cycle = cycle;
+    if (evt_irq !== 1'b1 && irq_seen_high && irq_fall_cycle == 0)
+      irq_fall_cycle = cycle;
+    error_seen_high = (evt_error === 1'b1);
+    irq_seen_high = (evt_irq === 1'b1);
+  end
+
   // cmd_ready and the events change only at clk edges, except a fall forced by rst_n itself
   realtime last_rst_fall;
 
@@ -1755,6 +1770,354 @@
     check_registers();
   endtask
 
+  // ERROR UNIT
+  // One illegal operation of each kind that the interface lists, chosen by form
+  function automatic op_t illegal_op(int form);
+    op_t op;
+    case (form % 4)
+      0:       op = dot_op(KIND_DOT8, 0, 0, 0, 1, 0, 1, 0, 0, 1);
+      1:       op = dot_op(KIND_DOT16, 1, 0, 0, 1, 0, 1, 4, 0, 1);
+      2:       op = fft_op(15, 0, 0, 8, 1, 1, 1, 2, 0);
+      default: begin
+        op = spload_op(0, 0, 1, 1, 2);
+        op.kind = 3'd5;
+      end
+    endcase
+    return op;
+  endfunction
+
+  function automatic bit [31:0] error_value(int count, int code, int unit);
+    return {8'd0, 8'(count), 10'd0, 2'(unit), 4'(code)};
+  endfunction
+
+  // Runs the commands sent so far up to a SYNC, then compares ERROR with an exact value and the model
+  task automatic expect_error(input string what, input bit [31:0] expected);
+    bit [31:0] data;
+    sync_wait(4000, 1'b0);
+    apb_read(REG_ERROR, data);
+    if (data != expected)
+      fail($sformatf("%s: ERROR 0x%08h, expected 0x%08h", what, data, expected));
+    env.check_register(REG_ERROR, data);
+  endtask
+
+  task automatic clear_errors();
+    irq_clear(32'h2);
+    apb_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF);
+  endtask
+
+  function automatic void send_read_error(int unit, longint address);
+    model.read_resp[address] = RESP_SLVERR;
+    send(dma_word(OPC_DMA_LOAD, unit, 60, 1, address));
+  endfunction
+
+  function automatic void send_write_error(int unit);
+    longint address;
+    address = store_area(1);
+    model.write_resp[address] = RESP_DECERR;
+    send_store_at(unit, 60, 1, address);
+  endfunction
+
+  // An illegal operation of one unit and a malformed command some cycles behind it, so that codes
+  // 4 and 1 are recorded in either order, and in one cycle where the order changes. Returns the
+  // code that ERROR holds.
+  task automatic codes_meet(input int unit, input int gap, output int code);
+    bit [31:0] data;
+    ticks(50);
+    send_op(4'(1 << unit), illegal_op(gap));
+    ticks(gap);
+    send(64'hF000_0000_0000_0000);
+    sync_wait(4000, 1'b0);
+    apb_read(REG_ERROR, data);
+    code = int'(data[3:0]);
+    if (data != error_value(2, ERR_COMMAND, 0) && data != error_value(2, ERR_OPERATION, unit))
+      fail($sformatf("codes 4 and 1 %0d cycles apart: ERROR 0x%08h, expected 0x%08h or 0x%08h", gap, data,
+                     error_value(2, ERR_COMMAND, 0), error_value(2, ERR_OPERATION, unit)));
+    env.check_register(REG_ERROR, data);
+    clear_errors();
+  endtask
+
+  // Writes 1 to IRQ_STATUS bits 0 and 1 and sends a new error some cycles after the write starts:
+  // code 1, or code 4 from the units of a mask in one cycle. Only the done interrupt is enabled, so
+  // evt_irq falls as many cycles after the clear as evt_error rises after the error is recorded,
+  // and the distance returned is the cycles from the clear to the new error.
+  task automatic clear_meets_error(input int old_unit, input int new_code, input bit [3:0] new_mask, input int offset,
+                                   output int distance);
+    bit [31:0] data;
+    bit [31:0] expected;
+    bit        slverr;
+    bit        completed;
+    int        lowest;
+    int        reporting;
+
+    lowest = 0;
+    reporting = 1;
+    if (new_code == ERR_OPERATION) begin
+      reporting = 0;
+      for (int u = UNITS - 1; u >= 0; u--)
+        if (new_mask[u]) begin
+          lowest = u;
+          reporting++;
+        end
+    end
+
+    // Recorded error, and done from the SYNC behind it
+    send_op(4'(1 << old_unit), illegal_op(old_unit));
+    sync_wait(4000, 1'b0);
+    ticks(40);
+    if (evt_irq !== 1'b1)
+      fail("evt_irq low before the clearing write");
+
+    error_rise_cycle = 0;
+    irq_fall_cycle = 0;
+    fork
+      apb_transfer(1'b1, REG_IRQ_STATUS, 32'h3, data, slverr, completed);
+      begin
+        while (apb_psel !== 1'b1)
+          @(posedge clk);
+        ticks(offset);
+        if (new_code == ERR_OPERATION)
+          send_op(new_mask, illegal_op(offset));
+        else
+          send(64'hF000_0000_0000_0000);
+      end
+    join
+    env.apb_result(APB_OK, 1'b1, REG_IRQ_STATUS, data, slverr, completed, '0, '0);
+    model.irq_clear_unordered(32'h3, reporting);
+    sync_wait(4000, 1'b0);
+
+    distance = int'(error_rise_cycle - irq_fall_cycle);
+    if (error_rise_cycle == 0 || irq_fall_cycle == 0) begin
+      fail($sformatf("clear against an error %0d cycles after the write: no evt_error or no fall of evt_irq",
+                     offset));
+      distance = 1000;
+    end
+
+    // The error before the clear is cleared with the old one, from the clear's cycle on it is recorded
+    expected = (distance < 0) ? 32'h0 : error_value(reporting, new_code, lowest);
+    apb_read(REG_ERROR, data);
+    if (data != expected)
+      fail($sformatf("clear against code %0d %0d cycles away: ERROR 0x%08h, expected 0x%08h", new_code, distance,
+                     data, expected));
+    env.check_register(REG_ERROR, data);
+    apb_read(REG_IRQ_STATUS, data);
+    if (data != {30'd0, distance >= 0, 1'b1})
+      fail($sformatf("clear against code %0d %0d cycles away: IRQ_STATUS 0x%08h, expected 0x%08h", new_code,
+                     distance, data, {30'd0, distance >= 0, 1'b1}));
+    env.check_register(REG_IRQ_STATUS, data);
+    irq_clear(32'h3);
+  endtask
+
+  // The first run finds the offset at which the clear and the error meet, the others step
+  // the error across the clear one cycle at a time.
+  task automatic clear_sweep(input int old_unit, input int new_code, input bit [3:0] new_mask);
+    int distance;
+    int meet;
+    bit before_seen;
+    bit same_seen;
+    irq_enable(3'b001);
+    clear_meets_error(old_unit, new_code, new_mask, 60, distance);
+    meet = 60 - distance;
+    if (distance < 0 || meet < 4) begin
+      fail($sformatf("clear against code %0d: the error cannot be sent in time for the clear (offset %0d)", new_code,
+                     meet));
+      return;
+    end
+    before_seen = 1'b0;
+    same_seen = 1'b0;
+    for (int offset = meet - 3; offset <= meet + 3; offset++) begin
+      clear_meets_error(old_unit, new_code, new_mask, offset, distance);
+      if (distance == -1)
+        before_seen = 1'b1;
+      if (distance == 0)
+        same_seen = 1'b1;
+    end
+    $display("clear against code %0d: the error meets the clear %0d cycles after the write starts", new_code, meet);
+    if (!before_seen || !same_seen)
+      fail($sformatf("clear against code %0d: the error never came in the clear's cycle and the cycle before",
+                     new_code));
+    irq_enable(3'b000);
+  endtask
+
+  // ID and ERROR read from the first cycle after a reset ends. After a core reset a core-side read
+  // may complete with pslverr until CORE_STATE shows the core, and reads 0 either way.
+  task automatic reads_after_reset(input string which, input bit id_first, input bit core_reset,
+                                   input bit [31:0] error_expected);
+    bit [31:0] data;
+    bit        slverr;
+    bit        completed;
+    string     place;
+    for (int n = 0; n < 2; n++) begin
+      place = (n == 0) ? "first" : "second";
+      if ((n == 0) == id_first) begin
+        apb_transfer(1'b0, REG_ID, '0, data, slverr, completed);
+        if (!completed || slverr || data != ID_VALUE)
+          fail($sformatf("ID %s after the %s reset: completed %0b pslverr %0b data 0x%08h", place, which, completed,
+                         slverr, data));
+      end else begin
+        apb_transfer(1'b0, REG_ERROR, '0, data, slverr, completed);
+        if (!completed || (slverr && !core_reset) || data != error_expected)
+          fail($sformatf("ERROR %s after the %s reset: completed %0b pslverr %0b data 0x%08h, expected 0x%08h", place,
+                         which, completed, slverr, data, error_expected));
+        if (completed && !slverr)
+          env.check_register(REG_ERROR, data);
+      end
+    end
+  endtask
+
+  task automatic test_error_unit();
+    bit [3:0] masks[5] = '{4'b1100, 4'b1010, 4'b0110, 4'b1110, 4'b1111};
+    int       code;
+    int       last_code;
+    bit       command_first_seen;
+    bit       operation_first_seen;
+    realtime  reset_start;
+
+    for (int u = 0; u < UNITS; u++)
+      send(dma_word(OPC_DMA_LOAD, u, 0, 16, 64'hD000 + 64'h10 * u));
+    sync_wait(4000, 1'b1);
+    apb_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF);
+    apb_expect(REG_ID, 32'h5643_4C02, 32'hFFFF_FFFF);
+
+    // Each unit alone
+    for (int u = 0; u < UNITS; u++) begin
+      ticks(50);
+      send_op(4'(1 << u), illegal_op(u));
+      expect_error($sformatf("unit %0d alone", u), error_value(1, ERR_OPERATION, u));
+      check_registers();
+      clear_errors();
+    end
+
+    // Idle units discard one operation in one cycle, and the lowest unit is kept
+    foreach (masks[n]) begin
+      int lowest;
+      int reporting;
+      lowest = -1;
+      reporting = 0;
+      for (int u = UNITS - 1; u >= 0; u--)
+        if (masks[n][u]) begin
+          lowest = u;
+          reporting++;
+        end
+      ticks(50);
+      send_op(masks[n], illegal_op(n));
+      expect_error($sformatf("units %04b in one cycle", masks[n]), error_value(reporting, ERR_OPERATION, lowest));
+      clear_errors();
+    end
+
+    // Later errors keep the unit: a lower unit, codes 1 to 3, then three units in one cycle
+    ticks(50);
+    send_op(4'b0100, illegal_op(2));
+    expect_error("unit 2 first", error_value(1, ERR_OPERATION, 2));
+    send_op(4'b0001, illegal_op(0));
+    expect_error("unit 0 after unit 2", error_value(2, ERR_OPERATION, 2));
+    send(64'hF000_0000_0000_0000);
+    expect_error("code 1 after unit 2", error_value(3, ERR_OPERATION, 2));
+    send_read_error(1, 64'hD100);
+    expect_error("code 2 after unit 2", error_value(4, ERR_OPERATION, 2));
+    send_write_error(3);
+    expect_error("code 3 after unit 2", error_value(5, ERR_OPERATION, 2));
+    send_op(4'b1011, illegal_op(3));
+    expect_error("units 0, 1 and 3 after unit 2", error_value(8, ERR_OPERATION, 2));
+    check_registers();
+    clear_errors();
+
+    // Back to back, unit 3's operation is dispatched first and its error comes first
+    ticks(50);
+    send_op(4'b1000, illegal_op(1));
+    send_op(4'b0010, illegal_op(2));
+    expect_error("unit 3 then unit 1", error_value(2, ERR_OPERATION, 3));
+    clear_errors();
+
+    // Codes 1 to 3 hold the field at 0, also when a code 4 follows
+    send(64'hF000_0000_0000_0000);
+    expect_error("code 1", error_value(1, ERR_COMMAND, 0));
+    send_op(4'b1000, illegal_op(0));
+    expect_error("unit 3 after code 1", error_value(2, ERR_COMMAND, 0));
+    clear_errors();
+    send_read_error(0, 64'hD101);
+    expect_error("code 2", error_value(1, ERR_READ, 0));
+    send_op(4'b0010, illegal_op(1));
+    expect_error("unit 1 after code 2", error_value(2, ERR_READ, 0));
+    clear_errors();
+    send_write_error(2);
+    expect_error("code 3", error_value(1, ERR_WRITE, 0));
+    send_op(4'b1110, illegal_op(2));
+    expect_error("units 1 to 3 after code 3", error_value(4, ERR_WRITE, 0));
+    check_registers();
+    clear_errors();
+
+    // Codes 1 and 4 in either order and in one cycle
+    command_first_seen = 1'b0;
+    operation_first_seen = 1'b0;
+    last_code = ERR_COMMAND;
+    for (int gap = 0; gap < 14; gap++) begin
+      codes_meet(2, gap, code);
+      if (code == ERR_COMMAND)
+        command_first_seen = 1'b1;
+      if (code == ERR_OPERATION)
+        operation_first_seen = 1'b1;
+      if (code == ERR_COMMAND && last_code == ERR_OPERATION)
+        fail($sformatf("code 1 kept with the malformed command %0d cycles behind, after code 4 with less", gap));
+      last_code = code;
+    end
+    if (!command_first_seen || !operation_first_seen)
+      fail("codes 1 and 4 never changed places, so they did not meet in one cycle");
+
+    // Clearing writes against new errors of other units, one and two in one cycle, and against code 1
+    clear_sweep(1, ERR_OPERATION, 4'b1000);
+    clear_sweep(2, ERR_OPERATION, 4'b1010);
+    clear_sweep(2, ERR_COMMAND, 4'b0000);
+
+    // Core reset with a recorded code 4, ERROR and ID from the first cycle after it
+    for (int order = 0; order < 2; order++) begin
+      ticks(50);
+      send_op(4'b1000, illegal_op(order));
+      expect_error("unit 3 before the core reset", error_value(1, ERR_OPERATION, 3));
+      ticks(10);
+      #(period_ns / 4.0);
+      reset_start = $realtime;
+      core_reset_now();
+      ticks(4);
+      apb_expect_error(1'b0, REG_ERROR, '0);
+      apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
+      while ($realtime - reset_start < 250.0)
+        @(posedge clk);
+      #(period_ns / 3.0);
+      rst_n = 1'b1;
+      reads_after_reset("core", order == 1, 1'b1, 32'h0);
+      wait_core_state();
+      apb_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF);
+      check_registers();
+    end
+
+    // APB reset with a recorded code 4 and a later one during the reset
+    for (int order = 0; order < 2; order++) begin
+      ticks(50);
+      send_op(4'b0100, illegal_op(order));
+      expect_error("unit 2 before the APB reset", error_value(1, ERR_OPERATION, 2));
+      @(posedge pclk);
+      #2.0;
+      presetn = 1'b0;
+      reset_start = $realtime;
+      ticks(20);
+      send_op(4'b0010, illegal_op(order + 1));
+      while ($realtime - reset_start < 250.0)
+        @(posedge clk);
+      @(posedge pclk);
+      #2.0;
+      presetn = 1'b1;
+      reads_after_reset("APB", order == 1, 1'b0, error_value(2, ERR_OPERATION, 2));
+      sync_wait(4000, 1'b0);
+      check_registers();
+      clear_errors();
+    end
+
+    for (int u = 0; u < UNITS; u++)
+      send(dma_word(OPC_DMA_LOAD, u, 0, 4, 64'hD000 + 64'h10 * u));
+    store_rows(4'b1111, 0, 15);
+    check_registers();
+  endtask
+
   // MAIN
   initial begin
     period_ns = 0.0;
@@ -1798,6 +2161,10 @@
     aw_held = '0;
     w_held = '0;
     ar_held = '0;
+    error_rise_cycle = 0;
+    irq_fall_cycle = 0;
+    error_seen_high = 1'b0;
+    irq_seen_high = 1'b0;
     for (int u = 0; u < UNITS; u++)
       surplus[u] = 0;
     next_tag = 16'h0100;
@@ -1850,7 +2217,7 @@
 
     started = 1'b1;
     if (!(test_name inside {"full_load", "idle", "partial_load", "int16_long", "strided_conflicts", "dma_axi",
-                            "resets", "bist", "ordering", "random"})) begin
+                            "resets", "bist", "ordering", "random", "error_unit"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_bench();
     end
@@ -1937,6 +2304,14 @@
       finish_bench();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "error_unit") begin
+      test_error_unit();
+      finish_bench();
+    end
+  end
 
 
   task automatic finish_bench();
