module tb_sequencer_copy;

  typedef struct {
    logic [21:0] src;
    logic [21:0] dst;
    logic [3:0]  mask;
    logic [95:0] hpn;
  } move_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = !clk;

  string test_name;
  int    seed;
  int    errors = 0;
  int    cycle = 0;
  bit    stalls;
  bit    vary_table;

  always @(posedge clk) cycle <= cycle + 1;

  // sequencer links
  logic         cmd_valid;
  logic         cmd_ready;
  logic [21:0]  cmd_src;
  logic [21:0]  cmd_dst;
  logic [3:0]   cmd_mask;
  logic [95:0]  cmd_hpn;
  logic         move_done;
  logic         seq_busy;
  logic         fence_valid;
  logic [3:0]   fence_en;
  logic         fence_slot;
  logic [95:0]  fence_hpn;
  logic         commit_valid;
  logic [3:0]   commit_en;
  logic         commit_slot;
  logic [21:0]  commit_dpn;
  logic [3:0]   drained;
  logic [7:0]   drained_epoch;
  logic [3:0]   commit_done;
  logic         read_start;
  logic         read_buffer;
  logic [21:0]  read_dpn;
  logic         read_done;
  logic         write_start;
  logic         write_buffer;
  logic [21:0]  write_dpn;
  logic         write_done;
  logic         twr_valid;
  logic         twr_ready;
  logic [25:0]  twr_key;
  logic [21:0]  twr_dpn;
  logic         twr_done;
  logic         upd_valid;
  logic [25:0]  upd_key;
  logic [21:0]  upd_dpn;

  // partition links
  logic [3:0]   port_fence_valid;
  logic [3:0]   port_fence_en;
  logic [3:0]   port_fence_slot;
  logic [95:0]  port_fence_hpn;
  logic [3:0]   port_commit_valid;
  logic [3:0]   port_commit_en;
  logic [3:0]   port_commit_slot;
  logic [87:0]  port_commit_dpn;
  logic [3:0]   port_host_enable;
  logic [3:0]   port_drained;
  logic [7:0]   port_drained_epoch;
  logic [3:0]   port_commit_done;

  // copy pins
  logic         cp_rd_valid;
  logic         cp_rd_ready;
  logic [29:0]  cp_rd_addr;
  logic         cp_rdata_valid;
  logic [127:0] cp_rdata;
  logic         cp_wr_valid;
  logic         cp_wr_ready;
  logic [29:0]  cp_wr_addr;
  logic [127:0] cp_wr_data;
  logic         cp_wack_valid;

  dmig_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_src       (cmd_src),
    .cmd_dst       (cmd_dst),
    .cmd_mask      (cmd_mask),
    .cmd_hpn       (cmd_hpn),
    .move_done     (move_done),
    .seq_busy      (seq_busy),
    .fence_valid   (fence_valid),
    .fence_en      (fence_en),
    .fence_slot    (fence_slot),
    .fence_hpn     (fence_hpn),
    .commit_valid  (commit_valid),
    .commit_en     (commit_en),
    .commit_slot   (commit_slot),
    .commit_dpn    (commit_dpn),
    .drained       (drained),
    .drained_epoch (drained_epoch),
    .commit_done   (commit_done),
    .read_start    (read_start),
    .read_buffer   (read_buffer),
    .read_dpn      (read_dpn),
    .read_done     (read_done),
    .write_start   (write_start),
    .write_buffer  (write_buffer),
    .write_dpn     (write_dpn),
    .write_done    (write_done),
    .twr_valid     (twr_valid),
    .twr_ready     (twr_ready),
    .twr_key       (twr_key),
    .twr_dpn       (twr_dpn),
    .twr_done      (twr_done),
    .upd_valid     (upd_valid),
    .upd_key       (upd_key),
    .upd_dpn       (upd_dpn)
  );

  dmig_broadcast u_broadcast (
    .clk                (clk),
    .rst_n              (rst_n),
    .fence_valid        (fence_valid),
    .fence_en           (fence_en),
    .fence_slot         (fence_slot),
    .fence_hpn          (fence_hpn),
    .commit_valid       (commit_valid),
    .commit_en          (commit_en),
    .commit_slot        (commit_slot),
    .commit_dpn         (commit_dpn),
    .host_enable        (1'b1),
    .port_fence_valid   (port_fence_valid),
    .port_fence_en      (port_fence_en),
    .port_fence_slot    (port_fence_slot),
    .port_fence_hpn     (port_fence_hpn),
    .port_commit_valid  (port_commit_valid),
    .port_commit_en     (port_commit_en),
    .port_commit_slot   (port_commit_slot),
    .port_commit_dpn    (port_commit_dpn),
    .port_host_enable   (port_host_enable),
    .port_drained       (port_drained),
    .port_drained_epoch (port_drained_epoch),
    .port_commit_done   (port_commit_done),
    .drained            (drained),
    .drained_epoch      (drained_epoch),
    .commit_done        (commit_done)
  );

  dmig_copy_engine u_copy_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_start     (read_start),
    .read_buffer    (read_buffer),
    .read_dpn       (read_dpn),
    .read_done      (read_done),
    .write_start    (write_start),
    .write_buffer   (write_buffer),
    .write_dpn      (write_dpn),
    .write_done     (write_done),
    .cp_rd_valid    (cp_rd_valid),
    .cp_rd_ready    (cp_rd_ready),
    .cp_rd_addr     (cp_rd_addr),
    .cp_rdata_valid (cp_rdata_valid),
    .cp_rdata       (cp_rdata),
    .cp_wr_valid    (cp_wr_valid),
    .cp_wr_ready    (cp_wr_ready),
    .cp_wr_addr     (cp_wr_addr),
    .cp_wr_data     (cp_wr_data),
    .cp_wack_valid  (cp_wack_valid)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // partition models: input register at edge 2, epoch bump, drained report with the
  // epoch, commit write at edge 5 and commit_done launched at edge 6
  int old_requests [4];
  bit fenced [4][2];

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic        fence_in;
    logic        fence_en_in;
    logic        fence_slot_in;
    logic        commit_in;
    logic        commit_en_in;
    logic        commit_slot_in;
    logic [2:0]  commit_pipe;
    logic [2:0]  commit_en_pipe;
    logic [2:0]  commit_slot_pipe;
    logic [1:0]  epoch;
    logic        drained_report;
    logic [1:0]  epoch_report;
    logic        done_report;

    always @(posedge clk) begin
      if (!rst_n) begin
        fence_in <= 1'b0;
        commit_in <= 1'b0;
        commit_pipe <= '0;
        epoch <= 2'd0;
        drained_report <= 1'b0;
        epoch_report <= 2'd0;
        done_report <= 1'b0;
        old_requests[p] = 0;
        fenced[p][0] = 1'b0;
        fenced[p][1] = 1'b0;
      end else begin
        fence_in <= port_fence_valid[p];
        fence_en_in <= port_fence_en[p];
        fence_slot_in <= port_fence_slot[p];
        commit_in <= port_commit_valid[p];
        commit_en_in <= port_commit_en[p];
        commit_slot_in <= port_commit_slot[p];
        commit_pipe <= {commit_pipe[1:0], commit_in};
        commit_en_pipe <= {commit_en_pipe[1:0], commit_en_in};
        commit_slot_pipe <= {commit_slot_pipe[1:0], commit_slot_in};
        if (fence_in) begin
          epoch <= epoch + 2'd1;
          old_requests[p] = stalls ? $urandom_range(40, 0) : 8;
          if (fence_en_in) begin
            if (fenced[p][fence_slot_in])
              fail($sformatf("port %0d fence into busy slot %0d", p, fence_slot_in));
            fenced[p][fence_slot_in] = 1'b1;
          end
        end else if (old_requests[p] != 0) begin
          old_requests[p]--;
        end
        if (commit_pipe[2] && commit_en_pipe[2]) begin
          if (!fenced[p][commit_slot_pipe[2]])
            fail($sformatf("port %0d commit to free slot %0d", p, commit_slot_pipe[2]));
          fenced[p][commit_slot_pipe[2]] = 1'b0;
        end
        drained_report <= (old_requests[p] == 0);
        epoch_report <= epoch;
        done_report <= commit_pipe[2];
      end
    end

    assign port_drained[p] = drained_report;
    assign port_drained_epoch[2*p +: 2] = epoch_report;
    assign port_commit_done[p] = done_report;
  end

  // no control output unknown once reset has been applied
  always @(posedge clk) begin
    if (cycle > 2 && $isunknown({cmd_ready, move_done, seq_busy, fence_valid, commit_valid, read_start,
                                 write_start, read_done, write_done, twr_valid, upd_valid,
                                 cp_rd_valid, cp_wr_valid, port_fence_valid, port_commit_valid}))
      fail("control output unknown");
  end

  // move counters
  int fence_count = 0;
  int read_count = 0;
  int commit_count = 0;
  int done_count = 0;
  int fence_cycle [$];
  int done_cycle [$];
  int overlaps = 0;
  int base_move = 0;
  int wack_total = 0;

  // device memory: unwritten beats hold a pattern of their own address
  logic [127:0] memory [logic [29:0]];
  int           origin [int];

  function automatic logic [127:0] pattern(input logic [29:0] address);
    return {address, 2'b01, ~address, 2'b10, address ^ 30'h2aaa_5555, 4'h9, address + 30'd12345};
  endfunction

  function automatic logic [127:0] read_memory(input logic [29:0] address);
    if (memory.exists(address))
      return memory[address];
    return pattern(address);
  endfunction

  function automatic int origin_of(input int page);
    if (origin.exists(page))
      return origin[page];
    return page;
  endfunction

  // copy read responder, in order, with latency
  logic [29:0] read_queue [$];
  int          read_due [$];
  logic [29:0] write_queue [$];
  int          write_due [$];
  int          latest_read_due = 0;
  int          latest_write_due = 0;

  always @(negedge clk) begin
    cp_rd_ready <= !rst_n ? 1'b0 : (stalls ? ($urandom_range(3, 0) != 0) : 1'b1);
    cp_wr_ready <= !rst_n ? 1'b0 : (stalls ? ($urandom_range(4, 0) != 0) : 1'b1);
    if (stalls && $urandom_range(60, 0) == 0) begin
      cp_rd_ready <= 1'b0;
      cp_wr_ready <= 1'b0;
    end
    cp_rdata_valid <= 1'b0;
    cp_rdata <= 'x;
    if (rst_n && read_queue.size() != 0 && read_due[0] <= cycle) begin
      cp_rdata_valid <= 1'b1;
      cp_rdata <= read_memory(read_queue.pop_front());
      void'(read_due.pop_front());
    end
    cp_wack_valid <= 1'b0;
    if (rst_n && write_queue.size() != 0 && write_due[0] <= cycle) begin
      cp_wack_valid <= 1'b1;
      void'(write_queue.pop_front());
      void'(write_due.pop_front());
    end
  end

  always @(posedge clk) begin
    int due;
    if (!rst_n) begin
      read_queue.delete();
      read_due.delete();
      write_queue.delete();
      write_due.delete();
    end else begin
      if (cp_rd_valid && cp_rd_ready) begin
        due = cycle + (stalls ? $urandom_range(60, 4) : 20);
        if (due <= latest_read_due)
          due = latest_read_due + 1;
        latest_read_due = due;
        read_queue.push_back(cp_rd_addr);
        read_due.push_back(due);
      end
      if (cp_wr_valid && cp_wr_ready) begin
        memory[cp_wr_addr] = cp_wr_data;
        due = cycle + (stalls ? $urandom_range(60, 4) : 20);
        if (due <= latest_write_due)
          due = latest_write_due + 1;
        latest_write_due = due;
        write_queue.push_back(cp_wr_addr);
        write_due.push_back(due);
      end
    end
  end

  // remap table responder
  logic [21:0] table_entry [logic [25:0]];
  int          table_due [$];
  logic [25:0] updated [$];

  always @(negedge clk) begin
    twr_ready <= !rst_n ? 1'b0 : (stalls ? ($urandom_range(2, 0) == 0) : 1'b1);
    twr_done <= 1'b0;
    if (rst_n && table_due.size() != 0 && table_due[0] <= cycle) begin
      twr_done <= 1'b1;
      void'(table_due.pop_front());
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      table_due.delete();
    end else begin
      if (twr_valid && twr_ready) begin
        if (wack_total < 256 * (commit_count - base_move + 1))
          fail($sformatf("table write for move %0d before every write acknowledge", commit_count));
        table_entry[twr_key] = twr_dpn;
        table_due.push_back(cycle + (stalls ? $urandom_range(30, 3) : (vary_table ? 1 + commit_count % 6 : 10)));
      end
      if (upd_valid) begin
        if (!table_entry.exists(upd_key) || table_entry[upd_key] !== upd_dpn)
          fail($sformatf("update of key %h before its table write", upd_key));
        updated.push_back(upd_key);
      end
    end
  end

  // command source
  move_t commands [$];
  move_t issued [$];
  int    pops = 0;

  always @(negedge clk) begin
    cmd_valid <= rst_n && commands.size() != 0;
    if (commands.size() != 0) begin
      cmd_src <= commands[0].src;
      cmd_dst <= commands[0].dst;
      cmd_mask <= commands[0].mask;
      cmd_hpn <= commands[0].hpn;
    end
  end

  always @(posedge clk) begin
    if (rst_n && cmd_valid && cmd_ready) begin
      issued.push_back(commands.pop_front());
      pops++;
    end
  end

  // move tracking: fences, reads, commits and completions come in command order

  always @(posedge clk) begin
    if (!rst_n)
      wack_total <= 0;
    else if (cp_wack_valid)
      wack_total <= wack_total + 1;
  end

  function automatic bit depends(input move_t older, input move_t younger);
    bit result;
    result = (older.src == younger.src) || (older.src == younger.dst)
          || (older.dst == younger.src) || (older.dst == younger.dst);
    for (int h = 0; h < 4; h++) begin
      if (older.mask[h] && younger.mask[h] && older.hpn[24*h +: 24] == younger.hpn[24*h +: 24])
        result = 1'b1;
    end
    return result;
  endfunction

  always @(posedge clk) begin
    move_t m;
    int    page;
    if (rst_n && fence_valid) begin
      m = issued[fence_count - base_move];
      if (fence_en !== m.mask || fence_hpn !== m.hpn)
        fail($sformatf("fence %0d carries the wrong mask or hpn", fence_count));
      fence_cycle.push_back(cycle);
      if (fence_count > done_count) begin
        if (depends(issued[fence_count - base_move - 1], m))
          fail($sformatf("dependent move %0d fenced before the older move ended", fence_count));
        overlaps++;
      end
      if (fence_count > done_count + 1)
        fail("more than two moves in flight");
      fence_count++;
    end
    if (rst_n && read_start) begin
      m = issued[read_count - base_move];
      if (read_dpn !== m.src)
        fail($sformatf("read %0d of page %h, expected %h", read_count, read_dpn, m.src));
      for (int p = 0; p < 4; p++) begin
        if (old_requests[p] != 0)
          fail($sformatf("copy read %0d starts with port %0d not drained", read_count, p));
      end
      read_count++;
    end
    if (rst_n && commit_valid) begin
      m = issued[commit_count - base_move];
      if (commit_en !== m.mask || commit_dpn !== m.dst)
        fail($sformatf("commit %0d carries the wrong mask or dpn", commit_count));
      if (wack_total < 256 * (commit_count - base_move + 1))
        fail($sformatf("commit %0d before every write acknowledge", commit_count));
      for (int h = 0; h < 4; h++) begin
        if (m.mask[h]) begin
          if (!table_entry.exists({2'(h), m.hpn[24*h +: 24]}) || table_entry[{2'(h), m.hpn[24*h +: 24]}] !== m.dst)
            fail($sformatf("commit %0d before the table write of host %0d", commit_count, h));
          if (updated.size() == 0 || updated[0] !== {2'(h), m.hpn[24*h +: 24]})
            fail($sformatf("commit %0d without the update of host %0d", commit_count, h));
          else
            void'(updated.pop_front());
        end
      end
      for (int beat = 0; beat < 256; beat++) begin
        if (read_memory({m.dst, 8'(beat)}) !== pattern({22'(origin_of(int'(m.src))), 8'(beat)})) begin
          fail($sformatf("commit %0d: beat %0d of page %h is wrong", commit_count, beat, m.dst));
          break;
        end
      end
      page = origin_of(int'(m.src));
      origin[int'(m.dst)] = page;
      commit_count++;
    end
    if (rst_n && move_done) begin
      done_cycle.push_back(cycle);
      done_count++;
    end
  end

  // spacing of fence and commit pulses
  int last_pulse = -100;
  int closest_pulses = 1 << 30;

  always @(posedge clk) begin
    if (rst_n && (fence_valid || commit_valid)) begin
      if (cycle - last_pulse < closest_pulses)
        closest_pulses = cycle - last_pulse;
      last_pulse = cycle;
    end
  end

  // stream lengths: first to last beat of each page
  int rd_first;
  int wr_first;
  int shortest_read = 1 << 30;
  int shortest_write = 1 << 30;
  int longest_read = 0;
  int longest_write = 0;

  always @(posedge clk) begin
    if (rst_n && cp_rd_valid && cp_rd_ready) begin
      if (cp_rd_addr[7:0] == 8'd0)
        rd_first = cycle;
      if (cp_rd_addr[7:0] == 8'hff) begin
        shortest_read = (cycle - rd_first + 1 < shortest_read) ? cycle - rd_first + 1 : shortest_read;
        longest_read = (cycle - rd_first + 1 > longest_read) ? cycle - rd_first + 1 : longest_read;
      end
    end
    if (rst_n && cp_wr_valid && cp_wr_ready) begin
      if (cp_wr_addr[7:0] == 8'd0)
        wr_first = cycle;
      if (cp_wr_addr[7:0] == 8'hff) begin
        shortest_write = (cycle - wr_first + 1 < shortest_write) ? cycle - wr_first + 1 : shortest_write;
        longest_write = (cycle - wr_first + 1 > longest_write) ? cycle - wr_first + 1 : longest_write;
      end
    end
  end

  // stimulus
  function automatic move_t make_move(input int src, input int dst, input logic [3:0] mask, input int hpn_base);
    move_t m;
    m.src = 22'(src);
    m.dst = 22'(dst);
    m.mask = mask;
    for (int h = 0; h < 4; h++)
      m.hpn[24*h +: 24] = 24'(hpn_base + 16 * h);
    return m;
  endfunction

  task automatic wait_moves(input int count, input int limit);
    int start;
    start = cycle;
    while (done_count < count && cycle - start < limit)
      @(posedge clk);
    if (done_count < count)
      fail($sformatf("%0d of %0d moves done after %0d cycles", done_count, count, limit));
  endtask

  task automatic reset_pulse(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stream";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    stalls = (test_name == "stalls") || (test_name == "reset");
    cmd_valid = 1'b0;
    cp_rdata_valid = 1'b0;
    cp_wack_valid = 1'b0;
    twr_done = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    case (test_name)
      "stream": begin
        // independent moves overlap, then a chain and a shared host page run in turn
        commands.push_back(make_move(22'h100, 22'h200, 4'b1111, 24'h1000));
        commands.push_back(make_move(22'h101, 22'h201, 4'b0101, 24'h2000));
        commands.push_back(make_move(22'h102, 22'h202, 4'b1010, 24'h3000));
        commands.push_back(make_move(22'h200, 22'h300, 4'b0001, 24'h4000));
        commands.push_back(make_move(22'h300, 22'h301, 4'b0001, 24'h5000));
        commands.push_back(make_move(22'h110, 22'h310, 4'b0010, 24'h5000));
        commands.push_back(make_move(22'h111, 22'h311, 4'b0010, 24'h5000));
        wait_moves(7, 8000);
        if (overlaps == 0)
          fail("no move overlapped its predecessor");
        if (shortest_read != 256 || longest_read != 256 || shortest_write != 256 || longest_write != 256)
          fail($sformatf("page streams took %0d..%0d read and %0d..%0d write cycles",
                         shortest_read, longest_read, shortest_write, longest_write));
        $display("copy_bytes_per_cycle %0d (read stream %0d cycles, write stream %0d cycles)",
                 4096 / (shortest_read > shortest_write ? shortest_read : shortest_write),
                 shortest_read, shortest_write);
      end
      "pulses": begin
        // the second command arrives while the first move's commit is due, at eight offsets
        for (int offset = 0; offset < 8; offset++) begin
          commands.push_back(make_move(22'h400 + offset, 22'h500 + offset, 4'b0001, 24'h100 * offset));
          while (!(twr_valid && twr_ready))
            @(posedge clk);
          repeat (8 + offset) @(posedge clk);
          commands.push_back(make_move(22'h410 + offset, 22'h510 + offset, 4'b0010, 24'h100 * offset));
          wait_moves(2 * offset + 2, 3000);
        end
        if (closest_pulses != 4)
          fail($sformatf("closest fence and commit pulses were %0d cycles apart", closest_pulses));
      end
      "stalls": begin
        for (int k = 0; k < 6; k++) begin
          int src;
          int dst;
          src = $urandom_range(7, 0);
          dst = 8 + $urandom_range(7, 0);
          commands.push_back(make_move(src, dst, 4'($urandom_range(15, 1)), $urandom_range(3, 0)));
        end
        wait_moves(6, 40000);
      end
      "reset": begin
        // a reset during the copy abandons both moves; a later move must run cleanly
        commands.push_back(make_move(22'h20, 22'h30, 4'b0011, 24'h10));
        commands.push_back(make_move(22'h21, 22'h31, 4'b1100, 24'h20));
        while (!(cp_wr_valid && cp_rd_valid) && cycle < 5000)
          @(posedge clk);
        if (!(cp_wr_valid && cp_rd_valid))
          fail("the two moves never overlapped before the reset");
        reset_pulse(8);
        @(posedge clk);
        if (cp_rd_valid || cp_wr_valid || fence_valid || commit_valid || twr_valid || upd_valid || seq_busy)
          fail("outputs still active after the reset");
        base_move = pops;
        fence_count = pops;
        read_count = pops;
        commit_count = pops;
        done_count = pops;
        issued.delete();
        updated.delete();
        commands.delete();
        commands.push_back(make_move(22'h40, 22'h50, 4'b1001, 24'h30));
        wait_moves(pops + 1, 8000);
        if (done_count != pops)
          fail("move count after the reset is wrong");
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    if (seq_busy)
      fail("sequencer still busy at the end");
    $display("moves %0d, overlapped fences %0d, cycles %0d", done_count, overlaps, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
