// Lane output stage

module gpe_lane_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pipeline_enable,

  input  logic        env_sos,
  input  logic        compare_valid,
  input  logic [23:0] previous_env,
  input  logic [3:0]  gate_flags,
  input  logic        out_valid,
  input  logic [15:0] rf,

  output logic        cmp_valid,
  output logic        cmp_sos,
  output logic [23:0] cmp_env,
  output logic [15:0] cmp_rf,
  output logic [3:0]  cmp_gate
);

  logic pipeline_clk;

  gpe_clock_gate u_pipeline_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pipeline_enable),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // CMP stage
  logic compare_sos_q;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_sos_q <= 1'b0;
    end else begin
      compare_sos_q <= env_sos;
    end
  end

  // OUT stage
  // The gate unit's previous envelope holds the envelope of the CMP sample
  // whenever that sample is valid, and the envelope of an invalid sample is
  // 0, so the envelope is taken from there and masked with valid. Gate flags
  // are already low for an invalid sample.
  logic        out_sos_q;
  logic [23:0] out_env_q;
  logic [3:0]  out_gate_q;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sos_q <= 1'b0;
      out_env_q <= '0;
      out_gate_q <= '0;
    end else begin
      out_sos_q <= compare_sos_q;
      out_env_q <= compare_valid ? previous_env : 24'd0;
      out_gate_q <= gate_flags;
    end
  end

  // Valid and RF leave from the delay line's tap 13
  assign cmp_valid = out_valid;
  assign cmp_sos = out_sos_q;
  assign cmp_env = out_env_q;
  assign cmp_rf = rf;
  assign cmp_gate = out_gate_q;

endmodule
