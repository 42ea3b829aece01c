// Clocks, drivers and bench control

  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 8.333;
  longint period_ps = 8333;
  longint core_high_ps = 4166;
  longint core_low_ps = 4167;
  real ring_phase_ns = 0.0;
  real watchdog_us = 1200.0;
  bit clocks_running = 1'b0;
  bit core_clock_held = 1'b0;
  bit judging = 1'b0;
  int error_count = 0;
  int check_count = 0;

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR [%9.3f us] %s", now_us(), text);
    end
    if (error_count == 40) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  function automatic void bench_error(string text);
    report_error({"testbench: ", text});
  endfunction

  function automatic void progress(string text);
    $display("[%9.3f us] %s: %s", now_us(), test_name, text);
  endfunction

  gpe_random source;
  gpe_feed feed;

  function automatic int unsigned rand32();
    return source.next();
  endfunction

  function automatic int rand_range(int low, int high);
    return source.range(low, high);
  endfunction

  function automatic bit rand_chance(int percent);
    return source.chance(percent);
  endfunction

  // Read the run options and start the clocks
  task automatic bench_setup();
    real value;
    int number;
    string name;
    if ($value$plusargs("seed=%d", number)) begin
      seed = number;
    end
    source = new(seed);
    feed = new(source);
    if ($value$plusargs("period_ns=%f", value)) begin
      period_ns = value;
    end
    // Allow for the memory march, which keeps the ring busy for about 29 ms at 32 laws and twice that at 64, and
    // for each test of a list
    if ($value$plusargs("test=%s", name) && name == "memory_march") begin
      watchdog_us = 60000.0 * real'(NUM_LAWS) / 32.0;
    end
    for (int i = 0; i < name.len(); i++) begin
      if (name.getc(i) == ",") begin
        watchdog_us += 1200.0;
      end
    end
    if ($value$plusargs("watchdog_us=%f", value)) begin
      watchdog_us = value;
    end
    period_ps = longint'(period_ns * 1000.0);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    ring_phase_ns = real'(rand_range(1000, 39000)) / 1000.0 + 0.0005;
    clk_core = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cmp_rec_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    clocks_running = 1'b1;
  endtask

  // Core clock from the period option, averaged exactly over two half periods. A test may hold it low for whole
  // periods, which keeps its phase.
  initial begin
    wait (clocks_running);
    forever begin
      #(core_high_ps * 1ps);
      clk_core = !core_clock_held;
      #(core_low_ps * 1ps);
      clk_core = 1'b0;
    end
  end

  // Ring clock at 40 ns with a phase drawn per seed
  initial begin
    wait (clocks_running);
    #(ring_phase_ns * 1ns);
    forever begin
      ring_clk = 1'b1;
      #20ns;
      ring_clk = 1'b0;
      #20ns;
    end
  end

  // End a run that hangs
  initial begin
    wait (clocks_running);
    #(watchdog_us * 1us);
    report_error($sformatf("watchdog expired after %0.1f us", watchdog_us));
    $display("BENCH FAIL: %s hung", test_name);
    $fatal(1, "%s hung", test_name);
  end

  // Tell whether a time lies within 0.3 ns of any clock edge
  function automatic bit near_edge(realtime t);
    longint t_ps;
    longint core_offset;
    realtime ring_offset;
    t_ps = longint'(t * 1000.0);
    core_offset = t_ps % period_ps;
    if (core_offset > core_high_ps / 2 && core_offset < core_high_ps + core_low_ps / 2) begin
      core_offset = core_offset - core_high_ps;
    end else if (core_offset >= core_high_ps + core_low_ps / 2) begin
      core_offset = core_offset - period_ps;
    end
    if (core_offset < 0) begin
      core_offset = -core_offset;
    end
    ring_offset = t - ring_phase_ns;
    while (ring_offset >= 20.0) begin
      ring_offset -= 20.0;
    end
    while (ring_offset < 0.0) begin
      ring_offset += 20.0;
    end
    return core_offset < 300 || ring_offset < 0.3 || ring_offset > 19.7;
  endfunction

  // Beamformer driver
  bf_item_t bf_drive [LANES];
  bit bf_flush_request = 1'b0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      bf_drive[l] = '0;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_bf
    assign bf_valid[l] = bf_drive[l].valid;
    assign bf_sos[l] = bf_drive[l].sos;
    assign bf_law[LAW_BITS*l +: LAW_BITS] = bf_drive[l].law[LAW_BITS-1:0];
    assign bf_data[16*l +: 16] = bf_drive[l].data;
  end

  always @(negedge clk_core) begin
    if (clocks_running) begin
      for (int l = 0; l < LANES; l++) begin
        if (bf_flush_request) begin
          feed.lanes[l].clear();
          feed.lanes[l].consumed = 1'b1;
        end
        if (feed.lanes[l].consumed) begin
          if (feed.lanes[l].count() > 0) begin
            bf_drive[l] = feed.lanes[l].pop();
            feed.lanes[l].consumed = 1'b0;
          end else begin
            bf_drive[l] = '0;
            bf_drive[l].data = 16'(rand32());
          end
        end
      end
      bf_flush_request = 1'b0;
    end
  end

  function automatic int bf_pending(int l);
    return feed.pending(l);
  endfunction

  function automatic int bf_pending_max();
    return feed.pending_max();
  endfunction

  function automatic void push_idle(int l, int cycles);
    feed.add_idle(l, cycles);
  endfunction

  function automatic void push_sample(int l, bit sos, int law, int value);
    feed.add_sample(l, sos, law, value);
  endfunction

  function automatic void push_sweep(int l, int law, int samples [$]);
    feed.add_sweep(l, law, samples);
  endfunction

  function automatic void align_lanes();
    feed.align(0);
  endfunction

  function automatic void align_lanes_from(int first);
    feed.align(first);
  endfunction

  task automatic bf_wait_empty();
    while (bf_pending_max() > 0) begin
      @(posedge clk_core);
    end
  endtask

  task automatic bf_flush();
    bf_flush_request = 1'b1;
    @(negedge clk_core);
    #1ns;
  endtask

  // Compressor record sink
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_BOUNDED = 2;
  localparam int READY_PATTERN = 3;

  int ready_mode = READY_HIGH;
  int ready_run = 0;
  bit ready_state = 1'b1;
  localparam int STALL_LIMIT = MIN_SWEEP - 27;
  int ready_low_cycles = STALL_LIMIT;
  int ready_high_cycles = MIN_SWEEP;

  // Bounded stalls keep to the rule of the records: low for 1 to M - 27 cycles at a time, high for at least M
  // between two stalls. The pattern repeats fixed low and high runs, starting from the state and run that a test
  // sets. Held high, the run is set so that bounded stalls resume after a full high run.
  always @(negedge clk_core) begin
    case (ready_mode)
      READY_HIGH: begin
        ready_state = 1'b1;
        ready_run = MIN_SWEEP - 1;
      end
      READY_LOW: begin
        ready_state = 1'b0;
      end
      READY_PATTERN: begin
        if (ready_run > 0) begin
          ready_run--;
        end else if (ready_state) begin
          ready_state = 1'b0;
          ready_run = ready_low_cycles - 1;
        end else begin
          ready_state = 1'b1;
          ready_run = ready_high_cycles - 1;
        end
      end
      default: begin
        if (ready_run > 0) begin
          ready_run--;
        end else if (ready_state) begin
          ready_state = 1'b0;
          ready_run = rand_range(1, STALL_LIMIT) - 1;
        end else begin
          ready_state = 1'b1;
          ready_run = rand_range(MIN_SWEEP, MIN_SWEEP + 40) - 1;
        end
      end
    endcase
    cmp_rec_ready = ready_state;
  end

  // Reset pulses, placed away from clock edges
  realtime core_reset_asserted_at = -1.0e9;
  realtime core_reset_released_at = -1.0e9;
  realtime ring_reset_asserted_at = -1.0e9;
  realtime ring_reset_released_at = -1.0e9;

  task automatic step_off_edges();
    while (near_edge($realtime) || near_edge($realtime + 120.0)) begin
      #0.37ns;
    end
  endtask

  task automatic pulse_resets(bit core, bit ring, realtime length);
    step_off_edges();
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    #(length);
    if (core) begin
      core_rst_n = 1'b1;
    end
    if (ring) begin
      ring_rst_n = 1'b1;
    end
  endtask

  // Judge outputs only once the power-up reset has acted, which in simulation takes a clock edge when a
  // random start state already holds the synchronized reset low
  task automatic power_up();
    #1ns;
    fork
      pulse_resets(1'b1, 1'b1, 200.0);
      begin
        #100ns;
        judging = 1'b1;
      end
    join
    repeat (4) begin
      @(posedge ring_clk);
    end
    repeat (4) begin
      @(posedge clk_core);
    end
  endtask

  task automatic bench_finish();
    settle_all();
    if (check_count == 0) begin
      report_error("no output was checked");
    end
    report_choices();
    progress($sformatf("%0d checks, %0d errors", check_count, error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %s with %0d errors", test_name, error_count);
      $fatal(1, "%s failed", test_name);
    end
  endtask
