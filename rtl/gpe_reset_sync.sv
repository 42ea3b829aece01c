// Reset synchronizer

module gpe_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic sync_in,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_q;
  logic second_q;

  // Assert at once, release after two edges
  // sync_in is 1 or the other domain's reset, which passes through both
  // flops, so that it is asserted and released here only on this clock.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= sync_in;
      second_q <= first_q;
    end
  end

  // The tester drives the reset directly in test mode, both resets together
  // where the other domain's reset comes in
  assign sync_rst_n = test_mode ? async_rst_n & sync_in : second_q;

endmodule
