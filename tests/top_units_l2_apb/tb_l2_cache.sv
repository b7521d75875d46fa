`timescale 1ps/1ps

module tb_l2_cache;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [21:0]  table_base;
  logic [3:0]   miss_valid;
  logic [95:0]  miss_hpn;
  logic [3:0]   fill_valid;
  logic [3:0]   fill_mapped;
  logic [95:0]  fill_hpn;
  logic [87:0]  fill_dpn;
  logic         twr_valid;
  logic         twr_ready;
  logic [25:0]  twr_key;
  logic [21:0]  twr_dpn;
  logic         twr_done;
  logic         upd_valid;
  logic [25:0]  upd_key;
  logic [21:0]  upd_dpn;
  logic         tbl_rd_valid;
  logic         tbl_rd_ready;
  logic [29:0]  tbl_rd_addr;
  logic         tbl_rdata_valid;
  logic [127:0] tbl_rdata;
  logic         tbl_wr_valid;
  logic         tbl_wr_ready;
  logic [29:0]  tbl_wr_addr;
  logic [127:0] tbl_wr_data;
  logic [3:0]   tbl_wr_strb;
  logic         tbl_wack_valid;
  logic         sweep_done;
  logic         ev_parity;

  always #500 clk = !clk;

  dmig_l2_cache dut (.*, .scan_en(1'b0));

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endtask

  // table memory, 32-bit words by word address
  logic [31:0] table_word [int];
  int          table_latency = 6;
  int          ready_percent = 100;
  bit          hold_responses = 0;
  int          reads_accepted = 0;
  int          writes_accepted = 0;
  int          parity_events = 0;

  typedef struct {
    bit           write;
    logic [127:0] data;
    longint       due;
  } response_t;

  response_t responses [$];
  longint    cycle = 0;

  function automatic logic [31:0] word_at(input logic [29:0] line, input int w);
    int address;
    address = int'(line) * 4 + w;
    return table_word.exists(address) ? table_word[address] : 32'd0;
  endfunction

  function automatic int word_address(input logic [25:0] key);
    return (int'(table_base) * 256 + int'(key[25:2])) * 4 + int'(key[1:0]);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tbl_rd_valid && tbl_wr_valid)
      fail("read and write presented together");
    if (ev_parity)
      parity_events++;
    // the responder shares the block's reset
    if (!rst_n)
      responses.delete();
    if (rst_n && tbl_rd_valid && tbl_rd_ready) begin
      response_t r;
      r.write = 0;
      r.data = {word_at(tbl_rd_addr, 3), word_at(tbl_rd_addr, 2), word_at(tbl_rd_addr, 1), word_at(tbl_rd_addr, 0)};
      r.due = cycle + table_latency;
      responses.push_back(r);
      reads_accepted++;
    end
    if (rst_n && tbl_wr_valid && tbl_wr_ready) begin
      response_t r;
      if (!$onehot(tbl_wr_strb))
        fail("write strobe is not one-hot");
      for (int w = 0; w < 4; w++) begin
        if (tbl_wr_data[32*w +: 32] != tbl_wr_data[31:0])
          fail("write data words differ");
        if (tbl_wr_strb[w])
          table_word[int'(tbl_wr_addr) * 4 + w] = tbl_wr_data[32*w +: 32];
      end
      r.write = 1;
      r.data = '0;
      r.due = cycle + table_latency;
      responses.push_back(r);
      writes_accepted++;
    end
  end

  always @(negedge clk) begin
    tbl_rdata_valid <= 1'b0;
    tbl_wack_valid <= 1'b0;
    tbl_rdata <= 'x;
    if (responses.size() > 0 && responses[0].due <= cycle && !hold_responses) begin
      response_t r;
      r = responses.pop_front();
      if (r.write)
        tbl_wack_valid <= 1'b1;
      else begin
        tbl_rdata_valid <= 1'b1;
        tbl_rdata <= r.data;
      end
    end
    tbl_rd_ready <= $urandom_range(99) < ready_percent;
    tbl_wr_ready <= $urandom_range(99) < ready_percent;
  end

  // fills seen per port
  typedef struct {
    logic [23:0] hpn;
    logic [21:0] dpn;
    logic        mapped;
  } fill_t;

  fill_t fills [4][$];

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (fill_valid[p]) begin
        fill_t f;
        f.hpn = fill_hpn[24*p +: 24];
        f.dpn = fill_dpn[22*p +: 22];
        f.mapped = fill_mapped[p];
        fills[p].push_back(f);
      end
    end
  end

  int twr_done_count = 0;

  // no control output unknown once reset has been applied
  always @(posedge clk) begin
    if (cycle > 2 && $isunknown({fill_valid, fill_mapped, tbl_rd_valid, tbl_wr_valid, twr_ready, twr_done,
                                 sweep_done, ev_parity}))
      fail("control output unknown");
  end

  always @(posedge clk) begin
    if (twr_done)
      twr_done_count++;
  end

  // stimulus tasks, driven at the falling edge
  task automatic send_miss(input int port, input logic [23:0] hpn);
    @(negedge clk);
    miss_valid[port] <= 1'b1;
    miss_hpn[24*port +: 24] <= hpn;
    @(negedge clk);
    miss_valid[port] <= 1'b0;
  endtask

  task automatic expect_fill(input int port, input logic [23:0] hpn, input logic [21:0] dpn,
                             input logic mapped, input string name);
    int waited = 0;
    while (fills[port].size() == 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (fills[port].size() == 0) begin
      fail({name, ": no fill"});
      return;
    end
    begin
      fill_t f;
      f = fills[port].pop_front();
      if (f.hpn != hpn || f.mapped != mapped || (mapped && f.dpn != dpn))
        fail($sformatf("%s: fill hpn %h dpn %h mapped %0d, expected %h %h %0d", name, f.hpn, f.dpn, f.mapped,
                       hpn, dpn, mapped));
    end
  endtask

  task automatic set_entry(input int port, input logic [23:0] hpn, input logic valid, input logic [21:0] dpn);
    table_word[word_address({2'(port), hpn})] = {valid, 9'd0, dpn};
  endtask

  // directed cases
  int reads_before;
  int sweep_cycles;

  task automatic check_sweep;
    int bad = 0;
    for (int i = 0; i < 2048; i++) begin
      if (dut.g_way[0].u_way.u_macro.memory[i] !== 39'd0 || dut.g_way[1].u_way.u_macro.memory[i] !== 39'd0)
        bad++;
    end
    if (bad != 0)
      fail($sformatf("sweep left %0d sets not cleared", bad));
  endtask

  // when quiet, every valid entry matches the table and no key sits in both ways
  task automatic check_contents(input string name);
    int valid_entries = 0;
    int bad = 0;
    for (int set = 0; set < 2048; set++) begin
      logic [38:0] word [2];
      word[0] = dut.g_way[0].u_way.u_macro.memory[set];
      word[1] = dut.g_way[1].u_way.u_macro.memory[set];
      for (int w = 0; w < 2; w++) begin
        if (^word[w] == 1'b0 && word[w][37]) begin
          logic [25:0] key;
          logic [31:0] entry;
          key = {word[w][36:22], 11'(set) ^ word[w][32:22]};
          entry = table_word.exists(word_address(key)) ? table_word[word_address(key)] : 32'd0;
          valid_entries++;
          if (entry != {1'b1, 9'd0, word[w][21:0]}) begin
            bad++;
            $display("set %h way %0d key %h holds %h, table %h", set, w, key, word[w][21:0], entry);
          end
        end
      end
      if (^word[0] == 1'b0 && ^word[1] == 1'b0 && word[0][37] && word[1][37] && word[0][36:22] == word[1][36:22])
        bad++;
    end
    if (bad != 0)
      fail($sformatf("%s: %0d second-level entries stale or doubled", name, bad));
    $display("%s: %0d valid second-level entries checked", name, valid_entries);
  endtask

  // random traffic; a fill may carry any value that its entry had from the miss on
  logic [23:0] expected_hpn [4][$];
  bit          allowed [int][int];
  logic [23:0] pool [4][32];
  bit          traffic_stop = 0;
  bit          twr_taken = 0;

  always @(posedge clk) begin
    if (twr_valid && twr_ready)
      twr_taken <= 1'b1;
  end

  // half of each port's pages share three sets, so ways are evicted and set hazards occur
  task automatic fill_pool;
    logic [10:0] crowded [3] = '{11'h005, 11'h1a3, 11'h7ff};
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 32; i++) begin
        if (i % 2 == 0) begin
          logic [12:0] tag;
          logic [25:0] key;
          tag = 13'(i * 397 + p * 1021 + 77);
          key = {2'(p), tag, crowded[i % 3] ^ tag[10:0]};
          pool[p][i] = key[23:0];
        end else
          pool[p][i] = 24'(i * 131 + p * 7 + 24'h1000 * (i % 3));
        set_entry(p, pool[p][i], (i % 5) != 0, 22'(i * 977 + p * 3 + 1));
      end
    end
  endtask

  function automatic int key_of(input int port, input logic [23:0] hpn);
    return int'({2'(port), hpn});
  endfunction

  task automatic random_traffic(input int count, input bit with_updates);
    int sent = 0;
    int received = 0;
    int write_state = 0;
    int write_port;
    logic [23:0] write_hpn;
    logic [21:0] write_dpn;
    logic [31:0] write_old_entry;
    int done_mark;
    int updates = 0;
    ready_percent = 60;
    table_latency = 25;
    while ((received < count || write_state != 0) && !traffic_stop) begin
      @(negedge clk);
      if (!rst_n)
        break;
      miss_valid <= '0;
      upd_valid <= 1'b0;
      for (int p = 0; p < 4; p++) begin
        while (fills[p].size() > 0) begin
          fill_t f;
          int key;
          f = fills[p].pop_front();
          key = key_of(p, f.hpn);
          if (expected_hpn[p].size() == 0)
            fail("fill without a miss");
          else begin
            logic [23:0] hpn;
            hpn = expected_hpn[p].pop_front();
            if (f.hpn != hpn)
              fail($sformatf("port %0d fill out of order: %h, expected %h", p, f.hpn, hpn));
            else if (!allowed[key].exists(int'({f.mapped, 9'd0, f.mapped ? f.dpn : 22'd0})))
              fail($sformatf("port %0d hpn %h wrong fill %0d %h", p, f.hpn, f.mapped, f.dpn));
            allowed.delete(key);
          end
          received++;
        end
        if (sent < count && expected_hpn[p].size() < 16 && $urandom_range(3) == 0) begin
          logic [23:0] hpn;
          int key;
          hpn = pool[p][$urandom_range(31)];
          key = key_of(p, hpn);
          if (!allowed.exists(key)) begin
            logic [31:0] entry;
            entry = table_word[word_address(26'(key))];
            miss_valid[p] <= 1'b1;
            miss_hpn[24*p +: 24] <= hpn;
            expected_hpn[p].push_back(hpn);
            allowed[key][int'(entry[31] ? entry : 32'd0)] = 1'b1;
            // between a table write and its update either mapping may come back
            if (write_state != 0 && key == key_of(write_port, write_hpn))
              allowed[key][int'(write_old_entry[31] ? write_old_entry : 32'd0)] = 1'b1;
            sent++;
          end
        end
      end

      // table write, its acknowledge, then the second-level update
      if (with_updates) begin
        case (write_state)
          0:
            if (received < count && $urandom_range(30) == 0) begin
              write_port = $urandom_range(3);
              if (expected_hpn[write_port].size() > 0 && $urandom_range(1) == 0)
                write_hpn = expected_hpn[write_port][$urandom_range(expected_hpn[write_port].size() - 1)];
              else
                write_hpn = pool[write_port][$urandom_range(31)];
              write_dpn = 22'($urandom);
              write_old_entry = table_word[word_address({2'(write_port), write_hpn})];
              twr_valid <= 1'b1;
              twr_key <= {2'(write_port), write_hpn};
              twr_dpn <= write_dpn;
              twr_taken = 0;
              done_mark = twr_done_count;
              write_state = 1;
            end
          1:
            if (twr_taken) begin
              twr_valid <= 1'b0;
              write_state = 2;
            end
          2:
            if (twr_done_count == done_mark + 1) begin
              int key;
              key = key_of(write_port, write_hpn);
              upd_valid <= 1'b1;
              upd_key <= 26'(key);
              upd_dpn <= write_dpn;
              if (allowed.exists(key))
                allowed[key][int'({1'b1, 9'd0, write_dpn})] = 1'b1;
              updates++;
              write_state = 0;
            end
          default:
            write_state = 0;
        endcase
      end
      if (cycle > 400000) begin
        fail("random traffic did not finish");
        break;
      end
    end
    @(negedge clk);
    miss_valid <= '0;
    upd_valid <= 1'b0;
    twr_valid <= 1'b0;
    if (with_updates)
      $display("random traffic: %0d misses, %0d table updates", received, updates);
    ready_percent = 100;
    table_latency = 6;
  endtask

  task automatic clear_expectations;
    for (int p = 0; p < 4; p++) begin
      expected_hpn[p].delete();
      fills[p].delete();
    end
    allowed.delete();
  endtask

  int start_cycle;

  initial begin
    rst_n = 1'b0;
    table_base = 22'h001234;
    miss_valid = '0;
    miss_hpn = '0;
    twr_valid = 1'b0;
    twr_key = '0;
    twr_dpn = '0;
    upd_valid = 1'b0;
    upd_key = '0;
    upd_dpn = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    start_cycle = int'(cycle);

    // sweep
    wait (sweep_done);
    sweep_cycles = int'(cycle) - start_cycle;
    $display("sweep done after %0d cycles", sweep_cycles);
    if (sweep_cycles < 2048 || sweep_cycles > 2052)
      fail("sweep length");
    check_sweep();

    // miss, table fetch, fill
    set_entry(0, 24'h000100, 1'b1, 22'h2aaaa);
    reads_before = reads_accepted;
    send_miss(0, 24'h000100);
    expect_fill(0, 24'h000100, 22'h2aaaa, 1'b1, "miss-fetch-fill");
    if (reads_accepted != reads_before + 1)
      fail("miss-fetch-fill: table reads");

    // hit
    reads_before = reads_accepted;
    send_miss(0, 24'h000100);
    expect_fill(0, 24'h000100, 22'h2aaaa, 1'b1, "hit");
    if (reads_accepted != reads_before)
      fail("hit read the table");

    // unmapped, answered and not installed
    set_entry(1, 24'h000200, 1'b0, 22'h0);
    reads_before = reads_accepted;
    send_miss(1, 24'h000200);
    expect_fill(1, 24'h000200, 22'h0, 1'b0, "unmapped");
    send_miss(1, 24'h000200);
    expect_fill(1, 24'h000200, 22'h0, 1'b0, "unmapped again");
    if (reads_accepted != reads_before + 2)
      fail("unmapped entry was installed");

    // table write with acknowledge, then a fetch sees it
    for (int k = 0; k < 4; k++) begin
      int done_before;
      done_before = twr_done_count;
      @(negedge clk);
      twr_valid <= 1'b1;
      twr_key <= {2'd2, 24'h000300 + 24'(k)};
      twr_dpn <= 22'h11111 + 22'(k);
      @(posedge clk);
      while (!twr_ready)
        @(posedge clk);
      @(negedge clk);
      twr_valid <= 1'b0;
      repeat (20) @(posedge clk);
      if (twr_done_count != done_before + 1)
        fail("table write not acknowledged");
      if (table_word[word_address({2'd2, 24'h000300 + 24'(k)})] != {1'b1, 9'd0, 22'h11111 + 22'(k)})
        fail("table write landed wrong");
    end
    send_miss(2, 24'h000302);
    expect_fill(2, 24'h000302, 22'h11113, 1'b1, "fetch after table write");

    // update while the fetch is in flight: the table data is discarded
    set_entry(3, 24'h000400, 1'b1, 22'h00aaa);
    hold_responses = 1;
    reads_before = reads_accepted;
    send_miss(3, 24'h000400);
    while (reads_accepted == reads_before)
      @(posedge clk);
    set_entry(3, 24'h000400, 1'b1, 22'h0bbbb);
    @(negedge clk);
    upd_valid <= 1'b1;
    upd_key <= {2'd3, 24'h000400};
    upd_dpn <= 22'h0bbbb;
    @(negedge clk);
    upd_valid <= 1'b0;
    repeat (5) @(posedge clk);
    hold_responses = 0;
    expect_fill(3, 24'h000400, 22'h0bbbb, 1'b1, "stale fetch");
    reads_before = reads_accepted;
    send_miss(3, 24'h000400);
    expect_fill(3, 24'h000400, 22'h0bbbb, 1'b1, "hit after update");
    if (reads_accepted != reads_before)
      fail("update was not installed");

    // parity error: miss, refetch and event
    begin
      logic [10:0] set;
      logic [25:0] key;
      int parity_before;
      key = {2'd0, 24'h000100};
      set = key[10:0] ^ key[21:11];
      parity_before = parity_events;
      if (dut.g_way[0].u_way.u_macro.memory[set][37])
        dut.g_way[0].u_way.u_macro.memory[set][5] = !dut.g_way[0].u_way.u_macro.memory[set][5];
      if (dut.g_way[1].u_way.u_macro.memory[set][37])
        dut.g_way[1].u_way.u_macro.memory[set][5] = !dut.g_way[1].u_way.u_macro.memory[set][5];
      reads_before = reads_accepted;
      send_miss(0, 24'h000100);
      expect_fill(0, 24'h000100, 22'h2aaaa, 1'b1, "parity refetch");
      if (reads_accepted != reads_before + 1)
        fail("parity error did not refetch");
      if (parity_events != parity_before + 1)
        fail("parity event count");
      if (^dut.g_way[0].u_way.u_macro.memory[set] !== 1'b0 || ^dut.g_way[1].u_way.u_macro.memory[set] !== 1'b0)
        fail("word with bad parity left in place");
    end

    // a key in way 1 is updated in place, not doubled into way 0
    begin
      logic [25:0] key_a;
      logic [25:0] key_b;
      key_a = {15'h0123, 11'h2aa ^ 11'h123};
      key_b = {15'h0456, 11'h2aa ^ 11'h456};
      set_entry(int'(key_a[25:24]), key_a[23:0], 1'b1, 22'h00a01);
      set_entry(int'(key_b[25:24]), key_b[23:0], 1'b1, 22'h00b01);
      send_miss(int'(key_a[25:24]), key_a[23:0]);
      expect_fill(int'(key_a[25:24]), key_a[23:0], 22'h00a01, 1'b1, "way 0 fill");
      send_miss(int'(key_b[25:24]), key_b[23:0]);
      expect_fill(int'(key_b[25:24]), key_b[23:0], 22'h00b01, 1'b1, "way 1 fill");
      if (dut.g_way[1].u_way.u_macro.memory[11'h2aa][36:22] !== key_b[25:11])
        fail("second key not in way 1");
      set_entry(int'(key_b[25:24]), key_b[23:0], 1'b1, 22'h00b02);
      @(negedge clk);
      upd_valid <= 1'b1;
      upd_key <= key_b;
      upd_dpn <= 22'h00b02;
      @(negedge clk);
      upd_valid <= 1'b0;
      repeat (10) @(posedge clk);
      check_contents("update in way 1");
    end

    // a bad word in way 1 beside an invalid way 0 is the one replaced
    begin
      logic [25:0] key_c;
      logic [38:0] word;
      key_c = {15'h0789, 11'h111 ^ 11'h789};
      word = {1'b0, 1'b1, key_c[25:11], 22'h00c01};
      word[38] = ^word[37:0];
      word[3] = !word[3];
      dut.g_way[1].u_way.u_macro.memory[11'h111] = word;
      set_entry(int'(key_c[25:24]), key_c[23:0], 1'b1, 22'h00c02);
      send_miss(int'(key_c[25:24]), key_c[23:0]);
      expect_fill(int'(key_c[25:24]), key_c[23:0], 22'h00c02, 1'b1, "refetch beside an invalid way");
      repeat (5) @(posedge clk);
      if (^dut.g_way[1].u_way.u_macro.memory[11'h111] !== 1'b0 || dut.g_way[0].u_way.u_macro.memory[11'h111][37])
        fail("bad word in way 1 not replaced");
    end

    // random traffic with stalls, then with table writes and updates
    fill_pool();
    random_traffic(600, 1'b0);
    repeat (50) @(posedge clk);
    check_contents("after reads");
    random_traffic(1500, 1'b1);
    repeat (50) @(posedge clk);
    check_contents("after updates");
    $display("%0d table reads in all", reads_accepted);

    // core reset in mid-traffic, and a miss in the first cycle after it
    fork
      random_traffic(100000, 1'b1);
      begin
        repeat (700) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        clear_expectations();
        miss_valid = 4'b0100;
        miss_hpn = {24'h0, 24'h00beef, 48'h0};
        rst_n = 1'b1;
        start_cycle = int'(cycle);
        @(negedge clk);
        miss_valid = '0;
      end
    join
    wait (sweep_done);
    if (int'(cycle) - start_cycle < 2048 || int'(cycle) - start_cycle > 2052)
      fail("sweep after reset");
    for (int p = 0; p < 4; p++)
      if (fills[p].size() != 0)
        fail("fill during the sweep");
    check_sweep();
    set_entry(2, 24'h00beef, 1'b1, 22'h0cafe);
    expect_fill(2, 24'h00beef, 22'h0cafe, 1'b1, "miss in the first cycle after reset");
    random_traffic(300, 1'b1);
    repeat (50) @(posedge clk);
    check_contents("after reset");

    repeat (20) @(posedge clk);
    for (int p = 0; p < 4; p++)
      if (fills[p].size() != 0)
        fail("unexpected fills");
    if (errors == 0)
      $display("PASS tb_l2_cache");
    else
      $display("FAIL tb_l2_cache: %0d errors", errors);
    $finish;
  end

endmodule
