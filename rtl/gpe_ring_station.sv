// Register ring station

module gpe_ring_station #(
  parameter int         NUM_LANES = 3,
  parameter int NUM_LAWS = 32,
  parameter logic [7:0] RING_ID = 8'h21
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        crossing_rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        request_push,
  output logic [$clog2(NUM_LAWS)+72:0] request_data,
  input  logic        request_full,

  output logic        response_pop,
  input  logic        response_empty,
  input  logic [65:0] response_data
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_FETCH = 4'd3;

  localparam logic [1:0] TARGET_REGISTER = 2'd0;
  localparam logic [1:0] TARGET_TCG = 2'd1;
  localparam logic [1:0] TARGET_GATE = 2'd2;

  localparam logic [2:0] CODE_NONE = 3'd0;
  localparam logic [2:0] CODE_DATA = 3'd1;
  localparam logic [2:0] CODE_ABORTED = 3'd2;

  localparam int WORD_BITS = $clog2(NUM_LAWS) + 4;

  // Register the input byte
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       input_data_clk;

  gpe_clock_gate u_input_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (ring_in_valid),
    .scan_en   (scan_en),
    .gated_clk (input_data_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
    end else begin
      byte_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge input_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_data <= '0;
    end else begin
      byte_data <= ring_in_data;
    end
  end

  // Find frame boundaries
  logic       previous_idle;
  logic       in_frame;
  logic [4:0] byte_count;
  logic       frame_start;
  logic       frame_byte;
  logic       frame_end;
  logic [4:0] position;

  assign frame_start = byte_valid & previous_idle;
  assign frame_byte = byte_valid & (frame_start | in_frame);
  assign frame_end = ~byte_valid & in_frame;
  assign position = frame_start ? 5'd0 : byte_count;

  // Count the reset as an idle cycle, so a frame can start on the first edge after release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_idle <= 1'b1;
      in_frame <= 1'b0;
    end else begin
      previous_idle <= ~byte_valid;
      in_frame <= frame_byte;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
    end else if (frame_byte && position != 5'd31) begin
      byte_count <= position + 5'd1;
    end
  end

  // Match the station address
  logic addressed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addressed <= 1'b0;
    end else if (frame_start) begin
      addressed <= (byte_data == RING_ID);
    end
  end

  // Capture header and data bytes
  logic [7:0] frame_bytes [1:11];

  for (genvar index = 1; index <= 11; index++) begin : g_frame_byte
    logic       byte_load;
    logic       byte_clk;
    logic [7:0] stored;

    assign byte_load = frame_byte & addressed & (position == 5'(index));

    gpe_clock_gate u_byte_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (byte_load),
      .scan_en   (scan_en),
      .gated_clk (byte_clk)
    );

    always_ff @(posedge byte_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= byte_data;
      end
    end

    assign frame_bytes[index] = stored;
  end

  logic [3:0]  operation;
  logic [3:0]  data_length;
  logic [15:0] address;
  logic [63:0] write_data;

  assign operation = frame_bytes[1][7:4];
  assign data_length = frame_bytes[1][3:0];
  assign address = {frame_bytes[2], frame_bytes[3]};
  assign write_data = {frame_bytes[11], frame_bytes[10], frame_bytes[9], frame_bytes[8],
                       frame_bytes[7], frame_bytes[6], frame_bytes[5], frame_bytes[4]};

  // Decode the address map
  logic       lane_exists;
  logic       register_space;
  logic       tcg_space;
  logic       gate_space;
  logic [3:0] expected_length;
  logic [1:0] target;
  logic [WORD_BITS-1:0] word;

  assign lane_exists = ({30'd0, address[11:10]} < NUM_LANES);
  assign register_space = (address[15:5] == 11'd0);

  // Breakpoints of 64 laws fill the lane's stride, and gate words its lower half
  if (NUM_LAWS > 32) begin : g_map_64
    assign tcg_space = (address[15:12] == 4'h1) & lane_exists;
    assign gate_space = (address[15:12] == 4'h2) & ~address[9] & lane_exists;
  end else begin : g_map_32
    assign tcg_space = (address[15:12] == 4'h1) & ~address[9] & lane_exists;
    assign gate_space = (address[15:12] == 4'h2) & (address[9:8] == 2'd0) & lane_exists;
  end

  always_comb begin
    if (tcg_space) begin
      expected_length = 4'd4;
      target = TARGET_TCG;
      word = address[WORD_BITS-1:0];
    end else if (gate_space) begin
      expected_length = 4'd8;
      target = TARGET_GATE;
      word = {1'b0, address[WORD_BITS-2:0]};
    end else begin
      expected_length = 4'd2;
      target = TARGET_REGISTER;
      word = {{(WORD_BITS-5){1'b0}}, address[4:0]};
    end
  end

  // Check the frame at its end
  logic length_matches;
  logic mapped;
  logic write_frame;
  logic read_frame;
  logic fetch_frame;
  logic request_frame;
  logic malformed_frame;

  assign length_matches = (byte_count == {1'b0, data_length} + 5'd4);
  assign mapped = register_space | tcg_space | gate_space;
  assign write_frame = (operation == OP_WRITE) & mapped & (data_length == expected_length);
  assign read_frame = (operation == OP_READ) & mapped & (data_length == 4'd0);
  assign fetch_frame = (operation == OP_FETCH) & (data_length == 4'd9);
  assign request_frame = frame_end & addressed & length_matches & (write_frame | read_frame);
  assign malformed_frame = frame_end & addressed & ~(length_matches & (write_frame | read_frame | fetch_frame));

  // Watch the core reset
  logic core_in_reset;
  logic core_in_reset_previous;
  logic core_reset_seen;

  gpe_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_core_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (~crossing_rst_n),
    .sync_out (core_in_reset)
  );

  // Count a core reset only when seen in two cycles in a row. The two reset synchronizers of the ring
  // domain can release one cycle apart after a ring reset, and that cycle must not look like a core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_in_reset_previous <= 1'b0;
    end else begin
      core_in_reset_previous <= core_in_reset;
    end
  end

  assign core_reset_seen = core_in_reset & core_in_reset_previous;

  // Push requests
  logic request_dropped;
  logic read_refused;

  assign request_push = request_frame & ~core_in_reset & ~request_full;
  assign request_dropped = request_frame & ~core_in_reset & request_full;
  assign read_refused = request_frame & core_in_reset & (operation == OP_READ);
  assign request_data = {(operation == OP_READ), target, address[11:10], word, write_data};

  // Answer fetch frames
  logic        fetch_start;
  logic        fetching;
  logic        fetch_byte;
  logic [3:0]  outstanding;
  logic [7:0]  aborted;
  logic [2:0]  fetch_code;
  logic        fetch_aborted;
  logic [7:0]  status_byte;
  logic        dropped_flag;
  logic        core_reset_flag;
  logic        malformed_flag;
  logic [63:0] answer;
  logic [7:0]  answer_mask;
  logic        answer_clk;

  assign fetch_start = frame_byte & addressed & (position == 5'd4) & (operation == OP_FETCH) & (data_length == 4'd9);
  assign fetch_byte = frame_byte & fetching & (position >= 5'd5) & (position <= 5'd12);

  always_comb begin
    if (aborted != 8'd0) begin
      fetch_code = CODE_ABORTED;
    end else if (!response_empty) begin
      fetch_code = CODE_DATA;
    end else begin
      fetch_code = CODE_NONE;
    end
  end

  assign fetch_aborted = fetch_start & (aborted != 8'd0);
  assign response_pop = fetch_start & (fetch_code == CODE_DATA);
  assign status_byte = {1'b0, malformed_flag, core_in_reset, core_reset_flag, dropped_flag, fetch_code};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
    end else if (frame_start || fetch_start) begin
      fetching <= fetch_start;
    end
  end

  // Pad the answer with zeros beyond the width of its read
  always_comb begin
    case (response_data[65:64])
      TARGET_REGISTER: answer_mask = 8'b0000_0011;
      TARGET_TCG:      answer_mask = 8'b0000_1111;
      default:         answer_mask = 8'b1111_1111;
    endcase
  end

  gpe_clock_gate u_answer_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (fetch_start | fetch_byte),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      answer <= '0;
    end else if (fetch_start) begin
      for (int index = 0; index < 8; index++) begin
        answer[8*index +: 8] <= response_data[8*index +: 8] & {8{response_pop & answer_mask[index]}};
      end
    end else begin
      answer <= {8'd0, answer[63:8]};
    end
  end

  // Count reads
  // A core reset empties both FIFOs, so every read still outstanding at that time is answered as aborted.
  // Reads that meet the core in reset are aborted at once.
  logic [8:0] aborted_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (core_in_reset) begin
      outstanding <= '0;
    end else if (request_push && operation == OP_READ) begin
      outstanding <= outstanding + 4'd1;
    end else if (response_pop) begin
      outstanding <= outstanding - 4'd1;
    end
  end

  always_comb begin
    aborted_sum = {1'b0, aborted} - {8'd0, fetch_aborted};
    if (core_in_reset) begin
      aborted_sum = aborted_sum + {5'd0, outstanding} + {8'd0, read_refused};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted <= '0;
    end else if (aborted_sum[8]) begin
      aborted <= 8'hFF;
    end else begin
      aborted <= aborted_sum[7:0];
    end
  end

  // Clear sticky bits once reported
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_flag <= 1'b0;
      core_reset_flag <= 1'b0;
      malformed_flag <= 1'b0;
    end else begin
      dropped_flag <= (dropped_flag & ~fetch_start) | request_dropped;
      core_reset_flag <= (core_reset_flag & ~fetch_start) | core_reset_seen;
      malformed_flag <= (malformed_flag & ~fetch_start) | malformed_frame;
    end
  end

  // Register the output byte
  logic       output_data_clk;
  logic [7:0] output_byte;

  always_comb begin
    if (fetch_start) begin
      output_byte = status_byte;
    end else if (fetch_byte) begin
      output_byte = answer[7:0];
    end else begin
      output_byte = byte_data;
    end
  end

  gpe_clock_gate u_output_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (byte_valid),
    .scan_en   (scan_en),
    .gated_clk (output_data_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= byte_valid;
    end
  end

  always_ff @(posedge output_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_data <= '0;
    end else begin
      ring_out_data <= output_byte;
    end
  end

endmodule
