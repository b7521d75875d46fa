module dmig_port #(
  parameter int REMAP_WAYS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        host_enable,

  input  logic        hreq_valid,
  output logic        hreq_ready,
  input  logic [79:0] hreq_hdr,
  output logic        hcpl_valid,
  input  logic        hcpl_ready,
  output logic [19:0] hcpl_hdr,

  output logic        freq_valid,
  output logic [79:0] freq_hdr,
  input  logic        freq_credit,
  input  logic        fcpl_valid,
  input  logic [19:0] fcpl_hdr,
  output logic        fcpl_credit,

  output logic        miss_valid,
  output logic [23:0] miss_hpn,
  input  logic        fill_valid,
  input  logic [23:0] fill_hpn,
  input  logic [21:0] fill_dpn,
  input  logic        fill_mapped,

  input  logic        fence_valid,
  input  logic        fence_en,
  input  logic        fence_slot,
  input  logic [23:0] fence_hpn,
  input  logic        commit_valid,
  input  logic        commit_en,
  input  logic        commit_slot,
  input  logic [21:0] commit_dpn,
  output logic        commit_done,
  output logic        drained,
  output logic [1:0]  drained_epoch,
  output logic        sweep_done,

  output logic        ev_corrected,
  output logic        ev_uncorrectable,
  output logic        ev_miss
);

  localparam int WAYS = REMAP_WAYS;

  assign scan_out = '0;

  // local reset stage
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // boundary input registers
  logic        host_enable_q;
  logic        freq_credit_q;
  logic        fcpl_valid_q;
  logic [19:0] fcpl_hdr_q;
  logic        fill_valid_q;
  logic [23:0] fill_hpn_q;
  logic [21:0] fill_dpn_q;
  logic        fill_mapped_q;
  logic        fence_valid_q;
  logic        fence_en_q;
  logic        fence_slot_q;
  logic [23:0] fence_hpn_q;
  logic        commit_valid_q;
  logic        commit_en_q;
  logic        commit_slot_q;
  logic [21:0] commit_dpn_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      host_enable_q  <= 1'b0;
      freq_credit_q  <= 1'b0;
      fcpl_valid_q   <= 1'b0;
      fill_valid_q   <= 1'b0;
      fence_valid_q  <= 1'b0;
      commit_valid_q <= 1'b0;
    end else begin
      host_enable_q  <= host_enable;
      freq_credit_q  <= freq_credit;
      fcpl_valid_q   <= fcpl_valid;
      fill_valid_q   <= fill_valid;
      fence_valid_q  <= fence_valid;
      commit_valid_q <= commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    fcpl_hdr_q    <= fcpl_hdr;
    fill_hpn_q    <= fill_hpn;
    fill_dpn_q    <= fill_dpn;
    fill_mapped_q <= fill_mapped;
    fence_en_q    <= fence_en;
    fence_slot_q  <= fence_slot;
    fence_hpn_q   <= fence_hpn;
    commit_en_q   <= commit_en;
    commit_slot_q <= commit_slot;
    commit_dpn_q  <= commit_dpn;
  end

  // host request register
  logic        in_valid;
  logic [79:0] in_header;
  logic        host_loaded;
  logic        grant_open;
  logic        plan_host;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid    <= 1'b0;
      host_loaded <= 1'b0;
      grant_open  <= 1'b0;
    end else begin
      if (hreq_ready && hreq_valid)
        in_valid <= 1'b1;
      else if (plan_host)
        in_valid <= 1'b0;
      host_loaded <= hreq_ready && hreq_valid;
      grant_open  <= hreq_ready;
    end
  end

  // the header is taken in every ready cycle to keep the valid pin on one flop
  always_ff @(posedge clk) begin
    if (hreq_ready)
      in_header <= hreq_hdr;
  end

  // reset sweep
  logic       sweeping;
  logic [7:0] sweep_set;
  logic [1:0] sweep_tail;
  logic       plan_sweep_now;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweeping   <= 1'b1;
      sweep_set  <= '0;
      sweep_tail <= '0;
      sweep_done <= 1'b0;
    end else begin
      if (plan_sweep_now) begin
        sweep_set <= sweep_set + 8'd1;
        if (sweep_set == 8'd255)
          sweeping <= 1'b0;
      end
      sweep_tail <= {sweep_tail[0], !sweeping};
      sweep_done <= sweep_tail[1];
    end
  end

  // fence slots
  logic [1:0]  slot_active;
  logic [23:0] slot_hpn [2];
  logic [2:0]  slot_way [2];
  logic [1:0]  probe_pending;
  logic        fence_now;
  logic        release_valid;
  logic        release_slot;
  logic [1:0]  release_mask;
  logic        plan_probe_now;
  logic        probe_pick;
  logic        probe_result;
  logic        probe_result_slot;
  logic [2:0]  probe_result_way;

  assign fence_now    = fence_valid_q && fence_en_q;
  assign probe_pick   = !probe_pending[0];
  assign release_mask = release_valid ? (release_slot ? 2'b10 : 2'b01) : 2'b00;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_active[slot]   <= 1'b0;
        probe_pending[slot] <= 1'b0;
      end else begin
        if (fence_now && (fence_slot_q == 1'(slot)))
          slot_active[slot] <= 1'b1;
        else if (release_valid && (release_slot == 1'(slot)))
          slot_active[slot] <= 1'b0;
        if (fence_now && (fence_slot_q == 1'(slot)))
          probe_pending[slot] <= 1'b1;
        else if (plan_probe_now && (probe_pick == 1'(slot)))
          probe_pending[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (fence_now && (fence_slot_q == 1'(slot)))
        slot_hpn[slot] <= fence_hpn_q;
    end

    always_ff @(posedge clk) begin
      if (probe_result && (probe_result_slot == 1'(slot)))
        slot_way[slot] <= probe_result_way;
    end
  end

  // commit timing
  // a commit pre-empts every other write, since all four ports must write it three
  // edges after this register and acknowledge it one edge later
  logic       commit_now;
  logic       commit_plan;
  logic       commit_plan_en;
  logic       commit_plan_slot;
  logic       commit_write;
  logic       commit_write_en;
  logic       commit_write_slot;
  logic       commit_land;
  logic [23:0] commit_hpn;
  logic [45:0] commit_word;

  assign commit_now = commit_valid_q && commit_en_q;
  assign commit_hpn = slot_hpn[commit_slot_q];

  dmig_port_ecc_encode u_commit_encode (
    .data     ({1'b1, commit_hpn[23:8], commit_dpn_q}),
    .codeword (commit_word)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_plan  <= 1'b0;
      commit_write <= 1'b0;
      commit_land  <= 1'b0;
      commit_done  <= 1'b0;
    end else begin
      commit_plan  <= commit_valid_q;
      commit_write <= commit_plan;
      commit_land  <= commit_write;
      commit_done  <= commit_land;
    end
  end

  always_ff @(posedge clk) begin
    commit_plan_en    <= commit_en_q;
    commit_plan_slot  <= commit_slot_q;
    commit_write_en   <= commit_plan_en;
    commit_write_slot <= commit_plan_slot;
  end

  // the slot is released at the write edge
  assign release_valid = commit_write && commit_write_en;
  assign release_slot  = commit_write_slot;

  // credits for new slots
  logic [4:0] hold_credits;
  logic [3:0] output_credits;
  logic [8:0] id_credits;
  logic       grant_unused;
  logic       output_sent;
  logic       id_returned;
  logic       error_take;
  logic       lookup_out;
  logic       lookup_park;

  assign grant_unused = grant_open && !host_loaded;

  // slot plan, two edges ahead of stage 0
  logic        fill_ready;
  logic [23:0] fill_ready_hpn;
  logic [21:0] fill_ready_dpn;
  logic        fill_ready_mapped;
  logic [2:0]  fill_ready_way;
  logic        fill_ready_stale;
  logic        fill_fenced;
  logic        fill_drop;
  logic        fill_unmapped;
  logic        fill_wants_write;
  logic        fill_offer;
  logic        fill_accept;
  logic        fill_done;
  logic [45:0] fill_word;
  logic        plan_commit_now;
  logic        plan_fill_now;
  logic        plan_replay_now;
  logic        plan_host_now;
  logic        write_slot;
  logic        host_allowed;
  logic        ready_now;
  logic        replay_valid;
  logic [3:0]  replay_entry;
  logic [79:0] replay_header;

  // a fence that the commit of this write slot releases no longer holds the fill
  always_comb begin
    fill_fenced = fence_now && (fence_hpn_q == fill_ready_hpn);
    for (int slot = 0; slot < 2; slot++)
      if (slot_active[slot] && (slot_hpn[slot] == fill_ready_hpn) && !(commit_now && (commit_slot_q == 1'(slot))))
        fill_fenced = 1'b1;
  end

  assign fill_drop        = fill_ready && (fill_ready_stale || fill_fenced);
  assign fill_unmapped    = fill_ready && !fill_drop && !fill_ready_mapped;
  assign fill_wants_write = fill_ready && !fill_drop && fill_ready_mapped;

  dmig_port_ecc_encode u_fill_encode (
    .data     ({1'b1, fill_ready_hpn[23:8], fill_ready_dpn}),
    .codeword (fill_word)
  );

  assign plan_commit_now = commit_now;
  assign plan_sweep_now  = !commit_now && sweeping;
  assign plan_probe_now  = !commit_now && !sweeping && (probe_pending != 2'b00);
  assign plan_fill_now   = !commit_now && !sweeping && (probe_pending == 2'b00) && fill_wants_write;
  assign write_slot      = plan_commit_now || plan_sweep_now || plan_probe_now || plan_fill_now;
  assign fill_offer      = fill_wants_write && (plan_commit_now || plan_fill_now);
  assign fill_done       = fill_drop || fill_unmapped || fill_accept;

  assign plan_replay_now = !write_slot && replay_valid && (output_credits != 4'd0) && (id_credits != 9'd0);
  assign plan_host_now   = !write_slot && !plan_replay_now;
  assign host_allowed    = host_enable_q && sweep_done && (hold_credits != 5'd0) && (output_credits != 4'd0) && (id_credits != 9'd0);
  assign ready_now       = plan_host_now && host_allowed;

  logic        plan_replay;
  logic        plan_probe;
  logic        plan_probe_slot;
  logic [79:0] replay_header_q;
  logic [3:0]  replay_entry_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plan_host   <= 1'b0;
      plan_replay <= 1'b0;
      plan_probe  <= 1'b0;
      hreq_ready  <= 1'b0;
    end else begin
      plan_host   <= plan_host_now;
      plan_replay <= plan_replay_now;
      plan_probe  <= plan_probe_now;
      hreq_ready  <= ready_now;
    end
  end

  always_ff @(posedge clk) begin
    plan_probe_slot <= probe_pick;
    if (plan_replay_now) begin
      replay_header_q <= replay_header;
      replay_entry_q  <= replay_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_credits   <= 5'd16;
      output_credits <= 4'd8;
      id_credits     <= 9'd256;
    end else begin
      hold_credits   <= hold_credits - 5'(ready_now) + 5'(grant_unused) + 5'(lookup_out) + 5'(error_take);
      output_credits <= output_credits - 4'(ready_now) - 4'(plan_replay_now) + 4'(grant_unused) + 4'(lookup_park) + 4'(output_sent);
      id_credits     <= id_credits - 9'(ready_now) - 9'(plan_replay_now) + 9'(grant_unused) + 9'(lookup_park) + 9'(id_returned);
    end
  end

  // request pipeline, fence compare and epoch at stage 0
  logic [2:0]  stage_valid;
  logic [2:0]  stage_probe;
  logic [2:0]  stage_replay;
  logic [2:0]  stage_slot;
  logic [3:0]  stage_entry [3];
  logic [79:0] stage_header [3];
  logic [1:0]  stage_epoch [3];
  logic [1:0]  stage_fence [3];
  logic [1:0]  epoch;
  logic        take_host;
  logic        take_replay;
  logic [79:0] entry_header;
  logic [23:0] entry_hpn;
  logic [1:0]  entry_fence;

  assign take_host   = plan_host && in_valid;
  assign take_replay = plan_replay;

  always_comb begin
    if (plan_replay)
      entry_header = replay_header_q;
    else if (plan_probe)
      entry_header = {44'd0, slot_hpn[plan_probe_slot], 12'd0};
    else
      entry_header = in_header;
  end

  assign entry_hpn = entry_header[35:12];

  for (genvar slot = 0; slot < 2; slot++) begin : g_fence_compare
    assign entry_fence[slot] = slot_active[slot] && (slot_hpn[slot] == entry_hpn) && !release_mask[slot] && !plan_probe;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[1:0], take_host || take_replay || plan_probe};
  end

  always_ff @(posedge clk) begin
    stage_probe[0]  <= plan_probe;
    stage_replay[0] <= plan_replay;
    stage_slot[0]   <= plan_probe_slot;
    stage_entry[0]  <= replay_entry_q;
    stage_header[0] <= entry_header;
    stage_epoch[0]  <= epoch;
    stage_fence[0]  <= entry_fence;
    for (int stage = 1; stage < 3; stage++) begin
      stage_probe[stage]  <= stage_probe[stage - 1];
      stage_replay[stage] <= stage_replay[stage - 1];
      stage_slot[stage]   <= stage_slot[stage - 1];
      stage_entry[stage]  <= stage_entry[stage - 1];
      stage_header[stage] <= stage_header[stage - 1];
      stage_epoch[stage]  <= stage_epoch[stage - 1];
      stage_fence[stage]  <= stage_fence[stage - 1] & ~release_mask;
    end
  end

  // remap cache, read at stage 1, corrected into stage 2
  logic [38:0]     way_entry [WAYS];
  logic [WAYS-1:0] way_corrected;
  logic [WAYS-1:0] way_uncorrectable;

  dmig_port_remap_cache #(
    .WAYS (WAYS)
  ) u_remap_cache (
    .clk           (clk),
    .rst_n         (reset_n),
    .sweep_valid   (plan_sweep_now),
    .sweep_set     (sweep_set),
    .commit_valid  (plan_commit_now),
    .commit_way    (slot_way[commit_slot_q]),
    .commit_set    (commit_hpn[7:0]),
    .commit_word   (commit_word),
    .fill_valid    (fill_offer),
    .fill_way      (fill_ready_way),
    .fill_set      (fill_ready_hpn[7:0]),
    .fill_word     (fill_word),
    .fill_accept   (fill_accept),
    .read_valid    (take_host || take_replay || plan_probe),
    .read_set      (entry_hpn[7:0]),
    .entry         (way_entry),
    .corrected     (way_corrected),
    .uncorrectable (way_uncorrectable)
  );

  // way compare and decision
  logic [2:0]  victim;
  logic [2:0]  victim_next;
  logic        lookup_hit;
  logic [21:0] lookup_dpn;
  logic [2:0]  lookup_way;
  logic        lookup_victim;
  logic        query_blocked;
  logic [15:0] query_row;
  logic        decide_request;
  logic        decide_fenced;
  logic        decide_out;

  dmig_port_way_select #(
    .WAYS (WAYS)
  ) u_way_select (
    .entry         (way_entry),
    .uncorrectable (way_uncorrectable),
    .tag           (stage_header[2][35:20]),
    .victim        (victim_next),
    .hit           (lookup_hit),
    .dpn           (lookup_dpn),
    .place_way     (lookup_way),
    .place_victim  (lookup_victim)
  );

  assign decide_request = stage_valid[2] && !stage_probe[2];
  assign decide_fenced  = stage_fence[2] != 2'b00;
  assign decide_out     = decide_request && lookup_hit && !decide_fenced && !query_blocked;

  logic        result_valid;
  logic        result_probe;
  logic        result_replay;
  logic        result_slot;
  logic [3:0]  result_entry;
  logic [79:0] result_header;
  logic [1:0]  result_epoch;
  logic [1:0]  result_fence;
  logic        result_out;
  logic        result_park;
  logic        result_miss;
  logic [21:0] result_dpn;
  logic [2:0]  result_way;
  logic        result_victim;
  logic [15:0] result_row;
  logic        result_corrected;
  logic        result_uncorrectable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_out   <= 1'b0;
      result_park  <= 1'b0;
      result_miss  <= 1'b0;
    end else begin
      result_valid <= stage_valid[2];
      result_out   <= decide_out;
      result_park  <= decide_request && !decide_out;
      result_miss  <= decide_request && !lookup_hit && !decide_fenced && !query_blocked;
    end
  end

  always_ff @(posedge clk) begin
    result_probe         <= stage_probe[2];
    result_replay        <= stage_replay[2];
    result_slot          <= stage_slot[2];
    result_entry         <= stage_entry[2];
    result_header        <= stage_header[2];
    result_epoch         <= stage_epoch[2];
    result_fence         <= stage_fence[2] & ~release_mask;
    result_dpn           <= lookup_dpn;
    result_way           <= lookup_way;
    result_victim        <= lookup_victim;
    result_row           <= query_row;
    result_corrected     <= stage_valid[2] && (way_corrected != '0);
    result_uncorrectable <= stage_valid[2] && (way_uncorrectable != '0);
  end

  assign lookup_out        = result_valid && result_out;
  assign lookup_park       = result_valid && result_park;
  assign probe_result      = result_valid && result_probe;
  assign probe_result_slot = result_slot;
  assign probe_result_way  = result_way;

  // victim pointer moves when a miss takes it, seen at once by the next compare
  always_comb begin
    victim_next = victim;
    if (result_valid && result_miss && result_victim)
      victim_next = (victim == 3'(WAYS - 1)) ? 3'd0 : victim + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      victim <= '0;
    else
      victim <= victim_next;
  end

  // hold queue
  logic        error_valid;
  logic [9:0]  error_tag;

  dmig_port_hold_queue u_hold_queue (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .query_replay      (stage_replay[2]),
    .query_entry       (stage_entry[2]),
    .query_hpn         (stage_header[2][35:12]),
    .query_blocked     (query_blocked),
    .query_row         (query_row),
    .park_valid        (lookup_park),
    .park_replay       (result_replay),
    .park_entry        (result_entry),
    .park_header       (result_header),
    .park_fence        (result_fence),
    .park_miss         (result_miss),
    .park_way          (result_way),
    .park_row          (result_row),
    .leave_valid       (lookup_out && result_replay),
    .leave_entry       (result_entry),
    .fence_valid       (fence_now),
    .fence_slot        (fence_slot_q),
    .fence_hpn         (fence_hpn_q),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .release_hpn       (slot_hpn[release_slot]),
    .fill_valid        (fill_valid_q),
    .fill_hpn          (fill_hpn_q),
    .fill_dpn          (fill_dpn_q),
    .fill_mapped       (fill_mapped_q),
    .fill_ready        (fill_ready),
    .fill_ready_hpn    (fill_ready_hpn),
    .fill_ready_dpn    (fill_ready_dpn),
    .fill_ready_mapped (fill_ready_mapped),
    .fill_ready_way    (fill_ready_way),
    .fill_ready_stale  (fill_ready_stale),
    .fill_done         (fill_done),
    .fill_error        (fill_unmapped),
    .replay_valid      (replay_valid),
    .replay_entry      (replay_entry),
    .replay_header     (replay_header),
    .replay_take       (plan_replay_now),
    .error_valid       (error_valid),
    .error_tag         (error_tag),
    .error_take        (error_take)
  );

  // miss requests and events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      miss_valid       <= 1'b0;
      ev_miss          <= 1'b0;
      ev_corrected     <= 1'b0;
      ev_uncorrectable <= 1'b0;
    end else begin
      miss_valid       <= result_valid && result_miss;
      ev_miss          <= result_valid && result_miss;
      ev_corrected     <= result_corrected;
      ev_uncorrectable <= result_uncorrectable;
    end
  end

  always_ff @(posedge clk)
    miss_hpn <= result_header[35:12];

  // transaction id, tag record and completions
  logic [7:0] request_id;
  logic       complete_lower;
  logic [1:0] complete_epoch;

  dmig_port_completion u_completion (
    .clk            (clk),
    .rst_n          (reset_n),
    .fcpl_valid     (fcpl_valid_q),
    .fcpl_hdr       (fcpl_hdr_q),
    .fcpl_credit    (fcpl_credit),
    .request_valid  (lookup_out),
    .request_record ({result_header[45:36], result_epoch, result_dpn}),
    .request_id     (request_id),
    .error_valid    (error_valid),
    .error_tag      (error_tag),
    .error_take     (error_take),
    .id_returned    (id_returned),
    .epoch_lower    (complete_lower),
    .epoch_value    (complete_epoch),
    .hcpl_ready     (hcpl_ready),
    .hcpl_valid     (hcpl_valid),
    .hcpl_hdr       (hcpl_hdr)
  );

  // fabric request: dpn and transaction id replace hpn and host tag
  dmig_port_output_queue u_output_queue (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .push_valid  (lookup_out),
    .push_header ({result_header[79:46], 2'b00, request_id, 2'b00, result_dpn, result_header[11:0]}),
    .freq_credit (freq_credit_q),
    .sent        (output_sent),
    .freq_valid  (freq_valid),
    .freq_hdr    (freq_hdr)
  );

  // epochs and drain report
  dmig_port_epoch u_epoch (
    .clk            (clk),
    .rst_n          (reset_n),
    .bump           (fence_valid_q),
    .raise          (take_host || take_replay),
    .park_lower     (lookup_park),
    .park_epoch     (result_epoch),
    .complete_lower (complete_lower),
    .complete_epoch (complete_epoch),
    .current        (epoch),
    .drained        (drained),
    .drained_epoch  (drained_epoch)
  );

endmodule
