// Gate unit

module gpe_gate_unit #(
  parameter int LANE = 0,
  parameter int NUM_LAWS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        early_sos,
  input  logic [$clog2(NUM_LAWS)-1:0] early_law,
  input  logic        early_bank,
  input  logic [7:0]  early_count,
  input  logic        env_valid,
  input  logic        env_sos,
  input  logic [23:0] env,
  input  logic        compare_valid,
  output logic [23:0] previous_env,
  output logic [3:0]  gate_flags,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,
  output logic        short_pulse,
  output logic        lost_pulse,
  input  logic        gate_req,
  input  logic        gate_write,
  input  logic [$clog2(NUM_LAWS)+2:0] gate_addr,
  input  logic [63:0] gate_wdata,
  output logic        gate_grant,
  output logic [63:0] gate_rdata
);

  localparam int NUM_GATES = 4;
  localparam logic [16:0] SHORT_LENGTH = 17'd48;
  localparam logic [15:0] ANCHOR_MIN_START = 16'd4;
  localparam logic [1:0] LANE_ID = 2'(LANE);

  // Staging read sequence
  logic       read_busy;
  logic [1:0] read_gate;
  logic [$clog2(NUM_LAWS)-1:0] read_law;
  logic       read_bank;
  logic [7:0] read_count;
  logic       staging_read;
  logic [1:0] staging_gate;
  logic [$clog2(NUM_LAWS)+2:0] staging_address;

  assign staging_read = early_sos | read_busy;
  assign staging_gate = early_sos ? 2'd0 : read_gate;
  assign staging_address = early_sos ? {early_bank, early_law, 2'd0} : {read_bank, read_law, read_gate};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_gate <= 2'd0;
    end else if (early_sos) begin
      read_busy <= 1'b1;
      read_gate <= 2'd1;
    end else if (read_busy) begin
      read_busy <= (read_gate != 2'd3);
      read_gate <= read_gate + 2'd1;
    end
  end

  logic read_setup_clk;

  gpe_clock_gate u_read_setup_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (early_sos),
    .scan_en   (scan_en),
    .gated_clk (read_setup_clk)
  );

  always_ff @(posedge read_setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_law <= '0;
      read_bank <= 1'b0;
      read_count <= '0;
    end else begin
      read_law <= early_law;
      read_bank <= early_bank;
      read_count <= early_count;
    end
  end

  // Gate memory and ring access
  logic        memory_enable;
  logic        memory_write;
  logic [$clog2(NUM_LAWS)+2:0] memory_address;
  logic [63:0] memory_read_data;

  assign gate_grant = gate_req & ~staging_read;
  assign memory_enable = staging_read | gate_req;
  assign memory_write = gate_grant & gate_write;
  assign memory_address = staging_read ? staging_address : gate_addr;

  gpe_sram_256x64 #(
    .NUM_LAWS (NUM_LAWS)
  ) u_gate_memory (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (gate_wdata),
    .read_data  (memory_read_data)
  );

  // Track reads whose data is captured at the next edge
  logic       capture_staging;
  logic [1:0] capture_gate;
  logic       capture_ring;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_staging <= 1'b0;
      capture_gate <= 2'd0;
      capture_ring <= 1'b0;
    end else begin
      capture_staging <= staging_read;
      capture_gate <= staging_gate;
      capture_ring <= gate_grant & ~gate_write;
    end
  end

  // Ring read data
  logic ring_data_clk;

  gpe_clock_gate u_ring_data_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (capture_ring),
    .scan_en   (scan_en),
    .gated_clk (ring_data_clk)
  );

  always_ff @(posedge ring_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_rdata <= '0;
    end else begin
      gate_rdata <= memory_read_data;
    end
  end

  // Staging and active gate sets
  logic [15:0] staging_start [NUM_GATES];
  logic [15:0] staging_width [NUM_GATES];
  logic [23:0] staging_threshold [NUM_GATES];
  logic        staging_crossing [NUM_GATES];
  logic        staging_anchor [NUM_GATES];
  logic        staging_first_peak [NUM_GATES];
  logic [1:0]  staging_gap [NUM_GATES];
  logic        staging_bank;
  logic [7:0]  staging_count;

  logic [15:0] active_first [NUM_GATES];
  logic [16:0] active_end [NUM_GATES];
  logic [23:0] active_threshold [NUM_GATES];
  logic        active_crossing [NUM_GATES];
  logic        active_anchor [NUM_GATES];
  logic        active_first_peak [NUM_GATES];
  logic [1:0]  active_gap [NUM_GATES];
  logic        active_bank;
  logic [7:0]  active_count;

  // Sweep tracking at the envelope stage
  logic        sweep_start;
  logic        sweep_end;
  logic [16:0] sample_count;
  logic [16:0] anchor_count;
  logic [15:0] sample_index;
  logic        crossed;
  logic        count_clk;

  // A valid sample at CMP always belongs to a running sweep, because a sweep
  // only continues from the sample in the cycle before.
  assign sweep_start = env_valid & env_sos;
  assign sweep_end = compare_valid & (~env_valid | env_sos);
  assign sample_index = env_sos ? 16'd0 : sample_count[15:0];

  // The active set changes only on the first sample of a sweep
  logic active_clk;

  gpe_clock_gate u_active_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sweep_start),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  // Per-gate compare and result state
  logic        window_open [NUM_GATES];
  logic        update [NUM_GATES];
  logic        window_cut [NUM_GATES];
  logic        result_valid [NUM_GATES];
  logic        hit [NUM_GATES];
  logic [23:0] peak_amplitude [NUM_GATES];
  logic [15:0] peak_index [NUM_GATES];
  logic [23:0] peak_before [NUM_GATES];
  logic [23:0] peak_after [NUM_GATES];
  logic        after_pending [NUM_GATES];
  logic        after_in_sweep [NUM_GATES];

  assign crossed = hit[0];

  for (genvar gi = 0; gi < NUM_GATES; gi++) begin : g_gate

    // Staging words straight from the memory outputs
    logic staging_clk;

    gpe_clock_gate u_staging_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (capture_staging & (capture_gate == 2'(gi))),
      .scan_en   (scan_en),
      .gated_clk (staging_clk)
    );

    logic [15:0] start;
    logic [15:0] width;
    logic [23:0] level;

    always_ff @(posedge staging_clk or negedge rst_n) begin
      if (!rst_n) begin
        start <= '0;
        width <= '0;
        level <= '0;
      end else begin
        start <= memory_read_data[15:0];
        width <= memory_read_data[31:16];
        level <= memory_read_data[55:32];
      end
    end

    assign staging_start[gi] = start;
    assign staging_width[gi] = width;
    assign staging_threshold[gi] = level;

    if (gi == 0) begin : g_interface_mode
      assign staging_crossing[gi] = 1'b1;
      assign staging_anchor[gi] = 1'b0;
      assign staging_first_peak[gi] = 1'b0;
      assign staging_gap[gi] = 2'd0;
      assign active_crossing[gi] = 1'b1;
      assign active_anchor[gi] = 1'b0;
      assign active_first_peak[gi] = 1'b0;
      assign active_gap[gi] = 2'd0;

      // Take the sweep's bank and count with the first word
      always_ff @(posedge staging_clk or negedge rst_n) begin
        if (!rst_n) begin
          staging_bank <= 1'b0;
          staging_count <= '0;
        end else begin
          staging_bank <= read_bank;
          staging_count <= read_count;
        end
      end
    end else begin : g_measure_mode
      logic       crossing;
      logic       anchor;
      logic       first_peak;
      logic [1:0] gap;

      always_ff @(posedge staging_clk or negedge rst_n) begin
        if (!rst_n) begin
          crossing <= 1'b0;
          anchor <= 1'b0;
          first_peak <= 1'b0;
          gap <= 2'd0;
        end else begin
          crossing <= memory_read_data[56];
          anchor <= memory_read_data[57];
          first_peak <= memory_read_data[58];
          gap <= memory_read_data[60:59];
        end
      end

      assign staging_crossing[gi] = crossing;
      assign staging_anchor[gi] = anchor;
      assign staging_first_peak[gi] = first_peak;
      assign staging_gap[gi] = gap;
    end

    // Window bounds, relative to the crossing for an anchored gate
    logic [15:0] first_offset;
    logic        raise_start;

    assign raise_start = staging_anchor[gi] & (staging_start[gi] < ANCHOR_MIN_START);
    assign first_offset = raise_start ? ANCHOR_MIN_START : staging_start[gi];

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_first[gi] <= '0;
        active_end[gi] <= '0;
        active_threshold[gi] <= '0;
      end else begin
        active_first[gi] <= first_offset;
        active_end[gi] <= {1'b0, first_offset} + {1'b0, staging_width[gi]};
        active_threshold[gi] <= staging_threshold[gi];
      end
    end

    if (gi != 0) begin : g_active_mode
      always_ff @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
          active_crossing[gi] <= 1'b0;
          active_anchor[gi] <= 1'b0;
          active_first_peak[gi] <= 1'b0;
          active_gap[gi] <= 2'd0;
        end else begin
          active_crossing[gi] <= staging_crossing[gi];
          active_anchor[gi] <= staging_anchor[gi];
          active_first_peak[gi] <= staging_first_peak[gi];
          active_gap[gi] <= staging_gap[gi];
        end
      end
    end

    // Window at the compare stage
    logic [16:0] window_count;
    logic        below_end;
    logic        open_running;
    logic        open_first;

    assign window_count = active_anchor[gi] ? anchor_count : sample_count;
    assign below_end = window_count < active_end[gi];
    assign open_running = (~active_anchor[gi] | crossed) & (window_count >= {1'b0, active_first[gi]}) & below_end;
    assign open_first = ~staging_anchor[gi] & (staging_start[gi] == 16'd0) & (staging_width[gi] != 16'd0);
    assign window_open[gi] = env_valid & (env_sos ? open_first : open_running);

    // The window has not ended at sweep end
    assign window_cut[gi] = (~active_anchor[gi] | crossed) & below_end;

    // Threshold crossing
    logic [23:0] threshold;
    logic        reached;
    logic        hit_before;

    assign threshold = env_sos ? staging_threshold[gi] : active_threshold[gi];
    assign reached = env >= threshold;
    assign hit_before = hit[gi] & ~env_sos;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hit[gi] <= 1'b0;
      end else if (env_valid) begin
        hit[gi] <= hit_before | (window_open[gi] & reached);
      end
    end

    logic peak_clk;

    gpe_clock_gate u_peak_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (update[gi]),
      .scan_en   (scan_en),
      .gated_clk (peak_clk)
    );

    logic [23:0] amplitude;
    logic [15:0] index;

    always_ff @(posedge peak_clk or negedge rst_n) begin
      if (!rst_n) begin
        amplitude <= '0;
        index <= '0;
      end else begin
        amplitude <= env;
        index <= sample_index;
      end
    end

    assign peak_amplitude[gi] = amplitude;
    assign peak_index[gi] = index;

    // Peak search and its neighbours, which are taken from the sweep
    if (gi != 0) begin : g_peak
      logic        crossing_mode;
      logic        seen;
      logic        seen_before;
      logic        larger;
      logic        peak_step;
      logic        run_ended;
      logic        run_ended_before;
      logic [23:0] earlier;
      logic [23:0] later;

      assign crossing_mode = env_sos ? staging_crossing[gi] : active_crossing[gi];
      assign seen_before = seen & ~env_sos;
      assign larger = env > peak_amplitude[gi];
      assign run_ended_before = run_ended & ~env_sos;
      assign peak_step = (~seen_before | larger) & ~run_ended_before;
      assign update[gi] = window_open[gi] & (crossing_mode ? (reached & ~hit_before) : peak_step);
      assign result_valid[gi] = (active_crossing[gi] | active_first_peak[gi]) ? hit[gi] : seen;

      // First-peak run
      // The run starts where hit is set. It ends after 1, 16, 32 or 64 low window samples in a row, and only
      // in first-peak mode, so the flag stays low in every other mode.
      logic       first_peak_mode;
      logic       low_in_run;
      logic [5:0] below_count;
      logic [5:0] gap_last;

      assign first_peak_mode = active_first_peak[gi] & ~active_crossing[gi];
      assign low_in_run = window_open[gi] & hit_before & ~reached;
      assign gap_last = {active_gap[gi] == 2'd3, active_gap[gi][1], {4{active_gap[gi] != 2'd0}}};

      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          below_count <= '0;
          run_ended <= 1'b0;
        end else begin
          below_count <= low_in_run ? below_count + 6'd1 : 6'd0;
          run_ended <= run_ended_before | (first_peak_mode & low_in_run & (below_count == gap_last));
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          seen <= 1'b0;
        end else if (env_valid) begin
          seen <= seen_before | window_open[gi];
        end
      end

      always_ff @(posedge peak_clk or negedge rst_n) begin
        if (!rst_n) begin
          earlier <= '0;
        end else begin
          earlier <= previous_env;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          after_pending[gi] <= 1'b0;
          after_in_sweep[gi] <= 1'b0;
        end else if (update[gi] & ~crossing_mode) begin
          after_pending[gi] <= 1'b1;
        end else if (after_pending[gi]) begin
          after_pending[gi] <= 1'b0;
          after_in_sweep[gi] <= env_valid & ~env_sos;
        end
      end

      logic after_clk;

      gpe_clock_gate u_after_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (after_pending[gi]),
        .scan_en   (scan_en),
        .gated_clk (after_clk)
      );

      always_ff @(posedge after_clk or negedge rst_n) begin
        if (!rst_n) begin
          later <= '0;
        end else begin
          later <= env;
        end
      end

      assign peak_before[gi] = earlier;
      assign peak_after[gi] = later;
    end else begin : g_interface
      assign update[gi] = window_open[gi] & reached & ~hit_before;
      assign result_valid[gi] = hit[gi];
      assign peak_before[gi] = '0;
      assign peak_after[gi] = '0;
      assign after_pending[gi] = 1'b0;
      assign after_in_sweep[gi] = 1'b0;
    end

  end

  // Active set bank and count
  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      active_count <= '0;
    end else begin
      active_bank <= staging_bank;
      active_count <= staging_count;
    end
  end

  // Sample and anchor counters
  gpe_clock_gate u_count_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (env_valid),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      anchor_count <= '0;
      previous_env <= '0;
    end else begin
      sample_count <= {1'b0, sample_index} + 17'd1;
      anchor_count <= update[0] ? 17'd1 : anchor_count + 17'd1;
      previous_env <= env;
    end
  end

  // Gate flags at the compare stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_flags <= '0;
    end else begin
      for (int gate = 0; gate < NUM_GATES; gate++) begin
        gate_flags[gate] <= window_open[gate];
      end
    end
  end

  // Record sequence
  typedef enum logic [1:0] {
    RECORD_IDLE,
    RECORD_CHECK,
    RECORD_DIVIDE,
    RECORD_OFFER
  } record_state_t;

  record_state_t record_state;
  logic [1:0]    record_gate;
  logic          record_interp;
  logic          record_done;
  logic          slots_free;
  logic          slot_load;
  logic          eligible;
  logic          divider_done;

  assign rec_valid = (record_state == RECORD_OFFER);
  assign record_done = rec_valid & rec_ready;
  assign slots_free = (record_state == RECORD_IDLE) | (record_done & (record_gate == 2'd3));
  assign slot_load = sweep_end & slots_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_state <= RECORD_IDLE;
      record_gate <= 2'd0;
      record_interp <= 1'b0;
    end else begin
      case (record_state)
        RECORD_IDLE: begin
          if (slot_load) begin
            record_state <= RECORD_CHECK;
            record_gate <= 2'd0;
          end
        end
        RECORD_CHECK: begin
          record_interp <= eligible;
          record_state <= eligible ? RECORD_DIVIDE : RECORD_OFFER;
        end
        RECORD_DIVIDE: begin
          if (divider_done) begin
            record_state <= RECORD_OFFER;
          end
        end
        default: begin
          if (record_done) begin
            record_gate <= record_gate + 2'd1;
            record_state <= (record_gate != 2'd3 || slot_load) ? RECORD_CHECK : RECORD_IDLE;
          end
        end
      endcase
    end
  end

  // Status pulses at sweep end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_pulse <= 1'b0;
      lost_pulse <= 1'b0;
    end else begin
      short_pulse <= sweep_end & (sample_count < SHORT_LENGTH);
      lost_pulse <= sweep_end & ~slots_free;
    end
  end

  // Record slots
  logic        slot_found [NUM_GATES];
  logic        slot_cut [NUM_GATES];
  logic [23:0] slot_amplitude [NUM_GATES];
  logic [15:0] slot_index [NUM_GATES];
  logic        slot_valid [1:NUM_GATES-1];
  logic        slot_crossing [1:NUM_GATES-1];
  logic [23:0] slot_before [1:NUM_GATES-1];
  logic [23:0] slot_after [1:NUM_GATES-1];
  logic        slot_after_ok [1:NUM_GATES-1];
  logic        slot_bank;
  logic [7:0]  slot_count;
  logic        slot_short;

  logic slot_clk;

  gpe_clock_gate u_slot_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (slot_load),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_bank <= 1'b0;
      slot_count <= '0;
      slot_short <= 1'b0;
      for (int gate = 0; gate < NUM_GATES; gate++) begin
        slot_found[gate] <= 1'b0;
        slot_cut[gate] <= 1'b0;
        slot_amplitude[gate] <= '0;
        slot_index[gate] <= '0;
      end
    end else begin
      slot_bank <= active_bank;
      slot_count <= active_count;
      slot_short <= sample_count < SHORT_LENGTH;
      for (int gate = 0; gate < NUM_GATES; gate++) begin
        slot_found[gate] <= hit[gate];
        slot_cut[gate] <= window_cut[gate];
        slot_amplitude[gate] <= peak_amplitude[gate];
        slot_index[gate] <= peak_index[gate];
      end
    end
  end

  // Measure gate results
  // A neighbour still pending at sweep end lies outside the sweep.
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int gate = 1; gate < NUM_GATES; gate++) begin
        slot_valid[gate] <= 1'b0;
        slot_crossing[gate] <= 1'b0;
        slot_before[gate] <= '0;
        slot_after[gate] <= '0;
        slot_after_ok[gate] <= 1'b0;
      end
    end else begin
      for (int gate = 1; gate < NUM_GATES; gate++) begin
        slot_valid[gate] <= result_valid[gate];
        slot_crossing[gate] <= active_crossing[gate];
        slot_before[gate] <= peak_before[gate];
        slot_after[gate] <= peak_after[gate];
        slot_after_ok[gate] <= after_in_sweep[gate] & ~after_pending[gate];
      end
    end
  end

  // Select the slot of the record in progress
  logic        selected_found;
  logic        selected_valid;
  logic        selected_cut;
  logic        selected_crossing;
  logic [23:0] selected_amplitude;
  logic [15:0] selected_index;
  logic [23:0] selected_before;
  logic [23:0] selected_after;
  logic        selected_after_ok;

  assign selected_found = slot_found[record_gate];
  assign selected_cut = slot_cut[record_gate];
  assign selected_amplitude = slot_amplitude[record_gate];
  assign selected_index = slot_index[record_gate];

  // The interface gate reports its crossing and borrows the unused neighbours of gate 1
  always_comb begin
    case (record_gate)
      2'd0: begin
        selected_valid = slot_found[0];
        selected_crossing = 1'b1;
        selected_before = slot_before[1];
        selected_after = slot_after[1];
        selected_after_ok = slot_after_ok[1];
      end
      2'd2: begin
        selected_valid = slot_valid[2];
        selected_crossing = slot_crossing[2];
        selected_before = slot_before[2];
        selected_after = slot_after[2];
        selected_after_ok = slot_after_ok[2];
      end
      2'd3: begin
        selected_valid = slot_valid[3];
        selected_crossing = slot_crossing[3];
        selected_before = slot_before[3];
        selected_after = slot_after[3];
        selected_after_ok = slot_after_ok[3];
      end
      default: begin
        selected_valid = slot_valid[1];
        selected_crossing = slot_crossing[1];
        selected_before = slot_before[1];
        selected_after = slot_after[1];
        selected_after_ok = slot_after_ok[1];
      end
    endcase
  end

  // Interpolate a peak with both neighbours in the sweep and a nonzero curvature
  logic above_before;
  logic above_after;
  logic not_below_before;
  logic not_below_after;

  assign above_before = selected_amplitude > selected_before;
  assign above_after = selected_amplitude > selected_after;
  assign not_below_before = selected_amplitude >= selected_before;
  assign not_below_after = selected_amplitude >= selected_after;
  assign eligible = ~selected_crossing & selected_valid & ~slot_short & (selected_index != 16'd0) & selected_after_ok & not_below_before & not_below_after & (above_before | above_after);

  // Time-of-flight divider
  logic        divider_start;
  logic [21:0] divider_result;

  assign divider_start = (record_state == RECORD_CHECK) & eligible;

  gpe_tof_divider u_divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (divider_start),
    .peak_index     (selected_index),
    .env_before     (selected_before),
    .env_peak       (selected_amplitude),
    .env_after      (selected_after),
    .done           (divider_done),
    .time_of_flight (divider_result)
  );

  // Record fields
  logic [23:0] record_amplitude;
  logic [21:0] record_time;

  assign record_amplitude = selected_valid ? selected_amplitude : 24'd0;
  assign record_time = record_interp ? divider_result : (selected_valid ? {selected_index, 6'd0} : 22'd0);

  assign rec_data = {LANE_ID, record_gate, slot_bank, slot_count, selected_found, record_interp, selected_cut, slot_short, selected_crossing, record_amplitude, record_time};

endmodule
