// Synchronizer chain

module gpe_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage_q [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < STAGES; index++) begin
        stage_q[index] <= '0;
      end
    end else begin
      stage_q[0] <= async_in;
      for (int index = 1; index < STAGES; index++) begin
        stage_q[index] <= stage_q[index-1];
      end
    end
  end

  assign sync_out = stage_q[STAGES-1];

endmodule
