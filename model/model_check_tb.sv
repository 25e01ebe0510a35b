`timescale 1ns/1ps

module model_check_tb;

  import vcl_model_pkg::*;

  int checks;
  int failures;

  task automatic check(string name, longint got, longint expected);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("FAIL %s: got %0d (0x%0h), expected %0d (0x%0h)", name, got, got, expected, expected);
    end
  endtask

  function automatic bit [15:0] dot8_repeat(bit [15:0] a, bit [15:0] b, bit [15:0] c, bit swap, int length, int shift);
    bit [15:0] av[$];
    bit [15:0] kv[$];
    for (int i = 0; i < length; i++) begin
      av.push_back(a);
      kv.push_back(b);
      if (swap)
        kv.push_back(c);
    end
    return dot8_word(av, kv, swap, shift);
  endfunction

  function automatic bit [15:0] dot16_repeat(bit [15:0] a, bit [15:0] b, int length, int shift);
    bit [15:0] av[$];
    bit [15:0] kv[$];
    for (int i = 0; i < length; i++) begin
      av.push_back(a);
      kv.push_back(b);
    end
    return dot16_word(av, kv, shift);
  endfunction

  function automatic bit [63:0] channel(bit [15:0] ar, bit [15:0] ai, bit [15:0] br, bit [15:0] bi,
                                        bit [15:0] wr, bit [15:0] wi, int shift);
    return butterfly({ai, ar}, {bi, br}, wr, wi, shift);
  endfunction

  vcl_model model;

  initial begin
    checks = 0;
    failures = 0;

    // ROUNDING AND SATURATION
    check("rnd 1.5", rnd(3, 1), 2);
    check("rnd -1.5", rnd(-3, 1), -1);
    check("rnd 1.25", rnd(5, 2), 1);
    check("rnd 1.5 shift 2", rnd(6, 2), 2);
    check("rnd -1.5 shift 2", rnd(-6, 2), -1);
    check("rnd -1.75", rnd(-7, 2), -2);
    check("rnd shift 0", rnd(-12345, 0), -12345);
    check("sat8 high", sat8(128), 127);
    check("sat8 low", sat8(-129), -128);
    check("sat16 high", sat16(40000), 32767);
    check("sat16 low", sat16(-40000), -32768);

    // INT8 EXTREMES
    check("dot8 -128*-128", dot8_repeat(16'h8080, 16'h8080, 16'h0, 0, 1, 0), 16'h7F7F);
    check("dot8 127*-128", dot8_repeat(16'h7F80, 16'h807F, 16'h0, 0, 1, 0), 16'h8080);
    check("dot8 127*-128 shift 7", dot8_repeat(16'h7F80, 16'h807F, 16'h0, 0, 1, 7), 16'h8181);

    // SWAP
    check("dot8 swap", dot8_repeat(16'h0305, 16'h070B, 16'h0D11, 1, 1, 0), 16'h566A);
    check("dot8 no swap", dot8_repeat(16'h0305, 16'h070B, 16'h0D11, 0, 1, 0), 16'h1537);

    // INT8 SPILL POINTS
    check("dot8 31 products", dot8_repeat(16'h8080, 16'h8080, 16'h0, 0, 31, 13), 16'h3E3E);
    check("dot8 32 products", dot8_repeat(16'h8080, 16'h8080, 16'h0, 0, 32, 13), 16'h4040);
    check("dot8 swap 32 products", dot8_repeat(16'h8080, 16'h8080, 16'h8080, 1, 16, 13), 16'h4040);
    check("dot8 C_in 64 shift 13", dot8_repeat(16'h7F80, 16'h807F, 16'h7F80, 1, 32, 13), 16'h8181);
    check("dot8 C_in 64 shift 0", dot8_repeat(16'h7F80, 16'h807F, 16'h7F80, 1, 32, 0), 16'h8080);
    check("dot8 C_in 1024 positive", dot8_repeat(16'h8080, 16'h8080, 16'h8080, 1, 512, 18), 16'h4040);
    check("dot8 C_in 1024 negative", dot8_repeat(16'h7F80, 16'h807F, 16'h7F80, 1, 512, 17), 16'h8181);

    // INT16 EXTREMES AND SPILL POINTS
    check("dot16 -32768^2 sat", dot16_repeat(16'h8000, 16'h8000, 1, 0), 16'h7FFF);
    check("dot16 32767*-32768 sat", dot16_repeat(16'h7FFF, 16'h8000, 1, 0), 16'h8000);
    check("dot16 255 products", dot16_repeat(16'h8000, 16'h8000, 255, 25), 16'h1FE0);
    check("dot16 256 products", dot16_repeat(16'h8000, 16'h8000, 256, 25), 16'h2000);
    check("dot16 1023 products", dot16_repeat(16'h8000, 16'h8000, 1023, 25), 16'h7FE0);
    check("dot16 1023 products sat", dot16_repeat(16'h8000, 16'h8000, 1023, 24), 16'h7FFF);
    check("dot16 1023 mixed", dot16_repeat(16'h7FFF, 16'h8000, 1023, 25), 16'h8021);
    check("dot16 tie up", dot16_repeat(16'h0003, 16'h0001, 1, 1), 16'h0002);
    check("dot16 tie down", dot16_repeat(16'hFFFD, 16'h0001, 1, 1), 16'hFFFF);

    // FFT STAGE SCALING, results {Yi, Yr, Xi, Xr}
    check("fft unscaled", channel(16384, 0, 16384, 0, 32767, 0, 15), 64'h0000_0001_0000_7FFF);
    check("fft scaled", channel(16384, 0, 16384, 0, 32767, 0, 16), 64'h0000_0000_0000_4000);
    check("fft -j unscaled", channel(100, 200, 300, -400, 0, 16'h8000, 15), 64'h01F4_01F4_FF9C_FED4);
    check("fft -j scaled", channel(100, 200, 300, -400, 0, 16'h8000, 16), 64'h00FA_00FA_FFCE_FF6A);
    check("fft negative tie", channel(-1, 1, 0, 0, 32767, 0, 16), 64'h0001_0000_0001_0000);
    check("fft saturate low", channel(16'h8000, 0, 16'h8000, 0, 32767, 0, 15), 64'h0000_FFFF_0000_8000);
    check("fft saturate low scaled", channel(16'h8000, 0, 16'h8000, 0, 32767, 0, 16), 64'h0000_0000_0000_8001);

    // COMMANDS THROUGH THE MODEL
    model = new();

    // Beat row 255 wraps to 0
    model.image[64'h100] = {64'h4444_4444_4444_4444, 64'h3333_3333_3333_3333, 64'h2222_2222_2222_2222, 64'h1111_1111_1111_1111};
    model.image[64'h101] = {64'h8888_8888_8888_8888, 64'h7777_7777_7777_7777, 64'h6666_6666_6666_6666, 64'h5555_5555_5555_5555};
    model.command(dma_word(OPC_DMA_LOAD, 2, 255, 2, 64'h100));
    check("load row 1020", model.mem[2][1020], 64'h1111_1111_1111_1111);
    check("load row 1023", model.mem[2][1023], 64'h4444_4444_4444_4444);
    check("load row 0", model.mem[2][0], 64'h5555_5555_5555_5555);
    check("load row 3", model.mem[2][3], 64'h8888_8888_8888_8888);
    check("load job id", {model.jobs[0].number, model.jobs[0].target}, 4'b0010);

    // DOT8 with swap on unit 0, then DOT16 on the words it leaves in the FIFO
    model.image[64'h200] = {64'h0000_0000_0000_8080, 64'h0, 64'h0000_0000_0000_7F80, 64'h0000_0000_0000_0305};
    model.image[64'h201] = {64'h0, 64'h0, 64'h0000_0000_0000_8080, 64'h0};
    model.image[64'h202] = {64'h0, 64'h0, 64'h0, 64'h0000_0000_0002_0003};
    model.image[64'h210] = {16'h0000, 16'h0000, 16'h0001, 16'h7FFF, 16'h8000, 16'h8000, 16'hFFFF, 16'h0010,
                            16'h0000, 16'h0000, 16'h0001, 16'h0100, 16'h7F80, 16'h807F, 16'h0D11, 16'h070B};
    model.command(dma_word(OPC_DMA_LOAD, 0, 0, 2, 64'h200));
    model.command(dma_word(OPC_DMA_LOAD, 0, 5, 1, 64'h202));
    model.command(kb_load_word(0, 0, 1, 64'h210));
    model.command(unit_op_word0(4'b0001, dot_op(KIND_DOT8, 1, 0, 0, 1, 0, 1, 4, 100, 1)));
    model.command(unit_op_word1(dot_op(KIND_DOT8, 1, 0, 0, 1, 0, 1, 4, 100, 1)));
    check("op waits for kernel words", model.pending_ops(), 1);
    model.command(kb_bcast_word(0, 4'b0001, 0, 1, 1));
    check("op ran", model.pending_ops(), 0);
    check("dot8 lane 0", model.mem[0][100], 64'h0000_0303_7F7F_566A);
    check("dot8 lane 1", model.mem[0][101], 64'h0000_7F7F_8080_807F);
    check("dot8 lane 3", model.mem[0][103], 64'h0000_8080_7F7F_8080);
    check("words left", model.fifo[0].size(), 8);
    model.command(unit_op_word0(4'b0001, dot_op(KIND_DOT16, 0, 0, 20, 1, 0, 2, 4, 200, 1)));
    model.command(unit_op_word1(dot_op(KIND_DOT16, 0, 0, 20, 1, 0, 2, 4, 200, 1)));
    check("dot16 on words left", model.mem[0][200], 64'h0000_7FFF_8000_002E);
    check("fifo empty", model.fifo[0].size(), 0);
    check("int8 MACs", model.macs_int8, 4 * 4 * 1 * 4);

    // Two FFT stages on unit 1, twiddles -j then 1
    model.image[64'h300] = {64'h0000_0000_0000_7FFF, 64'h0000_0000_8000_0000, 64'h0000_4000_FE70_012C, 64'h0000_4000_00C8_0064};
    model.command(dma_word(OPC_DMA_LOAD, 1, 0, 12, 64'h300));
    model.command(unit_op_word0(4'b0010, fft_op(15, 5, 0, 8, 1, 1, 1, 2, 1)));
    model.command(unit_op_word1(fft_op(15, 5, 0, 8, 1, 1, 1, 2, 1)));
    check("fft without twiddle is undefined", model.mem_ok[1][0], 0);
    model.command(dma_word(OPC_DMA_LOAD, 1, 0, 12, 64'h300));
    model.command(unit_op_word0(4'b0010, spload_op(5, 2, 0, 0, 1)));
    model.command(unit_op_word1(spload_op(5, 2, 0, 0, 1)));
    model.command(unit_op_word0(4'b0010, spload_op(6, 3, 0, 0, 1)));
    model.command(unit_op_word1(spload_op(6, 3, 0, 0, 1)));
    model.command(unit_op_word0(4'b0010, fft_op(15, 5, 0, 8, 1, 1, 1, 2, 1)));
    model.command(unit_op_word1(fft_op(15, 5, 0, 8, 1, 1, 1, 2, 1)));
    check("fft stage 1 X", model.mem[1][0], 64'hC000_4000_FF9C_FED4);
    check("fft stage 1 Y", model.mem[1][1], 64'h4000_4000_01F4_01F4);
    check("fft stage 1 defined", model.mem_ok[1][0] & model.mem_ok[1][1], 1);
    model.command(unit_op_word0(4'b0010, fft_op(16, 6, 0, 8, 1, 1, 1, 2, 1)));
    model.command(unit_op_word1(fft_op(16, 6, 0, 8, 1, 1, 1, 2, 1)));
    check("fft stage 2 X", model.mem[1][0], 64'h0000_4000_00C8_0064);
    check("fft stage 2 Y", model.mem[1][1], 64'hC000_0000_FED4_FE70);

    // Errors, in the order a sequential model sees them
    model.read_resp[64'h500] = RESP_SLVERR;
    model.read_resp[64'h501] = RESP_DECERR;
    model.write_resp[64'h600] = RESP_SLVERR;
    model.image[64'h500] = {4{64'h0123_4567_89AB_CDEF}};
    model.image[64'h600] = {4{64'hAAAA_AAAA_AAAA_AAAA}};
    model.command(dma_word(OPC_DMA_LOAD, 3, 0, 2, 64'h500));
    check("error data stored as it arrived", model.mem[3][0], 64'hFEDC_BA98_7654_3210);
    check("one error for the job", model.error_count, 1);
    model.command(dma_word(OPC_DMA_STORE, 3, 0, 2, 64'h600));
    check("failed beat not written", model.image[64'h600][63:0], 64'hAAAA_AAAA_AAAA_AAAA);
    check("stored beat written", model.image[64'h601][63:0], model.mem[3][4]);
    model.command(64'hF000_0000_0000_0000);
    model.command(dma_word(OPC_DMA_LOAD, 3, 0, 1, 64'h700) | 64'h0000_0008_0000_0000);
    model.command(unit_op_word0(4'b1000, dot_op(KIND_DOT8, 0, 0, 0, 0, 0, 1, 0, 0, 0)));
    model.command(unit_op_word1(dot_op(KIND_DOT8, 0, 0, 0, 0, 0, 1, 0, 0, 0)));
    model.command(unit_op_word0(4'b1000, dot_op(KIND_DOT16, 1, 0, 0, 0, 0, 1, 4, 0, 0)));
    model.command(unit_op_word1(dot_op(KIND_DOT16, 1, 0, 0, 0, 0, 1, 4, 0, 0)));
    check("error count", model.error_count, 6);
    check("error codes", model.error_codes, 5'b11110);
    check("first error", model.first_error, 2);
    check("irq error", model.irq_status(), 32'h2);
    model.command(sync_word(16'hBEEF));
    check("done tag", model.done_tag, 16'hBEEF);
    check("irq done", model.irq_status(), 32'h3);
    model.irq_enable = 3'b001;
    check("irq line", model.irq_line(), 1);
    model.irq_clear(32'h3);
    check("error cleared", model.error_count, 0);
    check("irq line cleared", model.irq_line(), 0);
    check("job numbers", model.jobs[$].number, longint'((model.jobs.size() - 1) % 4));

    // UNIT OF A CODE-4 ERROR
    check("id", ID_VALUE, 32'h5643_4C02);
    check("error unit cleared", model.error_register_guess(), 32'h0000_0000);
    model.command(unit_op_word0(4'b0110, dot_op(KIND_DOT8, 0, 0, 0, 0, 0, 1, 0, 0, 0)));
    model.command(unit_op_word1(dot_op(KIND_DOT8, 0, 0, 0, 0, 0, 1, 0, 0, 0)));
    check("error units", model.error_units, 4'b0110);
    check("error unit guess", model.error_register_guess(), 32'h0002_0014);
    check("read unit 1", model.error_read_matches(32'h0002_0014), 1);
    check("read unit 2", model.error_read_matches(32'h0002_0024), 1);
    check("read unit 0", model.error_read_matches(32'h0002_0004), 0);
    check("read unit 3", model.error_read_matches(32'h0002_0034), 0);
    check("read bits 7:6", model.error_read_matches(32'h0002_00D4), 0);
    check("read other count", model.error_read_matches(32'h0003_0014), 0);
    check("code 4 matches", model.error_code_matches(4), 1);
    check("unit 2 matches", model.error_unit_matches(4, 2), 1);
    check("unit 3 does not match", model.error_unit_matches(4, 3), 0);
    model.command(64'hF000_0000_0000_0000);
    check("read code 1", model.error_read_matches(32'h0003_0001), 1);
    check("read code 1 with a unit", model.error_read_matches(32'h0003_0011), 0);
    check("read code 4 beside code 1", model.error_read_matches(32'h0003_0024), 1);
    check("code 1 with unit 0 matches", model.error_unit_matches(1, 0), 1);
    check("code 1 with unit 1 does not match", model.error_unit_matches(1, 1), 0);

    // Clear against a later error: the clear first
    model.command(unit_op_word0(4'b1000, dot_op(KIND_DOT16, 1, 0, 0, 0, 0, 1, 4, 0, 0)));
    model.command(unit_op_word1(dot_op(KIND_DOT16, 1, 0, 0, 0, 0, 1, 4, 0, 0)));
    model.irq_clear_unordered(32'h2, 1);
    check("unordered clear options", model.error_options.size(), 1);
    check("clear first, ERROR", model.error_read_matches(32'h0001_0034), 1);
    check("clear first, settled", model.error_options.size(), 0);
    check("clear first, count", model.error_count, 1);
    check("clear first, units", model.error_units, 4'b1000);
    check("clear first, IRQ_STATUS", model.irq_status_matches(32'h2), 1);
    check("clear first, no other order", model.error_read_matches(32'h0000_0000), 0);

    // The error first
    model.command(unit_op_word0(4'b0001, dot_op(KIND_DOT8, 0, 0, 0, 0, 0, 1, 0, 0, 0)));
    model.command(unit_op_word1(dot_op(KIND_DOT8, 0, 0, 0, 0, 0, 1, 0, 0, 0)));
    model.irq_clear_unordered(32'h2, 1);
    check("error first, ERROR", model.error_read_matches(32'h0000_0000), 1);
    check("error first, IRQ_STATUS", model.irq_status(), 32'h0);
    check("error first, no other order", model.error_read_matches(32'h0001_0004), 0);

    // IRQ_STATUS settles the order before ERROR is read
    model.command(64'hF000_0000_0000_0000);
    model.irq_clear_unordered(32'h2, 1);
    check("IRQ_STATUS of either order", model.irq_status_matches(32'h2), 1);
    check("ERROR after IRQ_STATUS", model.error_read_matches(32'h0001_0001), 1);
    model.command(unit_op_word0(4'b0100, dot_op(KIND_DOT8, 0, 0, 0, 0, 0, 1, 0, 0, 0)));
    model.command(unit_op_word1(dot_op(KIND_DOT8, 0, 0, 0, 0, 0, 1, 0, 0, 0)));
    model.irq_clear_unordered(32'h2, 1);
    check("IRQ_STATUS cleared", model.irq_status_matches(32'h0), 1);
    check("ERROR after IRQ_STATUS cleared", model.error_read_matches(32'h0001_0024), 0);
    check("ERROR cleared", model.error_read_matches(32'h0000_0000), 1);
    check("stimulus faults", model.stimulus_faults, 0);

    $display("model check: %0d checks, %0d failures", checks, failures);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
