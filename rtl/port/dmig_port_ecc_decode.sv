module dmig_port_ecc_decode (
  input  logic [45:0] codeword,
  output logic [38:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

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

  function automatic logic [5:0] position_of(input int index);
    int count;
    logic [5:0] result;
    count = 0;
    result = '0;
    for (int position = 3; position < 46; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index)
          result = 6'(position);
        count++;
      end
    end
    return result;
  endfunction

  logic [38:0] stored_data;
  logic [5:0]  syndrome;
  logic        parity_error;
  logic [38:0] flip;
  logic        check_bit_error;

  assign stored_data  = codeword[38:0];
  assign parity_error = ^codeword;

  always_comb begin
    for (int row = 0; row < 6; row++)
      syndrome[row] = codeword[39 + row] ^ (^(stored_data & row_mask(row)));
  end

  always_comb begin
    for (int index = 0; index < 39; index++)
      flip[index] = parity_error && (syndrome == position_of(index));
  end

  // a zero syndrome with bad parity is the parity bit itself
  assign check_bit_error = (syndrome & (syndrome - 6'd1)) == 6'd0;

  assign data          = stored_data ^ flip;
  assign corrected     = parity_error && ((|flip) || check_bit_error);
  assign uncorrectable = (!parity_error && (syndrome != 6'd0)) || (parity_error && !(|flip) && !check_bit_error);

endmodule
