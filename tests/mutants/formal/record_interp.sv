// Record flag proof

// The survivor loads the flag from eligible at every edge. A register that
// does so here must equal the real flag whenever the record is offered.
module record_interp_check (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] record_state,
  input logic       rec_valid,
  input logic       record_interp,
  input logic       eligible
);

  logic every_edge_interp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      every_edge_interp <= 1'b0;
    end else begin
      every_edge_interp <= eligible;
    end
  end

  always_comb begin
    if (rec_valid) begin
      assert (every_edge_interp == record_interp);
    end
  end

  // Both flags follow eligible from the check to the end of the offer, which
  // makes the proof inductive
  always_comb begin
    if (record_state[1]) begin
      assert (record_interp == eligible);
      assert (every_edge_interp == eligible);
    end
  end

endmodule

bind gpe_gate_unit record_interp_check u_record_interp_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .record_state  (record_state),
  .rec_valid     (rec_valid),
  .record_interp (record_interp),
  .eligible      (eligible)
);

// The packer reads a lane's record only while that lane offers it
module packer_grant_check #(
  parameter int NUM_LANES = 3
) (
  input logic [NUM_LANES-1:0] grant,
  input logic [NUM_LANES-1:0] rec_valid
);

  always_comb begin
    assert ((grant & ~rec_valid) == '0);
  end

endmodule

bind gpe_packer packer_grant_check #(
  .NUM_LANES (NUM_LANES)
) u_packer_grant_check (
  .grant     (grant),
  .rec_valid (rec_valid)
);

// Gate unit of lane 1 and the packer, with every other input free, from a
// reset that lasts until the first clock edge
module record_interp_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         early_sos,
  input  logic [4:0]   early_law,
  input  logic         early_bank,
  input  logic [7:0]   early_count,
  input  logic         env_valid,
  input  logic         env_sos,
  input  logic [23:0]  env,
  input  logic         compare_valid,
  input  logic         gate_req,
  input  logic         gate_write,
  input  logic [7:0]   gate_addr,
  input  logic [63:0]  gate_wdata,
  input  logic [1:0]   other_valid,
  input  logic [127:0] other_data,
  input  logic         cmp_rec_ready
);

  logic        started = 1'b0;
  logic        reset_n;
  logic        lane_valid;
  logic [63:0] lane_data;
  logic [2:0]  ready;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_n = rst_n & started;

  gpe_gate_unit #(
    .LANE     (1),
    .NUM_LAWS (32)
  ) u_gate_unit (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (1'b0),
    .early_sos     (early_sos),
    .early_law     (early_law),
    .early_bank    (early_bank),
    .early_count   (early_count),
    .env_valid     (env_valid),
    .env_sos       (env_sos),
    .env           (env),
    .compare_valid (compare_valid),
    .previous_env  (),
    .gate_flags    (),
    .rec_valid     (lane_valid),
    .rec_data      (lane_data),
    .rec_ready     (ready[1]),
    .short_pulse   (),
    .lost_pulse    (),
    .gate_req      (gate_req),
    .gate_write    (gate_write),
    .gate_addr     (gate_addr),
    .gate_wdata    (gate_wdata),
    .gate_grant    (),
    .gate_rdata    ()
  );

  gpe_packer #(
    .NUM_LANES (3)
  ) u_packer (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (1'b0),
    .rec_valid     ({other_valid[1], lane_valid, other_valid[0]}),
    .rec_data      ({other_data[127:64], lane_data, other_data[63:0]}),
    .rec_ready     (ready),
    .cmp_rec_valid (),
    .cmp_rec_data  (),
    .cmp_rec_ready (cmp_rec_ready)
  );

endmodule
