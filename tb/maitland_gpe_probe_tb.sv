// Testbench with a probe on the core's STATUS write

`timescale 1ns/1ps

module maitland_gpe_probe_tb;

  maitland_gpe_tb bench ();

  // Note the edge at which a STATUS write takes effect. The ports do not fix that edge, and the CLIP rule for an
  // event in the cycle of its clearing write can only be judged against it.
  always @(negedge bench.clk_core) begin
    if (bench.dut.u_core_bridge.write_status === 1'b1) begin
      bench.status_write_edge = bench.core_edge + 1;
      bench.status_writes = bench.status_writes + 1;
    end
  end

endmodule
