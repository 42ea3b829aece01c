// Replay of the model's vector cases

  // Expected compressor outputs by acceptance edge, while a case runs
  bit vector_active = 1'b0;
  longint vector_first_edge = 0;
  gpe_list #(logic [45:0]) vector_expected [LANES];
  int vector_line = 0;
  gpe_list #(logic [63:0]) vector_records [LANES];

  initial begin
    for (int l = 0; l < LANES; l++) begin
      vector_expected[l] = new();
      vector_records[l] = new();
    end
  end

  function automatic void check_vector_outputs();
    logic [45:0] expected;
    logic [45:0] actual;
    if (!vector_active || core_edge < vector_first_edge + LATENCY + 1) begin
      return;
    end
    for (int l = 0; l < LANES; l++) begin
      if (vector_expected[l].count() == 0) begin
        continue;
      end
      expected = vector_expected[l].pop();
      actual = {cmp_valid[l], cmp_sos[l], cmp_env[24*l +: 24], cmp_rf[16*l +: 16], cmp_gate[4*l +: 4]};
      check_count++;
      if (actual !== expected) begin
        report_error($sformatf("vector line %0d lane %0d: got valid %b sos %b env %h rf %h gate %h, expected valid %b sos %b env %h rf %h gate %h",
                               vector_line, l, actual[45], actual[44], actual[43:20], actual[19:4], actual[3:0],
                               expected[45], expected[44], expected[43:20], expected[19:4], expected[3:0]));
      end
    end
    vector_line++;
  endfunction

  // Runs from the core monitor, after its edge count has moved on
  function automatic void vector_step();
    check_vector_outputs();
    if (vector_active && core_rst_n && cmp_rec_valid === 1'b1 && cmp_rec_ready === 1'b1 && cmp_rec_data[63:62] < LANES) begin
      vector_records[cmp_rec_data[63:62]].push(cmp_rec_data);
    end
  endfunction

  // Read the lines of a text file, without comments and blank lines
  function automatic bit read_lines(string path, output string lines [$]);
    int file;
    string line;
    lines.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      return 1'b0;
    end
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) begin
        break;
      end
      while (line.len() > 0 && (line.getc(line.len() - 1) == 8'd10 || line.getc(line.len() - 1) == 8'd13
                                || line.getc(line.len() - 1) == 8'd32)) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || line.getc(0) == 8'd35) begin
        continue;
      end
      lines.push_back(line);
    end
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic replay_case(string directory, string name);
    string lines [$];
    string stimulus [$];
    string outputs [$];
    string records [$];
    string status [$];
    logic [15:0] status_expected;
    logic [15:0] status_value;
    int address;
    logic [63:0] data;
    int valid [LANES];
    int sos [LANES];
    int law [LANES];
    int sample [LANES];
    int env [LANES];
    int rf [LANES];
    int gate [LANES];
    int fields;
    logic [63:0] record;
    int lane_of;
    int position [LANES];

    if (!read_lines({directory, "/", name, ".cfg"}, lines) || !read_lines({directory, "/", name, ".stim"}, stimulus)
        || !read_lines({directory, "/", name, ".out"}, outputs) || !read_lines({directory, "/", name, ".rec"}, records)
        || !read_lines({directory, "/", name, ".sts"}, status) || status.size() != 1) begin
      report_error($sformatf("vector case %s is incomplete in %s", name, directory));
      return;
    end
    if (stimulus.size() != outputs.size() || stimulus.size() == 0) begin
      report_error($sformatf("vector case %s: %0d stimulus lines and %0d output lines", name, stimulus.size(), outputs.size()));
      return;
    end
    progress($sformatf("case %s: %0d writes, %0d cycles, %0d records", name, lines.size(), stimulus.size(), records.size()));

    // Start from reset, then configure and enable
    settle_records();
    pulse_resets(1'b1, 1'b0, 120.0);
    repeat (4) begin
      @(posedge clk_core);
    end
    ring_expect_quiet();
    foreach (lines[i]) begin
      if ($sscanf(lines[i], "%h %h", address, data) != 2) begin
        report_error($sformatf("vector case %s: unreadable configuration line '%s'", name, lines[i]));
        return;
      end
      ring_write(address, data);
    end
    enable_lanes((1 << LANES) - 1);

    // Queue the stimulus and its expected outputs
    for (int l = 0; l < LANES; l++) begin
      vector_expected[l].clear();
      vector_records[l].clear();
    end
    foreach (stimulus[i]) begin
      fields = $sscanf(stimulus[i], "%d %d %h %h %d %d %h %h %d %d %h %h", valid[0], sos[0], law[0], sample[0],
                       valid[1], sos[1], law[1], sample[1], valid[2], sos[2], law[2], sample[2]);
      if (fields != 4 * LANES) begin
        report_error($sformatf("vector case %s: unreadable stimulus line %0d", name, i));
        return;
      end
      fields = $sscanf(outputs[i], "%d %d %h %h %h %d %d %h %h %h %d %d %h %h %h", valid[0], sos[0], env[0], rf[0], gate[0],
                       valid[1], sos[1], env[1], rf[1], gate[1], valid[2], sos[2], env[2], rf[2], gate[2]);
      if (fields != 5 * LANES) begin
        report_error($sformatf("vector case %s: unreadable output line %0d", name, i));
        return;
      end
      for (int l = 0; l < LANES; l++) begin
        vector_expected[l].push({1'(valid[l]), 1'(sos[l]), 24'(env[l]), 16'(rf[l]), 4'(gate[l])});
      end
    end
    @(posedge clk_core);
    #1ns;
    foreach (stimulus[i]) begin
      void'($sscanf(stimulus[i], "%d %d %h %h %d %d %h %h %d %d %h %h", valid[0], sos[0], law[0], sample[0],
                    valid[1], sos[1], law[1], sample[1], valid[2], sos[2], law[2], sample[2]));
      for (int l = 0; l < LANES; l++) begin
        if (valid[l] != 0) begin
          push_sample(l, sos[l] != 0, law[l], sample[l]);
        end else begin
          push_idle(l, 1);
        end
      end
    end
    vector_line = 0;
    vector_first_edge = core_edge + 1;
    vector_active = 1'b1;
    drain_with_progress({"case ", name});
    repeat (LATENCY + 2) begin
      @(posedge clk_core);
    end
    settle_records();
    vector_active = 1'b0;

    // Records lane by lane in order
    for (int l = 0; l < LANES; l++) begin
      position[l] = 0;
    end
    foreach (records[i]) begin
      if ($sscanf(records[i], "%h", record) != 1) begin
        report_error($sformatf("vector case %s: unreadable record line %0d", name, i));
        continue;
      end
      lane_of = record[63:62];
      check_count++;
      if (lane_of >= LANES || position[lane_of] >= vector_records[lane_of].count()) begin
        report_error($sformatf("vector case %s: record missing, expected %s", name, gpe_words::record(record)));
      end else if (vector_records[lane_of].at(position[lane_of]) !== record) begin
        report_error($sformatf("vector case %s: record %0d of lane %0d\n      got      %s\n      expected %s", name,
                               position[lane_of], lane_of, gpe_words::record(vector_records[lane_of].at(position[lane_of])),
                               gpe_words::record(record)));
      end
      if (lane_of < LANES) begin
        position[lane_of]++;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (position[l] < vector_records[l].count()) begin
        report_error($sformatf("vector case %s: lane %0d gave %0d records, the case expects %0d", name, l,
                               vector_records[l].count(), position[l]));
      end
    end

    // STATUS after the case, as the model gives it
    if ($sscanf(status[0], "%h", status_expected) != 1) begin
      report_error($sformatf("vector case %s: unreadable status line '%s'", name, status[0]));
      return;
    end
    read_status(status_value);
    check_count++;
    if (status_value !== status_expected) begin
      report_error($sformatf("vector case %s: STATUS reads %h, the case expects %h", name, status_value, status_expected));
    end
  endtask

  task automatic test_vectors();
    string index;
    string directory;
    string names [$];
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    index = {directory, "/index.txt"};
    if (!read_lines(index, names) || names.size() == 0) begin
      report_error($sformatf("no vector cases: %s is missing or empty", index));
      return;
    end
    foreach (names[i]) begin
      replay_case(directory, names[i]);
    end
  endtask
