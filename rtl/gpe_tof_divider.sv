// Time-of-flight divider

module gpe_tof_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] peak_index,
  input  logic [23:0] env_before,
  input  logic [23:0] env_peak,
  input  logic [23:0] env_after,
  output logic        done,
  output logic [21:0] time_of_flight
);

  localparam logic [2:0] LAST_STEP = 3'd6;

  // Operands in two's complement
  logic [24:0] slope;
  logic [25:0] denominator_full;
  logic [23:0] slope_magnitude;

  assign slope = {1'b0, env_after} - {1'b0, env_before};
  assign denominator_full = {1'b0, env_peak, 1'b0} - {2'b0, env_before} - {2'b0, env_after};
  assign slope_magnitude = slope[24] ? 24'(-slope) : slope[23:0];

  // Division state
  logic        busy;
  logic [2:0]  step;
  logic        negative;
  logic [15:0] index;
  logic [24:0] denominator;
  logic [24:0] remainder;
  logic [5:0]  quotient;

  assign done = busy & (step == LAST_STEP);

  // Restoring step
  // The first step has weight 32 and takes the slope magnitude undoubled, which never exceeds the denominator.
  logic [25:0] doubled;
  logic        fits;
  logic [24:0] remainder_next;

  assign doubled = (step == 3'd0) ? {1'b0, remainder} : {remainder, 1'b0};
  assign fits = doubled >= {1'b0, denominator};
  assign remainder_next = fits ? doubled[24:0] - denominator : doubled[24:0];

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 3'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 3'd0;
    end else if (busy) begin
      busy <= ~done;
      step <= step + 3'd1;
    end
  end

  // Operand registers
  logic operand_clk;

  gpe_clock_gate u_operand_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      negative <= 1'b0;
      index <= '0;
      denominator <= '0;
    end else begin
      negative <= slope[24];
      index <= peak_index;
      denominator <= denominator_full[24:0];
    end
  end

  // Remainder and quotient
  logic step_clk;
  logic step_enable;

  assign step_enable = start | (busy & ~done);

  gpe_clock_gate u_step_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (step_enable),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      quotient <= '0;
    end else if (start) begin
      remainder <= {1'b0, slope_magnitude};
      quotient <= '0;
    end else begin
      remainder <= remainder_next;
      quotient <= {quotient[4:0], fits};
    end
  end

  // Round a negative offset with a remainder down, since the time of flight is a floor
  logic       inexact;
  logic [6:0] offset;

  assign inexact = |remainder;
  assign offset = negative ? 7'(-({1'b0, quotient} + 7'(inexact))) : {1'b0, quotient};

  logic result_clk;

  gpe_clock_gate u_result_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (done),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_of_flight <= '0;
    end else begin
      time_of_flight <= {index, 6'd0} + {{15{offset[6]}}, offset};
    end
  end

  // Check that every division starts on a positive denominator
  assert property (@(posedge clk) start |-> (~denominator_full[25] & (denominator_full != 26'd0)));

endmodule
