// Maitland-GPE top-level testbench

`timescale 1ns/1ps

module maitland_gpe_tb;

  import gpe_tb_pkg::*;

  // Ports of the block
  logic                  clk_core;
  logic                  ring_clk;
  logic                  core_rst_n;
  logic                  ring_rst_n;
  logic [LANES-1:0]      bf_valid;
  logic [LANES-1:0]      bf_sos;
  logic [5*LANES-1:0]    bf_law;
  logic [16*LANES-1:0]   bf_data;
  logic [LANES-1:0]      bf_ready;
  logic [LANES-1:0]      cmp_valid;
  logic [LANES-1:0]      cmp_sos;
  logic [24*LANES-1:0]   cmp_env;
  logic [16*LANES-1:0]   cmp_rf;
  logic [4*LANES-1:0]    cmp_gate;
  logic                  cmp_rec_valid;
  logic [63:0]           cmp_rec_data;
  logic                  cmp_rec_ready;
  logic                  ring_in_valid;
  logic [7:0]            ring_in_data;
  logic                  ring_out_valid;
  logic [7:0]            ring_out_data;
  logic                  scan_en;
  logic                  test_mode;
  logic [7:0]            scan_in;
  logic [7:0]            scan_out;

  maitland_gpe dut (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .bf_valid       (bf_valid),
    .bf_sos         (bf_sos),
    .bf_law         (bf_law),
    .bf_data        (bf_data),
    .bf_ready       (bf_ready),
    .cmp_valid      (cmp_valid),
    .cmp_sos        (cmp_sos),
    .cmp_env        (cmp_env),
    .cmp_rf         (cmp_rf),
    .cmp_gate       (cmp_gate),
    .cmp_rec_valid  (cmp_rec_valid),
    .cmp_rec_data   (cmp_rec_data),
    .cmp_rec_ready  (cmp_rec_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "gpe_tb_base.svh"
  `include "gpe_tb_reference.svh"
  `include "gpe_tb_ring.svh"
  `include "gpe_tb_traffic.svh"
  `include "gpe_tb_tests.svh"
  `include "gpe_tb_vectors.svh"

  // Select and run one test
  initial begin
    string name;
    bench_setup();
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    test_name = name;
    $display("[%9.3f us] test %s, seed %0d, clk_core period %0.3f ns, ring_clk phase %0.3f ns",
             now_us(), name, seed, period_ns, ring_phase_ns);
    power_up();
    case (name)
      "workload":     test_workload();
      "review":       test_review();
      "gates":        test_gates();
      "long_sweep":   test_long_sweep();
      "short_sweeps": test_short_sweeps();
      "ring":         test_ring();
      "bank_swap":    test_bank_swap();
      "resets":       test_resets();
      "stall":        test_stall();
      "random":       test_random();
      "vectors":      test_vectors();
      default:        report_error($sformatf("unknown test %s", name));
    endcase
    bench_finish();
  end

endmodule
