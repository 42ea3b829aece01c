// Lane input stage

module gpe_lane_input #(
  // The lane leaves this at its default, which the 64-law part's copy of the
  // sources sets
  parameter int NUM_LAWS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pipeline_enable,

  input  logic        bf_valid,
  input  logic        bf_sos,
  input  logic [$clog2(NUM_LAWS)-1:0] bf_law,
  input  logic [15:0] bf_data,
  output logic        bf_ready,

  input  logic        lane_enable,
  input  logic        swap_arm,
  input  logic [7:0]  swap_target,

  output logic        sweep_start,
  output logic        sweep_continue,
  output logic        port_open,
  output logic        sweep_running,

  output logic        in_valid,
  output logic        in_sos,
  output logic [1:0]  in_tag,
  output logic [15:0] in_sample,
  output logic [$clog2(NUM_LAWS)-1:0] law,

  input  logic        tap_sos,
  input  logic [1:0]  tap_tag,
  output logic        early_sos,
  output logic [$clog2(NUM_LAWS)-1:0] early_law,
  output logic        early_bank,
  output logic [7:0]  early_count,

  output logic [7:0]  sweep_count,
  output logic        active_bank,
  output logic        swap_pending,
  output logic        orphan_pulse,
  output logic        busy
);

  logic        ready_q;
  logic        enable_q;
  logic        taken;
  logic        enable_rise;
  logic        sweep_open;
  logic        sample_valid;
  logic        orphan;

  logic        valid_q;
  logic        sos_q;
  logic [15:0] sample_q;
  logic [15:0] index_q;

  logic [1:0]  tag_q;
  logic [7:0]  count_q;
  logic        bank_q;
  logic [$clog2(NUM_LAWS)-1:0] law_q;
  logic [1:0]  next_tag;
  logic [7:0]  next_count;
  logic        swap_now;

  logic        swap_pending_q;
  logic [7:0]  swap_target_q;
  logic        orphan_q;

  logic        pipeline_clk;
  logic        sweep_clk;
  logic        target_clk;

  // Ready after reset
  // The reset arrives synchronized, so this flop rises on the third edge
  // after the port reset is released.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign bf_ready = ready_q;

  // Detect lane enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= lane_enable;
    end
  end

  assign enable_rise = lane_enable & ~enable_q;

  // Classify the port sample
  assign taken = bf_valid & ready_q & lane_enable;
  assign sweep_open = valid_q & (index_q != 16'hFFFF);
  assign sweep_start = taken & bf_sos;
  assign sweep_continue = taken & ~bf_sos & sweep_open;
  assign sample_valid = sweep_start | sweep_continue;
  assign port_open = ready_q & lane_enable;
  assign sweep_running = sweep_open;
  assign orphan = taken & ~bf_sos & ~sweep_open;

  // IN stage registers
  gpe_clock_gate u_pipeline_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pipeline_enable),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sos_q <= 1'b0;
      sample_q <= '0;
    end else begin
      valid_q <= sample_valid;
      sos_q <= sweep_start;
      sample_q <= sample_valid ? bf_data : 16'd0;
    end
  end

  // Count samples of the sweep
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= '0;
    end else if (sweep_start) begin
      index_q <= '0;
    end else if (sweep_continue) begin
      index_q <= index_q + 16'd1;
    end
  end

  // Swap the bank at the target count
  // A swap armed in the cycle of a start already applies to that start, so a
  // lane whose start coincides with the command does not miss the target.
  // Enabling the lane clears its pending swap, so a start in the cycle of the
  // enable does not take it.
  assign next_tag = tag_q + 2'd1;
  assign next_count = (enable_rise ? 8'd0 : count_q) + 8'd1;

  always_comb begin
    if (swap_arm) begin
      swap_now = sweep_start & (next_count == swap_target);
    end else begin
      swap_now = sweep_start & swap_pending_q & ~enable_rise & (next_count == swap_target_q);
    end
  end

  // Sweep state
  gpe_clock_gate u_sweep_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sweep_start | enable_rise),
    .scan_en   (scan_en),
    .gated_clk (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q <= '0;
      count_q <= '0;
      bank_q <= 1'b0;
      law_q <= '0;
    end else if (sweep_start) begin
      tag_q <= next_tag;
      count_q <= next_count;
      bank_q <= bank_q ^ swap_now;
      law_q <= bf_law;
    end else if (enable_rise) begin
      count_q <= '0;
    end
  end

  // Pending swap
  gpe_clock_gate u_target_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (swap_arm),
    .scan_en   (scan_en),
    .gated_clk (target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_target_q <= '0;
    end else begin
      swap_target_q <= swap_target;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending_q <= 1'b0;
    end else if (swap_now) begin
      swap_pending_q <= 1'b0;
    end else if (swap_arm) begin
      swap_pending_q <= 1'b1;
    end else if (enable_rise) begin
      swap_pending_q <= 1'b0;
    end
  end

  // Orphan status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orphan_q <= 1'b0;
    end else begin
      orphan_q <= orphan;
    end
  end

  // Sweep sideband by tag
  // One entry per tag value holds the first sample's law, bank and count
  // until that sample reaches the early point, nine edges later. An entry is
  // only rewritten four starts later, which a sweep of three samples or more
  // never reaches in nine edges.
  logic [$clog2(NUM_LAWS)+8:0] sideband [4];

  for (genvar entry = 0; entry < 4; entry++) begin : g_sideband
    logic        entry_clk;
    logic [$clog2(NUM_LAWS)+8:0] entry_q;

    gpe_clock_gate u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (sweep_start & (next_tag == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= {bf_law, bank_q ^ swap_now, next_count};
      end
    end

    assign sideband[entry] = entry_q;
  end

  assign early_sos = tap_sos;
  assign early_law = sideband[tap_tag][$clog2(NUM_LAWS)+8:9];
  assign early_bank = sideband[tap_tag][8];
  assign early_count = sideband[tap_tag][7:0];

  // Stage outputs
  assign in_valid = valid_q;
  assign in_sos = sos_q;
  assign in_tag = tag_q;
  assign in_sample = sample_q;
  assign law = law_q;

  assign sweep_count = count_q;
  assign active_bank = bank_q;
  assign swap_pending = swap_pending_q;
  assign orphan_pulse = orphan_q;
  assign busy = valid_q;

endmodule
