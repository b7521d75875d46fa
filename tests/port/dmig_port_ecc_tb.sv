module dmig_port_ecc_tb;

  logic [38:0] data;
  logic [45:0] codeword;
  logic [45:0] received;
  logic [38:0] decoded;
  logic        corrected;
  logic        uncorrectable;
  int          errors = 0;
  int          checked = 0;

  dmig_port_ecc_encode u_encode (
    .data     (data),
    .codeword (codeword)
  );

  dmig_port_ecc_decode u_decode (
    .codeword      (received),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  task automatic check(input string name, input bit expect_corrected, input bit expect_uncorrectable);
    #1;
    checked++;
    if ((corrected != expect_corrected) || (uncorrectable != expect_uncorrectable)
        || (!expect_uncorrectable && (decoded != data))) begin
      errors++;
      if (errors < 10)
        $display("ERROR %s: data %h word %h decoded %h corrected %b uncorrectable %b", name, data, received, decoded, corrected, uncorrectable);
    end
  endtask

  initial begin
    for (int round = 0; round < 200; round++) begin
      data = (round == 0) ? 39'd0 : (round == 1) ? '1 : {$urandom, $urandom} & 39'h7f_ffff_ffff;
      #1;
      if ((round == 0) && (codeword != 46'd0)) begin
        errors++;
        $display("ERROR the swept all-zero word is not a codeword");
      end
      received = codeword;
      check("clean", 1'b0, 1'b0);
      for (int first = 0; first < 46; first++) begin
        received = codeword ^ (46'd1 << first);
        check("single", 1'b1, 1'b0);
        for (int second = first + 1; second < 46; second++) begin
          if ((round < 4) || (($urandom % 16) == 0)) begin
            received = codeword ^ (46'd1 << first) ^ (46'd1 << second);
            check("double", 1'b0, 1'b1);
          end
        end
      end
    end
    $display("%0d words checked", checked);
    if (errors == 0)
      $display("PASS dmig_port_ecc_tb");
    else
      $display("FAIL dmig_port_ecc_tb: %0d errors", errors);
    $finish;
  end

endmodule
