module fill_commit_tb;

  localparam int WAYS = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        host_enable = 1'b0;
  logic        hreq_valid = 1'b0;
  logic        hreq_ready;
  logic [79:0] hreq_hdr = '0;
  logic        hcpl_valid;
  logic [19:0] hcpl_hdr;
  logic        freq_valid;
  logic [79:0] freq_hdr;
  logic        freq_credit = 1'b0;
  logic        fcpl_valid = 1'b0;
  logic [19:0] fcpl_hdr = '0;
  logic        fcpl_credit;
  logic        miss_valid;
  logic [23:0] miss_hpn;
  logic        fill_valid = 1'b0;
  logic [23:0] fill_hpn = '0;
  logic [21:0] fill_dpn = '0;
  logic        fill_mapped = 1'b0;
  logic        fence_valid = 1'b0;
  logic        fence_en = 1'b0;
  logic        fence_slot = 1'b0;
  logic [23:0] fence_hpn = '0;
  logic        commit_valid = 1'b0;
  logic        commit_en = 1'b0;
  logic        commit_slot = 1'b0;
  logic [21:0] commit_dpn = '0;
  logic        commit_done;
  logic        drained;
  logic [1:0]  drained_epoch;
  logic        sweep_done;
  logic        ev_corrected;
  logic        ev_uncorrectable;
  logic        ev_miss;
  logic [1:0]  scan_out;

  always #500 clk = ~clk;

  dmig_port #(
    .REMAP_WAYS (WAYS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out),
    .host_enable      (host_enable),
    .hreq_valid       (hreq_valid),
    .hreq_ready       (hreq_ready),
    .hreq_hdr         (hreq_hdr),
    .hcpl_valid       (hcpl_valid),
    .hcpl_ready       (1'b1),
    .hcpl_hdr         (hcpl_hdr),
    .freq_valid       (freq_valid),
    .freq_hdr         (freq_hdr),
    .freq_credit      (freq_credit),
    .fcpl_valid       (fcpl_valid),
    .fcpl_hdr         (fcpl_hdr),
    .fcpl_credit      (fcpl_credit),
    .miss_valid       (miss_valid),
    .miss_hpn         (miss_hpn),
    .fill_valid       (fill_valid),
    .fill_hpn         (fill_hpn),
    .fill_dpn         (fill_dpn),
    .fill_mapped      (fill_mapped),
    .fence_valid      (fence_valid),
    .fence_en         (fence_en),
    .fence_slot       (fence_slot),
    .fence_hpn        (fence_hpn),
    .commit_valid     (commit_valid),
    .commit_en        (commit_en),
    .commit_slot      (commit_slot),
    .commit_dpn       (commit_dpn),
    .commit_done      (commit_done),
    .drained          (drained),
    .drained_epoch    (drained_epoch),
    .sweep_done       (sweep_done),
    .ev_corrected     (ev_corrected),
    .ev_uncorrectable (ev_uncorrectable),
    .ev_miss          (ev_miss)
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // four pages of set 3c, the last one moved
  localparam logic [23:0] PAGE_A = 24'h11113c;
  localparam logic [23:0] PAGE_B = 24'h22223c;
  localparam logic [23:0] PAGE_C = 24'h33333c;
  localparam logic [23:0] MOVED  = 24'h44443c;
  localparam logic [21:0] OLD_DPN = 22'h0d0004;
  localparam logic [21:0] NEW_DPN = 22'h0e0005;

  logic [21:0] table_dpn [logic [23:0]];

  initial begin
    table_dpn[PAGE_A] = 22'h0a0001;
    table_dpn[PAGE_B] = 22'h0b0002;
    table_dpn[PAGE_C] = 22'h0c0003;
    table_dpn[MOVED]  = OLD_DPN;
  end

  // fabric requests, with the host tag carried in the attributes
  logic [21:0] sent_dpn [int];
  int          pending_credits = 0;
  logic [7:0]  completion_ids [$];
  int          completion_due [$];
  int          completion_credits = 8;
  int          host_completions = 0;

  always @(posedge clk) begin
    if (freq_valid && rst_n) begin
      int tag;
      tag = int'(freq_hdr[65:56]);
      sent_dpn[tag] = freq_hdr[33:12];
      $display("cycle %0d: fabric request tag %0d dpn %h", cycle, tag, freq_hdr[33:12]);
      pending_credits++;
      completion_ids.push_back(freq_hdr[43:36]);
      completion_due.push_back(cycle + 4);
    end
    if (fcpl_credit && rst_n)
      completion_credits++;
    if (hcpl_valid && rst_n)
      host_completions++;
  end

  always @(negedge clk) begin
    freq_credit <= pending_credits > 0;
    if (pending_credits > 0)
      pending_credits--;
  end

  always @(negedge clk) begin
    fcpl_valid <= 1'b0;
    if ((completion_ids.size() != 0) && (completion_due[0] <= cycle) && (completion_credits > 0)) begin
      fcpl_valid <= 1'b1;
      fcpl_hdr   <= {8'h00, 2'b00, 2'b11, completion_ids.pop_front()};
      void'(completion_due.pop_front());
      completion_credits--;
    end
  end

  // miss requests seen
  int miss_count [logic [23:0]];

  always @(posedge clk) begin
    if (miss_valid && rst_n) begin
      $display("cycle %0d: miss hpn %h", cycle, miss_hpn);
      if (miss_count.exists(miss_hpn))
        miss_count[miss_hpn]++;
      else
        miss_count[miss_hpn] = 1;
    end
  end

  // the target case: fill and commit of one page offered to the write path in one cycle
  int aligned = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_remap_cache.u_write_path.commit_valid && dut.u_remap_cache.u_write_path.fill_valid
        && (dut.u_remap_cache.u_write_path.fill_set == dut.u_remap_cache.u_write_path.commit_set)
        && (dut.u_remap_cache.u_write_path.fill_word[37:22] == dut.u_remap_cache.u_write_path.commit_word[37:22])) begin
      aligned++;
      $display("cycle %0d: fill of hpn %h to way %0d in the write slot of its commit to way %0d", cycle,
               dut.fill_ready_hpn, dut.u_remap_cache.u_write_path.fill_way, dut.u_remap_cache.u_write_path.commit_way);
    end
  end

  // tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // returns the edge of the transfer
  task automatic send(input logic [23:0] hpn, input int tag, output int accepted);
    int start;
    @(negedge clk);
    hreq_valid           = 1'b1;
    hreq_hdr             = '0;
    hreq_hdr[11:0]       = 12'(tag * 16);
    hreq_hdr[35:12]      = hpn;
    hreq_hdr[45:36]      = 10'(tag);
    hreq_hdr[51:46]      = 6'd8;
    hreq_hdr[65:56]      = 10'(tag);
    start = cycle;
    while (!hreq_ready && (cycle - start < 100))
      @(negedge clk);
    if (!hreq_ready)
      fail($sformatf("request tag %0d not taken", tag));
    @(posedge clk);
    accepted = cycle;
    @(negedge clk);
    hreq_valid = 1'b0;
  endtask

  task automatic wait_sent(input int tag, input int limit);
    int start;
    start = cycle;
    while (!sent_dpn.exists(tag) && (cycle - start < limit))
      @(posedge clk);
    if (!sent_dpn.exists(tag))
      fail($sformatf("tag %0d not sent within %0d cycles", tag, limit));
  endtask

  task automatic wait_miss(input logic [23:0] hpn, input int limit);
    int start;
    start = cycle;
    while (!miss_count.exists(hpn) && (cycle - start < limit))
      @(posedge clk);
    if (!miss_count.exists(hpn))
      fail($sformatf("no miss for hpn %h within %0d cycles", hpn, limit));
  endtask

  task automatic fill(input logic [23:0] hpn, input logic [21:0] dpn);
    @(negedge clk);
    fill_valid  = 1'b1;
    fill_hpn    = hpn;
    fill_dpn    = dpn;
    fill_mapped = 1'b1;
    @(negedge clk);
    fill_valid = 1'b0;
  endtask

  task automatic cold_page(input logic [23:0] hpn, input int tag);
    int accepted;
    send(hpn, tag, accepted);
    wait_miss(hpn, 40);
    fill(hpn, table_dpn[hpn]);
    wait_sent(tag, 40);
    if (sent_dpn.exists(tag) && (sent_dpn[tag] != table_dpn[hpn]))
      fail($sformatf("tag %0d sent with %h, table holds %h", tag, sent_dpn[tag], table_dpn[hpn]));
  endtask

  // ways of a set that hold a tag, read from the macro models
  logic [63:0] way_word [WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : g_probe
    assign way_word[way] = dut.u_remap_cache.g_way[way].u_ram.u_macro.memory[MOVED[7:0]];
  end

  function automatic int copies_of(input logic [23:0] hpn);
    copies_of = 0;
    for (int way = 0; way < WAYS; way++)
      if (way_word[way][38] && (way_word[way][37:22] == hpn[23:8]))
        copies_of++;
  endfunction

  task automatic show_set(input string when);
    for (int way = 0; way < WAYS; way++)
      $display("%s: set %h way %0d valid %0d tag %h dpn %h", when, MOVED[7:0], way, way_word[way][38], way_word[way][37:22], way_word[way][21:0]);
  endtask

  // test sequence
  initial begin
    int accepted;
    int start;
    int done_edge;
    int commit_edge;

    // reset and sweep
    wait_cycles(16);
    @(negedge clk);
    rst_n       = 1'b1;
    host_enable = 1'b1;
    start = cycle;
    while (!sweep_done && (cycle - start < 400))
      @(posedge clk);
    if (!sweep_done)
      fail("no sweep_done");

    // three pages fill the set, the victim stays at way 0
    cold_page(PAGE_A, 1);
    cold_page(PAGE_B, 2);
    cold_page(PAGE_C, 3);
    wait_cycles(20);
    show_set("set full");
    if ((copies_of(PAGE_A) != 1) || (copies_of(PAGE_B) != 1) || (copies_of(PAGE_C) != 1))
      fail("set not filled by the three pages");

    // the moved page is taken one edge before its fence, so its lookup passes the fence compare and misses
    send(MOVED, 10, accepted);
    fence_valid = 1'b1;
    fence_en    = 1'b1;
    fence_slot  = 1'b0;
    fence_hpn   = MOVED;
    @(negedge clk);
    fence_valid = 1'b0;
    fence_en    = 1'b0;
    wait_miss(MOVED, 20);

    // drain of the new epoch, as the engine waits for it before the copy
    start = cycle;
    while (!(drained && (drained_epoch == 2'd1)) && (cycle - start < 200))
      @(posedge clk);
    if (!(drained && (drained_epoch == 2'd1)))
      fail("no drain report for epoch 1");
    wait_cycles(20);
    if (sent_dpn.exists(10))
      fail("request to the fenced page left before the commit");

    // the fill answers the miss with the old mapping two edges ahead of the commit, so both plan the same write slot
    @(negedge clk);
    fill_valid  = 1'b1;
    fill_hpn    = MOVED;
    fill_dpn    = OLD_DPN;
    fill_mapped = 1'b1;
    @(negedge clk);
    fill_valid = 1'b0;
    @(negedge clk);
    commit_valid = 1'b1;
    commit_en    = 1'b1;
    commit_slot  = 1'b0;
    commit_dpn   = NEW_DPN;
    @(posedge clk);
    commit_edge = cycle;
    @(negedge clk);
    commit_valid = 1'b0;
    commit_en    = 1'b0;
    table_dpn[MOVED] = NEW_DPN;
    start = cycle;
    while (!commit_done && (cycle - start < 10))
      @(posedge clk);
    if (!commit_done)
      fail("no commit_done");
    done_edge = cycle;
    $display("commit sampled at edge %0d, commit_done at edge %0d", commit_edge, done_edge);
    if (aligned == 0)
      fail("the fill did not reach the write path in the write slot of the commit");

    // the parked request and two new ones must leave with the new mapping
    wait_sent(10, 60);
    for (int tag = 11; tag < 13; tag++) begin
      send(MOVED, tag, accepted);
      wait_sent(tag, 60);
    end
    for (int tag = 10; tag < 13; tag++)
      if (sent_dpn.exists(tag) && (sent_dpn[tag] != NEW_DPN))
        fail($sformatf("tag %0d to the moved page sent with dpn %h after the commit of %h", tag, sent_dpn[tag], NEW_DPN));

    wait_cycles(20);
    show_set("after the commit");
    if (copies_of(MOVED) != 1)
      fail($sformatf("moved page held in %0d ways", copies_of(MOVED)));
    for (int way = 0; way < WAYS; way++)
      if (way_word[way][38] && (way_word[way][37:22] == MOVED[23:8]) && (way_word[way][21:0] != NEW_DPN))
        fail($sformatf("way %0d holds the moved page with dpn %h", way, way_word[way][21:0]));
    if (host_completions != 6)
      fail($sformatf("%0d host completions for 6 requests", host_completions));

    if (errors == 0)
      $display("PASS fill_commit_tb");
    else
      $display("FAIL fill_commit_tb: %0d errors", errors);
    if (errors != 0)
      $fatal(1, "fill_commit_tb failed");
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL fill_commit_tb: time limit");
    $fatal(1, "fill_commit_tb time limit");
  end

endmodule
