// Lockstep of the 64-law derivative against release 1.4

`timescale 1ns/1ps

module lockstep64_tb;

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
  logic [16*LANES-1:0] bf_data;
  logic                cmp_rec_ready;
  logic                ring_in_valid;
  logic                scan_en;
  logic                test_mode;
  logic [7:0]          scan_in;

  // Inputs that differ: the law index and the ring addresses
  logic [6*LANES-1:0]  design_bf_law;
  logic [5*LANES-1:0]  reference_bf_law;
  logic [7:0]          design_ring_in_data;
  logic [7:0]          reference_ring_in_data;

  // Outputs of the derivative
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

  maitland_gpe64 u_design (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .bf_valid       (bf_valid),
    .bf_sos         (bf_sos),
    .bf_law         (design_bf_law),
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
    .ring_in_data   (design_ring_in_data),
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
    .bf_law         (reference_bf_law),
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
    .ring_in_data   (reference_ring_in_data),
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

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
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
      $display("LOCKSTEP FAIL %s: %s cycle %0d at %0.3f us, port %s: derivative %0d'h%0h, release 1.4 %0d'h%0h",
               scenario, clock_name, cycle, now_us(), port, width, design_value, width, reference_value);
      $fatal(1, "lockstep mismatch on %s", port);
    end
  endfunction

  always @(posedge clk_core) begin
    core_cycles++;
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
      compare($sformatf("cmp_gate lane %0d", l), 4, 128'(design_cmp_gate[4*l +: 4]),
              128'(reference_cmp_gate[4*l +: 4]), "clk_core", core_cycles);
    end
    compare("cmp_rec_valid", 1, 128'(design_cmp_rec_valid), 128'(reference_cmp_rec_valid), "clk_core", core_cycles);
    compare("cmp_rec_data", 64, 128'(design_cmp_rec_data), 128'(reference_cmp_rec_data), "clk_core", core_cycles);
    compare("scan_out", 8, 128'(design_scan_out), 128'(reference_scan_out), "clk_core", core_cycles);
    compared_core++;
  end

  // Ring output
  // The station forwards every byte two ring_clk edges after it takes it and holds the last byte while the
  // ring is idle, so the derivative's output must equal release 1.4's with the same address translation as
  // its input. Fetch frames are never translated, so read data and status bytes must be equal byte for byte.
  // A ring reset clears the held byte in both designs.
  bit entering_valid = 1'b0;
  logic [7:0] entering_delta = '0;
  logic [7:0] port_delta = '0;

  always @(posedge ring_clk) begin
    ring_cycles++;
    compare("ring_out_valid", 1, 128'(design_ring_out_valid), 128'(reference_ring_out_valid), "ring_clk", ring_cycles);
    compare("ring_out_data", 8, 128'(design_ring_out_data), 128'(reference_ring_out_data ^ port_delta), "ring_clk",
            ring_cycles);
    compared_ring++;
    if (entering_valid) begin
      port_delta = entering_delta;
    end
    entering_valid = ring_in_valid === 1'b1 && ring_rst_n === 1'b1;
    entering_delta = design_ring_in_data ^ reference_ring_in_data;
  end

  always @(negedge ring_rst_n) begin
    entering_valid = 1'b0;
    port_delta = '0;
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
  // Both designs see the same law on a start of sweep, with bf_law[5] low for the derivative. Where no start
  // of sweep is offered, bf_law[5] is random like the other law bits, because the law is taken only with a
  // start of sweep.
  typedef struct packed {
    logic        valid;
    logic        sos;
    logic        law_high;
    logic [4:0]  law;
    logic [15:0] data;
  } bf_item_t;

  bf_item_t bf_queue [LANES][$];
  bf_item_t bf_current [LANES];
  bit bf_taken [LANES];
  longint samples_taken = 0;
  longint sweeps_taken = 0;
  longint lane_taken [LANES] = '{0, 0, 0};

  for (genvar l = 0; l < LANES; l++) begin : g_bf
    assign bf_valid[l] = bf_current[l].valid;
    assign bf_sos[l] = bf_current[l].sos;
    assign reference_bf_law[5*l +: 5] = bf_current[l].law;
    assign design_bf_law[6*l +: 6] = {bf_current[l].law_high, bf_current[l].law};
    assign bf_data[16*l +: 16] = bf_current[l].data;
  end

  function automatic bf_item_t idle_item();
    bf_item_t item;
    item.valid = 1'b0;
    item.sos = 1'(random32());
    item.law_high = 1'(random32());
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
        sweeps_taken += bf_current[l].sos;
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
    item.law_high = sos ? 1'b0 : 1'(random32());
    item.law = sos ? 5'(law) : 5'(random32());
    item.data = 16'(value);
    bf_queue[l].push_back(item);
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

  // Address translation
  // Addresses are planned on the 32-law map, which release 1.4 decodes, and moved to the 64-law map for the
  // derivative. A gate word bank * 128 + law * 4 + gate becomes bank * 256 + law * 4 + gate. Gate words 256 to
  // 1023 of a lane are unmapped at 32 laws and land on gate words 512 to 1023, which are unmapped at 64 laws.
  // TCG words 512 to 1023 are unmapped at 32 laws but hold laws 32 to 63 at 64 laws, so they land on gate
  // words 512 to 1023 of the same lane. Every other address is the same in both maps.
  int translated_frames = 0;

  function automatic int translate_address(int address);
    int lane;
    int word;
    lane = (address >> 10) & 3;
    word = address & 'h3FF;
    if (lane >= LANES) begin
      return address;
    end
    if ((address >> 12) == 1 && word >= 512) begin
      return 'h2000 + 'h400 * lane + word;
    end
    if ((address >> 12) == 2 && word < 256) begin
      return 'h2000 + 'h400 * lane + 256 * (word >> 7) + (word & 127);
    end
    if ((address >> 12) == 2) begin
      return 'h2000 + 'h400 * lane + 512 + (word - 256) % 512;
    end
    return address;
  endfunction

  // Translate the address of a write or read frame addressed to this block
  function automatic void translate_frame(logic [7:0] bytes [$], ref logic [7:0] translated [$]);
    int address;
    int moved;
    translated = bytes;
    if (bytes.size() >= 4 && bytes[0] == STATION && (bytes[1][7:4] == 4'd1 || bytes[1][7:4] == 4'd2)) begin
      address = {bytes[2], bytes[3]};
      moved = translate_address(address);
      translated[2] = 8'(moved >> 8);
      translated[3] = 8'(moved);
      translated_frames += moved != address;
    end
  endfunction

  // Register ring host
  // Frames from the scenario and from the background configuration take turns through ring_lock. A caller
  // that already holds ring_lock sets held.
  longint frames_sent = 0;
  semaphore ring_lock = new(1);

  task automatic drive_idle_byte();
    logic [7:0] filler;
    filler = 8'(random32());
    ring_in_valid = 1'b0;
    reference_ring_in_data = filler;
    design_ring_in_data = filler;
  endtask

  task automatic ring_frame(input logic [7:0] bytes [$], input bit held = 1'b0);
    logic [7:0] translated [$];
    bit cut;
    translate_frame(bytes, translated);
    if (!held) begin
      ring_lock.get(1);
    end
    @(negedge ring_clk);
    while (!ring_rst_n || ring_release_edges < 2) begin
      drive_idle_byte();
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
      reference_ring_in_data = bytes[i];
      design_ring_in_data = translated[i];
    end
    @(negedge ring_clk);
    drive_idle_byte();
    frames_sent++;
    if (!held) begin
      ring_lock.put(1);
    end
  endtask

  task automatic ring_idle_held(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      drive_idle_byte();
    end
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      if (ring_lock.try_get(1)) begin
        drive_idle_byte();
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

  task automatic ring_write(int address, logic [63:0] data, bit held = 1'b0);
    logic [7:0] bytes [$];
    int count;
    count = data_bytes(address);
    bytes = '{STATION, 8'(8'h10 + count), 8'(address >> 8), 8'(address)};
    for (int i = 0; i < count; i++) begin
      bytes.push_back(data[8*i +: 8]);
    end
    ring_frame(bytes, held);
  endtask

  task automatic ring_read(int address, bit held = 1'b0);
    ring_frame('{STATION, 8'h20, 8'(address >> 8), 8'(address)}, held);
  endtask

  task automatic ring_fetch(bit held = 1'b0);
    logic [7:0] bytes [$];
    bytes = '{STATION, 8'h39, 8'(random32()), 8'(random32())};
    for (int i = 0; i < 9; i++) begin
      bytes.push_back(8'(random32()));
    end
    ring_frame(bytes, held);
  endtask

  // Fetch answers, read from release 1.4's output: the code, the dropped and malformed frames they report
  int fetch_answers = 0;
  int data_answers = 0;
  int aborted_answers = 0;
  int drops_reported = 0;
  int malformed_reported = 0;
  logic [7:0] fetch_status = '0;
  logic [7:0] out_frame [$];

  always @(posedge ring_clk) begin
    if (reference_ring_out_valid === 1'b1) begin
      out_frame.push_back(reference_ring_out_data);
    end else if (out_frame.size() > 0) begin
      if (out_frame.size() == 13 && out_frame[0] == STATION && out_frame[1] == 8'h39) begin
        fetch_status = out_frame[4];
        fetch_answers++;
        data_answers += fetch_status[2:0] == 3'd1;
        aborted_answers += fetch_status[2:0] == 3'd2;
        drops_reported += fetch_status[3];
        malformed_reported += fetch_status[6];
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

  // Configuration, as written through the ring
  // Traffic starts on six laws, a different set in each scenario. Where every law is used, the other 26 are
  // written in the background while traffic runs, and each joins law_pool once its breakpoints and both banks
  // of its gate words are written in every lane with no reset or dropped frame in between, so that no sweep
  // reads a word that was never written.
  localparam int NUM_LAWS = 32;
  int first_laws [6] = '{0, 3, 9, 17, 30, 31};
  bit every_law = 1'b0;
  int law_pool [$];
  bit law_ready [NUM_LAWS];
  longint law_sweeps [LANES][NUM_LAWS];
  bit tcg_written [LANES][512];
  bit gate_written [LANES][256];

  function automatic int tcg_address(int l, int law, int breakpoint);
    return 'h1000 + 'h400 * l + 16 * law + breakpoint;
  endfunction

  function automatic int gate_address(int l, int bank, int law, int gate);
    return 'h2000 + 'h400 * l + 128 * bank + 4 * law + gate;
  endfunction

  task automatic write_tcg(int l, int law, int breakpoint, logic [31:0] word, bit held = 1'b0);
    ring_write(tcg_address(l, law, breakpoint), 64'(word), held);
    tcg_written[l][16 * law + breakpoint] = 1'b1;
  endtask

  task automatic write_gate(int l, int bank, int law, int gate, logic [63:0] word, bit held = 1'b0);
    ring_write(gate_address(l, bank, law, gate), word, held);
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
        write_gate(l, bank, law, g, random_gate_word(g, random_range(0, 31)), held);
      end
    end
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

  function automatic bit every_law_swept();
    for (int l = 0; l < LANES; l++) begin
      for (int law = 0; law < NUM_LAWS; law++) begin
        if (law_sweeps[l][law] == 0) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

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

  task automatic enable_lanes(logic [3:0] mask);
    ring_write('h01, 64'(mask));
  endtask

  // Ring requests
  // Read a register or a written memory word of either bank
  task automatic ring_random_read();
    int l;
    int word;
    case (random_range(0, 2))
      0: begin
        ring_read(random_range(0, 'h1F));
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

  // An address of the 32-law map that neither design maps, one class at a time
  function automatic int unmapped_address(int kind);
    int l;
    l = random_range(0, LANES - 1);
    case (kind)
      0: return random_range('h20, 'hFFF);
      1: return 'h1000 + 'h400 * l + random_range(512, 1023);
      2: return 'h1000 + 'h400 * LANES + random_range(0, 1023);
      3: return 'h2000 + 'h400 * l + random_range(256, 1023);
      4: return 'h2000 + 'h400 * LANES + random_range(0, 1023);
      default: return random_range('h3000, 'hFFFF);
    endcase
  endfunction

  localparam int UNMAPPED_KINDS = 6;

  task automatic ring_unmapped(int kind, bit held = 1'b0);
    int address;
    address = unmapped_address(kind);
    if (chance(50)) begin
      ring_read(address, held);
    end else begin
      ring_write(address, {random32(), random32()}, held);
    end
  endtask

  // Write a register, the read-only and unused ones too
  task automatic ring_register_write();
    int address;
    address = random_range(0, 'h1F);
    case (address)
      'h01, 'h08, 'h09, 'h0A: ;
      'h02: ring_write(address, 64'(random_range(0, 15)));
      'h03: ring_write(address, chance(50) ? 64'h7FFF : 64'(random32()));
      default: ring_write(address, 64'(random32()));
    endcase
  endtask

  // Frames that the station must drop or only forward
  task automatic ring_malformed();
    logic [7:0] bytes [$];
    case (random_range(0, 6))
      0: bytes = '{8'h22, 8'h12, 8'h00, 8'h01, 8'h07, 8'h00};
      1: bytes = '{STATION, 8'h14, 8'h00, 8'h01, 8'h07, 8'h00, 8'h00, 8'h00};
      2: bytes = '{STATION, 8'h52, 8'h00, 8'h01, 8'h07, 8'h00};
      3: bytes = '{STATION, 8'h18, 8'h10, 8'h00, 8'h07, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      4: bytes = '{STATION, 8'h39, 8'h00, 8'h00, 8'h00};
      5: bytes = '{STATION, 8'h14, 8'h21, 8'h00, 8'h07, 8'h00, 8'h00, 8'h00};
      default: bytes = '{STATION, 8'h20, 8'h00};
    endcase
    ring_frame(bytes);
  endtask

  // Read a list of words, at most four before their answers are fetched, and require an answer for each
  int words_read = 0;

  task automatic read_words(ref int addresses [$]);
    while (addresses.size() > 0) begin
      int batch;
      int answers;
      int tries;
      batch = addresses.size() < 4 ? addresses.size() : 4;
      answers = data_answers + aborted_answers;
      ring_lock.get(1);
      for (int i = 0; i < batch; i++) begin
        ring_read(addresses.pop_front(), 1'b1);
      end
      tries = 0;
      while (data_answers + aborted_answers < answers + batch) begin
        if (tries == 4 * batch + 8) begin
          $display("LOCKSTEP FAIL %s: %0d of %0d reads were not answered", scenario,
                   answers + batch - data_answers - aborted_answers, batch);
          $fatal(1, "reads not answered");
        end
        ring_fetch(1'b1);
        ring_idle_held(3);
        tries++;
      end
      ring_lock.put(1);
      words_read += batch;
    end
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

  function automatic void push_sweep(int l, int law, int samples [$]);
    foreach (samples[n]) begin
      push_sample(l, n == 0, law, samples[n]);
    end
    sweeps_pushed++;
  endfunction

  task automatic feed_lane(int l);
    int samples [$];
    while (traffic_on) begin
      if (bf_queue[l].size() > 64) begin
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

  // Compressor record sink
  localparam int READY_HIGH = 0;
  localparam int READY_BOUNDED = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STALLED = 3;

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
      READY_RANDOM: begin
        if (ready_run > 0) begin
          ready_run--;
        end else begin
          ready_state = !ready_state;
          ready_run = ready_state ? random_range(1, 60) : (chance(10) ? random_range(100, 1500) : random_range(1, 30));
        end
      end
      default: begin
        if (ready_run > 0) begin
          ready_run--;
        end else begin
          ready_state = !ready_state;
          ready_run = ready_state ? random_range(1, 60) : (chance(25) ? random_range(500, 4000) : random_range(1, 30));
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
  longint records_bank = 0;
  longint window_samples [4] = '{0, 0, 0, 0};
  longint full_scale_samples = 0;

  always @(posedge clk_core) begin
    if (reference_cmp_rec_valid === 1'b1 && cmp_rec_ready) begin
      records_taken++;
      records_found += reference_cmp_rec_data[50];
      records_interpolated += reference_cmp_rec_data[49];
      records_cut += reference_cmp_rec_data[48];
      records_short += reference_cmp_rec_data[47];
      records_crossing += reference_cmp_rec_data[46];
      records_bank += reference_cmp_rec_data[59];
    end
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < 4; g++) begin
        window_samples[g] += reference_cmp_gate[4 * l + g] === 1'b1;
      end
      if (reference_cmp_valid[l] === 1'b1 && (reference_cmp_rf[16*l +: 16] === 16'h7FFF
                                              || reference_cmp_rf[16*l +: 16] === 16'h8000)) begin
        full_scale_samples++;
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

  // Scenario: sustained workload, every lane a sample per cycle, until every lane has swept every law
  longint workload_cycles = 200000;

  task automatic scenario_workload();
    configure_laws();
    enable_lanes(4'b0111);
    progress("traffic laws written");
    traffic_min = 200;
    traffic_max = 1200;
    gap_percent = 0;
    run_traffic();
    for (int block = 0; compared_core < workload_cycles || !every_law_swept(); block++) begin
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
  endtask

  // Scenario: random traffic with bubbles, orphans, record stalls, lane changes and ring requests of every
  // kind, unmapped addresses among them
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
    amplitude_max = 40000;
    ready_mode = READY_RANDOM;
    run_traffic();
    for (int action = 0; action < 1200; action++) begin
      case (random_range(0, 17))
        0, 1: ring_fetch();
        2: ring_malformed();
        3: ring_write('h02, 64'(random_range(0, 15)));
        4: ring_register_write();
        5: ring_unmapped(random_range(0, UNMAPPED_KINDS - 1));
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
        11: write_spacing(random_range(0, LANES - 1), random_range(1, 120));
        default: ring_random_read();
      endcase
      if (action % 200 == 199) begin
        progress($sformatf("%0d ring requests, %0d sweeps, %0d records", action + 1, sweeps_pushed, records_taken));
      end
    end
    change_lanes(4'b0111);
    drain();
  endtask

  // Scenario: records held back by the compressor for up to 4,000 cycles, so that the packer fills and the
  // lanes drop records, with short sweeps, bubbles and orphans, and reads and clears of STATUS and LOST_COUNT
  longint stall_cycles = 150000;

  task automatic scenario_stall();
    longint lost;
    configure_laws();
    for (int l = 0; l < LANES; l++) begin
      write_spacing(l, 4 + 5 * l);
    end
    enable_lanes(4'b0111);
    progress("traffic laws written");
    traffic_min = 4;
    traffic_max = 150;
    gap_percent = 40;
    gap_max = 20;
    orphan_percent = 30;
    amplitude_max = 40000;
    ready_mode = READY_STALLED;
    run_traffic();
    for (int block = 0; compared_core < stall_cycles; block++) begin
      case (random_range(0, 9))
        0, 1: ring_read('h03);
        2, 3: ring_read('h04);
        4: ring_write('h04, 64'(random32()));
        5: ring_write('h03, chance(50) ? 64'h7FFF : 64'(random32()));
        6: ring_write('h02, 64'(random_range(0, 15)));
        7: ring_read('h0C + random_range(0, LANES - 1));
        default: ring_random_read();
      endcase
      ring_fetch();
      ring_idle(random_range(20, 200));
      if (block % 100 == 99) begin
        progress($sformatf("%0d sweeps, %0d records taken, %0d read answers", sweeps_pushed, records_taken,
                           data_answers));
      end
    end
    drain();
    lost = 4 * sweeps_taken - records_taken;
    progress($sformatf("%0d sweeps taken and %0d records delivered, %0d records dropped", sweeps_taken,
                       records_taken, lost));
    if (lost <= 0) begin
      $display("LOCKSTEP FAIL stall: the record stalls dropped no record");
      $fatal(1, "stall case not reached");
    end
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
          case (random_range(0, 9))
            0, 1: ring_fetch();
            2: ring_write('h02, 64'(random_range(1, 7)));
            3: ring_write('h03, 64'h7FFF);
            4: begin
              int g;
              g = random_range(0, 3);
              write_gate(random_range(0, LANES - 1), random_range(0, 1), pool_law(), g,
                         random_gate_word(g, random_range(0, 31)));
            end
            5: ring_unmapped(random_range(0, UNMAPPED_KINDS - 1));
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

  // Scenario: the register ring, with traffic on every law
  // Every register address is read and written, unmapped addresses of each kind are read and written with a
  // fetch after each, every gate word of both banks and four breakpoints of every law are read back in every
  // lane, and every lane mask of BANK_SWAP is written with the active banks read back.
  task automatic scenario_ring();
    int addresses [$];
    int malformed_before;
    int unmapped_frames;
    int unmapped_reported;
    configure_laws();
    enable_lanes(4'b0111);
    progress("traffic laws written");
    traffic_min = 48;
    traffic_max = 400;
    gap_percent = 30;
    amplitude_max = 40000;
    ready_mode = READY_BOUNDED;
    run_traffic();
    wait (law_pool.size() == NUM_LAWS);

    // Read every register, write each and read it back
    for (int address = 0; address < 'h20; address++) begin
      addresses.push_back(address);
    end
    read_words(addresses);
    for (int address = 0; address < 'h20; address++) begin
      case (address)
        'h01: enable_lanes(4'b1111);
        'h02: ring_write(address, 64'h000F);
        'h03: ring_write(address, 64'hFFFF);
        'h08, 'h09, 'h0A: write_spacing(address - 'h08, random_range(1, 200));
        default: ring_write(address, 64'(random32()));
      endcase
      addresses = '{address};
      read_words(addresses);
    end
    progress($sformatf("registers read and written, %0d words read", words_read));

    // Read and write unmapped addresses, each followed by a fetch that must report it dropped
    unmapped_frames = 0;
    unmapped_reported = 0;
    for (int kind = 0; kind < UNMAPPED_KINDS; kind++) begin
      for (int i = 0; i < 8; i++) begin
        int answers;
        ring_lock.get(1);
        settle_reads();
        malformed_before = malformed_reported;
        ring_unmapped(kind, 1'b1);
        answers = fetch_answers;
        ring_fetch(1'b1);
        ring_idle_held(4);
        if (fetch_answers == answers) begin
          $display("LOCKSTEP FAIL ring: the fetch after an unmapped access was not answered");
          $fatal(1, "fetch not answered");
        end
        ring_lock.put(1);
        unmapped_frames++;
        unmapped_reported += malformed_reported - malformed_before;
      end
    end
    progress($sformatf("%0d unmapped reads and writes, %0d reported dropped by release 1.4", unmapped_frames,
                       unmapped_reported));
    if (unmapped_reported != unmapped_frames) begin
      $display("LOCKSTEP FAIL ring: release 1.4 reported %0d of %0d unmapped accesses dropped", unmapped_reported,
               unmapped_frames);
      $fatal(1, "unmapped case not reached");
    end

    // Read back the gate words of both banks and breakpoints 0, 7, 8 and 15 of every law, in every lane
    for (int l = 0; l < LANES; l++) begin
      for (int law = 0; law < NUM_LAWS; law++) begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int g = 0; g < 4; g++) begin
            addresses.push_back(gate_address(l, bank, law, g));
          end
        end
        addresses.push_back(tcg_address(l, law, 0));
        addresses.push_back(tcg_address(l, law, 7));
        addresses.push_back(tcg_address(l, law, 8));
        addresses.push_back(tcg_address(l, law, 15));
      end
      read_words(addresses);
      progress($sformatf("lane %0d: gate words of both banks and breakpoints read back, %0d words read", l,
                         words_read));
    end

    // Rewrite the last law's gate words in both banks and its last breakpoint, and read them back
    for (int l = 0; l < LANES; l++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int g = 0; g < 4; g++) begin
          write_gate(l, bank, NUM_LAWS - 1, g, random_gate_word(g, random_range(0, 31)));
          addresses.push_back(gate_address(l, bank, NUM_LAWS - 1, g));
        end
      end
      write_tcg(l, NUM_LAWS - 1, 15, random_breakpoint());
      addresses.push_back(tcg_address(l, NUM_LAWS - 1, 15));
    end
    read_words(addresses);
    progress("last law rewritten and read back");

    // Swap banks with every lane mask and read the active banks back after a few sweeps
    enable_lanes(4'b0111);
    for (int mask = 0; mask < 16; mask++) begin
      ring_write('h02, 64'(mask));
      addresses = '{'h02, 'h0C, 'h0D, 'h0E};
      read_words(addresses);
      ring_idle(40);
      addresses = '{'h02, 'h0C, 'h0D, 'h0E};
      read_words(addresses);
    end
    progress($sformatf("bank swaps with every lane mask, %0d records of bank 1 so far", records_bank));
    drain();
    progress($sformatf("%0d words read in the ring scenario", words_read));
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
    case (scenario)
      "workload", "random", "ring": every_law = 1'b1;
      "stall": first_laws = '{5, 8, 14, 21, 23, 29};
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
    reference_ring_in_data = '0;
    design_ring_in_data = '0;
    for (int l = 0; l < LANES; l++) begin
      bf_current[l] = idle_item();
      bf_taken[l] = 1'b0;
    end
    clocks_running = 1'b1;
    $display("[%9.3f us] %s: seed %0d, ring_clk phase %0.3f ns", now_us(), scenario, seed, real'(ring_phase_ps) / 1000.0);
    power_up();
    case (scenario)
      "workload": scenario_workload();
      "random": scenario_random();
      "stall": scenario_stall();
      "resets": scenario_resets();
      "ring": scenario_ring();
      default: begin
        $display("LOCKSTEP FAIL unknown scenario %s", scenario);
        $fatal(1, "unknown scenario");
      end
    endcase
    progress($sformatf("%0d samples and %0d records taken, %0d ring frames, %0d core and %0d ring resets",
                       samples_taken, records_taken, frames_sent, core_resets, ring_resets));
    progress($sformatf("records with FOUND %0d, INTERP %0d, CUT %0d, SHORT %0d, CROSSING %0d, bank 1 %0d",
                       records_found, records_interpolated, records_cut, records_short, records_crossing,
                       records_bank));
    progress($sformatf("fetch answers %0d: read data %0d, aborted %0d; dropped frames reported %0d, malformed %0d",
                       fetch_answers, data_answers, aborted_answers, drops_reported, malformed_reported));
    progress($sformatf("%0d frames with a translated address, %0d full-scale samples on cmp_rf", translated_frames,
                       full_scale_samples));
    check_laws();
    progress($sformatf("samples in open windows of gates 0 to 3: %0d, %0d, %0d, %0d", window_samples[0],
                       window_samples[1], window_samples[2], window_samples[3]));
    if (samples_taken == 0 || records_taken == 0 || data_answers == 0 || translated_frames == 0) begin
      $display("LOCKSTEP FAIL %s: the scenario moved no samples, records, read data or translated frames", scenario);
      $fatal(1, "empty scenario");
    end
    $display("LOCKSTEP PASS %s: %0d clk_core cycles and %0d ring_clk cycles in lockstep", scenario, compared_core,
             compared_ring);
    $finish;
  end

endmodule
