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
    return 'h2000 + 'h400 * l + bank * GATE_BANK_WORDS + law * 4 + g;
  endfunction

  // Addresses outside the map: past the registers, past each lane's TCG and gate words within its stride, the
  // last gate word of each stride, past the last lane, and past the gate region
  function automatic void unmapped_addresses(output int addresses [$]);
    addresses = '{'h0020, 'h0030, 'h0FFF};
    for (int l = 0; l < LANES; l++) begin
      if (TCG_WORDS < 'h400) begin
        addresses.push_back('h1000 + 'h400 * l + TCG_WORDS);
      end
      addresses.push_back('h2000 + 'h400 * l + GATE_WORDS);
      addresses.push_back('h2000 + 'h400 * l + 'h3FF);
    end
    addresses.push_back('h1000 + 'h400 * LANES);
    addresses.push_back('h2000 + 'h400 * LANES + 4);
    addresses.push_back('h3000);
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
    void'(ring_post(RING_WRITE, REG_LANE_ENABLE, 64'(mask), 1, 0.0));
    ring_fence();
  endtask

  function automatic void push_echo_sweep(int l, int law, int length, int amplitude);
    int samples [$];
    source.echo(samples, length, amplitude, rand_range(0, 3), rand_range(0, 300));
    push_sweep(l, law, samples);
  endfunction

  // One firing: every lane starts a sweep, a few cycles apart
  function automatic void push_firing(int laws [LANES], int length_low, int length_high, int skew_max, int gap, int amplitude);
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
  endfunction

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
  // Queue a read of one register and the fetches that answer it
  function automatic int post_register_check(int address);
    void'(ring_post(RING_READ, address, '0, 1, 0.0));
    return ring_post(RING_SYNC, 0, '0, 1, 0.0);
  endfunction

  // Read a register and compare it with the value that a test plans. The read frame takes two idle cycles, so
  // that the monitor has taken it before the fetches start.
  task automatic expect_register(string what, int address, logic [15:0] planned);
    answer_address = -1;
    void'(ring_post(RING_READ, address, '0, 2, 0.0));
    ring_wait_done(ring_post(RING_SYNC, 0, '0, 1, 0.0));
    check_count++;
    if (answer_address != address) begin
      report_error($sformatf("%s: a read of register %02h got no answer", what, address));
    end else if (answer_value[15:0] !== planned) begin
      report_error($sformatf("%s: register %02h reads %04h, expected %04h", what, address, answer_value[15:0], planned));
    end else begin
      progress($sformatf("%s: register %02h reads %04h as planned", what, address, planned));
    end
  endtask

  task automatic check_quiet_registers();
    int last;
    settle_records();
    void'(post_register_check(REG_STATUS));
    void'(post_register_check(REG_LOST_COUNT));
    void'(post_register_check(REG_LANE_ENABLE));
    last = post_register_check(REG_BANK_SWAP);
    for (int l = 0; l < LANES; l++) begin
      void'(post_register_check(REG_SWEEP_COUNT + l));
      last = post_register_check(REG_SPACING + l);
    end
    ring_wait_done(last);
  endtask

  task automatic clear_status();
    void'(ring_post(RING_WRITE, REG_STATUS, 64'h7FFF, 1, 0.0));
    void'(ring_post(RING_WRITE, REG_LOST_COUNT, 64'h0, 1, 0.0));
    ring_fence();
    void'(post_register_check(REG_STATUS));
    ring_wait_done(post_register_check(REG_LOST_COUNT));
  endtask

  task automatic settle_all();
    settle_records();
    ring_expect_quiet();
  endtask
