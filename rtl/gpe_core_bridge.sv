// Core side of the register ring

module gpe_core_bridge #(
  parameter int NUM_LANES = 3,
  parameter int NUM_LAWS = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      crossing_rst_n,
  input  logic                      scan_en,

  input  logic                      request_empty,
  input  logic [$clog2(NUM_LAWS)+72:0] request_data,
  output logic                      request_pop,

  input  logic                      response_full,
  output logic                      response_push,
  output logic [65:0]               response_data,

  output logic [NUM_LANES-1:0]      lane_enable,
  output logic [16*NUM_LANES-1:0]   tcg_spacing,
  output logic [NUM_LANES-1:0]      swap_arm,
  output logic [7:0]                swap_target,
  input  logic [8*NUM_LANES-1:0]    sweep_count,
  input  logic [NUM_LANES-1:0]      active_bank,
  input  logic [NUM_LANES-1:0]      swap_pending,
  input  logic [NUM_LANES-1:0]      orphan_pulse,
  input  logic [NUM_LANES-1:0]      short_pulse,
  input  logic [NUM_LANES-1:0]      lost_pulse,
  input  logic [NUM_LANES-1:0]      clip_pulse,

  output logic [NUM_LANES-1:0]      tcg_req,
  output logic                      tcg_write,
  output logic [$clog2(NUM_LAWS)+3:0] tcg_addr,
  output logic [31:0]               tcg_wdata,
  input  logic [NUM_LANES-1:0]      tcg_grant,
  input  logic [32*NUM_LANES-1:0]   tcg_rdata,

  output logic [NUM_LANES-1:0]      gate_req,
  output logic                      gate_write,
  output logic [$clog2(NUM_LAWS)+2:0] gate_addr,
  output logic [63:0]               gate_wdata,
  input  logic [NUM_LANES-1:0]      gate_grant,
  input  logic [64*NUM_LANES-1:0]   gate_rdata
);

  localparam logic [1:0] TARGET_REGISTER = 2'd0;
  localparam logic [1:0] TARGET_TCG = 2'd1;
  localparam logic [1:0] TARGET_GATE = 2'd2;

  localparam logic [4:0] ADDRESS_ID = 5'h00;
  localparam logic [4:0] ADDRESS_LANE_ENABLE = 5'h01;
  localparam logic [4:0] ADDRESS_BANK_SWAP = 5'h02;
  localparam logic [4:0] ADDRESS_STATUS = 5'h03;
  localparam logic [4:0] ADDRESS_LOST_COUNT = 5'h04;
  localparam logic [4:0] ADDRESS_TCG_SPACING = 5'h08;
  localparam logic [4:0] ADDRESS_SWEEP_COUNT = 5'h0C;

  localparam logic [15:0] BLOCK_ID = 16'h4750;
  localparam logic [15:0] SPACING_RESET = 16'd64;
  localparam int WORD_BITS = $clog2(NUM_LAWS) + 4;

  // Take one request at a time
  logic        executing;
  logic [1:0]  read_phase;
  logic        exec_read;
  logic [1:0]  exec_target;
  logic [1:0]  exec_lane;
  logic [WORD_BITS-1:0] exec_word;
  logic [63:0] exec_data;
  logic        exec_clk;
  logic        done;

  assign request_pop = ~request_empty & ~executing;

  gpe_clock_gate u_exec_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (request_pop),
    .scan_en   (scan_en),
    .gated_clk (exec_clk)
  );

  // The request fields have no reset and change only on clk edges, and only
  // the valid bit below is cleared by a reset, so a read never turns into a
  // write. While the core reset is held, the gate is open and the fields load
  // the head word of the request FIFO on every clk edge.
  always_ff @(posedge exec_clk) begin
    exec_read <= request_data[WORD_BITS+68];
    exec_target <= request_data[WORD_BITS+67:WORD_BITS+66];
    exec_lane <= request_data[WORD_BITS+65:WORD_BITS+64];
    exec_word <= request_data[WORD_BITS+63:64];
    exec_data <= request_data[63:0];
  end

  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      executing <= 1'b0;
    end else if (request_pop) begin
      executing <= 1'b1;
    end else if (done) begin
      executing <= 1'b0;
    end
  end

  // Request memory accesses
  logic [NUM_LANES-1:0] lane_select;
  logic                 memory_request;
  logic                 granted;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_select
    assign lane_select[lane] = (exec_lane == 2'(lane));
  end

  assign memory_request = executing & (exec_target != TARGET_REGISTER) & (read_phase == 2'd0) &
                          (~exec_read | ~response_full);
  assign tcg_req = {NUM_LANES{memory_request & (exec_target == TARGET_TCG)}} & lane_select;
  assign gate_req = {NUM_LANES{memory_request & (exec_target == TARGET_GATE)}} & lane_select;
  assign granted = |(tcg_req & tcg_grant) | |(gate_req & gate_grant);

  assign tcg_write = ~exec_read;
  assign tcg_addr = exec_word;
  assign tcg_wdata = exec_data[31:0];
  assign gate_write = ~exec_read;
  assign gate_addr = exec_word[WORD_BITS-2:0];
  assign gate_wdata = exec_data;

  // Read data is valid two cycles after the grant cycle, and is registered
  // once more before the push. The lanes' read registers lie up to 2 mm
  // from the response FIFO, and a single cycle from them missed setup.
  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      read_phase <= '0;
    end else if (granted && exec_read) begin
      read_phase <= 2'd1;
    end else if (read_phase != 2'd0) begin
      read_phase <= read_phase + 2'd1;
    end
  end

  // Finish requests
  logic register_access;
  logic register_write;
  logic register_read_done;
  logic memory_read_done;

  assign register_access = executing & (exec_target == TARGET_REGISTER);
  assign register_write = register_access & ~exec_read;
  assign register_read_done = register_access & exec_read & ~response_full;
  assign memory_read_done = (read_phase == 2'd3);
  assign done = register_write | register_read_done | (granted & ~exec_read) | memory_read_done;

  // Decode register writes
  logic [4:0]           register_address;
  logic [NUM_LANES-1:0] write_mask;
  logic                 write_lane_enable;
  logic                 write_bank_swap;
  logic                 write_status;
  logic                 write_lost_count;

  assign register_address = exec_word[4:0];
  assign write_mask = exec_data[NUM_LANES-1:0];
  assign write_lane_enable = register_write & (register_address == ADDRESS_LANE_ENABLE);
  assign write_bank_swap = register_write & (register_address == ADDRESS_BANK_SWAP);
  assign write_status = register_write & (register_address == ADDRESS_STATUS);
  assign write_lost_count = register_write & (register_address == ADDRESS_LOST_COUNT);

  // Enable lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '0;
    end else if (write_lane_enable) begin
      lane_enable <= write_mask;
    end
  end

  // Hold breakpoint spacings
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_spacing
    logic        spacing_load;
    logic        spacing_clk;
    logic [15:0] spacing;

    assign spacing_load = register_write & (register_address == ADDRESS_TCG_SPACING + 5'(lane));

    gpe_clock_gate u_spacing_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (spacing_load),
      .scan_en   (scan_en),
      .gated_clk (spacing_clk)
    );

    always_ff @(posedge spacing_clk or negedge rst_n) begin
      if (!rst_n) begin
        spacing <= SPACING_RESET;
      end else begin
        spacing <= exec_data[15:0];
      end
    end

    assign tcg_spacing[16*lane +: 16] = spacing;
  end

  // Find the swap target
  // Sweep counts wrap, so lane a is ahead of lane b when a - b lies in 1 to 127. The target follows the lane
  // that no other selected lane is ahead of. Lanes tied at the highest count give the same value to the OR.
  logic [NUM_LANES-1:0] highest;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      highest[lane] = write_mask[lane];
      for (int other = 0; other < NUM_LANES; other++) begin
        if (other != lane) begin
          logic [7:0] difference;
          difference = sweep_count[8*other +: 8] - sweep_count[8*lane +: 8];
          if (write_mask[other] && difference != 8'd0 && !difference[7]) begin
            highest[lane] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    swap_target = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      swap_target = swap_target | ({8{highest[lane]}} & (sweep_count[8*lane +: 8] + 8'd1));
    end
  end

  assign swap_arm = {NUM_LANES{write_bank_swap}} & write_mask;

  // Collect status bits
  logic [NUM_LANES-1:0] status_short;
  logic [NUM_LANES-1:0] status_orphan;
  logic [NUM_LANES-1:0] status_lost;
  logic                 status_clk;

  gpe_clock_gate u_status_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_status | (|short_pulse) | (|orphan_pulse) | (|lost_pulse)),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  // Set wins over clear, so that no event is lost in the cycle of the write
  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_short <= '0;
      status_orphan <= '0;
      status_lost <= '0;
    end else begin
      status_short <= (status_short & ~({NUM_LANES{write_status}} & exec_data[NUM_LANES-1:0])) | short_pulse;
      status_orphan <= (status_orphan & ~({NUM_LANES{write_status}} & exec_data[NUM_LANES+3:4])) | orphan_pulse;
      status_lost <= (status_lost & ~({NUM_LANES{write_status}} & exec_data[NUM_LANES+7:8])) | lost_pulse;
    end
  end

  // Hold the clipping flags
  // They sit on the free-running clock, since each next state holds itself
  // and a set wins over its clear.
  logic [NUM_LANES-1:0] status_clip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_clip <= '0;
    end else begin
      status_clip <= clip_pulse | (status_clip & ~({NUM_LANES{write_status}} & exec_data[NUM_LANES+11:12]));
    end
  end

  // Count lost records
  logic [15:0] lost_count;
  logic [16:0] lost_sum;
  logic [2:0]  lost_sweeps;
  logic        lost_clk;

  always_comb begin
    lost_sweeps = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lost_sweeps = lost_sweeps + {2'd0, lost_pulse[lane]};
    end
  end

  assign lost_sum = {1'b0, write_lost_count ? 16'd0 : lost_count} + {12'd0, lost_sweeps, 2'd0};

  gpe_clock_gate u_lost_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_lost_count | (|lost_pulse)),
    .scan_en   (scan_en),
    .gated_clk (lost_clk)
  );

  always_ff @(posedge lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count <= '0;
    end else if (lost_sum[16]) begin
      lost_count <= 16'hFFFF;
    end else begin
      lost_count <= lost_sum[15:0];
    end
  end

  // Select the register read
  logic [15:0] register_value;

  always_comb begin
    register_value = '0;
    case (register_address)
      ADDRESS_ID:          register_value = BLOCK_ID;
      ADDRESS_LANE_ENABLE: register_value[NUM_LANES-1:0] = lane_enable;
      ADDRESS_BANK_SWAP: begin
        register_value[NUM_LANES-1:0] = active_bank;
        register_value[NUM_LANES+3:4] = swap_pending;
      end
      ADDRESS_STATUS: begin
        register_value[NUM_LANES-1:0] = status_short;
        register_value[NUM_LANES+3:4] = status_orphan;
        register_value[NUM_LANES+7:8] = status_lost;
        register_value[NUM_LANES+11:12] = status_clip;
      end
      ADDRESS_LOST_COUNT:  register_value = lost_count;
      default: begin
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          if (register_address == ADDRESS_TCG_SPACING + 5'(lane)) begin
            register_value = tcg_spacing[16*lane +: 16];
          end
          if (register_address == ADDRESS_SWEEP_COUNT + 5'(lane)) begin
            register_value[7:0] = sweep_count[8*lane +: 8];
          end
        end
      end
    endcase
  end

  // Return read data
  logic [31:0] tcg_read_word;
  logic [63:0] gate_read_word;

  always_comb begin
    tcg_read_word = '0;
    gate_read_word = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      tcg_read_word = tcg_read_word | ({32{lane_select[lane]}} & tcg_rdata[32*lane +: 32]);
      gate_read_word = gate_read_word | ({64{lane_select[lane]}} & gate_rdata[64*lane +: 64]);
    end
  end

  // Hold the selected word for the push
  // The ring station pads the answer by its target, so the upper word can pass unmasked.
  logic        read_clk;
  logic [63:0] read_word_q;

  gpe_clock_gate u_read_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_phase == 2'd2),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word_q <= '0;
    end else begin
      read_word_q[63:32] <= gate_read_word[63:32];
      read_word_q[31:0] <= (exec_target == TARGET_TCG) ? tcg_read_word : gate_read_word[31:0];
    end
  end

  assign response_push = register_read_done | memory_read_done;
  assign response_data[65:64] = exec_target;
  assign response_data[63:32] = read_word_q[63:32];
  assign response_data[31:0] = (exec_target == TARGET_REGISTER) ? {16'd0, register_value} : read_word_q[31:0];

endmodule
