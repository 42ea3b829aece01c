// Lane

module gpe_lane #(
  parameter int LANE = 0,
  parameter int NUM_LAWS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bf_valid,
  input  logic        bf_sos,
  input  logic [$clog2(NUM_LAWS)-1:0] bf_law,
  input  logic [15:0] bf_data,
  output logic        bf_ready,

  output logic        cmp_valid,
  output logic        cmp_sos,
  output logic [23:0] cmp_env,
  output logic [15:0] cmp_rf,
  output logic [3:0]  cmp_gate,

  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,

  input  logic        lane_enable,
  input  logic [15:0] tcg_spacing,
  input  logic        swap_arm,
  input  logic [7:0]  swap_target,

  output logic [7:0]  sweep_count,
  output logic        active_bank,
  output logic        swap_pending,
  output logic        orphan_pulse,
  output logic        short_pulse,
  output logic        clip_pulse,
  output logic        lost_pulse,

  input  logic        tcg_req,
  input  logic        tcg_write,
  input  logic [$clog2(NUM_LAWS)+3:0] tcg_addr,
  input  logic [31:0] tcg_wdata,
  output logic        tcg_grant,
  output logic [31:0] tcg_rdata,

  input  logic        gate_req,
  input  logic        gate_write,
  input  logic [$clog2(NUM_LAWS)+2:0] gate_addr,
  input  logic [63:0] gate_wdata,
  output logic        gate_grant,
  output logic [63:0] gate_rdata
);

  logic               pipeline_enable;
  logic               input_busy;
  logic               tcg_busy;
  logic               hilbert_busy;

  logic               sweep_start;
  logic               sweep_continue;
  logic               port_open;
  logic               sweep_running;
  logic               in_valid;
  logic               in_sos;
  logic [1:0]         in_tag;
  logic [15:0]        in_sample;
  logic [$clog2(NUM_LAWS)-1:0] law;

  logic               tap_sos;
  logic [1:0]         tap_tag;
  logic               early_sos;
  logic [$clog2(NUM_LAWS)-1:0] early_law;
  logic               early_bank;
  logic [7:0]         early_count;

  logic               tcg_valid;
  logic               tcg_sos;
  logic [1:0]         tcg_tag;
  logic signed [15:0] tcg;
  logic               tcg_next_valid;
  logic [1:0]         tcg_next_tag;

  logic               iq_sos;
  logic signed [15:0] inphase;
  logic signed [15:0] quadrature;

  logic               env_valid;
  logic               env_sos;
  logic [23:0]        env;
  logic               compare_valid;
  logic [23:0]        previous_env;
  logic [3:0]         gate_flags;
  logic               out_valid;
  logic signed [15:0] rf;

  // Run the pipeline while enabled or draining
  // The Hilbert delay line carries the valid bits of every later stage.
  assign pipeline_enable = lane_enable | input_busy | tcg_busy | hilbert_busy;

  // Flag a full-scale TCG output
  // Only +32767 and -32768 have bit 15 unlike bit 14 and bits 14:0 all equal.
  assign clip_pulse = tcg_valid & (tcg[15] ^ tcg[14]) & ((&tcg[14:0]) | ~(|tcg[14:0]));

  gpe_lane_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pipeline_enable (pipeline_enable),
    .bf_valid        (bf_valid),
    .bf_sos          (bf_sos),
    .bf_law          (bf_law),
    .bf_data         (bf_data),
    .bf_ready        (bf_ready),
    .lane_enable     (lane_enable),
    .swap_arm        (swap_arm),
    .swap_target     (swap_target),
    .sweep_start     (sweep_start),
    .sweep_continue  (sweep_continue),
    .port_open       (port_open),
    .sweep_running   (sweep_running),
    .in_valid        (in_valid),
    .in_sos          (in_sos),
    .in_tag          (in_tag),
    .in_sample       (in_sample),
    .law             (law),
    .tap_sos         (tap_sos),
    .tap_tag         (tap_tag),
    .early_sos       (early_sos),
    .early_law       (early_law),
    .early_bank      (early_bank),
    .early_count     (early_count),
    .sweep_count     (sweep_count),
    .active_bank     (active_bank),
    .swap_pending    (swap_pending),
    .orphan_pulse    (orphan_pulse),
    .busy            (input_busy)
  );

  gpe_tcg #(
    .NUM_LAWS (NUM_LAWS)
  ) u_tcg (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pipeline_enable (pipeline_enable),
    .tcg_spacing     (tcg_spacing),
    .sweep_start     (sweep_start),
    .sweep_continue  (sweep_continue),
    .port_valid      (bf_valid),
    .port_sos        (bf_sos),
    .port_open       (port_open),
    .sweep_running   (sweep_running),
    .port_law        (bf_law),
    .law             (law),
    .in_valid        (in_valid),
    .in_sos          (in_sos),
    .in_tag          (in_tag),
    .in_sample       (in_sample),
    .tcg_valid       (tcg_valid),
    .tcg_sos         (tcg_sos),
    .tcg_tag         (tcg_tag),
    .tcg             (tcg),
    .next_valid      (tcg_next_valid),
    .next_tag        (tcg_next_tag),
    .busy            (tcg_busy),
    .tcg_req         (tcg_req),
    .tcg_write       (tcg_write),
    .tcg_addr        (tcg_addr),
    .tcg_wdata       (tcg_wdata),
    .tcg_grant       (tcg_grant),
    .tcg_rdata       (tcg_rdata)
  );

  gpe_hilbert u_hilbert (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pipeline_enable (pipeline_enable),
    .y_valid         (tcg_valid),
    .y_sos           (tcg_sos),
    .y_tag           (tcg_tag),
    .y               (tcg),
    .y_next_valid    (tcg_next_valid),
    .y_next_tag      (tcg_next_tag),
    .early_sos       (tap_sos),
    .early_tag       (tap_tag),
    .iq_sos          (iq_sos),
    .inphase         (inphase),
    .quadrature      (quadrature),
    .env_valid       (env_valid),
    .compare_valid   (compare_valid),
    .out_valid       (out_valid),
    .rf              (rf),
    .busy            (hilbert_busy)
  );

  gpe_envelope u_envelope (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pipeline_enable (pipeline_enable),
    .iq_sos          (iq_sos),
    .inphase         (inphase),
    .quadrature      (quadrature),
    .env_sos         (env_sos),
    .env             (env)
  );

  gpe_gate_unit #(
    .LANE     (LANE),
    .NUM_LAWS (NUM_LAWS)
  ) u_gate_unit (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .early_sos     (early_sos),
    .early_law     (early_law),
    .early_bank    (early_bank),
    .early_count   (early_count),
    .env_valid     (env_valid),
    .env_sos       (env_sos),
    .env           (env),
    .compare_valid (compare_valid),
    .previous_env  (previous_env),
    .gate_flags    (gate_flags),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .short_pulse   (short_pulse),
    .lost_pulse    (lost_pulse),
    .gate_req      (gate_req),
    .gate_write    (gate_write),
    .gate_addr     (gate_addr),
    .gate_wdata    (gate_wdata),
    .gate_grant    (gate_grant),
    .gate_rdata    (gate_rdata)
  );

  gpe_lane_output u_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pipeline_enable (pipeline_enable),
    .env_sos         (env_sos),
    .compare_valid   (compare_valid),
    .previous_env    (previous_env),
    .gate_flags      (gate_flags),
    .out_valid       (out_valid),
    .rf              (rf),
    .cmp_valid       (cmp_valid),
    .cmp_sos         (cmp_sos),
    .cmp_env         (cmp_env),
    .cmp_rf          (cmp_rf),
    .cmp_gate        (cmp_gate)
  );

endmodule
