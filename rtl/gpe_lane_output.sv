// Lane output stage

module gpe_lane_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pipeline_enable,

  input  logic        env_valid,
  input  logic        env_sos,
  input  logic [23:0] env,
  input  logic [15:0] rf,
  input  logic [3:0]  gate_flags,

  output logic        cmp_valid,
  output logic        cmp_sos,
  output logic [23:0] cmp_env,
  output logic [15:0] cmp_rf,
  output logic [3:0]  cmp_gate,
  output logic        busy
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
  logic        compare_valid_q;
  logic        compare_sos_q;
  logic [23:0] compare_env_q;
  logic [15:0] compare_rf_q;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
      compare_sos_q <= 1'b0;
      compare_env_q <= '0;
      compare_rf_q <= '0;
    end else begin
      compare_valid_q <= env_valid;
      compare_sos_q <= env_sos;
      compare_env_q <= env;
      compare_rf_q <= rf;
    end
  end

  // OUT stage
  // Envelope and RF of a sample outside a sweep are already 0, so only the
  // gate flags are masked with valid.
  logic        out_valid_q;
  logic        out_sos_q;
  logic [23:0] out_env_q;
  logic [15:0] out_rf_q;
  logic [3:0]  out_gate_q;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_sos_q <= 1'b0;
      out_env_q <= '0;
      out_rf_q <= '0;
      out_gate_q <= '0;
    end else begin
      out_valid_q <= compare_valid_q;
      out_sos_q <= compare_sos_q;
      out_env_q <= compare_env_q;
      out_rf_q <= compare_rf_q;
      out_gate_q <= compare_valid_q ? gate_flags : 4'd0;
    end
  end

  assign cmp_valid = out_valid_q;
  assign cmp_sos = out_sos_q;
  assign cmp_env = out_env_q;
  assign cmp_rf = out_rf_q;
  assign cmp_gate = out_gate_q;
  assign busy = compare_valid_q | out_valid_q;

endmodule
