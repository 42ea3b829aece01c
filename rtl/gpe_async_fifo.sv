// Asynchronous FIFO

module gpe_async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 4;

  logic [2:0] write_binary;
  logic [2:0] write_gray;
  logic [2:0] write_binary_next;
  logic [2:0] read_gray_synced;
  logic       write_enable;

  logic [2:0] read_binary;
  logic [2:0] read_gray;
  logic [2:0] read_binary_next;
  logic [2:0] write_gray_synced;
  logic       read_enable;

  logic [WIDTH-1:0] storage [DEPTH];

  // Advance the write pointer
  assign full = (write_gray == {~read_gray_synced[2:1], read_gray_synced[0]});
  assign write_enable = push & ~full;
  assign write_binary_next = write_binary + 3'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Store words in the write domain
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_load;
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    assign entry_load = write_enable & (write_binary[1:0] == entry[1:0]);

    gpe_clock_gate #(
      .OPEN_IN_RESET (1'b0)
    ) u_entry_gate (
      .clk       (write_clk),
      .rst_n     (write_rst_n),
      .enable    (entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // Keep the words through a reset, with their gate shut. The read side
    // goes on reading for up to two of its edges after a reset of the write
    // side, until its own crossing reset follows, so a cleared or rewritten
    // word would be read as data.
    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  // Synchronize the Gray pointers
  gpe_sync #(
    .STAGES (3),
    .WIDTH  (3)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  gpe_sync #(
    .STAGES (3),
    .WIDTH  (3)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  // Advance the read pointer
  assign empty = (read_gray == write_gray_synced);
  assign read_enable = pop & ~empty;
  assign read_binary_next = read_binary + 3'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Select the head word in the read domain
  assign read_data = storage[read_binary[1:0]];

endmodule
