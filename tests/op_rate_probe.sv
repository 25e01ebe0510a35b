`timescale 1ns/1ps

// Time of one DOT operation in steady state, at the cluster's ports. After loading both
// kernel buffers and every beat row of every unit, each case runs N operations on all four
// units, each after a KB_BCAST of the 1,024 kernel words it takes (64 beats, buffers 0 and 1
// in turn), then a SYNC, and counts the cycles from the first command word taken to the SYNC's
// evt_done. It does so for N = 2 and N = 10; the difference over the 8 extra operations is
// the time of one operation. The bcast_ahead cases send one broadcast of N x 64 beats ahead of
// all of the operations instead. The AXI subordinate answers every read at once with OKAY.
// Any evt_error, a command word not taken or a SYNC without evt_done fails the run.
module op_rate_probe;

  import vcl_model_pkg::*;

  localparam real PERIOD_NS = 0.938;
  localparam int  TIMEOUT   = 40000;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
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
  logic [255:0] m_axi_wdata;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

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
    .m_axi_awready (1'b1),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b1),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (2'b00),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (2'b00),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  longint cycle;
  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors;

  function automatic void fail(string text);
    errors++;
    $display("PROBE ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // AXI READS: every burst answered in order, one beat a cycle, data from the address
  typedef struct {
    bit [3:0]  id;
    bit [39:0] address;
    int        beats;
  } burst_t;

  burst_t reads[$];
  int     read_beat;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (m_axi_arvalid === 1'b1)
        reads.push_back('{m_axi_arid, m_axi_araddr, int'(m_axi_arlen) + 1});
      if (m_axi_rvalid && m_axi_rready === 1'b1) begin
        if (m_axi_rlast) begin
          void'(reads.pop_front());
          read_beat = 0;
        end else
          read_beat++;
      end
    end
  end

  always @(negedge clk) begin
    if (reads.size() != 0) begin
      m_axi_rvalid <= 1'b1;
      m_axi_rid    <= reads[0].id;
      m_axi_rdata  <= {8{reads[0].address[31:0] + 32'(read_beat)}};
      m_axi_rlast  <= (read_beat == reads[0].beats - 1);
    end else begin
      m_axi_rvalid <= 1'b0;
      m_axi_rlast  <= 1'b0;
    end
  end

  // AXI WRITES: no store is sent, so any write burst fails the run
  assign m_axi_bvalid = 1'b0;
  assign m_axi_bid    = '0;

  always @(posedge clk)
    if (rst_n === 1'b1 && (m_axi_awvalid === 1'b1 || m_axi_wvalid === 1'b1))
      fail("write channel active, although no store was sent");

  // COMMAND DRIVER
  bit [63:0] words[$];
  longint    first_taken;
  bit        any_taken;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && cmd_valid && cmd_ready === 1'b1) begin
      void'(words.pop_front());
      if (!any_taken)
        first_taken = cycle;
      any_taken = 1'b1;
    end
  end

  always @(negedge clk) begin
    cmd_valid <= (words.size() != 0);
    cmd_data  <= (words.size() != 0) ? words[0] : 64'd0;
  end

  // EVENTS
  longint done_cycle;
  bit     done_seen;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (evt_error === 1'b1)
        fail($sformatf("evt_error, new code %0d, code %0d", dut.u_core_registers.new_code, dut.u_core_registers.error_code));
      if (evt_done === 1'b1) begin
        done_seen  = 1'b1;
        done_cycle = cycle;
      end
    end
  end

  // Sends the queued words and waits for the SYNC at their end; returns the cycles from the
  // first word taken to its evt_done
  task automatic run_to_sync(output longint cycles);
    int n;
    any_taken = 1'b0;
    done_seen = 1'b0;
    words.push_back(sync_word(16'h5A5A));
    n = 0;
    while (!done_seen && n < TIMEOUT) begin
      @(posedge clk);
      n++;
    end
    #0.01;
    if (!done_seen || words.size() != 0) begin
      fail($sformatf("SYNC not done after %0d cycles, %0d command words not taken", TIMEOUT, words.size()));
      cycles = -1;
    end else
      cycles = done_cycle - first_taken;
    repeat (5) @(posedge clk);
  endtask

  task automatic load_all();
    longint cycles;
    for (int u = 0; u < 4; u++)
      words.push_back(dma_word(OPC_DMA_LOAD, u, 0, 256, 64'h1_0000 + 64'h1000 * u));
    words.push_back(kb_load_word(0, 0, 256, 64'h2_0000));
    words.push_back(kb_load_word(1, 0, 256, 64'h2_1000));
    run_to_sync(cycles);
  endtask

  // One case: ops operations of one shape, each taking 1,024 kernel words
  task automatic run_ops(op_t op, int ops, bit bcast_ahead, output longint cycles);
    if (bcast_ahead)
      words.push_back(kb_bcast_word(0, 4'hF, 0, 64, ops));
    for (int i = 0; i < ops; i++) begin
      if (!bcast_ahead)
        words.push_back(kb_bcast_word(i % 2, 4'hF, 0, 64, 1));
      words.push_back(unit_op_word0(4'hF, op));
      words.push_back(unit_op_word1(op));
    end
    run_to_sync(cycles);
  endtask

  task automatic run_case(string name, op_t op, bit bcast_ahead);
    longint a;
    longint b;
    real    per_op;
    if (op.count * op.length * (op.swap ? 2 : 1) != 1024) begin
      fail($sformatf("case %s does not take 1,024 kernel words an operation", name));
      return;
    end
    run_ops(op, 2, bcast_ahead, a);
    run_ops(op, 10, bcast_ahead, b);
    if (a < 0 || b < 0)
      return;
    per_op = real'(b - a) / 8.0;
    $display("PROBE op %-10s %s count %0d length %0d a_lane %0d a_step %0d o_base %0d o_lane %0d %s A %0d B %0d per_op %0.3f int8_macs_per_cycle %0.2f",
             name, op.kind == KIND_DOT8 ? "DOT8 " : "DOT16", op.count, op.length, op.a_lane, op.a_step, op.o_base,
             op.o_lane, bcast_ahead ? "bcast_ahead" : "bcast_each", a, b, per_op, 32.0 * 1024.0 / per_op);
  endtask

  // DOT8 with swap or DOT16 with count outputs a lane, 1,024 kernel words each. Source rows
  // (a_step 16, 8 above count 32) and result rows (from o_base, o_lane at least the rows a
  // lane writes) never overlap.
  function automatic op_t shape(bit [2:0] kind, int count, int o_base, int o_lane);
    int length;
    length = (kind == KIND_DOT8) ? 512 / count : 1024 / count;
    return dot_op(kind, kind == KIND_DOT8, 9, 0, 1, count > 32 ? 8 : 16, length, count, o_base, o_lane);
  endfunction

  initial begin
    errors = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    cmd_valid = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_rlast = 1'b0;
    #250.0;
    @(negedge pclk);
    presetn = 1'b1;
    @(posedge clk);
    #(PERIOD_NS / 3.0);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);

    load_all();

    // The full-load shape: DOT8 with swap, count 8, length 64, a_lane 1, a_step 16, o_base 600,
    // o_lane 2; with a broadcast before each operation and with one ahead of all of them
    run_case("full_load", shape(KIND_DOT8, 8, 600, 2), 1'b0);
    run_case("full_load", shape(KIND_DOT8, 8, 600, 2), 1'b1);

    // The bench's full-load operation at 1,024 kernel words (count 16, length 32)
    run_case("bench", dot_op(KIND_DOT8, 1, 9, 0, 105, 2, 32, 16, 700, 12), 1'b0);

    // count 4 to 64 (a multiple of 4, as a DOT needs), o_lane from the rows a lane writes up
    for (int k = 2; k <= 6; k++)
      for (int o_lane = (1 << k) / 4; o_lane <= (1 << k) / 4 + 4; o_lane++) begin
        run_case("sweep", shape(KIND_DOT8, 1 << k, 600, o_lane), 1'b0);
        run_case("sweep", shape(KIND_DOT16, 1 << k, 600, o_lane), 1'b0);
      end

    // Other first result rows
    for (int o_base = 601; o_base <= 603; o_base++)
      for (int o_lane = 2; o_lane <= 5; o_lane++)
        run_case("o_base", shape(KIND_DOT8, 8, o_base, o_lane), 1'b0);

    if (errors != 0)
      $display("PROBE FAIL: %0d errors", errors);
    else
      $display("PROBE PASS");
    $finish;
  end

endmodule
