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
            address = tcg_address(rand_range(0, LANES - 1), rand_range(2, 31), rand_range(0, 15));
            value = {32'd0, rand32()};
          end
          default: begin
            address = gate_address(rand_range(0, LANES - 1), rand_range(0, 1), rand_range(2, 31), rand_range(0, 3));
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
    ring_write('h1200, 64'h1234);
    ring_write('h1C05, 64'h1234);
    ring_write('h2100, 64'h1234);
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
    addresses = '{'h0020, 'h0030, 'h0FFF, 'h1200, 'h1000 + 'h400 * LANES, 'h2100, 'h2000 + 'h400 * LANES + 4, 'h3000};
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
