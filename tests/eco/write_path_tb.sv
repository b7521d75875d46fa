module write_path_tb;

  localparam int WAYS = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        commit_valid = 1'b0;
  logic [2:0]  commit_way = '0;
  logic [7:0]  commit_set = '0;
  logic [45:0] commit_word = '0;
  logic        fill_valid = 1'b0;
  logic [2:0]  fill_way = '0;
  logic [7:0]  fill_set = '0;
  logic [45:0] fill_word = '0;
  logic        fill_accept;

  logic [WAYS-1:0] way_enable;
  logic [WAYS-1:0] way_write;
  logic [7:0]      way_address [WAYS];
  logic [63:0]     way_data [WAYS];

  always #500 clk = ~clk;

  dmig_port_write_path #(
    .WAYS (WAYS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sweep_valid  (1'b0),
    .sweep_set    (8'd0),
    .commit_valid (commit_valid),
    .commit_way   (commit_way),
    .commit_set   (commit_set),
    .commit_word  (commit_word),
    .fill_valid   (fill_valid),
    .fill_way     (fill_way),
    .fill_set     (fill_set),
    .fill_word    (fill_word),
    .fill_accept  (fill_accept),
    .read_valid   (1'b0),
    .read_set     (8'd0),
    .way_enable   (way_enable),
    .way_write    (way_write),
    .way_address  (way_address),
    .way_data     (way_data)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string name, input string message);
    errors++;
    $display("ERROR %s: %s", name, message);
  endtask

  // codeword with the tag in bits 37:22 and the rest made from a seed
  function automatic logic [45:0] make_word(input logic [15:0] tag, input int seed);
    logic [45:0] word;
    word        = 46'(64'h2545_f491_4f6c_dd1d * 64'(seed + 1));
    word[38]    = 1'b1;
    word[37:22] = tag;
    return word;
  endfunction

  // one commit and one fill offered in the same cycle, checked at the macro inputs two edges later
  task automatic same_cycle(input string name, input int c_way, input logic [7:0] c_set, input logic [15:0] c_tag,
                            input int f_way, input logic [7:0] f_set, input logic [15:0] f_tag,
                            input bit expect_accept, input bit expect_fill_write);
    logic [45:0] c_word;
    logic [45:0] f_word;
    bit          accepted;
    c_word = make_word(c_tag, checks * 2);
    f_word = make_word(f_tag, checks * 2 + 1);
    checks++;

    @(negedge clk);
    commit_valid = 1'b1;
    commit_way   = 3'(c_way);
    commit_set   = c_set;
    commit_word  = c_word;
    fill_valid   = 1'b1;
    fill_way     = 3'(f_way);
    fill_set     = f_set;
    fill_word    = f_word;
    #1;
    accepted = fill_accept;
    if (accepted != expect_accept)
      fail(name, $sformatf("commit way %0d, fill way %0d: fill_accept %0d, expected %0d", c_way, f_way, accepted, expect_accept));

    @(negedge clk);
    commit_valid = 1'b0;
    fill_valid   = 1'b0;

    // macro input registers
    @(negedge clk);
    if (!(way_write[c_way] && way_enable[c_way] && (way_address[c_way] == c_set) && (way_data[c_way] == {18'd0, c_word})))
      fail(name, $sformatf("commit to way %0d set %h not written", c_way, c_set));
    for (int way = 0; way < WAYS; way++) begin
      bit fill_seen;
      fill_seen = way_write[way] && (way_data[way][45:0] == f_word);
      if (fill_seen && !expect_fill_write)
        fail(name, $sformatf("fill word written to way %0d set %h", way, way_address[way]));
      if ((way != c_way) && (way != f_way) && way_write[way])
        fail(name, $sformatf("way %0d written by neither request", way));
    end
    if (expect_fill_write && !(way_write[f_way] && way_enable[f_way] && (way_address[f_way] == f_set) && (way_data[f_way] == {18'd0, f_word})))
      fail(name, $sformatf("fill to way %0d set %h not written", f_way, f_set));
    if (!expect_fill_write && (f_way != c_way) && way_write[f_way])
      fail(name, $sformatf("fill way %0d written", f_way));

    // nothing follows one cycle later
    @(negedge clk);
    if (way_write != '0)
      fail(name, $sformatf("write one cycle late, way_write %b", way_write));
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // lone fill
    @(negedge clk);
    fill_valid = 1'b1;
    fill_way   = 3'd1;
    fill_set   = 8'h5a;
    fill_word  = make_word(16'h1234, 99);
    #1;
    if (!fill_accept)
      fail("lone fill", "fill_accept low without a commit");
    @(negedge clk);
    fill_valid = 1'b0;
    @(negedge clk);
    if (!(way_write == 3'b010 && way_address[1] == 8'h5a && way_data[1] == {18'd0, make_word(16'h1234, 99)}))
      fail("lone fill", "fill not written to way 1");

    for (int c_way = 0; c_way < WAYS; c_way++) begin
      for (int f_way = 0; f_way < WAYS; f_way++) begin
        if (f_way == c_way) begin
          // fill to the commit's way waits
          same_cycle("fill to the commit's way", c_way, 8'h33, 16'hbeef, f_way, 8'h44, 16'h0f0f, 1'b0, 1'b0);
          same_cycle("same page, commit's way", c_way, 8'h21, 16'hc0de, f_way, 8'h21, 16'hc0de, 1'b0, 1'b0);
        end else begin
          // same page, the fill carries the old mapping
          same_cycle("same set, same tag", c_way, 8'h7e, 16'hcafe, f_way, 8'h7e, 16'hcafe, 1'b1, 1'b0);
          // other pages
          same_cycle("same set, other tag", c_way, 8'h7e, 16'hcafe, f_way, 8'h7e, 16'hcaff, 1'b1, 1'b1);
          same_cycle("other set, same tag", c_way, 8'h7e, 16'hcafe, f_way, 8'h7f, 16'hcafe, 1'b1, 1'b1);
        end
      end
    end

    if (errors == 0)
      $display("PASS write_path_tb: %0d cases", checks);
    else
      $display("FAIL write_path_tb: %0d errors in %0d cases", errors, checks);
    if (errors != 0)
      $fatal(1, "write_path_tb failed");
    $finish;
  end

endmodule
