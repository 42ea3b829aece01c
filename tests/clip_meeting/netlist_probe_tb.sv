// Testbench with a netlist probe on the core's STATUS write

`timescale 1ns/1ps

module maitland_gpe_netlist_probe_tb;

  maitland_gpe_tb bench ();

  // Bridge registers, taken from the RTL or from their flip-flops in a netlist
  logic       executing;
  logic       exec_read;
  logic [1:0] exec_target;
  logic [4:0] exec_word;
  logic       write_status;

  `include "probe_registers.svh"

  // Rebuild the STATUS write strobe
  // A flat netlist keeps no net of the bridge's decode, so the strobe is
  // decoded again from its registers: a register write (target 0) to 0x03.
  assign write_status = executing & (exec_target == 2'd0) & ~exec_read & (exec_word == 5'h03);

  // Note the edge at which a STATUS write takes effect, as the RTL probe does
  always @(negedge bench.clk_core) begin
    if (write_status === 1'b1) begin
      bench.status_write_edge = bench.core_edge + 1;
      bench.status_writes = bench.status_writes + 1;
    end
  end

`ifdef PROBE_ON_RTL
  // Compare the rebuilt strobe with the bridge's own in every clk_core cycle
  longint cycles = 0;
  longint strobes = 0;
  longint other_word_3 = 0;
  int mismatches = 0;

  always @(negedge bench.clk_core) begin
    cycles++;
    if (bench.dut.u_core_bridge.write_status === 1'b1) begin
      strobes++;
    end else if (executing === 1'b1 && exec_word === 5'h03) begin
      other_word_3++;
    end
    if (write_status !== bench.dut.u_core_bridge.write_status) begin
      mismatches++;
      bench.report_error($sformatf("rebuilt STATUS write strobe %b, the bridge's %b", write_status,
                                   bench.dut.u_core_bridge.write_status));
    end
  end

  // Report the comparison
  // The bench ends the run, so the count is printed from a final block. A
  // run without STATUS writes still compares the decode's other terms, and
  // the clip_meeting test fails by itself when the probe sees no write.
  final begin
    $display("STROBE-REBUILD %s: %0d clk_core cycles compared, %0d STATUS writes, %0d cycles executing other accesses to word 0x03, %0d mismatches",
             mismatches == 0 && cycles > 0 ? "PASS" : "FAIL", cycles, strobes, other_word_3, mismatches);
  end
`endif

endmodule
