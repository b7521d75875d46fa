module fence_release_tb;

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

  // one page and one set a round, so every round starts from a cached old mapping
  localparam int FIRST_OFFSET = -3;
  localparam int LAST_OFFSET  = 4;
  localparam int ROUNDS       = LAST_OFFSET - FIRST_OFFSET + 1;

  function automatic logic [23:0] page_of(input int round);
    page_of = 24'h7b5540 + 24'h010001 * round;
  endfunction

  function automatic logic [21:0] old_dpn_of(input int round);
    old_dpn_of = 22'h0c0010 + 22'(round);
  endfunction

  function automatic logic [21:0] new_dpn_of(input int round);
    new_dpn_of = 22'h0d0020 + 22'(round);
  endfunction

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

  task automatic cold_page(input logic [23:0] hpn, input logic [21:0] dpn, input int tag);
    int accepted;
    send(hpn, tag, accepted);
    wait_miss(hpn, 40);
    fill(hpn, dpn);
    wait_sent(tag, 40);
    if (sent_dpn.exists(tag) && (sent_dpn[tag] != dpn))
      fail($sformatf("tag %0d sent with %h, table holds %h", tag, sent_dpn[tag], dpn));
  endtask

  task automatic fence(input logic slot, input logic [23:0] hpn);
    @(negedge clk);
    fence_valid = 1'b1;
    fence_en    = 1'b1;
    fence_slot  = slot;
    fence_hpn   = hpn;
    @(negedge clk);
    fence_valid = 1'b0;
    fence_en    = 1'b0;
  endtask

  // returns the edge that samples the commit
  task automatic commit(input logic slot, input logic [21:0] dpn, output int sampled);
    @(negedge clk);
    commit_valid = 1'b1;
    commit_en    = 1'b1;
    commit_slot  = slot;
    commit_dpn   = dpn;
    @(posedge clk);
    sampled = cycle;
    @(negedge clk);
    commit_valid = 1'b0;
    commit_en    = 1'b0;
  endtask

  task automatic wait_drained(input logic [1:0] epoch, input int limit);
    int start;
    start = cycle;
    while (!(drained && (drained_epoch == epoch)) && (cycle - start < limit))
      @(posedge clk);
    if (!(drained && (drained_epoch == epoch)))
      fail($sformatf("no drain report for epoch %0d", epoch));
  endtask

  // test sequence
  initial begin
    int start;
    int hits_capture;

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

    hits_capture = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      logic [23:0] page;
      logic [21:0] old_dpn;
      logic [21:0] new_dpn;
      logic        slot;
      int          offset;
      int          warm_tag;
      int          tag;
      int          check_tag;
      int          accepted;
      int          sampled;
      int          done_edge;

      page      = page_of(round);
      old_dpn   = old_dpn_of(round);
      new_dpn   = new_dpn_of(round);
      slot      = 1'(round);
      offset    = FIRST_OFFSET + round;
      warm_tag  = 100 + 3 * round;
      tag       = warm_tag + 1;
      check_tag = warm_tag + 2;

      // warm the page with the old mapping
      cold_page(page, old_dpn, warm_tag);
      wait_cycles(10);

      // fence and drain, as the engine does before the copy
      fence(slot, page);
      wait_drained(2'(round + 1), 200);
      wait_cycles(10);

      // the request is driven offset cycles after the cycle in which commit_valid is driven
      fork
        begin
          repeat (-FIRST_OFFSET) @(negedge clk);
          commit(slot, new_dpn, sampled);
        end
        begin
          repeat (offset - FIRST_OFFSET) @(negedge clk);
          send(page, tag, accepted);
        end
      join
      start = cycle;
      while (!commit_done && (cycle - start < 10))
        @(posedge clk);
      if (!commit_done)
        fail($sformatf("round %0d: no commit_done", round));
      done_edge = cycle;
      $display("round %0d: request driven at offset %0d, accepted %0d edges after the commit edge, commit_done %0d edges after it",
               round, offset, accepted - sampled, done_edge - sampled);

      // a transfer at the edge that samples the commit reaches R0 in the capture cycle
      if (accepted == sampled)
        hits_capture++;

      // every request after the fence leaves with the new mapping, and so does a later hit
      wait_sent(tag, 80);
      if (sent_dpn.exists(tag) && (sent_dpn[tag] != new_dpn))
        fail($sformatf("round %0d: tag %0d accepted %0d edges after the commit edge sent with dpn %h, commit holds %h",
                       round, tag, accepted - sampled, sent_dpn[tag], new_dpn));
      send(page, check_tag, accepted);
      wait_sent(check_tag, 40);
      if (sent_dpn.exists(check_tag) && (sent_dpn[check_tag] != new_dpn))
        fail($sformatf("round %0d: tag %0d after the commit sent with dpn %h, commit holds %h",
                       round, check_tag, sent_dpn[check_tag], new_dpn));
      wait_cycles(20);
    end

    if (hits_capture == 0)
      fail("no request was taken at the edge that samples the commit");
    if (host_completions != 3 * ROUNDS)
      fail($sformatf("%0d host completions for %0d requests", host_completions, 3 * ROUNDS));

    if (errors == 0)
      $display("PASS fence_release_tb");
    else
      $display("FAIL fence_release_tb: %0d errors", errors);
    if (errors != 0)
      $fatal(1, "fence_release_tb failed");
    $finish;
  end

  initial begin
    #4000000;
    $display("FAIL fence_release_tb: time limit");
    $fatal(1, "fence_release_tb time limit");
  end

endmodule
