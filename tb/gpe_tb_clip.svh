// CLIP status tests

  localparam int CLIP_LAW_UNITY = 25;
  localparam int CLIP_LAW_DOUBLE = 26;
  localparam int CLIP_LAW_HALF = 27;
  localparam int CLIP_SWEEP = 56;
  localparam int CLIP_FIRST_LEVEL = 12;

  // Edge at which a STATUS write takes effect in the core, noted by maitland_gpe_probe_tb around this bench
  longint status_write_edge = -1;
  int status_writes = 0;

  // Flat unity, double and half gain laws on every lane
  task automatic clip_setup();
    progress("CLIP: configuring unity, double and half gain laws");
    for (int l = 0; l < LANES; l++) begin
      set_spacing(l, 16);
      write_flat_law(l, CLIP_LAW_UNITY, 'h0100);
      write_flat_law(l, CLIP_LAW_DOUBLE, 'h0200);
      write_flat_law(l, CLIP_LAW_HALF, 'h0080);
      write_random_gates(l, 0, CLIP_LAW_UNITY, CLIP_SWEEP);
      write_random_gates(l, 0, CLIP_LAW_DOUBLE, CLIP_SWEEP);
      write_random_gates(l, 0, CLIP_LAW_HALF, CLIP_SWEEP);
    end
    enable_lanes((1 << LANES) - 1);
    clear_status();
  endtask

  // One sweep of small noise that holds the given levels, nine samples apart
  function automatic void push_level_sweep(int l, int law, int levels [$]);
    int samples [$];
    for (int n = 0; n < CLIP_SWEEP; n++) begin
      samples.push_back(rand_range(-300, 300));
    end
    foreach (levels[i]) begin
      samples[CLIP_FIRST_LEVEL + 9 * i] = levels[i];
    end
    push_sweep(l, law, samples);
    push_idle(l, rand_range(1, 6));
  endfunction

  // One sweep of small noise that ends on the given level, so that the TCG stage may still hold it while the
  // lane idles
  function automatic void push_tail_sweep(int l, int law, int level);
    int samples [$];
    for (int n = 0; n < CLIP_SWEEP - 1; n++) begin
      samples.push_back(rand_range(-300, 300));
    end
    samples.push_back(level);
    push_sweep(l, law, samples);
    push_idle(l, 1);
  endfunction

  // Read STATUS and return its answer. The read frame takes two idle cycles, so that the monitor has taken it
  // before the fetches start.
  task automatic read_status(output logic [15:0] value);
    answer_address = -1;
    void'(ring_post(RING_READ, REG_STATUS, '0, 2, 0.0));
    ring_wait_done(ring_post(RING_SYNC, 0, '0, 1, 0.0));
    value = answer_value[15:0];
    if (answer_address != REG_STATUS) begin
      report_error("a read of STATUS got no answer");
      value = 16'hFFFF;
    end
  endtask

  // Compare the CLIP bits with the plan, in the reference and in the design
  task automatic expect_clip(string what, logic [LANES-1:0] planned);
    logic [15:0] value;
    settle_records();
    ring_fence();
    for (int l = 0; l < LANES; l++) begin
      if (clip_loose[l] || status_clip[l] != planned[l]) begin
        bench_error($sformatf("%s: the reference holds CLIP of lane %0d at %0d%s, the plan at %0d", what, l, status_clip[l],
                              clip_loose[l] ? " or either" : "", planned[l]));
      end
    end
    read_status(value);
    check_count++;
    if (value[12 +: LANES] !== planned || value[15] !== 1'b0) begin
      report_error($sformatf("%s: STATUS bits 15:12 read %b, expected %b", what, value[15:12], {1'b0, planned}));
    end else begin
      progress($sformatf("%s: CLIP bits %b as planned", what, planned));
    end
  endtask

  // Levels at and one step inside full scale, and one lane's clear among set bits
  task automatic test_clip();
    logic [LANES-1:0] all;
    all = '1;
    clip_setup();
    expect_clip("after a clear of every status bit", '0);
    for (int l = 0; l < LANES; l++) begin
      push_level_sweep(l, CLIP_LAW_UNITY, '{32766, -32767, 32766});
      push_level_sweep(l, CLIP_LAW_DOUBLE, '{16383, -16383});
      push_level_sweep(l, CLIP_LAW_HALF, '{32767, -32768});
      expect_clip($sformatf("lane %0d, +32766 and -32767 at the TCG output, full-scale input at half gain", l), '0);

      push_level_sweep(l, CLIP_LAW_UNITY, '{32767});
      expect_clip($sformatf("lane %0d, +32767 at unity gain", l), LANES'(1 << l));
      ring_write(REG_STATUS, 64'(1 << (12 + l)));
      expect_clip($sformatf("lane %0d, its CLIP bit cleared", l), '0);

      push_level_sweep(l, CLIP_LAW_UNITY, '{-32768});
      expect_clip($sformatf("lane %0d, -32768 at unity gain", l), LANES'(1 << l));
      ring_write(REG_STATUS, 64'(1 << (12 + l)));
      expect_clip($sformatf("lane %0d, its CLIP bit cleared", l), '0);

      push_level_sweep(l, CLIP_LAW_DOUBLE, '{16384});
      expect_clip($sformatf("lane %0d, 16384 at double gain saturates to +32767", l), LANES'(1 << l));
      ring_write(REG_STATUS, 64'h7000);
      expect_clip($sformatf("lane %0d, every CLIP bit cleared", l), '0);

      push_level_sweep(l, CLIP_LAW_DOUBLE, '{-16384, -20000});
      expect_clip($sformatf("lane %0d, -16384 and -20000 at double gain give -32768", l), LANES'(1 << l));
      ring_write(REG_STATUS, 64'(1 << (12 + l)));
      expect_clip($sformatf("lane %0d, its CLIP bit cleared", l), '0);

      push_tail_sweep(l, CLIP_LAW_UNITY, l % 2 == 0 ? 32767 : -32768);
      expect_clip($sformatf("lane %0d, full scale on the last sample of a sweep", l), LANES'(1 << l));
      ring_write(REG_STATUS, 64'(1 << (12 + l)));
      expect_clip($sformatf("lane %0d, cleared while the lane idles after that sample", l), '0);
    end

    for (int i = 0; i < LANES; i++) begin
      for (int l = 0; l < LANES; l++) begin
        push_level_sweep(l, CLIP_LAW_UNITY, (l + i) % 2 == 0 ? '{32767} : '{-32768});
      end
      expect_clip("every lane at full scale", all);
      ring_write(REG_STATUS, 64'(1 << (12 + i)));
      expect_clip($sformatf("lane %0d cleared alone", i), all & ~LANES'(1 << i));
      ring_write(REG_STATUS, 64'h7FFF & ~64'(1 << (12 + (i + 1) % LANES)));
      expect_clip($sformatf("all but lane %0d cleared", (i + 1) % LANES), LANES'(1 << ((i + 1) % LANES)));
      ring_write(REG_STATUS, 64'h7FFF);
      expect_clip("every status bit cleared", '0);
    end

    for (int l = 0; l < LANES; l++) begin
      push_level_sweep(l, CLIP_LAW_UNITY, '{32767});
    end
    ring_write(REG_STATUS, 64'h0FFF);
    expect_clip("a clear of bits 11:0, as before release 1.4", all);
    ring_write(REG_STATUS, 64'h8000);
    expect_clip("a write of bit 15, which no lane has", all);
    ring_write(REG_STATUS, 64'h7FFF);
    expect_clip("every status bit cleared", '0);
    check_quiet_registers();
  endtask

  // Ring negedge on a grid of five ring cycles, which keeps nearly one phase to clk_core (200 ns is 26 periods
  // of 7.692 ns and 8 ps), at least 1.5 us ahead
  function automatic realtime meeting_aim(realtime after);
    longint k;
    k = longint'($ceil((after + 1500.0 - ring_phase_ns - 20.0) / RING_PERIOD));
    k = (k + 4) / 5 * 5;
    return ring_phase_ns + 20.0 + RING_PERIOD * real'(k) + 1.0;
  endfunction

  // One full-scale sample timed against a clear of its lane's bit; returns the edge of its event less the
  // edge of the write, and the bit read afterwards
  task automatic clip_meeting_trial(int l, int wanted, inout int lag, output longint distance, output logic bit_read);
    int samples [$];
    longint start_edge;
    longint aim_edge;
    longint accept_edge;
    realtime aim;
    int writes_before;
    int position;
    logic [15:0] value;
    bf_wait_empty();
    repeat (LATENCY + 8) begin
      @(posedge clk_core);
    end
    ring_wait_done(ring_issued);
    @(posedge clk_core);
    #1ns;
    start_edge = core_edge;
    aim = meeting_aim($realtime);
    aim_edge = start_edge + longint'((aim - edge_time[start_edge % 64]) / period_ns);
    accept_edge = aim_edge + lag - CLIP_EDGES + wanted;
    position = int'(accept_edge - start_edge - 1);
    push_idle(l, position - CLIP_FIRST_LEVEL);
    for (int n = 0; n < CLIP_SWEEP; n++) begin
      samples.push_back(n == CLIP_FIRST_LEVEL ? (wanted % 2 == 0 ? 32767 : -32768) : rand_range(-300, 300));
    end
    push_sweep(l, CLIP_LAW_UNITY, samples);
    writes_before = status_writes;
    ring_write_at(REG_STATUS, 64'(1 << (12 + l)), aim);
    for (int i = 0; i < 200 && status_writes == writes_before; i++) begin
      @(posedge clk_core);
    end
    bf_wait_empty();
    repeat (LATENCY + 8) begin
      @(posedge clk_core);
    end
    if (status_writes != writes_before + 1) begin
      report_error($sformatf("lane %0d: the probe saw %0d STATUS writes for one clear", l, status_writes - writes_before));
    end
    lag = int'(status_write_edge - aim_edge);
    distance = clip_accept_edge[l] + CLIP_EDGES - status_write_edge;
    read_status(value);
    bit_read = value[12 + l];
    check_count++;
    if (value[12 +: LANES] !== LANES'(distance >= 0 ? 1 << l : 0)) begin
      report_error($sformatf("lane %0d: full-scale sample accepted at edge %0d, clear of its CLIP bit at edge %0d: STATUS bits 14:12 read %b, expected %b",
                             l, clip_accept_edge[l], status_write_edge, value[14:12], LANES'(distance >= 0 ? 1 << l : 0)));
    end
  endtask

  // Full-scale samples whose event falls before, in and after the cycle of the clearing write
  task automatic test_clip_meeting();
    int lag;
    int met [LANES][3];
    longint distance;
    logic bit_read;
    bit missing;
    clip_setup();
    if (status_writes == 0) begin
      report_error("no probe reports the STATUS writes; run this test in maitland_gpe_probe_tb");
      return;
    end
    lag = 20;
    for (int l = 0; l < LANES; l++) begin
      for (int d = 0; d < 3; d++) begin
        met[l][d] = 0;
      end
      progress($sformatf("lane %0d: full-scale samples 3 edges before to 3 edges after the clearing write", l));
      ring_write(REG_STATUS, 64'h7FFF);
      ring_fence();
      for (int pass = 0; pass < 2; pass++) begin
        for (int wanted = -3; wanted <= 3; wanted++) begin
          clip_meeting_trial(l, wanted, lag, distance, bit_read);
          if (distance >= -1 && distance <= 1) begin
            met[l][distance + 1]++;
          end
        end
      end
      progress($sformatf("lane %0d: event one edge before the write %0d times, at the write %0d, one edge after %0d", l,
                         met[l][0], met[l][1], met[l][2]));
    end
    missing = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      for (int d = 0; d < 3; d++) begin
        missing |= met[l][d] == 0;
      end
    end
    if (missing) begin
      report_error("some lane missed an event one edge before, at or one edge after its clearing write");
    end
    check_quiet_registers();
  endtask
