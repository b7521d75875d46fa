module fakeram7_2048x39 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] memory [0:2047];

  // parity errors placed by the testbench, off unless a plusarg names a tag
  // (bits 36:22 of a word whose bit 37 is set). Every read of such a word
  // returns one bit flipped, walking over bits 0 to 38.
  logic [14:0] parity_tag;
  bit          parity_on;
  int          parity_reads = 0;

  initial
    parity_on = $value$plusargs("l2_parity_tag=%h", parity_tag);

  // a write replaces the word and returns the old one on rd_out
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else if (parity_on && memory[addr_in][37] === 1'b1 && memory[addr_in][36:22] === parity_tag) begin
        rd_out <= memory[addr_in] ^ (39'd1 << (parity_reads % 39));
        parity_reads <= parity_reads + 1;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
