diff -ru a/tb/vector_cluster_tb.sv b/tb/vector_cluster_tb.sv
--- a/tb/vector_cluster_tb.sv
+++ b/tb/vector_cluster_tb.sv
@@ -308,6 +308,7 @@
   } burst_t;
 
   burst_t     aw_open[$];        // address taken, data still to come
+  bit [256:0] w_unmatched[$];    // data taken, its address still to come
   burst_t     b_open[$];         // data complete, response still to give
   burst_t     ar_open[$];        // reads still to return
   int         write_bursts_open; // AW taken, B not yet taken
@@ -315,11 +316,17 @@
   int         rvalid_pct;
   int         bdelay_max;
   bit         hold_ar;
+  bit         router_waits_for_data; // an address is taken only once its data is seen
   bit         r_taken;
   bit         b_taken;
   longint     w_beats;
   longint     r_beats;
   longint     last_b_cycle;
+  longint     aw_shown;          // write addresses presented, each counted in its first cycle
+  longint     w_first_shown;     // first beats of write bursts presented
+  int         w_beat_of_burst;   // beats of the current write burst taken so far
+  longint     aw_taken;
+  longint     aw_taken_after_data;
 
   function automatic bit [255:0] slave_read(longint address);
     return env.slave_read(address);
@@ -349,6 +356,16 @@
         if (ar_wait && (m_axi_arvalid !== 1'b1 || {m_axi_arid, m_axi_araddr, m_axi_arlen} !== ar_held))
           fail("AR changed before arready");
       end
+
+      // The first beat of a burst is presented with its address or later, never before it
+      if (m_axi_awvalid === 1'b1 && !aw_wait)
+        aw_shown++;
+      if (m_axi_wvalid === 1'b1 && !w_wait && w_beat_of_burst == 0) begin
+        if (monitors_on && w_first_shown >= aw_shown)
+          fail($sformatf("WVALID of write burst %0d before its AWVALID", w_first_shown + 1));
+        w_first_shown++;
+      end
+
       aw_wait = m_axi_awvalid === 1'b1 && m_axi_awready !== 1'b1;
       aw_held = {m_axi_awid, m_axi_awaddr, m_axi_awlen};
       w_wait = m_axi_wvalid === 1'b1 && m_axi_wready !== 1'b1;
@@ -371,33 +388,38 @@
         b.ready_cycle = 0;
         aw_open.push_back(b);
         write_bursts_open++;
+        aw_taken++;
+        if (m_axi_wvalid === 1'b1 || w_unmatched.size() != 0)
+          aw_taken_after_data++;
       end
 
-      // write data
+      // write data, which the router may take before its address
       if (m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1) begin
-        if (aw_open.size() == 0)
-          fail("write data before its address");
-        else begin
-          burst_t b;
-          longint a;
-          b = aw_open[0];
-          a = b.address + b.done;
-          if (model.write_response(a) != RESP_OKAY) begin
-            if (b.resp != RESP_DECERR)
-              b.resp = model.write_response(a);
-          end else
-            env.slave_mem[a] = m_axi_wdata;
-          if (m_axi_wlast !== (b.done == b.length))
-            fail($sformatf("wlast %0b on beat %0d of a %0d-beat burst", m_axi_wlast, b.done, b.length + 1));
-          b.done++;
-          w_beats++;
-          if (b.done > b.length) begin
-            void'(aw_open.pop_front());
-            b.ready_cycle = cycle + rand_range(1, bdelay_max + 1);
-            b_open.push_back(b);
-          end else
-            aw_open[0] = b;
-        end
+        w_unmatched.push_back({m_axi_wlast === 1'b1, m_axi_wdata});
+        w_beat_of_burst = (m_axi_wlast === 1'b1) ? 0 : w_beat_of_burst + 1;
+        w_beats++;
+      end
+      while (aw_open.size() != 0 && w_unmatched.size() != 0) begin
+        burst_t     b;
+        longint     a;
+        bit [256:0] beat;
+        b = aw_open[0];
+        a = b.address + b.done;
+        beat = w_unmatched.pop_front();
+        if (model.write_response(a) != RESP_OKAY) begin
+          if (b.resp != RESP_DECERR)
+            b.resp = model.write_response(a);
+        end else
+          env.slave_mem[a] = beat[255:0];
+        if (beat[256] !== (b.done == b.length))
+          fail($sformatf("wlast %0b on beat %0d of a %0d-beat burst", beat[256], b.done, b.length + 1));
+        b.done++;
+        if (b.done > b.length) begin
+          void'(aw_open.pop_front());
+          b.ready_cycle = cycle + rand_range(1, bdelay_max + 1);
+          b_open.push_back(b);
+        end else
+          aw_open[0] = b;
       end
 
       // write response
@@ -439,7 +461,9 @@
 
   always @(negedge clk) begin
     if (rst_n === 1'b1) begin
-      m_axi_awready <= percent(ready_pct);
+      // A router that waits for WVALID must still take an address whose data it already holds
+      m_axi_awready <= percent(ready_pct)
+                       && (!router_waits_for_data || m_axi_wvalid === 1'b1 || w_unmatched.size() != 0);
       m_axi_wready <= percent(ready_pct);
       m_axi_arready <= !hold_ar && percent(ready_pct);
 
@@ -482,9 +506,13 @@
     m_axi_rvalid <= 1'b0;
     m_axi_bvalid <= 1'b0;
     aw_open.delete();
+    w_unmatched.delete();
     b_open.delete();
     ar_open.delete();
     write_bursts_open = 0;
+    aw_shown = 0;
+    w_first_shown = 0;
+    w_beat_of_burst = 0;
     env.job_open = 1'b0;
     aw_wait = 1'b0;
     w_wait = 1'b0;
@@ -647,6 +675,8 @@
     else begin
       ticks(24);
       env.after_sync(done_pulses, error_pulses, compare);
+      if (w_unmatched.size() != 0)
+        fail($sformatf("%0d write beats taken with no address", w_unmatched.size()));
     end
   endtask
 
@@ -1274,6 +1304,75 @@
     hold_ar = 1'b0;
     sync_wait(20000, 1'b1);
     check_registers();
+
+    stores_to_data_first_router();
+  endtask
+
+  // ROUTER THAT WAITS FOR WRITE DATA
+  // Runs the stores queued so far to a SYNC. A store that the router holds is handed to an
+  // ordinary router after the limit, so that the run ends and later checks still count.
+  task automatic sync_data_first(input string what, input int limit);
+    int n;
+    sync_wait(limit, 1'b1);
+    if (done_pulses >= model.syncs_total)
+      return;
+    fail($sformatf("%s: no progress with AWVALID %0b, WVALID %0b and the router waiting for write data", what,
+                   m_axi_awvalid, m_axi_wvalid));
+    router_waits_for_data = 1'b0;
+    n = 0;
+    while (done_pulses < model.syncs_total && n < 20000) begin
+      @(posedge clk);
+      n++;
+    end
+    ticks(24);
+    env.after_sync(done_pulses, error_pulses, 1'b1);
+    router_waits_for_data = 1'b1;
+  endtask
+
+  task automatic stores_to_data_first_router();
+    longint taken_before;
+    longint with_data_before;
+
+    ready_pct = 100;
+    rvalid_pct = 100;
+    bdelay_max = 2;
+    for (int u = 0; u < UNITS; u++)
+      send(dma_word(OPC_DMA_LOAD, u, 0, 256, 64'h0001_1000 + 64'h100 * u));
+    sync_wait(20000, 1'b1);
+
+    router_waits_for_data = 1'b1;
+    taken_before = aw_taken;
+    with_data_before = aw_taken_after_data;
+
+    // One burst of 3 beats to 0x0010_0000
+    send_store_at(0, 10, 3, 64'h0000_8000);
+    sync_data_first("3 beats to 0x0010_0000", 2000);
+
+    // 20 beats from 0x0020_0FE0, split at the 4 KB page
+    send_store_at(0, 20, 20, 64'h0001_007F);
+    sync_data_first("20 beats from 0x0020_0FE0", 2000);
+
+    // Back-to-back stores of every unit, two of them across a page
+    send_store_at(1, 0, 1, 64'h0001_0100);
+    send_store_at(2, 5, 16, 64'h0001_0110);
+    send_store_at(3, 30, 17, 64'h0001_017A);
+    send_store_at(0, 40, 40, 64'h0001_0200);
+    sync_data_first("back-to-back stores", 4000);
+
+    // A slow router and slow responses, with a beat row that wraps
+    ready_pct = 40;
+    bdelay_max = 20;
+    send_store_at(1, 12, 33, 64'h0001_02F0);
+    send_store_at(2, 200, 60, 64'h0001_0340);
+    send_store_at(3, 255, 2, 64'h0001_03FF);
+    sync_data_first("stores to a slow router", 8000);
+
+    router_waits_for_data = 1'b0;
+    ready_pct = 100;
+    bdelay_max = 2;
+    $display("router waiting for write data: %0d write addresses taken, %0d of them after their data",
+             aw_taken - taken_before, aw_taken_after_data - with_data_before);
+    check_registers();
   endtask
 
   // RESETS
@@ -1559,6 +1658,145 @@
     // Again after a long idle time
     ticks(1500);
     bist_run("after idle");
+
+    word_meets_access();
+  endtask
+
+  // COMMAND WORD AGAINST A CORE-SIDE ACCESS
+  // Each access starts a fixed number of pclk cycles after a pclk edge whose phase to clk lies in
+  // one window, so that its core-side sample falls the same number of clk edges after that edge
+  // every time. Each step of lead then moves a SYNC word by exactly one cycle against the sample.
+  // With five pclk cycles the crossing's request leaves about a quarter of a clk cycle from any
+  // clk edge over the whole window. Four put it on an edge, and the sample moved by a cycle.
+  localparam int ACCESS_DELAY = 5;   // pclk cycles from the chosen edge to the access
+
+  task automatic wait_bist_done();
+    bit [31:0] data;
+    int        n;
+    n = 0;
+    do begin
+      apb_read(REG_BIST_STATUS, data);
+      n++;
+    end while (data[1:0] != 2'b10 && n < 200);
+    if (data[1:0] != 2'b10)
+      fail($sformatf("BIST_STATUS 0x%08h, BIST not done", data));
+  endtask
+
+  task automatic access_meets_word(input bit bist_start, input int lead, output bit [31:0] data,
+                                   output bit accepted);
+    real phase;
+    bit  slverr;
+    bit  completed;
+    int  n;
+    do begin
+      @(negedge pclk);
+      phase = ($realtime - last_clk_edge) / period_ns;
+    end while (phase < 0.3 || phase >= 0.5);
+    fork
+      begin
+        repeat (ACCESS_DELAY - 1)
+          @(negedge pclk);
+        if (bist_start)
+          apb_transfer(1'b1, REG_BIST_CTRL, 32'h1, data, slverr, completed);
+        else
+          apb_transfer(1'b0, REG_STATUS, '0, data, slverr, completed);
+      end
+      begin
+        ticks(lead);
+        next_tag = next_tag + 16'd1;
+        send(sync_word(next_tag));
+      end
+    join
+    accepted = completed && !slverr;
+    if (!completed || (!bist_start && slverr))
+      fail($sformatf("APB %s with %0d cycles of lead: completed %0b pslverr %0b",
+                     bist_start ? "BIST start" : "STATUS read", lead, completed, slverr));
+    if (bist_start && accepted)
+      model.bist_done();
+
+    n = 0;
+    while (done_pulses < model.syncs_total && n < 8000) begin
+      @(posedge clk);
+      n++;
+    end
+    if (done_pulses < model.syncs_total)
+      fail($sformatf("SYNC %0d not done after %0d cycles", model.syncs_total, n));
+    ticks(24);
+    env.after_sync(done_pulses, error_pulses, 1'b0);
+    if (bist_start && accepted) begin
+      wait_bist_done();
+      irq_clear(32'h4);
+    end
+  endtask
+
+  // STATUS is read with the SYNC word sent from well before the sample to after it. As the lead
+  // grows the sample sees the SYNC done, running, queued and not yet taken, in that order. Then
+  // BIST starts meet the word at the leads where STATUS shows it running or queued, and one
+  // lead on either side.
+  task automatic word_meets_access();
+    bit [31:0] status[$];
+    bit [31:0] data;
+    bit        accepted;
+    int        low;
+    int        high;
+    int        stage;
+    int        first_busy;
+    int        last_queued;
+    string     words;
+
+    irq_clear(32'h7);
+    low = int'(real'(ACCESS_DELAY) * 10.0 / period_ns) - 8;
+    high = int'(real'(ACCESS_DELAY + 3) * 10.0 / period_ns);
+    stage = 0;
+    first_busy = -1;
+    last_queued = -1;
+    words = "";
+    for (int lead = low; lead <= high; lead++) begin
+      int seen;
+      access_meets_word(1'b0, lead, data, accepted);
+      status.push_back(data);
+      words = {words, $sformatf(" %03h", data[11:0])};
+      if (!model.status_consistent(data))
+        fail($sformatf("STATUS 0x%08h with the SYNC %0d cycles of lead: drained with a queued word or a busy engine",
+                       data, lead));
+      else if (!(data inside {32'h0000_0080, 32'h0000_0000, 32'h0000_0100}))
+        fail($sformatf("STATUS 0x%08h with the SYNC %0d cycles of lead, expected 0x080, 0x000 or 0x100", data, lead));
+      if (data[11:8] != 0)
+        seen = 2;
+      else if (data[7])
+        seen = (stage == 0) ? 0 : 3;
+      else
+        seen = 1;
+      if (seen < stage)
+        fail($sformatf("STATUS 0x%08h with the SYNC %0d cycles of lead goes back to an earlier state", data, lead));
+      else
+        stage = seen;
+      if (seen != 0 && first_busy < 0)
+        first_busy = lead;
+      if (seen == 2)
+        last_queued = lead;
+    end
+    $display("STATUS against a SYNC word, leads %0d to %0d:%s", low, high, words);
+    if (status[0] != 32'h0000_0080 || stage != 3 || last_queued < 0) begin
+      fail("the STATUS reads did not cross the SYNC word from done to not yet taken");
+      return;
+    end
+
+    words = "";
+    for (int lead = first_busy - 1; lead <= last_queued + 1; lead++) begin
+      bit drained;
+      access_meets_word(1'b1, lead, data, accepted);
+      words = {words, accepted ? " accepted" : " refused"};
+      drained = status[lead - low] == 32'h0000_0080;
+      if (accepted && status[lead - low][11:8] != 0)
+        fail($sformatf("BIST start accepted with the SYNC %0d cycles of lead, where STATUS shows %0d queued words",
+                       lead, status[lead - low][11:8]));
+      else if (accepted != drained)
+        fail($sformatf("BIST start %s with the SYNC %0d cycles of lead, where STATUS reads 0x%03h",
+                       accepted ? "accepted" : "refused", lead, status[lead - low][11:0]));
+    end
+    $display("BIST start against a SYNC word, leads %0d to %0d:%s", first_busy - 1, last_queued + 1, words);
+    check_registers();
   endtask
 
   // ORDERING
@@ -2286,6 +2524,11 @@
     w_beats = 0;
     r_beats = 0;
     last_b_cycle = 0;
+    aw_shown = 0;
+    w_first_shown = 0;
+    w_beat_of_burst = 0;
+    aw_taken = 0;
+    aw_taken_after_data = 0;
     aw_wait = 1'b0;
     w_wait = 1'b0;
     ar_wait = 1'b0;
@@ -2329,6 +2572,7 @@
     rvalid_pct = 100;
     bdelay_max = 2;
     hold_ar = 1'b0;
+    router_waits_for_data = 1'b0;
 
     $display("test %s seed %0d clk period %0.3f ns, %0d lanes a unit", test_name, seed, period_ns, lanes);
     if (lanes < 4 || lanes > MAX_LANES)
