// Time-corrected gain

module gpe_tcg #(
  parameter int NUM_LAWS = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pipeline_enable,
  input  logic [15:0]        tcg_spacing,

  input  logic               sweep_start,
  input  logic               sweep_continue,
  input  logic               port_valid,
  input  logic               port_sos,
  input  logic               port_open,
  input  logic               sweep_running,
  input  logic [$clog2(NUM_LAWS)-1:0] port_law,
  input  logic [$clog2(NUM_LAWS)-1:0] law,

  input  logic               in_valid,
  input  logic               in_sos,
  input  logic [1:0]         in_tag,
  input  logic signed [15:0] in_sample,

  output logic               tcg_valid,
  output logic               tcg_sos,
  output logic [1:0]         tcg_tag,
  output logic signed [15:0] tcg,
  output logic               next_valid,
  output logic [1:0]         next_tag,
  output logic               busy,

  input  logic               tcg_req,
  input  logic               tcg_write,
  input  logic [$clog2(NUM_LAWS)+3:0] tcg_addr,
  input  logic [31:0]        tcg_wdata,
  output logic               tcg_grant,
  output logic [31:0]        tcg_rdata
);

  // A memory holds 512 breakpoints, so 64 laws take two, split by
  // breakpoint index: memory A holds breakpoints 0 to 7, memory B 8 to 15.
  localparam int SLOT_BITS = 9 - $clog2(NUM_LAWS);

  logic        pipeline_clk;
  logic [15:0] spacing;
  logic [15:0] remaining_q;
  logic [3:0]  breakpoint_q;
  logic        boundary_q;
  logic        last_breakpoint;

  logic        prefetch;
  logic        datapath_read;
  logic        memory_enable;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [31:0] memory_read_data;
  logic        prefetch_q;
  logic        ring_read_q;

  logic        next_in_b;
  logic        reserve_b;
  logic        ring_in_b;
  logic [8:0]  ring_address;
  logic [15:0] next_gain;
  logic [15:0] next_slope;

  gpe_clock_gate u_pipeline_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pipeline_enable),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // Track the segment of the IN sample
  assign spacing = (tcg_spacing < 16'd4) ? 16'd4 : tcg_spacing;
  assign last_breakpoint = (breakpoint_q == 4'd15);

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining_q <= '0;
      breakpoint_q <= '0;
      boundary_q <= 1'b0;
    end else if (sweep_start) begin
      remaining_q <= spacing - 16'd1;
      breakpoint_q <= '0;
      boundary_q <= 1'b0;
    end else if (sweep_continue && remaining_q == 16'd0) begin
      remaining_q <= spacing - 16'd1;
      breakpoint_q <= last_breakpoint ? breakpoint_q : breakpoint_q + 4'd1;
      boundary_q <= ~last_breakpoint;
    end else if (sweep_continue) begin
      remaining_q <= remaining_q - 16'd1;
      boundary_q <= 1'b0;
    end else begin
      boundary_q <= 1'b0;
    end
  end

  // Arbitrate the TCG memory
  // Breakpoint 0 is addressed straight from the port law, because the law is
  // not known any earlier. The port's valid and start-of-sweep bits arrive
  // late, so they select last between addresses formed without them.
  logic       start_ready;
  logic       prefetch_ready;
  logic       prefetch_ready_a;
  logic [8:0] start_address;
  logic [8:0] continue_address;

  assign start_ready = port_open;
  assign prefetch_ready = port_open & sweep_running & (in_sos | boundary_q) & ~last_breakpoint;
  assign prefetch_ready_a = prefetch_ready & ~next_in_b;
  assign start_address = start_ready ? {port_law, SLOT_BITS'(0)} : ring_address;
  assign continue_address = prefetch_ready_a ? {law, SLOT_BITS'(breakpoint_q + 4'd1)} : ring_address;

  // A ring access waits while the datapath reads its memory
  assign prefetch = port_valid & ~port_sos & prefetch_ready_a;
  assign datapath_read = port_valid & (port_sos ? start_ready : prefetch_ready_a);
  assign tcg_grant = tcg_req & ~(ring_in_b ? reserve_b : datapath_read);
  assign memory_enable = datapath_read | (tcg_req & ~ring_in_b);
  assign memory_write = tcg_grant & tcg_write & ~ring_in_b;

  always_comb begin
    if (!port_valid) begin
      memory_address = ring_address;
    end else if (port_sos) begin
      memory_address = start_address;
    end else begin
      memory_address = continue_address;
    end
  end

  gpe_sram_512x32 u_tcg_memory (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (tcg_wdata),
    .read_data  (memory_read_data)
  );

  // Mark reads to capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_q <= 1'b0;
      ring_read_q <= 1'b0;
    end else begin
      prefetch_q <= prefetch;
      ring_read_q <= tcg_grant & ~tcg_write & ~ring_in_b;
    end
  end

  // Capture the next breakpoint
  logic        next_clk;
  logic [15:0] capture_next_gain_q;
  logic [15:0] capture_next_slope_q;

  gpe_clock_gate u_next_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (prefetch_q),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_next_gain_q <= '0;
      capture_next_slope_q <= '0;
    end else begin
      capture_next_gain_q <= memory_read_data[31:16];
      capture_next_slope_q <= memory_read_data[15:0];
    end
  end

  // Capture ring read data
  logic        ring_read_clk;
  logic [31:0] capture_ring_q;

  gpe_clock_gate u_ring_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (ring_read_q),
    .scan_en   (scan_en),
    .gated_clk (ring_read_clk)
  );

  always_ff @(posedge ring_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_ring_q <= '0;
    end else begin
      capture_ring_q <= memory_read_data;
    end
  end

  // Split the breakpoints over two memories
  // Memory B serves only prefetches and the ring, so its address and enable
  // are formed without the port's late valid and start bits. A ring access to
  // memory B therefore waits through every prefetch cycle of breakpoints 8 to
  // 15, whether or not the port presents a sample in it.
  if (NUM_LAWS > 32) begin : g_split
    logic        ring_grant_b;
    logic        memory_b_enable;
    logic        memory_b_write;
    logic [8:0]  memory_b_address;
    logic [31:0] memory_b_read_data;
    logic        prefetch_b_q;
    logic        ring_read_b_q;
    logic        ring_from_b_q;

    assign next_in_b = (breakpoint_q >= 4'd7);
    assign reserve_b = prefetch_ready & next_in_b;
    assign ring_in_b = tcg_addr[3];
    assign ring_address = {tcg_addr[9:4], tcg_addr[2:0]};

    assign ring_grant_b = tcg_req & ring_in_b & ~reserve_b;
    assign memory_b_enable = reserve_b | (tcg_req & ring_in_b);
    assign memory_b_write = ring_grant_b & tcg_write;
    assign memory_b_address = reserve_b ? {law, 3'(breakpoint_q + 4'd1)} : ring_address;

    gpe_sram_512x32 u_tcg_memory_b (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (memory_b_enable),
      .write      (memory_b_write),
      .address    (memory_b_address),
      .write_data (tcg_wdata),
      .read_data  (memory_b_read_data)
    );

    // Mark reads of memory B to capture
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prefetch_b_q <= 1'b0;
        ring_read_b_q <= 1'b0;
      end else begin
        prefetch_b_q <= port_valid & ~port_sos & reserve_b;
        ring_read_b_q <= ring_grant_b & ~tcg_write;
      end
    end

    // Capture breakpoints 8 to 15
    logic        next_b_clk;
    logic [15:0] capture_b_gain_q;
    logic [15:0] capture_b_slope_q;

    gpe_clock_gate u_next_b_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (prefetch_b_q),
      .scan_en   (scan_en),
      .gated_clk (next_b_clk)
    );

    always_ff @(posedge next_b_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_b_gain_q <= '0;
        capture_b_slope_q <= '0;
      end else begin
        capture_b_gain_q <= memory_b_read_data[31:16];
        capture_b_slope_q <= memory_b_read_data[15:0];
      end
    end

    // Choose the rank of the next breakpoint
    // The breakpoint index has already stepped in the boundary cycle, so it
    // selects from a register and adds no memory output to the load path.
    assign next_gain = breakpoint_q[3] ? capture_b_gain_q : capture_next_gain_q;
    assign next_slope = breakpoint_q[3] ? capture_b_slope_q : capture_next_slope_q;

    // Capture ring read data of memory B
    logic        ring_read_b_clk;
    logic [31:0] capture_ring_b_q;

    gpe_clock_gate u_ring_b_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (ring_read_b_q),
      .scan_en   (scan_en),
      .gated_clk (ring_read_b_clk)
    );

    always_ff @(posedge ring_read_b_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_ring_b_q <= '0;
      end else begin
        capture_ring_b_q <= memory_b_read_data;
      end
    end

    // Return the word of the last ring read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ring_from_b_q <= 1'b0;
      end else if (ring_read_q | ring_read_b_q) begin
        ring_from_b_q <= ring_read_b_q;
      end
    end

    assign tcg_rdata = ring_from_b_q ? capture_ring_b_q : capture_ring_q;
  end else begin : g_whole
    assign next_in_b = 1'b0;
    assign reserve_b = 1'b0;
    assign ring_in_b = 1'b0;
    assign ring_address = tcg_addr;
    assign next_gain = capture_next_gain_q;
    assign next_slope = capture_next_slope_q;
    assign tcg_rdata = capture_ring_q;
  end

  // Load the segment slope
  logic        slope_clk;
  logic [15:0] capture_slope_q;

  gpe_clock_gate u_slope_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (in_sos | boundary_q),
    .scan_en   (scan_en),
    .gated_clk (slope_clk)
  );

  always_ff @(posedge slope_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_slope_q <= '0;
    end else if (in_sos) begin
      capture_slope_q <= memory_read_data[15:0];
    end else begin
      capture_slope_q <= next_slope;
    end
  end

  // Step and clamp the gain
  logic        accumulator_clk;
  logic [23:0] accumulator_q;
  logic [25:0] step_sum;
  logic [23:0] step_clamped;
  logic [23:0] accumulator_next;

  assign step_sum = {2'b00, accumulator_q} + {{10{capture_slope_q[15]}}, capture_slope_q};

  always_comb begin
    if (step_sum[25]) begin
      step_clamped = 24'd0;
    end else if (step_sum[24]) begin
      step_clamped = 24'hFFFFFF;
    end else begin
      step_clamped = step_sum[23:0];
    end
  end

  assign accumulator_next = boundary_q ? {next_gain, 8'd0} : step_clamped;

  gpe_clock_gate u_accumulator_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  // Only a 2:1 mux may follow the memory output here, because its read data
  // arrives late in the cycle.
  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_q <= '0;
    end else if (in_sos) begin
      accumulator_q <= {memory_read_data[31:16], 8'd0};
    end else begin
      accumulator_q <= accumulator_next;
    end
  end

  // ACC stage
  logic               acc_valid_q;
  logic               acc_sos_q;
  logic [1:0]         acc_tag_q;
  logic signed [15:0] sample_delay_q;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid_q <= 1'b0;
      acc_sos_q <= 1'b0;
      acc_tag_q <= '0;
      sample_delay_q <= '0;
    end else begin
      acc_valid_q <= in_valid;
      acc_sos_q <= in_sos;
      acc_tag_q <= in_tag;
      sample_delay_q <= in_sample;
    end
  end

  // MUL stage
  // The rounding constant joins the low partial product here, where it costs
  // one more row of the multiplier rather than an adder in the TCG stage. Its
  // low byte is then never needed, so it is not stored.
  logic               mul_valid_q;
  logic               mul_sos_q;
  logic [1:0]         mul_tag_q;
  logic signed [8:0]  gain_low;
  logic signed [8:0]  gain_high;
  logic signed [15:0] product_low;
  logic signed [23:0] product_high;
  logic signed [15:0] product_low_q;
  logic signed [23:0] product_high_q;

  assign gain_low = {1'b0, accumulator_q[15:8]};
  assign gain_high = {1'b0, accumulator_q[23:16]};
  assign product_low = 16'((sample_delay_q * gain_low + 24'sd128) >>> 8);
  assign product_high = sample_delay_q * gain_high;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid_q <= 1'b0;
      mul_sos_q <= 1'b0;
      mul_tag_q <= '0;
      product_low_q <= '0;
      product_high_q <= '0;
    end else begin
      mul_valid_q <= acc_valid_q;
      mul_sos_q <= acc_sos_q;
      mul_tag_q <= acc_tag_q;
      product_low_q <= product_low;
      product_high_q <= product_high;
    end
  end

  // Round half-up and saturate
  logic signed [24:0] gained;
  logic signed [15:0] gained_saturated;

  assign gained = 25'(product_high_q) + 25'(product_low_q);

  always_comb begin
    if (gained > 25'sd32767) begin
      gained_saturated = 16'sh7FFF;
    end else if (gained < -25'sd32768) begin
      gained_saturated = 16'sh8000;
    end else begin
      gained_saturated = gained[15:0];
    end
  end

  // TCG stage
  logic               tcg_valid_q;
  logic               tcg_sos_q;
  logic [1:0]         tcg_tag_q;
  logic signed [15:0] tcg_q;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      tcg_valid_q <= 1'b0;
      tcg_sos_q <= 1'b0;
      tcg_tag_q <= '0;
      tcg_q <= '0;
    end else begin
      tcg_valid_q <= mul_valid_q;
      tcg_sos_q <= mul_sos_q;
      tcg_tag_q <= mul_tag_q;
      tcg_q <= gained_saturated;
    end
  end

  assign tcg_valid = tcg_valid_q;
  assign tcg_sos = tcg_sos_q;
  assign tcg_tag = tcg_tag_q;
  assign tcg = tcg_q;
  assign next_valid = mul_valid_q;
  assign next_tag = mul_tag_q;
  assign busy = acc_valid_q | mul_valid_q | tcg_valid_q;

endmodule
