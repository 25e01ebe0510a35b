`timescale 1ns/1ps

module cycle_probe;

  vector_cluster_tb bench ();

  // BIST
  // cmd_ready low from the cycle after the start is accepted until it rises again
  longint bist_start;
  bit     bist_pending;

  always @(posedge bench.clk) begin
    if (bench.dut.bist_accept === 1'b1 && !bist_pending) begin
      bist_pending = 1'b1;
      bist_start   = bench.cycle;
    end
    if (bist_pending && bench.cmd_ready === 1'b1 && bench.cycle > bist_start + 1) begin
      $display("PROBE bist cmd_ready low %0d", bench.cycle - bist_start - 1);
      bist_pending = 1'b0;
    end
  end

  // OPERATION GAPS
  operation_gap u_gap0 (bench.clk, bench.rst_n, bench.cycle, 0, bench.dut.u_unit0.kernel_take,
    bench.dut.u_unit0.operation_take, bench.dut.u_unit0.operation_available, bench.dut.u_unit0.kernel_available);
  operation_gap u_gap1 (bench.clk, bench.rst_n, bench.cycle, 1, bench.dut.u_unit1.kernel_take,
    bench.dut.u_unit1.operation_take, bench.dut.u_unit1.operation_available, bench.dut.u_unit1.kernel_available);
  operation_gap u_gap2 (bench.clk, bench.rst_n, bench.cycle, 2, bench.dut.u_unit2.kernel_take,
    bench.dut.u_unit2.operation_take, bench.dut.u_unit2.operation_available, bench.dut.u_unit2.kernel_available);
  operation_gap u_gap3 (bench.clk, bench.rst_n, bench.cycle, 3, bench.dut.u_unit3.kernel_take,
    bench.dut.u_unit3.operation_take, bench.dut.u_unit3.operation_available, bench.dut.u_unit3.kernel_available);

endmodule

// Cycles without a kernel word taken between the last word of one DOT operation and the
// first word of the next, counted only where the next operation was already queued at the
// last word and kernel words waited throughout the gap.
module operation_gap (
  input logic   clk,
  input logic   rst_n,
  input longint cycle,
  input int     unit,
  input logic   take,
  input logic   operation_take,
  input logic   operation_available,
  input logic   kernel_available
);

  longint last_take;
  bit     armed;
  bit     clean;
  bit     started;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      armed   = 1'b0;
      started = 1'b0;
    end else if (take === 1'b1) begin
      if (armed && started && clean)
        $display("PROBE gap unit %0d %0d", unit, cycle - last_take - 1);
      clean     = (operation_available === 1'b1);
      armed     = 1'b1;
      started   = 1'b0;
      last_take = cycle;
    end else if (armed) begin
      if (kernel_available !== 1'b1)
        clean = 1'b0;
      if (operation_take === 1'b1)
        started = 1'b1;
    end
  end

endmodule
