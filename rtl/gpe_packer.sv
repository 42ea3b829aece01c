// Result record packer

module gpe_packer #(
  parameter int NUM_LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [NUM_LANES-1:0]    rec_valid,
  input  logic [64*NUM_LANES-1:0] rec_data,
  output logic [NUM_LANES-1:0]    rec_ready,

  output logic                    cmp_rec_valid,
  output logic [63:0]             cmp_rec_data,
  input  logic                    cmp_rec_ready
);

  localparam int DEPTH = 4 * NUM_LANES;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;
  logic                  full;
  logic                  push;
  logic                  pop;

  // Pick lanes in round robin
  logic [NUM_LANES-1:0] last_served;
  logic [NUM_LANES-1:0] grant;

  always_comb begin
    grant = '0;
    for (int last = 0; last < NUM_LANES; last++) begin
      logic blocked;
      blocked = 1'b0;
      for (int offset = 1; offset <= NUM_LANES; offset++) begin
        if (last_served[last] && rec_valid[(last + offset) % NUM_LANES] && !blocked) begin
          grant[(last + offset) % NUM_LANES] = 1'b1;
        end
        blocked = blocked | rec_valid[(last + offset) % NUM_LANES];
      end
    end
  end

  assign rec_ready = grant & {NUM_LANES{~full}};
  assign push = |rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_served <= NUM_LANES'(1) << (NUM_LANES - 1);
    end else if (push) begin
      last_served <= grant;
    end
  end

  // Select the granted record
  logic [63:0] record;

  always_comb begin
    record = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      record = record | ({64{grant[lane]}} & rec_data[64*lane +: 64]);
    end
  end

  // Queue records
  logic [63:0] storage [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    gpe_clock_gate u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (push & (write_index == INDEX_BITS'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= record;
      end
    end

    assign storage[entry] = word;
  end

  assign full = (count == COUNT_BITS'(DEPTH));
  assign pop = cmp_rec_valid & cmp_rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (push) begin
      write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
    end else if (pop) begin
      read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  // Offer the FIFO head
  // Select with an AND-OR over the real entries, because the depth need not be a power of two.
  assign cmp_rec_valid = (count != '0);

  always_comb begin
    cmp_rec_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      cmp_rec_data = cmp_rec_data | ({64{read_index == INDEX_BITS'(entry)}} & storage[entry]);
    end
  end

endmodule
