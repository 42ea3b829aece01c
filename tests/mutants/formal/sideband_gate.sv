// Sideband gate proof

// Whenever reset is off and a sideband line would change at the next edge,
// the pipeline runs. Where the gate is shut, every line then equals its own
// shift, so a gate held open in every cycle loads the same values.
module sideband_gate_check (
  input logic rst_n,
  input logic pipeline_enable,
  input logic valid_change,
  input logic sos_change,
  input logic tag_change
);

  always_comb begin
    if (rst_n) begin
      assert (pipeline_enable || !(valid_change || sos_change || tag_change));
    end
  end

endmodule

bind gpe_hilbert sideband_gate_check u_sideband_gate_check (
  .rst_n           (rst_n),
  .pipeline_enable (pipeline_enable),
  .valid_change    (valid_change),
  .sos_change      (sos_change),
  .tag_change      (tag_change)
);

// Lane 1 with every input free, from a reset that lasts until the first clock edge
module sideband_gate_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bf_valid,
  input  logic        bf_sos,
  input  logic [4:0]  bf_law,
  input  logic [15:0] bf_data,
  input  logic        rec_ready,
  input  logic        lane_enable,
  input  logic [15:0] tcg_spacing,
  input  logic        swap_arm,
  input  logic [7:0]  swap_target,
  input  logic        tcg_req,
  input  logic        tcg_write,
  input  logic [8:0]  tcg_addr,
  input  logic [31:0] tcg_wdata,
  input  logic        gate_req,
  input  logic        gate_write,
  input  logic [7:0]  gate_addr,
  input  logic [63:0] gate_wdata
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  gpe_lane #(
    .LANE     (1),
    .NUM_LAWS (32)
  ) u_lane (
    .clk          (clk),
    .rst_n        (rst_n & started),
    .scan_en      (1'b0),
    .bf_valid     (bf_valid),
    .bf_sos       (bf_sos),
    .bf_law       (bf_law),
    .bf_data      (bf_data),
    .bf_ready     (),
    .cmp_valid    (),
    .cmp_sos      (),
    .cmp_env      (),
    .cmp_rf       (),
    .cmp_gate     (),
    .rec_valid    (),
    .rec_data     (),
    .rec_ready    (rec_ready),
    .lane_enable  (lane_enable),
    .tcg_spacing  (tcg_spacing),
    .swap_arm     (swap_arm),
    .swap_target  (swap_target),
    .sweep_count  (),
    .active_bank  (),
    .swap_pending (),
    .orphan_pulse (),
    .short_pulse  (),
    .clip_pulse   (),
    .lost_pulse   (),
    .tcg_req      (tcg_req),
    .tcg_write    (tcg_write),
    .tcg_addr     (tcg_addr),
    .tcg_wdata    (tcg_wdata),
    .tcg_grant    (),
    .tcg_rdata    (),
    .gate_req     (gate_req),
    .gate_write   (gate_write),
    .gate_addr    (gate_addr),
    .gate_wdata   (gate_wdata),
    .gate_grant   (),
    .gate_rdata   ()
  );

endmodule
