module dmig_port_tb #(
  parameter int WAYS = 4
);

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        host_enable = 1'b0;
  logic        hreq_valid = 1'b0;
  logic        hreq_ready;
  logic [79:0] hreq_hdr = '0;
  logic        hcpl_valid;
  logic        hcpl_ready = 1'b1;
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
    .hcpl_ready       (hcpl_ready),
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

  // outputs count only while the port is out of reset on both sides of its local stage
  logic live;

  assign live = rst_n && dut.reset_n;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // device mapping held by the table model
  logic [21:0] mapping [logic [23:0]];

  // request records, indexed by host tag
  // the tag also rides in the attribute field, so a fabric request names its host request
  typedef struct {
    logic [79:0] header;
    int          accepted;
    int          sent;
    bit          active;
    bit          unmapped;
    bit          to_fabric;
    logic [1:0]  status;
    logic [7:0]  info;
    logic [21:0] dpn;
    logic [7:0]  id;
  } request_record;

  request_record requests [1024];
  logic [79:0]   host_queue [$];
  int            next_tag = 0;
  int            accepted_count = 0;
  int            completed_count = 0;
  int            fabric_count = 0;
  int            last_accept = 0;
  bit            host_pause = 1'b0;

  function automatic logic [79:0] make_header(input logic [23:0] hpn, input int tag, input logic [3:0] opcode);
    logic [79:0] header;
    header        = '0;
    header[11:0]  = 12'(tag * 7);
    header[35:12] = hpn;
    header[45:36] = 10'(tag);
    header[51:46] = 6'(tag % 64);
    header[55:52] = opcode;
    header[79:56] = {14'(tag * 3), 10'(tag)};
    return header;
  endfunction

  task automatic send(input logic [23:0] hpn);
    host_queue.push_back(make_header(hpn, next_tag, 4'(next_tag % 2)));
    next_tag = (next_tag + 1) % 1024;
  endtask

  // host request side
  always @(negedge clk) begin
    hreq_valid <= (host_queue.size() != 0) && !host_pause && rst_n;
    if (host_queue.size() != 0)
      hreq_hdr <= host_queue[0];
  end

  always @(posedge clk) begin
    if (hreq_valid && hreq_ready && live) begin
      int tag;
      tag = int'(hreq_hdr[45:36]);
      if (requests[tag].active)
        fail($sformatf("tag %0d reused while active", tag));
      requests[tag].header    = hreq_hdr;
      requests[tag].accepted  = cycle;
      requests[tag].sent      = -1;
      requests[tag].active    = 1'b1;
      requests[tag].unmapped  = !mapping.exists(hreq_hdr[35:12]);
      requests[tag].to_fabric = 1'b0;
      void'(host_queue.pop_front());
      accepted_count++;
      last_accept = cycle;
    end
  end

  // fabric side: the freq FIFO of the top with a random fabric ready
  logic [7:0]  fabric_fifo [$];
  int          fabric_ready_percent = 100;
  int          fabric_latency = 4;
  typedef struct {
    int         due;
    logic [7:0] id;
    logic [1:0] status;
    logic [7:0] info;
  } completion_record;
  completion_record pending_completions [$];
  int          outstanding_ids [logic [7:0]];
  int          fcpl_credits = 8;
  int          hit_latency [$];
  logic [21:0] expected_new_dpn [logic [23:0]];
  int          fence_edge [logic [23:0]];
  int          last_page_accept [logic [23:0]];
  logic [21:0] forbid_old [logic [23:0]];

  always @(posedge clk) begin
    if (freq_valid && live) begin
      int tag;
      logic [7:0] id;
      logic [23:0] hpn;
      tag = int'(freq_hdr[65:56]);
      id  = freq_hdr[43:36];
      fabric_count++;
      if (!requests[tag].active || requests[tag].to_fabric)
        fail($sformatf("fabric request for tag %0d that is not waiting", tag));
      hpn = requests[tag].header[35:12];
      if ((freq_hdr[79:46] != requests[tag].header[79:46]) || (freq_hdr[11:0] != requests[tag].header[11:0]))
        fail($sformatf("tag %0d: fabric header fields changed", tag));
      if ((freq_hdr[35:34] != 2'b00) || (freq_hdr[45:44] != 2'b00))
        fail($sformatf("tag %0d: reserved fabric bits set", tag));
      if (requests[tag].unmapped)
        fail($sformatf("tag %0d: unmapped page reached the fabric", tag));
      else if (expected_new_dpn.exists(hpn) && (requests[tag].accepted > fence_edge[hpn])) begin
        if (freq_hdr[33:12] != expected_new_dpn[hpn])
          fail($sformatf("tag %0d: accepted after the fence but dpn %h is not the committed %h", tag, freq_hdr[33:12], expected_new_dpn[hpn]));
      end else if (mapping.exists(hpn) && (freq_hdr[33:12] != mapping[hpn]) && !expected_new_dpn.exists(hpn))
        fail($sformatf("tag %0d: dpn %h, table holds %h", tag, freq_hdr[33:12], mapping[hpn]));
      if (outstanding_ids.exists(id))
        fail($sformatf("transaction id %0d issued twice", id));
      if (forbid_old.exists(hpn) && (freq_hdr[33:12] == forbid_old[hpn]))
        fail($sformatf("tag %0d used the old mapping after the drain", tag));
      if (last_page_accept.exists(hpn) && (last_page_accept[hpn] > requests[tag].accepted))
        fail($sformatf("tag %0d overtook an older request to page %h", tag, hpn));
      last_page_accept[hpn] = requests[tag].accepted;
      outstanding_ids[id]     = tag;
      requests[tag].to_fabric = 1'b1;
      requests[tag].sent      = cycle;
      requests[tag].dpn       = freq_hdr[33:12];
      requests[tag].id        = id;
      hit_latency.push_back(cycle - requests[tag].accepted);
      if (fabric_fifo.size() >= 8)
        fail("fabric request without a credit");
      fabric_fifo.push_back(id);
    end
  end

  // the fabric takes a request and answers it later
  always @(negedge clk) begin
    freq_credit <= 1'b0;
    if ((fabric_fifo.size() != 0) && (($urandom % 100) < fabric_ready_percent) && rst_n) begin
      completion_record completion;
      completion.id     = fabric_fifo.pop_front();
      completion.due    = cycle + fabric_latency + int'($urandom % 3);
      completion.status = 2'($urandom % 4 == 0 ? 1 : 0);
      completion.info   = 8'($urandom);
      pending_completions.push_back(completion);
      freq_credit <= 1'b1;
    end
  end

  // completion FIFO of the top, forwarded on credit
  always @(negedge clk) begin
    fcpl_valid <= 1'b0;
    if ((fcpl_credits > 0) && (pending_completions.size() != 0) && (pending_completions[0].due <= cycle) && rst_n) begin
      completion_record completion;
      int tag;
      completion = pending_completions.pop_front();
      tag = outstanding_ids[completion.id];
      requests[tag].status = completion.status;
      requests[tag].info   = completion.info;
      outstanding_ids.delete(completion.id);
      fcpl_valid   <= 1'b1;
      fcpl_hdr     <= {completion.info, completion.status, 2'b11, completion.id};
      fcpl_credits = fcpl_credits - 1;
    end
  end

  always @(posedge clk) begin
    if (fcpl_credit && live)
      fcpl_credits = fcpl_credits + 1;
  end

  // host completions
  int  hcpl_ready_percent = 100;
  int  error_completions = 0;

  always @(negedge clk)
    hcpl_ready <= ($urandom % 100) < hcpl_ready_percent;

  always @(posedge clk) begin
    if (hcpl_valid && hcpl_ready && live) begin
      int tag;
      tag = int'(hcpl_hdr[9:0]);
      if (!requests[tag].active)
        fail($sformatf("completion for tag %0d that is not active", tag));
      else if (requests[tag].unmapped) begin
        if ((hcpl_hdr[11:10] != 2'd2) || (hcpl_hdr[19:12] != 8'd0) || requests[tag].to_fabric)
          fail($sformatf("tag %0d: unmapped page answered with %h", tag, hcpl_hdr));
        error_completions++;
      end else if (!requests[tag].to_fabric)
        fail($sformatf("tag %0d completed before its fabric request", tag));
      else if ((hcpl_hdr[11:10] != requests[tag].status) || (hcpl_hdr[19:12] != requests[tag].info))
        fail($sformatf("tag %0d: completion %h, fabric gave status %0d info %h", tag, hcpl_hdr, requests[tag].status, requests[tag].info));
      requests[tag].active = 1'b0;
      completed_count++;
    end
  end

  // second level and table: misses answered in order
  typedef struct {
    int          due;
    logic [23:0] hpn;
  } miss_record;
  miss_record  miss_queue [$];
  bit          outstanding_miss [logic [23:0]];
  int          fill_latency = 6;
  bit          fill_hold = 1'b0;
  logic [21:0] fill_override [logic [23:0]];
  int          miss_count = 0;

  always @(posedge clk) begin
    if (miss_valid && live) begin
      miss_record miss;
      if (outstanding_miss.exists(miss_hpn))
        fail($sformatf("second miss for hpn %h while one is outstanding", miss_hpn));
      outstanding_miss[miss_hpn] = 1'b1;
      miss.due = cycle + fill_latency;
      miss.hpn = miss_hpn;
      miss_queue.push_back(miss);
      miss_count++;
    end
    if (live && (ev_miss != miss_valid))
      fail("miss event differs from the miss request");
  end

  always @(negedge clk) begin
    fill_valid <= 1'b0;
    if ((miss_queue.size() != 0) && (miss_queue[0].due <= cycle) && !fill_hold && rst_n) begin
      miss_record miss;
      miss = miss_queue.pop_front();
      outstanding_miss.delete(miss.hpn);
      fill_valid  <= 1'b1;
      fill_hpn    <= miss.hpn;
      fill_mapped <= mapping.exists(miss.hpn);
      fill_dpn    <= fill_override.exists(miss.hpn) ? fill_override[miss.hpn] : mapping.exists(miss.hpn) ? mapping[miss.hpn] : 22'h3fffff;
    end
  end

  // status events
  int corrected_events = 0;
  int uncorrectable_events = 0;

  always @(posedge clk) begin
    if (ev_corrected && live)
      corrected_events++;
    if (ev_uncorrectable && live)
      uncorrectable_events++;
  end

  // tag-record sharing seen at the macro
  int shared_accesses = 0;
  int lone_requests = 0;
  int lone_completions = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_completion.request_valid && dut.u_completion.fabric_pop)
      shared_accesses++;
    else if (rst_n && dut.u_completion.request_valid)
      lone_requests++;
    else if (rst_n && dut.u_completion.fabric_pop)
      lone_completions++;
  end

  // host_enable is registered at the boundary and ready is registered again
  logic [1:0] host_enable_seen = '0;

  always @(posedge clk)
    host_enable_seen <= {host_enable_seen[0], host_enable};

  // protocol checks inside the port
  always @(posedge clk) begin
    if (live) begin
      if (commit_valid && commit_en && (dut.probe_pending[commit_slot] || ((dut.stage_probe & dut.stage_valid) != '0) || dut.probe_result))
        fail("commit before the fence probe of its slot finished");
      if (hreq_ready && !host_enable_seen[1])
        fail("host ready two edges after host_enable fell");
      if (dut.u_completion.id_take && !dut.u_completion.u_free_list.available)
        fail("request at the output stage without a free transaction id");
      if (dut.u_hold_queue.park_valid && !dut.u_hold_queue.park_replay && (dut.u_hold_queue.alloc_onehot == '0))
        fail("hold queue full at a new park");
      if (dut.u_output_queue.push_queued && (dut.u_output_queue.count == 4'd8))
        fail("output queue overflow");
      if (dut.u_completion.host_push && (dut.u_completion.host_count == 3'd4) && !dut.u_completion.host_pop)
        fail("host completion queue overflow");
      if (fcpl_valid && (dut.u_completion.buffer_count == 4'd8))
        fail("completion buffer overflow");
      for (int epoch = 0; epoch < 4; epoch++)
        if (dut.u_epoch.in_flight[epoch] > 9'd300)
          fail("epoch counter wrapped below zero");
      if (dut.fill_valid_q && ($countones(dut.u_hold_queue.fill_owner) != 1))
        fail("fill without exactly one waiting owner");
    end
  end

  // the victim moves round robin over the ways, once per miss that takes it
  int victim_model = 0;

  always @(posedge clk) begin
    if (!live)
      victim_model = 0;
    else if (dut.result_valid && dut.result_miss && dut.result_victim) begin
      if (int'(dut.result_way) != victim_model)
        fail($sformatf("miss placed at victim way %0d, expected %0d", dut.result_way, victim_model));
      victim_model = (victim_model + 1) % WAYS;
    end
  end

  // what the run reached
  int fills_written = 0;
  int fills_dropped = 0;
  int fills_unmapped = 0;
  int fills_beside_commit = 0;
  int fills_deferred = 0;
  int replays = 0;
  int fenced_parks = 0;
  int blocked_parks = 0;
  int most_parked = 0;
  int most_queued = 0;
  int no_credit_cycles = 0;
  int most_ids = 0;
  int host_stall_cycles = 0;

  always @(posedge clk) begin
    if (live) begin
      if (dut.fill_done && dut.fill_accept)
        fills_written++;
      if (dut.fill_done && dut.fill_drop)
        fills_dropped++;
      if (dut.fill_done && dut.fill_unmapped)
        fills_unmapped++;
      if (dut.fill_accept && dut.plan_commit_now)
        fills_beside_commit++;
      if (dut.fill_offer && !dut.fill_accept && dut.plan_commit_now)
        fills_deferred++;
      if (dut.plan_replay_now)
        replays++;
      if (dut.lookup_park && (dut.result_fence != 2'b00))
        fenced_parks++;
      if (dut.stage_valid[3] && !dut.stage_probe[3] && dut.query_blocked)
        blocked_parks++;
      if ($countones(dut.u_hold_queue.valid) > most_parked)
        most_parked = $countones(dut.u_hold_queue.valid);
      if (int'(dut.u_output_queue.count) > most_queued)
        most_queued = int'(dut.u_output_queue.count);
      if (dut.u_output_queue.credits == 4'd0)
        no_credit_cycles++;
      if (hcpl_valid && !hcpl_ready)
        host_stall_cycles++;
      if (outstanding_ids.size() > most_ids)
        most_ids = outstanding_ids.size();
    end
  end

  // no control output is unknown once the local reset stage has seen the reset
  always @(posedge clk) begin
    if (cycle > 3 && $isunknown({hreq_ready, hcpl_valid, freq_valid, fcpl_credit, miss_valid, commit_done, drained, drained_epoch,
                                 sweep_done, ev_corrected, ev_uncorrectable, ev_miss, scan_out}))
      fail("control output unknown");
    if (cycle > 3 && hcpl_valid && $isunknown(hcpl_hdr))
      fail("host completion header unknown");
    if (cycle > 3 && freq_valid && $isunknown(freq_hdr))
      fail("fabric request header unknown");
    if (cycle > 3 && miss_valid && $isunknown(miss_hpn))
      fail("miss hpn unknown");
  end

  // the host links, the fabric and the second level are reset with the port
  task automatic reset_models();
    host_queue.delete();
    fabric_fifo.delete();
    pending_completions.delete();
    outstanding_ids.delete();
    miss_queue.delete();
    outstanding_miss.delete();
    fcpl_credits = 8;
    for (int tag = 0; tag < 1024; tag++)
      requests[tag].active = 1'b0;
    accepted_count  = 0;
    completed_count = 0;
    last_page_accept.delete();
  endtask

  // tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(input int limit);
    int start;
    start = cycle;
    while (((accepted_count != completed_count) || (host_queue.size() != 0)) && (cycle - start < limit))
      @(posedge clk);
    if (accepted_count != completed_count || host_queue.size() != 0)
      fail($sformatf("not idle after %0d cycles: %0d accepted, %0d completed, %0d waiting", limit, accepted_count, completed_count, host_queue.size()));
    wait_cycles(4);
  endtask

  task automatic fence_page(input bit slot, input logic [23:0] hpn);
    @(negedge clk);
    fence_valid = 1'b1;
    fence_en    = 1'b1;
    fence_slot  = slot;
    fence_hpn   = hpn;
    @(posedge clk);
    fence_edge[hpn] = cycle;
    @(negedge clk);
    fence_valid = 1'b0;
  endtask

  // a commit is sampled at the pin, written three edges later and acknowledged one edge after that
  task automatic commit_page(input bit slot, input logic [23:0] hpn, input logic [21:0] dpn);
    int sampled;
    int way;
    @(negedge clk);
    commit_valid = 1'b1;
    commit_en    = 1'b1;
    commit_slot  = slot;
    commit_dpn   = dpn;
    @(posedge clk);
    sampled = cycle;
    @(negedge clk);
    commit_valid = 1'b0;
    way = int'(dut.slot_way[slot]);
    wait_cycles(2);
    @(negedge clk);
    if (!(dut.u_remap_cache.u_write_path.way_write[way] && dut.u_remap_cache.u_write_path.way_enable[way]
          && (dut.u_remap_cache.u_write_path.way_address[way] == hpn[7:0])))
      fail($sformatf("commit of hpn %h not at the inputs of way %0d before edge %0d", hpn, way, sampled + 3));
    @(negedge clk);
    if (dut.slot_active[slot])
      fail("fence slot still active after the commit write");
    if (commit_done)
      fail("commit_done one edge early");
    @(negedge clk);
    if (!commit_done)
      fail("commit_done not launched at the fourth edge after the pin sample");
    mapping[hpn] = dpn;
  endtask

  // way words seen and changed through the macro models
  logic [7:0]  probe_set = '0;
  logic [63:0] probe_word [WAYS];
  logic [63:0] damage_mask [WAYS];
  event        damage_now;

  for (genvar way = 0; way < WAYS; way++) begin : g_probe
    assign probe_word[way] = dut.u_remap_cache.g_way[way].u_ram.u_macro.memory[probe_set];

    always @(damage_now)
      dut.u_remap_cache.g_way[way].u_ram.u_macro.memory[probe_set] ^= damage_mask[way];
  end

  task automatic damage(input int way, input logic [7:0] set, input logic [63:0] mask);
    probe_set = set;
    for (int index = 0; index < WAYS; index++)
      damage_mask[index] = (index == way) ? mask : 64'd0;
    ->damage_now;
    #1;
  endtask

  task automatic find_way(input logic [23:0] hpn, output int found);
    probe_set = hpn[7:0];
    #1;
    found = -1;
    for (int way = 0; way < WAYS; way++)
      if (probe_word[way][38] && (probe_word[way][37:22] == hpn[23:8]) && (found < 0))
        found = way;
  endtask

  // test sequence
  initial begin
    int misses_before;
    int start;
    int accepted_before;
    int order [$];
    logic [23:0] page;

    for (int index = 0; index < 64; index++)
      mapping[24'h100000 + 24'(index * 257)] = 22'h200000 + 22'(index * 3);

    // reset and sweep
    wait_cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    host_enable = 1'b1;
    start = cycle;
    while (!sweep_done) begin
      @(posedge clk);
      if (hreq_ready)
        fail("host ready during the sweep");
    end
    $display("sweep_done after %0d cycles", cycle - start);
    if (cycle - start < 256)
      fail("sweep finished too early");

    // misses with fills
    misses_before = miss_count;
    for (int index = 0; index < 8; index++)
      send(24'h100000 + 24'(index * 257));
    wait_idle(400);
    $display("cold misses: %0d miss requests for 8 pages", miss_count - misses_before);
    if (miss_count - misses_before != 8)
      fail("cold pages did not miss once each");

    // a lone hit
    hit_latency.delete();
    send(24'h100000);
    wait_idle(100);
    $display("hit latency, host transfer edge to freq_valid sampled: %0d edges", hit_latency[0]);
    if (hit_latency[0] != 6)
      fail("hit latency is not 6 edges");

    // back-to-back hits with completions sharing the tag record
    start = cycle;
    accepted_before = accepted_count;
    shared_accesses = 0;
    for (int index = 0; index < 300; index++)
      send(24'h100000 + 24'((index % 8) * 257));
    while (host_queue.size() != 0)
      @(posedge clk);
    $display("300 hits accepted in %0d cycles, %0d shared tag-record accesses", last_accept - start, shared_accesses);
    if (last_accept - start > 310)
      fail("hit stream below one request per cycle");
    if (shared_accesses < 100)
      fail("few shared tag-record accesses");
    wait_idle(400);

    // one page, many requests behind one miss, order kept
    misses_before = miss_count;
    page = 24'h100000 + 24'(20 * 257);
    hit_latency.delete();
    for (int index = 0; index < 12; index++)
      send(page);
    send(24'h100000);
    wait_idle(500);
    $display("12 requests to one cold page: %0d miss requests", miss_count - misses_before);
    if (miss_count - misses_before != 1)
      fail("one cold page raised more than one miss");

    // unmapped pages
    error_completions = 0;
    for (int index = 0; index < 6; index++)
      send(24'h0a0000 + 24'(index % 3));
    send(24'h100000);
    wait_idle(600);
    $display("unmapped: %0d error completions", error_completions);
    if (error_completions != 6)
      fail("unmapped requests not all answered with status 2");

    // fence, drain and commit
    begin
      logic [23:0] moved;
      logic [1:0]  new_epoch;
      int          way_before;
      int          way;
      moved = 24'h100000 + 24'(3 * 257);
      find_way(moved, way_before);
      fabric_latency = 40;
      for (int index = 0; index < 20; index++)
        send(24'h100000 + 24'((index % 8) * 257));
      wait_cycles(8);
      new_epoch = drained_epoch + 2'd1;
      fence_page(1'b0, moved);
      expected_new_dpn[moved] = 22'h3a5a5a;
      for (int index = 0; index < 6; index++)
        send(moved);
      send(24'h100000);
      start = cycle;
      while (!(drained && (drained_epoch == new_epoch)) && (cycle - start < 400))
        @(posedge clk);
      $display("drained for epoch %0d after %0d cycles", new_epoch, cycle - start);
      if (!(drained && (drained_epoch == new_epoch)))
        fail("no drained report for the new epoch");
      if (dut.slot_way[0] != 3'(way_before))
        fail($sformatf("fence probe found way %0d, page is in way %0d", dut.slot_way[0], way_before));
      wait_cycles(20);
      commit_page(1'b0, moved, 22'h3a5a5a);
      fabric_latency = 4;
      wait_idle(400);
      find_way(moved, way);
      if (way != way_before)
        fail("commit did not land in the probed way");
    end

    // a fence on an uncached page, then its commit
    begin
      logic [23:0] moved;
      int          way;
      moved = 24'h100000 + 24'(40 * 257);
      fence_page(1'b1, moved);
      expected_new_dpn[moved] = 22'h012345;
      send(moved);
      wait_cycles(30);
      commit_page(1'b1, moved, 22'h012345);
      wait_idle(200);
      find_way(moved, way);
      if (way < 0)
        fail("commit of an uncached page not found in the cache");
    end

    // single and double bit errors
    begin
      logic [23:0] target;
      int          way;
      int          found;
      target = 24'h100000 + 24'(5 * 257);
      find_way(target, way);
      damage(way, target[7:0], 64'h1 << 7);
      send(target);
      wait_idle(100);
      damage(way, target[7:0], 64'h1 << 7);
      damage(way, target[7:0], 64'h1 << 41);
      send(target);
      wait_idle(100);
      damage(way, target[7:0], 64'h1 << 41);
      damage(way, target[7:0], 64'h1 << 45);
      send(target);
      wait_idle(100);
      damage(way, target[7:0], 64'h1 << 45);
      $display("single-bit errors in data, check and parity bits: %0d corrected events", corrected_events);
      if (corrected_events != 3)
        fail("single-bit errors not reported once each");
      misses_before = miss_count;
      damage(way, target[7:0], (64'h1 << 3) | (64'h1 << 30));
      send(target);
      wait_idle(200);
      $display("double-bit error: %0d uncorrectable events, %0d misses", uncorrectable_events, miss_count - misses_before);
      if ((uncorrectable_events != 1) || (miss_count - misses_before != 1))
        fail("double-bit error not treated as a counted miss");
      find_way(target, found);
      if (found != way)
        fail("refill did not overwrite the damaged way");
    end

    // more pages in one set than ways: evictions by the victim pointer
    begin
      int copies;
      for (int index = 0; index < 8; index++)
        mapping[24'h300000 + 24'(index * 256)] = 22'h100000 + 22'(index);
      for (int round = 0; round < 3; round++)
        for (int index = 0; index < 8; index++)
          send(24'h300000 + 24'(index * 256));
      wait_idle(2000);
      probe_set = 8'h00;
      #1;
      for (int first = 0; first < WAYS; first++)
        for (int second = first + 1; second < WAYS; second++)
          if (probe_word[first][38] && probe_word[second][38] && (probe_word[first][37:22] == probe_word[second][37:22]))
            fail("one tag in two ways");
      copies = 0;
      for (int way = 0; way < WAYS; way++)
        if (probe_word[way][38])
          copies++;
      $display("set 0 after 24 requests to 8 pages: %0d valid ways, victim at %0d", copies, dut.victim);
      if (copies != WAYS)
        fail("set not full after evictions");
    end

    // a fill whose page is fenced after its miss is dropped
    begin
      logic [23:0] moved;
      int          tag;
      int          way;
      moved = 24'h100000 + 24'(50 * 257);
      fill_hold = 1'b1;
      tag = next_tag;
      send(moved);
      wait_cycles(20);
      fence_page(1'b0, moved);
      expected_new_dpn[moved] = 22'h2bcdef;
      wait_cycles(10);
      fill_hold = 1'b0;
      wait_cycles(30);
      find_way(moved, way);
      if (way >= 0)
        fail("stale fill was written");
      if (requests[tag].to_fabric)
        fail("request left before the commit of its fenced page");
      commit_page(1'b0, moved, 22'h2bcdef);
      wait_idle(200);
      if (requests[tag].dpn != 22'h2bcdef)
        fail($sformatf("request waiting for a stale fill went out with %h", requests[tag].dpn));
    end

    // a miss sent while its page is fenced, answered with the old mapping after the commit
    begin
      logic [23:0] moved;
      logic [21:0] old_dpn;
      int          tag;
      int          way;
      moved = 24'h100000 + 24'(60 * 257);
      old_dpn = mapping[moved];
      fill_hold = 1'b1;
      tag = next_tag;
      send(moved);
      @(negedge clk);
      while (!requests[tag].active)
        @(negedge clk);
      fence_page(1'b1, moved);
      wait_cycles(12);
      if (miss_count == 0 || !outstanding_miss.exists(moved))
        fail("no miss sent after the fence for the request that passed stage 0 before it");
      expected_new_dpn[moved] = 22'h0badc0;
      commit_page(1'b1, moved, 22'h0badc0);
      fill_override[moved] = old_dpn;
      fill_hold = 1'b0;
      wait_idle(200);
      fill_override.delete();
      find_way(moved, way);
      probe_set = moved[7:0];
      #1;
      if ((way < 0) || (probe_word[way][21:0] != 22'h0badc0))
        fail("a fill of the old mapping landed after the commit");
      if (requests[tag].dpn != 22'h0badc0)
        fail($sformatf("request behind a late stale fill went out with %h", requests[tag].dpn));
    end

    // a fenced page fills the hold queue, host ready falls
    begin
      logic [23:0] moved;
      int          accepted_before_fence;
      moved = 24'h100000 + 24'(2 * 257);
      fence_page(1'b1, moved);
      expected_new_dpn[moved] = 22'h0c0c0c;
      accepted_before_fence = accepted_count;
      for (int index = 0; index < 24; index++)
        send(moved);
      wait_cycles(80);
      $display("fenced page: %0d of 24 requests taken, %0d parked", accepted_count - accepted_before_fence, $countones(dut.u_hold_queue.valid));
      if ((accepted_count - accepted_before_fence) > 16)
        fail("more requests taken than hold-queue entries");
      if ($countones(dut.u_hold_queue.valid) != 16)
        fail("hold queue not full behind the fence");
      commit_page(1'b1, moved, 22'h0c0c0c);
      wait_idle(400);
    end

    // a fill offered in the cycle of a commit: shared on another way, deferred on the same way
    for (int round = 0; round < 2; round++) begin
      logic [23:0] moved;
      logic [23:0] filled;
      int          moved_way;
      int          filled_way;
      int          shared_before;
      int          deferred_before;
      moved = 24'h0;
      moved_way = -1;
      for (int index = 0; index < 8; index++) begin
        int way;
        find_way(24'h300000 + 24'(index * 256), way);
        if ((way >= 0) && ((round == 0) ? (way != 0) : (way == 0)) && (moved_way < 0)) begin
          moved = 24'h300000 + 24'(index * 256);
          moved_way = way;
        end
      end
      filled = 24'h400000 + 24'(round * 257) + 24'h11;
      mapping[filled] = 22'h0a0000 + 22'(round);
      fence_page(1'b0, moved);
      expected_new_dpn[moved] = 22'h155555 + 22'(round);
      wait_cycles(20);
      fill_hold = 1'b1;
      send(filled);
      wait_cycles(20);
      shared_before = fills_beside_commit;
      deferred_before = fills_deferred;
      @(posedge clk);
      #100;
      fill_hold = 1'b0;
      @(negedge clk);
      @(negedge clk);
      commit_page(1'b0, moved, 22'h155555 + 22'(round));
      wait_idle(200);
      find_way(filled, filled_way);
      $display("fill beside a commit in way %0d, fill in way %0d: %0d shared", moved_way, filled_way, fills_beside_commit - shared_before);
      if ((round == 0) && (fills_beside_commit - shared_before != 1))
        fail("fill on another way did not share the commit cycle");
      if ((round == 1) && ((fills_beside_commit - shared_before != 0) || (fills_deferred - deferred_before != 1)))
        fail("fill on the commit's way not deferred");
      if (filled_way < 0)
        fail("fill beside a commit lost");
    end

    // requests to the page and to its set in every cycle around the commit
    for (int offset = 4; offset < 6; offset++) begin
      logic [23:0] moved;
      logic [23:0] neighbour;
      logic [21:0] new_dpn;
      moved     = 24'h500005;
      neighbour = 24'h510005;
      new_dpn   = 22'h1e1e00 + 22'(offset);
      mapping[moved]     = 22'h050005;
      mapping[neighbour] = 22'h051005;
      send(moved);
      send(neighbour);
      wait_idle(200);
      fence_page(1'b0, moved);
      expected_new_dpn[moved] = new_dpn;
      wait_cycles(10);
      fork
        for (int index = 0; index < 16; index++) begin
          @(negedge clk);
          send(((index % 2) == 0) ? moved : neighbour);
        end
        begin
          wait_cycles(offset);
          commit_page(1'b0, moved, new_dpn);
        end
      join
      wait_idle(300);
    end

    // both fence slots, committed in reverse order, and a commit without a fence here
    begin
      logic [23:0] first;
      logic [23:0] second;
      first  = 24'h100000 + 24'(6 * 257);
      second = 24'h100000 + 24'(7 * 257);
      fence_page(1'b0, first);
      expected_new_dpn[first] = 22'h111111;
      wait_cycles(4);
      fence_page(1'b1, second);
      expected_new_dpn[second] = 22'h222222;
      send(first);
      send(second);
      send(24'h100000);
      wait_cycles(40);
      commit_page(1'b1, second, 22'h222222);
      wait_cycles(6);
      commit_page(1'b0, first, 22'h111111);
      wait_idle(200);
      begin
        int sampled;
        @(negedge clk);
        commit_valid = 1'b1;
        commit_en    = 1'b0;
        @(posedge clk);
        sampled = cycle;
        @(negedge clk);
        commit_valid = 1'b0;
        wait_cycles(2);
        @(negedge clk);
        if (dut.u_remap_cache.u_write_path.way_write != '0)
          fail("commit without a fence here wrote a way");
        @(negedge clk);
        @(negedge clk);
        if (!commit_done)
          fail("commit_done missing for a commit without a fence here");
      end
    end

    // the drain waits for requests issued before the epoch bump
    begin
      logic [1:0] new_epoch;
      int         bump;
      bit         early;
      fabric_latency = 60;
      for (int index = 0; index < 30; index++)
        send(24'h100000 + 24'((index % 8) * 257));
      while (host_queue.size() != 0)
        @(posedge clk);
      wait_cycles(10);
      new_epoch = drained_epoch + 2'd1;
      @(negedge clk);
      fence_valid = 1'b1;
      fence_en    = 1'b0;
      @(posedge clk);
      bump = cycle;
      @(negedge clk);
      fence_valid = 1'b0;
      early = 1'b0;
      while (!(drained && (drained_epoch == new_epoch))) begin
        @(posedge clk);
        if (drained && (drained_epoch == new_epoch) && (outstanding_ids.size() != 0))
          early = 1'b1;
      end
      $display("drained for epoch %0d %0d cycles after the bump", new_epoch, cycle - bump);
      if (early)
        fail("drained reported with fabric requests of the old epoch outstanding");
      fabric_latency = 4;
      wait_idle(400);
    end

    // requests to a page in the cycles around its fence: the old mapping is drained, the rest wait
    begin
      logic [23:0] moved;
      logic [21:0] old_dpn;
      logic [1:0]  new_epoch;
      int          old_sent;
      bit          old_outstanding;
      moved = 24'h100000 + 24'(4 * 257);
      old_dpn = mapping[moved];
      fabric_latency = 30;
      new_epoch = drained_epoch + 2'd1;
      for (int index = 0; index < 12; index++)
        send(moved);
      wait_cycles(6);
      fence_page(1'b0, moved);
      expected_new_dpn[moved] = 22'h33cc33;
      for (int index = 0; index < 6; index++)
        send(moved);
      while (!(drained && (drained_epoch == new_epoch)))
        @(posedge clk);
      old_sent = 0;
      old_outstanding = 1'b0;
      for (int tag = 0; tag < 1024; tag++) begin
        if (requests[tag].active && requests[tag].to_fabric && (requests[tag].header[35:12] == moved) && (requests[tag].dpn == old_dpn)
            && outstanding_ids.exists(requests[tag].id) && (outstanding_ids[requests[tag].id] == tag))
          old_outstanding = 1'b1;
        if (requests[tag].to_fabric && (requests[tag].header[35:12] == moved) && (requests[tag].dpn == old_dpn) && (requests[tag].sent > fence_edge[moved] - 20))
          old_sent++;
      end
      forbid_old[moved] = old_dpn;
      $display("fence in a stream to one page: %0d requests on the old mapping near the fence, none left at the fabric at the drain: %0d", old_sent, !old_outstanding);
      if (old_outstanding)
        fail("drained reported while an old-mapping request to the fenced page is at the fabric");
      wait_cycles(10);
      commit_page(1'b0, moved, 22'h33cc33);
      fabric_latency = 4;
      wait_idle(400);
      forbid_old.delete();
    end

    // reset in mid-traffic, then the first access as ready rises
    begin
      int start_reset;
      for (int index = 0; index < 60; index++)
        send(24'h100000 + 24'((index % 8) * 257));
      wait_cycles(25);
      @(negedge clk);
      rst_n = 1'b0;
      reset_models();
      wait_cycles(3);
      @(negedge clk);
      rst_n = 1'b1;
      start_reset = cycle;
      send(24'h100000 + 24'(9 * 257));
      while (!hreq_ready) begin
        @(posedge clk);
        if (freq_valid || hcpl_valid || miss_valid || fcpl_credit)
          fail("port output active during the sweep after reset");
      end
      if (!(hreq_valid && hreq_ready))
        fail("no access offered in the first ready cycle");
      $display("ready rose %0d cycles after the reset ended", cycle - start_reset);
      for (int index = 0; index < 40; index++)
        send(24'h100000 + 24'((index % 8) * 257));
      wait_idle(600);
    end

    // one request per cycle with a fabric round trip above 100 cycles
    begin
      int start_stream;
      fabric_latency = 120;
      start_stream = cycle;
      for (int index = 0; index < 400; index++)
        send(24'h100000 + 24'((index % 8) * 257));
      while (host_queue.size() != 0)
        @(posedge clk);
      $display("400 hits with a 120-cycle fabric round trip taken in %0d cycles, %0d ids out at most", last_accept - start_stream, most_ids);
      if (last_accept - start_stream > 410)
        fail("long round trip slowed the request stream");
      wait_idle(1000);
    end

    // completions held back until the transaction ids run out
    begin
      fabric_latency = 100000;
      for (int index = 0; index < 300; index++)
        send(24'h100000 + 24'((index % 8) * 257));
      wait_cycles(400);
      $display("completions held: %0d ids out, %0d requests taken of 300", outstanding_ids.size(), accepted_count - completed_count);
      if (outstanding_ids.size() != 256)
        fail("transaction ids not all used while completions were held");
      if (hreq_ready)
        fail("host ready with no transaction id left");
      foreach (pending_completions[index])
        pending_completions[index].due = cycle;
      fabric_latency = 4;
      wait_idle(1000);
    end

    // host_enable falls in a stream of requests and rises again
    begin
      int taken;
      for (int index = 0; index < 40; index++)
        send(24'h100000 + 24'((index % 8) * 257));
      wait_cycles(10);
      @(negedge clk);
      host_enable = 1'b0;
      wait_cycles(30);
      taken = accepted_count;
      wait_cycles(20);
      if (accepted_count != taken)
        fail("requests taken while host_enable is low");
      @(negedge clk);
      host_enable = 1'b1;
      wait_idle(300);
    end

    // random traffic with back-pressure on both sides
    fabric_ready_percent = 40;
    hcpl_ready_percent   = 50;
    for (int index = 0; index < 400; index++)
      send(24'h100000 + 24'(($urandom % 48) * 257));
    wait_idle(4000);
    $display("random phase: %0d accepted, %0d completed, %0d fabric requests", accepted_count, completed_count, fabric_count);

    $display("tag-record accesses: %0d shared, %0d request only, %0d completion only", shared_accesses, lone_requests, lone_completions);
    $display("fills: %0d written, %0d dropped, %0d unmapped, %0d beside a commit", fills_written, fills_dropped, fills_unmapped, fills_beside_commit);
    $display("replays %0d, fenced parks %0d, parks behind a page %0d, most parked %0d, most queued for the fabric %0d",
             replays, fenced_parks, blocked_parks, most_parked, most_queued);
    $display("cycles without fabric credit %0d, host completion stalls %0d, %0d cycles in all", no_credit_cycles, host_stall_cycles, cycle);
    if (errors == 0)
      $display("PASS dmig_port_tb");
    else
      $display("FAIL dmig_port_tb: %0d errors", errors);
    $finish;
  end

  always @(posedge clk) begin
    if (cycle > 100000) begin
      $display("FAIL dmig_port_tb: time limit");
      $finish;
    end
  end

endmodule
