// Reset from an unknown state

`timescale 1ns/1ps

module reset_x_tb;

  localparam int  LANES = 3;
  localparam real CORE_PERIOD_NS = 7.692;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_NS = 120.0;
  localparam int  IDLE_RING_CYCLES = 64;

  logic                  clk_core = 1'b0;
  logic                  ring_clk = 1'b0;
  logic                  core_rst_n = 1'bx;
  logic                  ring_rst_n = 1'bx;
  logic [LANES-1:0]      bf_valid = '0;
  logic [LANES-1:0]      bf_sos = '0;
  logic [5*LANES-1:0]    bf_law = '0;
  logic [16*LANES-1:0]   bf_data = '0;
  logic [LANES-1:0]      bf_ready;
  logic [LANES-1:0]      cmp_valid;
  logic [LANES-1:0]      cmp_sos;
  logic [24*LANES-1:0]   cmp_env;
  logic [16*LANES-1:0]   cmp_rf;
  logic [4*LANES-1:0]    cmp_gate;
  logic                  cmp_rec_valid;
  logic [63:0]           cmp_rec_data;
  logic                  cmp_rec_ready = 1'b1;
  logic                  ring_in_valid = 1'b0;
  logic [7:0]            ring_in_data = '0;
  logic                  ring_out_valid;
  logic [7:0]            ring_out_data;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [7:0]            scan_in = '0;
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

  // Phase of the run, and the unknown samples seen on the outputs
  typedef enum {POWER_UP, IN_RESET, AFTER_RESET} phase_t;
  phase_t phase = POWER_UP;
  int     unknown_control = 0;
  int     unknown_other = 0;
  int     low_in_reset_misses = 0;
  string  first_seen [string];

  // Clocks, with ring_clk at a phase drawn from the seed
  int  seed = 1;
  real ring_phase_ns;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    ring_phase_ns = ($urandom % 4000) / 100.0;
  end

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(ring_phase_ns);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  function automatic string bits(logic [127:0] value, int width);
    string text;
    text = $sformatf("%b", value);
    return text.substr(128 - width, 127);
  endfunction

  // Note each output bus that holds X or Z, once
  task automatic note(string name, logic [127:0] value, int width, bit control);
    logic [127:0] mask;
    mask = (width == 128) ? '1 : ((128'd1 << width) - 1);
    if (!$isunknown(value & mask)) begin
      return;
    end
    if (control) begin
      unknown_control++;
    end else begin
      unknown_other++;
    end
    if (!first_seen.exists(name)) begin
      first_seen[name] = $sformatf("%0.3f ns", $realtime);
      $display("[%10.3f ns] %s unknown: %s", $realtime, name, bits(value, width));
    end
  endtask

  task automatic check_outputs;
    note("bf_ready", bf_ready, LANES, 1);
    note("cmp_valid", cmp_valid, LANES, 1);
    note("cmp_sos", cmp_sos, LANES, 1);
    note("cmp_gate", cmp_gate, 4 * LANES, 1);
    note("cmp_rec_valid", cmp_rec_valid, 1, 1);
    note("ring_out_valid", ring_out_valid, 1, 1);
    note("cmp_env", cmp_env, 24 * LANES, 0);
    note("cmp_rf", cmp_rf, 16 * LANES, 0);
    note("cmp_rec_data", cmp_rec_data, 64, 0);
    note("ring_out_data", ring_out_data, 8, 0);
    note("scan_out", scan_out, 8, 0);
  endtask

  // Check the outputs in the middle of every cycle of either clock
  always @(negedge clk_core or negedge ring_clk) begin
    if (phase == AFTER_RESET) begin
      check_outputs();
    end
    if (phase == IN_RESET && (bf_ready !== '0 || cmp_valid !== '0 || cmp_rec_valid !== 1'b0
                              || ring_out_valid !== 1'b0)) begin
      low_in_reset_misses++;
      if (low_in_reset_misses == 1) begin
        $display("[%10.3f ns] in reset: bf_ready %b, cmp_valid %b, cmp_rec_valid %b, ring_out_valid %b",
                 $realtime, bf_ready, cmp_valid, cmp_rec_valid, ring_out_valid);
      end
    end
  end

  initial begin
    real start_ns;
    real end_ns;

    // Run the clocks from an unknown state, resets included, with idle inputs
    #(1.0);
    start_ns = 100.0 + ($urandom % 4000) / 100.0;
    $display("[%10.3f ns] seed %0d, ring_clk phase %0.2f ns, reset at %0.2f ns for %0.1f ns",
             $realtime, seed, ring_phase_ns, start_ns, RESET_NS);
    #(start_ns - 1.0);
    $display("[%10.3f ns] before reset: bf_ready %b, cmp_valid %b, ring_out_valid %b", $realtime, bf_ready,
             cmp_valid, ring_out_valid);

    // Assert both resets for exactly the minimum length
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("[%10.3f ns] both resets asserted", $realtime);
    #(1.0);
    phase = IN_RESET;
    #(RESET_NS - 1.0);

    // Release both and stay idle
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    phase = AFTER_RESET;
    $display("[%10.3f ns] both resets released, checking every output", $realtime);
    check_outputs();
    end_ns = $realtime + IDLE_RING_CYCLES * RING_PERIOD_NS;
    while ($realtime < end_ns) begin
      #(RING_PERIOD_NS * 8);
      $display("[%10.3f ns] %0d unknown samples on control outputs, %0d on others", $realtime,
               unknown_control, unknown_other);
    end

    // Report
    foreach (first_seen[name]) begin
      $display("  %s first unknown at %s", name, first_seen[name]);
    end
    $display("FIGURE reset_x_control_unknown %0d", unknown_control);
    $display("FIGURE reset_x_other_unknown %0d", unknown_other);
    $display("FIGURE reset_x_not_low_in_reset %0d", low_in_reset_misses);
    if (unknown_control == 0 && unknown_other == 0 && low_in_reset_misses == 0) begin
      $display("RESET-X PASS");
    end else begin
      $error("RESET-X FAIL");
    end
    $finish;
  end

endmodule
