package vcl_model_pkg;

  // SIZES
  localparam int UNITS        = 4;
  localparam int LANES        = 4;       // lanes per unit in the interface
  localparam int MAX_LANES    = 8;
  localparam int UNIT_ROWS    = 1024;
  localparam int BEAT_ROWS    = 256;
  localparam int KBUF_ROWS    = 256;
  localparam int SCRATCH_ROWS = 64;

  // OPCODES AND KINDS
  localparam bit [3:0] OPC_UNIT_OP   = 4'd1;
  localparam bit [3:0] OPC_DMA_LOAD  = 4'd2;
  localparam bit [3:0] OPC_DMA_STORE = 4'd3;
  localparam bit [3:0] OPC_KB_LOAD   = 4'd4;
  localparam bit [3:0] OPC_KB_BCAST  = 4'd5;
  localparam bit [3:0] OPC_SYNC      = 4'd6;

  localparam bit [2:0] KIND_DOT8   = 3'd0;
  localparam bit [2:0] KIND_DOT16  = 3'd1;
  localparam bit [2:0] KIND_FFT    = 3'd2;
  localparam bit [2:0] KIND_SPLOAD = 3'd3;

  // ERROR CODES
  localparam int ERR_COMMAND   = 1;
  localparam int ERR_READ      = 2;
  localparam int ERR_WRITE     = 3;
  localparam int ERR_OPERATION = 4;

  // AXI RESPONSES
  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_DECERR = 2'b11;

  // APB REGISTERS
  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_SCRATCH     = 12'h004;
  localparam bit [11:0] REG_CORE_STATE  = 12'h008;
  localparam bit [11:0] REG_STATUS      = 12'h100;
  localparam bit [11:0] REG_IRQ_STATUS  = 12'h104;
  localparam bit [11:0] REG_IRQ_ENABLE  = 12'h108;
  localparam bit [11:0] REG_ERROR       = 12'h10C;
  localparam bit [11:0] REG_DONE_TAG    = 12'h110;
  localparam bit [11:0] REG_BIST_CTRL   = 12'h114;
  localparam bit [11:0] REG_BIST_STATUS = 12'h118;

  localparam bit [31:0] ID_VALUE = 32'h5643_4C02;

  typedef struct packed {
    bit [7:0] groups;
    bit [9:0] o_lane;
    bit [9:0] o_base;
    bit [7:0] count;
    bit [9:0] length;
    bit [9:0] a_step;
    bit [9:0] a_lane;
    bit [9:0] a_base;
    bit [5:0] sp_row;
    bit [5:0] shift;
    bit       swap;
    bit [2:0] kind;
  } op_t;

  typedef struct {
    bit      write;       // DMA_STORE
    bit      kernel;      // KB_LOAD
    bit [1:0] target;     // unit or kernel buffer
    bit [1:0] number;     // job number modulo 4
    longint  address;     // first beat, AXI address bits 39:5
    int      beats;
  } job_t;

  // One state of ERROR and IRQ_STATUS.error
  typedef struct {
    int       count;
    bit [4:0] codes;      // codes recorded since the last clear
    int       first;      // first code, valid when only one code was recorded
    bit [3:0] units;      // units whose illegal operations were recorded since the last clear
    bit       irq;
  } error_record_t;

  typedef struct {
    int code;
    int unit;
  } error_event_t;

  // ARITHMETIC

  function automatic longint rnd(longint x, int s);
    if (s == 0)
      return x;
    return (x + (64'sd1 <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat8(longint x);
    if (x > 127)
      return 127;
    if (x < -128)
      return -128;
    return x;
  endfunction

  function automatic longint sat16(longint x);
    if (x > 32767)
      return 32767;
    if (x < -32768)
      return -32768;
    return x;
  endfunction

  function automatic longint s8(bit [7:0] x);
    return longint'($signed(x));
  endfunction

  function automatic longint s16(bit [15:0] x);
    return longint'($signed(x));
  endfunction

  // Kernel words of one output: b0, c0, b1, c1, ... with swap, else b0, b1, ...
  function automatic bit [15:0] dot8_word(bit [15:0] a[$], bit [15:0] kernel[$], bit swap, int shift);
    longint hi;
    longint lo;
    int     step;
    hi = 0;
    lo = 0;
    step = swap ? 2 : 1;
    foreach (a[i]) begin
      bit [15:0] b;
      b = kernel[step * i];
      hi += s8(a[i][15:8]) * s8(b[15:8]);
      lo += s8(a[i][7:0]) * s8(b[7:0]);
      if (swap) begin
        bit [15:0] c;
        c = kernel[step * i + 1];
        hi += s8(a[i][7:0]) * s8(c[15:8]);
        lo += s8(a[i][15:8]) * s8(c[7:0]);
      end
    end
    return {8'(sat8(rnd(hi, shift))), 8'(sat8(rnd(lo, shift)))};
  endfunction

  function automatic bit [15:0] dot16_word(bit [15:0] a[$], bit [15:0] kernel[$], int shift);
    longint acc;
    acc = 0;
    foreach (a[i])
      acc += s16(a[i]) * s16(kernel[i]);
    return 16'(sat16(rnd(acc, shift)));
  endfunction

  // One channel of a butterfly: {ar, ai} and {br, bi} in, {Xr, Xi, Yr, Yi} out
  function automatic bit [63:0] butterfly(bit [31:0] a, bit [31:0] b, bit [15:0] wr, bit [15:0] wi, int shift);
    longint ar, ai, br, bi, cr, ci;
    longint xr, xi, yr, yi;
    ar = s16(a[15:0]);
    ai = s16(a[31:16]);
    br = s16(b[15:0]);
    bi = s16(b[31:16]);
    cr = s16(wr) * br - s16(wi) * bi;
    ci = s16(wr) * bi + s16(wi) * br;
    xr = sat16(rnd(ar * 32768 + cr, shift));
    xi = sat16(rnd(ai * 32768 + ci, shift));
    yr = sat16(rnd(ar * 32768 - cr, shift));
    yi = sat16(rnd(ai * 32768 - ci, shift));
    return {16'(yi), 16'(yr), 16'(xi), 16'(xr)};
  endfunction

  // Both channels of a row pair: returns {row Y, row X}
  function automatic bit [127:0] butterfly_rows(bit [63:0] row_a, bit [63:0] row_b, bit [63:0] twiddle, int shift);
    bit [63:0] channel0;
    bit [63:0] channel1;
    channel0 = butterfly(row_a[31:0], row_b[31:0], twiddle[15:0], twiddle[31:16], shift);
    channel1 = butterfly(row_a[63:32], row_b[63:32], twiddle[15:0], twiddle[31:16], shift);
    return {channel1[63:32], channel0[63:32], channel1[31:0], channel0[31:0]};
  endfunction

  // COMMAND WORDS

  function automatic bit [63:0] unit_op_word0(bit [3:0] mask, op_t op);
    bit [91:0] bits;
    bits = op;
    return {OPC_UNIT_OP, mask, bits[55:0]};
  endfunction

  function automatic bit [63:0] unit_op_word1(op_t op);
    bit [91:0] bits;
    bits = op;
    return {28'd0, bits[91:56]};
  endfunction

  function automatic bit [63:0] dma_word(bit [3:0] opcode, int target, int beat_row, int beats, longint address);
    return {opcode, 2'(target), 8'(beat_row), 8'(beats - 1), 7'd0, 35'(address)};
  endfunction

  function automatic bit [63:0] kb_load_word(int buffer, int first, int rows, longint address);
    return {OPC_KB_LOAD, 1'(buffer), 1'b0, 8'(first), 8'(rows - 1), 7'd0, 35'(address)};
  endfunction

  function automatic bit [63:0] kb_bcast_word(int buffer, bit [3:0] mask, int first, int rows, int repeats);
    return {OPC_KB_BCAST, 1'(buffer), 3'd0, mask, 8'(first), 8'(rows - 1), 8'(repeats - 1), 28'd0};
  endfunction

  function automatic bit [63:0] sync_word(bit [15:0] tag);
    return {OPC_SYNC, 44'd0, tag};
  endfunction

  // OPERATIONS

  function automatic op_t dot_op(bit [2:0] kind, bit swap, int shift, int a_base, int a_lane, int a_step,
                                 int length, int count, int o_base, int o_lane);
    op_t op;
    op = '0;
    op.kind = kind;
    op.swap = swap;
    op.shift = 6'(shift);
    op.a_base = 10'(a_base);
    op.a_lane = 10'(a_lane);
    op.a_step = 10'(a_step);
    op.length = 10'(length);
    op.count = 8'(count);
    op.o_base = 10'(o_base);
    op.o_lane = 10'(o_lane);
    return op;
  endfunction

  function automatic op_t fft_op(int shift, int sp_row, int a_base, int a_lane, int a_step, int count,
                                 int o_base, int o_lane, int groups);
    op_t op;
    op = '0;
    op.kind = KIND_FFT;
    op.shift = 6'(shift);
    op.sp_row = 6'(sp_row);
    op.a_base = 10'(a_base);
    op.a_lane = 10'(a_lane);
    op.a_step = 10'(a_step);
    op.count = 8'(count);
    op.o_base = 10'(o_base);
    op.o_lane = 10'(o_lane);
    op.groups = 8'(groups);
    return op;
  endfunction

  function automatic op_t spload_op(int sp_row, int a_base, int a_lane, int a_step, int count);
    op_t op;
    op = '0;
    op.kind = KIND_SPLOAD;
    op.sp_row = 6'(sp_row);
    op.a_base = 10'(a_base);
    op.a_lane = 10'(a_lane);
    op.a_step = 10'(a_step);
    op.count = 8'(count);
    return op;
  endfunction

  // Contents of AXI memory that nothing has written, a fixed function of the address
  function automatic bit [255:0] axi_default(longint address);
    bit [255:0] beat;
    bit [63:0]  x;
    x = 64'(address) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    for (int i = 0; i < 4; i++) begin
      x ^= x >> 29;
      x *= 64'hBF58_476D_1CE4_E5B9;
      x ^= x >> 32;
      beat[64 * i +: 64] = x;
    end
    return beat;
  endfunction

  // MODEL
  class vcl_model;

    bit [63:0]  mem       [UNITS][UNIT_ROWS];
    bit         mem_ok    [UNITS][UNIT_ROWS];
    bit [255:0] kbuf      [2][KBUF_ROWS];
    bit         kbuf_ok   [2][KBUF_ROWS];
    int         lanes;
    bit [63:0]  scratch   [UNITS][MAX_LANES][SCRATCH_ROWS];
    bit         scratch_ok[UNITS][MAX_LANES][SCRATCH_ROWS];
    bit [16:0]  fifo      [UNITS][$];       // bit 16 marks a defined word
    op_t        pending   [UNITS][$];

    bit [255:0] image     [longint];
    bit         image_ok  [longint];
    bit [1:0]   read_resp [longint];
    bit [1:0]   write_resp[longint];

    job_t       jobs[$];                    // for the AXI checker, in command order
    job_t       open_stores[$];             // stores since the last completed SYNC
    int         job_number;

    bit [63:0]  first_word;
    bit         have_first_word;

    int         error_count;
    bit [4:0]   error_codes;                // codes recorded since the last clear
    int         first_error;                // first code, valid when only one code was recorded
    bit [3:0]   error_units;                // units of the code-4 errors recorded since the last clear
    error_record_t error_options[$];        // other records that a clear of unknown order may have left
    error_event_t  recent_errors[$];        // the last errors, for a clear of unknown order
    bit         irq_done;
    bit         irq_error;
    bit         irq_bist;
    bit [2:0]   irq_enable;
    bit [15:0]  done_tag;
    int         sync_count;
    int         errors_total;               // every error since reset, for the event counter
    int         syncs_total;
    int         stimulus_faults;

    // Operation statistics for throughput figures
    longint     macs_int8;
    longint     bank_reads;

    function new(int lanes_per_unit = LANES);
      lanes = lanes_per_unit;
      stimulus_faults = 0;
      macs_int8 = 0;
      bank_reads = 0;
      for (int u = 0; u < UNITS; u++)
        for (int r = 0; r < UNIT_ROWS; r++)
          mem_ok[u][r] = 1'b0;
      core_reset();
      image.delete();
      image_ok.delete();
    endfunction

    function void stimulus_fault(string text);
      stimulus_faults++;
      $error("model: stimulus fault: %s", text);
    endfunction

    // RESET AND BIST

    function void forget_memories();
      for (int u = 0; u < UNITS; u++) begin
        for (int r = 0; r < UNIT_ROWS; r++)
          mem_ok[u][r] = 1'b0;
        for (int l = 0; l < lanes; l++)
          for (int r = 0; r < SCRATCH_ROWS; r++)
            scratch_ok[u][l][r] = 1'b0;
        fifo[u].delete();
      end
      for (int x = 0; x < 2; x++)
        for (int r = 0; r < KBUF_ROWS; r++)
          kbuf_ok[x][r] = 1'b0;
    endfunction

    // Stores that may have been cut short leave their AXI range undefined.
    function void core_reset();
      forget_memories();
      for (int u = 0; u < UNITS; u++)
        pending[u].delete();
      foreach (open_stores[i])
        for (int b = 0; b < open_stores[i].beats; b++)
          image_ok[open_stores[i].address + b] = 1'b0;
      open_stores.delete();
      jobs.delete();
      job_number = 0;
      have_first_word = 1'b0;
      error_count = 0;
      error_codes = '0;
      first_error = 0;
      error_units = '0;
      error_options.delete();
      recent_errors.delete();
      irq_done = 1'b0;
      irq_error = 1'b0;
      irq_bist = 1'b0;
      irq_enable = '0;
      done_tag = '0;
      sync_count = 0;
      errors_total = 0;
      syncs_total = 0;
    endfunction

    function void bist_done();
      forget_memories();
      irq_bist = 1'b1;
    endfunction

    // AXI MEMORY IMAGE

    function bit [255:0] axi_read(longint address);
      if (image.exists(address))
        return image[address];
      return axi_default(address);
    endfunction

    function bit axi_defined(longint address);
      if (image_ok.exists(address))
        return image_ok[address];
      return 1'b1;
    endfunction

    function bit [1:0] read_response(longint address);
      if (read_resp.exists(address))
        return read_resp[address];
      return RESP_OKAY;
    endfunction

    function bit [1:0] write_response(longint address);
      if (write_resp.exists(address))
        return write_resp[address];
      return RESP_OKAY;
    endfunction

    // Beat returned by the bench's AXI slave: inverted data with an error response
    function bit [255:0] axi_read_returned(longint address);
      if (read_response(address) != RESP_OKAY)
        return ~axi_read(address);
      return axi_read(address);
    endfunction

    // ERRORS AND REGISTERS

    function error_record_t error_record();
      error_record_t record;
      record.count = error_count;
      record.codes = error_codes;
      record.first = first_error;
      record.units = error_units;
      record.irq = irq_error;
      return record;
    endfunction

    function void set_error_record(error_record_t record);
      error_count = record.count;
      error_codes = record.codes;
      first_error = record.first;
      error_units = record.units;
      irq_error = record.irq;
    endfunction

    static function error_record_t cleared_record();
      error_record_t record;
      record.count = 0;
      record.codes = '0;
      record.first = 0;
      record.units = '0;
      record.irq = 1'b0;
      return record;
    endfunction

    static function error_record_t add_error(error_record_t record, int code, int unit);
      if (record.count < 255)
        record.count++;
      if (record.codes == '0)
        record.first = code;
      record.codes[code] = 1'b1;
      if (code == ERR_OPERATION)
        record.units[unit] = 1'b1;
      record.irq = 1'b1;
      return record;
    endfunction

    // For code 4, unit is the unit that discarded the operation
    function void record_error(int code, int unit = 0);
      error_event_t latest;
      set_error_record(add_error(error_record(), code, unit));
      foreach (error_options[i])
        error_options[i] = add_error(error_options[i], code, unit);
      latest.code = code;
      latest.unit = unit;
      recent_errors.push_back(latest);
      if (recent_errors.size() > 16)
        void'(recent_errors.pop_front());
      errors_total++;
    endfunction

    function bit [31:0] irq_status();
      return {29'd0, irq_bist, irq_error, irq_done};
    endfunction

    function void irq_clear(bit [31:0] value);
      if (value[0])
        irq_done = 1'b0;
      if (value[1]) begin
        set_error_record(cleared_record());
        error_options.delete();
      end
      if (value[2])
        irq_bist = 1'b0;
    endfunction

    // A clearing write that may have taken effect before any of the last errors, as many as late
    // gives. The model keeps the record of each order until a read shows which one took place.
    function void irq_clear_unordered(bit [31:0] value, int late);
      error_record_t options[$];
      if (late > recent_errors.size())
        stimulus_fault($sformatf("a clear against %0d errors, more than the model keeps", late));
      else if (value[1])
        for (int after = 1; after <= late; after++) begin
          error_record_t record;
          record = cleared_record();
          for (int i = recent_errors.size() - after; i < recent_errors.size(); i++)
            record = add_error(record, recent_errors[i].code, recent_errors[i].unit);
          options.push_back(record);
        end
      irq_clear(value);
      error_options = options;
    endfunction

    function bit irq_line();
      return (irq_status() & {29'd0, irq_enable}) != 0;
    endfunction

    static function bit record_code_matches(error_record_t record, int code);
      if (record.codes == '0)
        return code == 0;
      if (code < 1 || code > 4)
        return 1'b0;
      return record.codes[code];
    endfunction

    // The model does not know in which cycles the units discarded their operations, so any
    // unit of a recorded code-4 error can be the one that ERROR holds.
    static function bit record_unit_matches(error_record_t record, int code, int unit);
      if (code != ERR_OPERATION)
        return unit == 0;
      return record.units[unit];
    endfunction

    static function bit record_shows(error_record_t record, bit [11:0] address, bit [31:0] data);
      if (address == REG_IRQ_STATUS)
        return data[1] == record.irq;
      return data[31:24] == 0 && data[23:16] == 8'(record.count) && data[15:6] == 0
          && record_code_matches(record, int'(data[3:0]))
          && record_unit_matches(record, int'(data[3:0]), int'(data[5:4]));
    endfunction

    // True when the code field of ERROR can be the value read
    function bit error_code_matches(int code);
      return record_code_matches(error_record(), code);
    endfunction

    // True when ERROR[5:4] can be the value read beside the code read
    function bit error_unit_matches(int code, int unit);
      return record_unit_matches(error_record(), code, unit);
    endfunction

    // Keeps the records that agree with a read of ERROR or IRQ_STATUS, false when none does
    function bit keep_error_records(bit [11:0] address, bit [31:0] data);
      error_record_t candidates[$];
      error_record_t kept[$];
      candidates = error_options;
      candidates.push_front(error_record());
      foreach (candidates[i])
        if (record_shows(candidates[i], address, data))
          kept.push_back(candidates[i]);
      if (kept.size() == 0)
        return 1'b0;
      set_error_record(kept.pop_front());
      error_options = kept;
      return 1'b1;
    endfunction

    // True when a read of ERROR can show data
    function bit error_read_matches(bit [31:0] data);
      return keep_error_records(REG_ERROR, data);
    endfunction

    // True when a read of IRQ_STATUS can show data
    function bit irq_status_matches(bit [31:0] data);
      if ((data & ~32'h2) != (irq_status() & ~32'h2))
        return 1'b0;
      return keep_error_records(REG_IRQ_STATUS, data);
    endfunction

    function bit [31:0] error_register_guess();
      int unit;
      unit = 0;
      if (first_error == ERR_OPERATION)
        for (int u = UNITS - 1; u >= 0; u--)
          if (error_units[u])
            unit = u;
      return {8'd0, 8'(error_count), 10'd0, 2'(unit), 4'(first_error)};
    endfunction

    // COMMANDS

    function void command(bit [63:0] word);
      bit [3:0] opcode;
      if (have_first_word) begin
        have_first_word = 1'b0;
        if (word[63:36] != '0) begin
          record_error(ERR_COMMAND);
          return;
        end
        unit_op(first_word[59:56], op_t'({word[35:0], first_word[55:0]}));
        return;
      end
      opcode = word[63:60];
      case (opcode)
        OPC_UNIT_OP: begin
          first_word = word;
          have_first_word = 1'b1;
        end
        OPC_DMA_LOAD, OPC_DMA_STORE: begin
          if (word[41:35] != '0)
            record_error(ERR_COMMAND);
          else
            dma(opcode == OPC_DMA_STORE, word[59:58], word[57:50], int'(word[49:42]) + 1, longint'(word[34:0]));
        end
        OPC_KB_LOAD: begin
          if (word[41:35] != '0 || word[58])
            record_error(ERR_COMMAND);
          else
            kb_load(word[59], word[57:50], int'(word[49:42]) + 1, longint'(word[34:0]));
        end
        OPC_KB_BCAST: begin
          if (word[58:56] != '0 || word[27:0] != '0)
            record_error(ERR_COMMAND);
          else
            kb_bcast(word[59], word[55:52], word[51:44], int'(word[43:36]) + 1, int'(word[35:28]) + 1);
        end
        OPC_SYNC: begin
          if (word[59:16] != '0)
            record_error(ERR_COMMAND);
          else
            sync(word[15:0]);
        end
        default:
          record_error(ERR_COMMAND);
      endcase
    endfunction

    function void new_job(bit write, bit kernel, int target, longint address, int beats);
      job_t job;
      job.write = write;
      job.kernel = kernel;
      job.target = 2'(target);
      job.number = 2'(job_number);
      job.address = address;
      job.beats = beats;
      job_number++;
      jobs.push_back(job);
      if (write)
        open_stores.push_back(job);
    endfunction

    function void dma(bit write, int unit, int beat_row, int beats, longint address);
      bit error;
      if (pending[unit].size() != 0)
        stimulus_fault($sformatf("DMA to unit %0d behind an operation that waits for kernel words", unit));
      new_job(write, 1'b0, unit, address, beats);
      error = 1'b0;
      for (int j = 0; j < beats; j++) begin
        longint a;
        int     k;
        a = address + j;
        k = (beat_row + j) % BEAT_ROWS;
        if (!write) begin
          bit [255:0] beat;
          bit         ok;
          beat = axi_read_returned(a);
          ok = axi_defined(a);
          if (read_response(a) != RESP_OKAY)
            error = 1'b1;
          for (int b = 0; b < 4; b++) begin
            mem[unit][4 * k + b] = beat[64 * b +: 64];
            mem_ok[unit][4 * k + b] = ok;
          end
        end else begin
          bit [255:0] beat;
          bit         ok;
          ok = 1'b1;
          for (int b = 0; b < 4; b++) begin
            beat[64 * b +: 64] = mem[unit][4 * k + b];
            ok &= mem_ok[unit][4 * k + b];
          end
          if (write_response(a) != RESP_OKAY)
            error = 1'b1;
          else begin
            image[a] = beat;
            image_ok[a] = ok;
          end
        end
      end
      if (error)
        record_error(write ? ERR_WRITE : ERR_READ);
    endfunction

    function void kb_load(int buffer, int first, int rows, longint address);
      bit error;
      new_job(1'b0, 1'b1, buffer, address, rows);
      error = 1'b0;
      for (int j = 0; j < rows; j++) begin
        int r;
        r = (first + j) % KBUF_ROWS;
        kbuf[buffer][r] = axi_read_returned(address + j);
        kbuf_ok[buffer][r] = axi_defined(address + j);
        if (read_response(address + j) != RESP_OKAY)
          error = 1'b1;
      end
      if (error)
        record_error(ERR_READ);
    endfunction

    function void kb_bcast(int buffer, bit [3:0] mask, int first, int rows, int repeats);
      for (int n = 0; n < repeats; n++)
        for (int j = 0; j < rows; j++) begin
          int r;
          r = (first + j) % KBUF_ROWS;
          for (int u = 0; u < UNITS; u++)
            if (mask[u])
              for (int w = 0; w < 16; w++)
                fifo[u].push_back({kbuf_ok[buffer][r], kbuf[buffer][r][16 * w +: 16]});
        end
      for (int u = 0; u < UNITS; u++)
        if (mask[u])
          run_pending(u);
    endfunction

    function void sync(bit [15:0] tag);
      for (int u = 0; u < UNITS; u++)
        if (pending[u].size() != 0)
          stimulus_fault($sformatf("SYNC behind an operation of unit %0d that waits for kernel words", u));
      irq_done = 1'b1;
      done_tag = tag;
      sync_count = (sync_count + 1) % 65536;
      syncs_total++;
      open_stores.delete();
    endfunction

    // UNIT OPERATIONS

    static function bit op_legal(op_t op);
      if (op.kind > KIND_SPLOAD)
        return 1'b0;
      if (op.count == 0)
        return 1'b0;
      if (op.swap && op.kind != KIND_DOT8)
        return 1'b0;
      if (op.kind == KIND_DOT8 || op.kind == KIND_DOT16) begin
        if (op.count % 4 != 0 || op.length == 0)
          return 1'b0;
      end
      if (op.kind == KIND_FFT && op.groups == 0)
        return 1'b0;
      return 1'b1;
    endfunction

    static function int kernel_words(op_t op);
      if (op.kind == KIND_DOT8)
        return int'(op.count) * int'(op.length) * (op.swap ? 2 : 1);
      if (op.kind == KIND_DOT16)
        return int'(op.count) * int'(op.length);
      return 0;
    endfunction

    function void unit_op(bit [3:0] mask, op_t op);
      for (int u = 0; u < UNITS; u++)
        if (mask[u]) begin
          pending[u].push_back(op);
          run_pending(u);
        end
    endfunction

    function void run_pending(int unit);
      while (pending[unit].size() != 0) begin
        op_t op;
        op = pending[unit][0];
        if (!op_legal(op)) begin
          void'(pending[unit].pop_front());
          record_error(ERR_OPERATION, unit);
          continue;
        end
        if (fifo[unit].size() < kernel_words(op))
          return;
        void'(pending[unit].pop_front());
        execute(unit, op);
      end
    endfunction

    function void execute(int unit, op_t op);
      case (op.kind)
        KIND_DOT8, KIND_DOT16: run_dot(unit, op);
        KIND_FFT:              run_fft(unit, op);
        default:               run_spload(unit, op);
      endcase
    endfunction

    function void run_dot(int unit, op_t op);
      int        words;
      bit [63:0] result    [MAX_LANES][64];
      bit        result_ok [MAX_LANES][64];
      words = int'(op.length) * ((op.kind == KIND_DOT8 && op.swap) ? 2 : 1);
      for (int l = 0; l < lanes; l++)
        for (int q = 0; q < 64; q++) begin
          result[l][q] = '0;
          result_ok[l][q] = 1'b1;
        end
      for (int o = 0; o < op.count; o++) begin
        bit [15:0] kernel[$];
        bit        kernel_ok;
        kernel = {};
        kernel_ok = 1'b1;
        for (int i = 0; i < words; i++) begin
          bit [16:0] entry;
          entry = fifo[unit].pop_front();
          kernel.push_back(entry[15:0]);
          kernel_ok &= entry[16];
        end
        for (int l = 0; l < lanes; l++) begin
          bit [15:0] a[$];
          bit        ok;
          bit [15:0] value;
          int        row;
          a = {};
          ok = kernel_ok;
          row = int'(op.a_base) + l * int'(op.a_lane) + o * int'(op.a_step);
          for (int i = 0; i < op.length; i++) begin
            int r;
            r = (row + i / 4) % UNIT_ROWS;
            a.push_back(mem[unit][r][16 * (i % 4) +: 16]);
            ok &= mem_ok[unit][r];
          end
          if (op.kind == KIND_DOT8)
            value = dot8_word(a, kernel, op.swap, int'(op.shift));
          else
            value = dot16_word(a, kernel, int'(op.shift));
          result[l][o / 4][16 * (o % 4) +: 16] = value;
          result_ok[l][o / 4] &= ok;
        end
      end
      for (int l = 0; l < lanes; l++)
        for (int q = 0; q < int'(op.count) / 4; q++) begin
          int r;
          r = (int'(op.o_base) + l * int'(op.o_lane) + q) % UNIT_ROWS;
          mem[unit][r] = result[l][q];
          mem_ok[unit][r] = result_ok[l][q];
        end

      // Where partial sums go in the scratchpad is not stated, so the whole scratchpad is given up.
      for (int l = 0; l < lanes; l++)
        for (int r = 0; r < SCRATCH_ROWS; r++)
          scratch_ok[unit][l][r] = 1'b0;

      if (op.kind == KIND_DOT8)
        macs_int8 += longint'(lanes) * op.count * op.length * (op.swap ? 4 : 2);
      bank_reads += longint'(lanes) * op.count * ((op.length + 3) / 4);
    endfunction

    function void run_fft(int unit, op_t op);
      bit [63:0] out_row[$];
      int        out_addr[$];
      bit        out_ok[$];
      out_row = {};
      out_addr = {};
      out_ok = {};
      for (int l = 0; l < lanes; l++)
        for (int g = 0; g < op.groups; g++)
          for (int i = 0; i < op.count; i++) begin
            int         ra;
            int         rb;
            int         rw;
            bit [127:0] pair;
            bit         ok;
            ra = (int'(op.a_base) + l * int'(op.a_lane) + g * int'(op.o_lane) + i * int'(op.a_step)) % UNIT_ROWS;
            rb = (ra + int'(op.o_base)) % UNIT_ROWS;
            rw = (int'(op.sp_row) + i) % SCRATCH_ROWS;
            pair = butterfly_rows(mem[unit][ra], mem[unit][rb], scratch[unit][l][rw], int'(op.shift));
            ok = mem_ok[unit][ra] & mem_ok[unit][rb] & scratch_ok[unit][l][rw];
            out_row.push_back(pair[63:0]);
            out_addr.push_back(ra);
            out_ok.push_back(ok);
            out_row.push_back(pair[127:64]);
            out_addr.push_back(rb);
            out_ok.push_back(ok);
          end
      foreach (out_row[n]) begin
        mem[unit][out_addr[n]] = out_row[n];
        mem_ok[unit][out_addr[n]] = out_ok[n];
      end
      bank_reads += longint'(lanes) * op.groups * op.count * 2;
    endfunction

    function void run_spload(int unit, op_t op);
      for (int l = 0; l < lanes; l++)
        for (int i = 0; i < op.count; i++) begin
          int r;
          int s;
          r = (int'(op.a_base) + l * int'(op.a_lane) + i * int'(op.a_step)) % UNIT_ROWS;
          s = (int'(op.sp_row) + i) % SCRATCH_ROWS;
          scratch[unit][l][s] = mem[unit][r];
          scratch_ok[unit][l][s] = mem_ok[unit][r];
        end
      bank_reads += longint'(lanes) * op.count;
    endfunction

    function int pending_ops();
      int n;
      n = 0;
      for (int u = 0; u < UNITS; u++)
        n += pending[u].size();
      return n;
    endfunction

  endclass

endpackage
