// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int  LANES = 3;
  localparam int  REPORT_LIMIT = 4;

  logic                  clk_core = 1'b0;
  logic                  ring_clk;
  logic [7:0]            scan_in = '0;
  logic [7:0]            scan_out;
  logic [LANES-1:0]      bf_ready;
  logic [LANES-1:0]      cmp_valid;
  logic [LANES-1:0]      cmp_sos;
  logic [24*LANES-1:0]   cmp_env;
  logic [16*LANES-1:0]   cmp_rf;
  logic [4*LANES-1:0]    cmp_gate;
  logic                  cmp_rec_valid;
  logic [63:0]           cmp_rec_data;
  logic                  ring_out_valid;
  logic [7:0]            ring_out_data;

  // Shift mode: resets off, synchronizers bypassed, functional inputs idle
  maitland_gpe dut (
    .clk_core       (clk_core),
    .core_rst_n     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .bf_valid       ('0),
    .bf_sos         ('0),
    .bf_law         ('0),
    .bf_data        ('0),
    .bf_ready       (bf_ready),
    .cmp_valid      (cmp_valid),
    .cmp_sos        (cmp_sos),
    .cmp_env        (cmp_env),
    .cmp_rf         (cmp_rf),
    .cmp_gate       (cmp_gate),
    .cmp_rec_valid  (cmp_rec_valid),
    .cmp_rec_data   (cmp_rec_data),
    .cmp_rec_ready  (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "scan_chains.svh"

  // Both clocks at 25 MHz, one synchronous pair
  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;
  assign ring_clk = clk_core;

  // Expected content of each chain, and the positions known so far
  bit [MAX_LENGTH-1:0] expected [CHAINS];
  bit [MAX_LENGTH-1:0] known [CHAINS];
  bit [MAX_LENGTH-1:0] length_mask [CHAINS];
  int                  mismatches [CHAINS];
  int                  shifts = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      length_mask[chain] = (MAX_LENGTH'(1) << LENGTH[chain]) - 1;
    end
  end

  // Report up to a few mismatching bits of a chain
  task automatic report(int chain, string where, logic seen, bit wanted);
    mismatches[chain]++;
    if (mismatches[chain] <= REPORT_LIMIT) begin
      $display("[shift %5d] chain %0d %s holds %b, expected %b", shifts, chain, where, seen, wanted);
    end
  endtask

  // Shift one bit into every chain, then compare every flop and scan_out
  task automatic shift(bit [7:0] bits);
    logic [MAX_LENGTH-1:0] difference;
    scan_in = bits;
    @(posedge clk_core);
    shifts++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = {expected[chain][MAX_LENGTH-2:0], bits[chain]};
      known[chain] = {known[chain][MAX_LENGTH-2:0], 1'b1} & length_mask[chain];
    end
    @(negedge clk_core);
    for (int chain = 0; chain < CHAINS; chain++) begin
      difference = (chain_q[chain] ^ expected[chain]) & known[chain];
      if (difference !== '0) begin
        for (int position = 0; position < LENGTH[chain]; position++) begin
          if (difference[position] !== 1'b0) begin
            report(chain, $sformatf("position %0d (%s)", position, flop_name(chain, position)),
                   chain_q[chain][position], expected[chain][position]);
          end
        end
      end
      if (known[chain][LENGTH[chain]-1] && scan_out[chain] !== expected[chain][LENGTH[chain]-1]) begin
        report(chain, "scan_out", scan_out[chain], expected[chain][LENGTH[chain]-1]);
      end
    end
  endtask

  initial begin
    bit [7:0] bits;
    int       total;

    $display("Scan shift: %0d chains, longest %0d flops, clocks at %0.1f ns", CHAINS, MAX_LENGTH, PERIOD_NS);
    @(negedge clk_core);

    // Fill every chain with 0011, each chain a step later than the one before
    for (int step = 0; step < MAX_LENGTH + 8; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = ((step + chain) >> 1) & 1;
      end
      shift(bits);
    end
    $display("[shift %5d] alternating pattern through, %0d mismatching bits", shifts, mismatches.sum());

    // Walk a one through each chain, entering chain c at step 2c
    for (int step = 0; step < MAX_LENGTH + 2 * CHAINS + 2; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = (step == 2 * chain);
      end
      shift(bits);
    end
    $display("[shift %5d] walking one through, %0d mismatching bits", shifts, mismatches.sum());

    // Walk a zero through ones, for the polarity of every stage
    for (int step = 0; step < MAX_LENGTH + 2 * CHAINS + 2; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = (step != 2 * chain);
      end
      shift(bits);
    end
    $display("[shift %5d] walking zero through, %0d mismatching bits", shifts, mismatches.sum());

    // Report
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("  chain %0d: %0d flops, %0d mismatching bits", chain, LENGTH[chain], mismatches[chain]);
      total += LENGTH[chain];
    end
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_flops %0d", total);
    $display("FIGURE scan_shifts %0d", shifts);
    $display("FIGURE scan_mismatches %0d", mismatches.sum());
    if (mismatches.sum() == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $error("SCAN-SHIFT FAIL");
    end
    $finish;
  end

endmodule
