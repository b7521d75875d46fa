module dmig_port_hold_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        query_replay,
  input  logic [3:0]  query_entry,
  input  logic [23:0] query_hpn,
  output logic        query_blocked,
  output logic [15:0] query_row,

  input  logic        park_valid,
  input  logic        park_replay,
  input  logic [3:0]  park_entry,
  input  logic [79:0] park_header,
  input  logic [1:0]  park_fence,
  input  logic        park_miss,
  input  logic [2:0]  park_way,
  input  logic [15:0] park_row,
  input  logic        leave_valid,
  input  logic [3:0]  leave_entry,

  input  logic        fence_valid,
  input  logic        fence_slot,
  input  logic [23:0] fence_hpn,
  input  logic        release_valid,
  input  logic        release_slot,
  input  logic [23:0] release_hpn,

  input  logic        fill_valid,
  input  logic [23:0] fill_hpn,
  input  logic [21:0] fill_dpn,
  input  logic        fill_mapped,
  output logic        fill_ready,
  output logic [23:0] fill_ready_hpn,
  output logic [21:0] fill_ready_dpn,
  output logic        fill_ready_mapped,
  output logic [2:0]  fill_ready_way,
  output logic        fill_ready_stale,
  input  logic        fill_done,
  input  logic        fill_error,

  output logic        replay_valid,
  output logic [3:0]  replay_entry,
  output logic [79:0] replay_header,
  input  logic        replay_take,

  output logic        error_valid,
  output logic [9:0]  error_tag,
  input  logic        error_take
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] in_flight;
  logic [ENTRIES-1:0] wait_fill;
  logic [ENTRIES-1:0] arrived;
  logic [ENTRIES-1:0] stale;
  logic [ENTRIES-1:0] error;
  logic [1:0]         wait_fence [ENTRIES];
  logic [2:0]         way [ENTRIES];
  logic [15:0]        depends [ENTRIES];
  logic [79:0]        header [ENTRIES];
  logic [21:0]        filled_dpn [ENTRIES];
  logic [ENTRIES-1:0] filled_mapped;
  logic [23:0]        hpn [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_hpn
    assign hpn[entry] = header[entry][35:12];
  end

  // free slot for the next new entry
  logic [ENTRIES-1:0] alloc_onehot;

  always_comb begin
    alloc_onehot = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--)
      if (!valid[entry])
        alloc_onehot = 16'(1) << entry;
  end

  logic               park_new;
  logic [ENTRIES-1:0] alloc_now;
  logic [ENTRIES-1:0] repark_now;
  logic [ENTRIES-1:0] leave_mask;

  assign park_new   = park_valid && !park_replay;
  assign alloc_now  = park_new ? alloc_onehot : '0;
  assign repark_now = (park_valid && park_replay) ? (16'(1) << park_entry) : '0;
  assign leave_mask = leave_valid ? (16'(1) << leave_entry) : '0;

  // page match for the request at the compare stage
  logic [ENTRIES-1:0] query_match;
  logic               alloc_same_page;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_query
    assign query_match[entry] = valid[entry] && (hpn[entry] == query_hpn);
  end

  assign alloc_same_page = park_new && (park_header[35:12] == query_hpn);
  assign query_row       = query_match | (alloc_same_page ? alloc_onehot : '0);

  // an entry that leaves in this cycle no longer holds back younger requests
  always_comb begin
    if (query_replay)
      query_blocked = |(depends[query_entry] & valid & ~leave_mask);
    else
      query_blocked = (|(query_match & ~leave_mask)) || alloc_same_page;
  end

  // fence and fill matches
  // a miss outstanding at any time while its page was fenced must not fill, and fence
  // arrival and release mark it stale through one compare, since they never share a cycle
  logic [1:0]         fence_bits;
  logic [1:0]         release_mask;
  logic [23:0]        event_hpn;
  logic               event_on_park;
  logic               fence_on_park;
  logic               stale_on_park;
  logic [ENTRIES-1:0] event_match;
  logic [ENTRIES-1:0] fence_match;
  logic [ENTRIES-1:0] stale_match;
  logic [ENTRIES-1:0] fill_owner;

  assign fence_bits    = fence_slot ? 2'b10 : 2'b01;
  assign release_mask  = release_valid ? (release_slot ? 2'b10 : 2'b01) : 2'b00;
  assign event_hpn     = fence_valid ? fence_hpn : release_hpn;
  assign event_on_park = park_header[35:12] == event_hpn;
  assign fence_on_park = fence_valid && event_on_park;
  assign stale_on_park = (fence_valid || release_valid) && event_on_park;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    assign event_match[entry] = valid[entry] && (hpn[entry] == event_hpn);
    assign fence_match[entry] = fence_valid && event_match[entry];
    assign stale_match[entry] = (fence_valid || release_valid) && event_match[entry];
    assign fill_owner[entry]  = fill_valid && valid[entry] && wait_fill[entry] && !arrived[entry] && (hpn[entry] == fill_hpn);
  end

  // candidates
  logic               fill_pick_valid;
  logic [ENTRIES-1:0] fill_pick_onehot;
  logic               replay_pick_valid;
  logic [ENTRIES-1:0] replay_pick_onehot;
  logic               error_pick_valid;
  logic [ENTRIES-1:0] error_pick_onehot;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] fill_pool;
  logic [ENTRIES-1:0] replay_pool;
  logic [ENTRIES-1:0] error_pool;
  logic [ENTRIES-1:0] fill_candidate;
  logic [ENTRIES-1:0] replay_candidate;
  logic [ENTRIES-1:0] error_candidate;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_ready
    assign ready[entry] = valid[entry] && !in_flight[entry] && (wait_fence[entry] == 2'b00) && !wait_fill[entry] && !error[entry]
                          && !(|(depends[entry] & valid & ~in_flight));
  end

  assign fill_pool   = arrived & ~(fill_ready ? fill_candidate : '0);
  assign replay_pool = ready & ~(replay_valid ? replay_candidate : '0);
  assign error_pool  = valid & error & ~in_flight & ~(error_valid ? error_candidate : '0);

  always_comb begin
    fill_pick_onehot   = '0;
    replay_pick_onehot = '0;
    error_pick_onehot  = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (fill_pool[entry])
        fill_pick_onehot = 16'(1) << entry;
      if (replay_pool[entry])
        replay_pick_onehot = 16'(1) << entry;
      if (error_pool[entry])
        error_pick_onehot = 16'(1) << entry;
    end
  end

  assign fill_pick_valid   = |fill_pool;
  assign replay_pick_valid = |replay_pool;
  assign error_pick_valid  = |error_pool;

  // dependents of an unmapped page are answered with it
  logic [ENTRIES-1:0] fill_dependents;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_dependents
    assign fill_dependents[entry] = valid[entry] && (|(depends[entry] & fill_candidate)) && !in_flight[entry]
                                    && (wait_fence[entry] == 2'b00) && !wait_fill[entry]
                                    && !(replay_valid && replay_candidate[entry]);
  end

  // entry state
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic parked;
    logic fill_finished;
    logic [1:0] fence_new;

    assign parked        = alloc_now[entry] || repark_now[entry];
    assign fill_finished = fill_done && fill_candidate[entry];
    assign fence_new     = fence_match[entry] ? fence_bits : 2'b00;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[entry]      <= 1'b0;
        in_flight[entry]  <= 1'b0;
        wait_fence[entry] <= 2'b00;
        wait_fill[entry]  <= 1'b0;
        arrived[entry]    <= 1'b0;
        stale[entry]      <= 1'b0;
        error[entry]      <= 1'b0;
      end else if (parked) begin
        valid[entry]      <= 1'b1;
        in_flight[entry]  <= 1'b0;
        wait_fence[entry] <= (park_fence | (fence_on_park ? fence_bits : 2'b00) | (repark_now[entry] ? wait_fence[entry] : 2'b00)) & ~release_mask;
        wait_fill[entry]  <= park_miss;
        arrived[entry]    <= 1'b0;
        stale[entry]      <= park_miss && stale_on_park;
        error[entry]      <= 1'b0;
      end else begin
        if (leave_mask[entry] || (error_take && error_candidate[entry]))
          valid[entry] <= 1'b0;
        if (replay_take && replay_candidate[entry])
          in_flight[entry] <= 1'b1;
        else if (leave_mask[entry])
          in_flight[entry] <= 1'b0;
        wait_fence[entry] <= (wait_fence[entry] | fence_new) & ~release_mask;
        if (fill_finished) begin
          wait_fill[entry] <= 1'b0;
          arrived[entry]   <= 1'b0;
          stale[entry]     <= 1'b0;
        end else begin
          if (fill_owner[entry])
            arrived[entry] <= 1'b1;
          if (stale_match[entry] && wait_fill[entry])
            stale[entry] <= 1'b1;
        end
        if ((fill_finished || fill_dependents[entry]) && fill_done && fill_error)
          error[entry] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (parked && park_miss)
        way[entry] <= park_way;
    end

    // a new entry is younger than every entry present
    always_ff @(posedge clk) begin
      if (alloc_now[entry])
        depends[entry] <= park_row & ~alloc_onehot;
      else if (park_new)
        depends[entry] <= depends[entry] & ~alloc_onehot;
    end

    // wide storage on gated clocks
    logic header_clock;
    logic fill_clock;

    dmig_clock_gate u_header_gate (
      .clk       (clk),
      .enable    (alloc_now[entry]),
      .scan_en   (scan_en),
      .gated_clk (header_clock)
    );

    logic [79:0] stored_header;
    logic [21:0] stored_dpn;
    logic        stored_mapped;

    always_ff @(posedge header_clock)
      stored_header <= park_header;

    dmig_clock_gate u_fill_gate (
      .clk       (clk),
      .enable    (fill_owner[entry]),
      .scan_en   (scan_en),
      .gated_clk (fill_clock)
    );

    always_ff @(posedge fill_clock) begin
      stored_dpn    <= fill_dpn;
      stored_mapped <= fill_mapped;
    end

    assign header[entry]        = stored_header;
    assign filled_dpn[entry]    = stored_dpn;
    assign filled_mapped[entry] = stored_mapped;
  end

  // fill candidate
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_ready <= 1'b0;
    else if (!fill_ready || fill_done)
      fill_ready <= fill_pick_valid;
  end

  always_ff @(posedge clk) begin
    if (!fill_ready || fill_done) begin
      fill_candidate    <= fill_pick_onehot;
      fill_ready_hpn    <= '0;
      fill_ready_dpn    <= '0;
      fill_ready_mapped <= 1'b0;
      fill_ready_way    <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (fill_pick_onehot[entry]) begin
          fill_ready_hpn    <= hpn[entry];
          fill_ready_dpn    <= filled_dpn[entry];
          fill_ready_mapped <= filled_mapped[entry];
          fill_ready_way    <= way[entry];
        end
      end
    end
  end

  // a fence can arrive after the fill was picked
  assign fill_ready_stale = |(stale & fill_candidate);

  // replay candidate
  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_valid <= 1'b0;
    else if (!replay_valid || replay_take)
      replay_valid <= replay_pick_valid;
  end

  always_ff @(posedge clk) begin
    if (!replay_valid || replay_take) begin
      replay_candidate <= replay_pick_onehot;
      replay_entry     <= '0;
      replay_header    <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (replay_pick_onehot[entry]) begin
          replay_entry  <= 4'(entry);
          replay_header <= header[entry];
        end
      end
    end
  end

  // error completion candidate
  always_ff @(posedge clk) begin
    if (!rst_n)
      error_valid <= 1'b0;
    else if (!error_valid || error_take)
      error_valid <= error_pick_valid;
  end

  always_ff @(posedge clk) begin
    if (!error_valid || error_take) begin
      error_candidate <= error_pick_onehot;
      error_tag       <= '0;
      for (int entry = 0; entry < ENTRIES; entry++)
        if (error_pick_onehot[entry])
          error_tag <= header[entry][45:36];
    end
  end

endmodule
