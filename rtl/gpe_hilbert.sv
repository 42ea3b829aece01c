// Hilbert filter

module gpe_hilbert (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pipeline_enable,

  input  logic               y_valid,
  input  logic               y_sos,
  input  logic [1:0]         y_tag,
  input  logic signed [15:0] y,
  input  logic               y_next_valid,
  input  logic [1:0]         y_next_tag,

  output logic               early_sos,
  output logic [1:0]         early_tag,

  output logic signed [15:0] centre,
  output logic               iq_valid,
  output logic               iq_sos,
  output logic signed [15:0] inphase,
  output logic signed [15:0] quadrature,
  output logic               busy
);

  localparam int CENTRE = 7;
  localparam logic signed [15:0] COEFF [4] = '{16'sd20491, 16'sd5902, 16'sd2590, 16'sd1240};

  logic pipeline_clk;

  gpe_clock_gate u_pipeline_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pipeline_enable),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // Delay line
  // Tap 0 is the TCG stage register, so the line here starts at tap 1. Tap 14
  // needs no tag because its keep flag comes from tap 13, and its valid only
  // keeps the pipeline running until the tap holds a zero.
  logic signed [15:0] tap_q [1:14];
  logic [14:1]        tap_valid_q;
  logic [1:0]         tap_tag_q [1:13];
  logic [7:1]         tap_sos_q;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 14; k++) begin
        tap_q[k] <= '0;
      end
      for (int k = 1; k <= 13; k++) begin
        tap_tag_q[k] <= '0;
      end
      tap_valid_q <= '0;
      tap_sos_q <= '0;
    end else begin
      tap_q[1] <= y;
      tap_tag_q[1] <= y_tag;
      for (int k = 2; k <= 14; k++) begin
        tap_q[k] <= tap_q[k-1];
      end
      for (int k = 2; k <= 13; k++) begin
        tap_tag_q[k] <= tap_tag_q[k-1];
      end
      tap_valid_q <= {tap_valid_q[13:1], y_valid};
      tap_sos_q <= {tap_sos_q[6:1], y_sos};
    end
  end

  assign early_sos = tap_sos_q[6];
  assign early_tag = tap_tag_q[6];

  // Pre-subtract the pairs one edge early
  // A tap counts only if it and the centre are valid samples of one sweep.
  // Higher taps hold older samples, so y(n-k) is tap 7+k and y(n+k) is tap
  // 7-k. The pairs for offsets 1, 3 and 5 are formed from the taps that shift
  // into place at the next edge, which keeps the subtraction and the tag
  // compare out of the FIR1 path. Offset 7 needs the sample that is still in
  // the TCG stage, so only its keep flags are formed early.
  logic [13:0]        line_valid;
  logic [1:0]         line_tag [0:13];
  logic signed [15:0] line [0:13];
  logic [3:0]         older_keep;
  logic [3:0]         newer_keep;
  logic signed [16:0] pair [3];

  always_comb begin
    line_valid[0] = y_valid;
    line_tag[0] = y_tag;
    line[0] = y;
    for (int k = 1; k <= 13; k++) begin
      line_valid[k] = tap_valid_q[k];
      line_tag[k] = tap_tag_q[k];
      line[k] = tap_q[k];
    end
    for (int i = 0; i < 4; i++) begin
      older_keep[i] = line_valid[CENTRE + 2*i] & line_valid[CENTRE - 1]
                    & (line_tag[CENTRE + 2*i] == line_tag[CENTRE - 1]);
    end
    for (int i = 0; i < 3; i++) begin
      newer_keep[i] = line_valid[CENTRE - 2*i - 2] & line_valid[CENTRE - 1]
                    & (line_tag[CENTRE - 2*i - 2] == line_tag[CENTRE - 1]);
    end
    newer_keep[3] = y_next_valid & line_valid[CENTRE - 1] & (y_next_tag == line_tag[CENTRE - 1]);
    for (int i = 0; i < 3; i++) begin
      pair[i] = (older_keep[i] ? 17'(line[CENTRE + 2*i]) : 17'sd0)
              - (newer_keep[i] ? 17'(line[CENTRE - 2*i - 2]) : 17'sd0);
    end
  end

  logic signed [16:0] pair_q [3];
  logic               outer_older_keep_q;
  logic               outer_newer_keep_q;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        pair_q[i] <= '0;
      end
      outer_older_keep_q <= 1'b0;
      outer_newer_keep_q <= 1'b0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        pair_q[i] <= pair[i];
      end
      outer_older_keep_q <= older_keep[3];
      outer_newer_keep_q <= newer_keep[3];
    end
  end

  // Weight the pairs
  logic signed [16:0] outer_pair;
  logic signed [31:0] fir_term [4];

  assign outer_pair = (outer_older_keep_q ? 17'(tap_q[CENTRE + 7]) : 17'sd0)
                    - (outer_newer_keep_q ? 17'(y) : 17'sd0);

  // The rounding constant of FIR2 rides on the offset-5 term, which has the
  // fewest nonzero digits.
  always_comb begin
    fir_term[0] = 32'(pair_q[0]) * 32'(COEFF[0]);
    fir_term[1] = 32'(pair_q[1]) * 32'(COEFF[1]);
    fir_term[2] = 32'(pair_q[2]) * 32'(COEFF[2]) + 32'sd16384;
    fir_term[3] = 32'(outer_pair) * 32'(COEFF[3]);
  end

  // FIR1 stage
  logic signed [31:0] fir_term_q [4];
  logic signed [15:0] centre_q;
  logic               fir_valid_q;
  logic               fir_sos_q;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        fir_term_q[i] <= '0;
      end
      centre_q <= '0;
      fir_valid_q <= 1'b0;
      fir_sos_q <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        fir_term_q[i] <= fir_term[i];
      end
      centre_q <= tap_q[CENTRE];
      fir_valid_q <= tap_valid_q[CENTRE];
      fir_sos_q <= tap_sos_q[CENTRE];
    end
  end

  // Round half-up and saturate
  logic signed [16:0] fir_scaled;
  logic signed [15:0] fir_saturated;

  assign fir_scaled = 17'((fir_term_q[0] + fir_term_q[1] + fir_term_q[2] + fir_term_q[3]) >>> 15);

  always_comb begin
    if (fir_scaled > 17'sd32767) begin
      fir_saturated = 16'sh7FFF;
    end else if (fir_scaled < -17'sd32768) begin
      fir_saturated = 16'sh8000;
    end else begin
      fir_saturated = fir_scaled[15:0];
    end
  end

  // FIR2 stage
  logic signed [15:0] quadrature_q;
  logic signed [15:0] inphase_q;
  logic               iq_valid_q;
  logic               iq_sos_q;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrature_q <= '0;
      inphase_q <= '0;
      iq_valid_q <= 1'b0;
      iq_sos_q <= 1'b0;
    end else begin
      quadrature_q <= fir_saturated;
      inphase_q <= centre_q;
      iq_valid_q <= fir_valid_q;
      iq_sos_q <= fir_sos_q;
    end
  end

  assign centre = tap_q[CENTRE];
  assign iq_valid = iq_valid_q;
  assign iq_sos = iq_sos_q;
  assign inphase = inphase_q;
  assign quadrature = quadrature_q;
  assign busy = (|tap_valid_q) | fir_valid_q | iq_valid_q;

endmodule
