module dmig_port_ecc_encode (
  input  logic [38:0] data,
  output logic [45:0] codeword
);

  // data bits take the hamming positions that are not powers of two
  function automatic logic [38:0] row_mask(input int row);
    int count;
    logic [38:0] mask;
    count = 0;
    mask = '0;
    for (int position = 3; position < 46; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[count] = ((position >> row) & 1) != 0;
        count++;
      end
    end
    return mask;
  endfunction

  logic [5:0] check;

  always_comb begin
    for (int row = 0; row < 6; row++)
      check[row] = ^(data & row_mask(row));
  end

  assign codeword = {^{check, data}, check, data};

endmodule
