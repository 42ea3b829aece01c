// Clock gate wrapper

module gpe_clock_gate #(
  parameter bit OPEN_IN_RESET = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Open the gate while the group is in reset. A reset that is already low at power-up gives its flops no
  // falling edge, so only a clock edge can clear them in simulation. Groups without a reset keep the gate
  // shut in reset instead, so that an enable that the reset clears can't clock them.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (OPEN_IN_RESET ? enable | ~rst_n : enable & rst_n),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
