// Maitland-GPE top level

module maitland_gpe #(
  parameter int         NUM_LANES = 3,
  parameter int NUM_LAWS = 32,
  parameter logic [7:0] RING_ID = 8'h21
) (
  input  logic                    clk_core,
  input  logic                    core_rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,

  input  logic [NUM_LANES-1:0]    bf_valid,
  input  logic [NUM_LANES-1:0]    bf_sos,
  input  logic [$clog2(NUM_LAWS)*NUM_LANES-1:0] bf_law,
  input  logic [16*NUM_LANES-1:0] bf_data,
  output logic [NUM_LANES-1:0]    bf_ready,

  output logic [NUM_LANES-1:0]    cmp_valid,
  output logic [NUM_LANES-1:0]    cmp_sos,
  output logic [24*NUM_LANES-1:0] cmp_env,
  output logic [16*NUM_LANES-1:0] cmp_rf,
  output logic [4*NUM_LANES-1:0]  cmp_gate,
  output logic                    cmp_rec_valid,
  output logic [63:0]             cmp_rec_data,
  input  logic                    cmp_rec_ready,

  input  logic                    ring_in_valid,
  input  logic [7:0]              ring_in_data,
  output logic                    ring_out_valid,
  output logic [7:0]              ring_out_data,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

  localparam int LAW_BITS = $clog2(NUM_LAWS);
  localparam int REQUEST_WIDTH = LAW_BITS + 73;

  // Tie off scan outputs, which the layout stitches
  assign scan_out = '0;

  // Synchronize resets
  logic core_reset_n;
  logic ring_reset_n;
  logic crossing_core_rst_n;
  logic crossing_ring_rst_n;

  gpe_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .async_rst_n (core_rst_n),
    .sync_in     (1'b1),
    .test_mode   (test_mode),
    .sync_rst_n  (core_reset_n)
  );

  gpe_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_in     (1'b1),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_reset_n)
  );

  // Either reset empties both FIFOs on both sides. Each reset clears the
  // crossing logic of its own domain at once, and that of the other domain
  // through two flip-flops on the other domain's clock, so that no register
  // or memory strobe there changes between its edges.
  gpe_reset_sync u_crossing_core_reset_sync (
    .clk         (clk_core),
    .async_rst_n (core_rst_n),
    .sync_in     (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (crossing_core_rst_n)
  );

  gpe_reset_sync u_crossing_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_in     (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (crossing_ring_rst_n)
  );

  // Ring station
  logic        request_push;
  logic [REQUEST_WIDTH-1:0] request_write_data;
  logic        request_full;
  logic        request_pop;
  logic        request_empty;
  logic [REQUEST_WIDTH-1:0] request_read_data;
  logic        response_push;
  logic [65:0] response_write_data;
  logic        response_full;
  logic        response_pop;
  logic        response_empty;
  logic [65:0] response_read_data;

  gpe_ring_station #(
    .NUM_LANES (NUM_LANES),
    .NUM_LAWS  (NUM_LAWS),
    .RING_ID   (RING_ID)
  ) u_ring_station (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .scan_en        (scan_en),
    .crossing_rst_n (crossing_ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request_push   (request_push),
    .request_data   (request_write_data),
    .request_full   (request_full),
    .response_pop   (response_pop),
    .response_empty (response_empty),
    .response_data  (response_read_data)
  );

  // Crossing FIFOs
  gpe_async_fifo #(
    .WIDTH (REQUEST_WIDTH)
  ) u_request_fifo (
    .scan_en     (scan_en),
    .write_clk   (ring_clk),
    .write_rst_n (crossing_ring_rst_n),
    .push        (request_push),
    .write_data  (request_write_data),
    .full        (request_full),
    .read_clk    (clk_core),
    .read_rst_n  (crossing_core_rst_n),
    .pop         (request_pop),
    .empty       (request_empty),
    .read_data   (request_read_data)
  );

  gpe_async_fifo #(
    .WIDTH (66)
  ) u_response_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_core),
    .write_rst_n (crossing_core_rst_n),
    .push        (response_push),
    .write_data  (response_write_data),
    .full        (response_full),
    .read_clk    (ring_clk),
    .read_rst_n  (crossing_ring_rst_n),
    .pop         (response_pop),
    .empty       (response_empty),
    .read_data   (response_read_data)
  );

  // Lane configuration and status
  logic [NUM_LANES-1:0]    lane_enable;
  logic [16*NUM_LANES-1:0] tcg_spacing;
  logic [NUM_LANES-1:0]    swap_arm;
  logic [7:0]              swap_target;
  logic [8*NUM_LANES-1:0]  sweep_count;
  logic [NUM_LANES-1:0]    active_bank;
  logic [NUM_LANES-1:0]    swap_pending;
  logic [NUM_LANES-1:0]    orphan_pulse;
  logic [NUM_LANES-1:0]    short_pulse;
  logic [NUM_LANES-1:0]    clip_pulse;
  logic [NUM_LANES-1:0]    lost_pulse;

  logic [NUM_LANES-1:0]    tcg_req;
  logic                    tcg_write;
  logic [LAW_BITS+3:0]     tcg_addr;
  logic [31:0]             tcg_wdata;
  logic [NUM_LANES-1:0]    tcg_grant;
  logic [32*NUM_LANES-1:0] tcg_rdata;
  logic [NUM_LANES-1:0]    gate_req;
  logic                    gate_write;
  logic [LAW_BITS+2:0]     gate_addr;
  logic [63:0]             gate_wdata;
  logic [NUM_LANES-1:0]    gate_grant;
  logic [64*NUM_LANES-1:0] gate_rdata;

  gpe_core_bridge #(
    .NUM_LANES (NUM_LANES),
    .NUM_LAWS  (NUM_LAWS)
  ) u_core_bridge (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .crossing_rst_n (crossing_core_rst_n),
    .scan_en        (scan_en),
    .request_empty  (request_empty),
    .request_data   (request_read_data),
    .request_pop    (request_pop),
    .response_full  (response_full),
    .response_push  (response_push),
    .response_data  (response_write_data),
    .lane_enable    (lane_enable),
    .tcg_spacing    (tcg_spacing),
    .swap_arm       (swap_arm),
    .swap_target    (swap_target),
    .sweep_count    (sweep_count),
    .active_bank    (active_bank),
    .swap_pending   (swap_pending),
    .orphan_pulse   (orphan_pulse),
    .short_pulse    (short_pulse),
    .clip_pulse     (clip_pulse),
    .lost_pulse     (lost_pulse),
    .tcg_req        (tcg_req),
    .tcg_write      (tcg_write),
    .tcg_addr       (tcg_addr),
    .tcg_wdata      (tcg_wdata),
    .tcg_grant      (tcg_grant),
    .tcg_rdata      (tcg_rdata),
    .gate_req       (gate_req),
    .gate_write     (gate_write),
    .gate_addr      (gate_addr),
    .gate_wdata     (gate_wdata),
    .gate_grant     (gate_grant),
    .gate_rdata     (gate_rdata)
  );

  // Lanes
  logic [NUM_LANES-1:0]    rec_valid;
  logic [64*NUM_LANES-1:0] rec_data;
  logic [NUM_LANES-1:0]    rec_ready;

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
    gpe_lane #(
      .LANE     (i),
      .NUM_LAWS (NUM_LAWS)
    ) u_lane (
      .clk          (clk_core),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .bf_valid     (bf_valid[i]),
      .bf_sos       (bf_sos[i]),
      .bf_law       (bf_law[LAW_BITS*i +: LAW_BITS]),
      .bf_data      (bf_data[16*i +: 16]),
      .bf_ready     (bf_ready[i]),
      .cmp_valid    (cmp_valid[i]),
      .cmp_sos      (cmp_sos[i]),
      .cmp_env      (cmp_env[24*i +: 24]),
      .cmp_rf       (cmp_rf[16*i +: 16]),
      .cmp_gate     (cmp_gate[4*i +: 4]),
      .rec_valid    (rec_valid[i]),
      .rec_data     (rec_data[64*i +: 64]),
      .rec_ready    (rec_ready[i]),
      .lane_enable  (lane_enable[i]),
      .tcg_spacing  (tcg_spacing[16*i +: 16]),
      .swap_arm     (swap_arm[i]),
      .swap_target  (swap_target),
      .sweep_count  (sweep_count[8*i +: 8]),
      .active_bank  (active_bank[i]),
      .swap_pending (swap_pending[i]),
      .orphan_pulse (orphan_pulse[i]),
      .short_pulse  (short_pulse[i]),
      .clip_pulse   (clip_pulse[i]),
      .lost_pulse   (lost_pulse[i]),
      .tcg_req      (tcg_req[i]),
      .tcg_write    (tcg_write),
      .tcg_addr     (tcg_addr),
      .tcg_wdata    (tcg_wdata),
      .tcg_grant    (tcg_grant[i]),
      .tcg_rdata    (tcg_rdata[32*i +: 32]),
      .gate_req     (gate_req[i]),
      .gate_write   (gate_write),
      .gate_addr    (gate_addr),
      .gate_wdata   (gate_wdata),
      .gate_grant   (gate_grant[i]),
      .gate_rdata   (gate_rdata[64*i +: 64])
    );
  end

  // Result packer
  gpe_packer #(
    .NUM_LANES (NUM_LANES)
  ) u_packer (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .cmp_rec_valid (cmp_rec_valid),
    .cmp_rec_data  (cmp_rec_data),
    .cmp_rec_ready (cmp_rec_ready)
  );

endmodule
