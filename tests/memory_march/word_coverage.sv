// Word coverage of the memory models

module memory_word_coverage #(
  parameter int ADDR_WIDTH = 9
) (
  input logic                  clk,
  input logic                  enable,
  input logic                  write,
  input logic                  read,
  input logic [ADDR_WIDTH-1:0] address
);

  localparam int WORDS = 2 ** ADDR_WIDTH;

  int unsigned writes [WORDS];
  int unsigned reads [WORDS];

  // Count the accesses of each word, as the model performs them
  always @(posedge clk) begin
    if (enable === 1'b1 && write === 1'b1 && !$isunknown(address)) begin
      writes[address]++;
    end else if (enable === 1'b1 && read === 1'b1 && !$isunknown(address)) begin
      reads[address]++;
    end
  end

  // Report the words written and read, and the fewest accesses of a word
  final begin
    int written;
    int was_read;
    int unsigned fewest_writes;
    int unsigned fewest_reads;
    written = 0;
    was_read = 0;
    fewest_writes = writes[0];
    fewest_reads = reads[0];
    for (int word = 0; word < WORDS; word++) begin
      written += writes[word] > 0;
      was_read += reads[word] > 0;
      fewest_writes = writes[word] < fewest_writes ? writes[word] : fewest_writes;
      fewest_reads = reads[word] < fewest_reads ? reads[word] : fewest_reads;
    end
    $display("WORD-COVERAGE %m words %0d written %0d read %0d fewest writes %0d fewest reads %0d", WORDS, written,
             was_read, fewest_writes, fewest_reads);
  end

endmodule

bind SRAM_1P_behavioral_bm_bist memory_word_coverage #(.ADDR_WIDTH(P_ADDR_WIDTH)) u_word_coverage (
  .clk     (CLK_MUX),
  .enable  (MEN_MUX),
  .write   (WEN_MUX),
  .read    (REN_MUX),
  .address (ADDR_MUX)
);
