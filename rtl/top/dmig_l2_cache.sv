module dmig_l2_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [21:0]  table_base,

  input  logic [3:0]   miss_valid,
  input  logic [95:0]  miss_hpn,
  output logic [3:0]   fill_valid,
  output logic [3:0]   fill_mapped,
  output logic [95:0]  fill_hpn,
  output logic [87:0]  fill_dpn,

  input  logic         twr_valid,
  output logic         twr_ready,
  input  logic [25:0]  twr_key,
  input  logic [21:0]  twr_dpn,
  output logic         twr_done,

  input  logic         upd_valid,
  input  logic [25:0]  upd_key,
  input  logic [21:0]  upd_dpn,

  output logic         tbl_rd_valid,
  input  logic         tbl_rd_ready,
  output logic [29:0]  tbl_rd_addr,
  input  logic         tbl_rdata_valid,
  input  logic [127:0] tbl_rdata,
  output logic         tbl_wr_valid,
  input  logic         tbl_wr_ready,
  output logic [29:0]  tbl_wr_addr,
  output logic [127:0] tbl_wr_data,
  output logic [3:0]   tbl_wr_strb,
  input  logic         tbl_wack_valid,

  output logic         sweep_done,
  output logic         ev_parity
);

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_INSTALL = 2'd1;
  localparam logic [1:0] OP_UPDATE = 2'd2;

  // miss input registers and per-port queues
  logic [3:0]  miss_in_valid;
  logic [95:0] miss_in_hpn;
  logic [3:0]  miss_empty;
  logic [23:0] miss_head [4];
  logic [3:0]  miss_pop;

  always_ff @(posedge clk) begin
    if (!rst_n)
      miss_in_valid <= '0;
    else
      miss_in_valid <= miss_valid;
  end

  always_ff @(posedge clk)
    miss_in_hpn <= miss_hpn;

  for (genvar p = 0; p < 4; p++) begin : g_miss
    dmig_l2_miss_fifo u_fifo (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (miss_in_valid[p]),
      .push_hpn (miss_in_hpn[24*p +: 24]),
      .pop      (miss_pop[p]),
      .empty    (miss_empty[p]),
      .head_hpn (miss_head[p])
    );
  end

  // round-robin choice of the next port
  logic [1:0]  round_robin;
  logic        lookup_found;
  logic [1:0]  lookup_port;
  logic [25:0] lookup_key;

  always_comb begin
    lookup_found = 1'b0;
    lookup_port = round_robin;
    for (int k = 3; k >= 0; k--) begin
      if (!miss_empty[round_robin + 2'(k)]) begin
        lookup_found = 1'b1;
        lookup_port = round_robin + 2'(k);
      end
    end
  end

  assign lookup_key = {lookup_port, miss_head[lookup_port]};

  // update input stage and queue
  logic        update_in_valid;
  logic [25:0] update_in_key;
  logic [21:0] update_in_dpn;
  logic [25:0] update_key [4];
  logic [21:0] update_dpn [4];
  logic [2:0]  update_write_pointer;
  logic [2:0]  update_read_pointer;
  logic        update_pending;
  logic        update_issue;

  always_ff @(posedge clk) begin
    if (!rst_n)
      update_in_valid <= 1'b0;
    else
      update_in_valid <= upd_valid;
  end

  always_ff @(posedge clk) begin
    update_in_key <= upd_key;
    update_in_dpn <= upd_dpn;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_write_pointer <= '0;
      update_read_pointer <= '0;
    end else begin
      if (update_in_valid)
        update_write_pointer <= update_write_pointer + 3'd1;
      if (update_issue)
        update_read_pointer <= update_read_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (update_in_valid) begin
      update_key[update_write_pointer[1:0]] <= update_in_key;
      update_dpn[update_write_pointer[1:0]] <= update_in_dpn;
    end
  end

  assign update_pending = update_write_pointer != update_read_pointer;

  // the checks start once reset has been held here for eight cycles, because flops start
  // at random and the reset tree can pass a short false reset before the real one arrives
  logic [3:0] reset_cycles = 4'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n)
      reset_cycles <= 4'd0;
    else if (!reset_cycles[3])
      reset_cycles <= reset_cycles + 4'd1;
    if (reset_cycles[3])
      checks_armed <= 1'b1;
  end

  // the sequencer sends at most four updates per move
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && update_in_valid && !update_issue)
      assert (update_write_pointer - update_read_pointer != 3'd4)
        else $error("second-level update queue overflow");
  end

  // answer queue
  logic [7:0]  answer_valid;
  logic [7:0]  answer_fetch;
  logic [7:0]  answer_arrived;
  logic [7:0]  answer_stale;
  logic [7:0]  answer_mapped;
  logic [25:0] answer_key [8];
  logic [21:0] answer_dpn [8];
  logic [3:0]  tail_pointer;
  logic [3:0]  walk_pointer;
  logic [3:0]  head_pointer;
  logic [3:0]  answer_count;
  logic [2:0]  tail_index;
  logic [2:0]  walk_index;
  logic [2:0]  head_index;
  logic [3:0]  port_waiting;
  logic        install_busy;

  assign tail_index = tail_pointer[2:0];
  assign walk_index = walk_pointer[2:0];
  assign head_index = head_pointer[2:0];
  assign answer_count = tail_pointer - head_pointer;

  always_comb begin
    port_waiting = '0;
    for (int i = 0; i < 8; i++) begin
      if (answer_valid[i])
        port_waiting[answer_key[i][25:24]] = 1'b1;
    end
  end

  // walk: issue the table reads in queue order
  logic        walk_has;
  logic        walk_needs_read;
  logic        walk_skip;
  logic        walk_issue;
  logic        request_ready;
  logic        twr_buffer_valid;

  assign walk_has = walk_pointer != tail_pointer;
  assign walk_needs_read = walk_has && !answer_arrived[walk_index] && !answer_stale[walk_index];
  assign walk_skip = walk_has && (answer_arrived[walk_index] || answer_stale[walk_index]);
  assign walk_issue = walk_needs_read && !twr_buffer_valid && request_ready;

  // head
  logic head_has;
  logic head_ready;
  logic head_needs_install;
  logic head_pop;
  logic install_candidate;

  assign head_has = head_pointer != walk_pointer;
  assign head_ready = head_has && answer_arrived[head_index] && !install_busy;
  assign head_needs_install = answer_fetch[head_index] && !answer_stale[head_index];
  assign head_pop = head_ready && !head_needs_install;
  assign install_candidate = head_ready && head_needs_install;

  // pipeline registers
  logic        s0_valid;
  logic [1:0]  s0_kind;
  logic [25:0] s0_key;
  logic [10:0] s0_set;
  logic [21:0] s0_dpn;
  logic        s1_valid;
  logic [1:0]  s1_kind;
  logic [25:0] s1_key;
  logic [10:0] s1_set;
  logic [21:0] s1_dpn;
  logic        s2_valid;
  logic [1:0]  s2_kind;
  logic [25:0] s2_key;
  logic [10:0] s2_set;
  logic [21:0] s2_dpn;
  logic [38:0] s2_word [2];

  logic [1:0]  mem_enable;
  logic        mem_write;
  logic [10:0] mem_address;
  logic [38:0] mem_write_data;
  logic [38:0] mem_read_data [2];

  for (genvar w = 0; w < 2; w++) begin : g_way
    dmig_sram_2048x39 u_way (
      .clk        (clk),
      .enable     (mem_enable[w]),
      .write      (mem_write),
      .address    (mem_address),
      .write_data (mem_write_data),
      .read_data  (mem_read_data[w])
    );
  end

  // compare
  logic [1:0]  way_parity_ok;
  logic [1:0]  way_holds;
  logic [1:0]  way_free;
  logic        s2_lookup;
  logic        s2_install;
  logic        s2_update;
  logic        s2_hit;
  logic [21:0] s2_hit_dpn;
  logic [1:0]  s2_port;
  logic        victim;
  logic        target_way;
  logic        use_victim;

  for (genvar w = 0; w < 2; w++) begin : g_compare
    assign way_parity_ok[w] = ~^s2_word[w];
    assign way_holds[w] = way_parity_ok[w] && s2_word[w][37] && s2_word[w][36:22] == s2_key[25:11];
    assign way_free[w] = !way_parity_ok[w] || !s2_word[w][37];
  end

  assign s2_lookup = s2_valid && s2_kind == OP_LOOKUP;
  assign s2_install = s2_valid && s2_kind == OP_INSTALL;
  assign s2_update = s2_valid && s2_kind == OP_UPDATE;
  assign s2_hit = |way_holds;
  assign s2_hit_dpn = way_holds[0] ? s2_word[0][21:0] : s2_word[1][21:0];
  assign s2_port = s2_key[25:24];

  // way that holds the key, else a way with bad parity, else an invalid way, else the victim
  always_comb begin
    use_victim = 1'b0;
    if (way_holds[0])
      target_way = 1'b0;
    else if (way_holds[1])
      target_way = 1'b1;
    else if (!way_parity_ok[0])
      target_way = 1'b0;
    else if (!way_parity_ok[1])
      target_way = 1'b1;
    else if (way_free[0])
      target_way = 1'b0;
    else if (way_free[1])
      target_way = 1'b1;
    else begin
      target_way = victim;
      use_victim = 1'b1;
    end
  end

  // results at s2
  logic        update_matches_s2;
  logic        install_mapped;
  logic [21:0] install_dpn;
  logic        new_valid;
  logic [21:0] new_dpn;
  logic [38:0] new_word;
  logic        writeback;
  logic        direct_fill;
  logic        enqueue;

  // an update in its input stage is not yet in the queue entries, so forward it
  assign update_matches_s2 = update_in_valid && update_in_key == s2_key;
  assign install_mapped = update_matches_s2 || answer_mapped[head_index];
  assign install_dpn = update_matches_s2 ? update_in_dpn : answer_dpn[head_index];

  assign new_valid = s2_update || install_mapped;
  assign new_dpn = s2_update ? s2_dpn : install_dpn;
  assign new_word = new_valid ? {^{1'b1, s2_key[25:11], new_dpn}, 1'b1, s2_key[25:11], new_dpn} : '0;
  assign writeback = s2_update || (s2_install && (install_mapped || s2_hit));

  assign direct_fill = s2_lookup && s2_hit && !port_waiting[s2_port];
  assign enqueue = s2_lookup && !direct_fill;

  // issue choice: install, then update, then lookup
  logic        sweep_active;
  logic [10:0] sweep_index;
  logic [10:0] install_set;
  logic [10:0] update_set;
  logic [10:0] lookup_set;
  logic        install_go;
  logic        update_go;
  logic        lookup_go;
  logic [2:0]  lookups_in_flight;
  logic        queue_has_room;

  function automatic logic [10:0] set_of(input logic [21:0] key);
    return key[10:0] ^ key[21:11];
  endfunction

  function automatic logic conflict(input logic [10:0] set, input logic writes);
    logic s0_conflict;
    logic s1_conflict;
    s0_conflict = s0_valid && s0_set == set && (writes || s0_kind != OP_LOOKUP);
    s1_conflict = s1_valid && s1_set == set && (writes || s1_kind != OP_LOOKUP);
    return s0_conflict || s1_conflict;
  endfunction

  assign install_set = set_of(answer_key[head_index][21:0]);
  assign update_set = set_of(update_key[update_read_pointer[1:0]][21:0]);
  assign lookup_set = set_of(lookup_key[21:0]);

  assign lookups_in_flight = 3'(s0_valid && s0_kind == OP_LOOKUP) + 3'(s1_valid && s1_kind == OP_LOOKUP) + 3'(s2_lookup);
  assign queue_has_room = 5'(answer_count) + 5'(lookups_in_flight) < 5'd8;

  always_comb begin
    install_go = 1'b0;
    update_go = 1'b0;
    lookup_go = 1'b0;
    if (!sweep_active && !writeback) begin
      if (install_candidate && !conflict(install_set, 1'b1))
        install_go = 1'b1;
      else if (update_pending && !conflict(update_set, 1'b1))
        update_go = 1'b1;
      else if (lookup_found && queue_has_room && !conflict(lookup_set, 1'b0))
        lookup_go = 1'b1;
    end
  end

  assign update_issue = update_go;

  for (genvar p = 0; p < 4; p++) begin : g_pop
    assign miss_pop[p] = lookup_go && lookup_port == 2'(p);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      round_robin <= '0;
    else if (lookup_go)
      round_robin <= lookup_port + 2'd1;
  end

  // stage 0: sweep, write-back or read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_index <= '0;
      mem_enable <= '0;
      mem_write <= 1'b0;
      s0_valid <= 1'b0;
    end else if (sweep_active) begin
      mem_enable <= 2'b11;
      mem_write <= 1'b1;
      sweep_index <= sweep_index + 11'd1;
      if (sweep_index == 11'd2047)
        sweep_active <= 1'b0;
      s0_valid <= 1'b0;
    end else if (writeback) begin
      mem_enable <= target_way ? 2'b10 : 2'b01;
      mem_write <= 1'b1;
      s0_valid <= 1'b0;
    end else begin
      mem_enable <= {2{install_go || update_go || lookup_go}};
      mem_write <= 1'b0;
      s0_valid <= install_go || update_go || lookup_go;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      mem_address <= sweep_index;
      mem_write_data <= '0;
    end else if (writeback) begin
      mem_address <= s2_set;
      mem_write_data <= new_word;
    end else if (install_go) begin
      mem_address <= install_set;
      s0_set <= install_set;
      s0_kind <= OP_INSTALL;
      s0_key <= answer_key[head_index];
    end else if (update_go) begin
      mem_address <= update_set;
      s0_set <= update_set;
      s0_kind <= OP_UPDATE;
      s0_key <= update_key[update_read_pointer[1:0]];
      s0_dpn <= update_dpn[update_read_pointer[1:0]];
    end else begin
      mem_address <= lookup_set;
      s0_set <= lookup_set;
      s0_kind <= OP_LOOKUP;
      s0_key <= lookup_key;
    end
  end

  // stages 1 and 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind <= s0_kind;
    s1_key <= s0_key;
    s1_set <= s0_set;
    s1_dpn <= s0_dpn;
    s2_kind <= s1_kind;
    s2_key <= s1_key;
    s2_set <= s1_set;
    s2_dpn <= s1_dpn;
    s2_word[0] <= mem_read_data[0];
    s2_word[1] <= mem_read_data[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      victim <= 1'b0;
    else if (writeback && use_victim)
      victim <= !victim;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
      ev_parity <= 1'b0;
    end else begin
      sweep_done <= !sweep_active;
      ev_parity <= s2_lookup && !(&way_parity_ok);
    end
  end

  // read slots waiting for table data, in issue order
  logic [2:0]   read_slot [8];
  logic [3:0]   read_write_pointer;
  logic [3:0]   read_read_pointer;
  logic         response_valid;
  logic [127:0] response_data;
  logic [2:0]   response_index;
  logic         response_mapped;
  logic [21:0]  response_dpn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_write_pointer <= '0;
      read_read_pointer <= '0;
    end else begin
      if (walk_issue)
        read_write_pointer <= read_write_pointer + 4'd1;
      if (response_valid)
        read_read_pointer <= read_read_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_issue)
      read_slot[read_write_pointer[2:0]] <= walk_index;
  end

  assign response_index = read_slot[read_read_pointer[2:0]];
  assign response_mapped = response_data[32*answer_key[response_index][1:0] + 31];
  assign response_dpn = response_data[32*answer_key[response_index][1:0] +: 22];

  // answer queue updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= '0;
      tail_pointer <= '0;
      walk_pointer <= '0;
      head_pointer <= '0;
      install_busy <= 1'b0;
    end else begin
      if (enqueue) begin
        answer_valid[tail_index] <= 1'b1;
        tail_pointer <= tail_pointer + 4'd1;
      end
      if (walk_issue || walk_skip)
        walk_pointer <= walk_pointer + 4'd1;
      if (head_pop || s2_install) begin
        answer_valid[head_index] <= 1'b0;
        head_pointer <= head_pointer + 4'd1;
      end
      if (install_go)
        install_busy <= 1'b1;
      else if (s2_install)
        install_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      answer_key[tail_index] <= s2_key;
      answer_fetch[tail_index] <= !s2_hit;
      answer_arrived[tail_index] <= s2_hit || update_matches_s2;
      answer_stale[tail_index] <= update_matches_s2;
      answer_mapped[tail_index] <= s2_hit || update_matches_s2;
      answer_dpn[tail_index] <= update_matches_s2 ? update_in_dpn : s2_hit_dpn;
    end

    if (walk_skip)
      answer_arrived[walk_index] <= 1'b1;

    if (response_valid) begin
      answer_arrived[response_index] <= 1'b1;
      if (!answer_stale[response_index]) begin
        answer_mapped[response_index] <= response_mapped;
        answer_dpn[response_index] <= response_dpn;
      end
    end

    // a table update overrides any fetch in flight for its key
    if (update_in_valid) begin
      for (int i = 0; i < 8; i++) begin
        if (answer_valid[i] && answer_key[i] == update_in_key) begin
          answer_stale[i] <= 1'b1;
          answer_mapped[i] <= 1'b1;
          answer_dpn[i] <= update_in_dpn;
        end
      end
    end
  end

  // fills
  logic        s2_fill;
  logic [21:0] s2_fill_dpn;
  logic        s2_fill_mapped;
  logic [1:0]  head_port;

  assign s2_fill = direct_fill || s2_install;
  assign s2_fill_dpn = direct_fill ? s2_hit_dpn : install_dpn;
  assign s2_fill_mapped = direct_fill || install_mapped;
  assign head_port = answer_key[head_index][25:24];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
      fill_mapped <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        fill_valid[p] <= (s2_fill && s2_port == 2'(p)) || (head_pop && head_port == 2'(p));
        if (s2_fill && s2_port == 2'(p))
          fill_mapped[p] <= s2_fill_mapped;
        else if (head_pop && head_port == 2'(p))
          fill_mapped[p] <= answer_mapped[head_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (s2_fill && s2_port == 2'(p)) begin
        fill_hpn[24*p +: 24] <= s2_key[23:0];
        fill_dpn[22*p +: 22] <= s2_fill_dpn;
      end else if (head_pop && head_port == 2'(p)) begin
        fill_hpn[24*p +: 24] <= answer_key[head_index][23:0];
        fill_dpn[22*p +: 22] <= answer_dpn[head_index];
      end
    end
  end

  // table writes from the sequencer
  logic [25:0] twr_buffer_key;
  logic [21:0] twr_buffer_dpn;
  logic        request_valid;
  logic [25:0] request_key;
  logic [29:0] request_address;

  assign twr_ready = !twr_buffer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      twr_buffer_valid <= 1'b0;
    else if (twr_valid && twr_ready)
      twr_buffer_valid <= 1'b1;
    else if (request_ready)
      twr_buffer_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (twr_valid && twr_ready) begin
      twr_buffer_key <= twr_key;
      twr_buffer_dpn <= twr_dpn;
    end
  end

  // table requests: line = table base * 256 + key[25:2]
  assign request_valid = twr_buffer_valid || walk_needs_read;
  assign request_key = twr_buffer_valid ? twr_buffer_key : answer_key[walk_index];
  assign request_address = {table_base + {6'd0, request_key[25:10]}, request_key[9:2]};

  dmig_l2_table_port u_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_write     (twr_buffer_valid),
    .request_address   (request_address),
    .request_entry     ({1'b1, 9'd0, twr_buffer_dpn}),
    .request_word      (request_key[1:0]),
    .response_valid    (response_valid),
    .response_data     (response_data),
    .write_acknowledge (twr_done),
    .tbl_rd_valid      (tbl_rd_valid),
    .tbl_rd_ready      (tbl_rd_ready),
    .tbl_rd_addr       (tbl_rd_addr),
    .tbl_rdata_valid   (tbl_rdata_valid),
    .tbl_rdata         (tbl_rdata),
    .tbl_wr_valid      (tbl_wr_valid),
    .tbl_wr_ready      (tbl_wr_ready),
    .tbl_wr_addr       (tbl_wr_addr),
    .tbl_wr_data       (tbl_wr_data),
    .tbl_wr_strb       (tbl_wr_strb),
    .tbl_wack_valid    (tbl_wack_valid)
  );

endmodule
