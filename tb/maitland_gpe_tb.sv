// Maitland-GPE top-level testbench

`timescale 1ns/1ps

module maitland_gpe_tb #(
  parameter int NUM_LAWS = 32
);

  import gpe_tb_pkg::*;

  // Law index and register map of the law count
  localparam int LAW_BITS = $clog2(NUM_LAWS);
  localparam int TCG_WORDS = 16 * NUM_LAWS;
  localparam int GATE_BANK_WORDS = 4 * NUM_LAWS;
  localparam int GATE_WORDS = 2 * GATE_BANK_WORDS;

  // Ports of the block
  logic                  clk_core;
  logic                  ring_clk;
  logic                  core_rst_n;
  logic                  ring_rst_n;
  logic [LANES-1:0]      bf_valid;
  logic [LANES-1:0]      bf_sos;
  logic [LAW_BITS*LANES-1:0] bf_law;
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

  // The block takes NUM_LAWS from its own default, which the 64-law copy sets as it sets this one, because the
  // sign-off bench may not override a parameter of the design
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
  `include "gpe_tb_clip.svh"

  task automatic run_test(string name);
    case (name)
      "workload":          test_workload();
      "review":            test_review();
      "gates":             test_gates();
      "long_sweep":        test_long_sweep();
      "short_sweeps":      test_short_sweeps();
      "ring":              test_ring();
      "bank_swap":         test_bank_swap();
      "enable_clears_swap": test_enable_clears_swap();
      "reenable_clears_swap": test_reenable_clears_swap();
      "resets":            test_resets();
      "stall":             test_stall();
      "random":            test_random();
      "vectors":           test_vectors();
      "laws":              test_laws();
      "held_clock_resets": test_held_clock_resets();
      "memory_march":      test_memory_march();
      "first_peak":        test_first_peak();
      "first_peak_random": test_first_peak_random();
      "clip":              test_clip();
      "clip_meeting":      test_clip_meeting();
      default:             report_error($sformatf("unknown test %s", name));
    endcase
  endtask

  // Run the tests of a comma-separated list. Each later test starts from both resets and from the run's seed.
  initial begin
    string list;
    string names [$];
    int from;
    bench_setup();
    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (names[i]) begin
      test_name = names[i];
      if (i > 0) begin
        settle_all();
        source.reseed(seed);
      end
      $display("[%9.3f us] test %s, seed %0d, clk_core period %0.3f ns, ring_clk phase %0.3f ns",
               now_us(), names[i], seed, period_ns, ring_phase_ns);
      power_up();
      run_test(names[i]);
    end
    test_name = list;
    bench_finish();
  end

endmodule
