// Envelope

module gpe_envelope (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pipeline_enable,

  input  logic signed [15:0] centre,
  input  logic               iq_valid,
  input  logic               iq_sos,
  input  logic signed [15:0] inphase,
  input  logic signed [15:0] quadrature,

  output logic               env_valid,
  output logic               env_sos,
  output logic [23:0]        env,
  output logic signed [15:0] rf,
  output logic               busy
);

  logic pipeline_clk;

  gpe_clock_gate u_pipeline_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pipeline_enable),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // Square I two edges ahead
  // I is the centre tap, known since edge 10, so its square is formed over
  // the FIR1 and FIR2 stages and the SQ stage only squares Q. The low byte is
  // unsigned and the high byte signed, so the two partial products add up to
  // the full square.
  logic signed [23:0] square_i_low;
  logic signed [23:0] square_i_high;
  logic signed [23:0] square_i_low_q;
  logic signed [23:0] square_i_high_q;
  logic [31:0]        square_i_q;

  assign square_i_low = centre * $signed({1'b0, centre[7:0]});
  assign square_i_high = centre * $signed(centre[15:8]);

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i_low_q <= '0;
      square_i_high_q <= '0;
      square_i_q <= '0;
    end else begin
      square_i_low_q <= square_i_low;
      square_i_high_q <= square_i_high;
      square_i_q <= 32'((34'(square_i_high_q) <<< 8) + 34'(square_i_low_q));
    end
  end

  // Split the Q square by bytes
  logic signed [23:0] square_q_low;
  logic signed [23:0] square_q_high;

  assign square_q_low = quadrature * $signed({1'b0, quadrature[7:0]});
  assign square_q_high = quadrature * $signed(quadrature[15:8]);

  // SQ stage
  logic [31:0]        square_i_delay_q;
  logic signed [23:0] square_q_low_q;
  logic signed [23:0] square_q_high_q;
  logic signed [15:0] rf_square_q;
  logic               square_valid_q;
  logic               square_sos_q;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i_delay_q <= '0;
      square_q_low_q <= '0;
      square_q_high_q <= '0;
      rf_square_q <= '0;
      square_valid_q <= 1'b0;
      square_sos_q <= 1'b0;
    end else begin
      square_i_delay_q <= square_i_q;
      square_q_low_q <= square_q_low;
      square_q_high_q <= square_q_high;
      rf_square_q <= inphase;
      square_valid_q <= iq_valid;
      square_sos_q <= iq_sos;
    end
  end

  // Sum the squares
  logic [23:0] envelope;

  assign envelope = 24'(((34'(square_i_delay_q)) + (34'(square_q_high_q) <<< 8) + 34'(square_q_low_q)) >>> 8);

  // ENV stage
  logic [23:0]        envelope_q;
  logic signed [15:0] rf_envelope_q;
  logic               envelope_valid_q;
  logic               envelope_sos_q;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      envelope_q <= '0;
      rf_envelope_q <= '0;
      envelope_valid_q <= 1'b0;
      envelope_sos_q <= 1'b0;
    end else begin
      envelope_q <= envelope;
      rf_envelope_q <= rf_square_q;
      envelope_valid_q <= square_valid_q;
      envelope_sos_q <= square_sos_q;
    end
  end

  assign env_valid = envelope_valid_q;
  assign env_sos = envelope_sos_q;
  assign env = envelope_q;
  assign rf = rf_envelope_q;
  assign busy = square_valid_q | envelope_valid_q;

endmodule
