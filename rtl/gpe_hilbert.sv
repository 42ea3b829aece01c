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

  output logic               iq_sos,
  output logic signed [15:0] inphase,
  output logic signed [15:0] quadrature,

  output logic               env_valid,
  output logic               compare_valid,
  output logic               out_valid,
  output logic signed [15:0] rf,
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
    end else begin
      tap_q[1] <= y;
      for (int k = 2; k <= 14; k++) begin
        tap_q[k] <= tap_q[k-1];
      end
    end
  end

  // Shift the sideband lines only where they change
  // A line whose taps all equal its input shifts onto itself, so its clock
  // stops then. Within a run of sweeps the lines change only in the edges
  // after a start of sweep and after the last sample.
  logic valid_change;
  logic sos_change;
  logic tag_change;
  logic sideband_clk;

  assign valid_change = ({tap_valid_q[13:1], y_valid} != tap_valid_q);
  assign sos_change = ({tap_sos_q[6:1], y_sos} != tap_sos_q);

  always_comb begin
    tag_change = (y_tag != tap_tag_q[1]);
    for (int k = 2; k <= 13; k++) begin
      tag_change = tag_change | (tap_tag_q[k] != tap_tag_q[k-1]);
    end
  end

  gpe_clock_gate u_sideband_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pipeline_enable & (valid_change | sos_change | tag_change)),
    .scan_en   (scan_en),
    .gated_clk (sideband_clk)
  );

  always_ff @(posedge sideband_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 13; k++) begin
        tap_tag_q[k] <= '0;
      end
      tap_valid_q <= '0;
      tap_sos_q <= '0;
    end else begin
      tap_tag_q[1] <= y_tag;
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
  // The terms are stored halved and only over the bits that can differ. A
  // pair lies within +-65535, so the terms of offsets 3, 5 and 7 fit in 30,
  // 29 and 28 bits, and their even coefficients leave 1, 1 and 3 low bits
  // at 0. The low bit of the offset-1 term then never reaches the rounded
  // sum.
  logic signed [30:0] fir_offset1_q;
  logic signed [28:0] fir_offset3_q;
  logic signed [27:0] fir_offset5_q;
  logic signed [24:0] fir_offset7_q;
  logic               fir_sos_q;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_offset1_q <= '0;
      fir_offset3_q <= '0;
      fir_offset5_q <= '0;
      fir_offset7_q <= '0;
      fir_sos_q <= 1'b0;
    end else begin
      fir_offset1_q <= fir_term[0][31:1];
      fir_offset3_q <= fir_term[1][29:1];
      fir_offset5_q <= fir_term[2][28:1];
      fir_offset7_q <= fir_term[3][27:3];
      fir_sos_q <= tap_sos_q[CENTRE];
    end
  end

  // Round half-up and saturate
  logic signed [31:0] fir_half_sum;
  logic signed [16:0] fir_scaled;
  logic signed [15:0] fir_saturated;

  assign fir_half_sum = 32'(fir_offset1_q) + 32'(fir_offset3_q) + 32'(fir_offset5_q) + (32'(fir_offset7_q) <<< 2);
  assign fir_scaled = 17'(fir_half_sum >>> 14);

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
  logic               iq_sos_q;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrature_q <= '0;
      iq_sos_q <= 1'b0;
    end else begin
      quadrature_q <= fir_saturated;
      iq_sos_q <= fir_sos_q;
    end
  end

  assign iq_sos = iq_sos_q;
  assign quadrature = quadrature_q;

  // Later stages from the delay line
  // A sample moves one tap on every pipeline edge, so tap 7 + k holds the
  // sample that is k stages past the centre: I of FIR1 at tap 8, and the
  // samples of ENV, CMP and OUT at taps 11, 12 and 13. These taps stand in
  // for the I, RF and valid registers of those stages.
  assign inphase = tap_q[CENTRE + 1];
  assign env_valid = tap_valid_q[CENTRE + 4];
  assign compare_valid = tap_valid_q[CENTRE + 5];
  assign out_valid = tap_valid_q[CENTRE + 6];
  assign rf = tap_q[CENTRE + 6];
  assign busy = |tap_valid_q;

endmodule
