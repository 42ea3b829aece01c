// Envelope

module gpe_envelope (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pipeline_enable,

  input  logic               iq_sos,
  input  logic signed [15:0] inphase,
  input  logic signed [15:0] quadrature,

  output logic               env_sos,
  output logic [23:0]        env
);

  logic pipeline_clk;

  gpe_clock_gate u_pipeline_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pipeline_enable),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // Square I one edge ahead
  // I is delay-line tap 8, known since edge 11, so its square is formed over
  // the FIR2 and SQ stages and the SQ stage squares Q beside it. The low
  // byte is unsigned and the high byte signed, so the two partial products
  // add up to the full square. A value and its high byte share their sign,
  // so the high product lies within 0 to 2^22 and is stored without a sign.
  logic signed [23:0] square_i_low;
  logic [22:0]        square_i_high;
  logic signed [23:0] square_i_low_q;
  logic [22:0]        square_i_high_q;

  assign square_i_low = inphase * $signed({1'b0, inphase[7:0]});
  assign square_i_high = inphase * $signed(inphase[15:8]);

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i_low_q <= '0;
      square_i_high_q <= '0;
    end else begin
      square_i_low_q <= square_i_low;
      square_i_high_q <= square_i_high;
    end
  end

  // Split the Q square by bytes
  logic signed [23:0] square_q_low;
  logic [22:0]        square_q_high;

  assign square_q_low = quadrature * $signed({1'b0, quadrature[7:0]});
  assign square_q_high = quadrature * $signed(quadrature[15:8]);

  // SQ stage
  // A square is at most 2^30, so bit 31 is never stored.
  logic [30:0]        square_i_q;
  logic signed [23:0] square_q_low_q;
  logic [22:0]        square_q_high_q;
  logic               square_sos_q;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i_q <= '0;
      square_q_low_q <= '0;
      square_q_high_q <= '0;
      square_sos_q <= 1'b0;
    end else begin
      square_i_q <= 31'((34'(square_i_high_q) <<< 8) + 34'(square_i_low_q));
      square_q_low_q <= square_q_low;
      square_q_high_q <= square_q_high;
      square_sos_q <= iq_sos;
    end
  end

  // Sum the squares
  logic [23:0] envelope;

  assign envelope = 24'(((34'(square_i_q)) + (34'(square_q_high_q) <<< 8) + 34'(square_q_low_q)) >>> 8);

  // ENV stage
  logic [23:0] envelope_q;
  logic        envelope_sos_q;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      envelope_q <= '0;
      envelope_sos_q <= 1'b0;
    end else begin
      envelope_q <= envelope;
      envelope_sos_q <= square_sos_q;
    end
  end

  assign env_sos = envelope_sos_q;
  assign env = envelope_q;

endmodule
