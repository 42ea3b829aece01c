// Tests

  bit traffic_on = 1'b0;
  bit traffic_stop = 1'b0;
  int traffic_laws = 1;
  int traffic_low = 48;
  int traffic_high = 120;

  // Configure laws 0 to count-1 on every lane, with one spacing per lane, and enable the lanes
  task automatic setup_standard(int count, int length);
    progress($sformatf("configuring %0d laws on each lane", count));
    for (int l = 0; l < LANES; l++) begin
      set_spacing(l, rand_range(4, 40));
      for (int law = 0; law < count; law++) begin
        write_random_law(l, law, 'h0080, 'h0300, 60);
        write_random_gates(l, 0, law, length);
      end
    end
    enable_lanes((1 << LANES) - 1);
  endtask

  task automatic traffic_loop();
    int laws [LANES];
    while (!traffic_stop) begin
      if (traffic_on && bf_pending_max() < 150) begin
        for (int l = 0; l < LANES; l++) begin
          laws[l] = rand_range(0, traffic_laws - 1);
        end
        push_firing(laws, traffic_low, traffic_high, 3, rand_range(0, 6), 12000);
      end else begin
        @(posedge clk_core);
      end
    end
  endtask

  // Sustained workload: every lane takes a sample in every cycle, across many sweeps
  task automatic test_workload();
    int remaining;
    int length;
    real window_us;
    real throughput;
    setup_standard(4, 120);
    progress("streaming 6144 samples on every lane");
    for (int l = 0; l < LANES; l++) begin
      remaining = 6144;
      while (remaining > 0) begin
        length = rand_range(MIN_SWEEP, 160);
        if (remaining - length < MIN_SWEEP) begin
          length = remaining;
        end
        push_echo_sweep(l, rand_range(0, 3), length, 14000);
        remaining -= length;
      end
    end
    measuring = 1'b1;
    drain_with_progress("workload");
    measuring = 1'b0;
    settle_records();
    window_us = (measure_last - measure_first + period_ns) / 1000.0;
    throughput = real'(measured_samples) / window_us;
    progress($sformatf("%0d samples in %0.3f us, %0d records checked", measured_samples, window_us, records_checked));
    if (measured_samples != 6144 * LANES) begin
      report_error($sformatf("%0d samples accepted, %0d offered", measured_samples, 6144 * LANES));
    end
    $display("FIGURE throughput_msps %0.2f", throughput);
    report_latency();
    check_quiet_registers();
  endtask

  // Alternating laws whose first gains are 40.0 and 1.0, with ring reads of the TCG memory
  task automatic review_first_breakpoint();
    int samples [$];
    int sweeps;
    progress("R1: alternating laws with breakpoint-0 gains 40.0 and 1.0");
    for (int l = 0; l < LANES; l++) begin
      set_spacing(l, 8);
      write_flat_law(l, 3, 'h2800);
      write_flat_law(l, 4, 'h0100);
      write_random_gates(l, 0, 3, 49);
      write_random_gates(l, 0, 4, 49);
    end
    enable_lanes((1 << LANES) - 1);
    sweeps = 60;
    for (int i = 0; i < sweeps; i++) begin
      source.echo(samples, 49, 9000, 1, 100);
      for (int n = 0; n < 10; n++) begin
        samples[n] = 1000;
      end
      for (int l = 0; l < LANES; l++) begin
        push_sweep(l, (i % 2) ? 4 : 3, samples);
      end
    end
    while (bf_pending_max() > 0) begin
      for (int l = 0; l < LANES; l++) begin
        ring_read(tcg_address(l, 3 + (rand32() % 2), 0));
      end
      ring_sync();
    end
    settle_records();
    report_latency();
  endtask

  // Saturation of Q and of the TCG, and the accumulator clamped at both limits
  task automatic review_saturation();
    int gains [16];
    int slopes [16];
    int samples [$];
    progress("R2: clipped echo, TCG saturation and a clamped accumulator");
    enable_lanes(0);
    for (int l = 0; l < LANES; l++) begin
      set_spacing(l, 4);
    end
    for (int k = 0; k < 16; k++) begin
      gains[k] = 'hC800;
      slopes[k] = k == 15 ? 655 : 0;
    end
    write_law(0, 5, gains, slopes);
    for (int k = 0; k < 16; k++) begin
      gains[k] = 'h0100;
      slopes[k] = k == 15 ? -100 : 0;
    end
    write_law(1, 5, gains, slopes);
    write_flat_law(2, 5, 'h0100);
    write_flat_law(2, 6, 'h0400);
    for (int l = 0; l < LANES; l++) begin
      write_random_gates(l, 0, 5, 3000);
      write_random_gates(l, 0, 6, 60);
    end
    enable_lanes((1 << LANES) - 1);
    samples.delete();
    for (int n = 0; n < 5800; n++) begin
      samples.push_back(rand_range(-120, 120));
    end
    push_sweep(0, 5, samples);
    samples.delete();
    for (int n = 0; n < 1000; n++) begin
      samples.push_back(rand_range(-3000, 3000));
    end
    push_sweep(1, 5, samples);
    for (int i = 0; i < 40; i++) begin
      samples.delete();
      for (int n = 0; n < 20; n++) begin
        samples.push_back(rand_range(-50, 50));
      end
      for (int n = 0; n < 8; n++) begin
        samples.push_back(32767);
      end
      for (int n = 0; n < 8; n++) begin
        samples.push_back(-32768);
      end
      for (int n = 0; n < 30; n++) begin
        samples.push_back(rand_range(-50, 50));
      end
      push_sweep(2, 5, samples);
      source.echo(samples, 80, 20000, 2, 2000);
      push_sweep(2, 6, samples);
    end
    drain_with_progress("R2");
    settle_records();
  endtask

  // Interpolation example at p = 100, and random peaks
  task automatic review_interpolation();
    int trace [22] = '{0, 0, 0, 42, -484, 240, -352, 99, 172, 475, -147, -239, 440, -3, 248, 236, 240, 246, 6, 0, 0, 0};
    int samples [$];
    logic [63:0] words [4];
    int found;
    progress("R4: peak at 100 with envelopes 900, 1000, 800, and random peaks");
    enable_lanes(0);
    words[0] = gpe_words::gate(0, 10, 24'hFFFFFF, 1'b1, 1'b0);
    words[1] = gpe_words::gate(99, 3, 500, 1'b0, 1'b0);
    words[2] = gpe_words::gate(80, 40, 100, 1'b0, 1'b0);
    words[3] = gpe_words::gate(95, 20, 800, 1'b1, 1'b0);
    for (int l = 0; l < LANES; l++) begin
      write_flat_law(l, 7, 'h0100);
      write_gates(l, 0, 7, words);
      write_random_law(l, 8, 'h0100, 'h0200, 30);
      words[0] = gpe_words::gate(rand_range(0, 20), 200, random_threshold(), 1'b1, 1'b0);
      for (int g = 1; g < 4; g++) begin
        words[g] = gpe_words::gate(rand_range(0, 150), rand_range(3, 150), random_threshold(), 1'b0, rand_chance(30));
      end
      write_gates(l, 0, 8, words);
      words[0] = gpe_words::gate(0, 10, 24'hFFFFFF, 1'b1, 1'b0);
      words[1] = gpe_words::gate(99, 3, 500, 1'b0, 1'b0);
      words[2] = gpe_words::gate(80, 40, 100, 1'b0, 1'b0);
      words[3] = gpe_words::gate(95, 20, 800, 1'b1, 1'b0);
    end
    enable_lanes((1 << LANES) - 1);
    record_log.delete();
    record_logging = 1'b1;
    samples.delete();
    for (int n = 0; n < 150; n++) begin
      samples.push_back((n >= 89 && n < 111) ? trace[n - 89] : 0);
    end
    for (int l = 0; l < LANES; l++) begin
      push_sweep(l, 7, samples);
      push_idle(l, l);
    end
    for (int i = 0; i < 30; i++) begin
      for (int l = 0; l < LANES; l++) begin
        source.echo(samples, rand_range(MIN_SWEEP, 220), 16000, 3, 200);
        push_sweep(l, 8, samples);
      end
    end
    drain_with_progress("R4");
    settle_records();
    record_logging = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      found = 0;
      foreach (record_log[i]) begin
        if (record_log[i][63:62] == l && record_log[i][61:60] == 1 && record_log[i][21:0] == 6389
            && record_log[i][49] && record_log[i][45:22] == 1000) begin
          found++;
        end
      end
      if (found != 1) begin
        report_error($sformatf("lane %0d: the example peak gave %0d records with time of flight 6389", l, found));
      end
    end
  endtask

  task automatic test_review();
    if (interpolate(100, 900, 1000, 800) != 6389) begin
      bench_error("reference interpolation misses the example");
    end
    review_first_breakpoint();
    review_saturation();
    review_interpolation();
    check_quiet_registers();
  endtask

  // Window edges, re-anchoring, cut gates and orphans
  task automatic test_gates();
    int samples [$];
    logic [63:0] words [8][4];
    int laws [8];
    int center;
    progress("configuring edge cases");
    for (int l = 0; l < LANES; l++) begin
      set_spacing(l, 16);
      write_flat_law(l, 10, 'h0100);
      write_flat_law(l, 11, 'h2800);
      write_flat_law(l, 12, 'h0100);
      write_flat_law(l, 13, 'h0100);
      write_flat_law(l, 14, 'h0100);
      write_flat_law(l, 15, 'h0100);
    end
    // flanks: rising at the end of gate 1, falling at the start of gate 2
    words[0][0] = gpe_words::gate(0, 220, 50000, 1'b1, 1'b0);
    words[0][1] = gpe_words::gate(60, 28, 1000, 1'b0, 1'b0);
    words[0][2] = gpe_words::gate(112, 28, 1000, 1'b0, 1'b0);
    words[0][3] = gpe_words::gate(80, 40, 1000, 1'b0, 1'b0);
    // flat saturated envelope
    words[1][0] = gpe_words::gate(0, 200, 1000, 1'b1, 1'b0);
    words[1][1] = gpe_words::gate(40, 20, 1000, 1'b0, 1'b0);
    words[1][2] = gpe_words::gate(5, 10, 1000, 1'b0, 1'b0);
    words[1][3] = gpe_words::gate(0, 200, 4194048, 1'b1, 1'b0);
    // peak on sample 0
    words[2][0] = gpe_words::gate(0, 5, 1000, 1'b1, 1'b0);
    words[2][1] = gpe_words::gate(0, 10, 1000, 1'b0, 1'b0);
    words[2][2] = gpe_words::gate(1, 4, 1000, 1'b0, 1'b0);
    words[2][3] = gpe_words::gate(0, 0, 1000, 1'b0, 1'b0);
    // re-anchor at offsets 3, 4 and 5
    words[3][0] = gpe_words::gate(10, 60, 60000, 1'b1, 1'b0);
    words[3][1] = gpe_words::gate(3, 10, 1000, 1'b0, 1'b1);
    words[3][2] = gpe_words::gate(4, 10, 1000, 1'b1, 1'b1);
    words[3][3] = gpe_words::gate(5, 10, 1000, 1'b0, 1'b1);
    // no interface crossing
    words[4][0] = gpe_words::gate(10, 60, 24'hFFFFFF, 1'b1, 1'b0);
    words[4][1] = gpe_words::gate(4, 20, 1000, 1'b0, 1'b1);
    words[4][2] = gpe_words::gate(0, 20, 1000, 1'b1, 1'b1);
    words[4][3] = gpe_words::gate(10, 0, 1000, 1'b0, 1'b0);
    // windows cut by the next start of sweep
    words[5][0] = gpe_words::gate(0, 64, 40000, 1'b1, 1'b0);
    words[5][1] = gpe_words::gate(50, 50, 1000, 1'b0, 1'b0);
    words[5][2] = gpe_words::gate(30, 60, 1000, 1'b0, 1'b1);
    words[5][3] = gpe_words::gate(63, 1, 1000, 1'b0, 1'b0);
    // empty windows at sample 0, crossing and peak modes swapped between the two laws
    for (int g = 0; g < 4; g++) begin
      words[6][g] = gpe_words::gate(0, 0, 100, g % 2 == 1, 1'b0);
      words[7][g] = gpe_words::gate(0, 0, 100, g % 2 == 0, 1'b0);
    end
    for (int i = 0; i < 8; i++) begin
      laws[i] = 10 + i;
    end
    for (int l = 0; l < LANES; l++) begin
      write_flat_law(l, 16, 'h0100);
      write_flat_law(l, 17, 'h0100);
      for (int i = 0; i < 8; i++) begin
        write_gates(l, 0, laws[i], words[i]);
      end
    end
    enable_lanes((1 << LANES) - 1);

    progress("peaks on rising and falling flanks");
    for (int i = 0; i < 12; i++) begin
      for (int l = 0; l < LANES; l++) begin
        center = 100 + rand_range(-3, 3);
        source.burst(samples, 220, center, 12.0 + real'(rand_range(0, 40)) / 10.0, 0.25, 12000, 20);
        push_idle(l, rand_range(0, 3));
        push_sweep(l, 10, samples);
      end
    end
    progress("flat saturated envelope");
    for (int i = 0; i < 4; i++) begin
      for (int l = 0; l < LANES; l++) begin
        samples.delete();
        for (int n = 0; n < 200; n++) begin
          samples.push_back((n >= 10 && n < 150) ? 2000 : rand_range(-20, 20));
        end
        push_sweep(l, 11, samples);
      end
    end
    progress("peak on the first sample of a sweep");
    for (int i = 0; i < 4; i++) begin
      for (int l = 0; l < LANES; l++) begin
        samples.delete();
        samples.push_back(30000);
        samples.push_back(15000);
        samples.push_back(5000);
        for (int n = 3; n < 60; n++) begin
          samples.push_back(rand_range(-100, 100));
        end
        push_sweep(l, 12, samples);
        push_idle(l, rand_range(0, 2));
      end
    end
    progress("empty windows at sample 0 on sweeps that cross at once");
    for (int i = 0; i < 4; i++) begin
      for (int l = 0; l < LANES; l++) begin
        source.burst(samples, MIN_SWEEP + 4 * i, 0, 3.0, 0.25, 20000, 30);
        samples[0] = 30000;
        push_sweep(l, 16 + i % 2, samples);
        push_idle(l, i);
      end
    end
    progress("re-anchored gates at start offsets 3, 4 and 5");
    for (int i = 0; i < 10; i++) begin
      for (int l = 0; l < LANES; l++) begin
        source.burst(samples, 120, 30 + rand_range(-6, 6), 5.0, 0.2, 16000, 50);
        push_sweep(l, 13, samples);
        source.burst(samples, 80, 30, 5.0, 0.2, 16000, 50);
        push_sweep(l, 14, samples);
      end
    end
    progress("gates running past the next start of sweep");
    for (int i = 0; i < 12; i++) begin
      for (int l = 0; l < LANES; l++) begin
        source.burst(samples, 64, rand_range(10, 60), 4.0, 0.3, 14000, 100);
        push_sweep(l, 15, samples);
      end
    end
    progress("orphan samples after a sweep ended by a gap");
    for (int l = 0; l < LANES; l++) begin
      source.burst(samples, 60, 30, 6.0, 0.25, 10000, 50);
      push_sweep(l, 10, samples);
      push_idle(l, 2 + l);
      for (int n = 0; n < 3; n++) begin
        push_sample(l, 1'b0, 10, rand_range(-2000, 2000));
      end
      push_idle(l, 1);
      push_sweep(l, 13, samples);
    end
    drain_with_progress("gates");
    check_quiet_registers();
    clear_status();
  endtask

  // A sweep of 65,536 samples with peaks on its first and last sample
  task automatic test_long_sweep();
    int samples [$];
    logic [63:0] words [4];
    progress("configuring");
    set_spacing(0, 4096);
    write_flat_law(0, 20, 'h0100);
    words[0] = gpe_words::gate(65000, 300, 100000, 1'b1, 1'b0);
    words[1] = gpe_words::gate(65500, 100, 1000, 1'b0, 1'b0);
    words[2] = gpe_words::gate(0, 10, 1000, 1'b0, 1'b0);
    words[3] = gpe_words::gate(400, 300, 1000, 1'b0, 1'b1);
    write_gates(0, 0, 20, words);
    for (int l = 1; l < LANES; l++) begin
      set_spacing(l, rand_range(4, 40));
      for (int law = 0; law < 3; law++) begin
        write_random_law(l, law, 'h0080, 'h0300, 60);
        write_random_gates(l, 0, law, 150);
      end
    end
    enable_lanes((1 << LANES) - 1);
    progress("one sweep of 65536 samples on lane 0, short sweeps on the others");
    samples.delete();
    for (int n = 0; n < MAX_SWEEP; n++) begin
      samples.push_back(rand_range(-40, 40));
    end
    samples[0] = 30000;
    samples[1] = 12000;
    samples[2] = 3000;
    for (int n = 65080; n < 65120; n++) begin
      samples[n] = int'(20000.0 * $exp(-((real'(n) - 65100.0) / 6.0) ** 2) * $sin(2.0 * PI * 0.25 * real'(n) + 0.4));
    end
    for (int n = 65500; n < MAX_SWEEP; n++) begin
      samples[n] = int'(real'(n - 65499) * 800.0 * $sin(2.0 * PI * 0.25 * real'(n) + 0.4));
    end
    push_sweep(0, 20, samples);
    push_sample(0, 1'b0, 20, 1234);
    push_idle(0, 3);
    source.burst(samples, 100, 50, 5.0, 0.25, 10000, 50);
    push_sweep(0, 20, samples);
    // Keep the other lanes busy at the start and the end of the long sweep only, to save run time
    for (int phase = 0; phase < 2; phase++) begin
      while (feed.lanes[1].count() < (phase == 0 ? 3000 : feed.lanes[0].count())) begin
        for (int l = 1; l < LANES; l++) begin
          push_idle(l, rand_range(0, 3));
          push_echo_sweep(l, rand_range(0, 2), rand_range(MIN_SWEEP, 200), 14000);
        end
        align_lanes_from(1);
      end
      if (phase == 0) begin
        for (int l = 1; l < LANES; l++) begin
          push_idle(l, feed.lanes[0].count() - 3000 - feed.lanes[l].count());
        end
      end
    end
    drain_with_progress("long sweep");
    check_quiet_registers();
  endtask

  // Back-to-back sweeps of 4 to 32 samples; records may be lost, and are counted
  task automatic test_short_sweeps();
    logic [63:0] words [4];
    int law;
    progress("R5: configuring two laws with three peak gates");
    for (int l = 0; l < LANES; l++) begin
      set_spacing(l, 4);
      for (law = 0; law < 2; law++) begin
        write_random_law(l, law, 'h0100, 'h0200, 40);
        words[0] = gpe_words::gate(0, 32, random_threshold(), 1'b1, 1'b0);
        words[1] = gpe_words::gate(0, rand_range(4, 12), random_threshold(), 1'b0, 1'b0);
        words[2] = gpe_words::gate(rand_range(1, 3), rand_range(2, 30), random_threshold(), 1'b0, 1'b0);
        words[3] = gpe_words::gate(rand_range(0, 8), rand_range(2, 30), random_threshold(), 1'b0, 1'b1);
        write_gates(l, 0, law, words);
      end
    end
    enable_lanes((1 << LANES) - 1);
    losses_allowed = 1'b1;
    progress("back-to-back short sweeps with alternating laws");
    for (int i = 0; i < 160; i++) begin
      for (int l = 0; l < LANES; l++) begin
        push_echo_sweep(l, i % 2, rand_range(4, 32), 15000);
      end
    end
    drain_with_progress("short sweeps");
    progress("short sweeps with gaps");
    for (int i = 0; i < 40; i++) begin
      for (int l = 0; l < LANES; l++) begin
        push_echo_sweep(l, i % 2, rand_range(4, 32), 15000);
        push_idle(l, rand_range(0, 40));
      end
    end
    drain_with_progress("short sweeps with gaps");
    progress("sweeps of 46 to 49 samples, either side of the minimum length");
    for (int i = 0; i < 24; i++) begin
      for (int l = 0; l < LANES; l++) begin
        push_echo_sweep(l, i % 2, MIN_SWEEP - 2 + (i + l) % 4, 15000);
        push_idle(l, rand_range(0, 20));
      end
    end
    drain_with_progress("sweeps near the minimum length");
    settle_records();
    progress($sformatf("%0d records checked, %0d sweeps lost", records_checked, lost_sweeps));
    check_quiet_registers();
    clear_status();
    losses_allowed = 1'b0;
  endtask

  // A ring write timed against a datapath read of the same word
  task automatic ring_meets_datapath(int trial, bit gate_word_case);
    int l;
    int samples [$];
    longint base;
    realtime sos_time;
    realtime aim;
    logic [63:0] value;
    l = trial % LANES;
    bf_wait_empty();
    @(posedge clk_core);
    #1ns;
    base = core_edge;
    source.echo(samples, 64, 8000, 2, 100);
    for (int n = 0; n < 16; n++) begin
      samples[n] = 1000 + 10 * n;
    end
    for (int k = 0; k < LANES; k++) begin
      push_idle(k, 60);
      push_sweep(k, 0, samples);
      push_idle(k, 4);
      push_sweep(k, 0, samples);
    end
    sos_time = edge_time[base % 64] + 61.0 * period_ns;
    if (gate_word_case) begin
      value = gpe_words::gate(rand_range(0, 40), rand_range(4, 30), random_threshold(), rand_chance(50), 1'b0);
      aim = sos_time + (12.5 + real'(trial % 16 - 8)) * period_ns - 70.0;
      ring_write_at(gate_address(l, 0, 0, 1), value, aim);
    end else begin
      value = {32'd0, 16'(rand_range('h0080, 'h0300)), 16'(rand_range(-20, 20))};
      aim = sos_time + real'(trial % 16 - 8) * period_ns - 70.0;
      ring_write_at(tcg_address(l, 0, 0), value, aim);
    end
    bf_wait_empty();
  endtask

  // Clear LANE_ENABLE while every lane has a short sweep in flight, or one lane a long sweep running
  task automatic probe_trial(int trial);
    int samples [$];
    int lengths [LANES];
    int stop;
    longint base;
    realtime start_time;
    realtime aim;
    string text;
    bf_wait_empty();
    repeat (LATENCY + 8) begin
      @(posedge clk_core);
    end
    for (int l = 0; l < LANES; l++) begin
      probe_lane[l] = 1'b1;
    end
    @(posedge clk_core);
    #1ns;
    base = core_edge;
    for (int l = 0; l < LANES; l++) begin
      if (trial % 4 == 3 && l == (trial / 4) % LANES) begin
        lengths[l] = 90;
        push_idle(l, 10);
      end else begin
        lengths[l] = 4 + (trial + l) % 5;
        push_idle(l, 40 + 5 * l);
      end
      source.echo(samples, lengths[l], 12000, 1, 200);
      push_sweep(l, trial % 2, samples);
    end
    start_time = edge_time[base % 64] + period_ns;
    aim = start_time + 40.0 * period_ns - 100.0 + real'(trial % 12) * 8.0;
    ring_write_at(REG_LANE_ENABLE, 64'h0, aim);
    while (reg_lane_enable != 0) begin
      @(posedge clk_core);
    end
    bf_wait_empty();
    repeat (LATENCY + 4) begin
      @(posedge clk_core);
    end
    text = "";
    for (int l = 0; l < LANES; l++) begin
      stop = probe_resolve(l);
      text = {text, stop < 0 ? $sformatf(", lane %0d after its %0d samples", l, lengths[l])
                             : $sformatf(", lane %0d at sample %0d of %0d", l, stop, lengths[l])};
    end
    progress($sformatf("trial %0d stopped%s", trial, text));
    enable_lanes((1 << LANES) - 1);
  endtask

  // Register ring: back-to-back frames, meeting reads, malformed frames and register rules
  task automatic test_ring();
    int address;
    int addresses [$];
    logic [63:0] value;
    int kind;
    logic [7:0] bytes [$];
    int laws [LANES];
    setup_standard(2, 48);
    for (int l = 0; l < LANES; l++) begin
      write_random_gates(l, 1, 0, 48);
      write_random_gates(l, 1, 1, 48);
    end

    progress("R7: 32 shortest write frames back to back during start-of-sweep reads");
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 80; i++) begin
        laws[0] = i % 2;
        laws[1] = i % 2;
        laws[2] = (i + 1) % 2;
        push_firing(laws, MIN_SWEEP, MIN_SWEEP, 0, 0, 10000);
      end
      repeat (30) begin
        @(posedge clk_core);
      end
      addresses.delete();
      for (int i = 0; i < 32; i++) begin
        kind = (i + round) % 7;
        case (kind)
          0: begin
            address = rand_chance(50) ? REG_SPACING + rand_range(0, LANES - 1) : rand_range(5, 7);
            if (address >= REG_SPACING) begin
              value = 64'(reg_spacing[address - REG_SPACING]);
            end else begin
              value = 64'(rand32());
            end
          end
          1: begin
            address = rand_chance(50) ? rand_range('h10, 'h1F) : (rand_chance(50) ? REG_ID : REG_SWEEP_COUNT + rand_range(0, 3));
            value = 64'(rand32());
          end
          2, 3: begin
            address = tcg_address(rand_range(0, LANES - 1), rand_range(2, NUM_LAWS - 1), rand_range(0, 15));
            value = {32'd0, rand32()};
          end
          default: begin
            address = gate_address(rand_range(0, LANES - 1), rand_range(0, 1), rand_range(2, NUM_LAWS - 1), rand_range(0, 3));
            value = {rand32(), rand32()};
          end
        endcase
        if (kind <= 3 || i % 4 == 0) begin
          addresses.push_back(address);
        end
        ring_write(address, value);
      end
      progress($sformatf("reading back %0d addresses", addresses.size()));
      foreach (addresses[i]) begin
        ring_read(addresses[i]);
        if (i % 3 == 2) begin
          ring_sync();
        end
      end
      ring_sync();
      bf_wait_empty();
    end
    settle_records();

    progress("ring writes that meet breakpoint reads of the same word");
    for (int trial = 0; trial < 16; trial++) begin
      ring_meets_datapath(trial, 1'b0);
    end
    progress("ring writes that meet gate staging reads of the same word");
    for (int trial = 0; trial < 16; trial++) begin
      ring_meets_datapath(trial, 1'b1);
    end
    for (int l = 0; l < LANES; l++) begin
      ring_read(tcg_address(l, 0, 0));
      ring_read(gate_address(l, 0, 0, 1));
      ring_sync();
    end
    settle_records();

    progress("malformed frames and frames for another station");
    bytes = '{8'(STATION), 8'h12, 8'h00, 8'h08, 8'h05};
    ring_send(bytes);
    ring_fetch();
    bytes = '{8'(STATION), 8'h14, 8'h00, 8'h08, 8'h05, 8'h00, 8'h00, 8'h00};
    ring_send(bytes);
    ring_write('h0100, 64'h1234);
    if (TCG_WORDS < 'h400) begin
      ring_write('h1000 + TCG_WORDS, 64'h1234);
    end
    ring_write('h1C05, 64'h1234);
    ring_write('h2000 + GATE_WORDS, 64'h1234);
    ring_fetch();
    bytes = '{8'(STATION), 8'h22, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_send(bytes);
    bytes = '{8'h22, 8'h12, 8'h00, 8'h08, 8'h05, 8'h00};
    ring_send(bytes);
    bytes = '{8'h20, 8'h14, 8'h10, 8'h00, 8'hEF, 8'hBE, 8'hAD, 8'hDE};
    ring_send(bytes);
    ring_fetch();
    ring_fetch();
    ring_check_register(REG_SPACING);
    ring_read(tcg_address(0, 0, 0));
    ring_sync();

    progress("register rules");
    ring_write(REG_ID, 64'h1111);
    ring_write(REG_SWEEP_COUNT, 64'h0055);
    ring_write('h0B, 64'h0033);
    ring_write('h0F, 64'h0044);
    ring_fence();
    for (int a = 0; a < 'h20; a++) begin
      ring_read(a);
      if (a % 3 == 2) begin
        ring_sync();
      end
    end
    ring_sync();

    progress("spacing below 4, and lanes enabled by one write");
    enable_lanes(0);
    set_spacing(0, 2);
    set_spacing(1, 0);
    enable_lanes((1 << LANES) - 1);
    for (int i = 0; i < 6; i++) begin
      laws[0] = 0;
      laws[1] = 1;
      laws[2] = i % 2;
      push_firing(laws, MIN_SWEEP, 90, 3, 2, 12000);
    end
    drain_with_progress("firings");
    for (int l = 0; l < LANES; l++) begin
      push_echo_sweep(l, 0, 60, 9000);
    end
    bf_wait_empty();
    settle_records();
    enable_lanes(0);
    enable_lanes((1 << LANES) - 1);
    for (int i = 0; i < 3; i++) begin
      laws[0] = 1;
      laws[1] = 0;
      laws[2] = 1;
      push_firing(laws, MIN_SWEEP, 70, 3, 1, 12000);
    end
    bf_wait_empty();
    check_quiet_registers();

    progress("LANE_ENABLE cleared with samples in flight");
    for (int trial = 0; trial < 24; trial++) begin
      probe_trial(trial);
    end
    settle_records();

    progress("reads of unmapped addresses, which must go unanswered");
    unmapped_addresses(addresses);
    foreach (addresses[i]) begin
      ring_read(addresses[i]);
      ring_fetch();
    end

    progress("14 reads back to back, which overflow the request FIFO");
    begin
      int gains [16];
      int slopes [16];
      for (int k = 0; k < 16; k++) begin
        gains[k] = 'h5A00 + k;
        slopes[k] = rand_range(-100, 100);
      end
      write_law(0, 28, gains, slopes);
    end
    ring_fence();
    overflow_reads = 0;
    overflow_watch = 1'b1;
    for (int k = 0; k < 14; k++) begin
      void'(ring_post(RING_READ, tcg_address(0, 28, k), '0, 1, 0.0));
    end
    ring_fetch();
    overflow_watch = 1'b0;
    ring_sync();
    progress("core reset after the overflow, with no read waiting");
    pulse_resets(1'b1, 1'b0, 120.0);
    repeat (8) begin
      @(posedge ring_clk);
    end
    ring_expect_quiet();
    check_quiet_registers();
  endtask

  // Firings in which the leader starts first and the other lanes 1 to 3 cycles later; returns the cycles of
  // the first firing
  function automatic int push_skewed_firings(int iteration, int firings);
    int samples [$];
    int leader;
    int skew;
    int first_block;
    leader = iteration % LANES;
    first_block = 0;
    for (int f = 0; f < firings; f++) begin
      for (int l = 0; l < LANES; l++) begin
        if (l == leader) begin
          skew = 0;
        end else if (l == (leader + 1) % LANES) begin
          skew = 1 + (iteration / LANES) % 3;
        end else begin
          skew = 3;
        end
        push_idle(l, skew);
        source.echo(samples, rand_range(MIN_SWEEP, MIN_SWEEP + 4), 11000, rand_range(0, 3), rand_range(0, 300));
        push_sweep(l, f % 2, samples);
      end
      align_lanes();
      if (f == 0) begin
        first_block = bf_pending_max();
      end
    end
    return first_block;
  endfunction

  // Forget the banks of counts that the lanes will reach again only after wrapping
  function automatic void forget_far_counts();
    for (int d = 32; d < 224; d++) begin
      if (bank_of_count.exists((lane_count[0] + d) & 255)) begin
        bank_of_count.delete((lane_count[0] + d) & 255);
      end
    end
  endfunction

  // R8: a bank swap written at every ring cycle across a firing
  task automatic test_bank_swap();
    int laws [LANES];
    longint base;
    realtime firing_time;
    realtime aim;
    int iterations;
    int block;
    setup_standard(2, 60);
    progress("configuring the second bank");
    for (int l = 0; l < LANES; l++) begin
      write_random_gates(l, 1, 0, 60);
      write_random_gates(l, 1, 1, 60);
    end
    ring_fence();
    bank_agreement = 1'b1;
    bank_of_count.delete();
    iterations = 26;
    for (int it = 0; it < iterations; it++) begin
      bf_wait_empty();
      @(posedge clk_core);
      #1ns;
      base = core_edge;
      block = 0;
      for (int f = 0; f < 4; f++) begin
        laws[0] = f % 2;
        laws[1] = f % 2;
        laws[2] = (f + it) % 2;
        push_firing(laws, 56, 60, 3, 2, 11000);
        if (f == 0) begin
          block = bf_pending_max();
        end
      end
      firing_time = edge_time[base % 64] + real'(1 + block) * period_ns;
      aim = firing_time + real'(it - iterations / 2) * 20.0;
      ring_write_at(REG_BANK_SWAP, 64'((1 << LANES) - 1), aim);
      bf_wait_empty();
      if (it % 6 == 5) begin
        progress($sformatf("%0d of %0d swaps", it + 1, iterations));
      end
    end
    settle_records();
    bank_agreement = 1'b0;
    check_quiet_registers();

    progress("swap of one lane, replaced by a swap of two");
    ring_write(REG_BANK_SWAP, 64'h1);
    ring_fence();
    ring_check_register(REG_BANK_SWAP);
    ring_write(REG_BANK_SWAP, 64'h3);
    ring_fence();
    ring_check_register(REG_BANK_SWAP);
    for (int f = 0; f < 3; f++) begin
      laws[0] = 0;
      laws[1] = 1;
      laws[2] = 0;
      push_firing(laws, 56, 70, 3, 2, 11000);
    end
    bf_wait_empty();
    check_quiet_registers();

    progress("swaps while the sweep counts pass 127, 128, 255 and 0");
    enable_lanes(0);
    enable_lanes((1 << LANES) - 1);
    block = 0;
    for (int l = 1; l < LANES; l++) begin
      if (lane_bank[l] != lane_bank[0]) begin
        block |= 1 << l;
      end
    end
    if (block != 0) begin
      progress($sformatf("swapping lane mask %03b to put every lane on one bank", block));
      ring_write(REG_BANK_SWAP, 64'(block));
      ring_fence();
      void'(push_skewed_firings(0, 2));
      bf_wait_empty();
    end
    bank_agreement = 1'b1;
    bank_of_count.delete();
    iterations = 90;
    for (int it = 0; it < iterations; it++) begin
      bf_wait_empty();
      forget_far_counts();
      @(posedge clk_core);
      #1ns;
      base = core_edge;
      block = push_skewed_firings(it, 3);
      firing_time = edge_time[base % 64] + real'(1 + block) * period_ns;
      aim = firing_time - 160.0 + real'(it % 25) * 6.0;
      ring_write_at(REG_BANK_SWAP, 64'((1 << LANES) - 1), aim);
      bf_wait_empty();
      if (it % 15 == 14) begin
        progress($sformatf("%0d of %0d swaps, lane 0 at sweep count %0d", it + 1, iterations, lane_count[0]));
      end
    end
    settle_records();
    bank_agreement = 1'b0;
    check_quiet_registers();

    progress("both resets, then the swaps that enabling a lane clears");
    settle_all();
    power_up();
    test_enable_clears_swap();
    settle_all();
    power_up();
    test_reenable_clears_swap();
  endtask

  // Bank swap and lane enable

  localparam int SWAP_LAW = 0;

  // A law, and gate words of banks 0 and 1 whose windows differ, so that the flags and records of a sweep tell
  // its bank
  task automatic swap_enable_setup(int length);
    logic [63:0] words [4];
    progress("configuring a law whose gate banks differ");
    for (int l = 0; l < LANES; l++) begin
      set_spacing(l, rand_range(16, 40));
      write_random_law(l, SWAP_LAW, 'h0080, 'h0300, 60);
      for (int bank = 0; bank < 2; bank++) begin
        words[0] = gpe_words::gate(rand_range(0, 8) + 24 * bank, length / 2, random_threshold(), 1'b1, 1'b0);
        for (int g = 1; g < 4; g++) begin
          words[g] = gpe_words::gate(length / 8 * g + 20 * bank, length / 4 + 16 * bank, random_threshold(),
                                     rand_chance(40), 1'b0);
        end
        write_gates(l, bank, SWAP_LAW, words);
      end
    end
    ring_fence();
  endtask

  // Check the bank of every logged record of a lane: bank 0 before the given sweep count and bank 1 from it,
  // or bank 0 throughout for a count of 0
  function automatic void expect_record_banks(string what, int l, int swap_count);
    record_t r;
    int records;
    int wrong;
    bit planned;
    records = 0;
    wrong = 0;
    foreach (record_log[i]) begin
      r = record_log[i];
      if (r.lane != l) begin
        continue;
      end
      records++;
      planned = swap_count > 0 && r.sweep >= swap_count;
      if (r.bank != planned) begin
        wrong++;
        if (wrong <= 4) begin
          report_error($sformatf("%s: lane %0d sweep %0d gate %0d record carries bank %0d, expected bank %0d", what, l,
                                 r.sweep, r.gate, r.bank, planned));
        end
      end
    end
    check_count++;
    if (records == 0) begin
      report_error($sformatf("%s: lane %0d delivered no record", what, l));
    end else if (wrong == 0) begin
      progress($sformatf("%s: lane %0d, %0d records on the planned banks", what, l, records));
    end
  endfunction

  // Start-up order: a swap armed while every lane is disabled at count 0, then the enable that clears it. The
  // first sweep, count 1, would otherwise meet the pending target.
  task automatic test_enable_clears_swap();
    localparam int LENGTH = 300;
    int all;
    all = (1 << LANES) - 1;
    swap_enable_setup(LENGTH);
    record_log.delete();
    record_logging = 1'b1;
    progress("bank swap of every lane while all are disabled at sweep count 0");
    ring_write(REG_BANK_SWAP, 64'(all));
    ring_fence();
    expect_register("swap armed before the enable", REG_BANK_SWAP, 16'(all << 4));
    progress("every lane enabled by one write");
    enable_lanes(all);
    expect_register("after the enable", REG_BANK_SWAP, 16'h0000);
    for (int f = 0; f < 3; f++) begin
      for (int l = 0; l < LANES; l++) begin
        push_echo_sweep(l, SWAP_LAW, LENGTH, 12000);
        push_idle(l, rand_range(0, 6));
      end
    end
    align_lanes();
    bf_wait_empty();
    settle_records();
    for (int l = 0; l < LANES; l++) begin
      expect_record_banks("start-up order", l, 0);
    end
    expect_register("after three sweeps", REG_BANK_SWAP, 16'h0000);
    record_logging = 1'b0;
    check_quiet_registers();
  endtask

  // Lane 0 turned off and on while a swap of lanes 0 and 1 waits for count 7. Enabling lane 0 clears its count
  // and its pending swap, and lane 1 swaps as planned.
  task automatic test_reenable_clears_swap();
    localparam int LENGTH = 100;
    swap_enable_setup(LENGTH);
    progress("lane 1 alone for five sweeps, then lanes 0 and 1 for one");
    enable_lanes('b010);
    for (int i = 0; i < 5; i++) begin
      push_echo_sweep(1, SWAP_LAW, LENGTH, 12000);
      push_idle(1, rand_range(0, 6));
    end
    bf_wait_empty();
    enable_lanes('b011);
    push_echo_sweep(0, SWAP_LAW, LENGTH, 12000);
    push_idle(1, 2);
    push_echo_sweep(1, SWAP_LAW, LENGTH, 12000);
    bf_wait_empty();
    settle_records();
    expect_register("lane 0 enabled later", REG_SWEEP_COUNT + 0, 16'd1);
    expect_register("lane 1 enabled first", REG_SWEEP_COUNT + 1, 16'd6);

    progress("bank swap of lanes 0 and 1, S = 6, then lane 0 off and on again");
    ring_write(REG_BANK_SWAP, 64'b011);
    ring_fence();
    expect_register("swap armed for count 7", REG_BANK_SWAP, 16'h0030);
    enable_lanes('b010);
    enable_lanes('b011);
    expect_register("lane 0 enabled again", REG_BANK_SWAP, 16'h0020);

    record_log.delete();
    record_logging = 1'b1;
    for (int f = 0; f < 9; f++) begin
      for (int l = 0; l < 2; l++) begin
        push_idle(l, rand_range(0, 3));
        push_echo_sweep(l, SWAP_LAW, LENGTH, 12000);
      end
      align_lanes();
      push_idle(0, 2);
      push_idle(1, 2);
    end
    bf_wait_empty();
    settle_records();
    expect_record_banks("lane 0 enabled again", 0, 0);
    expect_record_banks("lane 1 kept its swap", 1, 7);
    expect_register("after nine sweeps", REG_BANK_SWAP, 16'h0002);
    expect_register("after nine sweeps", REG_SWEEP_COUNT + 0, 16'd9);
    expect_register("after nine sweeps", REG_SWEEP_COUNT + 1, 16'd15);
    record_logging = 1'b0;
    check_quiet_registers();
  endtask

  // Time of the next falling edge of the ring clock
  function automatic realtime next_ring_negedge(realtime t);
    realtime moment;
    moment = ring_phase_ns + 20.0;
    while (moment <= t) begin
      moment += RING_PERIOD;
    end
    return moment;
  endfunction

  // R6: one reset at a chosen delay from the last byte of a write frame
  task automatic reset_trial(int trial, int kind, realtime delay);
    bit core;
    bit ring;
    int l;
    int address;
    int second_address;
    logic [63:0] value;
    logic [63:0] second_value;
    logic [7:0] bytes [$];
    realtime last_byte;
    realtime hit;
    int errors_before;
    string which;
    errors_before = error_count;
    core = kind != 1;
    ring = kind != 0;
    if (reg_lane_enable == 0) begin
      traffic_on = 1'b0;
      bf_wait_empty();
      enable_lanes((1 << LANES) - 1);
    end
    traffic_on = 1'b1;
    repeat (rand_range(20, 60)) begin
      @(posedge clk_core);
    end
    l = rand_range(0, LANES - 1);
    if (rand_chance(50)) begin
      address = tcg_address(l, 30, rand_range(0, 3));
      value = {32'd0, rand32()};
      second_address = tcg_address(l, 31, rand_range(0, 3));
      second_value = {32'd0, rand32()};
    end else begin
      address = gate_address(l, 1, 30, rand_range(0, 3));
      value = {rand32(), rand32()};
      second_address = gate_address(l, 1, 31, rand_range(0, 3));
      second_value = {rand32(), rand32()};
    end
    if (trial % 4 == 1) begin
      second_address = address;
    end
    if (trial % 2 == 1) begin
      ring_read(tcg_address(rand_range(0, LANES - 1), 31, rand_range(0, 3)));
    end
    write_frame(address, value, bytes);
    last_byte = next_ring_negedge($realtime) + 20.0 + RING_PERIOD * real'(bytes.size() - 1);
    hit = last_byte + delay;
    fork
      ring_send(bytes);
      begin
        if (hit > $realtime) begin
          #(hit - $realtime);
        end
        if (core) begin
          traffic_on = 1'b0;
        end
        fork
          pulse_resets(core, ring, 120.0);
          if (core) begin
            bf_flush();
            for (int k = 0; k < LANES; k++) begin
              push_sample(k, 1'b1, 0, rand_range(-1000, 1000));
            end
          end
        join
      end
    join
    ring_write(second_address, second_value);
    ring_sync();
    ring_read(address);
    if (second_address != address) begin
      ring_read(second_address);
    end
    ring_sync();
    if (core) begin
      case (trial % 3)
        0: begin
          ring_read(REG_LANE_ENABLE);
          ring_read(REG_STATUS);
          ring_read(REG_LOST_COUNT);
        end
        1: begin
          ring_read(REG_SPACING + l);
          ring_read(REG_SWEEP_COUNT + l);
          ring_read(REG_BANK_SWAP);
        end
        default: begin
          ring_read(REG_ID);
        end
      endcase
    end
    ring_expect_quiet();
    if (error_count > errors_before) begin
      which = core ? "core" : "ring";
      if (core && ring) begin
        which = "core and ring";
      end
      progress($sformatf("trial %0d failed: %s reset at %0.1f ns from the last byte of the write to %h, then a write to %h",
                         trial, which, delay, address, second_address));
    end
  endtask

  task automatic test_resets();
    int trials;
    int kind;
    realtime delay;
    realtime shift;
    setup_standard(3, 100);
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 4; k++) begin
        ring_write(tcg_address(l, 30, k), {32'd0, rand32()});
        ring_write(tcg_address(l, 31, k), {32'd0, rand32()});
        ring_write(gate_address(l, 1, 30, k), {rand32(), rand32()});
        ring_write(gate_address(l, 1, 31, k), {rand32(), rand32()});
      end
    end
    ring_fence();
    traffic_laws = 3;
    traffic_low = MIN_SWEEP;
    traffic_high = 100;
    traffic_on = 1'b1;
    shift = (seed % 2 == 0) ? 18.75 : 0.0;
    trials = 48;
    fork
      traffic_loop();
      begin
        for (int t = 0; t < trials; t++) begin
          kind = t % 3;
          delay = -240.0 + real'(t / 3) * 37.5 + shift + real'(rand_range(0, 4000)) / 1000.0;
          reset_trial(t, kind, delay);
          if (t % 6 == 5) begin
            progress($sformatf("%0d of %0d resets, the last at %0.1f ns from the frame's last byte", t + 1, trials, delay));
          end
        end
        traffic_on = 1'b0;
        traffic_stop = 1'b1;
      end
    join
    bf_wait_empty();
    if (reg_lane_enable == 0) begin
      enable_lanes((1 << LANES) - 1);
    end
    check_quiet_registers();
    progress($sformatf("%0d read answers with data, %0d ABORTED", answers_data, answers_aborted));
  endtask

  // Back-to-back sweeps of exactly M samples in every lane, with the longest stalls that the rule allows as
  // often as it allows them. Each segment starts the lanes at its own skews and the stalls at its own phase to
  // the sweeps.
  task automatic stall_worst_case();
    localparam int SEGMENTS = 6;
    localparam int SWEEPS = 120;
    localparam int PERIOD = STALL_LIMIT + MIN_SWEEP;
    int skews [SEGMENTS][LANES] = '{'{0, 0, 0}, '{0, 1, 2}, '{0, 16, 32}, '{3, 0, 1}, '{47, 0, 20}, '{9, 30, 0}};
    int phase;
    progress($sformatf("worst case: back-to-back sweeps of %0d samples in every lane, cmp_rec_ready low %0d and high %0d",
                       MIN_SWEEP, STALL_LIMIT, MIN_SWEEP));
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      phase = segment * PERIOD / SEGMENTS + rand_range(0, 7);
      bf_wait_empty();
      @(negedge clk_core);
      for (int l = 0; l < LANES; l++) begin
        push_idle(l, skews[segment][l]);
        for (int i = 0; i < SWEEPS; i++) begin
          push_echo_sweep(l, (i + l) % 2, MIN_SWEEP, 12000);
        end
      end

      // Enter the pattern a chosen number of cycles into its period
      ready_low_cycles = STALL_LIMIT;
      ready_high_cycles = MIN_SWEEP;
      ready_state = phase < MIN_SWEEP;
      ready_run = ready_state ? phase : phase - MIN_SWEEP;
      ready_mode = READY_PATTERN;
      bf_wait_empty();
      repeat (4 * MIN_SWEEP) begin
        @(posedge clk_core);
      end
      ready_mode = READY_HIGH;
      settle_records();
      progress($sformatf("worst case: %0d sweeps per lane at skews %0d, %0d and %0d, stalls at phase %0d, %0d records checked",
                         SWEEPS, skews[segment][0], skews[segment][1], skews[segment][2], phase, records_checked));
    end
    expect_register("after the worst case", REG_LOST_COUNT, 16'h0000);
    check_quiet_registers();
  endtask

  // Stalls at the edge of the rule, each one just after a sweep of lane 0 ends with three divisions to come.
  // Lanes 1 and 2 end their sweeps 19 and 20 cycles later, with divisions on every other sweep, so that their
  // records reach the FIFO first. A stall of M cycles makes lane 0 drop a sweep here.
  task automatic stall_edge_case();
    localparam int LOW = STALL_LIMIT;
    localparam int LAW = 6;
    localparam int SWEEPS = 44;
    localparam int FIRST_DELAY = 8;
    logic [63:0] divided [4];
    logic [63:0] crossing [4];
    int samples [$];
    gpe_sweep last;
    int starts;
    int stalls;
    real envelope;
    progress("edge case: gates with divisions on lane 0, lanes 1 and 2 ending 19 and 20 cycles later");
    for (int g = 0; g < 4; g++) begin
      divided[g] = gpe_words::gate(0, MIN_SWEEP, 1, 1'b0, 1'b0);
      crossing[g] = gpe_words::gate(0, MIN_SWEEP, 1, 1'b1, 1'b0);
    end
    for (int l = 0; l < LANES; l++) begin
      set_spacing(l, 16);
      write_flat_law(l, LAW, 'h0100);
      write_flat_law(l, LAW + 1, 'h0100);
      write_gates(l, 0, LAW, divided);
      write_gates(l, 0, LAW + 1, crossing);
    end
    ring_fence();
    for (int n = 0; n < MIN_SWEEP; n++) begin
      envelope = 8000.0 * $exp(-((n - 24.0) / 6.0) * ((n - 24.0) / 6.0));
      samples.push_back(int'(envelope * $cos(2.0 * 3.14159265 * 0.2 * n)));
    end

    // Queue back-to-back sweeps with the skews
    bf_wait_empty();
    settle_records();
    @(negedge clk_core);
    push_idle(1, 19);
    push_idle(2, 20);
    for (int k = 0; k < SWEEPS; k++) begin
      push_sweep(0, LAW, samples);
      push_sweep(1, LAW + k % 2, samples);
      push_sweep(2, LAW + k % 2, samples);
    end

    // Stall after every other sweep of lane 0, one cycle later each time
    last = lane_sweep[0];
    starts = 0;
    stalls = 0;
    while (starts < SWEEPS && bf_pending(0) > 0) begin
      @(posedge clk_core);
      #1ns;
      if (lane_sweep[0] == last) begin
        continue;
      end
      last = lane_sweep[0];
      starts++;
      if (starts < 5 || starts % 2 == 0) begin
        continue;
      end
      repeat (FIRST_DELAY + stalls) begin
        @(posedge clk_core);
      end
      #1ns;
      ready_mode = READY_LOW;
      repeat (LOW) begin
        @(negedge clk_core);
      end
      #1ns;
      ready_mode = READY_HIGH;
      stalls++;
    end
    bf_wait_empty();
    settle_records();
    progress($sformatf("edge case: %0d stalls of %0d cycles, %0d records checked", stalls, LOW,
                       records_checked));
    expect_register("after the edge case", REG_LOST_COUNT, 16'h0000);
    check_quiet_registers();
  endtask

  // Records held by cmp_rec_ready: bounded stalls lose nothing, a long stall overflows
  task automatic test_stall();
    int laws [LANES];
    setup_standard(2, 60);
    progress("bounded stalls, which must lose no record");
    ready_mode = READY_BOUNDED;
    for (int i = 0; i < 60; i++) begin
      laws[0] = i % 2;
      laws[1] = (i + 1) % 2;
      laws[2] = i % 2;
      push_firing(laws, MIN_SWEEP, 64, 3, 0, 12000);
    end
    drain_with_progress("bounded stalls");
    ready_mode = READY_HIGH;
    settle_records();
    check_quiet_registers();
    stall_worst_case();
    stall_edge_case();

    progress("cmp_rec_ready held low until records overflow");
    losses_allowed = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      stall_lost_seen[l] = 1'b0;
    end
    stall_delivered = 0;
    @(negedge clk_core);
    ready_mode = READY_LOW;
    stall_begin_edge = core_edge + 1;
    stall_release_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    stall_watch = 1'b1;
    for (int i = 0; i < 14; i++) begin
      laws[0] = i % 2;
      laws[1] = i % 2;
      laws[2] = (i + 1) % 2;
      push_firing(laws, MIN_SWEEP, 64, 3, 0, 12000);
    end
    repeat (800) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    ready_mode = READY_HIGH;
    stall_release_edge = core_edge + 1;
    for (int i = 0; i < 8; i++) begin
      laws[0] = 1;
      laws[1] = 0;
      laws[2] = 1;
      push_firing(laws, MIN_SWEEP, 64, 3, 0, 12000);
    end
    drain_with_progress("after the stall");
    settle_records();
    stall_watch = 1'b0;
    progress($sformatf("%0d records of the stalled period delivered, %0d sweeps lost", stall_delivered, lost_sweeps));
    if (stall_delivered < 4 * LANES + LANES || stall_delivered > 8 * LANES) begin
      report_error($sformatf("%0d records kept through the stall, the packer and lanes hold %0d to %0d",
                             stall_delivered, 4 * LANES + LANES, 8 * LANES));
    end
    if (lost_sweeps == 0) begin
      report_error("the long stall lost no record");
    end
    check_quiet_registers();
    clear_status();
    losses_allowed = 1'b0;
  endtask

  // Random traffic within the guarantees
  task automatic test_random();
    int laws [LANES];
    int l;
    setup_standard(4, 150);
    ready_mode = READY_BOUNDED;
    for (int phase = 0; phase < 2; phase++) begin
      progress($sformatf("random firings, phase %0d", phase + 1));
      for (int i = 0; i < 50; i++) begin
        for (int k = 0; k < LANES; k++) begin
          laws[k] = rand_range(0, 3);
        end
        push_firing(laws, MIN_SWEEP, 260, 3, rand_range(0, 12), rand_range(2000, 30000));
        if (rand_chance(20)) begin
          l = rand_range(0, LANES - 1);
          push_idle(l, 1);
          push_sample(l, 1'b0, 0, rand_range(-500, 500));
          align_lanes();
        end
      end
      while (bf_pending_max() > 0) begin
        l = rand_range(0, LANES - 1);
        ring_read(rand_chance(50) ? tcg_address(l, rand_range(0, 3), rand_range(0, 15))
                                  : gate_address(l, 0, rand_range(0, 3), rand_range(0, 3)));
        if (pending_reads.size() >= 4 || rand_chance(30)) begin
          ring_sync();
        end
        repeat (rand_range(0, 3)) begin
          @(posedge ring_clk);
        end
      end
      ring_sync();
      settle_records();
      ready_mode = READY_HIGH;
      check_quiet_registers();
      clear_status();
      enable_lanes(0);
      for (int k = 0; k < LANES; k++) begin
        set_spacing(k, rand_range(4, 64));
        write_random_gates(k, 0, rand_range(0, 3), 200);
      end
      enable_lanes((1 << LANES) - 1);
      ready_mode = READY_BOUNDED;
    end
    ready_mode = READY_HIGH;
  endtask

  // March C- through the ring over every TCG and gate word of every lane, once for each data background
  task automatic test_memory_march();
    int l;
    int kind;
    int words;
    int width;
    int base;
    int last;
    longint start;
    longint cycles;
    longint kind_cycles [2];
    longint total_cycles;
    longint checked_before;
    int mismatches_before;
    string kind_name [2];
    kind_name = '{"TCG", "gate"};
    kind_cycles = '{0, 0};
    progress($sformatf("March C- over the TCG and gate words of %0d lanes, %0d laws, with %0d data backgrounds", LANES, NUM_LAWS,
                       MARCH_BACKGROUNDS));
    for (int b = 0; b < MARCH_BACKGROUNDS; b++) begin
      for (int memory = 0; memory < 2 * LANES; memory++) begin
        l = memory / 2;
        kind = memory % 2;
        words = kind == 0 ? TCG_WORDS : GATE_WORDS;
        width = kind == 0 ? 32 : 64;
        base = (kind == 0 ? 'h1000 : 'h2000) + 'h400 * l;
        start = ring_edge;
        checked_before = memory_reads_checked;
        mismatches_before = memory_mismatches;
        for (int e = 0; e < MARCH_ELEMENTS; e++) begin
          last = gpe_march::post_element(ring_queue, e, base, words, width, gpe_march::background(b, width));
          ring_issued = last;
          ring_wait_done(last);
        end
        cycles = ring_edge - start;
        kind_cycles[kind] += cycles;
        progress($sformatf("%s background, lane %0d %s memory: %0d words, %0d reads matched, %0d mismatched, %0d ring_clk cycles",
                           gpe_march::background_name(b), l, kind_name[kind], words,
                           memory_reads_checked - checked_before, memory_mismatches - mismatches_before, cycles));
        if (memory_reads_checked - checked_before + memory_mismatches - mismatches_before != gpe_march::reads(words)) begin
          report_error($sformatf("lane %0d %s memory: %0d reads answered, the march made %0d", l, kind_name[kind],
                                 memory_reads_checked - checked_before + memory_mismatches - mismatches_before,
                                 gpe_march::reads(words)));
        end
      end
    end

    // Report tester time at the nominal ring_clk
    total_cycles = kind_cycles[0] + kind_cycles[1];
    for (int k = 0; k < 2; k++) begin
      progress($sformatf("%s memories: %0d ring_clk cycles, %0.3f ms at 25 MHz", kind_name[k], kind_cycles[k],
                         real'(kind_cycles[k]) * RING_PERIOD / 1.0e6));
    end
    progress($sformatf("whole march: %0d ring_clk cycles, %0.3f ms at 25 MHz", total_cycles,
                       real'(total_cycles) * RING_PERIOD / 1.0e6));
    progress($sformatf("March C- %s: %0d reads checked, %0d mismatched", memory_mismatches == 0 ? "passed" : "failed",
                       memory_reads_checked + memory_mismatches, memory_mismatches));
  endtask

  // First-peak mode

  localparam int UNITY_GAIN = 'h0100;
  localparam int BLOCK_THRESHOLD = 4000;

  // Lengths of the low stretches between two samples at or above the threshold, from the first such sample on
  function automatic void low_stretches(int env [$], int threshold, output int stretches [$]);
    int run;
    bit started;
    stretches.delete();
    started = 1'b0;
    run = 0;
    foreach (env[n]) begin
      if (env[n] >= threshold) begin
        if (started && run > 0) begin
          stretches.push_back(run);
        end
        started = 1'b1;
        run = 0;
      end else if (started) begin
        run++;
      end
    end
  endfunction

  // Level blocks of 1500 and 2000 apart by a dip, which a blip of 1500 splits in two where second_dip is not negative
  function automatic void dip_samples(int dip, int second_dip, output int samples [$]);
    gpe_trace trace;
    int second;
    second = second_dip < 0 ? 0 : 3 + second_dip;
    trace = new(30 + 20 + dip + second + 20 + 40);
    trace.add_block(30, 20, 1500);
    if (second_dip >= 0) begin
      trace.add_block(50 + dip, 3, 1500);
    end
    trace.add_block(50 + dip + second, 20, 2000);
    trace.take(samples);
  endfunction

  // Search dips whose low stretches are exactly low samples long
  function automatic bit place_dips(int low, bit blip, output int samples [$]);
    int env [$];
    int stretches [$];
    int dip;
    int second;
    second = blip ? low : -1;
    for (int step = 0; step < 2; step++) begin
      for (int trial = (low > 6 ? low - 6 : 0); trial < low + 16; trial++) begin
        dip_samples(step == 0 ? trial : dip, step == 0 ? second : trial, samples);
        flat_envelope(samples, UNITY_GAIN, env);
        low_stretches(env, BLOCK_THRESHOLD, stretches);
        if (step == 0 && (low == 0 ? stretches.size() == 0 : stretches.size() > 0 && stretches[0] == low)) begin
          dip = trial;
          break;
        end
        if (step == 1 && stretches.size() == 2 && stretches[1] == low) begin
          second = trial;
          break;
        end
      end
      if (!blip) begin
        break;
      end
    end
    dip_samples(dip, second, samples);
    flat_envelope(samples, UNITY_GAIN, env);
    low_stretches(env, BLOCK_THRESHOLD, stretches);
    if (low == 0) begin
      return stretches.size() == 0;
    end
    foreach (stretches[i]) begin
      if (stretches[i] != low) begin
        return 1'b0;
      end
    end
    return stretches.size() == (blip ? 2 : 1);
  endfunction

  // Levels against the last ripple crest before the envelope's maximum in [first, last): halfway down to the dip
  // after it, and just below the crest, where the low stretch after it is longest
  function automatic void ripple_levels(int env [$], int first, int last, output int halfway, output int below_crest);
    int top;
    int crest;
    int dip;
    top = first;
    for (int n = first; n < last; n++) begin
      if (env[n] > env[top]) begin
        top = n;
      end
    end
    crest = -1;
    for (int n = first + 1; n < top; n++) begin
      if (env[n - 1] < env[n] && env[n] >= env[n + 1]) begin
        crest = n;
      end
    end
    if (crest < 0) begin
      bench_error("no ripple crest before the envelope's maximum");
      crest = top;
    end
    dip = env[crest];
    for (int n = crest; n < top; n++) begin
      if (env[n] < dip) begin
        dip = env[n];
      end
    end
    halfway = (env[crest] + dip) / 2;
    below_crest = int'(longint'(env[crest]) * 97 / 100);
  endfunction

  function automatic int envelope_max(int env [$], int first, int last);
    int top;
    top = 0;
    for (int n = first; n < last; n++) begin
      if (env[n] > top) begin
        top = env[n];
      end
    end
    return top;
  endfunction

  // First-peak outcome that the planned envelope gives, for checking that a case tests what it should
  function automatic int planned_peak(int env [$], int first, int last, int threshold, int gap);
    gpe_variant plan;
    int peak;
    plan = new();
    plan.env = env;
    peak = plan.first_run_peak(first, last, threshold, gap);
    return peak < 0 ? 0 : env[peak];
  endfunction

  function automatic void push_on_lanes(int law, int samples [$], int idle);
    for (int l = 0; l < LANES; l++) begin
      push_idle(l, l);
      push_sweep(l, law, samples);
      push_idle(l, idle);
    end
    align_lanes();
  endfunction

  function automatic void write_all_gates(int bank, int law, logic [63:0] words [4]);
    for (int l = 0; l < LANES; l++) begin
      write_gates(l, bank, law, words);
    end
  endfunction

  // Gate words written with every lane idle, so that the next sweeps take them
  task automatic quiet_gates(int bank, int law, logic [63:0] words [4]);
    write_all_gates(bank, law, words);
    ring_fence();
  endtask

  function automatic void report_first_peak(string what);
    progress($sformatf("%s: first-peak records so far %0d with a run (%0d interpolated) and %0d without, %0d errors so far",
                       what, gpe_sweep::first_peak_runs, gpe_sweep::first_peak_interpolated, gpe_sweep::first_peak_empty,
                       error_count));
  endfunction

  // Close a group of first-peak sweeps once its records are in
  task automatic first_peak_group(string what);
    drain_with_progress(what);
    settle_records();
    report_first_peak(what);
  endtask

  // Directed first-peak cases, each against the reference. Laws 20 to 23 have unity gain and law 19 a gain of 40.0;
  // their gate words change between groups of sweeps while the lanes are idle.
  task automatic test_first_peak();
    logic [63:0] words [4];
    gpe_trace trace;
    int samples [$];
    int env [$];
    int gap_sweeps [4][3][$];
    int carrier_sweeps [LANES][$];
    int stale [$];
    int split_first [$];
    int split_second [$];
    int quiet [$];
    int high_at_start [$];
    int edges [$];
    int late [$];
    int ties [$];
    int top;
    int halfway;
    int below_crest;
    int low;
    int equal;

    progress("planning level blocks with low stretches of exactly G - 1 and G samples");
    for (int gap = 0; gap < 4; gap++) begin
      for (int c = 0; c < 3; c++) begin
        low = c == 1 ? GAP_SAMPLES[gap] : GAP_SAMPLES[gap] - 1;
        if (!place_dips(low, c == 2 && gap > 0, samples)) begin
          bench_error($sformatf("no dip of exactly %0d low samples for gap %0d", low, gap));
        end
        gap_sweeps[gap][c] = samples;
      end
    end

    progress("configuring laws 19 to 23");
    for (int l = 0; l < LANES; l++) begin
      set_spacing(l, 16);
      write_flat_law(l, 19, 'h2800);
      for (int law = 20; law < 24; law++) begin
        write_flat_law(l, law, UNITY_GAIN);
      end
    end

    // One gap on gate 1, the opposite one on gate 3, and peak mode on gate 2
    for (int gap = 0; gap < 4; gap++) begin
      words[0] = gpe_words::gate(0, 8, 0, 1'b1, 1'b0);
      words[1] = gpe_words::first_peak(20, 80 + 2 * GAP_SAMPLES[gap], BLOCK_THRESHOLD, gap, 1'b0);
      words[2] = gpe_words::gate(20, 80 + 2 * GAP_SAMPLES[gap], BLOCK_THRESHOLD, 1'b0, 1'b0);
      words[3] = gpe_words::first_peak(20, 80 + 2 * GAP_SAMPLES[gap], BLOCK_THRESHOLD, 3 - gap, 1'b0);
      write_all_gates(0, 20 + gap, words);
    end

    // Saturated blocks: the first one's edges give two equal maxima, and the second one's swing from full scale
    // negative gives a larger one
    trace = new(200);
    trace.add_block(30, 40, 2000);
    trace.add_block(125, 10, -2000);
    trace.add_block(135, 30, 2000);
    trace.take(ties);
    flat_envelope(ties, 'h2800, env);
    top = envelope_max(env, 10, 100);
    equal = 0;
    for (int n = 10; n < 100; n++) begin
      equal += env[n] == top;
    end
    if (equal != 2 || envelope_max(env, 100, 190) <= top) begin
      bench_error($sformatf("the saturated blocks give %0d equal maxima, not 2, before a larger one", equal));
    end
    words[0] = gpe_words::gate(0, 8, 0, 1'b1, 1'b0);
    words[1] = gpe_words::first_peak(10, 180, 1000000, 0, 1'b0);
    words[2] = gpe_words::first_peak(10, 180, 1000000, 3, 1'b0);
    words[3] = gpe_words::first_peak(50, 130, 1000000, 1, 1'b0);
    write_all_gates(0, 19, words);
    enable_lanes((1 << LANES) - 1);

    progress("gap lengths: runs split by exactly G - 1 and G low samples, and a high sample inside a gap");
    for (int gap = 0; gap < 4; gap++) begin
      for (int c = 0; c < 3; c++) begin
        push_on_lanes(20 + gap, gap_sweeps[gap][c], 2);
      end
    end
    first_peak_group("gap lengths");
    progress("equal maxima in saturated blocks");
    for (int i = 0; i < 3; i++) begin
      push_on_lanes(19, ties, i);
    end
    first_peak_group("ties");

    // Window [200, 400) at threshold 100,000 after a stale peak, without a run, and high at its first sample
    for (int variant = 0; variant < 5; variant++) begin
      trace = new(420);
      trace.add_noise(source, 60);
      case (variant)
        0: begin
          trace.add_echo(300.0, 4.0, 30.0, 20000.0, 0.4);
        end
        1, 2: begin
          trace.add_echo(232.0, 2.5, 30.0, 8158.0, 0.2);
          trace.add_echo(241.0, 2.5, 30.0, variant == 1 ? 7505.0 : 9500.0, 1.9);
          trace.add_echo(320.0, 4.0, 30.0, 11314.0, 0.7);
        end
        3: begin
          trace.add_echo(150.0, 3.0, 30.0, 20000.0, 1.1);
          trace.add_echo(412.0, 3.0, 30.0, 20000.0, 2.3);
        end
        default: begin
          trace.add_echo(199.0, 4.0, 30.0, 16000.0, 0.9);
          trace.add_echo(300.0, 4.0, 30.0, 20000.0, 0.1);
        end
      endcase
      trace.take(samples);
      case (variant)
        0: stale = samples;
        1: split_first = samples;
        2: split_second = samples;
        3: quiet = samples;
        default: high_at_start = samples;
      endcase
    end
    flat_envelope(quiet, UNITY_GAIN, env);
    if (envelope_max(env, 200, 400) >= 100000) begin
      bench_error("the quiet sweep reaches the threshold in its window");
    end
    words[0] = gpe_words::gate(0, 8, 0, 1'b1, 1'b0);
    words[1] = gpe_words::first_peak(200, 200, 100000, 1, 1'b0);
    words[2] = gpe_words::first_peak(200, 200, 100000, 0, 1'b0);
    words[3] = gpe_words::gate(200, 200, 100000, 1'b0, 1'b0);
    write_all_gates(0, 20, words);
    words[1] = gpe_words::first_peak(200, 200, 100000, 3, 1'b0);
    words[2] = gpe_words::first_peak(200, 200, 100000, 2, 1'b0);
    words[3] = gpe_words::first_peak(200, 200, 100000, 0, 1'b0);
    write_all_gates(0, 21, words);

    // Runs high at the window's end and at the sweep's end, thresholds at the peak and one above it
    trace = new(180);
    trace.add_noise(source, 40);
    trace.add_echo(100.0, 4.0, 30.0, 12000.0, 0.3);
    trace.add_echo(181.0, 4.0, 30.0, 12000.0, 1.3);
    trace.take(edges);

    // A run of one sample at the sweep's end, between the thresholds of this sweep and of the next one
    trace = new(180);
    trace.add_noise(source, 20);
    trace.add_echo(183.0, 4.0, 30.0, 11000.0, 0.0);
    trace.take(late);
    flat_envelope(late, UNITY_GAIN, env);
    if (env[179] < 50000 || env[179] >= 100000 || envelope_max(env, 150, 179) >= 50000) begin
      bench_error($sformatf("the late run is not one sample between 50,000 and 100,000: %0d", env[179]));
    end
    flat_envelope(edges, UNITY_GAIN, env);
    top = envelope_max(env, 60, 140);
    words[1] = gpe_words::first_peak(60, 38, 50000, 3, 1'b0);
    words[2] = gpe_words::first_peak(150, 100, 50000, 1, 1'b0);
    words[3] = gpe_words::first_peak(60, 80, top, 0, 1'b0);
    write_all_gates(0, 22, words);
    words[1] = gpe_words::first_peak(60, 80, top + 1, 0, 1'b0);
    words[2] = gpe_words::gate(60, 80, top + 1, 1'b0, 1'b0);
    words[3] = gpe_words::first_peak(60, 80, top, 3, 1'b0);
    quiet_gates(0, 23, words);

    progress("stale peak from the last sweep, and small echoes before a larger one beyond the gap");
    push_on_lanes(20, stale, 0);
    push_on_lanes(20, split_first, 1);
    push_on_lanes(20, stale, 2);
    push_on_lanes(20, split_second, 0);
    push_on_lanes(21, stale, 0);
    push_on_lanes(21, split_first, 1);
    push_on_lanes(21, split_second, 1);
    first_peak_group("stale peaks");
    progress("windows without a sample at the threshold, after a stale peak");
    push_on_lanes(20, stale, 0);
    push_on_lanes(20, quiet, 1);
    push_on_lanes(21, stale, 0);
    push_on_lanes(21, quiet, 0);
    first_peak_group("no run");
    progress("runs already high at the window's first sample");
    push_on_lanes(20, high_at_start, 1);
    push_on_lanes(21, high_at_start, 3);
    first_peak_group("high at the first sample");
    progress("runs high at the window's end and the sweep's end, thresholds at and one above the peak");
    for (int i = 0; i < 4; i++) begin
      push_on_lanes(22 + i % 2, edges, 1);
    end
    first_peak_group("window and sweep ends");
    progress("first-peak and peak modes in back-to-back sweeps, with the threshold raised at the next sweep");
    for (int l = 0; l < LANES; l++) begin
      push_sweep(l, 22, edges);
      push_sweep(l, 20, split_second);
      push_sweep(l, 23, edges);
      push_sweep(l, 21, split_first);
      push_sweep(l, 22, late);
      push_sweep(l, 20, split_first);
      push_sweep(l, 22, edges);
    end
    first_peak_group("back-to-back sweeps");

    // Echoes at 5 MHz and 2.25 MHz under each gap, with thresholds against their ripple
    for (int l = 0; l < LANES; l++) begin
      trace = new(230);
      trace.add_noise(source, 30);
      case (l)
        0: trace.add_echo(110.0, 26.0, 5.0, 9000.0, 1.0);
        1: trace.add_echo(115.0, 80.0, 2.25, 9000.0, 2.0);
        default: begin
          trace.add_echo(55.0, 9.0, 5.0, 4000.0, 0.5);
          trace.add_echo(125.0, 14.0, 5.0, 9000.0, 2.5);
        end
      endcase
      trace.take(samples);
      carrier_sweeps[l] = samples;
      flat_envelope(samples, UNITY_GAIN, env);
      ripple_levels(env, 12, 212, halfway, below_crest);
      if (l == 2) begin
        halfway = envelope_max(env, 0, 85) / 2;
      end
      if (planned_peak(env, 12, 212, halfway, 0) >= planned_peak(env, 12, 212, halfway, 3)
          || planned_peak(env, 12, 212, below_crest, 0) >= planned_peak(env, 12, 212, below_crest, 3)) begin
        bench_error($sformatf("lane %0d: the echo gives the same first peak under gaps 0 and 3", l));
      end
      for (int gap = 0; gap < 4; gap++) begin
        words[0] = gpe_words::gate(0, 8, 0, 1'b1, 1'b0);
        words[1] = gpe_words::first_peak(12, 200, halfway, gap, 1'b0);
        words[2] = gpe_words::first_peak(12, 200, below_crest, gap, 1'b0);
        words[3] = gpe_words::gate(12, 200, halfway, 1'b0, 1'b0);
        write_gates(l, 0, 20 + gap, words);
      end
    end
    ring_fence();
    progress("echoes at 5 MHz and 2.25 MHz under each gap");
    for (int gap = 0; gap < 4; gap++) begin
      for (int l = 0; l < LANES; l++) begin
        push_sweep(l, 20 + gap, carrier_sweeps[l]);
        push_idle(l, 1);
        trace = new(230);
        trace.add_noise(source, 30);
        trace.add_echo(real'(rand_range(90, 130)), l == 1 ? 80.0 : 26.0, l == 1 ? 2.25 : 5.0, 9000.0,
                       real'(rand_range(0, 628)) / 100.0);
        trace.take(samples);
        push_sweep(l, 20 + gap, samples);
        push_idle(l, 1);
      end
    end
    first_peak_group("carriers");

    // Echo pairs, short sweeps, ignored bits and re-anchored gates
    words[0] = gpe_words::gate(0, 8, 0, 1'b1, 1'b0);
    words[1] = gpe_words::first_peak(10, 300, 50000, 0, 1'b0);
    words[2] = gpe_words::first_peak(10, 300, 50000, 2, 1'b0);
    words[3] = gpe_words::first_peak(10, 300, 50000, 3, 1'b0);
    write_all_gates(0, 20, words);
    words[1] = gpe_words::first_peak(2, 40, 50000, 0, 1'b0);
    words[2] = gpe_words::first_peak(2, 30, 50000, 1, 1'b0);
    words[3] = gpe_words::first_peak(60, 10, 50000, 2, 1'b0);
    write_all_gates(0, 21, words);
    words[0] = gpe_words::gate(20, 150, 100000, 1'b1, 1'b0) | {6'h3F, 58'd0};
    words[1] = gpe_words::first_peak(20, 150, 300000, 2, 1'b0) | (64'd1 << 56);
    words[2] = gpe_words::first_peak(10, 150, 300000, 1, 1'b1) | (64'd1 << 56);
    words[3] = gpe_words::gate(20, 150, 100000, 1'b0, 1'b0) | {3'h7, 2'h3, 59'd0};
    write_all_gates(0, 22, words);
    words[0] = gpe_words::gate(10, 100, 300000, 1'b1, 1'b0);
    words[1] = gpe_words::first_peak(4, 60, 200000, 0, 1'b1);
    words[2] = gpe_words::first_peak(3, 100, 200000, 3, 1'b1);
    words[3] = gpe_words::first_peak(5, 120, 200000, 1, 1'b1);
    quiet_gates(0, 23, words);

    progress("a small echo before a larger one, spaced 8 to 98 samples");
    for (int spacing = 8; spacing < 100; spacing += 6) begin
      trace = new(320);
      trace.add_noise(source, 50);
      trace.add_echo(50.0, 3.0, 30.0, 6000.0, 0.2);
      trace.add_echo(50.0 + real'(spacing), 3.0, 30.0, 12000.0, 1.7);
      trace.take(samples);
      push_on_lanes(20, samples, 0);
    end
    first_peak_group("echo pairs");
    progress("short sweeps and a window beyond the sweep");
    for (int length = 30; length < MIN_SWEEP; length += 4) begin
      trace = new(length);
      trace.add_noise(source, 40);
      trace.add_echo(12.0, 2.5, 30.0, 8000.0, 0.4);
      trace.add_echo(real'(length - 8), 3.0, 30.0, 12000.0, 2.0);
      trace.take(samples);
      push_on_lanes(21, samples, MIN_SWEEP);
    end
    first_peak_group("short sweeps");
    progress("gate 0 and crossing gates with the first-peak bits set");
    for (int i = 0; i < 3; i++) begin
      trace = new(200);
      trace.add_noise(source, 50);
      trace.add_echo(real'(40 + 5 * i), 3.0, 30.0, 7000.0, 0.2);
      trace.add_echo(real'(120 + 5 * i), 4.0, 30.0, 12000.0, 1.2);
      trace.take(samples);
      push_on_lanes(22, samples, 1);
    end
    first_peak_group("ignored bits");
    progress("re-anchored gates at starts 3, 4 and 5 on the interface echo's tail, and sweeps without a crossing");
    for (int i = 0; i < 8; i++) begin
      trace = new(200);
      trace.add_noise(source, 50);
      trace.add_echo(real'(30 + 4 * i), 5.0, 30.0, i == 5 ? 8000.0 : 16000.0, real'(i));
      trace.add_echo(real'(95 + 3 * i), 4.0, 30.0, 24000.0, 0.6);
      trace.take(samples);
      push_on_lanes(23, samples, i % 3);
    end
    first_peak_group("re-anchor");

    // Peak and crossing modes in bank 0, first-peak mode in bank 1
    words[0] = gpe_words::gate(0, 8, 0, 1'b1, 1'b0);
    words[1] = gpe_words::gate(10, 300, 50000, 1'b0, 1'b0);
    words[2] = gpe_words::gate(10, 300, 50000, 1'b1, 1'b0);
    words[3] = gpe_words::first_peak(10, 300, 50000, 0, 1'b0);
    write_all_gates(0, 20, words);
    words[1] = gpe_words::first_peak(10, 300, 50000, 1, 1'b0);
    words[2] = gpe_words::first_peak(10, 300, 50000, 3, 1'b0);
    words[3] = gpe_words::gate(10, 300, 50000, 1'b0, 1'b0);
    quiet_gates(1, 20, words);
    progress("bank swaps between peak and first-peak modes");
    for (int swap = 0; swap < 3; swap++) begin
      for (int i = 0; i < 3; i++) begin
        trace = new(320);
        trace.add_noise(source, 50);
        trace.add_echo(50.0, 3.0, 30.0, 6000.0, 0.2);
        trace.add_echo(real'(70 + 25 * i), 3.0, 30.0, 12000.0, 1.7);
        trace.take(samples);
        push_on_lanes(20, samples, 2);
      end
      first_peak_group($sformatf("bank %0d", swap % 2));
      if (swap < 2) begin
        ring_write(REG_BANK_SWAP, 64'((1 << LANES) - 1));
        ring_fence();
      end
    end
    check_quiet_registers();
  endtask

  // Random gate words with bits 63:56 at random, and echoes whose envelopes ripple, under several seeds
  task automatic test_first_peak_random();
    logic [63:0] words [4];
    int samples [$];
    int laws [LANES];
    for (int round = 0; round < 3; round++) begin
      source.reseed(seed + round);
      progress($sformatf("seed %0d: random laws and gate words", seed + round));
      enable_lanes(0);
      for (int l = 0; l < LANES; l++) begin
        set_spacing(l, rand_range(4, 40));
        for (int law = 0; law < 4; law++) begin
          write_random_law(l, law, 'h0080, 'h0300, 60);
          source.mode_gates(220, words);
          write_gates(l, 0, law, words);
        end
      end
      enable_lanes((1 << LANES) - 1);
      ready_mode = round == 1 ? READY_BOUNDED : READY_HIGH;
      progress($sformatf("seed %0d: 30 firings of echoes at 2.25 to 44 MHz", seed + round));
      for (int i = 0; i < 30; i++) begin
        for (int l = 0; l < LANES; l++) begin
          laws[l] = rand_range(0, 3);
          push_idle(l, rand_range(0, 3));
          source.carrier_echoes(samples, rand_range(MIN_SWEEP, 260), rand_range(2000, 30000), rand_range(0, 4));
          push_sweep(l, laws[l], samples);
        end
        align_lanes();
        for (int l = 0; l < LANES; l++) begin
          push_idle(l, rand_range(0, 8));
        end
      end
      drain_with_progress($sformatf("seed %0d", seed + round));
      settle_records();
      ready_mode = READY_HIGH;
      check_quiet_registers();
      report_first_peak($sformatf("seed %0d", seed + round));
    end
  endtask

  // Laws on both sides of the law index's top bit

  localparam int LAW_TOP = NUM_LAWS / 2;
  localparam int LAW_LAST = NUM_LAWS - 1;

  // Law changes across the top bit with breakpoint-0 gains 40.0 and 1.0, samples 0 to 9 at 1000, and ring reads of
  // breakpoint 0 while the sweeps start
  task automatic laws_across_top_bit();
    int samples [$];
    int changes [3][2];
    int laws [4];
    int pair;
    changes = '{'{LAW_TOP - 1, LAW_TOP}, '{LAW_TOP, LAW_TOP - 1}, '{3, LAW_TOP + 4}};
    laws = '{LAW_TOP - 1, LAW_TOP, 3, LAW_TOP + 4};
    progress($sformatf("law changes %0d to %0d, %0d to %0d and %0d to %0d with breakpoint-0 gains 40.0 and 1.0",
                       changes[0][0], changes[0][1], changes[1][0], changes[1][1], changes[2][0], changes[2][1]));
    for (int l = 0; l < LANES; l++) begin
      set_spacing(l, 8);
      foreach (laws[i]) begin
        write_flat_law(l, laws[i], laws[i] == LAW_TOP - 1 || laws[i] == 3 ? 'h2800 : 'h0100);
        write_random_gates(l, 0, laws[i], 49);
      end
    end
    enable_lanes((1 << LANES) - 1);
    for (int round = 0; round < 9; round++) begin
      for (int l = 0; l < LANES; l++) begin
        pair = (l + round) % 3;
        for (int i = 0; i < 2; i++) begin
          source.echo(samples, 49, 9000, 1, 100);
          for (int n = 0; n < 10; n++) begin
            samples[n] = 1000;
          end
          push_sweep(l, changes[pair][i], samples);
        end
      end
    end
    while (bf_pending_max() > 0) begin
      for (int l = 0; l < LANES; l++) begin
        ring_read(tcg_address(l, laws[rand_range(0, 3)], 0));
      end
      ring_sync();
    end
    settle_records();
  endtask

  // Sweeps through every breakpoint of a law below and one above the top bit, with a gain step between
  // breakpoints 7 and 8, at spacings 4, 5 and 9
  task automatic laws_breakpoint_halves();
    int gains [16];
    int slopes [16];
    int spacings [3];
    int laws [2];
    int samples [$];
    int spacing;
    spacings = '{4, 5, 9};
    laws = '{7, LAW_LAST - 1};
    progress($sformatf("sweeps through breakpoints 7 and 8 of laws %0d and %0d", laws[0], laws[1]));
    for (int l = 0; l < LANES; l++) begin
      foreach (laws[i]) begin
        for (int k = 0; k < 16; k++) begin
          gains[k] = 'h0100 + 'h0028 * k + 'h0300 * (k / 8) + 8 * i;
          slopes[k] = (k % 2 == 0 ? 1 : -1) * rand_range(10, 80);
        end
        write_law(l, laws[i], gains, slopes);
        write_random_gates(l, 0, laws[i], 170);
      end
    end
    for (int round = 0; round < 3; round++) begin
      enable_lanes(0);
      for (int l = 0; l < LANES; l++) begin
        set_spacing(l, spacings[(l + round) % 3]);
      end
      enable_lanes((1 << LANES) - 1);
      for (int i = 0; i < 4; i++) begin
        for (int l = 0; l < LANES; l++) begin
          spacing = spacings[(l + round) % 3];
          source.echo(samples, 16 * spacing + rand_range(8, 30), 7000, 2, 200);
          push_sweep(l, laws[(i + l) % 2], samples);
          push_idle(l, rand_range(0, 2));
        end
      end
      drain_with_progress($sformatf("breakpoint halves, round %0d", round + 1));
      settle_records();
    end
  endtask

  // A ring write to the last breakpoint of the last law, timed against its prefetch read at sample 14 S + 1. The
  // write frame's last byte is placed on the ring first, and the sweep then starts so that the read falls a
  // whole number of clk_core cycles from it, which steps the meeting through every cycle across the trials.
  task automatic laws_prefetch_meeting(int trial);
    int l;
    int samples [$];
    int idle;
    longint base;
    realtime frame_start;
    realtime last_byte;
    realtime read_time;
    logic [63:0] value;
    l = trial % LANES;
    bf_wait_empty();
    ring_wait_done(ring_issued);
    @(posedge clk_core);
    #1ns;
    base = core_edge;
    frame_start = next_ring_negedge($realtime + 1500.0);
    last_byte = frame_start + 20.0 + 8.0 * RING_PERIOD;
    read_time = last_byte + 90.0 + real'(trial % 16 - 8) * period_ns;
    idle = int'((read_time - edge_time[base % 64]) / period_ns) - 14 * 4 - 2;
    source.echo(samples, 70, 8000, 2, 100);
    for (int k = 0; k < LANES; k++) begin
      push_idle(k, idle);
      push_sweep(k, LAW_LAST, samples);
      push_idle(k, 4);
      push_sweep(k, LAW_LAST, samples);
    end
    value = {32'd0, 16'(rand_range('h0080, 'h0300)), 16'(rand_range(-40, 40))};
    ring_write_at(tcg_address(l, LAW_LAST, 15), value, last_byte);
    bf_wait_empty();
  endtask

  task automatic laws_last_breakpoint();
    progress($sformatf("ring writes to breakpoint 15 of law %0d that meet its prefetch read", LAW_LAST));
    enable_lanes(0);
    for (int l = 0; l < LANES; l++) begin
      set_spacing(l, 4);
      write_random_law(l, LAW_LAST, 'h0080, 'h0300, 40);
      write_random_gates(l, 0, LAW_LAST, 70);
    end
    enable_lanes((1 << LANES) - 1);
    for (int trial = 0; trial < 16; trial++) begin
      laws_prefetch_meeting(trial);
    end
    for (int l = 0; l < LANES; l++) begin
      ring_read(tcg_address(l, LAW_LAST, 15));
      ring_read(tcg_address(l, LAW_LAST, 14));
      ring_sync();
    end
    settle_records();
  endtask

  // Gate words of the last law in both banks, beside laws that differ from it in one bit of the law or the bank,
  // and bank swaps of every lane and of one
  task automatic laws_gate_banks();
    int laws [4];
    int masks [3];
    int samples [$];
    laws = '{LAW_LAST, 0, LAW_TOP, LAW_TOP - 1};
    masks = '{(1 << LANES) - 1, 1, (1 << LANES) - 2};
    progress($sformatf("gate words of law %0d in both banks, and bank swaps", LAW_LAST));
    for (int l = 0; l < LANES; l++) begin
      set_spacing(l, 16);
      write_random_law(l, 0, 'h0080, 'h0200, 30);
      write_random_law(l, LAW_LAST, 'h0080, 'h0200, 30);
      foreach (laws[i]) begin
        write_random_gates(l, 0, laws[i], 80);
        write_random_gates(l, 1, laws[i], 80);
      end
    end
    ring_fence();
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < 4; g++) begin
        ring_read(gate_address(l, 0, LAW_LAST, g));
        ring_read(gate_address(l, 1, LAW_LAST, g));
      end
      ring_sync();
    end
    for (int swap = 0; swap <= 3; swap++) begin
      for (int i = 0; i < 8; i++) begin
        for (int l = 0; l < LANES; l++) begin
          source.echo(samples, rand_range(60, 100), 14000, 2, 200);
          push_sweep(l, laws[(i + l) % 4], samples);
          push_idle(l, rand_range(0, 3));
        end
      end
      drain_with_progress($sformatf("gate banks, after %0d swaps", swap));
      settle_records();
      if (swap < 3) begin
        ring_write(REG_BANK_SWAP, 64'(masks[swap]));
        ring_fence();
        ring_check_register(REG_BANK_SWAP);
      end
    end
  endtask

  // Write frames of full length to unmapped words, then the words that a decoder without the region's top word
  // bit would reach, and reads of the unmapped words, which must go unanswered
  task automatic laws_unmapped();
    int addresses [$];
    int aliases [$];
    int count;
    logic [7:0] bytes [$];
    logic [63:0] value;
    progress("write frames of full length to unmapped words of each lane, which must be dropped");
    for (int l = 0; l < LANES; l++) begin
      addresses.push_back('h2000 + 'h400 * l + GATE_WORDS);
      aliases.push_back('h2000 + 'h400 * l);
      addresses.push_back('h2000 + 'h400 * l + 'h3FF);
      aliases.push_back('h2000 + 'h400 * l + GATE_WORDS - 1);
      if (TCG_WORDS < 'h400) begin
        addresses.push_back('h1000 + 'h400 * l + TCG_WORDS);
        aliases.push_back('h1000 + 'h400 * l);
        addresses.push_back('h1000 + 'h400 * l + 'h3FF);
        aliases.push_back('h1000 + 'h400 * l + TCG_WORDS - 1);
      end
    end
    foreach (aliases[i]) begin
      ring_write(aliases[i], {rand32(), rand32()});
    end
    ring_fence();
    foreach (addresses[i]) begin
      count = addresses[i] >= 'h2000 ? 8 : 4;
      value = {rand32(), rand32()};
      bytes = '{8'(STATION), 8'(16 + count), 8'(addresses[i] >> 8), 8'(addresses[i])};
      for (int b = 0; b < count; b++) begin
        bytes.push_back(value[8*b +: 8]);
      end
      ring_send(bytes);
    end
    ring_fetch();
    ring_fence();
    foreach (aliases[i]) begin
      ring_read(aliases[i]);
      if (i % 4 == 3) begin
        ring_sync();
      end
    end
    ring_sync();
    progress($sformatf("reads of %0d unmapped words, which must go unanswered", addresses.size()));
    foreach (addresses[i]) begin
      ring_read(addresses[i]);
      ring_fetch();
    end
    ring_expect_quiet();
  endtask

  task automatic test_laws();
    laws_across_top_bit();
    laws_breakpoint_halves();
    laws_last_breakpoint();
    laws_gate_banks();
    laws_unmapped();
    check_quiet_registers();
  endtask

  // Resets while clk_core is held low

  // One reset from a chosen edge after a start of sweep, and a read whose frame ends near the clock's restart.
  // Without a clock edge in the reset, only the reset itself clears the pipeline and the crossing's pointer
  // synchronizers. clk_core is held only through a core reset alone and through both resets held and released
  // together. A ring reset alone reaches the core's crossing logic through clk_core, so the interface requires
  // clk_core to run through it, and its trials keep the clock running. In test_mode, where a tester holds the
  // clocks and drives the resets directly, no edge reaches the core until the clock starts again.
  task automatic held_clock_trial(int trial, bit tester);
    int samples [$];
    int depth;
    int kind;
    bit hold;
    longint base;
    longint stop_edge;
    realtime aim;
    realtime restart;
    depth = trial % 18;
    kind = tester ? 2 * (trial % 2) : trial % 3;
    hold = kind != 1;
    bf_wait_empty();
    settle_records();
    if (reg_lane_enable == 0) begin
      enable_lanes((1 << LANES) - 1);
    end
    test_mode = tester;

    // Move the request FIFO's pointers away from 0
    for (int i = 0; i <= trial % 7; i++) begin
      ring_read(REG_SPACING + i % LANES);
    end
    ring_sync();

    // Reach depth edges past the start of sweep, and hold the clock there unless a ring reset comes alone
    @(posedge clk_core);
    #1ns;
    base = core_edge;
    for (int l = 0; l < LANES; l++) begin
      push_idle(l, 2);
      source.echo(samples, 60, 9000, 1, 100);
      push_sweep(l, 0, samples);
    end
    wait (lane_in_sweep[0] && lane_sweep[0].first_edge > base);
    stop_edge = lane_sweep[0].first_edge + depth;
    while (core_edge < stop_edge) begin
      @(posedge clk_core);
    end
    #1ns;
    core_clock_held = hold;
    #(real'(rand_range(20, 60)) * 1ns);
    pulse_resets(kind != 1, kind != 0, 160.0);

    // Send a read that ends from 60 ns before to 165 ns after the restart
    aim = next_ring_negedge($realtime + 6.0 * RING_PERIOD) + 20.0 + 3.0 * RING_PERIOD;
    void'(ring_post(RING_READ, REG_ID, '0, 1, aim));
    restart = aim + 60.0 - real'(trial % 16) * 15.0;
    #(restart - $realtime);
    core_clock_held = 1'b0;
    ring_sync();
    ring_expect_quiet();
    if (kind != 1) begin
      bf_flush();
    end
    if (reg_lane_enable == 0) begin
      enable_lanes((1 << LANES) - 1);
    end
    test_mode = 1'b0;
  endtask

  task automatic test_held_clock_resets();
    setup_standard(1, 60);
    progress({"core resets alone and both resets together with clk_core held low, ring resets alone with it running, ",
              "a start of sweep at each depth of the pipeline and a read at the restart"});
    for (int trial = 0; trial < 18; trial++) begin
      held_clock_trial(trial, 1'b0);
    end
    progress("the same in test_mode, each with a core reset and clk_core held low");
    for (int trial = 0; trial < 18; trial++) begin
      held_clock_trial(trial, 1'b1);
    end
    bf_wait_empty();
    if (reg_lane_enable == 0) begin
      enable_lanes((1 << LANES) - 1);
    end
    for (int l = 0; l < LANES; l++) begin
      push_echo_sweep(l, 0, 80, 9000);
    end
    bf_wait_empty();
    check_quiet_registers();
  endtask
