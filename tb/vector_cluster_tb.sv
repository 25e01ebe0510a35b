`timescale 1ns/1ps

module vector_cluster_tb;

  import vcl_model_pkg::*;
  import vcl_bench_pkg::*;

  // CLOCKS AND RESETS
  real    period_ns;
  logic   clk;
  logic   pclk;
  logic   rst_n;
  logic   presetn;
  longint cycle;
  realtime last_clk_edge;

  // PORTS
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic         evt_done;
  logic         evt_error;
  logic         evt_irq;

  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en;
  logic         test_mode;

  vector_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .evt_done      (evt_done),
    .evt_error     (evt_error),
    .evt_irq       (evt_irq),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      ()
  );

  // RUN CONTROL
  bit       started;
  string    test_name;
  int       seed;
  int       lanes;
  longint   watchdog_cycles;
  bench_env env;
  vcl_model model;

  bit      monitors_on;      // port checks, set once reset has acted
  bit      reset_window_on;  // checks of cmd_ready and events around a core reset

  function automatic void fail(string text);
    env.fail(text);
  endfunction

  // PSEUDO-RANDOM NUMBERS
  function automatic bit [31:0] rand32();
    return env.rand32();
  endfunction

  function automatic int rand_range(int low, int high);
    return env.rand_range(low, high);
  endfunction

  function automatic bit percent(int p);
    return env.percent(p);
  endfunction

  // CLOCK GENERATION
  initial begin
    clk = 1'b0;
    wait (period_ns > 0.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk is 10 ns with an offset that never lines up with clk
  initial begin
    pclk = 1'b0;
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  initial cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    env.cycle = cycle;
    last_clk_edge = $realtime;
  end

  task automatic ticks(int n);
    repeat (n) @(posedge clk);
  endtask

  // COMMAND DRIVER
  bit [63:0] cmd_fifo[$];
  int        cmd_gap_pct;
  bit        cmd_taken;
  longint    cmd_words_taken;
  longint    cmd_last_taken_cycle;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && cmd_valid && cmd_ready === 1'b1) begin
      if (cmd_fifo.size() != 0)
        void'(cmd_fifo.pop_front());
      cmd_taken = 1'b1;
      cmd_words_taken++;
      cmd_last_taken_cycle = cycle;
    end
  end

  always @(negedge clk) begin
    if (cmd_valid && !cmd_taken && cmd_fifo.size() != 0) begin
      cmd_data <= cmd_fifo[0];
    end else if (cmd_fifo.size() != 0 && !percent(cmd_gap_pct)) begin
      cmd_valid <= 1'b1;
      cmd_data <= cmd_fifo[0];
    end else begin
      cmd_valid <= 1'b0;
      cmd_data <= {rand32(), rand32()};
    end
    cmd_taken = 1'b0;
  end

  bit [15:0] next_tag;
  bit [11:0] quiet_registers[5] = '{REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_DONE_TAG, REG_ERROR};

  function automatic void send(bit [63:0] word);
    model.command(word);
    cmd_fifo.push_back(word);
  endfunction

  function automatic void send_op(bit [3:0] mask, op_t op);
    send(unit_op_word0(mask, op));
    send(unit_op_word1(op));
  endfunction

  task automatic wait_commands_taken(int limit);
    int n;
    n = 0;
    while (cmd_fifo.size() != 0 && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (cmd_fifo.size() != 0)
      fail($sformatf("%0d command words not taken after %0d cycles", cmd_fifo.size(), limit));
  endtask

  // EVENT MONITOR
  int     done_pulses;
  int     error_pulses;
  longint last_done_cycle;
  bit     done_before;
  bit     error_before;

  always @(posedge clk) begin
    if (monitors_on && rst_n === 1'b1) begin
      if ($isunknown({cmd_ready, evt_done, evt_error, evt_irq}))
        fail("unknown value on cmd_ready or an event");
      if (evt_done === 1'b1) begin
        if (done_before)
          fail("evt_done high in two consecutive cycles");
        done_pulses++;
        last_done_cycle = cycle;
      end
      if (evt_error === 1'b1) begin
        if (error_before)
          fail("evt_error high in two consecutive cycles");
        error_pulses++;
      end
    end
    done_before = (evt_done === 1'b1);
    error_before = (evt_error === 1'b1);
  end

  // First rise of evt_error and first fall of evt_irq since a test set them to 0
  longint error_rise_cycle;
  longint irq_fall_cycle;
  bit     error_seen_high;
  bit     irq_seen_high;

  always @(posedge clk) begin
    if (evt_error === 1'b1 && !error_seen_high && error_rise_cycle == 0)
      error_rise_cycle = cycle;
    if (evt_irq !== 1'b1 && irq_seen_high && irq_fall_cycle == 0)
      irq_fall_cycle = cycle;
    error_seen_high = (evt_error === 1'b1);
    irq_seen_high = (evt_irq === 1'b1);
  end

  // cmd_ready and the events change only at clk edges, except a fall forced by rst_n itself
  realtime last_rst_fall;

  always @(negedge rst_n)
    last_rst_fall = $realtime;

  always @(cmd_ready or evt_done or evt_error or evt_irq) begin
    if (monitors_on && $realtime != last_clk_edge) begin
      if (!($realtime == last_rst_fall && cmd_ready !== 1'b1 && evt_done !== 1'b1 && evt_error !== 1'b1 && evt_irq !== 1'b1))
        fail("cmd_ready or an event changed between clk edges");
    end
  end

  // CORE RESET WINDOW
  int  edges_in_reset;
  int  edges_after_release;
  bit  ready_seen_after_release;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      edges_in_reset++;
      edges_after_release = 0;
      ready_seen_after_release = 1'b0;
      if (reset_window_on && edges_in_reset >= 4 && (cmd_ready !== 1'b0 || evt_done !== 1'b0 || evt_error !== 1'b0 || evt_irq !== 1'b0))
        fail("cmd_ready or an event not 0 from the third edge of a core reset");
    end else begin
      if (edges_after_release < 100000)
        edges_after_release++;
      if (reset_window_on && edges_after_release <= 2 && (cmd_ready !== 1'b0 || evt_done !== 1'b0 || evt_error !== 1'b0 || evt_irq !== 1'b0))
        fail("cmd_ready or an event not 0 in the first two cycles after a core reset");
      if (cmd_ready === 1'b1)
        ready_seen_after_release = 1'b1;
      if (reset_window_on && edges_after_release == 17 && !ready_seen_after_release)
        fail("cmd_ready did not rise within 16 cycles of the core reset release");
      edges_in_reset = 0;
    end
  end

  // AXI SLAVE MEMORY
  typedef struct {
    longint   address;
    int       length;
    bit [3:0] id;
    int       done;
    bit [1:0] resp;
    longint   ready_cycle;
  } burst_t;

  burst_t     aw_open[$];        // address taken, data still to come
  burst_t     b_open[$];         // data complete, response still to give
  burst_t     ar_open[$];        // reads still to return
  int         write_bursts_open; // AW taken, B not yet taken
  int         ready_pct;
  int         rvalid_pct;
  int         bdelay_max;
  bit         hold_ar;
  bit         r_taken;
  bit         b_taken;
  longint     w_beats;
  longint     r_beats;
  longint     last_b_cycle;

  function automatic bit [255:0] slave_read(longint address);
    return env.slave_read(address);
  endfunction

  function automatic void preload(longint address, bit [255:0] beat);
    env.preload(address, beat);
  endfunction

  // Payload must stay while valid waits for ready
  logic         aw_wait;
  logic [51:0]  aw_held;
  logic         w_wait;
  logic [256:0] w_held;
  logic         ar_wait;
  logic [51:0]  ar_held;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (monitors_on) begin
        if ($isunknown({m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready}))
          fail("unknown AXI valid or ready");
        if (aw_wait && (m_axi_awvalid !== 1'b1 || {m_axi_awid, m_axi_awaddr, m_axi_awlen} !== aw_held))
          fail("AW changed before awready");
        if (w_wait && (m_axi_wvalid !== 1'b1 || {m_axi_wlast, m_axi_wdata} !== w_held))
          fail("W changed before wready");
        if (ar_wait && (m_axi_arvalid !== 1'b1 || {m_axi_arid, m_axi_araddr, m_axi_arlen} !== ar_held))
          fail("AR changed before arready");
      end
      aw_wait = m_axi_awvalid === 1'b1 && m_axi_awready !== 1'b1;
      aw_held = {m_axi_awid, m_axi_awaddr, m_axi_awlen};
      w_wait = m_axi_wvalid === 1'b1 && m_axi_wready !== 1'b1;
      w_held = {m_axi_wlast, m_axi_wdata};
      ar_wait = m_axi_arvalid === 1'b1 && m_axi_arready !== 1'b1;
      ar_held = {m_axi_arid, m_axi_araddr, m_axi_arlen};

      // write address
      if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1) begin
        burst_t b;
        if (write_bursts_open >= 4)
          fail("more than four write bursts outstanding");
        env.job_burst(1'b1, m_axi_awaddr, m_axi_awlen, m_axi_awid,
                      ar_open.size() != 0 || write_bursts_open != 0 || aw_open.size() != 0);
        b.address = longint'(m_axi_awaddr[39:5]);
        b.length = int'(m_axi_awlen);
        b.id = m_axi_awid;
        b.done = 0;
        b.resp = RESP_OKAY;
        b.ready_cycle = 0;
        aw_open.push_back(b);
        write_bursts_open++;
      end

      // write data
      if (m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1) begin
        if (aw_open.size() == 0)
          fail("write data before its address");
        else begin
          burst_t b;
          longint a;
          b = aw_open[0];
          a = b.address + b.done;
          if (model.write_response(a) != RESP_OKAY) begin
            if (b.resp != RESP_DECERR)
              b.resp = model.write_response(a);
          end else
            env.slave_mem[a] = m_axi_wdata;
          if (m_axi_wlast !== (b.done == b.length))
            fail($sformatf("wlast %0b on beat %0d of a %0d-beat burst", m_axi_wlast, b.done, b.length + 1));
          b.done++;
          w_beats++;
          if (b.done > b.length) begin
            void'(aw_open.pop_front());
            b.ready_cycle = cycle + rand_range(1, bdelay_max + 1);
            b_open.push_back(b);
          end else
            aw_open[0] = b;
        end
      end

      // write response
      if (m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1) begin
        void'(b_open.pop_front());
        write_bursts_open--;
        b_taken = 1'b1;
        last_b_cycle = cycle;
      end

      // read address
      if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) begin
        burst_t b;
        if (ar_open.size() >= 4)
          fail("more than four read bursts outstanding");
        env.job_burst(1'b0, m_axi_araddr, m_axi_arlen, m_axi_arid,
                      ar_open.size() != 0 || write_bursts_open != 0 || aw_open.size() != 0);
        b.address = longint'(m_axi_araddr[39:5]);
        b.length = int'(m_axi_arlen);
        b.id = m_axi_arid;
        b.done = 0;
        b.resp = RESP_OKAY;
        b.ready_cycle = 0;
        ar_open.push_back(b);
      end

      // read data
      if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1) begin
        r_taken = 1'b1;
        r_beats++;
        if (ar_open.size() != 0) begin
          ar_open[0].done++;
          if (ar_open[0].done > ar_open[0].length)
            void'(ar_open.pop_front());
        end
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      m_axi_awready <= percent(ready_pct);
      m_axi_wready <= percent(ready_pct);
      m_axi_arready <= !hold_ar && percent(ready_pct);

      if (m_axi_rvalid && !r_taken) begin
        // hold the beat
      end else if (ar_open.size() != 0 && percent(rvalid_pct)) begin
        longint a;
        a = ar_open[0].address + ar_open[0].done;
        m_axi_rvalid <= 1'b1;
        m_axi_rid <= ar_open[0].id;
        m_axi_rresp <= model.read_response(a);
        m_axi_rdata <= (model.read_response(a) != RESP_OKAY) ? ~slave_read(a) : slave_read(a);
        m_axi_rlast <= ar_open[0].done == ar_open[0].length;
      end else begin
        m_axi_rvalid <= 1'b0;
        m_axi_rdata <= {8{rand32()}};
        m_axi_rlast <= rand32() % 2;
      end
      r_taken = 1'b0;

      if (m_axi_bvalid && !b_taken) begin
        // hold the response
      end else if (b_open.size() != 0 && cycle >= b_open[0].ready_cycle) begin
        m_axi_bvalid <= 1'b1;
        m_axi_bid <= b_open[0].id;
        m_axi_bresp <= b_open[0].resp;
      end else begin
        m_axi_bvalid <= 1'b0;
        m_axi_bresp <= 2'(rand32());
      end
      b_taken = 1'b0;
    end
  end

  // The router shares rst_n: its side drops every transaction at once.
  always @(negedge rst_n) begin
    m_axi_awready <= 1'b0;
    m_axi_wready <= 1'b0;
    m_axi_arready <= 1'b0;
    m_axi_rvalid <= 1'b0;
    m_axi_bvalid <= 1'b0;
    aw_open.delete();
    b_open.delete();
    ar_open.delete();
    write_bursts_open = 0;
    env.job_open = 1'b0;
    aw_wait = 1'b0;
    w_wait = 1'b0;
    ar_wait = 1'b0;
    if (monitors_on) begin
      #0.010;
      if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_arvalid !== 1'b0 || m_axi_bready !== 1'b0 || m_axi_rready !== 1'b0)
        fail("AXI valid or ready outputs did not fall with rst_n");
    end
  end

  // APB DRIVER
  // One process drives every transfer. Callers post a request and wait for its result.
  bit        apb_request;
  bit        apb_request_write;
  bit [11:0] apb_request_address;
  bit [31:0] apb_request_wdata;
  bit        apb_done;
  bit [31:0] apb_done_rdata;
  bit        apb_done_slverr;
  bit        apb_done_completed;

  initial begin
    apb_request = 1'b0;
    apb_done = 1'b0;
    forever begin
      int waits;
      wait (apb_request);
      apb_done_completed = 1'b0;
      apb_done_rdata = '0;
      apb_done_slverr = 1'b0;
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_wdata;
      @(posedge pclk);
      if (presetn === 1'b1) begin
        @(negedge pclk);
        apb_penable = 1'b1;
        waits = 0;
        forever begin
          @(posedge pclk);
          if (presetn !== 1'b1)
            break;
          if (apb_pready === 1'b1) begin
            apb_done_rdata = apb_prdata;
            apb_done_slverr = apb_pslverr;
            apb_done_completed = 1'b1;
            break;
          end
          waits++;
          if (waits > 400) begin
            fail($sformatf("APB access to 0x%0h got no pready", apb_request_address));
            break;
          end
        end
      end
      if (presetn === 1'b1)
        @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 12'(rand32());
      apb_pwdata = rand32();
      apb_request = 1'b0;
      apb_done = 1'b1;
    end
  end

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit slverr, output bit completed);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_done = 1'b0;
    apb_request = 1'b1;
    wait (apb_done);
    rdata = apb_done_rdata;
    slverr = apb_done_slverr;
    completed = apb_done_completed;
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    bit slverr;
    bit completed;
    apb_transfer(1'b0, address, '0, data, slverr, completed);
    env.apb_result(APB_OK, 1'b0, address, data, slverr, completed, '0, '0);
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit        slverr;
    bit        completed;
    apb_transfer(1'b1, address, data, unused, slverr, completed);
    env.apb_result(APB_OK, 1'b1, address, unused, slverr, completed, '0, '0);
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask);
    bit [31:0] data;
    bit        slverr;
    bit        completed;
    apb_transfer(1'b0, address, '0, data, slverr, completed);
    env.apb_result(APB_VALUE, 1'b0, address, data, slverr, completed, expected, mask);
  endtask

  task automatic apb_expect_error(input bit write, input bit [11:0] address, input bit [31:0] wdata);
    bit [31:0] data;
    bit        slverr;
    bit        completed;
    apb_transfer(write, address, wdata, data, slverr, completed);
    env.apb_result(APB_ERROR, write, address, data, slverr, completed, '0, '0);
  endtask

  always @(negedge presetn) begin
    if (monitors_on) begin
      #0.010;
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
        fail("apb_pready or apb_pslverr did not fall with presetn");
    end
  end

  // SCOREBOARD STEPS
  longint store_next;

  function automatic longint store_area(int beats);
    longint a;
    a = store_next;
    store_next += beats + rand_range(0, 40);
    return a;
  endfunction

  function automatic longint send_store(int unit, int beat_row, int beats);
    longint a;
    a = store_area(beats);
    env.note_store(unit, beat_row, beats, a);
    send(dma_word(OPC_DMA_STORE, unit, beat_row, beats, a));
    return a;
  endfunction

  function automatic void compare_memory(string where);
    env.compare_memory(where);
  endfunction

  // Sends SYNC and waits for its evt_done, then for any error pulses behind it
  task automatic sync_wait(input int limit, input bit compare);
    int target;
    int n;
    next_tag = next_tag + 16'd1;
    send(sync_word(next_tag));
    target = model.syncs_total;
    n = 0;
    while (done_pulses < target && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (done_pulses < target)
      fail($sformatf("SYNC %0d not done after %0d cycles", target, limit));
    else begin
      ticks(24);
      env.after_sync(done_pulses, error_pulses, compare);
    end
  endtask

  // Core-side registers against the model when the cluster is quiet
  task automatic check_registers();
    bit [31:0] data;
    foreach (quiet_registers[n]) begin
      apb_read(quiet_registers[n], data);
      env.check_register(quiet_registers[n], data);
    end
    ticks(4);
    if (evt_irq !== model.irq_line())
      fail($sformatf("evt_irq %0b, expected %0b", evt_irq, model.irq_line()));
  endtask

  // Core-side registers answer once CORE_STATE shows the core out of reset
  task automatic wait_core_state();
    bit [31:0] data;
    int        n;
    n = 0;
    do begin
      apb_read(REG_CORE_STATE, data);
      n++;
    end while (data != 32'h1 && n < 20);
    if (data != 32'h1)
      fail("CORE_STATE did not show the core out of reset");
  endtask

  // Clears IRQ_STATUS bits in the cluster and the model
  task automatic irq_clear(bit [31:0] bits);
    apb_write(REG_IRQ_STATUS, bits);
    model.irq_clear(bits);
  endtask

  task automatic irq_enable(bit [2:0] bits);
    apb_write(REG_IRQ_ENABLE, {29'd0, bits});
    model.irq_enable = bits;
  endtask

  // Fills AXI beats with one 16-bit word everywhere
  function automatic void preload_words(longint address, int beats, bit [15:0] even, bit [15:0] odd);
    for (int j = 0; j < beats; j++)
      preload(address + j, {8{odd, even}});
  endfunction

  // Reads one 16-bit word of a unit row from a store at AXI address base starting at beat row k
  function automatic bit [15:0] stored_word(longint base, int first_beat_row, int row, int word);
    bit [255:0] beat;
    beat = slave_read(base + (row / 4 - first_beat_row));
    return beat[64 * (row % 4) + 16 * word +: 16];
  endfunction

  // COMMON STEPS
  function automatic void bcast(int buffer, bit [3:0] mask, int first, int rows, int repeats);
    send(kb_bcast_word(buffer, mask, first, rows, repeats));
  endfunction

  function automatic void send_store_at(int unit, int beat_row, int beats, longint address);
    env.note_store(unit, beat_row, beats, address);
    send(dma_word(OPC_DMA_STORE, unit, beat_row, beats, address));
  endfunction

  // Stores the rows first_row to last_row of each unit in mask and compares them
  task automatic store_rows(bit [3:0] mask, int first_row, int last_row);
    for (int u = 0; u < UNITS; u++)
      if (mask[u])
        void'(send_store(u, first_row / 4, last_row / 4 - first_row / 4 + 1));
    sync_wait(40000, 1'b1);
  endtask

  // Runs the commands already queued up to a SYNC and returns the cycles from start to evt_done
  task automatic timed_sync(input longint start, output longint cycles);
    sync_wait(60000, 1'b0);
    cycles = last_done_cycle - start;
  endtask

  // FULL LOAD
  // Pointwise layer: each lane holds one pixel window of 64 channels (32 words), each output is the
  // next kernel pair, so the kernel stream grows with count and the source stays in place.
  task automatic full_load_pass(input int count, output longint cycles, output longint macs, output longint reads,
                                output realtime start_ns, output realtime end_ns);
    op_t    op;
    longint macs_before;
    longint reads_before;
    longint start;
    op = dot_op(KIND_DOT8, 1, 9, 0, 105, 2, 32, count, 700, 12);
    macs_before = model.macs_int8;
    reads_before = model.bank_reads;
    @(posedge clk);
    start = cycle;
    start_ns = $realtime;
    send_op(4'hF, op);
    bcast(0, 4'hF, 0, count * 4, 1);
    timed_sync(start, cycles);
    end_ns = $realtime;
    macs = model.macs_int8 - macs_before;
    reads = model.bank_reads - reads_before;
    $display("full load pass: %0d outputs per lane, %0d cycles", count, cycles);
  endtask

  task automatic test_full_load();
    longint  cycles_short;
    longint  cycles_long;
    longint  macs_short;
    longint  macs_long;
    longint  reads_short;
    longint  reads_long;
    realtime from_short;
    realtime to_short;
    realtime from_long;
    realtime to_long;

    for (int u = 0; u < UNITS; u++)
      send(dma_word(OPC_DMA_LOAD, u, 0, 160, 64'h1000 + 64'h100 * u));
    send(kb_load_word(0, 0, 192, 64'h2000));
    sync_wait(20000, 1'b1);

    full_load_pass(16, cycles_short, macs_short, reads_short, from_short, to_short);
    store_rows(4'hF, 700, 771);
    full_load_pass(48, cycles_long, macs_long, reads_long, from_long, to_long);
    store_rows(4'hF, 700, 771);

    if (cycles_long <= cycles_short)
      fail("the longer full-load pass did not take longer, so no rate can be measured");
    else begin
      real rate;
      real read_pct;
      rate = real'(macs_long - macs_short) / real'(cycles_long - cycles_short);
      read_pct = 100.0 * real'(reads_long - reads_short) / real'(4 * UNITS * (cycles_long - cycles_short));
      $display("steady state: %0d INT8 MACs and %0d bank reads in %0d cycles",
               macs_long - macs_short, reads_long - reads_short, cycles_long - cycles_short);
      $display("FIGURE int8_macs_per_cycle %0.2f", rate);
      $display("FIGURE bank_read_pct %0.1f", read_pct);
    end
    $display("FIGURE full_load_from_ns %0.0f", from_long);
    $display("FIGURE full_load_to_ns %0.0f", to_long);
    check_registers();
  endtask

  // IDLE
  task automatic test_idle();
    realtime from_ns;
    int      done_before_window;
    irq_enable(3'b001);
    apb_write(REG_SCRATCH, 32'h0DDC_0FFE);
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);

    // Register map errors
    apb_expect_error(1'b0, 12'h00C, '0);
    apb_expect_error(1'b0, 12'h200, '0);
    apb_expect_error(1'b0, 12'hFFC, '0);
    apb_expect_error(1'b0, 12'h005, '0);
    apb_expect_error(1'b1, 12'h006, 32'hFFFF_FFFF);
    apb_expect_error(1'b1, REG_ID, 32'h0);
    apb_expect_error(1'b1, REG_CORE_STATE, 32'h0);
    apb_expect_error(1'b1, REG_STATUS, 32'h0);
    apb_expect_error(1'b1, REG_ERROR, 32'h0);
    apb_expect_error(1'b1, REG_DONE_TAG, 32'h0);
    apb_expect_error(1'b1, REG_BIST_STATUS, 32'h0);
    apb_expect(REG_SCRATCH, 32'h0DDC_0FFE, 32'hFFFF_FFFF);
    apb_expect(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF);
    apb_write(REG_BIST_CTRL, 32'h0);
    apb_expect(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF);
    apb_expect(REG_CORE_STATE, 32'h1, 32'hFFFF_FFFF);
    sync_wait(2000, 1'b0);
    check_registers();
    irq_clear(32'h1);
    check_registers();

    from_ns = $realtime;
    done_before_window = done_pulses;
    for (int n = 0; n < 4000; n++) begin
      @(posedge clk);
      if (cmd_ready !== 1'b1)
        fail("cmd_ready low in idle");
      if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_arvalid !== 1'b0)
        fail("AXI request in idle");
      if (evt_done !== 1'b0 || evt_error !== 1'b0 || evt_irq !== 1'b0)
        fail("event in idle");
    end
    $display("FIGURE idle_from_ns %0.0f", from_ns);
    $display("FIGURE idle_to_ns %0.0f", $realtime);
    if (done_pulses != done_before_window)
      fail("evt_done in idle");

    apb_expect(REG_STATUS, 32'h0000_0080, 32'hFFFF_FFFF);
    apb_expect(REG_SCRATCH, 32'h0DDC_0FFE, 32'hFFFF_FFFF);

    // Wake from idle
    send(dma_word(OPC_DMA_LOAD, 2, 10, 4, 64'h0300));
    store_rows(4'b0100, 40, 55);
    check_registers();
  endtask

  // PARTIAL LOAD
  // Each lane of unit 0 runs a 64-point decimation-in-time FFT on both channels. Twiddles for
  // stage s sit at scratchpad rows 2^s - 1 onwards.
  function automatic bit [63:0] twiddle_row(int k, int points);
    real angle;
    int  wr;
    int  wi;
    angle = 2.0 * 3.14159265358979 * real'(k) / real'(points);
    wr = int'(32767.0 * $cos(angle));
    wi = int'(-32767.0 * $sin(angle));
    return {32'd0, 16'(wi), 16'(wr)};
  endfunction

  task automatic fft_frame(bit [3:0] mask);
    for (int s = 0; s < 6; s++) begin
      int h;
      h = 1 << s;
      send_op(mask, fft_op(s == 0 ? 15 : 16, h - 1, 0, 64, 1, h, h, 2 * h, 32 / h));
    end
  endtask

  function automatic real larger_difference(real worst, real a, real b);
    real d;
    d = (a > b) ? a - b : b - a;
    return (d > worst) ? d : worst;
  endfunction

  // The model's result of one frame against a floating-point DFT of the bit-reversed input rows, lane 0
  // channel 0. Stage 0 is unscaled and five stages halve, so the result is the DFT over 32.
  function automatic void check_fft_stimulus();
    real worst;
    worst = 0.0;
    for (int k = 0; k < 64; k++) begin
      real sum_re;
      real sum_im;
      sum_re = 0.0;
      sum_im = 0.0;
      for (int n = 0; n < 64; n++) begin
        bit [5:0]  r;
        bit [63:0] row;
        real       angle;
        r = {<<{6'(n)}};
        row = env.slave_read(64'h3100 + r / 4) >> (64 * (r % 4));
        angle = -2.0 * 3.14159265358979 * real'(n * k) / 64.0;
        sum_re += real'($signed(row[15:0])) * $cos(angle) - real'($signed(row[31:16])) * $sin(angle);
        sum_im += real'($signed(row[15:0])) * $sin(angle) + real'($signed(row[31:16])) * $cos(angle);
      end
      worst = larger_difference(worst, real'($signed(model.mem[0][k][15:0])), sum_re / 32.0);
      worst = larger_difference(worst, real'($signed(model.mem[0][k][31:16])), sum_im / 32.0);
    end
    $display("FFT frame against a DFT: largest difference %0.2f LSB", worst);
    if (worst > 4.0)
      fail($sformatf("the FFT stages do not form a 64-point FFT: difference %0.2f LSB", worst));
  endfunction

  task automatic test_partial_load();
    bit [63:0] table_rows[64];
    realtime   from_ns;

    for (int t = 0; t < 64; t++) begin
      int s;
      int i;
      s = 0;
      while ((2 << s) - 1 <= t)
        s++;
      i = t - ((1 << s) - 1);
      table_rows[t] = (t < 63) ? twiddle_row(i * (32 >> s), 64) : 64'd0;
    end
    for (int j = 0; j < 16; j++)
      preload(64'h3000 + j, {table_rows[4 * j + 3], table_rows[4 * j + 2], table_rows[4 * j + 1], table_rows[4 * j]});

    // First frame in a range that no stage saturates
    for (int j = 0; j < 96; j++) begin
      bit [255:0] beat;
      for (int w = 0; w < 16; w++)
        beat[16 * w +: 16] = 16'(rand_range(-4096, 4095));
      preload(64'h3100 + j, beat);
    end

    for (int u = 1; u < UNITS; u++)
      send(dma_word(OPC_DMA_LOAD, u, 0, 8, 64'h3200 + 16 * u));
    send(dma_word(OPC_DMA_LOAD, 0, 0, 96, 64'h3100));
    send(dma_word(OPC_DMA_LOAD, 0, 225, 16, 64'h3000));
    send_op(4'b0001, spload_op(0, 900, 0, 1, 63));
    sync_wait(20000, 1'b1);

    from_ns = $realtime;
    fft_frame(4'b0001);
    check_fft_stimulus();
    send(dma_word(OPC_DMA_LOAD, 0, 0, 96, 64'h3400));
    fft_frame(4'b0001);
    sync_wait(60000, 1'b0);
    $display("FIGURE partial_load_from_ns %0.0f", from_ns);
    $display("FIGURE partial_load_to_ns %0.0f", $realtime);

    store_rows(4'b0001, 0, 383);
    store_rows(4'b1110, 0, 31);
    check_registers();
  endtask

  // INT16 AND LONG REDUCTIONS
  typedef struct {
    int        unit;
    int        row;
    bit [15:0] word;
  } hand_t;

  function automatic hand_t hand(int unit, int row, bit [15:0] word);
    hand_t h;
    h.unit = unit;
    h.row = row;
    h.word = word;
    return h;
  endfunction

  task automatic test_int16_long();
    hand_t  expected[$];
    longint base[UNITS];
    longint flush_base[UNITS];

    preload_words(64'h4000, 68, 16'h8000, 16'h8000);
    preload_words(64'h4100, 68, 16'h7FFF, 16'h7FFF);
    preload_words(64'h4200, 68, 16'h8080, 16'h8080);
    preload_words(64'h4300, 68, 16'h7F80, 16'h7F80);
    preload_words(64'h4400, 128, 16'h8000, 16'h8000);
    preload_words(64'h4480, 128, 16'h8080, 16'h8080);
    preload_words(64'h4500, 128, 16'h807F, 16'h7F80);
    for (int u = 0; u < UNITS; u++)
      send(dma_word(OPC_DMA_LOAD, u, 0, 68, 64'h4000 + 64'h100 * u));
    send(kb_load_word(0, 0, 256, 64'h4400));
    send(kb_load_word(1, 0, 128, 64'h4500));
    sync_wait(20000, 1'b1);

    // INT16 chains at 255, 256 and 1023 products on units 0 and 1
    send_op(4'b0011, dot_op(KIND_DOT16, 0, 25, 0, 1, 0, 255, 4, 512, 1));
    bcast(0, 4'b0011, 0, 64, 1);
    send_op(4'b0011, dot_op(KIND_DOT16, 0, 25, 0, 1, 0, 256, 4, 520, 1));
    bcast(0, 4'b0011, 0, 64, 1);
    send_op(4'b0011, dot_op(KIND_DOT16, 0, 25, 0, 1, 0, 1023, 4, 528, 1));
    bcast(0, 4'b0011, 0, 128, 2);

    // INT8 halves at 31 and 32 products, C_in of 64 and 1024, on units 2 and 3
    send_op(4'b1100, dot_op(KIND_DOT8, 0, 13, 0, 1, 0, 31, 4, 512, 1));
    bcast(0, 4'b1100, 128, 8, 1);
    send_op(4'b1100, dot_op(KIND_DOT8, 0, 13, 0, 1, 0, 32, 4, 520, 1));
    bcast(0, 4'b1100, 128, 8, 1);
    send_op(4'b1100, dot_op(KIND_DOT8, 1, 13, 0, 1, 0, 16, 4, 528, 1));
    bcast(0, 4'b1100, 128, 8, 1);
    send_op(4'b1100, dot_op(KIND_DOT8, 1, 18, 0, 1, 0, 512, 4, 536, 1));
    bcast(0, 4'b1100, 128, 128, 2);
    send_op(4'b1100, dot_op(KIND_DOT16, 0, 0, 0, 1, 0, 1, 4, 600, 1));
    send_op(4'b1100, dot_op(KIND_DOT8, 1, 13, 0, 1, 0, 32, 4, 544, 1));
    bcast(1, 4'b1100, 0, 16, 1);
    send_op(4'b1100, dot_op(KIND_DOT8, 1, 0, 0, 1, 0, 32, 4, 552, 1));
    bcast(1, 4'b1100, 0, 16, 1);
    send_op(4'b1100, dot_op(KIND_DOT8, 1, 17, 0, 1, 0, 512, 4, 560, 1));
    bcast(1, 4'b1100, 0, 128, 2);
    sync_wait(80000, 1'b0);

    for (int u = 0; u < UNITS; u++) begin
      base[u] = send_store(u, 128, 18);
      flush_base[u] = send_store(u, 150, 2);
    end
    sync_wait(20000, 1'b1);

    // Hand-derived results, the same in every lane and word
    expected.push_back(hand(0, 512, 16'h1FE0));
    expected.push_back(hand(0, 520, 16'h2000));
    expected.push_back(hand(0, 528, 16'h7FE0));
    expected.push_back(hand(1, 512, 16'hE020));
    expected.push_back(hand(1, 520, 16'hE000));
    expected.push_back(hand(1, 528, 16'h8021));
    expected.push_back(hand(2, 512, 16'h3E3E));
    expected.push_back(hand(2, 520, 16'h4040));
    expected.push_back(hand(2, 528, 16'h4040));
    expected.push_back(hand(2, 536, 16'h4040));
    expected.push_back(hand(2, 544, 16'h0101));
    expected.push_back(hand(2, 552, 16'h7F7F));
    expected.push_back(hand(2, 560, 16'h0101));
    expected.push_back(hand(2, 600, 16'h7FFF));
    expected.push_back(hand(3, 512, 16'hC23E));
    expected.push_back(hand(3, 520, 16'hC140));
    expected.push_back(hand(3, 528, 16'h0000));
    expected.push_back(hand(3, 536, 16'h0000));
    expected.push_back(hand(3, 544, 16'h8181));
    expected.push_back(hand(3, 552, 16'h8080));
    expected.push_back(hand(3, 560, 16'h8181));
    expected.push_back(hand(3, 600, 16'h8000));
    foreach (expected[n])
      for (int l = 0; l < model.lanes; l++)
        for (int w = 0; w < 4; w++) begin
          bit [15:0] got;
          int        row;
          row = expected[n].row + l;
          if (row >= 600)
            got = stored_word(flush_base[expected[n].unit], 150, row, w);
          else
            got = stored_word(base[expected[n].unit], 128, row, w);
          if (got != expected[n].word)
            fail($sformatf("unit %0d row %0d word %0d: got %04h, hand-derived %04h", expected[n].unit, row, w,
                           got, expected[n].word));
        end
    check_registers();
  endtask

  // STRIDES, BANK CONFLICTS AND PADDED PLANES
  task automatic test_strided_conflicts();
    longint start;
    longint cycles_spread;
    longint cycles_conflict;
    longint plane_base;

    // All lanes on one bank against lanes spread over the banks
    send(dma_word(OPC_DMA_LOAD, 0, 0, 64, 64'h6000));
    send(kb_load_word(0, 0, 64, 64'h6100));
    sync_wait(20000, 1'b1);
    @(posedge clk);
    start = cycle;
    send_op(4'b0001, dot_op(KIND_DOT8, 0, 8, 0, 1, 16, 64, 8, 800, 2));
    bcast(0, 4'b0001, 0, 32, 1);
    timed_sync(start, cycles_spread);
    @(posedge clk);
    start = cycle;
    send_op(4'b0001, dot_op(KIND_DOT8, 0, 8, 0, 4, 16, 64, 8, 816, 2));
    bcast(0, 4'b0001, 0, 32, 1);
    timed_sync(start, cycles_conflict);
    $display("lanes spread over the banks: %0d cycles, all lanes on one bank: %0d cycles", cycles_spread, cycles_conflict);
    // Each lane reads a row every 4 cycles here, so more than four lanes on one bank must stall.
    if (model.lanes > 4 && cycles_conflict <= cycles_spread)
      fail($sformatf("%0d lanes on one bank ran no slower than lanes spread over the banks", model.lanes));
    store_rows(4'b0001, 800, 831);

    // Every lane reads a new row of bank 0 in every cycle, so result write-back waits behind operand reads
    send_op(4'b0001, dot_op(KIND_DOT16, 0, 4, 0, 4, 16, 1, 16, 512, 4));
    bcast(0, 4'b0001, 0, 1, 1);
    sync_wait(20000, 1'b0);
    store_rows(4'b0001, 512, 527);

    // Butterflies of all four lanes read and write one bank, so the last lane's rows wait
    // behind the other lanes and the next step's reads, and its second row finishes while
    // the first still waits (B at an offset of 128) or in the cycle it is written (129).
    // The operation after them reads each lane's last result row at once.
    send(dma_word(OPC_DMA_LOAD, 0, 0, 256, 64'h7000));
    send_op(4'b0001, spload_op(0, 0, 1, 1, 16));
    send_op(4'b0001, fft_op(15, 0, 0, 256, 4, 16, 128, 0, 1));
    send_op(4'b0001, fft_op(16, 0, 0, 256, 4, 16, 129, 0, 1));
    send_op(4'b0001, dot_op(KIND_DOT16, 0, 3, 189, 256, 0, 4, 4, 1000, 4));
    bcast(0, 4'b0001, 2, 1, 1);
    sync_wait(20000, 1'b0);
    store_rows(4'b0001, 0, 1023);

    // STATUS shows a unit busy while its operation runs, and idle after it
    send_op(4'b0001, dot_op(KIND_DOT8, 1, 9, 0, 1, 16, 64, 8, 600, 2));
    bcast(0, 4'b0001, 0, 64, 1);
    ticks(50);
    begin
      bit [31:0] status;
      apb_read(REG_STATUS, status);
      if (status[0] !== 1'b1)
        fail($sformatf("STATUS shows unit 0 idle while its operation runs: 0x%08h", status));
      sync_wait(20000, 1'b0);
      apb_read(REG_STATUS, status);
      if (status[0] !== 1'b0)
        fail($sformatf("STATUS shows unit 0 busy after its operation: 0x%08h", status));
    end
    store_rows(4'b0001, 600, 607);

    // 7 x 7 output planes padded to 13 rows, between rows that must stay
    send(dma_word(OPC_DMA_LOAD, 1, 0, 256, 64'h6200));
    sync_wait(20000, 1'b1);
    send_op(4'b0010, dot_op(KIND_DOT16, 0, 20, 10, 37, 3, 5, 52, 700, 13));
    bcast(0, 4'b0010, 0, 17, 1);
    send_op(4'b0010, dot_op(KIND_DOT8, 1, 7, 400, 41, 2, 2, 4, 640, 3));
    bcast(0, 4'b0010, 17, 1, 1);
    sync_wait(20000, 1'b0);
    plane_base = send_store(1, 159, 39);
    sync_wait(20000, 1'b1);
    for (int n = 0; n < 2; n++) begin
      int        row;
      bit [63:0] got;
      bit [63:0] loaded;
      row = (n == 0) ? 699 : 778;
      got = slave_read(plane_base + row / 4 - 159) >> (64 * (row % 4));
      loaded = slave_read(64'h6200 + row / 4) >> (64 * (row % 4));
      if (got != loaded)
        fail($sformatf("row %0d beside an output plane changed: %016h, loaded %016h", row, got, loaded));
    end

    // Row arithmetic wraps at 1024, for sources and for results
    send(dma_word(OPC_DMA_LOAD, 2, 0, 256, 64'h6400));
    send(kb_load_word(1, 0, 16, 64'h6500));
    send_op(4'b0100, dot_op(KIND_DOT8, 0, 9, 1000, 5, 1, 9, 16, 500, 4));
    bcast(1, 4'b0100, 0, 9, 1);
    send_op(4'b0100, dot_op(KIND_DOT8, 1, 9, 300, 20, 1, 6, 8, 1020, 2));
    bcast(1, 4'b0100, 9, 6, 1);
    sync_wait(20000, 1'b0);
    store_rows(4'b0100, 0, 1023);
    check_registers();
  endtask

  // DMA AND AXI
  task automatic test_dma_axi();
    longint    address;
    longint    taken_before;
    op_t       op;
    bit [31:0] data;

    // Loads and stores under heavy backpressure, with beat-row wrap and 4 KB splits
    ready_pct = 20;
    rvalid_pct = 25;
    bdelay_max = 30;
    send(dma_word(OPC_DMA_LOAD, 0, 250, 10, 64'h507D));
    send(dma_word(OPC_DMA_LOAD, 1, 7, 1, 64'h5100));
    send(dma_word(OPC_DMA_LOAD, 2, 0, 17, 64'h5120));
    send(dma_word(OPC_DMA_LOAD, 3, 20, 100, 64'h5190));
    void'(send_store(0, 250, 10));
    void'(send_store(1, 7, 1));
    void'(send_store(2, 0, 17));
    void'(send_store(3, 20, 100));
    sync_wait(60000, 1'b1);

    // Stores and loads of unit 0 while units 1 to 3 compute
    ready_pct = 60;
    rvalid_pct = 60;
    bdelay_max = 10;
    for (int u = 1; u < UNITS; u++)
      send(dma_word(OPC_DMA_LOAD, u, 0, 64, 64'h5200 + 64'h40 * u));
    send(kb_load_word(0, 0, 128, 64'h5300));
    sync_wait(20000, 1'b1);
    send_op(4'b1110, dot_op(KIND_DOT8, 1, 9, 0, 1, 0, 64, 16, 600, 4));
    bcast(0, 4'b1110, 0, 128, 1);
    void'(send_store(0, 250, 10));
    send(dma_word(OPC_DMA_LOAD, 0, 100, 20, 64'h5400));
    void'(send_store(0, 100, 20));
    sync_wait(40000, 1'b1);
    if (last_done_cycle - last_b_cycle < 300)
      fail($sformatf("the stores ended only %0d cycles before the computation, so they did not overlap it",
                     last_done_cycle - last_b_cycle));
    store_rows(4'b1110, 600, 623);

    // Read errors: one error for the job, data stored as it arrived
    ready_pct = 70;
    rvalid_pct = 70;
    irq_enable(3'b010);
    model.read_resp[64'h5800] = RESP_SLVERR;
    model.read_resp[64'h5801] = RESP_DECERR;
    send(dma_word(OPC_DMA_LOAD, 2, 40, 4, 64'h57FE));
    sync_wait(20000, 1'b1);
    check_registers();
    if (evt_irq !== 1'b1)
      fail("evt_irq low with an error recorded and enabled");
    apb_expect(REG_ERROR, 32'h0001_0002, 32'hFFFF_FFFF);
    irq_clear(32'h2);
    check_registers();
    store_rows(4'b0100, 160, 175);

    // Write error
    address = store_area(4);
    model.write_resp[address + 1] = RESP_DECERR;
    send_store_at(2, 40, 4, address);
    sync_wait(20000, 1'b1);
    apb_expect(REG_ERROR, 32'h0001_0003, 32'hFFFF_FFFF);
    check_registers();
    irq_clear(32'h2);

    // Kernel load error, then the loaded rows in use
    model.read_resp[64'h5900] = RESP_SLVERR;
    send(kb_load_word(1, 10, 3, 64'h58FF));
    sync_wait(20000, 1'b0);
    apb_expect(REG_ERROR, 32'h0001_0002, 32'hFFFF_FFFF);
    irq_clear(32'h2);
    send_op(4'b0001, dot_op(KIND_DOT16, 0, 16, 0, 1, 0, 12, 4, 900, 1));
    bcast(1, 4'b0001, 10, 3, 1);
    store_rows(4'b0001, 900, 907);

    // Illegal commands and operations
    send(64'h0000_0000_0000_0000);
    send(64'h7000_0000_0000_0001);
    send(64'hF123_4567_89AB_CDEF);
    send(dma_word(OPC_DMA_LOAD, 1, 0, 1, 64'h5A00) | (64'd1 << 36));
    send(kb_load_word(0, 0, 1, 64'h5A00) | (64'd1 << 58));
    send(kb_bcast_word(0, 4'b0001, 0, 1, 1) | 64'd1);
    send(sync_word(16'h0055) | (64'd1 << 16));
    send(unit_op_word0(4'b0001, dot_op(KIND_DOT8, 0, 0, 0, 1, 0, 1, 4, 0, 1)));
    send(unit_op_word1(dot_op(KIND_DOT8, 0, 0, 0, 1, 0, 1, 4, 0, 1)) | (64'd1 << 40));
    // Every unit gets every illegal form, one unit a command
    for (int u = 0; u < UNITS; u++) begin
      bit [3:0] mask;
      mask = 4'(1 << u);
      op = '0;
      op.kind = 3'(4 + u);
      op.count = 8'd4;
      send_op(mask, op);
      send_op(mask, fft_op(15, 0, 0, 8, 1, 0, 1, 2, 1));
      send_op(mask, dot_op(KIND_DOT8, 0, 0, 0, 1, 0, 4, 6, 0, 1));
      send_op(mask, dot_op(KIND_DOT16, 0, 0, 0, 1, 0, 0, 4, 0, 1));
      send_op(mask, fft_op(15, 0, 0, 8, 1, 1, 1, 2, 0));
      op = spload_op(0, 0, 1, 1, 2);
      op.swap = 1'b1;
      send_op(mask, op);
      op = fft_op(16, 0, 0, 8, 1, 1, 1, 2, 1);
      op.swap = 1'b1;
      send_op(mask, op);
    end
    send(dma_word(OPC_DMA_LOAD, 3, 0, 2, 64'h5A10));
    sync_wait(20000, 1'b0);
    apb_expect(REG_ERROR, 32'h0024_0001, 32'hFFFF_FFFF);
    check_registers();
    irq_clear(32'h3);
    store_rows(4'b1000, 0, 7);

    // Full command queue: the DMA engine is held by a read that gets no arready
    hold_ar = 1'b1;
    send(dma_word(OPC_DMA_LOAD, 0, 0, 4, 64'h5B00));
    wait_commands_taken(200);
    ticks(20);
    taken_before = cmd_words_taken;
    send(dma_word(OPC_DMA_LOAD, 1, 0, 1, 64'h5B10));
    for (int n = 0; n < 8; n++) begin
      next_tag = next_tag + 16'd1;
      send(sync_word(next_tag));
    end
    ticks(200);
    if (cmd_words_taken - taken_before != 8)
      fail($sformatf("a full command queue took %0d words, expected 8", cmd_words_taken - taken_before));
    if (cmd_ready !== 1'b0)
      fail("cmd_ready high with the command queue full");
    apb_read(REG_STATUS, data);
    if (data[11:8] != 4'd8 || data[4] != 1'b1 || data[7] != 1'b0)
      fail($sformatf("STATUS 0x%08h with a full command queue and a DMA job running", data));
    hold_ar = 1'b0;
    sync_wait(20000, 1'b1);
    check_registers();
  endtask

  // RESETS
  task automatic core_reset_now();
    rst_n = 1'b0;
    cmd_fifo.delete();
    model.core_reset();
    done_pulses = 0;
    error_pulses = 0;
  endtask

  task automatic reload_all();
    for (int u = 0; u < UNITS; u++)
      send(dma_word(OPC_DMA_LOAD, u, 0, 64, 64'h7000 + 64'h40 * u));
    send(kb_load_word(0, 0, 64, 64'h7200));
    sync_wait(20000, 1'b1);
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit        slverr;
    bit        completed;
    bit        axi_busy;
    realtime   reset_start;
    int        n;

    apb_write(REG_SCRATCH, 32'hA5A5_5A5A);
    irq_enable(3'b011);
    reload_all();

    // Core reset in mid-traffic, with a core-side APB read waiting in the crossing
    ready_pct = 10;
    rvalid_pct = 30;
    send_op(4'b1110, dot_op(KIND_DOT8, 1, 9, 0, 1, 0, 32, 16, 600, 4));
    bcast(0, 4'b1110, 0, 64, 1);
    void'(send_store(0, 0, 64));
    send(dma_word(OPC_DMA_LOAD, 0, 0, 64, 64'h7300));
    n = 0;
    do begin
      @(posedge clk);
      n++;
    end while (m_axi_wvalid !== 1'b1 && n < 5000);
    if (m_axi_wvalid !== 1'b1)
      fail("no store data in flight before the core reset");
    axi_busy = 1'b0;
    fork
      apb_transfer(1'b0, REG_STATUS, '0, data, slverr, completed);
      begin
        do
          @(posedge pclk);
        while (!(apb_psel && apb_penable));
        #2.0;
        axi_busy = m_axi_awvalid === 1'b1 || m_axi_wvalid === 1'b1 || m_axi_arvalid === 1'b1;
        reset_start = $realtime;
        core_reset_now();
      end
    join
    if (!axi_busy)
      fail("no AXI valid high when the core reset was asserted");
    if (!completed || !slverr || data != 0)
      fail($sformatf("APB read waiting at the core reset: completed %0b pslverr %0b data 0x%0h", completed, slverr, data));

    // During the core reset
    ticks(4);
    apb_expect_error(1'b0, REG_STATUS, '0);
    apb_expect_error(1'b1, REG_IRQ_ENABLE, 32'h7);
    apb_expect_error(1'b0, REG_DONE_TAG, '0);
    apb_expect(REG_SCRATCH, 32'hA5A5_5A5A, 32'hFFFF_FFFF);
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(REG_CORE_STATE, 32'h0, 32'hFFFF_FFFF);
    next_tag = next_tag + 16'd1;
    send(sync_word(next_tag));
    while ($realtime - reset_start < 250.0)
      @(posedge clk);
    if (cmd_fifo.size() != 1)
      fail("a command was taken during the core reset");

    // Release, with a command waiting and a core-side APB access in the first pclk cycle
    @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b1;
    apb_transfer(1'b0, REG_IRQ_ENABLE, '0, data, slverr, completed);
    if (!completed || data != 0)
      fail($sformatf("first core-side APB access after the core reset: completed %0b pslverr %0b data 0x%0h",
                     completed, slverr, data));
    wait_core_state();
    n = 0;
    while (done_pulses < 1 && n < 2000) begin
      @(posedge clk);
      n++;
    end
    ticks(10);
    check_registers();
    apb_expect(REG_SCRATCH, 32'hA5A5_5A5A, 32'hFFFF_FFFF);
    compare_memory("after the core reset");

    // Work after the core reset
    ready_pct = 80;
    rvalid_pct = 80;
    reload_all();
    send_op(4'b1111, dot_op(KIND_DOT8, 1, 9, 0, 1, 0, 16, 8, 600, 4));
    bcast(0, 4'b1111, 0, 16, 1);
    store_rows(4'b1111, 600, 631);

    // APB reset in mid-traffic, with a core-side APB read in flight
    apb_write(REG_SCRATCH, 32'h1234_5678);
    irq_enable(3'b001);
    send_op(4'b1111, dot_op(KIND_DOT8, 1, 9, 0, 1, 0, 32, 16, 640, 4));
    bcast(0, 4'b1111, 0, 64, 1);
    void'(send_store(1, 0, 32));
    ticks(100);
    fork
      apb_transfer(1'b0, REG_STATUS, '0, data, slverr, completed);
      begin
        do
          @(posedge pclk);
        while (!(apb_psel && apb_penable));
        #2.0;
        presetn = 1'b0;
        reset_start = $realtime;
      end
    join

    // The core goes on while the APB side is in reset
    sync_wait(60000, 1'b1);
    while ($realtime - reset_start < 250.0)
      @(posedge clk);

    // Release, with a command and an APB access in the first cycle after it
    @(posedge pclk);
    #2.0;
    presetn = 1'b1;
    send(dma_word(OPC_DMA_LOAD, 2, 0, 4, 64'h7400));
    apb_transfer(1'b0, REG_SCRATCH, '0, data, slverr, completed);
    if (!completed || slverr || data != 0)
      fail($sformatf("first APB access after the APB reset: completed %0b pslverr %0b data 0x%0h",
                     completed, slverr, data));
    apb_expect(REG_CORE_STATE, 32'h1, 32'hFFFF_FFFF);
    store_rows(4'b0011, 640, 679);
    store_rows(4'b0100, 0, 15);
    check_registers();

    // Core resets at several points of a running broadcast, each followed by a broadcast that must be exact
    for (int k = 0; k < 4; k++) begin
      send(kb_load_word(0, 0, 64, 64'h7200));
      send(dma_word(OPC_DMA_LOAD, 3, 0, 16, 64'h7500));
      sync_wait(20000, 1'b0);
      send_op(4'b1111, dot_op(KIND_DOT8, 1, 9, 0, 1, 0, 32, 16, 600, 4));
      bcast(0, 4'b1111, 0, 64, 1);
      ticks(60 + 7 * k);
      #(period_ns / 4.0);
      reset_start = $realtime;
      core_reset_now();
      while ($realtime - reset_start < 200.0)
        @(posedge clk);
      #(period_ns / 3.0);
      rst_n = 1'b1;
      wait_core_state();
      send(kb_load_word(0, 0, 4, 64'h7200 + 64'd4 * k));
      send(dma_word(OPC_DMA_LOAD, 3, 0, 16, 64'h7500));
      send_op(4'b1000, dot_op(KIND_DOT8, 1, 9, 0, 1, 0, 8, 4, 600, 2));
      bcast(0, 4'b1000, 0, 4, 1);
      store_rows(4'b1000, 600, 611);
    end

    // Core reset of an idle unit whose kernel FIFO holds words and whose root clock gate has closed.
    // The reset must reach the gated flops, so the words must be gone when the unit wakes again.
    send(kb_load_word(1, 0, 4, 64'h7200));
    send(dma_word(OPC_DMA_LOAD, 2, 0, 16, 64'h7500));
    sync_wait(20000, 1'b0);
    bcast(1, 4'b0100, 0, 2, 1);
    sync_wait(20000, 1'b0);
    ticks(300);
    #(period_ns / 4.0);
    reset_start = $realtime;
    core_reset_now();
    while ($realtime - reset_start < 200.0)
      @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b1;
    wait_core_state();
    send(kb_load_word(1, 0, 4, 64'h7240));
    send(dma_word(OPC_DMA_LOAD, 2, 0, 16, 64'h7500));
    send_op(4'b0100, dot_op(KIND_DOT8, 1, 9, 0, 1, 0, 8, 4, 600, 2));
    bcast(1, 4'b0100, 0, 4, 1);
    store_rows(4'b0100, 600, 611);
    check_registers();
  endtask

  // MEMORY BIST
  // Starts BIST from APB and follows it to done, checking cmd_ready, STATUS and BIST_STATUS
  task automatic bist_run(string when);
    bit [31:0] data;
    bit        slverr;
    bit        completed;
    longint    start;
    longint    ready_again;
    longint    taken_before;
    int        tag_before;

    apb_transfer(1'b1, REG_BIST_CTRL, 32'h1, data, slverr, completed);
    if (!completed || slverr) begin
      fail($sformatf("BIST start %s refused", when));
      return;
    end
    start = cycle;
    model.bist_done();
    taken_before = cmd_words_taken;
    next_tag = next_tag + 16'd1;
    send(sync_word(next_tag));
    ready_again = 0;
    fork
      begin
        int n;
        n = 0;
        while (cmd_ready !== 1'b1 && n < 8000) begin
          @(posedge clk);
          n++;
        end
        ready_again = cycle;
      end
      begin
        apb_expect(REG_BIST_STATUS, 32'h1, 32'hFF);
        apb_expect(REG_STATUS, 32'h40, 32'hC0);
        apb_expect(REG_IRQ_STATUS, 32'h0, 32'h4);
      end
    join
    if (cmd_words_taken != taken_before && cmd_last_taken_cycle < ready_again)
      fail("a command was taken during BIST");
    $display("BIST %s: cmd_ready low for %0d cycles", when, ready_again - start);
    // March C- makes 10 passes over 256 rows; the APB crossing hides up to about 150 cycles of it.
    if (ready_again - start < 2400)
      fail($sformatf("BIST %s ended after %0d cycles, shorter than March C- over 256 rows", when, ready_again - start));
    if (ready_again - start > 4300)
      fail($sformatf("BIST %s took %0d cycles", when, ready_again - start));
    apb_expect(REG_BIST_STATUS, 32'h2, 32'hFF);
    sync_wait(2000, 1'b0);
    check_registers();
  endtask

  task automatic test_bist();
    bit [31:0] data;
    bit        slverr;
    bit        completed;

    // From idle after reset
    ticks(500);
    irq_enable(3'b100);
    apb_expect(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF);
    bist_run("from idle");
    if (evt_irq !== 1'b1)
      fail("evt_irq low after BIST done with its interrupt enabled");

    // Refused during traffic
    for (int u = 0; u < UNITS; u++)
      send(dma_word(OPC_DMA_LOAD, u, 0, 64, 64'h9000 + 64'h40 * u));
    send(kb_load_word(0, 0, 64, 64'h9200));
    sync_wait(20000, 1'b1);
    send_op(4'b1111, dot_op(KIND_DOT8, 1, 9, 0, 1, 0, 32, 16, 600, 4));
    bcast(0, 4'b1111, 0, 64, 1);
    ticks(60);
    apb_transfer(1'b1, REG_BIST_CTRL, 32'h1, data, slverr, completed);
    if (!completed || !slverr)
      fail($sformatf("BIST start during traffic: completed %0b pslverr %0b", completed, slverr));
    apb_expect(REG_BIST_STATUS, 32'h2, 32'hFF);
    apb_expect(REG_STATUS, 32'h0, 32'hC0);
    store_rows(4'b1111, 600, 631);

    // Kernel words left in a FIFO are discarded by BIST
    send_op(4'b0001, dot_op(KIND_DOT8, 0, 8, 0, 1, 0, 2, 4, 700, 1));
    bcast(0, 4'b0001, 0, 1, 1);
    sync_wait(4000, 1'b0);
    irq_clear(32'h4);
    check_registers();
    bist_run("with kernel words left");
    irq_clear(32'h7);
    send(dma_word(OPC_DMA_LOAD, 0, 0, 64, 64'h9000));
    send(kb_load_word(0, 0, 64, 64'h9300));
    send_op(4'b0001, dot_op(KIND_DOT8, 0, 8, 0, 1, 0, 2, 4, 700, 1));
    bcast(0, 4'b0001, 0, 1, 1);
    store_rows(4'b0001, 700, 707);

    // Again after a long idle time
    ticks(1500);
    bist_run("after idle");
  endtask

  // ORDERING
  task automatic test_ordering();
    longint    start;
    longint    jobs_before;
    longint    alone;
    longint    busy;
    bit [31:0] data;

    // Two FFT stages back to back, the second reading the first's results
    preload(64'h8100, {twiddle_row(1, 8), twiddle_row(2, 8), twiddle_row(0, 4), twiddle_row(0, 2)});
    send(dma_word(OPC_DMA_LOAD, 2, 0, 32, 64'h8000));
    send(dma_word(OPC_DMA_LOAD, 2, 240, 1, 64'h8100));
    send_op(4'b0100, spload_op(0, 960, 0, 1, 4));
    send_op(4'b0100, fft_op(15, 0, 0, 16, 1, 1, 1, 2, 8));
    send_op(4'b0100, fft_op(16, 1, 0, 16, 1, 2, 2, 4, 4));

    // An operation right after its DMA_LOAD, a DMA_STORE right after its operation
    send(kb_load_word(0, 0, 32, 64'h8200));
    send(dma_word(OPC_DMA_LOAD, 1, 0, 16, 64'h8300));
    send_op(4'b0010, dot_op(KIND_DOT16, 0, 18, 0, 4, 2, 8, 8, 200, 2));
    bcast(0, 4'b0010, 0, 4, 1);
    void'(send_store(1, 50, 3));
    void'(send_store(2, 0, 32));
    sync_wait(20000, 1'b1);

    // Broadcast to unit 0 alone, first with unit 1 idle, then with unit 1 running FFT stages
    preload(64'h8600, {twiddle_row(3, 32), twiddle_row(2, 32), twiddle_row(1, 32), twiddle_row(0, 32)});
    preload(64'h8601, {twiddle_row(7, 32), twiddle_row(6, 32), twiddle_row(5, 32), twiddle_row(4, 32)});
    preload(64'h8602, {twiddle_row(11, 32), twiddle_row(10, 32), twiddle_row(9, 32), twiddle_row(8, 32)});
    preload(64'h8603, {twiddle_row(15, 32), twiddle_row(14, 32), twiddle_row(13, 32), twiddle_row(12, 32)});
    send(dma_word(OPC_DMA_LOAD, 0, 0, 32, 64'h8400));
    send(dma_word(OPC_DMA_LOAD, 1, 0, 232, 64'h8500));
    send(dma_word(OPC_DMA_LOAD, 1, 250, 4, 64'h8600));
    send_op(4'b0010, spload_op(0, 1000, 0, 1, 16));
    sync_wait(20000, 1'b1);

    jobs_before = env.jobs_checked;
    @(posedge clk);
    start = cycle;
    send_op(4'b0001, dot_op(KIND_DOT8, 0, 8, 0, 1, 4, 16, 8, 300, 2));
    bcast(0, 4'b0001, 0, 8, 1);
    void'(send_store(0, 75, 3));
    while (env.jobs_checked == jobs_before && cycle - start < 20000)
      @(posedge clk);
    alone = env.first_aw_cycle_of_job - start;
    sync_wait(20000, 1'b1);

    send_op(4'b0010, fft_op(16, 0, 0, 160, 1, 16, 16, 32, 4));
    ticks(20);
    jobs_before = env.jobs_checked;
    @(posedge clk);
    start = cycle;
    send_op(4'b0001, dot_op(KIND_DOT8, 0, 8, 0, 1, 4, 16, 8, 300, 2));
    bcast(0, 4'b0001, 8, 8, 1);
    void'(send_store(0, 75, 3));
    while (env.jobs_checked == jobs_before && cycle - start < 20000)
      @(posedge clk);
    busy = env.first_aw_cycle_of_job - start;
    apb_read(REG_STATUS, data);
    if (data[1] != 1'b1)
      fail("unit 1 finished its FFT stages before unit 0's store began, so the case proves nothing");
    if (data[0] != 1'b0)
      fail("unit 0 still busy after its store began");
    $display("unit 0 operation to store: %0d cycles with unit 1 idle, %0d with unit 1 running", alone, busy);
    if (busy > alone + 64)
      fail("unit 0 stalled while unit 1 ran an operation without broadcast words");
    send_op(4'b0010, dot_op(KIND_DOT8, 1, 8, 100, 1, 0, 8, 4, 940, 1));
    bcast(0, 4'b0010, 16, 4, 1);
    sync_wait(40000, 1'b1);
    store_rows(4'b0001, 300, 315);
    store_rows(4'b0010, 0, 959);

    // One unit stalled by bank conflicts under a broadcast to all four
    for (int u = 0; u < UNITS; u++)
      send(dma_word(OPC_DMA_LOAD, u, 0, 64, 64'h8800 + 64'h40 * u));
    send_op(4'b0111, dot_op(KIND_DOT8, 0, 8, 0, 1, 16, 32, 8, 600, 2));
    send_op(4'b1000, dot_op(KIND_DOT8, 0, 8, 0, 4, 16, 32, 8, 600, 2));
    bcast(0, 4'b1111, 0, 16, 1);
    send_op(4'b0111, dot_op(KIND_DOT8, 1, 8, 0, 1, 16, 16, 8, 620, 2));
    send_op(4'b1000, dot_op(KIND_DOT8, 1, 8, 0, 4, 16, 16, 8, 620, 2));
    bcast(0, 4'b1111, 16, 16, 1);
    sync_wait(40000, 1'b0);
    store_rows(4'b1111, 600, 631);
    check_registers();
  endtask

  // RANDOM COMMANDS
  int surplus[UNITS];   // kernel words each unit holds beyond its queued operations

  function automatic void random_dot();
    int     u0;
    bit [3:0] mask;
    bit [2:0] kind;
    bit     swap;
    int     length;
    int     count;
    int     a_lane;
    int     a_step;
    int     a_base;
    int     o_lane;
    int     o_base;
    int     extent;
    int     half_a;
    int     need;
    int     beats;
    int     shift;
    u0 = rand_range(0, 3);
    mask = '0;
    for (int u = 0; u < UNITS; u++)
      if (surplus[u] == surplus[u0] && (u == u0 || percent(50)))
        mask[u] = 1'b1;
    kind = percent(60) ? KIND_DOT8 : KIND_DOT16;
    swap = kind == KIND_DOT8 && percent(60);
    length = percent(85) ? rand_range(1, 40) : rand_range(100, 300);
    count = 4 * rand_range(1, (length > 64) ? 1 : 4);
    a_lane = rand_range(0, 30);
    a_step = rand_range(0, 6);
    extent = 5 * a_lane + a_step * (count - 1) + (length + 3) / 4;
    if (extent > 500) begin
      a_lane = 0;
      a_step = 0;
      extent = (length + 3) / 4;
    end
    half_a = percent(50) ? 0 : 512;
    a_base = half_a + rand_range(0, 511 - extent);
    o_lane = count / 4 + rand_range(0, 3);
    o_base = (512 - half_a) + rand_range(0, 511 - 5 * o_lane - count / 4);
    shift = (kind == KIND_DOT8) ? rand_range(0, 14) : rand_range(8, 26);
    need = count * length * (swap ? 2 : 1);
    beats = (need > surplus[u0]) ? (need - surplus[u0] + 15) / 16 : 0;
    send_op(mask, dot_op(kind, swap, shift, a_base, a_lane, a_step, length, count, o_base, o_lane));
    if (beats != 0) begin
      int buffer;
      buffer = rand_range(0, 1);
      if (beats % 2 == 0 && beats <= 256 && percent(40))
        bcast(buffer, mask, rand_range(0, 256 - beats / 2), beats / 2, 2);
      else
        bcast(buffer, mask, rand_range(0, 256 - beats), beats, 1);
    end
    for (int u = 0; u < UNITS; u++)
      if (mask[u])
        surplus[u] = surplus[u] + 16 * beats - need;
  endfunction

  function automatic void random_fft();
    bit [3:0] mask;
    int       c;
    int       g;
    int       a_lane;
    int       a_base;
    int       sp_row;
    mask = 4'(rand_range(1, 15));
    c = rand_range(1, 4);
    g = rand_range(1, 4);
    a_lane = 2 * c * g + rand_range(0, 3);
    a_base = rand_range(0, 1023 - 5 * a_lane - 2 * c * g);
    sp_row = rand_range(0, 63);
    send_op(mask, spload_op(sp_row, rand_range(0, 1023), rand_range(0, 50), rand_range(0, 5), c));
    send_op(mask, fft_op(percent(50) ? 15 : 16, sp_row, a_base, a_lane, 1, c, c, 2 * c, g));
  endfunction

  task automatic test_random();
    int steps;
    cmd_gap_pct = 30;
    ready_pct = 60;
    rvalid_pct = 70;
    bdelay_max = 8;
    steps = 70;
    for (int u = 0; u < UNITS; u++) begin
      surplus[u] = 0;
      send(dma_word(OPC_DMA_LOAD, u, 0, 256, 64'hA000 + 64'h100 * u));
    end
    send(kb_load_word(0, 0, 256, 64'hA400));
    send(kb_load_word(1, 0, 256, 64'hA500));
    sync_wait(40000, 1'b1);

    for (int step = 0; step < steps; step++) begin
      int choice;
      choice = rand_range(0, 99);
      if (choice < 14)
        send(dma_word(OPC_DMA_LOAD, rand_range(0, 3), rand_range(0, 255), rand_range(1, 20), 64'hB000 + rand_range(0, 4000)));
      else if (choice < 24)
        void'(send_store(rand_range(0, 3), rand_range(0, 255), rand_range(1, 20)));
      else if (choice < 29) begin
        int first;
        first = rand_range(0, 250);
        send(kb_load_word(rand_range(0, 1), first, rand_range(1, 256 - first > 32 ? 32 : 256 - first),
                          64'hC000 + rand_range(0, 4000)));
      end else if (choice < 66)
        random_dot();
      else if (choice < 78)
        random_fft();
      else if (choice < 87)
        send_op(4'(rand_range(1, 15)), spload_op(rand_range(0, 63), rand_range(0, 1023), rand_range(0, 100),
                                                  rand_range(0, 9), rand_range(1, 64)));
      else if (choice < 92) begin
        send_op(4'b0000, dot_op(KIND_DOT8, 0, 0, 0, 1, 0, 1, 4, 0, 1));
        bcast(rand_range(0, 1), 4'b0000, 0, 4, 1);
      end else
        sync_wait(60000, 1'b1);
      while (cmd_fifo.size() > 24)
        @(posedge clk);
    end
    sync_wait(80000, 1'b1);
    cmd_gap_pct = 0;
    store_rows(4'b1111, 0, 1023);
    check_registers();
  endtask

  // ERROR UNIT
  // One illegal operation of each kind that the interface lists, chosen by form
  function automatic op_t illegal_op(int form);
    op_t op;
    case (form % 4)
      0:       op = dot_op(KIND_DOT8, 0, 0, 0, 1, 0, 1, 0, 0, 1);
      1:       op = dot_op(KIND_DOT16, 1, 0, 0, 1, 0, 1, 4, 0, 1);
      2:       op = fft_op(15, 0, 0, 8, 1, 1, 1, 2, 0);
      default: begin
        op = spload_op(0, 0, 1, 1, 2);
        op.kind = 3'd5;
      end
    endcase
    return op;
  endfunction

  function automatic bit [31:0] error_value(int count, int code, int unit);
    return {8'd0, 8'(count), 10'd0, 2'(unit), 4'(code)};
  endfunction

  // Runs the commands sent so far up to a SYNC, then compares ERROR with an exact value and the model
  task automatic expect_error(input string what, input bit [31:0] expected);
    bit [31:0] data;
    sync_wait(4000, 1'b0);
    apb_read(REG_ERROR, data);
    if (data != expected)
      fail($sformatf("%s: ERROR 0x%08h, expected 0x%08h", what, data, expected));
    env.check_register(REG_ERROR, data);
  endtask

  task automatic clear_errors();
    irq_clear(32'h2);
    apb_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF);
  endtask

  function automatic void send_read_error(int unit, longint address);
    model.read_resp[address] = RESP_SLVERR;
    send(dma_word(OPC_DMA_LOAD, unit, 60, 1, address));
  endfunction

  function automatic void send_write_error(int unit);
    longint address;
    address = store_area(1);
    model.write_resp[address] = RESP_DECERR;
    send_store_at(unit, 60, 1, address);
  endfunction

  // An illegal operation of one unit and a malformed command some cycles behind it, so that codes
  // 4 and 1 are recorded in either order, and in one cycle where the order changes. Returns the
  // code that ERROR holds.
  task automatic codes_meet(input int unit, input int gap, output int code);
    bit [31:0] data;
    ticks(50);
    send_op(4'(1 << unit), illegal_op(gap));
    ticks(gap);
    send(64'hF000_0000_0000_0000);
    sync_wait(4000, 1'b0);
    apb_read(REG_ERROR, data);
    code = int'(data[3:0]);
    if (data != error_value(2, ERR_COMMAND, 0) && data != error_value(2, ERR_OPERATION, unit))
      fail($sformatf("codes 4 and 1 %0d cycles apart: ERROR 0x%08h, expected 0x%08h or 0x%08h", gap, data,
                     error_value(2, ERR_COMMAND, 0), error_value(2, ERR_OPERATION, unit)));
    env.check_register(REG_ERROR, data);
    clear_errors();
  endtask

  // Writes 1 to IRQ_STATUS bits 0 and 1 and sends a new error some cycles after the write starts:
  // code 1, or code 4 from the units of a mask in one cycle. Only the done interrupt is enabled, so
  // evt_irq falls as many cycles after the clear as evt_error rises after the error is recorded,
  // and the distance returned is the cycles from the clear to the new error.
  task automatic clear_meets_error(input int old_unit, input int new_code, input bit [3:0] new_mask, input int offset,
                                   output int distance);
    bit [31:0] data;
    bit [31:0] expected;
    bit        slverr;
    bit        completed;
    int        lowest;
    int        reporting;

    lowest = 0;
    reporting = 1;
    if (new_code == ERR_OPERATION) begin
      reporting = 0;
      for (int u = UNITS - 1; u >= 0; u--)
        if (new_mask[u]) begin
          lowest = u;
          reporting++;
        end
    end

    // Recorded error, and done from the SYNC behind it
    send_op(4'(1 << old_unit), illegal_op(old_unit));
    sync_wait(4000, 1'b0);
    ticks(40);
    if (evt_irq !== 1'b1)
      fail("evt_irq low before the clearing write");

    error_rise_cycle = 0;
    irq_fall_cycle = 0;
    fork
      apb_transfer(1'b1, REG_IRQ_STATUS, 32'h3, data, slverr, completed);
      begin
        while (apb_psel !== 1'b1)
          @(posedge clk);
        ticks(offset);
        if (new_code == ERR_OPERATION)
          send_op(new_mask, illegal_op(offset));
        else
          send(64'hF000_0000_0000_0000);
      end
    join
    env.apb_result(APB_OK, 1'b1, REG_IRQ_STATUS, data, slverr, completed, '0, '0);
    model.irq_clear_unordered(32'h3, reporting);
    sync_wait(4000, 1'b0);

    distance = int'(error_rise_cycle - irq_fall_cycle);
    if (error_rise_cycle == 0 || irq_fall_cycle == 0) begin
      fail($sformatf("clear against an error %0d cycles after the write: no evt_error or no fall of evt_irq",
                     offset));
      distance = 1000;
    end

    // The error before the clear is cleared with the old one, from the clear's cycle on it is recorded
    expected = (distance < 0) ? 32'h0 : error_value(reporting, new_code, lowest);
    apb_read(REG_ERROR, data);
    if (data != expected)
      fail($sformatf("clear against code %0d %0d cycles away: ERROR 0x%08h, expected 0x%08h", new_code, distance,
                     data, expected));
    env.check_register(REG_ERROR, data);
    apb_read(REG_IRQ_STATUS, data);
    if (data != {30'd0, distance >= 0, 1'b1})
      fail($sformatf("clear against code %0d %0d cycles away: IRQ_STATUS 0x%08h, expected 0x%08h", new_code,
                     distance, data, {30'd0, distance >= 0, 1'b1}));
    env.check_register(REG_IRQ_STATUS, data);
    irq_clear(32'h3);
  endtask

  // The first run finds the offset at which the clear and the error meet, the others step
  // the error across the clear one cycle at a time.
  task automatic clear_sweep(input int old_unit, input int new_code, input bit [3:0] new_mask);
    int distance;
    int meet;
    bit before_seen;
    bit same_seen;
    irq_enable(3'b001);
    clear_meets_error(old_unit, new_code, new_mask, 60, distance);
    meet = 60 - distance;
    if (distance < 0 || meet < 4) begin
      fail($sformatf("clear against code %0d: the error cannot be sent in time for the clear (offset %0d)", new_code,
                     meet));
      return;
    end
    before_seen = 1'b0;
    same_seen = 1'b0;
    for (int offset = meet - 3; offset <= meet + 3; offset++) begin
      clear_meets_error(old_unit, new_code, new_mask, offset, distance);
      if (distance == -1)
        before_seen = 1'b1;
      if (distance == 0)
        same_seen = 1'b1;
    end
    $display("clear against code %0d: the error meets the clear %0d cycles after the write starts", new_code, meet);
    if (!before_seen || !same_seen)
      fail($sformatf("clear against code %0d: the error never came in the clear's cycle and the cycle before",
                     new_code));
    irq_enable(3'b000);
  endtask

  // ID and ERROR read from the first cycle after a reset ends. After a core reset a core-side read
  // may complete with pslverr until CORE_STATE shows the core, and reads 0 either way.
  task automatic reads_after_reset(input string which, input bit id_first, input bit core_reset,
                                   input bit [31:0] error_expected);
    bit [31:0] data;
    bit        slverr;
    bit        completed;
    string     place;
    for (int n = 0; n < 2; n++) begin
      place = (n == 0) ? "first" : "second";
      if ((n == 0) == id_first) begin
        apb_transfer(1'b0, REG_ID, '0, data, slverr, completed);
        if (!completed || slverr || data != ID_VALUE)
          fail($sformatf("ID %s after the %s reset: completed %0b pslverr %0b data 0x%08h", place, which, completed,
                         slverr, data));
      end else begin
        apb_transfer(1'b0, REG_ERROR, '0, data, slverr, completed);
        if (!completed || (slverr && !core_reset) || data != error_expected)
          fail($sformatf("ERROR %s after the %s reset: completed %0b pslverr %0b data 0x%08h, expected 0x%08h", place,
                         which, completed, slverr, data, error_expected));
        if (completed && !slverr)
          env.check_register(REG_ERROR, data);
      end
    end
  endtask

  task automatic test_error_unit();
    bit [3:0] masks[5] = '{4'b1100, 4'b1010, 4'b0110, 4'b1110, 4'b1111};
    int       code;
    int       last_code;
    bit       command_first_seen;
    bit       operation_first_seen;
    realtime  reset_start;

    for (int u = 0; u < UNITS; u++)
      send(dma_word(OPC_DMA_LOAD, u, 0, 16, 64'hD000 + 64'h10 * u));
    sync_wait(4000, 1'b1);
    apb_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF);
    apb_expect(REG_ID, 32'h5643_4C02, 32'hFFFF_FFFF);

    // Each unit alone
    for (int u = 0; u < UNITS; u++) begin
      ticks(50);
      send_op(4'(1 << u), illegal_op(u));
      expect_error($sformatf("unit %0d alone", u), error_value(1, ERR_OPERATION, u));
      check_registers();
      clear_errors();
    end

    // Idle units discard one operation in one cycle, and the lowest unit is kept
    foreach (masks[n]) begin
      int lowest;
      int reporting;
      lowest = -1;
      reporting = 0;
      for (int u = UNITS - 1; u >= 0; u--)
        if (masks[n][u]) begin
          lowest = u;
          reporting++;
        end
      ticks(50);
      send_op(masks[n], illegal_op(n));
      expect_error($sformatf("units %04b in one cycle", masks[n]), error_value(reporting, ERR_OPERATION, lowest));
      clear_errors();
    end

    // Later errors keep the unit: a lower unit, codes 1 to 3, then three units in one cycle
    ticks(50);
    send_op(4'b0100, illegal_op(2));
    expect_error("unit 2 first", error_value(1, ERR_OPERATION, 2));
    send_op(4'b0001, illegal_op(0));
    expect_error("unit 0 after unit 2", error_value(2, ERR_OPERATION, 2));
    send(64'hF000_0000_0000_0000);
    expect_error("code 1 after unit 2", error_value(3, ERR_OPERATION, 2));
    send_read_error(1, 64'hD100);
    expect_error("code 2 after unit 2", error_value(4, ERR_OPERATION, 2));
    send_write_error(3);
    expect_error("code 3 after unit 2", error_value(5, ERR_OPERATION, 2));
    send_op(4'b1011, illegal_op(3));
    expect_error("units 0, 1 and 3 after unit 2", error_value(8, ERR_OPERATION, 2));
    check_registers();
    clear_errors();

    // Back to back, unit 3's operation is dispatched first and its error comes first
    ticks(50);
    send_op(4'b1000, illegal_op(1));
    send_op(4'b0010, illegal_op(2));
    expect_error("unit 3 then unit 1", error_value(2, ERR_OPERATION, 3));
    clear_errors();

    // Codes 1 to 3 hold the field at 0, also when a code 4 follows
    send(64'hF000_0000_0000_0000);
    expect_error("code 1", error_value(1, ERR_COMMAND, 0));
    send_op(4'b1000, illegal_op(0));
    expect_error("unit 3 after code 1", error_value(2, ERR_COMMAND, 0));
    clear_errors();
    send_read_error(0, 64'hD101);
    expect_error("code 2", error_value(1, ERR_READ, 0));
    send_op(4'b0010, illegal_op(1));
    expect_error("unit 1 after code 2", error_value(2, ERR_READ, 0));
    clear_errors();
    send_write_error(2);
    expect_error("code 3", error_value(1, ERR_WRITE, 0));
    send_op(4'b1110, illegal_op(2));
    expect_error("units 1 to 3 after code 3", error_value(4, ERR_WRITE, 0));
    check_registers();
    clear_errors();

    // Codes 1 and 4 in either order and in one cycle
    command_first_seen = 1'b0;
    operation_first_seen = 1'b0;
    last_code = ERR_COMMAND;
    for (int gap = 0; gap < 14; gap++) begin
      codes_meet(2, gap, code);
      if (code == ERR_COMMAND)
        command_first_seen = 1'b1;
      if (code == ERR_OPERATION)
        operation_first_seen = 1'b1;
      if (code == ERR_COMMAND && last_code == ERR_OPERATION)
        fail($sformatf("code 1 kept with the malformed command %0d cycles behind, after code 4 with less", gap));
      last_code = code;
    end
    if (!command_first_seen || !operation_first_seen)
      fail("codes 1 and 4 never changed places, so they did not meet in one cycle");

    // Clearing writes against new errors of other units, one and two in one cycle, and against code 1
    clear_sweep(1, ERR_OPERATION, 4'b1000);
    clear_sweep(2, ERR_OPERATION, 4'b1010);
    clear_sweep(2, ERR_COMMAND, 4'b0000);

    // Core reset with a recorded code 4, ERROR and ID from the first cycle after it
    for (int order = 0; order < 2; order++) begin
      ticks(50);
      send_op(4'b1000, illegal_op(order));
      expect_error("unit 3 before the core reset", error_value(1, ERR_OPERATION, 3));
      ticks(10);
      #(period_ns / 4.0);
      reset_start = $realtime;
      core_reset_now();
      ticks(4);
      apb_expect_error(1'b0, REG_ERROR, '0);
      apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
      while ($realtime - reset_start < 250.0)
        @(posedge clk);
      #(period_ns / 3.0);
      rst_n = 1'b1;
      reads_after_reset("core", order == 1, 1'b1, 32'h0);
      wait_core_state();
      apb_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF);
      check_registers();
    end

    // APB reset with a recorded code 4 and a later one during the reset
    for (int order = 0; order < 2; order++) begin
      ticks(50);
      send_op(4'b0100, illegal_op(order));
      expect_error("unit 2 before the APB reset", error_value(1, ERR_OPERATION, 2));
      @(posedge pclk);
      #2.0;
      presetn = 1'b0;
      reset_start = $realtime;
      ticks(20);
      send_op(4'b0010, illegal_op(order + 1));
      while ($realtime - reset_start < 250.0)
        @(posedge clk);
      @(posedge pclk);
      #2.0;
      presetn = 1'b1;
      reads_after_reset("APB", order == 1, 1'b0, error_value(2, ERR_OPERATION, 2));
      sync_wait(4000, 1'b0);
      check_registers();
      clear_errors();
    end

    for (int u = 0; u < UNITS; u++)
      send(dma_word(OPC_DMA_LOAD, u, 0, 4, 64'hD000 + 64'h10 * u));
    store_rows(4'b1111, 0, 15);
    check_registers();
  endtask

  // MAIN
  initial begin
    period_ns = 0.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.938;

    lanes = LANES;
    started = 1'b0;
    env = new(seed, lanes);
    model = env.model;
    monitors_on = 1'b0;
    reset_window_on = 1'b0;

    // Every counter is set here, since gate-level runs fill unset bench variables at random
    last_clk_edge = 0.0;
    last_rst_fall = -1.0;
    cmd_taken = 1'b0;
    cmd_words_taken = 0;
    cmd_last_taken_cycle = 0;
    done_pulses = 0;
    error_pulses = 0;
    last_done_cycle = 0;
    done_before = 1'b0;
    error_before = 1'b0;
    edges_in_reset = 0;
    edges_after_release = 0;
    ready_seen_after_release = 1'b0;
    write_bursts_open = 0;
    r_taken = 1'b0;
    b_taken = 1'b0;
    w_beats = 0;
    r_beats = 0;
    last_b_cycle = 0;
    aw_wait = 1'b0;
    w_wait = 1'b0;
    ar_wait = 1'b0;
    aw_held = '0;
    w_held = '0;
    ar_held = '0;
    error_rise_cycle = 0;
    irq_fall_cycle = 0;
    error_seen_high = 1'b0;
    irq_seen_high = 1'b0;
    for (int u = 0; u < UNITS; u++)
      surplus[u] = 0;
    next_tag = 16'h0100;
    store_next = 64'h0008_0000;
    watchdog_cycles = 200000;

    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    cmd_gap_pct = 0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_rdata = '0;
    m_axi_rid = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    ready_pct = 100;
    rvalid_pct = 100;
    bdelay_max = 2;
    hold_ar = 1'b0;

    $display("test %s seed %0d clk period %0.3f ns, %0d lanes a unit", test_name, seed, period_ns, lanes);
    if (lanes < 4 || lanes > MAX_LANES)
      fail($sformatf("%0d lanes a unit is outside the range 4 to 8", lanes));

    // Power-on reset of both domains, longer than 16 cycles of either clock
    #250.0;
    monitors_on = 1'b1;
    reset_window_on = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b1;
    ticks(20);
    wait_core_state();

    started = 1'b1;
    if (!(test_name inside {"full_load", "idle", "partial_load", "int16_long", "strided_conflicts", "dma_axi",
                            "resets", "bist", "ordering", "random", "error_unit"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
  end

  // TESTS
  // Each test runs in a process of its own, which keeps the compiled bench small.
  initial begin
    wait (started);
    if (test_name == "full_load") begin
      test_full_load();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "idle") begin
      test_idle();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "partial_load") begin
      test_partial_load();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "int16_long") begin
      test_int16_long();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "strided_conflicts") begin
      test_strided_conflicts();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "dma_axi") begin
      test_dma_axi();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist") begin
      test_bist();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ordering") begin
      test_ordering();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "error_unit") begin
      test_error_unit();
      finish_bench();
    end
  end


  task automatic finish_bench();
    if (env.beats_compared == 0 && test_name != "idle")
      fail("no AXI beat was compared with the model");
    $display("cycles %0d, command words %0d, AXI beats read %0d written %0d, DMA jobs %0d, beats compared %0d",
             cycle, cmd_words_taken, r_beats, w_beats, env.jobs_checked, env.beats_compared);
    if (env.error_total != 0) begin
      $display("BENCH FAIL: %0d errors", env.error_total);
      $error("bench failed");
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  // WATCHDOG
  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test still running after %0d cycles", watchdog_cycles));
      finish_bench();
    end

endmodule
