// Reference state and core-side checks

  localparam int KIND_TCG = 1;
  localparam int KIND_GATE = 2;

  localparam int CLIP_NONE = 0;
  localparam int CLIP_SURE = 1;
  localparam int CLIP_MAYBE = 2;
  localparam int CLIP_EDGES = 4;

  // Memory contents as written through the ring
  logic [63:0] tcg_value [LANES][512];
  bit tcg_known [LANES][512];

  // Breakpoint words from 512 on, which only 64 laws have
  localparam int TCG_UPPER_WORDS = TCG_WORDS > 512 ? TCG_WORDS - 512 : 1;
  logic [63:0] tcg_upper_value [LANES][TCG_UPPER_WORDS];
  bit tcg_upper_known [LANES][TCG_UPPER_WORDS];

  logic [63:0] gate_value [LANES][GATE_WORDS];
  bit gate_known [LANES][GATE_WORDS];

  // A write whose moment in the core is known only to lie in [t_low, t_high]
  typedef struct {
    int kind;
    int lane;
    int word;
    logic [63:0] old_value;
    logic [63:0] new_value;
    bit old_known;
    realtime t_low;
    realtime t_high;
    bit uncertain;
  } memory_write_t;

  memory_write_t memory_writes [$];

  typedef struct {
    int address;
    logic [15:0] data;
    realtime t_low;
    realtime t_high;
    bit uncertain;
    bit opened;
    bit [3:0] clip_met;
  } register_write_t;

  register_write_t register_writes [$];

  // Registers
  int reg_lane_enable = 0;
  int reg_spacing [LANES];
  bit status_short [LANES];
  bit status_orphan [LANES];
  bit status_lost [LANES];
  bit orphan_loose [LANES];

  // CLIP bits, which may be either value where an event met a clearing write
  bit status_clip [LANES];
  bit clip_loose [LANES];
  longint clip_events [LANES];
  longint clip_accept_edge [LANES];
  longint lost_records = 0;

  // Lanes
  bit lane_in_sweep [LANES];
  gpe_sweep lane_sweep [LANES];
  int lane_count [LANES];
  bit lane_bank [LANES];
  bit swap_pending [LANES];
  int swap_target [LANES];
  bit swap_loose [LANES];

  // Bank swap command between its earliest and latest arrival in the core
  bit swap_window = 1'b0;
  int swap_mask = 0;
  int swap_low = 0;
  bit swap_seen_start = 1'b0;
  realtime swap_t_low = 0.0;
  realtime swap_t_high = 0.0;

  // Pipeline entries by acceptance edge
  gpe_sweep entry_sweep [LANES][64];
  int entry_index [LANES][64];
  longint entry_stamp [LANES][64];
  bit entry_tentative [LANES][64];
  int entry_clip [LANES][64];

  // Lanes that take samples while LANE_ENABLE clears them. Their outputs are held until the test resolves the
  // edge at which each lane stopped, because that edge is known only from the outputs themselves.
  bit probe_lane [LANES];
  gpe_list #(gpe_held_output) held_outputs [LANES];

  gpe_sweep capture_list [$];
  gpe_list #(gpe_sweep) expected_records [LANES];
  gpe_list #(logic [63:0]) actual_records [LANES];
  bit losses_allowed = 1'b0;
  longint lost_sweeps = 0;
  longint records_checked = 0;

  // Stall watch for the overflow case
  bit stall_watch = 1'b0;
  longint stall_begin_edge = 0;
  longint stall_release_edge = 0;
  int stall_delivered = 0;
  bit stall_lost_seen [LANES];

  logic [63:0] record_log [$];
  bit record_logging = 1'b0;

  // Bank of each sweep count, where a test asks that every lane agrees
  bit bank_agreement = 1'b0;
  int bank_of_count [int];

  longint core_edge = 0;
  realtime edge_time [64];
  int release_edges = 0;
  bit record_waiting = 1'b0;
  logic [63:0] record_waiting_data;

  // Throughput and latency
  bit measuring = 1'b0;
  longint measured_samples = 0;
  realtime measure_first = 0.0;
  realtime measure_last = 0.0;
  gpe_list #(longint) sos_edges [LANES];
  int latency_min [LANES];
  int latency_max [LANES];

  initial begin
    for (int l = 0; l < LANES; l++) begin
      expected_records[l] = new();
      actual_records[l] = new();
      sos_edges[l] = new();
      held_outputs[l] = new();
      probe_lane[l] = 1'b0;
      reg_spacing[l] = 64;
      status_short[l] = 1'b0;
      status_orphan[l] = 1'b0;
      status_lost[l] = 1'b0;
      orphan_loose[l] = 1'b0;
      status_clip[l] = 1'b0;
      clip_loose[l] = 1'b0;
      clip_events[l] = 0;
      clip_accept_edge[l] = -1;
      lane_in_sweep[l] = 1'b0;
      lane_sweep[l] = null;
      lane_count[l] = 0;
      lane_bank[l] = 1'b0;
      swap_pending[l] = 1'b0;
      swap_target[l] = 0;
      swap_loose[l] = 1'b0;
      latency_min[l] = 1 << 30;
      latency_max[l] = -1;
      for (int i = 0; i < 64; i++) begin
        entry_sweep[l][i] = null;
        entry_index[l][i] = 0;
        entry_stamp[l][i] = -1;
        entry_tentative[l][i] = 1'b0;
        entry_clip[l][i] = CLIP_NONE;
      end
      for (int w = 0; w < 512; w++) begin
        tcg_value[l][w] = '0;
        tcg_known[l][w] = 1'b0;
      end
      for (int w = 0; w < TCG_UPPER_WORDS; w++) begin
        tcg_upper_value[l][w] = '0;
        tcg_upper_known[l][w] = 1'b0;
      end
      for (int w = 0; w < GATE_WORDS; w++) begin
        gate_value[l][w] = '0;
        gate_known[l][w] = 1'b0;
      end
    end
    for (int i = 0; i < 64; i++) begin
      edge_time[i] = 0.0;
    end
  end

  // Stored words by lane and word of the lane's TCG or gate region
  function automatic logic [63:0] memory_value(int kind, int l, int word);
    if (kind == KIND_GATE) begin
      return gate_value[l][word];
    end
    return word < 512 ? tcg_value[l][word] : tcg_upper_value[l][word - 512];
  endfunction

  function automatic bit memory_known(int kind, int l, int word);
    if (kind == KIND_GATE) begin
      return gate_known[l][word];
    end
    return word < 512 ? tcg_known[l][word] : tcg_upper_known[l][word - 512];
  endfunction

  function automatic void memory_store(int kind, int l, int word, logic [63:0] value);
    if (kind == KIND_GATE) begin
      gate_value[l][word] = value;
      gate_known[l][word] = 1'b1;
    end else if (word < 512) begin
      tcg_value[l][word] = value;
      tcg_known[l][word] = 1'b1;
    end else begin
      tcg_upper_value[l][word - 512] = value;
      tcg_upper_known[l][word - 512] = 1'b1;
    end
  endfunction

  // Memory value over a span of core time; returns 1 where it may be either of two words
  function automatic bit memory_lookup(int kind, int l, int word, realtime t_first, realtime t_last,
                                       output logic [63:0] early, output logic [63:0] late, output bit known);
    bit loose;
    loose = 1'b0;
    early = memory_value(kind, l, word);
    known = memory_known(kind, l, word);
    late = early;
    foreach (memory_writes[i]) begin
      if (memory_writes[i].kind == kind && memory_writes[i].lane == l && memory_writes[i].word == word) begin
        if (memory_writes[i].uncertain || (memory_writes[i].t_low <= t_last && memory_writes[i].t_high >= t_first)) begin
          early = memory_writes[i].old_value;
          late = memory_writes[i].new_value;
          known = memory_writes[i].old_known;
          loose = early != late;
        end else if (memory_writes[i].t_low > t_last) begin
          early = memory_writes[i].old_value;
          late = early;
          known = memory_writes[i].old_known;
          loose = 1'b0;
        end else begin
          early = memory_writes[i].new_value;
          late = early;
          known = 1'b1;
          loose = 1'b0;
        end
      end
    end
    return loose;
  endfunction

  function automatic bit register_loose(int address);
    foreach (register_writes[i]) begin
      if (register_writes[i].address == address && (register_writes[i].uncertain || register_writes[i].t_low <= $realtime)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A spacing write that keeps the value changes nothing, whenever it lands
  function automatic bit spacing_changing(int l);
    foreach (register_writes[i]) begin
      if (register_writes[i].address == 'h08 + l && (register_writes[i].uncertain || register_writes[i].t_low <= $realtime)
          && int'(register_writes[i].data) != reg_spacing[l]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit lane_enabled(int l);
    return reg_lane_enable[l];
  endfunction

  // Apply register writes once they have surely reached the core
  function automatic void commit_registers();
    int kept;
    register_write_t write;
    for (int i = 0; i < register_writes.size(); i++) begin
      write = register_writes[i];
      if (write.address == 'h02 && !write.opened && write.t_low <= $realtime) begin
        open_swap(write.data);
        register_writes[i].opened = 1'b1;
      end
    end
    kept = 0;
    for (int i = 0; i < register_writes.size(); i++) begin
      write = register_writes[i];
      if (!write.uncertain && write.t_high < $realtime) begin
        apply_register(write.address, write.data);
        if (write.address == 'h03) begin
          clear_clip(write.data, write.clip_met);
        end
      end else begin
        register_writes[kept] = write;
        kept++;
      end
    end
    while (register_writes.size() > kept) begin
      void'(register_writes.pop_back());
    end
    kept = 0;
    for (int i = 0; i < memory_writes.size(); i++) begin
      if (memory_writes[i].uncertain || memory_writes[i].t_high >= $realtime - 200.0) begin
        memory_writes[kept] = memory_writes[i];
        kept++;
      end
    end
    while (memory_writes.size() > kept) begin
      void'(memory_writes.pop_back());
    end
  endfunction

  function automatic void apply_register(int address, logic [15:0] data);
    case (address)
      'h01: begin
        for (int l = 0; l < LANES; l++) begin
          // Enable a lane with count 0 and no pending swap
          if (data[l] && !reg_lane_enable[l]) begin
            if (swap_window && swap_mask[l]) begin
              bench_error($sformatf("lane %0d enabled while a bank swap that selects it is on its way", l));
            end
            lane_count[l] = 0;
            swap_pending[l] = 1'b0;
            swap_loose[l] = 1'b0;
          end
          if (!data[l] && reg_lane_enable[l] && lane_in_sweep[l] && !probe_lane[l]) begin
            end_sweep(l);
          end
        end
        reg_lane_enable = data & ((1 << LANES) - 1);
      end
      'h02: begin
        close_swap();
      end
      'h03: begin
        for (int l = 0; l < LANES; l++) begin
          if (data[l]) begin
            status_short[l] = 1'b0;
          end
          if (data[4 + l]) begin
            status_orphan[l] = 1'b0;
            orphan_loose[l] = 1'b0;
          end
          if (data[8 + l]) begin
            status_lost[l] = 1'b0;
          end
        end
      end
      'h04: begin
        lost_records = 0;
      end
      'h08, 'h09, 'h0A: begin
        if (address - 'h08 < LANES) begin
          reg_spacing[address - 'h08] = data;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Clear CLIP bits at a write of STATUS. A bit whose event fell in the write's window may hold either value.
  function automatic void clear_clip(logic [15:0] data, bit [3:0] met);
    for (int l = 0; l < LANES; l++) begin
      if (data[12 + l]) begin
        if (met[l]) begin
          clip_loose[l] = 1'b1;
        end else begin
          status_clip[l] = 1'b0;
          clip_loose[l] = 1'b0;
        end
      end
    end
  endfunction

  // Full scale of the TCG output in every live reading of a sample, in some, or in none
  function automatic int clip_kind(gpe_sweep s, int n, bit tentative);
    bit any;
    bit all;
    int y;
    any = 1'b0;
    all = 1'b1;
    for (int h = 0; h < s.variants(); h++) begin
      if (s.alive(h)) begin
        y = s.rf(h, n);
        any |= y == 32767 || y == -32768;
        all &= y == 32767 || y == -32768;
      end
    end
    if (!any) begin
      return CLIP_NONE;
    end
    return (all && !tentative) ? CLIP_SURE : CLIP_MAYBE;
  endfunction

  // Set CLIP from the registered TCG output, four edges after the sample was accepted
  function automatic void clip_step();
    longint stamp;
    int slot;
    stamp = core_edge - CLIP_EDGES;
    if (stamp < 0) begin
      return;
    end
    slot = int'(stamp % 64);
    for (int l = 0; l < LANES; l++) begin
      if (entry_stamp[l][slot] != stamp || entry_clip[l][slot] == CLIP_NONE) begin
        continue;
      end
      foreach (register_writes[i]) begin
        if (register_writes[i].address == 'h03 && register_writes[i].data[12 + l]
            && (register_writes[i].uncertain || register_writes[i].t_low <= $realtime)) begin
          register_writes[i].clip_met[l] = 1'b1;
        end
      end
      if (entry_clip[l][slot] == CLIP_SURE) begin
        status_clip[l] = 1'b1;
        clip_loose[l] = 1'b0;
        clip_events[l]++;
      end else if (!status_clip[l]) begin
        clip_loose[l] = 1'b1;
      end
    end
  endfunction

  // Bank swap arrival window
  function automatic void open_swap(logic [15:0] data);
    if (swap_window) begin
      bench_error("two bank swap commands in flight at once");
    end
    swap_window = 1'b1;
    swap_mask = data[LANES-1:0];
    swap_low = -1;
    swap_seen_start = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (swap_mask[l] && (swap_low < 0 || count_leads(lane_count[l], swap_low))) begin
        swap_low = lane_count[l];
      end
    end
  endfunction

  // Counts compare modulo 256: a leads b by 1 to 127
  function automatic bit count_leads(int a, int b);
    int difference;
    difference = (a - b) & 255;
    return difference >= 1 && difference <= 127;
  endfunction

  function automatic void close_swap();
    if (!swap_window) begin
      return;
    end
    swap_window = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (swap_mask[l]) begin
        swap_pending[l] = 1'b1;
        swap_target[l] = (swap_low + 1) & 255;
        swap_loose[l] = swap_seen_start;
      end
    end
  endfunction

  // Choose the bank of a new sweep; returns 1 where either bank is possible
  function automatic bit choose_bank(int l, int count, output bit bank_old, output bit bank_new);
    bank_old = lane_bank[l];
    bank_new = lane_bank[l];
    if (swap_window && swap_mask[l] && count == ((swap_low + 1) & 255)) begin
      swap_seen_start = 1'b1;
      bank_new = !lane_bank[l];
      return 1'b1;
    end
    if (swap_pending[l]) begin
      if (!swap_loose[l] && count == swap_target[l]) begin
        lane_bank[l] = !lane_bank[l];
        swap_pending[l] = 1'b0;
        bank_old = lane_bank[l];
        bank_new = lane_bank[l];
      end else if (swap_loose[l] && count == swap_target[l]) begin
        bank_new = !lane_bank[l];
        return 1'b1;
      end else if (swap_loose[l] && count == ((swap_target[l] + 1) & 255)) begin
        lane_bank[l] = !lane_bank[l];
        swap_pending[l] = 1'b0;
        bank_old = lane_bank[l];
        bank_new = lane_bank[l];
      end
    end
    return 1'b0;
  endfunction

  int open_choices [string];
  int settled_choices [string];

  function automatic void report_choices();
    foreach (open_choices[reason]) begin
      progress($sformatf("%0d sweeps could take either %s, %0d of them told apart by their outputs", open_choices[reason], reason,
                         settled_choices[reason]));
    end
  endfunction

  function automatic void split_sweep(gpe_sweep s, string reason);
    if (!s.split()) begin
      bench_error($sformatf("lane %0d sweep %0d has a second open choice (%s)", s.lane, s.count, reason));
    end
    s.choice = reason;
    if (open_choices.exists(reason)) begin
      open_choices[reason]++;
    end else begin
      open_choices[reason] = 1;
      settled_choices[reason] = 0;
    end
  endfunction

  function automatic void start_sweep(int l, int law);
    gpe_sweep s;
    bit bank_old;
    bit bank_new;
    bit loose;
    lane_count[l] = (lane_count[l] + 1) & 255;
    if (spacing_changing(l)) begin
      bench_error($sformatf("lane %0d starts a sweep while its spacing is being written", l));
    end
    s = new(l, law, lane_count[l], reg_spacing[l]);
    s.first_edge = core_edge;
    loose = choose_bank(l, lane_count[l], bank_old, bank_new);
    s.variant[0].bank = bank_old;
    if (loose) begin
      split_sweep(s, "bank");
      s.variant[1].bank = bank_new;
    end
    lane_sweep[l] = s;
    lane_in_sweep[l] = 1'b1;
    capture_list.push_back(s);
    sos_edges[l].push(core_edge);
  endfunction

  function automatic void end_sweep(int l);
    gpe_sweep s;
    s = lane_sweep[l];
    s.ended = 1'b1;
    s.length = s.x.size();
    s.end_edge = core_edge;
    if (s.length < MIN_SWEEP) begin
      status_short[l] = 1'b1;
    end
    lane_in_sweep[l] = 1'b0;
  endfunction

  function automatic void read_breakpoint(int l, gpe_sweep s, int k);
    logic [63:0] early;
    logic [63:0] late;
    bit known;
    bit loose;
    loose = memory_lookup(KIND_TCG, l, s.law * 16 + k, $realtime, $realtime, early, late, known);
    if (!known) begin
      bench_error($sformatf("lane %0d law %0d breakpoint %0d was never written", l, s.law, k));
    end
    if (loose) begin
      split_sweep(s, "breakpoint");
    end
    s.variant[0].gain[k] = early[31:16];
    s.variant[0].slope[k] = $signed(early[15:0]);
    if (s.two) begin
      s.variant[1].gain[k] = loose ? late[31:16] : early[31:16];
      s.variant[1].slope[k] = loose ? $signed(late[15:0]) : $signed(early[15:0]);
    end
  endfunction

  // Gate words are read with the four edges before the first sample reaches CMP
  function automatic void capture_setups();
    gpe_sweep s;
    logic [63:0] early;
    logic [63:0] late;
    bit known;
    bit loose;
    bit banks_differ;
    int kept;
    kept = 0;
    for (int i = 0; i < capture_list.size(); i++) begin
      s = capture_list[i];
      if (core_edge < s.first_edge + 14) begin
        capture_list[kept] = s;
        kept++;
        continue;
      end
      banks_differ = s.two;
      for (int h = 0; h < (banks_differ ? 2 : 1); h++) begin
        for (int g = 0; g < 4; g++) begin
          loose = memory_lookup(KIND_GATE, s.lane, (s.variant[h].bank ? GATE_BANK_WORDS : 0) + s.law * 4 + g,
                                edge_time[(s.first_edge + 11) % 64], $realtime, early, late, known);
          if (!known) begin
            bench_error($sformatf("lane %0d bank %0d law %0d gate %0d word was never written", s.lane, s.variant[h].bank,
                                  s.law, g));
          end
          if (loose) begin
            if (banks_differ) begin
              bench_error($sformatf("lane %0d sweep %0d gate %0d word is open with a second choice", s.lane, s.count, g));
            end else begin
              split_sweep(s, "gate word");
            end
          end
          s.variant[h].setup[g] = early;
          if (!banks_differ && s.two) begin
            s.variant[1].setup[g] = loose ? late : early;
          end
        end
      end
    end
    while (capture_list.size() > kept) begin
      void'(capture_list.pop_back());
    end
  endfunction

  // Input stage of one lane at one edge
  function automatic void lane_input(int l, bit accepted, bit sos, int law, int value);
    int slot;
    int n;
    gpe_sweep s;
    slot = int'(core_edge % 64);
    entry_stamp[l][slot] = core_edge;
    entry_sweep[l][slot] = null;
    entry_tentative[l][slot] = probe_lane[l] && register_loose('h01);
    entry_clip[l][slot] = CLIP_NONE;
    if (register_loose('h01) && accepted && !probe_lane[l]) begin
      bench_error($sformatf("lane %0d takes a sample while LANE_ENABLE is being written", l));
    end
    if (!lane_enabled(l)) begin
      return;
    end
    if (lane_in_sweep[l]) begin
      if (!accepted || sos || lane_sweep[l].x.size() >= MAX_SWEEP) begin
        end_sweep(l);
      end
    end
    if (!accepted) begin
      return;
    end
    if (measuring) begin
      if (measured_samples == 0) begin
        measure_first = $realtime;
      end
      measured_samples++;
      measure_last = $realtime;
    end
    if (sos) begin
      start_sweep(l, law);
    end else if (!lane_in_sweep[l]) begin
      status_orphan[l] = 1'b1;
      return;
    end
    s = lane_sweep[l];
    n = s.x.size();
    if (n == 0) begin
      read_breakpoint(l, s, 0);
    end else if (((n - 1) % s.spacing) == 0 && (n - 1) / s.spacing + 1 <= 15) begin
      read_breakpoint(l, s, (n - 1) / s.spacing + 1);
    end
    s.add_sample($signed(value[15:0]));
    entry_sweep[l][slot] = s;
    entry_index[l][slot] = n;
    entry_clip[l][slot] = clip_kind(s, n, entry_tentative[l][slot]);
    if (entry_clip[l][slot] == CLIP_SURE) begin
      clip_accept_edge[l] = core_edge;
    end
  endfunction

  // Compressor outputs of the sample accepted 17 edges ago
  function automatic void check_lane_output(int l);
    int slot;
    longint stamp;
    gpe_sweep s;
    int n;
    logic out_valid;
    logic out_sos;
    logic [23:0] out_env;
    logic [15:0] out_rf;
    logic [3:0] out_gate;
    out_valid = cmp_valid[l];
    out_sos = cmp_sos[l];
    out_env = cmp_env[24*l +: 24];
    out_rf = cmp_rf[16*l +: 16];
    out_gate = cmp_gate[4*l +: 4];
    if (out_valid === 1'b1 && out_sos === 1'b1 && sos_edges[l].count() > 0) begin
      int latency;
      latency = int'(core_edge - 1 - sos_edges[l].pop());
      if (latency < latency_min[l]) begin
        latency_min[l] = latency;
      end
      if (latency > latency_max[l]) begin
        latency_max[l] = latency;
      end
    end
    stamp = core_edge - (LATENCY + 1);
    slot = int'(stamp % 64);
    check_count++;
    s = null;
    n = 0;
    if (stamp >= 0 && entry_stamp[l][slot] == stamp) begin
      s = entry_sweep[l][slot];
      n = entry_index[l][slot];
    end
    if (probe_lane[l]) begin
      gpe_held_output held;
      held = new();
      held.sweep = s;
      held.index = n;
      held.tentative = s != null && entry_tentative[l][slot];
      held.valid = out_valid;
      held.sos = out_sos;
      held.env = out_env;
      held.rf = out_rf;
      held.gate = out_gate;
      held_outputs[l].push(held);
      return;
    end
    judge_output(l, s, n, out_valid, out_sos, out_env, out_rf, out_gate);
  endfunction

  // Compare one edge's outputs with the sample that they carry, if any
  function automatic void judge_output(int l, gpe_sweep s, int n, logic out_valid, logic out_sos, logic [23:0] out_env,
                                       logic [15:0] out_rf, logic [3:0] out_gate);
    bit matched [2];
    bit any;
    bit undefined;
    string text;
    if (s == null) begin
      if ({out_valid, out_sos, out_env, out_rf, out_gate} !== '0) begin
        report_error($sformatf("lane %0d output without a sample: valid %b sos %b env %0d rf %0d gate %b",
                               l, out_valid, out_sos, out_env, $signed(out_rf), out_gate));
      end
      return;
    end
    while (s.envelopes() <= n) begin
      s.add_envelope();
    end
    // Envelopes and windows of a sweep cut below four samples are undefined
    undefined = s.ended && s.length < 4;
    any = 1'b0;
    for (int h = 0; h < s.variants(); h++) begin
      matched[h] = s.alive(h) && out_valid === 1'b1 && out_sos === (n == 0) && (undefined || out_env === 24'(s.env(h, n)))
                   && out_rf === 16'(s.rf(h, n)) && (undefined || out_gate === s.flags(h, n));
      any |= matched[h];
    end
    if (!any) begin
      text = "";
      for (int h = 0; h < s.variants(); h++) begin
        if (s.alive(h)) begin
          text = {text, $sformatf(" expected%s valid 1 sos %0d env %0d rf %0d gate %b", s.two ? $sformatf(" (choice %0d)", h) : "",
                                  n == 0, s.env(h, n), s.rf(h, n), s.flags(h, n))};
        end
      end
      report_error($sformatf("lane %0d sweep %0d law %0d sample %0d: got valid %b sos %b env %0d rf %0d gate %b;%s",
                             l, s.count, s.law, n, out_valid, out_sos, out_env, $signed(out_rf), out_gate, text));
    end else if (s.two) begin
      s.variant[0].alive = matched[0];
      s.variant[1].alive = matched[1];
    end
    if (s.ended && n == s.length - 1) begin
      s.finalize();
      expected_records[l].push(s);
      match_records(l);
    end
  endfunction

  // End a sweep at the first sample that its lane dropped after LANE_ENABLE cleared it
  function automatic void cut_sweep(int l, gpe_sweep s, int stop);
    gpe_variant v;
    if (stop == 0) begin
      lane_count[l] = (lane_count[l] + 255) & 255;
      foreach (capture_list[i]) begin
        if (capture_list[i] == s) begin
          capture_list.delete(i);
          break;
        end
      end
      if (sos_edges[l].count() > 0) begin
        void'(sos_edges[l].items.pop_back());
      end
    end
    while (s.x.size() > stop) begin
      void'(s.x.pop_back());
    end
    for (int h = 0; h < s.variants(); h++) begin
      v = s.variant[h];
      while (v.y.size() > stop) begin
        void'(v.y.pop_back());
      end
      while (v.env.size() > stop) begin
        void'(v.env.pop_back());
      end
    end
    if (lane_in_sweep[l] && lane_sweep[l] == s) begin
      lane_in_sweep[l] = 1'b0;
    end
    s.ended = 1'b1;
    s.length = stop;
    s.end_edge = core_edge;
    if (stop > 0 && stop < MIN_SWEEP) begin
      status_short[l] = 1'b1;
    end
  endfunction

  // Find where a probed lane stopped, then judge its held outputs; returns the sample index of the stop in
  // its sweep, or -1 where the lane stopped outside a sweep
  function automatic int probe_resolve(int l);
    gpe_held_output held;
    gpe_sweep stopped;
    int stop;
    stopped = null;
    stop = -1;
    for (int i = 0; i < held_outputs[l].count(); i++) begin
      held = held_outputs[l].at(i);
      if (held.tentative && held.valid !== 1'b1) begin
        stopped = held.sweep;
        stop = held.index;
        break;
      end
    end
    if (stopped != null) begin
      cut_sweep(l, stopped, stop);
    end else if (lane_in_sweep[l]) begin
      end_sweep(l);
    end
    probe_lane[l] = 1'b0;
    while (held_outputs[l].count() > 0) begin
      held = held_outputs[l].pop();
      if (held.sweep != null && held.sweep.ended && held.index >= held.sweep.length) begin
        held.sweep = null;
      end
      judge_output(l, held.sweep, held.index, held.valid, held.sos, held.env, held.rf, held.gate);
    end
    return stop;
  endfunction

  // Compare delivered records with the reference, lane by lane in order
  function automatic void match_records(int l);
    logic [63:0] record;
    logic [63:0] mask;
    gpe_sweep s;
    int g;
    bit matched [2];
    bit any;
    string text;
    while (actual_records[l].count() > 0 && expected_records[l].count() > 0) begin
      record = actual_records[l].at(0);
      s = expected_records[l].at(0);
      g = s.delivered;
      if (record[58:51] != s.count[7:0] || record[61:60] != g[1:0]) begin
        if (g == 0 && losses_allowed) begin
          if (stall_watch && s.end_edge + LATENCY < stall_release_edge) begin
            stall_lost_seen[l] = 1'b1;
          end
          lost_sweeps++;
          lost_records += 4;
          status_lost[l] = 1'b1;
          void'(expected_records[l].pop());
          continue;
        end
        report_error($sformatf("lane %0d record out of order: expected sweep %0d gate %0d, got %s",
                               l, s.count, g, gpe_words::record(record)));
        void'(actual_records[l].pop());
        continue;
      end
      mask = s.record_mask();
      any = 1'b0;
      for (int h = 0; h < s.variants(); h++) begin
        matched[h] = s.alive(h) && ((record & mask) === (s.record(h, g) & mask));
        any |= matched[h];
      end
      check_count++;
      records_checked++;
      if (!any) begin
        text = "";
        for (int h = 0; h < s.variants(); h++) begin
          if (s.alive(h)) begin
            text = {text, "\n      expected ", gpe_words::record(s.record(h, g))};
          end
        end
        report_error($sformatf("lane %0d law %0d record mismatch (sweep length %0d)\n      got      %s%s",
                               l, s.law, s.length, gpe_words::record(record), text));
      end else if (s.two) begin
        s.variant[0].alive = matched[0];
        s.variant[1].alive = matched[1];
      end
      if (stall_watch && s.end_edge + LATENCY < stall_release_edge && core_edge >= stall_begin_edge) begin
        stall_delivered++;
        if (stall_lost_seen[l]) begin
          report_error($sformatf("lane %0d kept sweep %0d after dropping an older sweep", l, s.count));
        end
      end
      if (bank_agreement && g == 0) begin
        if (bank_of_count.exists(s.count)) begin
          if (bank_of_count[s.count] != record[59]) begin
            report_error($sformatf("lane %0d sweep %0d runs on bank %0d, another lane on bank %0d",
                                   l, s.count, record[59], bank_of_count[s.count]));
          end
        end else begin
          bank_of_count[s.count] = record[59];
        end
      end
      s.delivered++;
      void'(actual_records[l].pop());
      if (s.delivered == 4) begin
        void'(expected_records[l].pop());
        if (s.two && s.alive(0) != s.alive(1)) begin
          settled_choices[s.choice]++;
        end
      end
    end
  endfunction

  function automatic void collect_record();
    int l;
    if (!core_rst_n) begin
      if (cmp_rec_valid !== 1'b0) begin
        report_error("cmp_rec_valid is not low in core reset");
      end
      record_waiting = 1'b0;
      return;
    end
    if (cmp_rec_valid !== 1'b0 && cmp_rec_valid !== 1'b1) begin
      report_error("cmp_rec_valid is unknown");
    end
    if (record_waiting && (cmp_rec_valid !== 1'b1 || cmp_rec_data !== record_waiting_data)) begin
      report_error($sformatf("a waiting record changed: was %s, now valid %b %s", gpe_words::record(record_waiting_data),
                             cmp_rec_valid, gpe_words::record(cmp_rec_data)));
    end
    if (cmp_rec_valid === 1'b1 && cmp_rec_ready === 1'b1) begin
      l = cmp_rec_data[63:62];
      if (l >= LANES) begin
        report_error($sformatf("record from lane %0d, which does not exist", l));
      end else begin
        actual_records[l].push(cmp_rec_data);
        if (record_logging) begin
          record_log.push_back(cmp_rec_data);
        end
        match_records(l);
      end
    end
    record_waiting = cmp_rec_valid === 1'b1 && cmp_rec_ready === 1'b0;
    record_waiting_data = cmp_rec_data;
  endfunction

  function automatic void check_ready();
    bit expected;
    bit early;
    expected = core_rst_n && release_edges >= 3;
    // In test_mode the reset synchronizers are bypassed, so bf_ready may rise before the third edge
    early = test_mode && core_rst_n && release_edges < 3;
    for (int l = 0; l < LANES; l++) begin
      if (bf_ready[l] !== expected && !(early && bf_ready[l] === 1'b1)) begin
        report_error($sformatf("lane %0d bf_ready is %b, expected %b (%0d edges after core reset)",
                               l, bf_ready[l], expected, release_edges));
      end
    end
  endfunction

  // Core reset: the pipeline, lanes, packer and registers restart
  function automatic void core_reset_reference();
    core_reset_asserted_at = $realtime;
    for (int l = 0; l < LANES; l++) begin
      match_records(l);
      expected_records[l].clear();
      actual_records[l].clear();
      for (int i = 0; i < 64; i++) begin
        entry_sweep[l][i] = null;
        entry_stamp[l][i] = -1;
      end
      lane_in_sweep[l] = 1'b0;
      lane_sweep[l] = null;
      lane_count[l] = 0;
      lane_bank[l] = 1'b0;
      swap_pending[l] = 1'b0;
      swap_loose[l] = 1'b0;
      reg_spacing[l] = 64;
      status_short[l] = 1'b0;
      status_orphan[l] = 1'b0;
      status_lost[l] = 1'b0;
      orphan_loose[l] = 1'b0;
      status_clip[l] = 1'b0;
      clip_loose[l] = 1'b0;
      sos_edges[l].clear();
    end
    capture_list.delete();
    reg_lane_enable = 0;
    lost_records = 0;
    swap_window = 1'b0;
    register_writes.delete();
    foreach (memory_writes[i]) begin
      if (memory_writes[i].t_high >= $realtime) begin
        memory_writes[i].uncertain = 1'b1;
      end
    end
    record_waiting = 1'b0;
    ring_core_reset_event();
  endfunction

  always @(negedge core_rst_n) begin
    if (clocks_running) begin
      core_reset_reference();
    end
  end

  always @(posedge core_rst_n) begin
    release_edges = 0;
    core_reset_released_at = $realtime;
  end

  // Core monitor: outputs, records, then the reference's own step
  always @(posedge clk_core) begin
    bit accepted;
    core_edge++;
    edge_time[core_edge % 64] = $realtime;
    if (judging) begin
      check_ready();
      for (int l = 0; l < LANES; l++) begin
        check_lane_output(l);
      end
      collect_record();
      vector_step();
    end
    commit_registers();
    clip_step();
    capture_setups();
    for (int l = 0; l < LANES && clocks_running; l++) begin
      accepted = core_rst_n && bf_drive[l].valid && bf_ready[l] === 1'b1;
      lane_input(l, accepted, bf_drive[l].sos, bf_drive[l].law, bf_drive[l].data);
      feed.lanes[l].consumed = !bf_drive[l].valid || bf_ready[l] === 1'b1;
    end
    if (core_rst_n) begin
      release_edges++;
    end
  end

  // Wait for every lane to drain and every expected record to arrive; one thread does it for every caller
  int settle_issued = 0;
  int settle_completed = 0;

  task automatic settle_records();
    int ticket;
    settle_issued++;
    ticket = settle_issued;
    wait (settle_completed >= ticket);
  endtask

  initial begin
    wait (clocks_running);
    forever begin
      wait (settle_issued > settle_completed);
      settle_now(3000);
      settle_completed++;
    end
  end

  task automatic settle_now(int limit);
    int waited;
    bf_wait_empty();
    repeat (LATENCY + 4) begin
      @(posedge clk_core);
    end
    waited = 0;
    while (waited < limit) begin
      int open;
      open = 0;
      for (int l = 0; l < LANES; l++) begin
        open += expected_records[l].count() + actual_records[l].count();
        if (lane_in_sweep[l]) begin
          open++;
        end
      end
      if (open == 0) begin
        break;
      end
      @(posedge clk_core);
      waited++;
    end
    for (int l = 0; l < LANES; l++) begin
      while (expected_records[l].count() > 0) begin
        if (losses_allowed && expected_records[l].at(0).delivered == 0 && !lane_in_sweep[l]) begin
          lost_sweeps++;
          lost_records += 4;
          status_lost[l] = 1'b1;
        end else if (!lane_in_sweep[l]) begin
          report_error($sformatf("lane %0d sweep %0d: %0d of 4 records missing", l, expected_records[l].at(0).count,
                                 4 - expected_records[l].at(0).delivered));
        end
        void'(expected_records[l].pop());
      end
      while (actual_records[l].count() > 0) begin
        report_error($sformatf("record without a sweep: %s", gpe_words::record(actual_records[l].pop())));
      end
    end
  endtask

  function automatic void report_latency();
    int low;
    int high;
    low = 1 << 30;
    high = -1;
    for (int l = 0; l < LANES; l++) begin
      if (latency_max[l] < 0) begin
        report_error($sformatf("lane %0d latency was not measured", l));
        continue;
      end
      progress($sformatf("lane %0d latency %0d to %0d cycles", l, latency_min[l], latency_max[l]));
      if (latency_min[l] < low) begin
        low = latency_min[l];
      end
      if (latency_max[l] > high) begin
        high = latency_max[l];
      end
    end
    if (low != high) begin
      report_error($sformatf("latency varies from %0d to %0d cycles between samples or lanes", low, high));
    end
    if (high != LATENCY) begin
      report_error($sformatf("latency is %0d cycles, the specification gives %0d", high, LATENCY));
    end
    if (high >= 0) begin
      $display("FIGURE latency_cycles %0d", high);
    end
  endfunction
