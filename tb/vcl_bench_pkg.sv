package vcl_bench_pkg;

  import vcl_model_pkg::*;

  typedef struct {
    int unit;
    int beat_row;
  } origin_t;

  typedef enum int {
    APB_OK,       // completes without pslverr
    APB_VALUE,    // and reads the expected value
    APB_ERROR     // completes with pslverr and read data 0
  } apb_check_t;

  // Scoreboard state and checks used by every bench process. Kept in a class so that each check
  // is compiled once instead of at every call.
  class bench_env;

    vcl_model   model;
    longint     cycle;
    int         error_total;

    // AXI memory behind the slave
    bit [255:0] slave_mem[longint];
    origin_t    store_origin[longint];
    int         beats_compared;

    // DMA jobs as seen on AXI
    job_t       job_now;
    bit         job_open;
    int         job_beats_sent;
    longint     jobs_checked;
    longint     first_aw_cycle_of_job;

    // Pseudo-random numbers, the same in every simulator
    bit [63:0]  rng_state;

    function new(int seed, int lanes);
      model = new(lanes);
      cycle = 0;
      error_total = 0;
      beats_compared = 0;
      job_open = 1'b0;
      job_beats_sent = 0;
      jobs_checked = 0;
      first_aw_cycle_of_job = 0;
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
      void'(rand32());
    endfunction

    function void fail(string text);
      error_total++;
      if (error_total <= 40)
        $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
    endfunction

    function bit [31:0] rand32();
      rng_state ^= rng_state >> 12;
      rng_state ^= rng_state << 25;
      rng_state ^= rng_state >> 27;
      return 32'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int rand_range(int low, int high);
      return low + int'(rand32() % 32'(high - low + 1));
    endfunction

    function bit percent(int p);
      return int'(rand32() % 100) < p;
    endfunction

    // MEMORY

    function bit [255:0] slave_read(longint address);
      if (slave_mem.exists(address))
        return slave_mem[address];
      return axi_default(address);
    endfunction

    function void preload(longint address, bit [255:0] beat);
      slave_mem[address] = beat;
      model.image[address] = beat;
      model.image_ok[address] = 1'b1;
    endfunction

    function void note_store(int unit, int beat_row, int beats, longint address);
      for (int j = 0; j < beats; j++) begin
        origin_t o;
        o.unit = unit;
        o.beat_row = (beat_row + j) % BEAT_ROWS;
        store_origin[address + j] = o;
      end
    endfunction

    // Compares the AXI memory with the model image, naming unit rows for stored beats
    function void compare_memory(string where);
      int bad;
      bad = 0;
      foreach (model.image[a]) begin
        bit [255:0] got;
        bit [255:0] expected;
        if (!model.axi_defined(a))
          continue;
        got = slave_read(a);
        expected = model.image[a];
        beats_compared++;
        if (got != expected) begin
          bad++;
          if (bad <= 6)
            for (int b = 0; b < 4; b++)
              if (got[64 * b +: 64] != expected[64 * b +: 64]) begin
                if (store_origin.exists(a))
                  fail($sformatf("%s: unit %0d row %0d: got %016h, expected %016h", where, store_origin[a].unit,
                                 4 * store_origin[a].beat_row + b, got[64 * b +: 64], expected[64 * b +: 64]));
                else
                  fail($sformatf("%s: AXI beat 0x%0h row %0d: got %016h, expected %016h", where, a, b,
                                 got[64 * b +: 64], expected[64 * b +: 64]));
              end
        end
      end
      foreach (slave_mem[a])
        if (!model.image.exists(a) && slave_mem[a] != axi_default(a)) begin
          bad++;
          fail($sformatf("%s: AXI beat 0x%0h written with no store", where, a));
        end
      if (bad > 6)
        fail($sformatf("%s: %0d beats differ in all", where, bad));
    endfunction

    // AXI BURSTS AGAINST DMA JOBS

    function void job_burst(bit write, bit [39:0] address, bit [7:0] len, bit [3:0] id, bit previous_open);
      longint beat;
      beat = longint'(address[39:5]);
      if (address[4:0] != 0)
        fail($sformatf("AXI %s address 0x%0h not 32-byte aligned", write ? "write" : "read", address));
      if (len > 15)
        fail($sformatf("AXI burst of %0d beats", int'(len) + 1));
      if (int'(address[11:5]) + int'(len) + 1 > 128)
        fail($sformatf("AXI burst at 0x%0h of %0d beats crosses 4 KB", address, int'(len) + 1));
      if (!job_open || job_beats_sent >= job_now.beats) begin
        if (job_open && previous_open)
          fail("a DMA job started before the previous one completed");
        if (model.jobs.size() == 0) begin
          fail($sformatf("AXI %s burst at 0x%0h with no DMA job queued", write ? "write" : "read", address));
          job_open = 1'b0;
          return;
        end
        job_now = model.jobs.pop_front();
        job_open = 1'b1;
        job_beats_sent = 0;
        jobs_checked++;
        if (write)
          first_aw_cycle_of_job = cycle;
      end
      if (job_now.write != write)
        fail($sformatf("AXI %s burst during a %s job", write ? "write" : "read", job_now.write ? "store" : "load"));
      if (id != {job_now.number, job_now.target})
        fail($sformatf("AXI ID 0x%0h, expected 0x%0h", id, {job_now.number, job_now.target}));
      if (beat != ((job_now.address + job_beats_sent) & 64'h7_FFFF_FFFF))
        fail($sformatf("AXI burst at beat 0x%0h, expected 0x%0h", beat, job_now.address + job_beats_sent));
      job_beats_sent += int'(len) + 1;
      if (job_beats_sent > job_now.beats)
        fail($sformatf("job of %0d beats got %0d", job_now.beats, job_beats_sent));
    endfunction

    // CHECKS AT A COMPLETED SYNC

    function void after_sync(int done_pulses, int error_pulses, bit compare);
      if (done_pulses != model.syncs_total)
        fail($sformatf("%0d evt_done pulses for %0d SYNC commands", done_pulses, model.syncs_total));
      if (error_pulses != model.errors_total)
        fail($sformatf("%0d evt_error pulses for %0d errors", error_pulses, model.errors_total));
      if (model.stimulus_faults != 0)
        fail("the stimulus broke a rule of the interface");
      if (job_open && job_beats_sent != job_now.beats)
        fail("a DMA job sent fewer beats than its command");
      if (model.jobs.size() != 0)
        fail($sformatf("%0d DMA jobs never reached AXI", model.jobs.size()));
      if (compare)
        compare_memory($sformatf("after SYNC %0d", model.syncs_total));
    endfunction

    function void apb_result(apb_check_t kind, bit write, bit [11:0] address, bit [31:0] data, bit slverr,
                             bit completed, bit [31:0] expected, bit [31:0] mask);
      string what;
      what = $sformatf("APB %s of 0x%03h", write ? "write" : "read", address);
      if (!completed)
        fail($sformatf("%s did not complete", what));
      else if (kind == APB_ERROR) begin
        if (!slverr || data != 0)
          fail($sformatf("%s: pslverr %0b data 0x%0h, expected an error with data 0", what, slverr, data));
      end else if (slverr)
        fail($sformatf("%s gave pslverr", what));
      else if (kind == APB_VALUE && (data & mask) != (expected & mask))
        fail($sformatf("%s: 0x%08h, expected 0x%08h under mask 0x%08h", what, data, expected, mask));
    endfunction

    // Core-side register read against the model when the cluster is quiet
    function void check_register(bit [11:0] address, bit [31:0] data);
      bit [31:0] expected;
      case (address)
        REG_STATUS:     expected = 32'h0000_0080;
        REG_IRQ_ENABLE: expected = {29'd0, model.irq_enable};
        REG_DONE_TAG:   expected = {16'(model.sync_count), model.done_tag};
        REG_IRQ_STATUS: begin
          if (!model.irq_status_matches(data))
            fail($sformatf("IRQ_STATUS read 0x%08h, model 0x%08h", data, model.irq_status()));
          return;
        end
        REG_ERROR: begin
          if (!model.error_read_matches(data))
            fail($sformatf("ERROR read 0x%08h, model count %0d codes %05b units %04b", data, model.error_count,
                           model.error_codes, model.error_units));
          return;
        end
        default: begin
          fail($sformatf("no model value for register 0x%03h", address));
          return;
        end
      endcase
      if (data != expected)
        fail($sformatf("register 0x%03h read 0x%08h, model 0x%08h", address, data, expected));
    endfunction

  endclass

endpackage
