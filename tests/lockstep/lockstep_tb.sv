// Lockstep against release 1.4 with its CLIP change

`timescale 1ns/1ps

module lockstep_tb;

  localparam int LANES = 3;
  localparam logic [7:0] STATION = 8'h21;
  localparam int CORE_PERIOD_PS = 7692;
  localparam int CORE_HIGH_PS = 3846;
  localparam int RING_PERIOD_PS = 40000;
  localparam int MIN_RESET_PS = 120000;

  // Inputs shared by both designs
  logic                clk_core;
  logic                ring_clk;
  logic                core_rst_n;
  logic                ring_rst_n;
  logic [LANES-1:0]    bf_valid;
  logic [LANES-1:0]    bf_sos;
  logic [5*LANES-1:0]  bf_law;
  logic [16*LANES-1:0] bf_data;
  logic                cmp_rec_ready;
  logic                ring_in_valid;
  logic [7:0]          ring_in_data;
  logic                scan_en;
  logic                test_mode;
  logic [7:0]          scan_in;

  // Outputs of the design under test
  logic [LANES-1:0]    design_bf_ready;
  logic [LANES-1:0]    design_cmp_valid;
  logic [LANES-1:0]    design_cmp_sos;
  logic [24*LANES-1:0] design_cmp_env;
  logic [16*LANES-1:0] design_cmp_rf;
  logic [4*LANES-1:0]  design_cmp_gate;
  logic                design_cmp_rec_valid;
  logic [63:0]         design_cmp_rec_data;
  logic                design_ring_out_valid;
  logic [7:0]          design_ring_out_data;
  logic [7:0]          design_scan_out;

  // Outputs of release 1.4
  logic [LANES-1:0]    reference_bf_ready;
  logic [LANES-1:0]    reference_cmp_valid;
  logic [LANES-1:0]    reference_cmp_sos;
  logic [24*LANES-1:0] reference_cmp_env;
  logic [16*LANES-1:0] reference_cmp_rf;
  logic [4*LANES-1:0]  reference_cmp_gate;
  logic                reference_cmp_rec_valid;
  logic [63:0]         reference_cmp_rec_data;
  logic                reference_ring_out_valid;
  logic [7:0]          reference_ring_out_data;
  logic [7:0]          reference_scan_out;

  maitland_gpe u_design (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .bf_valid       (bf_valid),
    .bf_sos         (bf_sos),
    .bf_law         (bf_law),
    .bf_data        (bf_data),
    .bf_ready       (design_bf_ready),
    .cmp_valid      (design_cmp_valid),
    .cmp_sos        (design_cmp_sos),
    .cmp_env        (design_cmp_env),
    .cmp_rf         (design_cmp_rf),
    .cmp_gate       (design_cmp_gate),
    .cmp_rec_valid  (design_cmp_rec_valid),
    .cmp_rec_data   (design_cmp_rec_data),
    .cmp_rec_ready  (cmp_rec_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (design_ring_out_valid),
    .ring_out_data  (design_ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (design_scan_out)
  );

  ref_maitland_gpe u_reference (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .bf_valid       (bf_valid),
    .bf_sos         (bf_sos),
    .bf_law         (bf_law),
    .bf_data        (bf_data),
    .bf_ready       (reference_bf_ready),
    .cmp_valid      (reference_cmp_valid),
    .cmp_sos        (reference_cmp_sos),
    .cmp_env        (reference_cmp_env),
    .cmp_rf         (reference_cmp_rf),
    .cmp_gate       (reference_cmp_gate),
    .cmp_rec_valid  (reference_cmp_rec_valid),
    .cmp_rec_data   (reference_cmp_rec_data),
    .cmp_rec_ready  (cmp_rec_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (reference_ring_out_valid),
    .ring_out_data  (reference_ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (reference_scan_out)
  );

  // Run options
  string scenario = "workload";
  int unsigned seed = 1;
  longint ring_phase_ps = 0;
  bit clocks_running = 1'b0;

  // Random source, the same for every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return 32'(random_state >> 11);
  endfunction

  function automatic int random_range(int low, int high);
    longint span;
    span = longint'(high) - longint'(low) + 1;
    return int'(longint'(low) + longint'(random32()) % span);
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  // Comparison
  // Bits that are unknown in both designs are accepted only before the first reset has ended; after it every
  // bit must be known and equal.
  bit armed = 1'b0;
  longint core_cycles = 0;
  longint ring_cycles = 0;
  longint compared_core = 0;
  longint compared_ring = 0;

  function automatic void compare(string port, int width, logic [127:0] design_value, logic [127:0] reference_value,
                                  string clock_name, longint cycle);
    logic [127:0] mask;
    bit differ;
    mask = (128'd1 << width) - 128'd1;
    design_value = design_value & mask;
    reference_value = reference_value & mask;
    differ = design_value !== reference_value;
    if (armed && ($isunknown(design_value) || $isunknown(reference_value))) begin
      differ = 1'b1;
    end
    if (differ) begin
      $display("LOCKSTEP FAIL %s: %s cycle %0d at %0.3f us, port %s: design %0d'h%0h, release 1.4 %0d'h%0h",
               scenario, clock_name, cycle, now_us(), port, width, design_value, width, reference_value);
      $fatal(1, "lockstep mismatch on %s", port);
    end
  endfunction

  // Directed sweeps
  // Every output sample of a directed sweep is planned, and release 1.4's envelope must follow the plan, so
  // that every window lands where it is meant to. A sweep with a check key also has its gate flags and its
  // four records checked against the specification, as the testbench computes them. Answer 0 of a check is
  // the sweep with the gate setup from before a ring write, answer 1 the one with the setup after it. Gate
  // flags and records marked model_only are left out of the comparison with release 1.4.
  typedef struct {
    longint     envelope;
    int         key;
    logic [3:0] flags [2];
    logic [3:0] model_only;
  } planned_sample_t;

  typedef struct {
    string       name;
    logic [63:0] records [2][4];
    int          open;
    int          gates_seen;
    logic [3:0]  model_only;
  } sweep_check_t;

  localparam logic [63:0] RECORD_MASK = ~(64'hFF << 51);

  planned_sample_t planned [LANES][$];
  sweep_check_t sweep_checks [int];
  bit plan_check = 1'b0;
  longint planned_checked = 0;
  longint flags_checked = 0;
  longint records_checked = 0;

  function automatic string record_text(logic [63:0] record);
    return $sformatf("lane %0d gate %0d bank %0d FOUND %0d INTERP %0d CUT %0d SHORT %0d CROSSING %0d amplitude %0d time of flight %0d",
                     record[63:62], record[61:60], record[59], record[50], record[49], record[48], record[47],
                     record[46], record[45:22], record[21:0]);
  endfunction

  // Check this cycle's samples against the plan, and return the gate flags that only the model judges
  function automatic void check_planned(output logic [3:0] model_only [LANES]);
    for (int l = 0; l < LANES; l++) begin
      model_only[l] = 4'b0000;
      if (plan_check && reference_cmp_valid[l] === 1'b1) begin
        planned_sample_t sample;
        int open;
        if (planned[l].size() == 0) begin
          $display("LOCKSTEP FAIL %s: lane %0d gave a sample that no directed sweep holds", scenario, l);
          $fatal(1, "directed case out of step");
        end
        sample = planned[l].pop_front();
        if (64'(reference_cmp_env[24*l +: 24]) != sample.envelope) begin
          $display("LOCKSTEP FAIL %s: directed case off its plan, lane %0d envelope %0d, planned %0d", scenario, l,
                   reference_cmp_env[24*l +: 24], sample.envelope);
          $fatal(1, "directed case off its plan");
        end
        planned_checked++;
        if (sample.key >= 0) begin
          open = 0;
          for (int c = 0; c < 2; c++) begin
            if (sweep_checks[sample.key].open[c] && design_cmp_gate[4*l +: 4] === sample.flags[c]) begin
              open |= 1 << c;
            end
          end
          if (open == 0) begin
            string expected;
            expected = sweep_checks[sample.key].open == 3 ? $sformatf("%b or %b", sample.flags[0], sample.flags[1])
                       : $sformatf("%b", sample.flags[sweep_checks[sample.key].open == 2]);
            $display("LOCKSTEP FAIL %s: case %s, lane %0d at %0.3f us: gate flags %b, the specification gives %s",
                     scenario, sweep_checks[sample.key].name, l, now_us(), design_cmp_gate[4*l +: 4], expected);
            $fatal(1, "gate flags against the specification");
          end
          sweep_checks[sample.key].open = open;
          model_only[l] = sample.model_only;
          flags_checked++;
        end
      end
    end
  endfunction

  function automatic int record_key(logic [63:0] record);
    return 256 * int'(record[63:62]) + int'(record[58:51]);
  endfunction

  function automatic bit record_model_only(logic [63:0] record);
    int key;
    key = record_key(record);
    return sweep_checks.exists(key) && sweep_checks[key].model_only[record[61:60]];
  endfunction

  // Check a record that the design under test delivers for a checked sweep
  function automatic void check_record();
    logic [63:0] record;
    int key;
    int gate;
    int open;
    if (design_cmp_rec_valid !== 1'b1 || cmp_rec_ready !== 1'b1) begin
      return;
    end
    record = design_cmp_rec_data;
    key = record_key(record);
    if (!sweep_checks.exists(key)) begin
      return;
    end
    gate = record[61:60];
    open = 0;
    for (int c = 0; c < 2; c++) begin
      if (sweep_checks[key].open[c] && (record & RECORD_MASK) === (sweep_checks[key].records[c][gate] & RECORD_MASK))
      begin
        open |= 1 << c;
      end
    end
    if (open == 0) begin
      $display("LOCKSTEP FAIL %s: case %s at %0.3f us: record %s", scenario, sweep_checks[key].name, now_us(),
               record_text(record));
      for (int c = 0; c < 2; c++) begin
        if (sweep_checks[key].open[c]) begin
          $display("LOCKSTEP FAIL %s: case %s: the specification gives %s", scenario, sweep_checks[key].name,
                   record_text(sweep_checks[key].records[c][gate]));
        end
      end
      $fatal(1, "record against the specification");
    end
    sweep_checks[key].open = open;
    sweep_checks[key].gates_seen |= 1 << gate;
    records_checked++;
  endfunction

  always @(posedge clk_core) begin
    logic [3:0] gate_model_only [LANES];
    logic [63:0] record_compared;
    logic [4*LANES-1:0] gate_compared;
    core_cycles++;
    check_planned(gate_model_only);
    check_record();
    for (int l = 0; l < LANES; l++) begin
      gate_compared[4*l +: 4] = ~gate_model_only[l];
    end
    record_compared = record_model_only(reference_cmp_rec_data) ? 64'hFFF8_0000_0000_0000 : '1;

    for (int l = 0; l < LANES; l++) begin
      compare($sformatf("bf_ready[%0d]", l), 1, 128'(design_bf_ready[l]), 128'(reference_bf_ready[l]), "clk_core",
              core_cycles);
      compare($sformatf("cmp_valid[%0d]", l), 1, 128'(design_cmp_valid[l]), 128'(reference_cmp_valid[l]), "clk_core",
              core_cycles);
      compare($sformatf("cmp_sos[%0d]", l), 1, 128'(design_cmp_sos[l]), 128'(reference_cmp_sos[l]), "clk_core",
              core_cycles);
      compare($sformatf("cmp_env lane %0d", l), 24, 128'(design_cmp_env[24*l +: 24]),
              128'(reference_cmp_env[24*l +: 24]), "clk_core", core_cycles);
      compare($sformatf("cmp_rf lane %0d", l), 16, 128'(design_cmp_rf[16*l +: 16]), 128'(reference_cmp_rf[16*l +: 16]),
              "clk_core", core_cycles);
      compare($sformatf("cmp_gate lane %0d", l), 4, 128'(design_cmp_gate[4*l +: 4] & gate_compared[4*l +: 4]),
              128'(reference_cmp_gate[4*l +: 4] & gate_compared[4*l +: 4]), "clk_core", core_cycles);
    end
    compare("cmp_rec_valid", 1, 128'(design_cmp_rec_valid), 128'(reference_cmp_rec_valid), "clk_core", core_cycles);
    compare("cmp_rec_data", 64, 128'(design_cmp_rec_data & record_compared),
            128'(reference_cmp_rec_data & record_compared), "clk_core", core_cycles);
    compare("scan_out", 8, 128'(design_scan_out), 128'(reference_scan_out), "clk_core", core_cycles);
    compared_core++;
  end

  // CLIP bits of STATUS read data
  // Both designs have them, so every bit of a STATUS answer is compared like any other ring byte. The answers
  // are counted, so that the clip scenario can show that every lane's bit was read both set and clear. Each
  // response that the design's core bridge pushes is marked as a STATUS read or not, and a fetch answer with data
  // takes the oldest mark. A reset of either side empties the response FIFO, and the marks with it.
  bit status_marks [$];
  bit answer_status = 1'b0;
  int out_position = 0;
  logic [7:0] out_head [2];
  longint status_answers = 0;
  longint clip_answers = 0;
  logic [LANES-1:0] clip_lanes_set = '0;
  logic [LANES-1:0] clip_lanes_clear = '0;

  // Follow the response FIFO's entries. Its ring side empties it, and a push
  // while that side is in reset is lost with the core side's reset that
  // follows within two clk_core cycles.
  always @(posedge clk_core) begin
    if (u_design.u_core_bridge.response_push === 1'b1 && u_design.crossing_ring_rst_n === 1'b1) begin
      status_marks.push_back(u_design.u_core_bridge.register_read_done === 1'b1
                             && u_design.u_core_bridge.register_address === 5'h03);
    end
  end

  always @(negedge u_design.crossing_ring_rst_n) begin
    status_marks.delete();
  end

  // Take a response's mark when the station pops it, since the status byte
  // leaves a cycle later, when a reset may already have emptied the marks
  bit popped = 1'b0;
  bit popped_status = 1'b0;

  always @(posedge ring_clk) begin
    ring_cycles++;
    if (u_design.response_pop === 1'b1) begin
      if (status_marks.size() == 0) begin
        $display("LOCKSTEP FAIL %s: ring_clk cycle %0d at %0.3f us, the station pops data that the design's core bridge never pushed",
                 scenario, ring_cycles, now_us());
        $fatal(1, "pop without a response");
      end
      popped = 1'b1;
      popped_status = status_marks.pop_front();
    end
    if (reference_ring_out_valid === 1'b1) begin
      if (out_position < 2) begin
        out_head[out_position] = reference_ring_out_data;
      end
      if (out_position == 4 && out_head[0] == STATION && out_head[1] == 8'h39) begin
        answer_status = 1'b0;
        if (reference_ring_out_data[2:0] == 3'd1) begin
          if (!popped) begin
            $display("LOCKSTEP FAIL %s: ring_clk cycle %0d at %0.3f us, a fetch answers data that the design's core bridge never pushed",
                     scenario, ring_cycles, now_us());
            $fatal(1, "fetch answer without a response");
          end
          answer_status = popped_status;
          popped = 1'b0;
          status_answers += answer_status;
        end
      end
      if (out_position == 6 && answer_status) begin
        clip_answers += design_ring_out_data[6:4] != 3'd0;
        clip_lanes_set |= design_ring_out_data[4 +: LANES];
        clip_lanes_clear |= ~design_ring_out_data[4 +: LANES];
      end
      out_position++;
    end else begin
      out_position = 0;
      answer_status = 1'b0;
    end
    compare("ring_out_valid", 1, 128'(design_ring_out_valid), 128'(reference_ring_out_valid), "ring_clk", ring_cycles);
    compare("ring_out_data", 8, 128'(design_ring_out_data), 128'(reference_ring_out_data), "ring_clk", ring_cycles);
    compared_ring++;
  end

  // Clocks
  initial begin
    clk_core = 1'b0;
    wait (clocks_running);
    forever begin
      #(CORE_HIGH_PS * 1ps);
      clk_core = 1'b1;
      #((CORE_PERIOD_PS - CORE_HIGH_PS) * 1ps);
      clk_core = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_running);
    #(ring_phase_ps * 1ps);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_PS / 2 * 1ps);
      ring_clk = 1'b0;
      #(RING_PERIOD_PS / 2 * 1ps);
    end
  end

  // Tell whether a time lies within 0.5 ns of an edge of either clock
  function automatic bit near_edge(longint t_ps);
    longint core_offset;
    longint ring_offset;
    core_offset = t_ps % CORE_PERIOD_PS;
    ring_offset = (t_ps - ring_phase_ps + 100 * RING_PERIOD_PS) % (RING_PERIOD_PS / 2);
    return core_offset < 500 || core_offset > CORE_PERIOD_PS - 500 || (core_offset > CORE_HIGH_PS - 500
           && core_offset < CORE_HIGH_PS + 500) || ring_offset < 500 || ring_offset > RING_PERIOD_PS / 2 - 500;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Resets
  // Both edges of a pulse are kept away from the clock edges, so that the two designs never see a reset and
  // a clock edge in one time step.
  int core_resets = 0;
  int ring_resets = 0;
  int resets_total = 0;
  bit core_reset_seen = 1'b0;

  task automatic pulse_resets(bit core, bit ring, longint length_ps);
    while (near_edge(now_ps())) begin
      #0.37ns;
    end
    while (near_edge(now_ps() + length_ps)) begin
      length_ps += 370;
    end
    resets_total++;
    if (core) begin
      core_rst_n = 1'b0;
      core_resets++;
      core_reset_seen = 1'b1;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
      ring_resets++;
    end
    #(length_ps * 1ps);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  int ring_release_edges = 100;

  always @(posedge ring_rst_n) begin
    ring_release_edges = 0;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      ring_release_edges++;
    end
  end

  // Beamformer link
  typedef struct packed {
    logic        valid;
    logic        sos;
    logic [4:0]  law;
    logic [15:0] data;
  } bf_item_t;

  bf_item_t bf_queue [LANES][$];
  bf_item_t bf_current [LANES];
  bit bf_taken [LANES];
  longint samples_taken = 0;
  longint lane_taken [LANES] = '{0, 0, 0};

  for (genvar l = 0; l < LANES; l++) begin : g_bf
    assign bf_valid[l] = bf_current[l].valid;
    assign bf_sos[l] = bf_current[l].sos;
    assign bf_law[5*l +: 5] = bf_current[l].law;
    assign bf_data[16*l +: 16] = bf_current[l].data;
  end

  function automatic bf_item_t idle_item();
    bf_item_t item;
    item.valid = 1'b0;
    item.sos = 1'(random32());
    item.law = 5'(random32());
    item.data = 16'(random32());
    return item;
  endfunction

  // An item stays on the link until release 1.4 takes it; an idle cycle lasts one cycle
  always @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      bf_taken[l] = bf_current[l].valid && reference_bf_ready[l] === 1'b1;
      if (bf_taken[l]) begin
        samples_taken++;
        lane_taken[l]++;
      end
    end
  end

  always @(negedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (!bf_current[l].valid || bf_taken[l]) begin
        bf_current[l] = bf_queue[l].size() > 0 ? bf_queue[l].pop_front() : idle_item();
        bf_taken[l] = 1'b0;
      end
    end
    scan_in = 8'(random32());
  end

  function automatic void push_idle(int l, int cycles);
    for (int i = 0; i < cycles; i++) begin
      bf_queue[l].push_back(idle_item());
    end
  endfunction

  function automatic void push_sample(int l, bit sos, int law, int value);
    bf_item_t item;
    item.valid = 1'b1;
    item.sos = sos;
    item.law = sos ? 5'(law) : 5'(random32());
    item.data = 16'(value);
    bf_queue[l].push_back(item);
  endfunction

  function automatic int queue_depth(int l);
    return bf_queue[l].size();
  endfunction

  task automatic wait_link_empty();
    bit busy;
    do begin
      @(posedge clk_core);
      busy = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        busy |= bf_queue[l].size() > 0 || bf_current[l].valid;
      end
    end while (busy);
    repeat (24) begin
      @(posedge clk_core);
    end
  endtask

  // Echo samples: a few carrier bursts under a Gaussian envelope, on noise
  function automatic int clip16(longint value);
    return value > 32767 ? 32767 : (value < -32768 ? -32768 : int'(value));
  endfunction

  function automatic void make_samples(int length, int max_amplitude, ref int samples [$]);
    int echoes;
    real centre [4];
    real spread [4];
    real amplitude [4];
    real carrier [4];
    real phase [4];
    real value;
    int noise;
    samples.delete();
    echoes = random_range(0, 4);
    noise = random_range(0, 300);
    for (int e = 0; e < echoes; e++) begin
      centre[e] = real'(random_range(-10, length + 10));
      spread[e] = real'(random_range(2, 40));
      amplitude[e] = real'(random_range(50, max_amplitude));
      carrier[e] = real'(random_range(20, 330)) / 1000.0;
      phase[e] = real'(random_range(0, 6283)) / 1000.0;
    end
    for (int n = 0; n < length; n++) begin
      value = real'(random_range(-noise, noise));
      for (int e = 0; e < echoes; e++) begin
        value += amplitude[e] * $exp(-((real'(n) - centre[e]) ** 2) / (2.0 * spread[e] ** 2))
                 * $sin(6.283185307 * carrier[e] * real'(n) + phase[e]);
      end
      samples.push_back(clip16(longint'(value)));
    end
  endfunction

  // Register ring host
  // Frames from the scenario and from the background configuration take turns through ring_lock.
  longint frames_sent = 0;
  semaphore ring_lock = new(1);
  event frame_started [LANES];

  // A tag from 0 to LANES-1 marks the first byte of the frame with frame_started[tag]. A caller that already
  // holds ring_lock sets held.
  task automatic ring_frame(input logic [7:0] bytes [$], input int tag = -1, input bit held = 1'b0);
    bit cut;
    if (!held) begin
      ring_lock.get(1);
    end
    @(negedge ring_clk);
    while (!ring_rst_n || ring_release_edges < 2) begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'(random32());
      @(negedge ring_clk);
    end
    cut = 1'b0;
    for (int i = 0; i < bytes.size(); i++) begin
      if (i > 0) begin
        @(negedge ring_clk);
      end
      // A ring reset cuts the frame; its other bytes stay off the ring
      if (!ring_rst_n) begin
        cut = 1'b1;
      end
      ring_in_valid = !cut;
      ring_in_data = bytes[i];
      if (i == 0 && tag >= 0) begin
        ->frame_started[tag];
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'(random32());
    frames_sent++;
    if (!held) begin
      ring_lock.put(1);
    end
  endtask

  task automatic ring_idle_held(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'(random32());
    end
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      if (ring_lock.try_get(1)) begin
        ring_in_valid = 1'b0;
        ring_in_data = 8'(random32());
        ring_lock.put(1);
      end
    end
  endtask

  function automatic int data_bytes(int address);
    if (address < 'h20) begin
      return 2;
    end
    return address < 'h2000 ? 4 : 8;
  endfunction

  task automatic ring_write(int address, logic [63:0] data, int tag = -1, bit held = 1'b0);
    logic [7:0] bytes [$];
    int count;
    count = data_bytes(address);
    bytes = '{STATION, 8'(8'h10 + count), 8'(address >> 8), 8'(address)};
    for (int i = 0; i < count; i++) begin
      bytes.push_back(data[8*i +: 8]);
    end
    ring_frame(bytes, tag, held);
  endtask

  task automatic ring_read(int address);
    ring_frame('{STATION, 8'h20, 8'(address >> 8), 8'(address)});
  endtask

  task automatic ring_fetch(bit held = 1'b0);
    logic [7:0] bytes [$];
    bytes = '{STATION, 8'h39, 8'(random32()), 8'(random32())};
    for (int i = 0; i < 9; i++) begin
      bytes.push_back(8'(random32()));
    end
    ring_frame(bytes, -1, held);
  endtask

  // Configuration, as written through the ring
  // Traffic starts on six laws, a different set in each scenario. In the workload and random scenarios the
  // other 26 are written in the background while traffic runs, and each joins law_pool once its breakpoints
  // and both banks of its gate words are written in every lane with no reset or dropped frame in between, so
  // that no sweep reads a word that was never written. The shorter scenarios keep to their six laws, because
  // the ring needs about 850 us to write the other 26.
  localparam int NUM_LAWS = 32;
  int first_laws [6] = '{0, 3, 9, 17, 30, 31};
  bit every_law = 1'b0;
  int law_pool [$];
  bit law_ready [NUM_LAWS];
  longint law_sweeps [LANES][NUM_LAWS];
  logic [31:0] tcg_word [LANES][512];
  bit tcg_written [LANES][512];
  logic [63:0] gate_word [LANES][256];
  bit gate_written [LANES][256];

  function automatic int tcg_address(int l, int law, int breakpoint);
    return 'h1000 + 'h400 * l + 16 * law + breakpoint;
  endfunction

  function automatic int gate_address(int l, int bank, int law, int gate);
    return 'h2000 + 'h400 * l + 128 * bank + 4 * law + gate;
  endfunction

  task automatic write_tcg(int l, int law, int breakpoint, logic [31:0] word, bit held = 1'b0);
    ring_write(tcg_address(l, law, breakpoint), 64'(word), -1, held);
    tcg_word[l][16 * law + breakpoint] = word;
    tcg_written[l][16 * law + breakpoint] = 1'b1;
  endtask

  task automatic write_gate(int l, int bank, int law, int gate, logic [63:0] word, int tag = -1, bit held = 1'b0);
    ring_write(gate_address(l, bank, law, gate), word, tag, held);
    gate_word[l][128 * bank + 4 * law + gate] = word;
    gate_written[l][128 * bank + 4 * law + gate] = 1'b1;
  endtask

  function automatic logic [31:0] random_breakpoint();
    logic [15:0] gain;
    logic [15:0] slope;
    case (random_range(0, 19))
      0: gain = 16'd0;
      1: gain = 16'(random_range(4096, 65535));
      2: gain = 16'd256;
      default: gain = 16'(random_range(48, 900));
    endcase
    case (random_range(0, 9))
      0: slope = 16'(random32());
      1: slope = 16'd0;
      default: slope = 16'(random_range(-600, 600));
    endcase
    return {gain, slope};
  endfunction

  function automatic logic [23:0] random_threshold();
    int shift;
    shift = random_range(0, 14);
    return 24'(random_range(100, 199) << shift);
  endfunction

  // Gate word from a mode number: bit 0 crossing, bit 1 anchor, bit 2 first_peak, bits 4:3 gap
  function automatic logic [63:0] random_gate_word(int gate, int mode);
    logic [63:0] word;
    logic [15:0] start;
    logic [15:0] width;
    bit anchor;
    anchor = gate != 0 && mode[1];
    if (anchor) begin
      start = 16'(chance(30) ? random_range(0, 4) : random_range(5, 80));
    end else begin
      start = 16'(chance(20) ? 0 : random_range(1, 500));
    end
    case (random_range(0, 9))
      0: width = 16'd0;
      1: width = 16'(random_range(1, 3));
      2: width = 16'hFFFF;
      default: width = 16'(random_range(4, 700));
    endcase
    word = '0;
    word[15:0] = start;
    word[31:16] = width;
    word[55:32] = random_threshold();
    word[56] = mode[0];
    word[57] = mode[1];
    word[58] = mode[2];
    word[60:59] = 2'(mode >> 3);
    word[63:61] = 3'(random32());
    return word;
  endfunction

  function automatic int pool_law();
    return law_pool[random_range(0, law_pool.size() - 1)];
  endfunction

  // Write every breakpoint of a law and both banks of its gate words in one lane
  task automatic configure_law(int l, int law, bit held = 1'b0);
    for (int b = 0; b < 16; b++) begin
      write_tcg(l, law, b, random_breakpoint(), held);
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int g = 0; g < 4; g++) begin
        write_gate(l, bank, law, g, random_gate_word(g, random_range(0, 31)), -1, held);
      end
    end
  endtask

  // Read release 1.4's fetch answers: the dropped frames they report (bit 3) and the last read status
  int drops_reported = 0;
  int fetch_answers = 0;
  logic [7:0] fetch_status = '0;
  logic [7:0] out_frame [$];

  always @(posedge ring_clk) begin
    if (reference_ring_out_valid === 1'b1) begin
      out_frame.push_back(reference_ring_out_data);
    end else if (out_frame.size() > 0) begin
      if (out_frame.size() == 13 && out_frame[0] == STATION && out_frame[1] == 8'h39) begin
        fetch_status = out_frame[4];
        fetch_answers++;
        drops_reported += fetch_status[3];
      end
      out_frame.delete();
    end
  end

  // Fetch until no read waits, so that the core takes every request at once. The caller holds ring_lock.
  task automatic settle_reads();
    int answers;
    do begin
      answers = fetch_answers;
      ring_fetch(1'b1);
      ring_idle_held(12);
    end while (fetch_answers == answers || fetch_status[2:0] != 3'd0);
  endtask

  // Add the remaining laws one by one. A law is written again when a reset or a full request FIFO may have
  // dropped one of its words; a read that waits for a fetch holds the core's requests and fills that FIFO.
  task automatic configure_remaining();
    int order [$];
    for (int law = 0; law < NUM_LAWS; law++) begin
      if (!law_ready[law]) begin
        order.push_back(law);
      end
    end
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int law;
      j = random_range(0, i);
      law = order[i];
      order[i] = order[j];
      order[j] = law;
    end
    foreach (order[i]) begin
      int resets_before;
      int drops_before;
      do begin
        wait (core_rst_n && ring_rst_n);
        ring_lock.get(1);
        settle_reads();
        resets_before = resets_total;
        drops_before = drops_reported;
        for (int l = 0; l < LANES; l++) begin
          configure_law(l, order[i], 1'b1);
        end
        // Let the last write reach its memory, and collect the drops
        ring_idle_held(8);
        ring_fetch(1'b1);
        ring_idle_held(12);
        ring_lock.put(1);
      end while (resets_total != resets_before || drops_reported != drops_before || !core_rst_n || !ring_rst_n);
      law_ready[order[i]] = 1'b1;
      law_pool.push_back(order[i]);
    end
    progress($sformatf("all %0d laws written in every lane", NUM_LAWS));
  endtask

  // Write the first laws before traffic starts, and the rest behind it
  task automatic configure_laws();
    for (int l = 0; l < LANES; l++) begin
      foreach (first_laws[i]) begin
        configure_law(l, first_laws[i]);
      end
    end
    foreach (first_laws[i]) begin
      law_ready[first_laws[i]] = 1'b1;
      law_pool.push_back(first_laws[i]);
    end
    if (every_law) begin
      fork
        configure_remaining();
      join_none
    end
  endtask

  // Count the sweeps of each law that release 1.4 accepts, and require a sweep on every written law in
  // every lane
  always @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (bf_current[l].valid && bf_current[l].sos && reference_bf_ready[l] === 1'b1) begin
        law_sweeps[l][bf_current[l].law]++;
      end
    end
  end

  task automatic check_laws();
    for (int l = 0; l < LANES; l++) begin
      int used;
      int fewest;
      used = 0;
      fewest = -1;
      for (int law = 0; law < NUM_LAWS; law++) begin
        used += law_sweeps[l][law] > 0;
        if (law_ready[law] && (fewest < 0 || law_sweeps[l][law] < law_sweeps[l][fewest])) begin
          fewest = law;
        end
      end
      progress($sformatf("lane %0d: sweeps on %0d of %0d laws, the fewest, %0d, on law %0d", l, used, NUM_LAWS,
                         law_sweeps[l][fewest], fewest));
      if (used < (every_law ? NUM_LAWS : $size(first_laws))) begin
        $display("LOCKSTEP FAIL %s: lane %0d ran sweeps on only %0d of the %0d laws written", scenario, l, used,
                 every_law ? NUM_LAWS : $size(first_laws));
        $fatal(1, "laws not covered");
      end
    end
  endtask

  task automatic write_spacing(int l, int spacing);
    ring_write('h08 + l, 64'(spacing));
  endtask

  // Read a register or a written memory word, and sometimes fetch the answers
  task automatic ring_random_read();
    int l;
    int word;
    case (random_range(0, 2))
      0: begin
        int registers [12] = '{'h00, 'h01, 'h02, 'h03, 'h04, 'h08, 'h09, 'h0A, 'h0C, 'h0D, 'h0E, 'h1F};
        ring_read(registers[random_range(0, 11)]);
      end
      1: begin
        l = random_range(0, LANES - 1);
        word = 16 * random_range(0, NUM_LAWS - 1) + random_range(0, 15);
        if (tcg_written[l][word]) begin
          ring_read('h1000 + 'h400 * l + word);
        end
      end
      default: begin
        l = random_range(0, LANES - 1);
        word = 128 * random_range(0, 1) + 4 * random_range(0, NUM_LAWS - 1) + random_range(0, 3);
        if (gate_written[l][word]) begin
          ring_read('h2000 + 'h400 * l + word);
        end
      end
    endcase
  endtask

  // Frames that the station must drop or only forward
  task automatic ring_malformed();
    logic [7:0] bytes [$];
    case (random_range(0, 5))
      0: bytes = '{8'h22, 8'h12, 8'h00, 8'h01, 8'h07, 8'h00};
      1: bytes = '{STATION, 8'h14, 8'h00, 8'h01, 8'h07, 8'h00, 8'h00, 8'h00};
      2: bytes = '{STATION, 8'h52, 8'h00, 8'h01, 8'h07, 8'h00};
      3: bytes = '{STATION, 8'h12, 8'h30, 8'h00, 8'h07, 8'h00};
      4: bytes = '{STATION, 8'h39, 8'h00, 8'h00, 8'h00};
      default: bytes = '{STATION, 8'h20, 8'h00};
    endcase
    ring_frame(bytes);
  endtask

  // Beamformer traffic
  // Sweeps of traffic_min to traffic_max samples, back to back or after a gap; a gap may be followed by orphan
  // samples. No sweep is shorter than 4 samples, the specification's minimum.
  bit traffic_on = 1'b0;
  int traffic_min = 200;
  int traffic_max = 1000;
  int gap_percent = 0;
  int gap_max = 10;
  int orphan_percent = 0;
  int amplitude_max = 6000;
  int sweeps_pushed = 0;

  int lane_sweeps [LANES] = '{0, 0, 0};

  function automatic void push_sweep(int l, int law, int samples [$]);
    foreach (samples[n]) begin
      push_sample(l, n == 0, law, samples[n]);
    end
    sweeps_pushed++;
    lane_sweeps[l]++;
  endfunction

  task automatic feed_lane(int l);
    int samples [$];
    while (traffic_on) begin
      if (queue_depth(l) > 64) begin
        @(negedge clk_core);
        continue;
      end
      make_samples(random_range(traffic_min, traffic_max), amplitude_max, samples);
      push_sweep(l, pool_law(), samples);
      if (chance(gap_percent)) begin
        push_idle(l, random_range(1, gap_max));
        if (chance(orphan_percent)) begin
          for (int i = random_range(1, 6); i > 0; i--) begin
            push_sample(l, 1'b0, 0, int'(random32()));
          end
          if (chance(50)) begin
            push_idle(l, random_range(1, 3));
          end
        end
      end
    end
  endtask

  task automatic run_traffic();
    traffic_on = 1'b1;
    fork
      feed_lane(0);
      feed_lane(1);
      feed_lane(2);
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait_link_empty();
  endtask

  // Compressor record sink
  localparam int READY_HIGH = 0;
  localparam int READY_BOUNDED = 1;
  localparam int READY_RANDOM = 2;

  int ready_mode = READY_HIGH;
  int ready_run = 0;
  bit ready_state = 1'b1;
  longint records_taken = 0;

  always @(negedge clk_core) begin
    case (ready_mode)
      READY_HIGH: begin
        ready_state = 1'b1;
      end
      READY_BOUNDED: begin
        if (ready_run > 0) begin
          ready_run--;
        end else begin
          ready_state = !ready_state;
          ready_run = ready_state ? random_range(12, 52) - 1 : random_range(1, 48) - 1;
        end
      end
      default: begin
        if (ready_run > 0) begin
          ready_run--;
        end else begin
          ready_state = !ready_state;
          ready_run = ready_state ? random_range(1, 60) : (chance(10) ? random_range(100, 1500) : random_range(1, 30));
        end
      end
    endcase
    cmp_rec_ready = ready_state;
  end

  // What the stimulus reached, from release 1.4's outputs
  longint records_found = 0;
  longint records_interpolated = 0;
  longint records_cut = 0;
  longint records_short = 0;
  longint records_crossing = 0;
  longint window_samples [4] = '{0, 0, 0, 0};

  always @(posedge clk_core) begin
    if (reference_cmp_rec_valid === 1'b1 && cmp_rec_ready) begin
      records_taken++;
      records_found += reference_cmp_rec_data[50];
      records_interpolated += reference_cmp_rec_data[49];
      records_cut += reference_cmp_rec_data[48];
      records_short += reference_cmp_rec_data[47];
      records_crossing += reference_cmp_rec_data[46];
    end
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < 4; g++) begin
        window_samples[g] += reference_cmp_gate[4 * l + g] === 1'b1;
      end
    end
  end

  // Progress and end of run
  function automatic void progress(string text);
    $display("[%9.3f us] %s: %s (%0d clk_core and %0d ring_clk cycles compared)", now_us(), scenario, text,
             compared_core, compared_ring);
  endfunction

  task automatic drain();
    stop_traffic();
    ready_mode = READY_HIGH;
    repeat (400) begin
      @(posedge clk_core);
    end
    for (int i = 0; i < 4; i++) begin
      ring_random_read();
    end
    ring_fetch();
    ring_fetch();
    ring_idle(8);
  endtask

  task automatic power_up();
    #1ns;
    pulse_resets(1'b1, 1'b1, 200000);
    armed = 1'b1;
    core_resets = 0;
    ring_resets = 0;
    core_reset_seen = 1'b0;
    repeat (4) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic enable_lanes(logic [3:0] mask);
    ring_write('h01, 64'(mask));
  endtask

  // Scenario: configuration through the ring
  // Every gate mode and gap reaches every gate of every lane over eight rounds, with bank swaps, spacing
  // changes between sweeps and read-back of words and registers.
  task automatic scenario_config();
    int spacings [8] = '{64, 1, 4, 7, 16, 100, 300, 3};
    configure_laws();
    enable_lanes(4'b0111);
    progress("traffic laws written");
    traffic_min = 48;
    traffic_max = 400;
    gap_percent = 30;
    for (int round = 0; round < 8; round++) begin
      for (int l = 0; l < LANES; l++) begin
        write_spacing(l, spacings[(round + l) % 8]);
      end
      for (int l = 0; l < LANES; l++) begin
        for (int i = 0; i < 6; i++) begin
          int law;
          law = law_pool[(6 * round + i) % law_pool.size()];
          for (int bank = 0; bank < 2; bank++) begin
            for (int g = 0; g < 4; g++) begin
              write_gate(l, bank, law, g, random_gate_word(g, (4 * round + 7 * i + 3 * l + g + 16 * bank) % 32));
            end
          end
        end
      end
      run_traffic();
      for (int action = 0; action < 24; action++) begin
        case (random_range(0, 5))
          0: ring_write('h02, 64'(random_range(1, 7)));
          1: begin
            int l;
            int law;
            l = random_range(0, LANES - 1);
            law = pool_law();
            write_tcg(l, law, random_range(0, 15), random_breakpoint());
          end
          2: ring_fetch();
          default: ring_random_read();
        endcase
      end
      ring_fetch();
      stop_traffic();
      progress($sformatf("round %0d of gate modes, %0d sweeps so far", round, sweeps_pushed));
    end
  endtask

  // Scenario: sustained workload, every lane a sample per cycle
  longint workload_cycles = 250000;

  // Count the edges that reach each lane's delay line and its sideband lines
  longint pipeline_edges [LANES];
  longint sideband_edges [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_activity
    initial begin
      pipeline_edges[l] = 0;
      sideband_edges[l] = 0;
    end

    always @(posedge clk_core) begin
      if (core_rst_n) begin
        pipeline_edges[l] += longint'(u_design.g_lane[l].u_lane.u_hilbert.u_pipeline_gate.u_cell.GATE === 1'b1);
        sideband_edges[l] += longint'(u_design.g_lane[l].u_lane.u_hilbert.u_sideband_gate.u_cell.GATE === 1'b1);
      end
    end
  end

  // Check that the sideband lines stop while their taps hold still. In the
  // workload they change only around the ends of sweeps, about one edge in
  // ten, so a gate open on half the pipeline edges has lost its enable.
  task automatic check_sideband_activity();
    for (int l = 0; l < LANES; l++) begin
      progress($sformatf("lane %0d: sideband lines clocked on %0d of %0d pipeline edges", l, sideband_edges[l],
                         pipeline_edges[l]));
      if (pipeline_edges[l] == 0 || 2 * sideband_edges[l] > pipeline_edges[l]) begin
        $display("LOCKSTEP FAIL workload: lane %0d clocks its sideband lines on %0d of %0d pipeline edges", l,
                 sideband_edges[l], pipeline_edges[l]);
        $fatal(1, "sideband activity");
      end
    end
  endtask

  task automatic scenario_workload();
    configure_laws();
    enable_lanes(4'b0111);
    progress("traffic laws written");
    traffic_min = 200;
    traffic_max = 1200;
    gap_percent = 0;
    run_traffic();
    for (int block = 0; compared_core < workload_cycles; block++) begin
      int g;
      repeat (4) begin
        ring_random_read();
      end
      ring_fetch();
      g = random_range(0, 3);
      write_gate(random_range(0, LANES - 1), random_range(0, 1), pool_law(), g, random_gate_word(g, random_range(0, 31)));
      if (block % 3 == 2) begin
        ring_write('h02, 64'(random_range(1, 7)));
      end
      ring_idle(random_range(100, 200));
      if (block % 25 == 24) begin
        progress($sformatf("%0d sweeps, %0d samples and %0d records taken", sweeps_pushed, samples_taken,
                           records_taken));
      end
    end
    drain();
    check_sideband_activity();
  endtask

  // Change the enabled lanes in the middle of long sweeps
  // A lane disabled within the first 4 samples of a sweep would cut it below the specification's minimum, so
  // the write is sent once every lane is about 100 samples into a sweep of 600.
  task automatic change_lanes(logic [3:0] mask);
    int samples [$];
    longint taken [LANES];
    bit early;
    stop_traffic();
    for (int l = 0; l < LANES; l++) begin
      make_samples(600, amplitude_max, samples);
      push_sweep(l, pool_law(), samples);
      taken[l] = lane_taken[l];
    end
    do begin
      @(posedge clk_core);
      early = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        early |= lane_taken[l] - taken[l] < 100 && bf_queue[l].size() > 0;
      end
    end while (early);
    enable_lanes(mask);
    progress($sformatf("lanes %b enabled in mid-sweep", mask[2:0]));
    run_traffic();
  endtask

  // Scenario: random traffic with bubbles, orphans, record stalls and ring requests of every kind
  task automatic scenario_random();
    configure_laws();
    for (int l = 0; l < LANES; l++) begin
      write_spacing(l, random_range(1, 120));
    end
    enable_lanes(4'b0111);
    progress("traffic laws written");
    traffic_min = 4;
    traffic_max = 700;
    gap_percent = 50;
    gap_max = 20;
    orphan_percent = 40;
    ready_mode = READY_RANDOM;
    run_traffic();
    for (int action = 0; action < 1200; action++) begin
      case (random_range(0, 15))
        0, 1: ring_fetch();
        2: ring_malformed();
        3: ring_write('h02, 64'(random_range(0, 15)));
        4: ring_write('h03, 64'(random32()));
        5: ring_write('h04, 64'(random32()));
        6: begin
          if (chance(20)) begin
            change_lanes(4'(random_range(0, 15)));
          end
        end
        7: begin
          int l;
          l = random_range(0, LANES - 1);
          write_tcg(l, pool_law(), random_range(0, 15), random_breakpoint());
        end
        8, 9: begin
          int g;
          g = random_range(0, 3);
          write_gate(random_range(0, LANES - 1), random_range(0, 1), pool_law(), g,
                     random_gate_word(g, random_range(0, 31)));
        end
        10: ring_idle(random_range(1, 100));
        default: ring_random_read();
      endcase
      if (action % 200 == 199) begin
        progress($sformatf("%0d ring requests, %0d sweeps, %0d records", action + 1, sweeps_pushed, records_taken));
      end
    end
    change_lanes(4'b0111);
    drain();
  endtask

  // Scenario: short and back-to-back sweeps, with short breakpoint spacings
  task automatic scenario_sweeps();
    int lengths [12] = '{4, 5, 6, 7, 8, 11, 16, 31, 47, 48, 49, 64};
    int samples [$];
    configure_laws();
    for (int l = 0; l < LANES; l++) begin
      write_spacing(l, 4 + 3 * l);
    end
    enable_lanes(4'b0111);
    progress("traffic laws written");

    // Run every listed length back to back, in every lane and in a different order
    for (int pass = 0; pass < 6; pass++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int i = 0; i < 12; i++) begin
          make_samples(lengths[(i * (pass + 1) + l) % 12], amplitude_max, samples);
          push_sweep(l, law_pool[(i + pass + l) % law_pool.size()], samples);
        end
        if (pass % 2 == 1) begin
          push_idle(l, random_range(1, 3));
        end
      end
      wait_link_empty();
      progress($sformatf("pass %0d of listed lengths", pass));
    end

    // Random short sweeps under bounded and random record stalls
    traffic_min = 4;
    traffic_max = 60;
    gap_percent = 10;
    gap_max = 2;
    ready_mode = READY_BOUNDED;
    run_traffic();
    ring_idle(1500);
    ready_mode = READY_RANDOM;
    ring_idle(1500);
    stop_traffic();
    progress($sformatf("%0d short sweeps", sweeps_pushed));

    // Sweeps longer than 16 spacings, with the last breakpoint's slope rising
    ready_mode = READY_HIGH;
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 16; b++) begin
        write_tcg(l, first_laws[0], b, {16'(b == 15 ? 2000 : 200 + 10 * b), 16'(b == 15 ? 32767 : 0)});
      end
      make_samples(16 * (4 + 3 * l) + 300, 3000, samples);
      push_sweep(l, first_laws[0], samples);
      make_samples(48, 3000, samples);
      push_sweep(l, first_laws[1], samples);
    end
    wait_link_empty();
    progress("sweeps past the last breakpoint");

    // The longest sweep, 65,536 samples, and the orphans after it, in lane 0
    make_samples(65540, 3000, samples);
    push_sweep(0, first_laws[2], samples);
    samples.delete();
    make_samples(40, 3000, samples);
    push_sweep(0, first_laws[3], samples);
    wait_link_empty();
    progress("65,540-sample sweep in lane 0");
    drain();
  endtask

  // Scenario: resets of each domain alone and together, in mid-traffic
  task automatic recover_core();
    wait (core_rst_n);
    ring_idle(3);
    core_reset_seen = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      write_spacing(l, 8 + 8 * l);
    end
    enable_lanes(4'b0111);
  endtask

  task automatic scenario_resets();
    bit done;
    configure_laws();
    for (int l = 0; l < LANES; l++) begin
      write_spacing(l, 8 + 8 * l);
    end
    enable_lanes(4'b0111);
    progress("traffic laws written");
    traffic_min = 40;
    traffic_max = 300;
    gap_percent = 20;
    gap_max = 5;
    orphan_percent = 20;
    ready_mode = READY_BOUNDED;
    run_traffic();
    done = 1'b0;
    fork
      begin
        for (int i = 0; i < 36; i++) begin
          longint length_ps;
          repeat (random_range(300, 2500)) begin
            @(posedge clk_core);
          end
          #(random_range(0, CORE_PERIOD_PS - 1) * 1ps);
          length_ps = chance(50) ? MIN_RESET_PS : MIN_RESET_PS + random_range(0, 400000);
          pulse_resets(i % 3 != 1, i % 3 != 0, length_ps);
          progress($sformatf("%s reset for %0.1f ns", i % 3 == 0 ? "core" : (i % 3 == 1 ? "ring" : "core and ring"),
                             real'(length_ps) / 1000.0));
        end
        repeat (2000) begin
          @(posedge clk_core);
        end
        done = 1'b1;
      end
      begin
        while (!done) begin
          if (core_reset_seen) begin
            recover_core();
          end
          case (random_range(0, 7))
            0, 1: ring_fetch();
            2: ring_write('h02, 64'(random_range(1, 7)));
            3: ring_write('h03, 64'hFFFF);
            4: begin
              int g;
              g = random_range(0, 3);
              write_gate(random_range(0, LANES - 1), random_range(0, 1), pool_law(), g,
                         random_gate_word(g, random_range(0, 31)));
            end
            default: ring_random_read();
          endcase
        end
      end
    join
    if (core_reset_seen) begin
      recover_core();
    end
    drain();
  endtask

  // Scenario: full-scale samples with reads and clears of STATUS, over every law
  // Law first_laws[0] is rewritten at unity gain, before the background writes of the other laws take the
  // ring, so that its sweeps carry their samples to the TCG output unchanged. Traffic echoes reach past full
  // scale and are clipped at the input, and directed sweeps put +32767, -32768, +32766 and -32767 into every
  // lane between the reads.
  longint clip_cycles = 250000;

  task automatic scenario_clip();
    int levels [4] = '{32767, -32768, 32766, -32767};
    int samples [$];
    configure_laws();
    ring_lock.get(1);
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 16; b++) begin
        write_tcg(l, first_laws[0], b, 32'h0100_0000, 1'b1);
      end
    end
    ring_lock.put(1);
    enable_lanes(4'b0111);
    progress($sformatf("traffic laws written, law %0d at unity gain", first_laws[0]));
    traffic_min = 48;
    traffic_max = 500;
    gap_percent = 30;
    gap_max = 20;
    amplitude_max = 40000;
    run_traffic();
    for (int block = 0; compared_core < clip_cycles; block++) begin
      case (random_range(0, 7))
        0, 1: ring_read('h03);
        2: ring_write('h03, 64'h7FFF);
        3: ring_write('h03, 64'(1 << (12 + random_range(0, LANES - 1))));
        4: ring_write('h03, 64'h0FFF);
        5: ring_write('h03, 64'(random32()));
        6: ring_random_read();
        default: begin
          int l;
          l = random_range(0, LANES - 1);
          make_samples(random_range(48, 120), 300, samples);
          samples[random_range(0, samples.size() - 1)] = levels[random_range(0, 3)];
          push_sweep(l, first_laws[0], samples);
        end
      endcase
      ring_read('h03);
      ring_fetch();
      ring_fetch();
      ring_idle(random_range(20, 150));
      if (block % 200 == 199) begin
        progress($sformatf("%0d sweeps, %0d STATUS answers, %0d with a CLIP bit set in the design", sweeps_pushed,
                           status_answers, clip_answers));
      end
    end
    drain();
    if (clip_lanes_set != '1 || clip_lanes_clear != '1) begin
      $display("LOCKSTEP FAIL clip: %0d STATUS answers showed CLIP set in lanes %b and clear in lanes %b, not both in every lane",
               status_answers, clip_lanes_set, clip_lanes_clear);
      $fatal(1, "CLIP bits not exercised");
    end
  endtask

  // Envelope of a sweep at unity gain, from the specification's filter, for the directed cases
  localparam int HILBERT [4] = '{20491, 5902, 2590, 1240};

  function automatic void sweep_envelope(int samples [$], ref longint envelope [$]);
    longint sum;
    longint q;
    int length;
    envelope.delete();
    length = samples.size();
    for (int n = 0; n < length; n++) begin
      sum = 0;
      for (int k = 0; k < 4; k++) begin
        int offset;
        offset = 2 * k + 1;
        sum += longint'(HILBERT[k]) * ((n - offset >= 0 ? longint'(samples[n - offset]) : 0)
                                       - (n + offset < length ? longint'(samples[n + offset]) : 0));
      end
      q = (sum + 16384) >>> 15;
      q = q > 32767 ? 32767 : (q < -32768 ? -32768 : q);
      envelope.push_back((longint'(samples[n]) * samples[n] + q * q) >> 8);
    end
  endfunction

  localparam int UNITY_LAW_FIRST = 20;
  int directed_cases = 0;

  // A smooth echo whose envelope peaks once
  function automatic void echo_sweep(int length, int centre, int amplitude, int carrier_permille,
                                     ref int samples [$], ref longint envelope [$]);
    samples.delete();
    for (int n = 0; n < length; n++) begin
      samples.push_back(clip16(longint'(real'(amplitude) * $exp(-((real'(n - centre)) ** 2) / 72.0)
                                        * $sin(6.283185307 * real'(carrier_permille) / 1000.0 * real'(n) + 0.4))));
    end
    sweep_envelope(samples, envelope);
  endfunction

  function automatic int peak_between(longint envelope [$], int first, int last);
    int peak;
    peak = first;
    for (int n = first; n <= last; n++) begin
      if (envelope[n] > envelope[peak]) begin
        peak = n;
      end
    end
    return peak;
  endfunction

  // Length at which a cut echo sweep has its peak on its last sample
  function automatic int cut_length(int centre, int amplitude, int carrier_permille);
    int samples [$];
    longint envelope [$];
    for (int length = centre - 12; length <= centre + 12; length++) begin
      echo_sweep(length, centre, amplitude, carrier_permille, samples, envelope);
      if (peak_between(envelope, length - 12, length - 1) == length - 1) begin
        return length;
      end
    end
    $display("LOCKSTEP FAIL %s: no cut echo sweep peaks on its last sample", scenario);
    $fatal(1, "directed case impossible");
    return 0;
  endfunction

  function automatic logic [63:0] gate_setup(int start, int width, longint threshold, bit crossing, bit anchor,
                                            bit first_peak, int gap);
    return {3'b000, 2'(gap), first_peak, anchor, crossing, 24'(threshold), 16'(width), 16'(start)};
  endfunction

  task automatic directed_law(int l, int law, logic [63:0] gates [4]);
    for (int bank = 0; bank < 2; bank++) begin
      for (int g = 0; g < 4; g++) begin
        write_gate(l, bank, law, g, gates[g]);
      end
    end
  endtask

  // Plan a sweep whose envelope is checked
  function automatic void plan_sweep(int l, int law, int samples [$], longint envelope [$]);
    planned_sample_t sample;
    push_sweep(l, law, samples);
    sample.key = -1;
    sample.flags = '{4'b0000, 4'b0000};
    sample.model_only = 4'b0000;
    foreach (envelope[n]) begin
      sample.envelope = envelope[n];
      planned[l].push_back(sample);
    end
    directed_cases++;
  endfunction

  // Gate results from the specification
  localparam int GAP_SAMPLES [4] = '{1, 16, 32, 64};
  localparam int SHORT_SWEEP = 48;

  function automatic longint floor_divide(longint numerator, longint denominator);
    longint quotient;
    if (denominator < 0) begin
      numerator = -numerator;
      denominator = -denominator;
    end
    quotient = numerator / denominator;
    if (numerator % denominator != 0 && numerator < 0) begin
      quotient--;
    end
    return quotient;
  endfunction

  function automatic void peak_time(longint envelope [$], int p, bit short, output longint flight, output bit interp);
    longint left;
    longint peak;
    longint right;
    longint denominator;
    flight = 64 * p;
    interp = 1'b0;
    if (short || p < 1 || p + 1 >= envelope.size()) begin
      return;
    end
    left = envelope[p - 1];
    peak = envelope[p];
    right = envelope[p + 1];
    if (peak < left || peak < right || (left == peak && peak == right)) begin
      return;
    end
    denominator = 2 * (left - 2 * peak + right);
    flight = floor_divide(64 * (longint'(p) * denominator + left - right), denominator);
    flight = flight < 0 ? 0 : flight;
    interp = 1'b1;
  endfunction

  // Records (sweep count left 0) and gate flags of one sweep with the given gate words
  function automatic void specified_sweep(int l, int bank, logic [63:0] words [4], longint envelope [$],
                                          output logic [63:0] records [4], output logic [3:0] flags [$]);
    int length;
    bit short;
    int crossing_index;
    length = envelope.size();
    short = length < SHORT_SWEEP;
    crossing_index = -1;
    flags.delete();
    for (int n = 0; n < length; n++) begin
      flags.push_back(4'b0000);
    end
    for (int g = 0; g < 4; g++) begin
      longint start;
      longint first;
      longint stop;
      longint last;
      longint threshold;
      bit crossing_mode;
      bit anchor;
      bit found;
      bit interp;
      bit cut;
      longint amplitude;
      longint flight;
      start = words[g][15:0];
      threshold = words[g][55:32];
      crossing_mode = g == 0 || words[g][56];
      anchor = g != 0 && words[g][57];
      found = 1'b0;
      interp = 1'b0;
      cut = 1'b0;
      amplitude = 0;
      flight = 0;
      if (!anchor || crossing_index >= 0) begin
        first = anchor ? crossing_index + (start < 4 ? 4 : start) : start;
        stop = first + longint'(words[g][31:16]);
        cut = stop > length;
        last = stop < length ? stop : length;
        for (longint n = first; n < last; n++) begin
          flags[n][g] = 1'b1;
        end
        if (first < last && crossing_mode) begin
          for (longint n = first; n < last; n++) begin
            if (envelope[n] >= threshold) begin
              found = 1'b1;
              amplitude = envelope[n];
              flight = 64 * n;
              crossing_index = g == 0 ? int'(n) : crossing_index;
              break;
            end
          end
        end else if (first < last && words[g][58]) begin
          int peak;
          int low;
          peak = -1;
          low = 0;
          for (longint n = first; n < last; n++) begin
            if (envelope[n] >= threshold) begin
              low = 0;
              if (peak < 0 || envelope[n] > envelope[peak]) begin
                peak = n;
              end
            end else if (peak >= 0) begin
              low++;
              if (low == GAP_SAMPLES[words[g][60:59]]) begin
                break;
              end
            end
          end
          if (peak >= 0) begin
            found = 1'b1;
            amplitude = envelope[peak];
            peak_time(envelope, peak, short, flight, interp);
          end
        end else if (first < last) begin
          int peak;
          peak = first;
          for (longint n = first + 1; n < last; n++) begin
            if (envelope[n] > envelope[peak]) begin
              peak = n;
            end
          end
          found = envelope[peak] >= threshold;
          amplitude = envelope[peak];
          peak_time(envelope, peak, short, flight, interp);
        end
      end
      records[g] = {2'(l), 2'(g), 1'(bank), 8'd0, found, interp, cut, short, crossing_mode, 24'(amplitude), 22'(flight)};
    end
  endfunction

  // Plan a sweep that is also checked against the specification, with the gate words before a ring write and
  // after it. Return its check key.
  int count_base [LANES] = '{0, 0, 0};

  function automatic int plan_checked_sweep(int l, int law, int samples [$], longint envelope [$], string name,
                                            logic [63:0] old_words [4], logic [63:0] new_words [4], int open,
                                            logic [3:0] model_only);
    planned_sample_t sample;
    sweep_check_t check;
    logic [63:0] records [4];
    logic [3:0] flags [2][$];
    int key;
    push_sweep(l, law, samples);
    key = 256 * l + (lane_sweeps[l] - count_base[l]) % 256;
    if (sweep_checks.exists(key)) begin
      $display("LOCKSTEP FAIL %s: checked sweeps of lane %0d wrapped their count", scenario, l);
      $fatal(1, "directed case impossible");
    end
    check.name = name;
    check.open = open;
    check.gates_seen = 0;
    check.model_only = model_only;
    specified_sweep(l, 0, old_words, envelope, records, flags[0]);
    check.records[0] = records;
    specified_sweep(l, 0, new_words, envelope, records, flags[1]);
    check.records[1] = records;
    sweep_checks[key] = check;
    foreach (envelope[n]) begin
      sample.envelope = envelope[n];
      sample.key = key;
      sample.flags = '{flags[0][n], flags[1][n]};
      sample.model_only = model_only;
      planned[l].push_back(sample);
    end
    directed_cases++;
    return key;
  endfunction

  // Wait until every checked sweep has given its four records
  task automatic finish_checks(string name);
    int missing;
    repeat (200) begin
      @(posedge clk_core);
    end
    missing = 0;
    for (int l = 0; l < LANES; l++) begin
      if (planned[l].size() > 0) begin
        $display("LOCKSTEP FAIL %s: lane %0d did not deliver %0d planned samples", scenario, l, planned[l].size());
        $fatal(1, "samples missing");
      end
    end
    foreach (sweep_checks[key]) begin
      if (sweep_checks[key].name == name && sweep_checks[key].gates_seen != 15) begin
        missing++;
      end
    end
    if (missing > 0) begin
      $display("LOCKSTEP FAIL %s: case %s, %0d checked sweeps did not deliver their four records", scenario, name,
               missing);
      $fatal(1, "records missing");
    end
  endtask

  // Unity gain for the directed laws, and every lane enabled
  task automatic directed_setup();
    for (int l = 0; l < LANES; l++) begin
      for (int law = UNITY_LAW_FIRST; law < 32; law++) begin
        for (int b = 0; b < 16; b++) begin
          write_tcg(l, law, b, {16'd256, 16'd0});
        end
      end
      write_spacing(l, 64);
    end
    for (int l = 0; l < LANES; l++) begin
      count_base[l] = lane_sweeps[l];
    end
    enable_lanes(4'b0111);
    progress("unity-gain laws written");
  endtask

  // Directed cases at the edges of the enables
  task automatic case_enable_edges();
    int samples [$];
    longint envelope [$];
    int peak;
    int crossing;
    logic [63:0] gates [4];
    int carriers [LANES] = '{250, 100, 60};
    int cut_at [LANES];


    for (int l = 0; l < LANES; l++) begin
      echo_sweep(200, 100 + 3 * l, 8000, carriers[l], samples, envelope);
      peak = peak_between(envelope, 60, 140);

      // Law 20: the peak on a window's first sample, in peak mode, a first-peak run starting there, and a crossing
      gates[0] = gate_setup(0, 200, envelope[peak] / 4, 1'b1, 1'b0, 1'b0, 0);
      gates[1] = gate_setup(peak, 10, envelope[peak] / 2, 1'b0, 1'b0, 1'b0, 0);
      gates[2] = gate_setup(peak, 10, envelope[peak] / 2, 1'b0, 1'b0, 1'b1, 0);
      gates[3] = gate_setup(peak, 40, envelope[peak] / 3, 1'b0, 1'b0, 1'b1, 1);
      directed_law(l, 20, gates);

      // Law 21: the peak on a window's last sample, whose next sample lies outside the window
      gates[1] = gate_setup(peak - 9, 10, envelope[peak] / 2, 1'b0, 1'b0, 1'b0, 0);
      gates[2] = gate_setup(peak - 20, 21, envelope[peak] / 4, 1'b0, 1'b0, 1'b1, 3);
      gates[3] = gate_setup(peak - 9, 10, envelope[peak], 1'b1, 1'b0, 1'b0, 0);
      directed_law(l, 21, gates);

      // Law 22: the peak on the sweep's last sample, windows cut by the sweep's end
      cut_at[l] = cut_length(100 + 3 * l, 8000, carriers[l]);
      echo_sweep(cut_at[l], 100 + 3 * l, 8000, carriers[l], samples, envelope);
      peak = cut_at[l] - 1;
      gates[1] = gate_setup(peak - 9, 30, envelope[peak] / 2, 1'b0, 1'b0, 1'b0, 0);
      gates[2] = gate_setup(peak - 5, 6, envelope[peak] / 3, 1'b0, 1'b0, 1'b1, 2);
      gates[3] = gate_setup(peak, 1, envelope[peak] / 2, 1'b0, 1'b0, 1'b0, 0);
      directed_law(l, 22, gates);

      // Law 23 leaves every gate unused, law 24 opens every gate on sample 0
      gates[0] = gate_setup(0, 0, 1000, 1'b1, 1'b0, 1'b0, 0);
      gates[1] = gate_setup(0, 0, 1000, 1'b0, 1'b0, 1'b0, 0);
      gates[2] = gate_setup(0, 0, 1000, 1'b0, 1'b0, 1'b1, 0);
      gates[3] = gate_setup(0, 0, 1000, 1'b1, 1'b0, 1'b0, 0);
      directed_law(l, 23, gates);
      gates[0] = gate_setup(0, 10, 5000, 1'b1, 1'b0, 1'b0, 0);
      gates[1] = gate_setup(0, 1 + 7 * l, 5000, 1'b0, 1'b0, 1'b0, 0);
      gates[2] = gate_setup(0, 8, 5000, 1'b0, 1'b0, 1'b1, 0);
      gates[3] = gate_setup(0, 30, 5000, l == 2, 1'b0, l != 2, 1);
      directed_law(l, 24, gates);

      // Law 25: an anchored window that opens on the peak, four samples after the interface crossing
      echo_sweep(200, 100 + 3 * l, 8000, 250, samples, envelope);
      peak = peak_between(envelope, 60, 140);
      crossing = peak - 30;
      while (envelope[crossing] < envelope[peak - 4]) begin
        crossing++;
      end
      if (peak - crossing < 4) begin
        $display("LOCKSTEP FAIL %s: the interface crossing of lane %0d lies too close to the peak", scenario, l);
        $fatal(1, "directed case impossible");
      end
      gates[0] = gate_setup(peak - 30, 40, envelope[peak - 4], 1'b1, 1'b0, 1'b0, 0);
      gates[1] = gate_setup(peak - crossing, 6, envelope[peak] / 2, 1'b0, 1'b1, 1'b0, 0);
      gates[2] = gate_setup(l, 6, envelope[peak] / 2, 1'b0, 1'b1, 1'b1, 0);
      gates[3] = gate_setup(0, 1, envelope[peak] / 2, 1'b0, 1'b1, 1'b0, 0);
      directed_law(l, 25, gates);

      // Law 26: bubbles in an open window, and a peak just before one
      gates[0] = gate_setup(0, 300, 2000, 1'b1, 1'b0, 1'b0, 0);
      gates[1] = gate_setup(20, 300, 1000, 1'b0, 1'b0, 1'b0, 0);
      gates[2] = gate_setup(20, 300, 1000, 1'b0, 1'b0, 1'b1, 1);
      gates[3] = gate_setup(0, 300, 1000, 1'b0, 1'b1, 1'b0, 0);
      directed_law(l, 26, gates);

      // Law 27: a first-peak gate that a large earlier echo left with a stale peak
      gates[0] = gate_setup(0, 200, 100000, 1'b1, 1'b0, 1'b0, 0);
      gates[1] = gate_setup(50, 100, 1000, 1'b0, 1'b0, 1'b1, 0);
      gates[2] = gate_setup(50, 100, 1000, 1'b0, 1'b0, 1'b1, 1);
      gates[3] = gate_setup(50, 100, 1000000, 1'b0, 1'b0, 1'b1, 3);
      directed_law(l, 27, gates);
    end
    ring_idle(20);
    progress("directed gate words written");
    plan_check = 1'b1;

    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
      for (int l = 0; l < LANES; l++) begin
        // Peak on a window's first and last sample, with a large and a small echo so that stale values differ
        echo_sweep(200, 100 + 3 * l, 8000, carriers[l], samples, envelope);
        plan_sweep(l, 20, samples, envelope);
        plan_sweep(l, 21, samples, envelope);
        push_idle(l, 1);
        plan_sweep(l, 20, samples, envelope);
        echo_sweep(200, 100 + 3 * l, 3000, carriers[l], samples, envelope);
        plan_sweep(l, 21, samples, envelope);

        // Peak on the sweep's last sample, ended by a bubble and then by the next start of sweep
        echo_sweep(cut_at[l], 100 + 3 * l, 8000, carriers[l], samples, envelope);
        plan_sweep(l, 22, samples, envelope);
        push_idle(l, 1 + l);
        plan_sweep(l, 22, samples, envelope);

        // A gate with start 0 right after a law that left it unused, back to back and after a gap
        echo_sweep(60, 30, 4000, carriers[l], samples, envelope);
        plan_sweep(l, 23, samples, envelope);
        samples.delete();
        samples = '{20000, -3000, 1500, -800, 400, -200, 100, -50};
        for (int n = 0; n < 40; n++) begin
          samples.push_back(random_range(-150, 150));
        end
        sweep_envelope(samples, envelope);
        plan_sweep(l, 24, samples, envelope);
        plan_sweep(l, 23, samples, envelope);
        push_idle(l, 2);
        plan_sweep(l, 24, samples, envelope);

        // Anchored window opening on the peak
        echo_sweep(200, 100 + 3 * l, 8000, 250, samples, envelope);
        plan_sweep(l, 25, samples, envelope);

        // Bubbles: a sweep ended in an open window, orphans, and a peak on the sample before the bubble
        echo_sweep(cut_length(90, 6000, carriers[l]), 90, 6000, carriers[l], samples, envelope);
        plan_sweep(l, 26, samples, envelope);
        push_idle(l, 1);
        for (int i = 0; i < 3; i++) begin
          push_sample(l, 1'b0, 0, 30000);
        end
        echo_sweep(120, 40, 6000, carriers[l], samples, envelope);
        plan_sweep(l, 26, samples, envelope);
        push_idle(l, 1);

        // Stale peak: a large echo in one sweep, a small one in the next, and none in the third
        echo_sweep(200, 100, 9000, carriers[l], samples, envelope);
        plan_sweep(l, 27, samples, envelope);
        echo_sweep(200, 80, 600, carriers[l], samples, envelope);
        plan_sweep(l, 27, samples, envelope);
        echo_sweep(200, 80, 100, carriers[l], samples, envelope);
        plan_sweep(l, 27, samples, envelope);
      end
      wait_link_empty();
      ready_mode = READY_BOUNDED;
      progress($sformatf("pass %0d of directed sweeps, %0d planned envelopes checked", repeat_index, planned_checked));
    end
    wait_link_empty();
    ready_mode = READY_HIGH;
    progress($sformatf("%0d directed sweeps", directed_cases));
  endtask

  // Case last_word: gate 3, whose word the gate unit reads last of the four, in peak mode with start 0 and the
  // largest envelope of its window on sample 0. The sweeps before it leave gate 3 on a later window or unused,
  // and leave a larger stale peak, so that a compare that misses the staging word of gate 3 on sample 0 reports
  // another peak. Every sweep is checked against the specification as well as against release 1.4.
  localparam int LAST_WORD_LAW = 28;
  localparam int LATER_WINDOW_LAW = 29;
  localparam int UNUSED_GATES_LAW = 30;

  task automatic case_last_word();
    int first_samples [LANES][$];
    longint first_envelope [LANES][$];
    int echo_samples [LANES][$];
    longint echo_envelope [LANES][$];
    logic [63:0] target [LANES][4];
    logic [63:0] later [LANES][4];
    logic [63:0] unused [LANES][4];
    int carriers [LANES] = '{150, 100, 60};

    for (int l = 0; l < LANES; l++) begin
      logic [63:0] records [4];
      logic [3:0] flags [$];
      int width;

      // Sample 0 holds the largest envelope of the sweep
      first_samples[l] = '{20000 - 2500 * l, -3000, 1500, -800, 400, -200, 100, -50};
      for (int n = 0; n < 52; n++) begin
        first_samples[l].push_back(random_range(-150, 150));
      end
      sweep_envelope(first_samples[l], first_envelope[l]);
      width = 24 + 4 * l;
      if (peak_between(first_envelope[l], 0, first_envelope[l].size() - 1) != 0
          || first_envelope[l][1] >= first_envelope[l][0]) begin
        $display("LOCKSTEP FAIL %s: lane %0d, sample 0 of the last_word sweep is not its only peak", scenario, l);
        $fatal(1, "directed case impossible");
      end
      target[l][0] = gate_setup(0, 30, first_envelope[l][0] / 4, 1'b1, 1'b0, 1'b0, 0);
      target[l][1] = gate_setup(1, 10, first_envelope[l][0] / 8, 1'b0, 1'b0, 1'b0, 0);
      target[l][2] = gate_setup(0, 16, first_envelope[l][0] / 3, 1'b0, 1'b0, 1'b1, 0);
      target[l][3] = gate_setup(0, width, first_envelope[l][0] / 2, 1'b0, 1'b0, 1'b0, 0);

      // The gate 3 record must give the sample-0 peak: FOUND, amplitude E(0), time of flight 0, not interpolated
      specified_sweep(l, 0, target[l], first_envelope[l], records, flags);
      if (records[3] != {2'(l), 2'd3, 1'b0, 8'd0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 24'(first_envelope[l][0]), 22'd0}) begin
        $display("LOCKSTEP FAIL %s: lane %0d, the computed gate 3 record %s is not the sample-0 peak", scenario, l,
                 record_text(records[3]));
        $fatal(1, "directed case impossible");
      end

      // A larger echo in a window that starts later
      echo_sweep(60, 20, 30000, carriers[l], echo_samples[l], echo_envelope[l]);
      later[l][0] = gate_setup(5, 30, 2000, 1'b1, 1'b0, 1'b0, 0);
      later[l][1] = gate_setup(0, 5, 1000, 1'b0, 1'b0, 1'b0, 0);
      later[l][2] = gate_setup(12, 10, 5000, 1'b1, 1'b0, 1'b0, 0);
      later[l][3] = gate_setup(10, 20, 1000, 1'b0, 1'b0, 1'b0, 0);
      if (echo_envelope[l][peak_between(echo_envelope[l], 10, 29)] <= first_envelope[l][0]) begin
        $display("LOCKSTEP FAIL %s: lane %0d, the stale peak is not above the sample-0 peak", scenario, l);
        $fatal(1, "directed case impossible");
      end
      for (int g = 0; g < 4; g++) begin
        unused[l][g] = gate_setup(0, 0, 1000, g == 0, 1'b0, 1'b0, 0);
      end
      directed_law(l, LAST_WORD_LAW, target[l]);
      directed_law(l, LATER_WINDOW_LAW, later[l]);
      directed_law(l, UNUSED_GATES_LAW, unused[l]);
    end
    ring_idle(20);
    progress("last_word: gate words written");
    plan_check = 1'b1;

    for (int pass = 0; pass < 2; pass++) begin
      for (int l = 0; l < LANES; l++) begin
        // Back to back after a later window, then the same law again
        void'(plan_checked_sweep(l, LATER_WINDOW_LAW, echo_samples[l], echo_envelope[l], "last_word", later[l],
                                 later[l], 1, 4'b0000));
        void'(plan_checked_sweep(l, LAST_WORD_LAW, first_samples[l], first_envelope[l], "last_word", target[l],
                                 target[l], 1, 4'b0000));
        void'(plan_checked_sweep(l, LAST_WORD_LAW, first_samples[l], first_envelope[l], "last_word", target[l],
                                 target[l], 1, 4'b0000));

        // After a law with every gate unused, back to back and after a bubble
        void'(plan_checked_sweep(l, UNUSED_GATES_LAW, echo_samples[l], echo_envelope[l], "last_word", unused[l],
                                 unused[l], 1, 4'b0000));
        void'(plan_checked_sweep(l, LAST_WORD_LAW, first_samples[l], first_envelope[l], "last_word", target[l],
                                 target[l], 1, 4'b0000));
        void'(plan_checked_sweep(l, UNUSED_GATES_LAW, echo_samples[l], echo_envelope[l], "last_word", unused[l],
                                 unused[l], 1, 4'b0000));
        push_idle(l, 1 + l);
        void'(plan_checked_sweep(l, LAST_WORD_LAW, first_samples[l], first_envelope[l], "last_word", target[l],
                                 target[l], 1, 4'b0000));

        // After a later window and a bubble
        void'(plan_checked_sweep(l, LATER_WINDOW_LAW, echo_samples[l], echo_envelope[l], "last_word", later[l],
                                 later[l], 1, 4'b0000));
        push_idle(l, 2);
        void'(plan_checked_sweep(l, LAST_WORD_LAW, first_samples[l], first_envelope[l], "last_word", target[l],
                                 target[l], 1, 4'b0000));
      end
      wait_link_empty();
      ready_mode = pass == 0 ? READY_BOUNDED : READY_HIGH;
      progress($sformatf("last_word: pass %0d, %0d gate flags and %0d records checked against the specification",
                         pass, flags_checked, records_checked));
    end
    finish_checks("last_word");
    progress($sformatf("last_word: every sweep gave the specified flags and records, %0d records checked",
                       records_checked));
  endtask

  // Case meeting: a ring write to one gate word of a law reaches the gate memory in the cycle in which the gate
  // unit reads that word for a sweep of that law. Each lane runs a trial for each gate and each start delay, so
  // that the write lands before, in and after the four staging reads. The sweep whose staging reads meet the
  // write may give the old or the new word, and the sweep after it must give the new word. Where the
  // testbench sees the write request stand at the gate memory in the cycle that reads the same word, only the
  // old word is accepted. The target gate's flags and record of the meeting sweep are judged by the
  // specification only, because the two designs may read the word in different cycles.
  localparam int MEETING_LAW = 31;
  localparam int MEETING_DELAY_FIRST = 56;
  localparam int MEETING_DELAY_LAST = 72;

  int meeting_address [LANES] = '{-1, -1, -1};
  int meeting_key [LANES];
  int meeting_gate [LANES];
  int design_meetings [LANES][4];
  int reference_meetings [LANES][4];
  int meeting_answers [LANES][4][2];
  bit meeting_trace = 1'b0;

  for (genvar l = 0; l < LANES; l++) begin : g_meeting
    always @(posedge clk_core) begin
      if (meeting_address[l] >= 0) begin
        if (u_design.gate_req[l] === 1'b1 && u_design.gate_write === 1'b1
            && u_design.gate_addr === 8'(meeting_address[l])
            && u_design.g_lane[l].u_lane.u_gate_unit.u_gate_memory.enable === 1'b1
            && u_design.g_lane[l].u_lane.u_gate_unit.u_gate_memory.write === 1'b0
            && u_design.g_lane[l].u_lane.u_gate_unit.u_gate_memory.address === 8'(meeting_address[l])) begin
          design_meetings[l][meeting_gate[l]]++;
          sweep_checks[meeting_key[l]].open &= 1;
        end
        if (u_reference.gate_req[l] === 1'b1 && u_reference.gate_write === 1'b1
            && u_reference.gate_addr === 8'(meeting_address[l])
            && u_reference.g_lane[l].u_lane.u_gate_unit.u_gate_memory.enable === 1'b1
            && u_reference.g_lane[l].u_lane.u_gate_unit.u_gate_memory.write === 1'b0
            && u_reference.g_lane[l].u_lane.u_gate_unit.u_gate_memory.address === 8'(meeting_address[l])) begin
          reference_meetings[l][meeting_gate[l]]++;
        end
      end
    end
  end

  task automatic wait_lane_empty(int l);
    do begin
      @(posedge clk_core);
    end while (bf_queue[l].size() > 0 || bf_current[l].valid);
    repeat (24) begin
      @(posedge clk_core);
    end
  endtask

  task automatic meeting_lane(int l, int samples [$], longint envelope [$], logic [63:0] first_words [4],
                              logic [63:0] second_words [4]);
    for (int g = 0; g < 4; g++) begin
      for (int delay = MEETING_DELAY_FIRST; delay <= MEETING_DELAY_LAST; delay++) begin
        logic [63:0] old_words [4];
        logic [63:0] new_words [4];
        int key;
        wait_lane_empty(l);
        meeting_address[l] = -1;
        for (int i = 0; i < 4; i++) begin
          old_words[i] = gate_word[l][4 * MEETING_LAW + i];
        end
        new_words = old_words;
        new_words[g] = old_words[g] == first_words[g] ? second_words[g] : first_words[g];
        fork
          write_gate(l, 0, MEETING_LAW, g, new_words[g], l);
          begin
            @(frame_started[l]);
            repeat (delay) begin
              @(posedge clk_core);
            end
            key = plan_checked_sweep(l, MEETING_LAW, samples, envelope, "meeting", old_words, new_words, 3, 4'(1 << g));
            meeting_gate[l] = g;
            meeting_key[l] = key;
            meeting_address[l] = 4 * MEETING_LAW + g;
            void'(plan_checked_sweep(l, MEETING_LAW, samples, envelope, "meeting", new_words, new_words, 1, 4'b0000));
          end
        join
        wait_lane_empty(l);
        repeat (40) begin
          @(posedge clk_core);
        end
        if (meeting_trace) begin
          progress($sformatf("meeting: lane %0d gate %0d delay %0d, meetings %0d, answers open %0d", l, g, delay,
                             design_meetings[l][g], sweep_checks[key].open));
        end
        if (sweep_checks[key].open == 1 || sweep_checks[key].open == 2) begin
          meeting_answers[l][g][sweep_checks[key].open - 1]++;
        end
      end
    end
  endtask

  task automatic case_meeting();
    int samples [LANES][$];
    longint envelope [LANES][$];
    logic [63:0] first_words [LANES][4];
    logic [63:0] second_words [LANES][4];
    bit short_of_cases;

    for (int l = 0; l < LANES; l++) begin
      longint peak;
      logic [63:0] first_records [4];
      logic [63:0] second_records [4];
      logic [3:0] first_flags [$];
      logic [3:0] second_flags [$];
      echo_sweep(52, 26 + l, 9000, 150 + 50 * l, samples[l], envelope[l]);
      peak = envelope[l][peak_between(envelope[l], 0, 51)];
      for (int g = 0; g < 4; g++) begin
        first_words[l][g] = gate_setup(2 + 2 * g, 40 - 2 * g, peak * (2 + g) / 12, 1'b1, 1'b0, 1'b0, 0);
        second_words[l][g] = gate_setup(8 + g, 30, peak * (6 + g) / 12, 1'b1, 1'b0, 1'b0, 0);
      end

      // Each gate's two words must give different flags and records
      specified_sweep(l, 0, first_words[l], envelope[l], first_records, first_flags);
      specified_sweep(l, 0, second_words[l], envelope[l], second_records, second_flags);
      for (int g = 0; g < 4; g++) begin
        if (first_records[g] == second_records[g] || first_records[g][50] == 1'b0 || second_records[g][50] == 1'b0) begin
          $display("LOCKSTEP FAIL %s: lane %0d gate %0d, the two meeting words do not give two found crossings",
                   scenario, l, g);
          $fatal(1, "directed case impossible");
        end
      end
      directed_law(l, MEETING_LAW, first_words[l]);
    end
    ring_idle(20);
    progress("meeting: gate words written");
    plan_check = 1'b1;
    ready_mode = READY_HIGH;

    fork
      meeting_lane(0, samples[0], envelope[0], first_words[0], second_words[0]);
      meeting_lane(1, samples[1], envelope[1], first_words[1], second_words[1]);
      meeting_lane(2, samples[2], envelope[2], first_words[2], second_words[2]);
    join
    finish_checks("meeting");

    // Every gate of every lane must have met its write, and seen both answers
    short_of_cases = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < 4; g++) begin
        progress($sformatf("meeting: lane %0d gate %0d, %0d trials, %0d meetings in the design and %0d in release 1.4, answers old %0d new %0d",
                           l, g, MEETING_DELAY_LAST - MEETING_DELAY_FIRST + 1, design_meetings[l][g],
                           reference_meetings[l][g], meeting_answers[l][g][0], meeting_answers[l][g][1]));
        short_of_cases |= design_meetings[l][g] == 0 || meeting_answers[l][g][0] == 0 || meeting_answers[l][g][1] == 0;
      end
    end
    if (short_of_cases) begin
      $display("LOCKSTEP FAIL %s: the meeting case missed a meeting or an answer in some lane and gate", scenario);
      $fatal(1, "meeting case not reached");
    end
    progress($sformatf("meeting: %0d records checked against the specification", records_checked));
  endtask

  // Scenario: directed cases, alone or together
  task automatic scenario_directed(string name);
    directed_setup();
    if (name == "directed" || name == "enable_edges") begin
      case_enable_edges();
    end
    if (name == "directed" || name == "last_word") begin
      case_last_word();
    end
    if (name == "directed" || name == "meeting") begin
      case_meeting();
    end
    finish_checks("");
    plan_check = 1'b0;
    drain();
  endtask

  // Watchdog
  real watchdog_us = 4000.0;

  initial begin
    wait (clocks_running);
    #(watchdog_us * 1us);
    $display("LOCKSTEP FAIL %s: watchdog expired after %0.1f us", scenario, watchdog_us);
    $fatal(1, "watchdog");
  end

  initial begin
    int number;
    real value;
    if ($value$plusargs("seed=%d", number)) begin
      seed = number;
    end
    void'($value$plusargs("scenario=%s", scenario));
    if ($value$plusargs("watchdog_us=%f", value)) begin
      watchdog_us = value;
    end
    meeting_trace = $test$plusargs("meeting_trace");
    case (scenario)
      "workload", "random", "clip": every_law = 1'b1;
      "config": first_laws = '{1, 6, 12, 19, 24, 28};
      "sweeps": first_laws = '{2, 7, 13, 20, 25, 29};
      "resets": first_laws = '{4, 10, 15, 22, 26, 27};
      default: ;
    endcase
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    repeat (4) begin
      void'(random32());
    end
    ring_phase_ps = random_range(1000, RING_PERIOD_PS - 1000);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cmp_rec_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int l = 0; l < LANES; l++) begin
      bf_current[l] = idle_item();
      bf_taken[l] = 1'b0;
    end
    clocks_running = 1'b1;
    $display("[%9.3f us] %s: seed %0d, ring_clk phase %0.3f ns", now_us(), scenario, seed, real'(ring_phase_ps) / 1000.0);
    power_up();
    case (scenario)
      "config": scenario_config();
      "workload": scenario_workload();
      "random": scenario_random();
      "sweeps": scenario_sweeps();
      "resets": scenario_resets();
      "clip": scenario_clip();
      "directed", "enable_edges", "last_word", "meeting": scenario_directed(scenario);
      default: begin
        $display("LOCKSTEP FAIL unknown scenario %s", scenario);
        $fatal(1, "unknown scenario");
      end
    endcase
    progress($sformatf("%0d samples and %0d records taken, %0d ring frames, %0d core and %0d ring resets",
                       samples_taken, records_taken, frames_sent, core_resets, ring_resets));
    progress($sformatf("records with FOUND %0d, INTERP %0d, CUT %0d, SHORT %0d, CROSSING %0d", records_found,
                       records_interpolated, records_cut, records_short, records_crossing));
    if (law_pool.size() > 0) begin
      check_laws();
    end
    progress($sformatf("samples in open windows of gates 0 to 3: %0d, %0d, %0d, %0d", window_samples[0],
                       window_samples[1], window_samples[2], window_samples[3]));
    progress($sformatf("%0d STATUS answers, %0d of them with a CLIP bit set in the design",
                       status_answers, clip_answers));
    if (samples_taken == 0 || records_taken == 0 || frames_sent == 0) begin
      $display("LOCKSTEP FAIL %s: the scenario moved no samples, records or frames", scenario);
      $fatal(1, "empty scenario");
    end
    $display("LOCKSTEP PASS %s: %0d clk_core cycles and %0d ring_clk cycles in lockstep", scenario, compared_core,
             compared_ring);
    $finish;
  end

endmodule
