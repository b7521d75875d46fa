module fakeram_256x64 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

  // read errors placed by the testbench, off unless a plusarg names a tag
  // (bits 37:22 of a word whose bit 38 is set). A single-bit error is seen on
  // every read of such a word and walks over bits 0 to 45. A double-bit error
  // is seen on every second read, so that the refetch after it can hit.
  logic [15:0] single_tag;
  logic [15:0] double_tag;
  bit          single_on;
  bit          double_on;
  int          single_reads = 0;
  int          double_reads = 0;

  initial begin
    single_on = $value$plusargs("ram_single_tag=%h", single_tag);
    double_on = $value$plusargs("ram_double_tag=%h", double_tag);
  end

  function automatic bit names(logic [63:0] word, logic [15:0] tag);
    return word[38] === 1'b1 && word[37:22] === tag;
  endfunction

  // a write replaces the word and returns the old one on rd_out
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else if (single_on && names(memory[addr_in], single_tag)) begin
        rd_out <= memory[addr_in] ^ (64'd1 << (single_reads % 46));
        single_reads <= single_reads + 1;
      end else if (double_on && names(memory[addr_in], double_tag)) begin
        if (double_reads % 2 == 1)
          rd_out <= memory[addr_in] ^ (64'd1 << (double_reads / 2 % 45)) ^ (64'd1 << ((double_reads / 2 + 17) % 45));
        double_reads <= double_reads + 1;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
