`timescale 1ns/1ps

module vector_unit_tb;

  import vcl_model_pkg::*;

  localparam int BURST  = 6;      // transfers promised by one sighting of ready
  localparam int SETTLE = 5;      // cycles from a send to its effect on the ready the bench registers
  localparam int CH_OP  = 0;
  localparam int CH_KB  = 1;
  localparam int CH_WR  = 2;
  localparam int CH_RD  = 3;
  localparam int WRITE_FLOOR = 256;   // rows below are loaded once and then only read, even under operations
  localparam int RESET_READY = 4;     // cycles from the release of rst_n to high readies

  // CLOCK AND RESET
  real    period_ns;
  logic   clk;
  logic   rst_n;
  longint cycle;

  // PORTS
  logic         op_valid;
  logic         op_ready;
  logic [91:0]  op_data;
  logic         kb_valid;
  logic         kb_ready;
  logic [255:0] kb_data;
  logic         dma_wr_valid;
  logic         dma_wr_ready;
  logic [7:0]   dma_wr_addr;
  logic [255:0] dma_wr_data;
  logic         dma_rd_valid;
  logic         dma_rd_ready;
  logic [7:0]   dma_rd_addr;
  logic         dma_rd_data_valid;
  logic [255:0] dma_rd_data;
  logic         unit_busy;
  logic         unit_done;
  logic         unit_error;
  logic         bist_start;
  logic         bist_done;
  logic         bist_fail;
  logic         scan_en;
  logic         test_mode;

  vector_unit dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op_data           (op_data),
    .kb_valid          (kb_valid),
    .kb_ready          (kb_ready),
    .kb_data           (kb_data),
    .dma_wr_valid      (dma_wr_valid),
    .dma_wr_ready      (dma_wr_ready),
    .dma_wr_addr       (dma_wr_addr),
    .dma_wr_data       (dma_wr_data),
    .dma_rd_valid      (dma_rd_valid),
    .dma_rd_ready      (dma_rd_ready),
    .dma_rd_addr       (dma_rd_addr),
    .dma_rd_data_valid (dma_rd_data_valid),
    .dma_rd_data       (dma_rd_data),
    .unit_busy         (unit_busy),
    .unit_done         (unit_done),
    .unit_error        (unit_error),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           ('0),
    .scan_out          ()
  );

  // RUN CONTROL
  string    test_name;
  int       seed;
  longint   watchdog_cycles;
  int       error_total;
  bit       monitors_on;
  string    stuck_macro;       // a macro model that drops bit 0 of every write
  bit       stuck_macro_set;
  vcl_model model;

  function automatic void fail(string text);
    error_total++;
    if (error_total <= 40)
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // PSEUDO-RANDOM NUMBERS
  bit [63:0] rng_state;

  function automatic bit [31:0] rand32();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return 32'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit percent(int p);
    return int'(rand32() % 100) < p;
  endfunction

  function automatic bit [255:0] rand_beat();
    bit [255:0] beat;
    for (int i = 0; i < 8; i++)
      beat[32 * i +: 32] = rand32();
    return beat;
  endfunction

  // CLOCK GENERATION
  initial begin
    clk = 1'b0;
    wait (period_ns > 0.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic ticks(int n);
    repeat (n) @(posedge clk);
  endtask

  // SENDERS
  // Each channel copies the unit's ready into a register and sends from that copy, as the
  // cluster does. In burst mode one sighting of ready buys up to BURST transfers, after
  // which the channel waits until its sends can show in the registered ready.
  bit ready_seen[4];
  int credit[4];
  int hold[4];
  bit burst_mode;
  int gap_pct;
  bit promise_mode;            // send in every cycle that a ready seen high still covers
  longint promise_end[4];      // last pin cycle covered by the readys seen so far

  function automatic void sender_reset(int ch);
    ready_seen[ch] = 1'b0;
    promise_end[ch] = -1;
    credit[ch] = 0;
    hold[ch] = 0;
  endfunction

  function automatic bit may_send(int ch, bit pending);
    if (promise_mode)
      return pending && cycle + 1 <= promise_end[ch];
    if (hold[ch] > 0) begin
      hold[ch]--;
      return 1'b0;
    end
    if (!burst_mode)
      return pending && ready_seen[ch] && !percent(gap_pct);
    if (credit[ch] > 0) begin
      if (!pending) begin
        credit[ch] = 0;
        hold[ch] = SETTLE;
        return 1'b0;
      end
      if (percent(gap_pct))
        return 1'b0;
      credit[ch]--;
      if (credit[ch] == 0)
        hold[ch] = SETTLE;
      return 1'b1;
    end
    if (pending && ready_seen[ch] && !percent(gap_pct)) begin
      credit[ch] = rand_range(1, BURST) - 1;
      if (credit[ch] == 0)
        hold[ch] = SETTLE;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  typedef struct {
    int         beat_row;
    bit [255:0] data;
    bit [3:0]   ok;
    longint     sent;
  } read_t;

  op_t        op_queue[$];
  bit [255:0] kb_queue[$];
  bit [263:0] wr_queue[$];     // {beat row, beat}
  read_t      rd_queue[$];     // expected data, taken from the model when queued
  read_t      rd_waiting[$];   // on their way through the unit

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      for (int ch = 0; ch < 4; ch++)
        sender_reset(ch);
      op_valid <= 1'b0;
      kb_valid <= 1'b0;
      dma_wr_valid <= 1'b0;
      dma_rd_valid <= 1'b0;
    end else begin
      bit         send;
      op_t        op;
      bit [255:0] beat;
      bit [263:0] write;
      read_t      r;

      // A ready seen high here was the unit's output in cycle 'cycle', and it covers the
      // transfers at the pins from that cycle to 'cycle' + 5.
      if (op_ready === 1'b1)
        promise_end[CH_OP] = cycle + BURST - 1;
      if (kb_ready === 1'b1)
        promise_end[CH_KB] = cycle + BURST - 1;
      if (dma_wr_ready === 1'b1)
        promise_end[CH_WR] = cycle + BURST - 1;
      if (dma_rd_ready === 1'b1)
        promise_end[CH_RD] = cycle + BURST - 1;

      send = may_send(CH_OP, op_queue.size() != 0);
      if (send) begin
        op = op_queue[0];
        op_queue.delete(0);
      end else
        op = op_t'({rand32(), rand32(), rand32()});
      op_valid <= send;
      op_data <= 92'(op);

      send = may_send(CH_KB, kb_queue.size() != 0);
      if (send) begin
        beat = kb_queue[0];
        kb_queue.delete(0);
      end else
        beat = rand_beat();
      kb_valid <= send;
      kb_data <= beat;

      send = may_send(CH_WR, wr_queue.size() != 0);
      if (send) begin
        write = wr_queue[0];
        wr_queue.delete(0);
      end else
        write = {8'(rand32()), rand_beat()};
      dma_wr_valid <= send;
      dma_wr_addr <= write[263:256];
      dma_wr_data <= write[255:0];

      send = may_send(CH_RD, rd_queue.size() != 0);
      if (send) begin
        r = rd_queue[0];
        rd_queue.delete(0);
        r.sent = cycle;
        rd_waiting.push_back(r);
      end else
        r.beat_row = int'(rand32() % 256);
      dma_rd_valid <= send;
      dma_rd_addr <= 8'(r.beat_row);

      ready_seen[CH_OP] = op_ready === 1'b1;
      ready_seen[CH_KB] = kb_ready === 1'b1;
      ready_seen[CH_WR] = dma_wr_ready === 1'b1;
      ready_seen[CH_RD] = dma_rd_ready === 1'b1;
    end
  end

  // PORT MONITOR
  longint op_entered[$];       // cycles at which operations reached the pins, oldest unanswered first
  int     legal_in;
  int     illegal_in;
  int     done_seen;
  int     errors_seen;
  longint last_activity;
  longint busy_low_at;         // first cycle busy was low while an operation was owed, or -1
  bit     idle_reported;
  int     write_streak;
  int     read_streak;
  int     rows_compared;
  int     busy_checks;

  task automatic monitor_cycle();
    bit was_done;
    bit was_error;

    if (unit_busy === 1'bx || unit_done === 1'bx || unit_error === 1'bx || dma_rd_data_valid === 1'bx)
      fail("status output is X");

    // operations in and out
    if (op_valid) begin
      op_entered.push_back(cycle);
      if (vcl_model::op_legal(op_t'(op_data)))
        legal_in++;
      else
        illegal_in++;
      last_activity = cycle;
    end
    was_done = unit_done === 1'b1;
    was_error = unit_error === 1'b1;
    if (was_done) begin
      done_seen++;
      if (done_seen > legal_in)
        fail($sformatf("unit_done pulse %0d with only %0d legal operations sent", done_seen, legal_in));
    end
    if (was_error) begin
      errors_seen++;
      if (errors_seen > illegal_in)
        fail($sformatf("unit_error pulse %0d with only %0d illegal operations sent", errors_seen, illegal_in));
    end

    // busy while an operation is owed
    if (op_entered.size() != 0 && cycle >= op_entered[0] + 4) begin
      busy_checks++;
      if (unit_busy !== 1'b1 && busy_low_at < 0)
        busy_low_at = cycle;
    end
    if (was_done || was_error) begin
      if (busy_low_at >= 0 && busy_low_at < cycle - 2)
        fail($sformatf("unit_busy low at cycle %0d while an operation was queued or running", busy_low_at));
      busy_low_at = -1;
      if (op_entered.size() != 0)
        op_entered.delete(0);
      if (was_done && was_error && op_entered.size() != 0)
        op_entered.delete(0);
      last_activity = cycle;
    end else if (busy_low_at >= 0 && cycle > busy_low_at + 3) begin
      fail($sformatf("unit_busy low at cycle %0d while an operation was queued or running", busy_low_at));
      busy_low_at = -1;
    end

    // busy during DMA streams
    if (write_streak >= 4) begin
      busy_checks++;
      if (unit_busy !== 1'b1)
        fail($sformatf("unit_busy low in a DMA write burst, %0d beats in", write_streak));
    end
    if (read_streak >= 4) begin
      busy_checks++;
      if (unit_busy !== 1'b1)
        fail($sformatf("unit_busy low in a DMA read burst, %0d requests in", read_streak));
    end
    write_streak = dma_wr_valid ? write_streak + 1 : 0;
    read_streak = dma_rd_valid ? read_streak + 1 : 0;
    if (dma_wr_valid || dma_rd_valid)
      last_activity = cycle;

    // read data
    if (dma_rd_data_valid === 1'b1) begin
      last_activity = cycle;
      if (rd_waiting.size() == 0)
        fail("dma_rd_data_valid with no read outstanding");
      else begin
        read_t r;
        r = rd_waiting[0];
        rd_waiting.delete(0);
        if (cycle - r.sent < 5)
          fail($sformatf("beat row %0d: read data %0d cycles after the request", r.beat_row, cycle - r.sent - 1));
        for (int b = 0; b < 4; b++)
          if (r.ok[b]) begin
            rows_compared++;
            if (dma_rd_data[64 * b +: 64] !== r.data[64 * b +: 64])
              fail($sformatf("row %0d: read %016h, expected %016h", 4 * r.beat_row + b,
                             dma_rd_data[64 * b +: 64], r.data[64 * b +: 64]));
          end
      end
    end

    // idle
    if (op_entered.size() == 0 && rd_waiting.size() == 0 && !op_valid && !dma_wr_valid && !dma_rd_valid &&
        cycle - last_activity >= 12) begin
      busy_checks++;
      if (unit_busy !== 1'b0 && !idle_reported) begin
        fail($sformatf("unit_busy high with nothing queued or running since cycle %0d", last_activity));
        idle_reported = 1'b1;
      end
    end else
      idle_reported = 1'b0;
  endtask

  always @(posedge clk)
    if (monitors_on)
      monitor_cycle();

  function automatic void monitor_reset();
    op_entered.delete();
    legal_in = 0;
    illegal_in = 0;
    done_seen = 0;
    errors_seen = 0;
    last_activity = cycle;
    busy_low_at = -1;
    idle_reported = 1'b0;
    write_streak = 0;
    read_streak = 0;
  endfunction

  // RESET
  task automatic apply_reset(int length);
    bit ready_all;
    int waited;

    @(posedge clk);
    rst_n <= 1'b0;
    monitors_on = 1'b0;
    op_queue.delete();
    kb_queue.delete();
    wr_queue.delete();
    rd_queue.delete();
    rd_waiting.delete();
    bist_start <= 1'b0;

    // quiet from the third edge of the reset on
    for (int n = 1; n <= length; n++) begin
      @(posedge clk);
      if (n >= 3 && {unit_busy, unit_done, unit_error, dma_rd_data_valid, bist_done, bist_fail, op_ready, kb_ready,
                     dma_wr_ready, dma_rd_ready} !== '0) begin
        fail($sformatf("in reset: busy %b done %b error %b read valid %b bist %b%b readies %b%b%b%b", unit_busy,
                       unit_done, unit_error, dma_rd_data_valid, bist_done, bist_fail, op_ready, kb_ready,
                       dma_wr_ready, dma_rd_ready));
        break;
      end
    end
    rst_n <= 1'b1;
    model.core_reset();

    // readies rise with no other input, the rest stays quiet
    ready_all = 1'b0;
    waited = 0;
    while (!ready_all && waited < RESET_READY) begin
      @(posedge clk);
      waited++;
      if (unit_busy !== 1'b0 || unit_done !== 1'b0 || unit_error !== 1'b0 || dma_rd_data_valid !== 1'b0 ||
          bist_done !== 1'b0 || bist_fail !== 1'b0)
        fail($sformatf("after reset: busy %b done %b error %b read valid %b bist %b%b", unit_busy, unit_done,
                       unit_error, dma_rd_data_valid, bist_done, bist_fail));
      ready_all = op_ready === 1'b1 && kb_ready === 1'b1 && dma_wr_ready === 1'b1 && dma_rd_ready === 1'b1;
    end
    if (!ready_all)
      fail($sformatf("readies %0d cycles after reset: op %b kb %b write %b read %b", waited, op_ready, kb_ready,
                     dma_wr_ready, dma_rd_ready));
    monitor_reset();
    monitors_on = 1'b1;
  endtask

  // STIMULUS
  task automatic load_rows(int first_beat, int beats);
    for (int j = 0; j < beats; j++) begin
      bit [255:0] beat;
      int         k;
      beat = rand_beat();
      k = (first_beat + j) % BEAT_ROWS;
      for (int b = 0; b < 4; b++) begin
        model.mem[0][4 * k + b] = beat[64 * b +: 64];
        model.mem_ok[0][4 * k + b] = 1'b1;
      end
      wr_queue.push_back({8'(k), beat});
    end
  endtask

  task automatic request_read(int beat_row);
    read_t r;
    r.beat_row = beat_row % BEAT_ROWS;
    for (int b = 0; b < 4; b++) begin
      r.data[64 * b +: 64] = model.mem[0][4 * r.beat_row + b];
      r.ok[b] = model.mem_ok[0][4 * r.beat_row + b];
    end
    r.sent = 0;
    rd_queue.push_back(r);
  endtask

  // Adds whole broadcast beats until the model's FIFO holds the words an operation needs
  task automatic supply_kernel(int words);
    while (model.fifo[0].size() < words) begin
      bit [255:0] beat;
      beat = rand_beat();
      for (int w = 0; w < 16; w++)
        model.fifo[0].push_back({1'b1, beat[16 * w +: 16]});
      kb_queue.push_back(beat);
    end
  endtask

  task automatic send_op(op_t op);
    if (vcl_model::op_legal(op)) begin
      supply_kernel(vcl_model::kernel_words(op));
      model.execute(0, op);
    end
    op_queue.push_back(op);
  endtask

  task automatic wait_drained();
    while (op_queue.size() != 0 || kb_queue.size() != 0 || wr_queue.size() != 0 || rd_queue.size() != 0)
      @(posedge clk);
    ticks(2);
    while (op_entered.size() != 0 || rd_waiting.size() != 0)
      @(posedge clk);
  endtask

  // Waits as the cluster does before touching the unit's memory: sends settled and busy low
  task automatic wait_idle();
    wait_drained();
    ticks(SETTLE + 1);
    while (unit_busy !== 1'b0)
      @(posedge clk);
    if (done_seen != legal_in || errors_seen != illegal_in)
      fail($sformatf("operations legal %0d illegal %0d, unit_done pulses %0d, unit_error pulses %0d", legal_in,
                     illegal_in, done_seen, errors_seen));
  endtask

  task automatic check_memory(string where);
    int compared;
    compared = rows_compared;
    wait_idle();
    for (int k = 0; k < BEAT_ROWS; k++)
      request_read(k);
    wait_drained();
    $display("%s: %0d rows compared at cycle %0d", where, rows_compared - compared, cycle);
  endtask

  task automatic check_rows(int first_row, int last_row);
    int compared;
    compared = rows_compared;
    wait_idle();
    for (int k = first_row / 4; k <= last_row / 4; k++)
      request_read(k);
    wait_drained();
    if (rows_compared == compared)
      fail($sformatf("rows %0d to %0d: nothing compared", first_row, last_row));
  endtask

  task automatic run_bist();
    int waited;

    @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    ticks(6);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("after a new start: bist_done %b bist_fail %b", bist_done, bist_fail));
    waited = 0;
    while (bist_done !== 1'b1 && waited < 4000) begin
      @(posedge clk);
      waited++;
      if (bist_fail === 1'b1 && bist_done !== 1'b1 && !stuck_macro_set)
        fail("bist_fail rose before bist_done on fault-free macros");
    end
    if (bist_done !== 1'b1)
      fail("bist_done did not rise within 4000 cycles");
    else if (bist_fail !== stuck_macro_set)
      fail($sformatf("bist_fail %b at bist_done, with %s", bist_fail,
                     stuck_macro_set ? $sformatf("the macro %s stuck", stuck_macro) : "no macro stuck"));
    model.bist_done();
    ticks(4);
    if (bist_done !== 1'b1 || bist_fail !== stuck_macro_set)
      fail($sformatf("BIST outputs moved after done: bist_done %b bist_fail %b", bist_done, bist_fail));
  endtask

  // OPERATION BUILDERS
  function automatic op_t dot(bit [2:0] kind, bit swap, int shift, int a_base, int a_lane, int a_step, int length,
                              int count, int o_base, int o_lane);
    op_t op;
    op = dot_op(kind, swap, shift, a_base, a_lane, a_step, length, count, o_base, o_lane);
    op.sp_row = 6'(rand32());
    return op;
  endfunction

  function automatic int row(int r);
    return ((r % UNIT_ROWS) + UNIT_ROWS) % UNIT_ROWS;
  endfunction

  // Rows written and read by a DOT or FFT, so that random operations can keep clear of hazards
  function automatic bit op_rows_clean(op_t op);
    bit written[int];
    bit read[int];
    if (op.kind == KIND_DOT8 || op.kind == KIND_DOT16) begin
      for (int l = 0; l < LANES; l++)
        for (int q = 0; q < int'(op.count) / 4; q++) begin
          int r;
          r = row(int'(op.o_base) + l * int'(op.o_lane) + q);
          if (written.exists(r) || r < WRITE_FLOOR)
            return 1'b0;
          written[r] = 1'b1;
        end
      for (int l = 0; l < LANES; l++)
        for (int o = 0; o < int'(op.count); o++)
          for (int i = 0; i < int'(op.length); i += 4)
            if (written.exists(row(int'(op.a_base) + l * int'(op.a_lane) + o * int'(op.a_step) + i / 4)))
              return 1'b0;
      return 1'b1;
    end
    if (op.kind == KIND_FFT) begin
      for (int l = 0; l < LANES; l++)
        for (int g = 0; g < int'(op.groups); g++)
          for (int i = 0; i < int'(op.count); i++) begin
            int a;
            int b;
            a = row(int'(op.a_base) + l * int'(op.a_lane) + g * int'(op.o_lane) + i * int'(op.a_step));
            b = row(a + int'(op.o_base));
            if (written.exists(a) || a < WRITE_FLOOR)
              return 1'b0;
            written[a] = 1'b1;
            if (written.exists(b) || b < WRITE_FLOOR)
              return 1'b0;
            written[b] = 1'b1;
          end
      return 1'b1;
    end
    return 1'b1;
  endfunction

  function automatic int pick(int choices[$]);
    return choices[rand_range(0, choices.size() - 1)];
  endfunction

  function automatic op_t random_dot();
    op_t op;
    for (int tries = 0; tries < 200; tries++) begin
      bit [2:0] kind;
      bit       swap;
      int       count;
      int       length;
      kind = percent(50) ? KIND_DOT8 : KIND_DOT16;
      swap = kind == KIND_DOT8 && percent(50);
      count = 4 * pick('{1, 1, 2, 4, 8, 9, 16});
      length = percent(40) ? pick('{1, 2, 3, 4, 5, 8}) : rand_range(1, 40);
      while (count * length * (swap ? 2 : 1) > 640 && length > 1)
        length = length / 2;
      op = dot(kind, swap, kind == KIND_DOT8 ? rand_range(0, 14) : rand_range(8, 24), rand_range(0, 1023),
               pick('{0, 1, 2, 3, 4, 5, 8, 16, rand_range(0, 1023)}), pick('{0, 1, 2, 4, 5, rand_range(0, 1023)}),
               length, count, rand_range(WRITE_FLOOR, 1023), pick('{1, 2, 4, 8, 12, 16, count / 4, rand_range(0, 1023)}));
      if (op_rows_clean(op))
        return op;
    end
    return dot(KIND_DOT16, 1'b0, 15, 0, 1, 4, 1, 4, 900, 1);
  endfunction

  function automatic op_t random_fft();
    op_t op;
    for (int tries = 0; tries < 200; tries++) begin
      op = fft_op(percent(50) ? 15 : 16, rand_range(0, 63), rand_range(WRITE_FLOOR, 1023),
                  pick('{1, 8, 16, 32, 64, rand_range(0, 1023)}), pick('{1, 2, 3, 5}), rand_range(1, 4),
                  pick('{4, 8, 100, rand_range(1, 1023)}), pick('{16, 40, 128, rand_range(0, 1023)}),
                  rand_range(1, 3));
      if (op_rows_clean(op))
        return op;
    end
    return fft_op(15, 0, 600, 16, 1, 2, 4, 8, 1);
  endfunction

  function automatic op_t illegal_op();
    op_t op;
    op = dot(KIND_DOT16, 1'b0, 15, 0, 1, 4, 2, 8, 700, 2);
    case (rand_range(0, 6))
      0: op.count = 0;
      1: op.count = 8'(4 * rand_range(1, 40) + rand_range(1, 3));
      2: op.length = 0;
      3: op.swap = 1'b1;
      4: op.kind = 3'(rand_range(4, 7));
      5: begin
        op = fft_op(15, 0, 600, 16, 1, 2, 4, 8, 1);
        op.groups = 0;
      end
      default: begin
        op = spload_op(0, 0, 1, 1, 4);
        if (percent(50))
          op.swap = 1'b1;
        else
          op.count = 0;
      end
    endcase
    return op;
  endfunction

  // Twiddles for an FFT, loaded from rows that are never written
  task automatic load_twiddles(op_t fft);
    send_op(spload_op(int'(fft.sp_row), rand_range(0, 200), pick('{1, 4, 13}), pick('{1, 2}), int'(fft.count)));
  endtask

  // TESTS
  task automatic test_ops();
    op_t op;
    int  illegal;
    longint start;

    burst_mode = 1'b1;
    gap_pct = 10;

    // BIST, twice so that done has something to clear
    run_bist();
    run_bist();

    // memory image, with busy watched through the burst
    load_rows(0, BEAT_ROWS);
    wait_idle();

    // illegal operations alone
    for (int n = 0; n < 7; n++) begin
      op = illegal_op();
      illegal = errors_seen;
      send_op(op);
      wait_idle();
      ticks(4);
      if (errors_seen != illegal + 1 || done_seen != legal_in)
        fail($sformatf("illegal operation %0d (kind %0d count %0d length %0d swap %0d groups %0d): %0d error pulses",
                       n, op.kind, op.count, op.length, op.swap, op.groups, errors_seen - illegal));
    end

    // one of each kind
    send_op(dot(KIND_DOT16, 1'b0, 15, 0, 1, 4, 4, 8, 512, 2));
    send_op(dot(KIND_DOT8, 1'b0, 7, 3, 5, 2, 13, 12, 600, 3));
    send_op(dot(KIND_DOT8, 1'b1, 9, 17, 4, 1, 11, 8, 700, 8));
    send_op(dot(KIND_DOT16, 1'b0, 20, 40, 64, 7, 37, 4, 800, 1));
    send_op(dot(KIND_DOT16, 1'b0, 0, 100, 1, 1, 2, 4, 820, 4));
    send_op(dot(KIND_DOT8, 1'b0, 0, 100, 1, 1, 8, 4, 840, 4));
    send_op(spload_op(8, 9, 13, 1, 4));
    send_op(fft_op(15, 8, 256, 16, 1, 4, 4, 8, 2));
    send_op(fft_op(16, 8, 384, 32, 4, 4, 2, 0, 1));
    check_memory("kinds");

    // counts that reach the top bits of the sequencer's counters
    send_op(dot(KIND_DOT16, 1'b0, 12, 0, 0, 1, 1, 252, 256, 64));
    send_op(spload_op(0, 0, 1, 1, 255));
    send_op(fft_op(15, 8, 512, 100, 1, 1, 1, 2, 40));
    check_memory("long counts");

    // illegal operations between legal ones
    send_op(dot(KIND_DOT16, 1'b0, 15, 0, 1, 4, 1, 32, 512, 8));
    send_op(illegal_op());
    send_op(dot(KIND_DOT8, 1'b1, 4, 512, 8, 1, 4, 8, 768, 2));
    send_op(illegal_op());
    send_op(illegal_op());
    send_op(spload_op(0, 768, 2, 1, 2));
    send_op(fft_op(15, 0, 900, 2, 1, 2, 16, 4, 1));
    check_memory("mixed");

    // busy sampled by hand in a long operation
    send_op(dot(KIND_DOT16, 1'b0, 22, 0, 1, 1, 200, 8, 600, 2));
    while (op_entered.size() == 0)
      @(posedge clk);
    start = cycle;
    ticks(6);
    if (unit_busy !== 1'b1)
      fail("unit_busy low 6 cycles after op_valid");
    ticks(700);
    if (unit_busy !== 1'b1 || op_entered.size() == 0)
      fail($sformatf("long operation: busy %b at cycle %0d, %0d cycles in", unit_busy, cycle, cycle - start));
    while (op_entered.size() != 0)
      @(posedge clk);
    ticks(10);
    if (unit_busy !== 1'b0)
      fail("unit_busy high 10 cycles after the last unit_done");
    check_memory("long");

    // chains where each operation reads the last rows of the one before
    send_op(dot(KIND_DOT16, 1'b0, 15, 0, 1, 4, 1, 32, 512, 8));
    send_op(dot(KIND_DOT16, 1'b0, 15, 519, 8, 0, 4, 4, 768, 4));
    send_op(dot(KIND_DOT8, 1'b1, 6, 768, 4, 0, 4, 4, 900, 1));
    send_op(spload_op(30, 900, 1, 0, 2));
    send_op(dot(KIND_DOT8, 1'b0, 5, 0, 1, 4, 1, 64, 256, 16));
    send_op(dot(KIND_DOT16, 1'b0, 12, 271, 16, 0, 4, 4, 960, 1));
    check_memory("chains");

    // reset in the middle of an operation, then a fresh start
    send_op(dot(KIND_DOT16, 1'b0, 22, 0, 1, 1, 200, 8, 600, 2));
    ticks(120);
    apply_reset(20);
    load_rows(0, 64);
    wait_idle();
    send_op(dot(KIND_DOT8, 1'b1, 3, 0, 1, 4, 3, 16, 400, 4));
    send_op(dot(KIND_DOT16, 1'b0, 15, 400, 4, 0, 4, 4, 500, 1));
    check_memory("after reset");
  endtask

  task automatic test_pressure();
    int ops;
    int lane_steps[5] = '{4, 8, 16, 20, 32};

    burst_mode = 1'b0;
    gap_pct = 0;
    load_rows(0, BEAT_ROWS);
    wait_idle();

    // every lane reads its own bank each cycle while all results fall in one bank
    foreach (lane_steps[n]) begin
      int rows;
      rows = lane_steps[n] < 16 ? lane_steps[n] : 16;
      send_op(dot(KIND_DOT16, 1'b0, 14, 0, 1, 4, 1, 4 * rows, 512 + 64 * n, lane_steps[n]));
      for (int k = 0; k < 24; k++)
        request_read(rand_range(0, 63));
      send_op(dot(KIND_DOT16, 1'b0, 15, 512 + 64 * n + rows - 1, lane_steps[n], 0, 4, 4, 256 + 8 * n, 1));
    end
    check_memory("one result bank");

    // results collide in one bank while operands come from the others
    for (int n = 0; n < 6; n++) begin
      int bank;
      bank = n % 4;
      send_op(dot(KIND_DOT16, 1'b0, 15, 4 * rand_range(0, 50) + (bank + 1) % 4, 4 * rand_range(0, 3),
                  4 * rand_range(1, 2), 4, 4, 768 + 4 * rand_range(0, 40) + bank, 4 * rand_range(1, 8)));
      send_op(dot(KIND_DOT8, 1'b1, 6, 4 * rand_range(0, 50) + (bank + 2) % 4, 4, 4, 2, 4,
                  640 + 4 * rand_range(0, 20) + bank, 8));
      for (int k = 0; k < 8; k++)
        request_read(rand_range(0, 63));
    end
    check_memory("crossed banks");

    // random operations, some queued behind each other, with reads alongside
    gap_pct = 15;
    ops = 0;
    while (ops < 250) begin
      int choice;
      choice = rand_range(0, 99);
      if (choice < 75)
        send_op(random_dot());
      else if (choice < 88) begin
        op_t op;
        op = random_fft();
        load_twiddles(op);
        send_op(op);
      end else if (choice < 94)
        send_op(spload_op(rand_range(0, 63), rand_range(0, 1023), rand_range(0, 1023), rand_range(0, 1023),
                          rand_range(1, 20)));
      else
        send_op(illegal_op());
      if (percent(30))
        for (int k = rand_range(1, 6); k > 0; k--)
          request_read(rand_range(0, 63));
      if (percent(20)) begin
        wait_drained();
        gap_pct = pick('{0, 0, 15, 40});
      end
      ops++;
      if (ops % 50 == 0)
        check_memory($sformatf("random %0d", ops));
    end
  endtask

  // FULL LOAD
  // The cluster's pointwise layer on one unit: each lane holds one window of 64 channels
  // and each output takes the next kernel pair, so all lanes run INT8 with swap.
  task automatic full_load_pass(input int count, output longint cycles, output longint macs, output longint reads,
                                output realtime start_ns, output realtime end_ns);
    op_t    op;
    longint macs_before;
    longint reads_before;
    longint start;
    int     done_before;

    op = dot_op(KIND_DOT8, 1'b1, 9, 0, 105, 2, 32, count, 700, 12);
    macs_before = model.macs_int8;
    reads_before = model.bank_reads;
    done_before = done_seen;
    @(posedge clk);
    start = cycle;
    start_ns = $realtime;
    send_op(op);
    while (done_seen == done_before)
      @(posedge clk);
    cycles = cycle - start;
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

    burst_mode = 1'b1;
    gap_pct = 0;
    load_rows(0, 160);
    wait_idle();

    full_load_pass(16, cycles_short, macs_short, reads_short, from_short, to_short);
    check_rows(700, 747);
    full_load_pass(48, cycles_long, macs_long, reads_long, from_long, to_long);
    check_rows(700, 747);

    if (cycles_long <= cycles_short)
      fail("the longer full-load pass did not take longer, so no rate can be measured");
    else begin
      real rate;
      real read_pct;
      rate = real'(macs_long - macs_short) / real'(cycles_long - cycles_short);
      read_pct = 100.0 * real'(reads_long - reads_short) / real'(4 * (cycles_long - cycles_short));
      $display("steady state: %0d INT8 MACs and %0d bank reads in %0d cycles", macs_long - macs_short,
               reads_long - reads_short, cycles_long - cycles_short);
      if (rate < 0.99 * real'(2 * LANES))
        fail($sformatf("full load gives %0.2f INT8 MACs a cycle, not %0d", rate, 2 * LANES));
      $display("FIGURE int8_macs_per_cycle %0.2f", rate);
      $display("FIGURE bank_read_pct %0.1f", read_pct);
    end
    $display("FIGURE full_load_from_ns %0.0f", from_long);
    $display("FIGURE full_load_to_ns %0.0f", to_long);
  endtask

  // WAKE EVENTS
  // Each event reaches a unit that has been drained for a while, alone, so the unit's
  // clock has to come back for it. The delays put it on every cycle around the drain.
  task automatic wait_quiet(int cycles);
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk);
      if (unit_busy !== 1'b0 || unit_done !== 1'b0 || unit_error !== 1'b0 || dma_rd_data_valid !== 1'b0)
        fail($sformatf("idle unit: busy %b done %b error %b read valid %b", unit_busy, unit_done, unit_error,
                       dma_rd_data_valid));
    end
  endtask

  // Waits for the next unit_done, or unit_error if error is set
  task automatic expect_pulse(string what, bit error, int limit);
    int seen;
    int waited;
    seen = error ? errors_seen : done_seen;
    waited = 0;
    while ((error ? errors_seen : done_seen) == seen && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if ((error ? errors_seen : done_seen) == seen)
      fail($sformatf("%s: no pulse within %0d cycles", what, limit));
  endtask

  task automatic after_drain(int cycles);
    wait_drained();
    while (unit_busy !== 1'b0)
      @(posedge clk);
    ticks(cycles);
  endtask

  task automatic test_wake();
    int  delays[12] = '{0, 1, 2, 3, 4, 5, 6, 7, 9, 12, 20, 60};
    op_t op;

    burst_mode = 1'b0;
    gap_pct = 0;
    load_rows(0, 64);
    wait_idle();

    foreach (delays[n]) begin
      int beat_row;
      beat_row = 136 + 8 * n;

      // kernel beats alone leave busy low
      after_drain(delays[n]);
      supply_kernel(32);
      while (kb_queue.size() != 0)
        @(posedge clk);
      wait_quiet(delays[n] + SETTLE + 1);

      // the operation that takes them
      op = dot(KIND_DOT16, 1'b0, 14, rand_range(0, 200), pick('{1, 4, 5}), 1, 8, 4, 4 * beat_row + 4, 1);
      send_op(op);
      expect_pulse("operation on kernel beats sent alone", 1'b0, 400);

      // one DMA beat in, then read back, each alone
      after_drain(delays[n]);
      load_rows(beat_row, 1);
      after_drain(delays[n]);
      request_read(beat_row);
      request_read(beat_row + 1);

      // an illegal operation alone
      after_drain(delays[n]);
      send_op(illegal_op());
      expect_pulse("illegal operation sent alone", 1'b1, 40);
    end
    check_rows(512, 1023);

    // every queue filled as far as the readys promise, while an operation holds the banks
    promise_mode = 1'b1;
    after_drain(20);
    supply_kernel(160);
    while (kb_queue.size() != 0 && kb_ready === 1'b1)
      @(posedge clk);
    wait_quiet(20);
    send_op(dot(KIND_DOT16, 1'b0, 15, 3, 1, 4, 40, 4, 640, 1));
    for (int n = 0; n < 9; n++)
      send_op(dot(KIND_DOT8, n % 2 == 1, 8, 4 * n, 2, 1, 3, 8, 660 + 8 * n, 2));
    for (int k = 0; k < 12; k++)
      request_read(rand_range(0, 63));
    load_rows(200, 12);
    check_rows(640, 800);
    check_memory("queues at their promise");
    promise_mode = 1'b0;

    // kernel words left in an idle unit are gone after a reset
    supply_kernel(48);
    while (kb_queue.size() != 0)
      @(posedge clk);
    wait_quiet(40);
    apply_reset(16);
    load_rows(0, 64);
    after_drain(30);
    send_op(dot(KIND_DOT16, 1'b0, 13, 10, 3, 1, 16, 4, 600, 1));
    check_rows(600, 603);

    // BIST started alone on a drained unit
    after_drain(30);
    run_bist();
    after_drain(30);
    load_rows(0, 64);
    after_drain(30);
    send_op(dot(KIND_DOT8, 1'b1, 7, 20, 2, 1, 8, 4, 620, 1));
    check_rows(620, 623);
  endtask

  // WRITE-BACK UNDER BANK PRESSURE
  // Operand reads of all lanes meet in one bank, every lane's results go to one bank, and
  // DMA stores stream alongside, so that results wait in the lanes. The next operation
  // reads the last row of every lane as soon as it starts.
  task automatic test_writeback();
    burst_mode = 1'b0;
    gap_pct = 0;
    load_rows(0, BEAT_ROWS);
    wait_idle();

    for (int n = 0; n < 24; n++) begin
      int read_bank;
      int result_bank;
      int o_lane;
      int rows;
      int o_base;
      op_t op;

      read_bank = n % 4;
      result_bank = (n / 4) % 4;
      o_lane = pick('{4, 8, 12, 2, 6, 1});
      rows = pick('{2, 3, 4});
      o_base = 512 + 16 * (n % 8) + result_bank;
      op = dot(n % 3 == 2 ? KIND_DOT8 : KIND_DOT16, n % 6 == 5, 14, 4 * rand_range(0, 30) + read_bank,
               pick('{0, 4, 8}), pick('{0, 4}), pick('{1, 2, 3, 4}), 4 * rows, o_base, o_lane);
      if (!op_rows_clean(op))
        op.o_lane = 10'(rows);
      send_op(op);
      for (int k = 0; k < 32; k++)
        request_read(rand_range(0, 63));

      // every lane's last row is the first source row of the next operation
      send_op(dot(KIND_DOT16, 1'b0, 15, o_base + rows - 1, int'(op.o_lane), 0, 4, 4, 256 + 4 * n, 1));
      if (n % 6 == 5)
        check_memory($sformatf("write-back %0d", n));
    end
    check_memory("write-back");
  endtask

  // MEMORY BIST WITH A STUCK MACRO
  task automatic test_bist();
    if (!stuck_macro_set)
      fail("test=bist needs +stuck_macro=NAME");
    run_bist();
    run_bist();
  endtask

  // MAIN
  initial begin
    period_ns = 0.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ops";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.938;
    stuck_macro_set = $value$plusargs("stuck_macro=%s", stuck_macro);

    // Set every variable here: gate-level runs start unset bench variables at random
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    void'(rand32());
    model = new(LANES);
    cycle = 0;
    error_total = 0;
    monitors_on = 1'b0;
    burst_mode = 1'b0;
    promise_mode = 1'b0;
    gap_pct = 0;
    rows_compared = 0;
    busy_checks = 0;
    watchdog_cycles = 400000;
    for (int ch = 0; ch < 4; ch++)
      sender_reset(ch);
    monitor_reset();

    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    bist_start = 1'b0;
    op_valid = 1'b0;
    op_data = '0;
    kb_valid = 1'b0;
    kb_data = '0;
    dma_wr_valid = 1'b0;
    dma_wr_addr = '0;
    dma_wr_data = '0;
    dma_rd_valid = 1'b0;
    dma_rd_addr = '0;

    ticks(2);
    apply_reset(18);

    if (test_name == "full_load")
      test_full_load();
    else if (test_name == "ops")
      test_ops();
    else if (test_name == "pressure")
      test_pressure();
    else if (test_name == "wake")
      test_wake();
    else if (test_name == "writeback")
      test_writeback();
    else if (test_name == "bist")
      test_bist();
    else
      fail($sformatf("unknown test %s", test_name));

    finish_bench();
  end

  task automatic finish_bench();
    if (rows_compared == 0 && test_name != "bist")
      fail("no row was compared with the model");
    $display("cycles %0d, operations %0d legal %0d illegal, rows compared %0d, busy checks %0d", cycle, legal_in,
             illegal_in, rows_compared, busy_checks);
    if (error_total != 0) begin
      $display("BENCH FAIL: %0d errors", error_total);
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
