// Reset crossings with the layout's delays

`timescale 1ns/1ps

module reset_timing_tb;

  localparam int  LANES = 3;
  localparam real CORE_PERIOD_NS = 7.692;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_NS = 120.0;
  localparam real CORE_PHASE_NS = 1.0;
  localparam real RELEASE_NS = 66.0;
  localparam real FIRST_BYTE_NS = 180.0;
  localparam logic [7:0] STATION = 8'h21;
  localparam logic [15:0] TCG_ADDRESS = 16'h1005;
  localparam logic [15:0] GATE_ADDRESS = 16'h2003;
  localparam logic [63:0] GATE_PATTERN = 64'hA5C3_0F1E_5A3C_F0E1;

  logic                  clk_core = 1'b0;
  logic                  ring_clk = 1'b0;
  logic                  core_rst_n = 1'b0;
  logic                  ring_rst_n = 1'b0;
  logic [LANES-1:0]      bf_valid = '0;
  logic [LANES-1:0]      bf_sos = '0;
  logic [5*LANES-1:0]    bf_law = '0;
  logic [16*LANES-1:0]   bf_data = '0;
  logic [LANES-1:0]      bf_ready;
  logic [LANES-1:0]      cmp_valid;
  logic [LANES-1:0]      cmp_sos;
  logic [24*LANES-1:0]   cmp_env;
  logic [16*LANES-1:0]   cmp_rf;
  logic [4*LANES-1:0]    cmp_gate;
  logic                  cmp_rec_valid;
  logic [63:0]           cmp_rec_data;
  logic                  cmp_rec_ready = 1'b1;
  logic                  ring_in_valid = 1'b0;
  logic [7:0]            ring_in_data = '0;
  logic                  ring_out_valid;
  logic [7:0]            ring_out_data;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [7:0]            scan_in = '0;
  logic [7:0]            scan_out;

  maitland_gpe dut (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .bf_valid       (bf_valid),
    .bf_sos         (bf_sos),
    .bf_law         (bf_law),
    .bf_data        (bf_data),
    .bf_ready       (bf_ready),
    .cmp_valid      (cmp_valid),
    .cmp_sos        (cmp_sos),
    .cmp_env        (cmp_env),
    .cmp_rf         (cmp_rf),
    .cmp_gate       (cmp_gate),
    .cmp_rec_valid  (cmp_rec_valid),
    .cmp_rec_data   (cmp_rec_data),
    .cmp_rec_ready  (cmp_rec_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Pins of the watched registers and memories, named from the netlist
  `include "reset_timing_probes.svh"

  // Run settings
  string test_case = "lanes";
  real   offset_first_ns = -0.5;
  real   offset_last_ns = 8.0;
  real   offset_step_ns = 0.025;
  int    errors = 0;
  int    iteration = 0;
  real   offset_ns = 0.0;

  function automatic void report_error(string message);
    errors++;
    $display("ERROR case %s iteration %0d offset %0.3f ns at %0.3f ns: %s", test_case, iteration, offset_ns,
             $realtime, message);
  endfunction

  // Clocks that can be parked low and restarted at a set phase
  bit core_running = 1'b0;
  bit ring_running = 1'b0;

  always begin
    wait (core_running);
    clk_core = 1'b1;
    #(CORE_PERIOD_NS / 2.0);
    clk_core = 1'b0;
    #(CORE_PERIOD_NS / 2.0);
  end

  always begin
    wait (ring_running);
    ring_clk = 1'b1;
    #(RING_PERIOD_NS / 2.0);
    ring_clk = 1'b0;
    #(RING_PERIOD_NS / 2.0);
  end

  // Reset both domains, then start both clocks from the same origin, so that
  // every iteration sees its clock edges at the same times after the origin
  realtime origin = 0.0;

  // The resets are asserted with both clocks parked, so that the assertion
  // meets no clock edge.
  task automatic restart();
    ring_in_valid = 1'b0;
    core_running = 1'b0;
    ring_running = 1'b0;
    #(RING_PERIOD_NS + 1.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    origin = $realtime;
    ring_running = 1'b1;
    #(CORE_PHASE_NS);
    core_running = 1'b1;
    #(RELEASE_NS - CORE_PHASE_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // Ring host
  // Bytes are driven at the falling edge of ring_clk, the first one at a set
  // time after the origin.
  task automatic drive_frame(input logic [7:0] bytes [$], input int idle_after);
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    repeat (idle_after) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
    end
  endtask

  task automatic wait_first_byte();
    wait_until(origin + RELEASE_NS);
    while ($realtime < origin + FIRST_BYTE_NS - RING_PERIOD_NS / 2.0) begin
      @(negedge ring_clk);
    end
  endtask

  function automatic void write_frame(logic [15:0] address, logic [63:0] data, int count, ref logic [7:0] bytes [$]);
    bytes = '{STATION, 8'(16 + count), address[15:8], address[7:0]};
    for (int i = 0; i < count; i++) begin
      bytes.push_back(data[8*i +: 8]);
    end
  endfunction

  function automatic void read_frame(logic [15:0] address, ref logic [7:0] bytes [$]);
    bytes = '{STATION, 8'h20, address[15:8], address[7:0]};
  endfunction

  // Output bytes, taken in the middle of each ring_clk cycle
  logic [7:0] out_bytes [$];
  bit         out_collect = 1'b0;

  always @(negedge ring_clk) begin
    if (out_collect && ring_out_valid === 1'b1) begin
      out_bytes.push_back(ring_out_data);
    end else if (out_collect && ring_out_valid !== 1'b0) begin
      report_error($sformatf("ring_out_valid is %b", ring_out_valid));
    end
  end

  // Send a fetch frame and return its status byte and answer
  task automatic fetch(output logic [7:0] status, output logic [63:0] answer);
    logic [7:0] bytes [$];
    bytes = '{STATION, 8'h39, 8'h00, 8'h00};
    for (int i = 0; i < 9; i++) begin
      bytes.push_back(8'h00);
    end
    out_bytes.delete();
    out_collect = 1'b1;
    drive_frame(bytes, 4);
    out_collect = 1'b0;
    status = 'x;
    answer = 'x;
    if (out_bytes.size() != 13) begin
      report_error($sformatf("fetch frame came back with %0d bytes", out_bytes.size()));
      return;
    end
    status = out_bytes[4];
    for (int i = 0; i < 8; i++) begin
      answer[8*i +: 8] = out_bytes[5 + i];
    end
    if ($isunknown({status, answer})) begin
      report_error($sformatf("fetch answer has unknown bits: status %b answer %h", status, answer));
    end
  endtask

  // Read a word through the ring, with the core running
  task automatic ring_read(input logic [15:0] address, output logic [63:0] value);
    logic [7:0] bytes [$];
    logic [7:0] status;
    read_frame(address, bytes);
    drive_frame(bytes, 12);
    fetch(status, value);
    if (status[2:0] !== 3'd1) begin
      report_error($sformatf("read of %h answered with status %b", address, status));
      value = 'x;
    end
  endtask

  // Wait until a set time, and assert a reset then
  task automatic wait_until(realtime at);
    if (at > $realtime) begin
      #(at - $realtime);
    end
  endtask

  task automatic fire_ring_reset(realtime at);
    wait_until(at);
    ring_rst_n = 1'b0;
  endtask

  task automatic fire_core_reset(realtime at);
    wait_until(at);
    core_rst_n = 1'b0;
  endtask

  // Edge times after the origin, from the calibration iteration
  realtime lane_edge_offset = 0.0;
  realtime memory_edge_offset = 0.0;
  realtime status_edge_offset = 0.0;

  // Last clock edge at a pin before a change of another
  realtime lane_clock_edge = 0.0;
  realtime lane_change = -1.0;
  realtime memory_edge = -1.0;
  realtime status_edge = -1.0;
  realtime fetching_clock_edge = 0.0;

  always @(posedge probe_lane_enable_0_clk) begin
    lane_clock_edge = $realtime;
  end

  always @(posedge probe_lane_enable_0_q) begin
    if (lane_change < 0.0) begin
      lane_change = lane_clock_edge;
    end
  end

  always @(posedge probe_tcg_memory_a_clk) begin
    if (test_case == "memory" && memory_edge < 0.0 && probe_tcg_memory_a_men === 1'b1 &&
        probe_tcg_memory_a_wen === 1'b1) begin
      memory_edge = $realtime;
    end
  end

  always @(posedge probe_gate_memory_a_clk) begin
    if (test_case == "gate_memory" && memory_edge < 0.0 && probe_gate_memory_a_men === 1'b1 &&
        probe_gate_memory_a_wen === 1'b1) begin
      memory_edge = $realtime;
    end
  end

  always @(posedge probe_fetching_clk) begin
    fetching_clock_edge = $realtime;
  end

  always @(posedge probe_fetching_q) begin
    if (status_edge < 0.0) begin
      status_edge = fetching_clock_edge;
    end
  end

  // Enable windows of the watched memories
  // The kit's memory model conditions its enable checks on A_MEN itself, so
  // an enable that falls just before the clock edge is never checked there.
  // The testbench checks both enables against the layout's limits instead.
  realtime tcg_edge = -1.0;
  realtime tcg_men_change = -1.0;
  realtime tcg_wen_change = -1.0;
  bit      tcg_enabled = 1'b0;
  realtime gate_edge = -1.0;
  realtime gate_men_change = -1.0;
  realtime gate_wen_change = -1.0;
  bit      gate_enabled = 1'b0;

  function automatic void window_error(string memory, string pin, string side, realtime distance, real limit);
    report_error($sformatf("%s memory: %s changed %0.3f ns %s the A_CLK edge, inside its %s of %0.3f ns", memory, pin,
                           distance, side == "setup" ? "before" : "after", side, limit));
  endfunction

  always @(posedge probe_tcg_memory_a_clk) begin
    tcg_edge = $realtime;
    tcg_enabled = probe_tcg_memory_a_men !== 1'b0 || $realtime - tcg_men_change < TCG_MEMORY_A_MEN_SETUP;
    if (tcg_enabled && $realtime - tcg_men_change < TCG_MEMORY_A_MEN_SETUP) begin
      window_error("TCG", "A_MEN", "setup", $realtime - tcg_men_change, TCG_MEMORY_A_MEN_SETUP);
    end
    if (tcg_enabled && $realtime - tcg_wen_change < TCG_MEMORY_A_WEN_SETUP) begin
      window_error("TCG", "A_WEN", "setup", $realtime - tcg_wen_change, TCG_MEMORY_A_WEN_SETUP);
    end
  end

  always @(probe_tcg_memory_a_men) begin
    tcg_men_change = $realtime;
    if (tcg_enabled && $realtime - tcg_edge < TCG_MEMORY_A_MEN_HOLD) begin
      window_error("TCG", "A_MEN", "hold", $realtime - tcg_edge, TCG_MEMORY_A_MEN_HOLD);
    end
  end

  always @(probe_tcg_memory_a_wen) begin
    tcg_wen_change = $realtime;
    if (tcg_enabled && $realtime - tcg_edge < TCG_MEMORY_A_WEN_HOLD) begin
      window_error("TCG", "A_WEN", "hold", $realtime - tcg_edge, TCG_MEMORY_A_WEN_HOLD);
    end
  end

  always @(posedge probe_gate_memory_a_clk) begin
    gate_edge = $realtime;
    gate_enabled = probe_gate_memory_a_men !== 1'b0 || $realtime - gate_men_change < GATE_MEMORY_A_MEN_SETUP;
    if (gate_enabled && $realtime - gate_men_change < GATE_MEMORY_A_MEN_SETUP) begin
      window_error("gate", "A_MEN", "setup", $realtime - gate_men_change, GATE_MEMORY_A_MEN_SETUP);
    end
    if (gate_enabled && $realtime - gate_wen_change < GATE_MEMORY_A_WEN_SETUP) begin
      window_error("gate", "A_WEN", "setup", $realtime - gate_wen_change, GATE_MEMORY_A_WEN_SETUP);
    end
  end

  always @(probe_gate_memory_a_men) begin
    gate_men_change = $realtime;
    if (gate_enabled && $realtime - gate_edge < GATE_MEMORY_A_MEN_HOLD) begin
      window_error("gate", "A_MEN", "hold", $realtime - gate_edge, GATE_MEMORY_A_MEN_HOLD);
    end
  end

  always @(probe_gate_memory_a_wen) begin
    gate_wen_change = $realtime;
    if (gate_enabled && $realtime - gate_edge < GATE_MEMORY_A_WEN_HOLD) begin
      window_error("gate", "A_WEN", "hold", $realtime - gate_edge, GATE_MEMORY_A_WEN_HOLD);
    end
  end

  // Report when each reset of the design is asserted and released, for the
  // checks of registers that their own reset holds
  always @(probe_core_reset_q) begin
    $display("RESET core %s at %0d ps", probe_core_reset_q === 1'b1 ? "high" : "low", $rtoi($realtime * 1000.0));
  end

  always @(probe_ring_reset_q) begin
    $display("RESET ring %s at %0d ps", probe_ring_reset_q === 1'b1 ? "high" : "low", $rtoi($realtime * 1000.0));
  end

  always @(probe_crossing_core_reset_q) begin
    $display("RESET crossing_core %s at %0d ps", probe_crossing_core_reset_q === 1'b1 ? "high" : "low",
             $rtoi($realtime * 1000.0));
  end

  always @(probe_crossing_ring_reset_q) begin
    $display("RESET crossing_ring %s at %0d ps", probe_crossing_ring_reset_q === 1'b1 ? "high" : "low",
             $rtoi($realtime * 1000.0));
  end

  // Sample the three lane enables in the middle of every clk_core cycle
  bit lanes_watch = 1'b0;

  always @(negedge clk_core) begin
    if (lanes_watch) begin
      if ($isunknown({probe_lane_enable_2_q, probe_lane_enable_1_q, probe_lane_enable_0_q})) begin
        report_error($sformatf("lane enables are %b%b%b", probe_lane_enable_2_q, probe_lane_enable_1_q,
                               probe_lane_enable_0_q));
      end else if (!(probe_lane_enable_0_q == probe_lane_enable_1_q && probe_lane_enable_1_q == probe_lane_enable_2_q)) begin
        report_error($sformatf("lane enables differ: %b%b%b", probe_lane_enable_2_q, probe_lane_enable_1_q,
                               probe_lane_enable_0_q));
      end
    end
  end

  // Case lanes: LANE_ENABLE = 7, cut by a ring reset at the edge that ends
  // the write's cycle
  task automatic run_lanes(bit calibrate);
    logic [7:0] bytes [$];
    realtime at;
    restart();
    lane_change = -1.0;
    write_frame(16'h0001, 64'h7, 2, bytes);
    wait_first_byte();
    if (!calibrate) begin
      at = origin + lane_edge_offset - offset_ns;
      fork
        fire_ring_reset(at);
      join_none
    end
    lanes_watch = 1'b1;
    drive_frame(bytes, 2);
    repeat (6) @(negedge ring_clk);
    lanes_watch = 1'b0;
    if (calibrate) begin
      if (lane_change < 0.0 || probe_lane_enable_2_q !== 1'b1 || probe_lane_enable_1_q !== 1'b1) begin
        report_error("the write of LANE_ENABLE did not enable every lane");
      end
    end else if (ring_rst_n) begin
      report_error("the ring reset did not fire");
    end
  endtask

  // Case memory: a ring write to a TCG or gate word, cut by a ring reset
  // at its memory cycle and read back afterwards
  logic [63:0] memory_old;

  task automatic run_memory(bit calibrate, bit gate);
    logic [7:0] bytes [$];
    logic [63:0] written;
    logic [63:0] value;
    logic [63:0] mask;
    logic [15:0] address;
    int count;
    realtime at;
    address = gate ? GATE_ADDRESS : TCG_ADDRESS;
    count = gate ? 8 : 4;
    mask = gate ? '1 : 64'hFFFF_FFFF;
    written = {8'(iteration), 8'h5A, 8'(~iteration), 8'hC3, 8'(iteration * 7), 8'h96, 8'(iteration + 3), 8'h3C} & mask;
    restart();
    memory_edge = -1.0;
    write_frame(address, written, count, bytes);
    wait_first_byte();
    if (!calibrate) begin
      at = origin + memory_edge_offset - offset_ns;
      fork
        fire_ring_reset(at);
      join_none
    end
    drive_frame(bytes, 2);
    repeat (4) @(negedge ring_clk);
    if (!calibrate) begin
      if (ring_rst_n) begin
        report_error("the ring reset did not fire");
      end
      wait_until(at + RESET_NS);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (4) @(negedge ring_clk);
    end else if (memory_edge < 0.0) begin
      report_error("no memory write cycle seen");
    end
    ring_read(address, value);
    if (!$isunknown(value)) begin
      if (value !== written && value !== memory_old) begin
        report_error($sformatf("word %h reads %h, neither its old value %h nor the written %h", address, value,
                               memory_old, written));
      end
      $display("iteration %0d offset %0.3f ns: word %h %s, write cycle at %0.3f ns", iteration, offset_ns, address,
               value === written ? "written" : "kept", memory_edge - origin);
      memory_old = value;
    end
  endtask

  // Case fetch: a core reset at the ring_clk edge that takes a fetch's
  // status byte while a read answer waits
  task automatic run_fetch(bit calibrate);
    logic [7:0] bytes [$];
    logic [7:0] status;
    logic [63:0] answer;
    int answers;
    realtime at;
    restart();
    status_edge = -1.0;
    read_frame(GATE_ADDRESS, bytes);
    wait_first_byte();
    drive_frame(bytes, 12);
    if (!calibrate) begin
      at = origin + status_edge_offset - offset_ns;
      fork
        fire_core_reset(at);
      join_none
    end
    answers = 0;
    for (int attempt = 0; attempt < 3; attempt++) begin
      fetch(status, answer);
      if (attempt == 0 && !calibrate) begin
        if (core_rst_n) begin
          report_error("the core reset did not fire");
        end
        wait_until(at + RESET_NS);
        @(negedge ring_clk);
        core_rst_n = 1'b1;
        repeat (6) @(negedge ring_clk);
      end
      case (status[2:0])
        3'd0: begin
        end
        3'd1: begin
          answers++;
          if (answer !== GATE_PATTERN) begin
            report_error($sformatf("fetch %0d returned data %h, not %h", attempt, answer, GATE_PATTERN));
          end
        end
        3'd2: begin
          answers++;
          if (calibrate) begin
            report_error("read aborted without a reset");
          end
        end
        default: begin
          report_error($sformatf("fetch %0d returned status %b", attempt, status));
        end
      endcase
      if (!$isunknown(status)) begin
        $display("iteration %0d offset %0.3f ns: fetch %0d status %b answer %h", iteration, offset_ns, attempt,
                 status, answer);
      end
    end
    if (answers != 1) begin
      report_error($sformatf("the read got %0d answers", answers));
    end
  endtask

  task automatic run_iteration(bit calibrate);
    case (test_case)
      "lanes": run_lanes(calibrate);
      "memory": run_memory(calibrate, 1'b0);
      "gate_memory": run_memory(calibrate, 1'b1);
      "fetch": run_fetch(calibrate);
      default: $fatal(1, "unknown case %s", test_case);
    endcase
  endtask

  initial begin
    logic [7:0] bytes [$];
    logic [63:0] value;
    int count;
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("offset_first_ns=%f", offset_first_ns));
    void'($value$plusargs("offset_last_ns=%f", offset_last_ns));
    void'($value$plusargs("offset_step_ns=%f", offset_step_ns));
    count = $rtoi((offset_last_ns - offset_first_ns) / offset_step_ns + 1.5);
    $display("Reset timing case %s, offsets %0.3f to %0.3f ns in steps of %0.3f ns", test_case, offset_first_ns,
             offset_last_ns, offset_step_ns);

    // Put known words into the memories
    restart();
    wait_first_byte();
    write_frame(GATE_ADDRESS, GATE_PATTERN, 8, bytes);
    drive_frame(bytes, 2);
    write_frame(TCG_ADDRESS, 64'h0000_0000_1234_5678, 4, bytes);
    drive_frame(bytes, 2);
    ring_read(TCG_ADDRESS, value);
    memory_old = test_case == "gate_memory" ? GATE_PATTERN : value;
    ring_read(GATE_ADDRESS, value);
    if (value !== GATE_PATTERN) begin
      report_error($sformatf("gate word reads %h after its write", value));
    end

    // Find the edge that each case aims at
    iteration = 0;
    $display("ITERATION %s %0d calibrate from %0d ps", test_case, iteration, $rtoi($realtime * 1000.0));
    run_iteration(1'b1);
    lane_edge_offset = lane_change - origin;
    memory_edge_offset = memory_edge - origin;
    status_edge_offset = status_edge - origin;
    $display("Edges after the origin: lane enable %0.3f ns, memory write %0.3f ns, fetch status %0.3f ns",
             lane_edge_offset, memory_edge_offset, status_edge_offset);
    if (errors != 0) begin
      $display("RESET-TIMING-BENCH FAIL case %s calibration", test_case);
      $finish;
    end

    // Sweep the reset across the edge
    for (int index = 0; index < count; index++) begin
      iteration = index + 1;
      offset_ns = offset_first_ns + offset_step_ns * real'(index);
      $display("ITERATION %s %0d offset %0d ps from %0d ps", test_case, iteration, $rtoi(offset_ns * 1000.0),
               $rtoi($realtime * 1000.0));
      run_iteration(1'b0);
    end
    $display("ITERATION %s end from %0d ps", test_case, $rtoi($realtime * 1000.0));
    if (errors == 0) begin
      $display("RESET-TIMING-BENCH PASS case %s, %0d iterations", test_case, count);
    end else begin
      $display("RESET-TIMING-BENCH FAIL case %s, %0d errors in %0d iterations", test_case, errors, count);
    end
    $finish;
  end

endmodule
