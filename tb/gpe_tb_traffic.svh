// Configuration and traffic

  localparam int REG_ID = 'h00;
  localparam int REG_LANE_ENABLE = 'h01;
  localparam int REG_BANK_SWAP = 'h02;
  localparam int REG_STATUS = 'h03;
  localparam int REG_LOST_COUNT = 'h04;
  localparam int REG_SPACING = 'h08;
  localparam int REG_SWEEP_COUNT = 'h0C;

  function automatic int tcg_address(int l, int law, int k);
    return 'h1000 + 'h400 * l + law * 16 + k;
  endfunction

  function automatic int gate_address(int l, int bank, int law, int g);
    return 'h2000 + 'h400 * l + bank * 128 + law * 4 + g;
  endfunction

  // Breakpoint tables and gate words, queued on the ring without waiting
  function automatic void write_law(int l, int law, int gains [16], int slopes [16]);
    ring_issued = ring_queue.post_law(l, law, gains, slopes);
  endfunction

  function automatic void write_flat_law(int l, int law, int gain);
    int gains [16];
    int slopes [16];
    gains = '{default: gain};
    slopes = '{default: 0};
    ring_issued = ring_queue.post_law(l, law, gains, slopes);
  endfunction

  function automatic void write_random_law(int l, int law, int gain_low, int gain_high, int slope_span);
    int gains [16];
    int slopes [16];
    source.law_table(gain_low, gain_high, slope_span, gains, slopes);
    ring_issued = ring_queue.post_law(l, law, gains, slopes);
  endfunction

  function automatic void write_gates(int l, int bank, int law, logic [63:0] words [4]);
    ring_issued = ring_queue.post_gates(l, bank, law, words);
  endfunction

  function automatic int random_threshold();
    return source.threshold();
  endfunction

  function automatic void write_random_gates(int l, int bank, int law, int length);
    logic [63:0] words [4];
    source.gates(length, words);
    ring_issued = ring_queue.post_gates(l, bank, law, words);
  endfunction

  function automatic void set_spacing(int l, int spacing);
    void'(ring_post(RING_WRITE, REG_SPACING + l, 64'(spacing), 1, 0.0));
  endfunction

  task automatic enable_lanes(int mask);
    ring_write(REG_LANE_ENABLE, 64'(mask));
    ring_fence();
  endtask

  task automatic push_echo_sweep(int l, int law, int length, int amplitude);
    int samples [$];
    source.echo(samples, length, amplitude, rand_range(0, 3), rand_range(0, 300));
    push_sweep(l, law, samples);
  endtask

  // One firing: every lane starts a sweep, a few cycles apart
  task automatic push_firing(int laws [LANES], int length_low, int length_high, int skew_max, int gap, int amplitude);
    int skew [LANES];
    for (int l = 0; l < LANES; l++) begin
      skew[l] = rand_range(0, skew_max);
      push_idle(l, skew[l]);
      push_echo_sweep(l, laws[l], rand_range(length_low, length_high), amplitude);
    end
    align_lanes();
    for (int l = 0; l < LANES; l++) begin
      push_idle(l, gap);
    end
  endtask

  // Run until the lanes have drained, reporting progress
  task automatic drain_with_progress(string what);
    int total;
    int step;
    total = bf_pending_max();
    step = total / 4 + 1;
    while (bf_pending_max() > 0) begin
      repeat (step < 500 ? step : 500) begin
        @(posedge clk_core);
      end
      if (bf_pending_max() > 0) begin
        progress($sformatf("%s: %0d of %0d cycles left", what, bf_pending_max(), total));
      end
    end
  endtask

  // Register checks against the reference at a quiet moment
  task automatic check_quiet_registers();
    settle_records();
    ring_check_register(REG_STATUS);
    ring_check_register(REG_LOST_COUNT);
    ring_check_register(REG_LANE_ENABLE);
    ring_check_register(REG_BANK_SWAP);
    for (int l = 0; l < LANES; l++) begin
      ring_check_register(REG_SWEEP_COUNT + l);
      ring_check_register(REG_SPACING + l);
    end
  endtask

  task automatic clear_status();
    ring_write(REG_STATUS, 64'h0FFF);
    ring_write(REG_LOST_COUNT, 64'h0);
    ring_fence();
    ring_check_register(REG_STATUS);
    ring_check_register(REG_LOST_COUNT);
  endtask

  task automatic settle_all();
    settle_records();
    ring_expect_quiet();
  endtask
