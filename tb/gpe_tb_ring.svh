// Register ring host and checks

  localparam realtime RING_PERIOD = 40.0;

  localparam int TARGET_NONE = 0;
  localparam int TARGET_REGISTER = 1;
  localparam int TARGET_TCG = 2;
  localparam int TARGET_GATE = 3;

  // A read between its frame and its fetch answer
  typedef struct {
    int address;
    int target;
    logic [63:0] expected [$];
    logic [63:0] mask;
    bit may_abort;
    bit must_abort;
    bit may_vanish;
    realtime sent;
  } ring_read_t;

  ring_read_t pending_reads [$];

  // Reads sent back to back without a fetch fill the response FIFO and then the request FIFO. The first eight
  // find room, the ninth may find the core holding the fifth, and every later one must be dropped.
  bit overflow_watch = 1'b0;
  int overflow_reads = 0;

  // Ring bytes by input edge
  bit ring_history_valid [16];
  logic [7:0] ring_history_data [16];
  bit ring_history_replace [16];
  realtime ring_history_time [16];

  longint ring_edge = 0;
  int ring_release_edges = 100;
  logic [7:0] frame_bytes [$];
  logic [7:0] fetch_bytes [$];
  realtime fetch_decided = 0.0;
  int fetches_done = 0;
  int last_fetch_code = 0;
  int answers_data = 0;
  int answers_aborted = 0;
  bit ring_abort = 1'b0;
  longint memory_reads_checked = 0;
  int memory_mismatches = 0;

  // Latest read answer with data, for tests that judge a value themselves
  int answer_address = -1;
  logic [63:0] answer_value = '0;

  // Sticky fetch status bits: oldest unreported event, latest event, and whether a reset left them open
  realtime sticky_first [8];
  realtime sticky_last [8];
  bit sticky_open [8];

  // Core reset intervals, for the "in reset now" status bit
  realtime core_low_from [$];
  realtime core_low_until [$];

  initial begin
    for (int i = 0; i < 16; i++) begin
      ring_history_valid[i] = 1'b0;
      ring_history_data[i] = '0;
      ring_history_replace[i] = 1'b0;
      ring_history_time[i] = 0.0;
    end
    for (int b = 0; b < 8; b++) begin
      sticky_first[b] = -1.0;
      sticky_last[b] = -1.0;
      sticky_open[b] = 1'b0;
    end
  end

  function automatic int address_target(int address);
    if (address < 'h20) begin
      return TARGET_REGISTER;
    end
    for (int l = 0; l < LANES; l++) begin
      if (address >= 'h1000 + 'h400 * l && address < 'h1000 + 'h400 * l + TCG_WORDS) begin
        return TARGET_TCG;
      end
      if (address >= 'h2000 + 'h400 * l && address < 'h2000 + 'h400 * l + GATE_WORDS) begin
        return TARGET_GATE;
      end
    end
    return TARGET_NONE;
  endfunction

  function automatic int target_bytes(int target);
    case (target)
      TARGET_REGISTER: return 2;
      TARGET_TCG: return 4;
      TARGET_GATE: return 8;
      default: return 0;
    endcase
  endfunction

  function automatic logic [63:0] width_mask(int target);
    case (target)
      TARGET_REGISTER: return 64'hFFFF;
      TARGET_TCG: return 64'hFFFF_FFFF;
      default: return '1;
    endcase
  endfunction

  function automatic void sticky_event(int b);
    if (sticky_first[b] < 0.0) begin
      sticky_first[b] = $realtime;
    end
    sticky_last[b] = $realtime;
  endfunction

  // Register contents as a read made now returns them, with bits that are open masked off
  function automatic logic [15:0] register_value(int address, output logic [15:0] mask);
    logic [15:0] value;
    int lane;
    mask = 16'hFFFF;
    value = '0;
    case (address)
      'h00: value = 16'h4750;
      'h01: value = 16'(reg_lane_enable);
      'h02: begin
        for (int l = 0; l < LANES; l++) begin
          value[l] = lane_bank[l];
          value[4 + l] = swap_pending[l];
          if (swap_loose[l] || swap_window) begin
            mask[l] = 1'b0;
            mask[4 + l] = 1'b0;
          end
        end
        // A lane enable on its way may already have cleared a pending swap
        foreach (register_writes[i]) begin
          if (register_writes[i].address == 'h01) begin
            for (int l = 0; l < LANES; l++) begin
              if (register_writes[i].data[l] && !reg_lane_enable[l]) begin
                mask[4 + l] = 1'b0;
              end
            end
          end
        end
      end
      'h03: begin
        for (int l = 0; l < LANES; l++) begin
          value[l] = status_short[l];
          value[4 + l] = status_orphan[l];
          value[8 + l] = status_lost[l];
          value[12 + l] = status_clip[l];
          if (orphan_loose[l]) begin
            mask[4 + l] = 1'b0;
          end
          if (clip_loose[l]) begin
            mask[12 + l] = 1'b0;
          end
        end
      end
      'h04: value = lost_records > 65535 ? 16'hFFFF : 16'(lost_records);
      'h08, 'h09, 'h0A: begin
        lane = address - 'h08;
        value = 16'(reg_spacing[lane]);
      end
      'h0C, 'h0D, 'h0E: begin
        lane = address - 'h0C;
        value = 16'(lane_count[lane]);
      end
      default: value = '0;
    endcase
    foreach (register_writes[i]) begin
      if (register_writes[i].address == address) begin
        case (address)
          'h01: value = register_writes[i].data & ((1 << LANES) - 1);
          'h03: begin
            value &= ~register_writes[i].data;
            for (int l = 0; l < LANES; l++) begin
              if (register_writes[i].clip_met[l]) begin
                mask[12 + l] = 1'b0;
              end
            end
          end
          'h04: value = '0;
          'h08, 'h09, 'h0A: value = register_writes[i].data;
          default: begin
          end
        endcase
        if (register_writes[i].uncertain) begin
          mask = '0;
        end
      end
    end
    return value;
  endfunction

  // A read follows every earlier write, so it returns the latest word, or the one before where a reset left
  // the latest write open
  function automatic void expect_memory(int target, int address, output logic [63:0] expected [$]);
    int l;
    int kind;
    int word;
    int latest;
    bit known;
    expected.delete();
    l = (address & 'h0C00) >> 10;
    word = address & 'h3FF;
    kind = target == TARGET_TCG ? KIND_TCG : KIND_GATE;
    known = memory_known(kind, l, word);
    if (!known) begin
      bench_error($sformatf("read of address %h, which was never written", address));
    end
    expected.push_back(memory_value(kind, l, word));
    latest = -1;
    foreach (memory_writes[i]) begin
      if (memory_writes[i].kind == kind && memory_writes[i].lane == l && memory_writes[i].word == word) begin
        latest = i;
      end
    end
    if (latest >= 0 && memory_writes[latest].uncertain) begin
      expected.push_back(memory_writes[latest].old_value);
    end
  endfunction

  // A frame from the host, taken at the idle cycle that ends it
  function automatic void process_frame();
    int operation;
    int count;
    int address;
    int target;
    bit malformed;
    bit refused;
    bit uncertain;
    logic [63:0] data;
    ring_read_t read;
    register_write_t register_write;
    memory_write_t memory_write;
    if (frame_bytes.size() < 2 || frame_bytes[0] != STATION) begin
      return;
    end
    operation = frame_bytes[1][7:4];
    count = frame_bytes[1][3:0];
    address = frame_bytes.size() >= 4 ? {frame_bytes[2], frame_bytes[3]} : -1;
    target = address < 0 ? TARGET_NONE : address_target(address);
    malformed = frame_bytes.size() != 4 + count || target == TARGET_NONE || operation < 1 || operation > 3
                || (operation == 1 && count != target_bytes(target)) || (operation == 2 && count != 0)
                || (operation == 3 && count != 9);
    if (malformed) begin
      sticky_event(6);
      return;
    end
    if (operation == 3) begin
      return;
    end

    // A frame that ends while the core is surely in reset is refused; near the reset's edges either may happen
    refused = core_low_during($realtime - 2 * RING_PERIOD, $realtime);
    uncertain = !refused && (!core_rst_n || $realtime - core_reset_released_at < 4 * RING_PERIOD
                             || $realtime - core_reset_asserted_at < 2 * RING_PERIOD);
    data = '0;
    for (int i = 0; i < count; i++) begin
      data[8*i +: 8] = frame_bytes[4 + i];
    end
    if (operation == 1 && refused) begin
      return;
    end
    if (operation == 1) begin
      if (target == TARGET_REGISTER) begin
        if (address == 'h02 && uncertain) begin
          bench_error("bank swap written across a core reset");
        end
        register_write.address = address;
        register_write.data = data[15:0];
        register_write.t_low = $realtime - RING_PERIOD;
        register_write.t_high = $realtime + 2 * RING_PERIOD + 16 * period_ns;
        register_write.uncertain = uncertain;
        register_write.opened = 1'b0;
        register_write.clip_met = '0;
        register_writes.push_back(register_write);
      end else begin
        memory_write.kind = target == TARGET_TCG ? KIND_TCG : KIND_GATE;
        memory_write.lane = (address & 'h0C00) >> 10;
        memory_write.word = address & 'h3FF;
        memory_write.t_low = $realtime - RING_PERIOD;
        memory_write.t_high = $realtime + 2 * RING_PERIOD + 20 * period_ns;
        memory_write.uncertain = uncertain;
        memory_write.new_value = data;
        memory_write.old_value = memory_value(memory_write.kind, memory_write.lane, memory_write.word);
        memory_write.old_known = memory_known(memory_write.kind, memory_write.lane, memory_write.word);
        memory_store(memory_write.kind, memory_write.lane, memory_write.word, data);
        memory_writes.push_back(memory_write);
      end
    end else begin
      read.address = address;
      read.target = target;
      read.expected.delete();
      read.may_abort = uncertain || refused;
      read.may_vanish = 1'b0;
      read.must_abort = refused;
      read.sent = $realtime;
      if (overflow_watch) begin
        overflow_reads++;
        if (overflow_reads > 9) begin
          sticky_event(3);
          return;
        end
        read.may_vanish = overflow_reads == 9;
      end
      if (target == TARGET_REGISTER) begin
        logic [15:0] mask;
        read.expected.push_back(64'(register_value(address, mask)));
        read.mask = 64'(mask);
      end else begin
        logic [63:0] values [$];
        expect_memory(target, address, values);
        read.expected = values;
        read.mask = width_mask(target);
      end
      pending_reads.push_back(read);
    end
  endfunction

  // Settle a register or word that a reset left open, from what the ring read back
  function automatic void resolve_read(ring_read_t read, logic [63:0] value);
    int l;
    int word;
    int kept;
    if (read.target == TARGET_REGISTER) begin
      kept = 0;
      for (int i = 0; i < register_writes.size(); i++) begin
        if (register_writes[i].address == read.address && register_writes[i].uncertain) begin
          if (read.address == 'h01 || (read.address >= 'h08 && read.address < 'h08 + LANES)) begin
            apply_register(read.address, value[15:0]);
          end
        end else begin
          register_writes[kept] = register_writes[i];
          kept++;
        end
      end
      while (register_writes.size() > kept) begin
        void'(register_writes.pop_back());
      end
      return;
    end
    l = (read.address & 'h0C00) >> 10;
    word = read.address & 'h3FF;
    kept = 0;
    for (int i = 0; i < memory_writes.size(); i++) begin
      if (memory_writes[i].uncertain && memory_writes[i].lane == l && memory_writes[i].word == word
          && memory_writes[i].kind == (read.target == TARGET_TCG ? KIND_TCG : KIND_GATE)) begin
        memory_store(read.target == TARGET_TCG ? KIND_TCG : KIND_GATE, l, word, value);
      end else begin
        memory_writes[kept] = memory_writes[i];
        kept++;
      end
    end
    while (memory_writes.size() > kept) begin
      void'(memory_writes.pop_back());
    end
  endfunction

  function automatic bit read_fits(ring_read_t read, logic [63:0] value);
    logic [15:0] mask;
    logic [63:0] now_value;
    if ((value & ~width_mask(read.target)) != 0) begin
      return 1'b0;
    end
    foreach (read.expected[i]) begin
      if ((value & read.mask) == (read.expected[i] & read.mask)) begin
        return 1'b1;
      end
    end
    if (read.target == TARGET_REGISTER) begin
      now_value = 64'(register_value(read.address, mask));
      return (value & 64'(mask) & read.mask) == (now_value & 64'(mask) & read.mask);
    end
    return 1'b0;
  endfunction

  function automatic void take_answer(logic [63:0] value, bit aborted);
    ring_read_t read;
    while (pending_reads.size() > 0) begin
      read = pending_reads[0];
      if (!aborted) begin
        answer_address = read.address;
        answer_value = value;
      end
      if (aborted ? (read.may_abort || read.may_vanish) : (!read.must_abort && read_fits(read, value))) begin
        void'(pending_reads.pop_front());
        check_count++;
        if (!aborted) begin
          resolve_read(read, value);
          if (read.target != TARGET_REGISTER) begin
            memory_reads_checked++;
          end
        end
        return;
      end
      if (read.may_vanish) begin
        void'(pending_reads.pop_front());
        continue;
      end
      if (aborted) begin
        report_error($sformatf("read of %h answered ABORTED without a core reset", read.address));
      end else begin
        report_error($sformatf("read of %h returned %h, expected %h (mask %h)", read.address, value,
                               read.expected.size() > 0 ? read.expected[0] : 64'd0, read.mask));
        if (read.target != TARGET_REGISTER) begin
          memory_mismatches++;
        end
      end
      void'(pending_reads.pop_front());
      return;
    end
    report_error($sformatf("fetch returned %s %h for no waiting read", aborted ? "ABORTED" : "data", value));
  endfunction

  function automatic bit core_low_during(realtime t_first, realtime t_last);
    foreach (core_low_from[i]) begin
      if (core_low_from[i] <= t_first && (core_low_until[i] < 0.0 || core_low_until[i] >= t_last)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit core_high_during(realtime t_first, realtime t_last);
    foreach (core_low_from[i]) begin
      if (core_low_from[i] <= t_last && (core_low_until[i] < 0.0 || core_low_until[i] >= t_first)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_sticky(int b, bit reported, realtime decided);
    bit due;
    bit none;
    due = sticky_first[b] >= 0.0 && decided >= sticky_first[b] + 3 * RING_PERIOD;
    none = sticky_first[b] < 0.0 && !sticky_open[b];
    if (reported && none) begin
      report_error($sformatf("fetch status bit %0d set without a cause", b));
    end
    if (!reported && due) begin
      report_error($sformatf("fetch status bit %0d not set, its cause was at %0.3f us", b, sticky_first[b] / 1000.0));
    end
    if (reported) begin
      sticky_open[b] = 1'b0;
      if (sticky_last[b] > decided - 3 * RING_PERIOD) begin
        sticky_first[b] = sticky_last[b];
      end else begin
        sticky_first[b] = -1.0;
        sticky_last[b] = -1.0;
      end
    end
  endfunction

  function automatic void process_fetch(realtime decided);
    logic [7:0] status;
    logic [63:0] value;
    status = fetch_bytes[0];
    value = '0;
    for (int i = 0; i < 8; i++) begin
      value[8*i +: 8] = fetch_bytes[1 + i];
    end
    fetches_done++;
    last_fetch_code = status[2:0];
    check_count++;
    if ($isunknown({status, value})) begin
      report_error($sformatf("fetch answer has unknown bits: status %b data %h", status, value));
      return;
    end
    if (status[7]) begin
      report_error("fetch status bit 7 set");
    end
    if (status[5] && core_high_during(decided - 5 * RING_PERIOD, decided)) begin
      report_error("fetch reports the core in reset while it is not");
    end
    if (!status[5] && core_low_during(decided - 3 * RING_PERIOD, decided)) begin
      report_error("fetch does not report the core reset in effect");
    end
    check_sticky(3, status[3], decided);
    check_sticky(4, status[4], decided);
    check_sticky(6, status[6], decided);
    case (status[2:0])
      0: begin
        if (value != 0) begin
          report_error($sformatf("fetch without a read carries data %h", value));
        end
      end
      1: begin
        answers_data++;
        take_answer(value, 1'b0);
      end
      2: begin
        answers_aborted++;
        if (value != 0) begin
          report_error($sformatf("ABORTED answer carries data %h", value));
        end
        take_answer('0, 1'b1);
      end
      default: begin
        report_error($sformatf("fetch status code %0d is not defined", status[2:0]));
      end
    endcase
  endfunction

  // Ring reset: the station forgets its frames, reads and status
  always @(negedge ring_rst_n) begin
    if (clocks_running) begin
      ring_reset_asserted_at = $realtime;
      frame_bytes.delete();
      if (fetch_bytes.size() > 0) begin
        bench_error("ring reset during a fetch answer");
      end
      fetch_bytes.delete();
      for (int i = 0; i < 16; i++) begin
        ring_history_valid[i] = 1'b0;
        ring_history_replace[i] = 1'b0;
      end
      foreach (pending_reads[i]) begin
        pending_reads[i].may_vanish = 1'b1;
        pending_reads[i].may_abort = 1'b1;
      end
      foreach (memory_writes[i]) begin
        if (memory_writes[i].t_high >= $realtime) begin
          memory_writes[i].uncertain = 1'b1;
        end
      end
      foreach (register_writes[i]) begin
        if (register_writes[i].t_high >= $realtime) begin
          register_writes[i].uncertain = 1'b1;
        end
      end
      for (int b = 0; b < 8; b++) begin
        sticky_first[b] = -1.0;
        sticky_last[b] = -1.0;
        sticky_open[b] = 1'b0;
      end
      if (!core_rst_n) begin
        sticky_open[4] = 1'b1;
      end
    end
  end

  always @(posedge ring_rst_n) begin
    ring_release_edges = 0;
    ring_reset_released_at = $realtime;
    if ($realtime - core_reset_asserted_at < 6 * RING_PERIOD || !core_rst_n) begin
      sticky_open[4] = 1'b1;
    end
  end

  // Core reset as the ring sees it
  function automatic void ring_core_reset_event();
    core_low_from.push_back($realtime);
    core_low_until.push_back(-1.0);
    if (core_low_from.size() > 8) begin
      void'(core_low_from.pop_front());
      void'(core_low_until.pop_front());
    end
    if (ring_rst_n) begin
      sticky_event(4);
    end else begin
      sticky_open[4] = 1'b1;
    end
    foreach (pending_reads[i]) begin
      pending_reads[i].may_abort = 1'b1;
    end
  endfunction

  always @(posedge core_rst_n) begin
    if (core_low_until.size() > 0) begin
      core_low_until[core_low_until.size() - 1] = $realtime;
    end
  end

  // Ring monitor: frames in, bytes out
  always @(posedge ring_clk) begin
    int slot;
    int back;
    bit in_valid;
    bit replace;
    bit expect_valid;
    ring_edge++;
    slot = int'(ring_edge % 16);
    in_valid = ring_rst_n && ring_in_valid;
    replace = 1'b0;
    if (in_valid) begin
      frame_bytes.push_back(ring_in_data);
      if (frame_bytes.size() >= 5 && frame_bytes.size() <= 13 && frame_bytes[0] == STATION && frame_bytes[1] == 8'h39) begin
        replace = 1'b1;
      end
    end else if (frame_bytes.size() > 0) begin
      process_frame();
      frame_bytes.delete();
    end
    ring_history_valid[slot] = in_valid;
    ring_history_data[slot] = ring_in_data;
    ring_history_replace[slot] = replace;
    ring_history_time[slot] = $realtime;

    back = int'((ring_edge - 2) % 16);
    if (judging) begin
      if (!ring_rst_n || ring_release_edges < 4) begin
        if (ring_out_valid !== 1'b0) begin
          report_error($sformatf("ring_out_valid is %b during or just after ring reset", ring_out_valid));
        end
      end else begin
        expect_valid = ring_history_valid[back];
        if (ring_out_valid !== expect_valid) begin
          report_error($sformatf("ring_out_valid is %b, ring_in_valid two cycles earlier was %b", ring_out_valid, expect_valid));
        end else if (expect_valid && ring_history_replace[back]) begin
          if (fetch_bytes.size() == 0) begin
            fetch_decided = ring_history_time[back];
          end
          fetch_bytes.push_back(ring_out_data);
          if (fetch_bytes.size() == 9) begin
            process_fetch(fetch_decided);
            fetch_bytes.delete();
          end
        end else if (expect_valid && ring_out_data !== ring_history_data[back]) begin
          report_error($sformatf("ring byte changed on its way: in %h, out %h", ring_history_data[back], ring_out_data));
        end
      end
    end
    if (ring_rst_n) begin
      ring_release_edges++;
    end
  end

  // Drive one frame and its idle cycles; a ring reset cuts the frame short
  task automatic ring_drive(input logic [7:0] bytes [$], input int idle_after);
    @(negedge ring_clk);
    while (!ring_rst_n || ring_release_edges < 2) begin
      ring_in_valid = 1'b0;
      @(negedge ring_clk);
    end
    ring_abort = 1'b0;
    for (int i = 0; i < bytes.size(); i++) begin
      if (i > 0) begin
        @(negedge ring_clk);
      end
      if (!ring_rst_n) begin
        ring_abort = 1'b1;
      end
      ring_in_valid = !ring_abort;
      ring_in_data = bytes[i];
    end
    for (int i = 0; i < idle_after; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'(rand32());
    end
  endtask

  function automatic void write_frame(int address, logic [63:0] data, ref logic [7:0] bytes [$]);
    int count;
    count = target_bytes(address_target(address));
    bytes.delete();
    bytes.push_back(8'(STATION));
    bytes.push_back(8'(16 + count));
    bytes.push_back(8'(address >> 8));
    bytes.push_back(8'(address));
    for (int i = 0; i < count; i++) begin
      bytes.push_back(data[8*i +: 8]);
    end
  endfunction

  // Wait until the next falling edge starts a frame whose last byte is sampled at or after the given time
  task automatic ring_wait_for(realtime last_byte_time, int length);
    forever begin
      @(negedge ring_clk);
      if ($realtime + 20.0 + RING_PERIOD * real'(length) >= last_byte_time) begin
        break;
      end
    end
  endtask

  task automatic ring_do_fetch();
    logic [7:0] bytes [$];
    int fetches_before;
    fetches_before = fetches_done;
    bytes = '{8'(STATION), 8'h39, 8'h00, 8'h00};
    for (int i = 0; i < 9; i++) begin
      bytes.push_back(8'(rand32()));
    end
    ring_drive(bytes, 1);
    repeat (4) begin
      if (fetches_done != fetches_before) begin
        break;
      end
      @(posedge ring_clk);
    end
    if (fetches_done == fetches_before && ring_rst_n) begin
      report_error("fetch frame came back without an answer");
    end
  endtask

  function automatic int reads_owed();
    int owed;
    owed = 0;
    foreach (pending_reads[i]) begin
      if (!pending_reads[i].may_vanish) begin
        owed++;
      end
    end
    return owed;
  endfunction

  // Fetch until every read has its answer; reads that a ring reset may have lost get three chances
  task automatic ring_do_sync(int limit);
    int tries;
    int spare;
    tries = 0;
    spare = 0;
    while (pending_reads.size() > 0) begin
      if (reads_owed() == 0) begin
        spare++;
        if (spare > 3) begin
          pending_reads.delete();
          break;
        end
      end
      ring_do_fetch();
      tries++;
      if (tries > limit) begin
        report_error($sformatf("%0d reads still unanswered after %0d fetches (first: %h)", pending_reads.size(), tries,
                               pending_reads[0].address));
        pending_reads.delete();
        break;
      end
      if (last_fetch_code == 0) begin
        repeat (2) begin
          @(posedge ring_clk);
        end
      end
    end
  endtask

  task automatic wait_core_windows();
    realtime latest;
    latest = 0.0;
    foreach (register_writes[i]) begin
      if (register_writes[i].t_high > latest) begin
        latest = register_writes[i].t_high;
      end
    end
    foreach (memory_writes[i]) begin
      if (!memory_writes[i].uncertain && memory_writes[i].t_high > latest) begin
        latest = memory_writes[i].t_high;
      end
    end
    while ($realtime <= latest + period_ns) begin
      @(posedge clk_core);
    end
    @(posedge clk_core);
  endtask

  // Ring host: one thread carries out the tests' requests in order. Tests queue requests rather than drive the
  // ring themselves, because Verilator inlines every task at every call and the bench would not build in time.
  gpe_ring_queue ring_queue = new(NUM_LAWS);
  int ring_issued = 0;
  int ring_completed = 0;

  initial begin
    ring_command_t command;
    logic [7:0] bytes [$];
    wait (clocks_running);
    forever begin
      wait (ring_issued > ring_completed);
      command = ring_queue.take();
      bytes.delete();
      case (command.kind)
        RING_SEND: begin
          for (int i = 0; i < command.length; i++) begin
            bytes.push_back(command.bytes[i]);
          end
        end
        RING_WRITE: begin
          write_frame(command.address, command.data, bytes);
        end
        RING_READ: begin
          bytes = '{8'(STATION), 8'h20, 8'(command.address >> 8), 8'(command.address)};
        end
        RING_FENCE: begin
          bytes = '{8'(STATION), 8'h20, 8'h00, 8'h00};
        end
        default: begin
        end
      endcase
      if (bytes.size() > 0) begin
        if (command.aim > 0.0) begin
          ring_wait_for(command.aim, bytes.size());
        end
        ring_drive(bytes, command.idle_after);
      end
      case (command.kind)
        RING_FETCH: begin
          ring_do_fetch();
        end
        RING_SYNC: begin
          ring_do_sync(40);
        end
        RING_QUIET: begin
          ring_do_sync(40);
          ring_do_fetch();
        end
        RING_FENCE: begin
          ring_do_sync(40);
          wait_core_windows();
        end
        default: begin
        end
      endcase
      ring_completed = command.id;
    end
  end

  // Queue a request without waiting for it
  function automatic int ring_post(int kind, int address, logic [63:0] data, int idle_after, realtime aim);
    ring_issued = ring_queue.post(kind, address, data, idle_after, aim);
    return ring_issued;
  endfunction

  function automatic int ring_post_bytes(logic [7:0] bytes [$], int idle_after);
    ring_issued = ring_queue.post_bytes(bytes, idle_after);
    return ring_issued;
  endfunction

  task automatic ring_wait_done(int id);
    wait (ring_completed >= id);
  endtask

  task automatic ring_send(input logic [7:0] bytes [$], input int idle_after = 1);
    ring_wait_done(ring_post_bytes(bytes, idle_after));
  endtask

  task automatic ring_write(int address, logic [63:0] data, int idle_after = 1);
    ring_wait_done(ring_post(RING_WRITE, address, data, idle_after, 0.0));
  endtask

  // A write frame whose last byte is sampled at or after the given time
  task automatic ring_write_at(int address, logic [63:0] data, realtime last_byte_time);
    ring_wait_done(ring_post(RING_WRITE, address, data, 1, last_byte_time));
  endtask

  task automatic ring_read(int address, int idle_after = 1);
    ring_wait_done(ring_post(RING_READ, address, '0, idle_after, 0.0));
  endtask

  task automatic ring_fetch();
    ring_wait_done(ring_post(RING_FETCH, 0, '0, 1, 0.0));
  endtask

  task automatic ring_sync();
    ring_wait_done(ring_post(RING_SYNC, 0, '0, 1, 0.0));
  endtask

  // Every read is answered once: a further fetch finds nothing waiting
  task automatic ring_expect_quiet();
    ring_wait_done(ring_post(RING_QUIET, 0, '0, 1, 0.0));
  endtask

  // Writes before a read are made before it, so an answered read fences them
  task automatic ring_fence();
    ring_wait_done(ring_post(RING_FENCE, 0, '0, 1, 0.0));
  endtask

  task automatic ring_check_register(int address);
    void'(ring_post(RING_READ, address, '0, 1, 0.0));
    ring_wait_done(ring_post(RING_SYNC, 0, '0, 1, 0.0));
  endtask
