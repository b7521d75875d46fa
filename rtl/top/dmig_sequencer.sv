module dmig_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // command queue
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [21:0]  cmd_src,
  input  logic [21:0]  cmd_dst,
  input  logic [3:0]   cmd_mask,
  input  logic [95:0]  cmd_hpn,
  output logic         move_done,
  output logic         seq_busy,

  // fence and commit broadcast
  output logic         fence_valid,
  output logic [3:0]   fence_en,
  output logic         fence_slot,
  output logic [95:0]  fence_hpn,
  output logic         commit_valid,
  output logic [3:0]   commit_en,
  output logic         commit_slot,
  output logic [21:0]  commit_dpn,
  input  logic [3:0]   drained,
  input  logic [7:0]   drained_epoch,
  input  logic [3:0]   commit_done,

  // copy engine
  output logic         read_start,
  output logic         read_buffer,
  output logic [21:0]  read_dpn,
  input  logic         read_done,
  output logic         write_start,
  output logic         write_buffer,
  output logic [21:0]  write_dpn,
  input  logic         write_done,

  // remap table and second level
  output logic         twr_valid,
  input  logic         twr_ready,
  output logic [25:0]  twr_key,
  output logic [21:0]  twr_dpn,
  input  logic         twr_done,
  output logic         upd_valid,
  output logic [25:0]  upd_key,
  output logic [21:0]  upd_dpn
);

  // the order of the states is used by the checks between the two slots.
  typedef enum logic [3:0] {
    IDLE        = 4'd0,
    CHECK       = 4'd1,
    FENCE       = 4'd2,
    DRAIN       = 4'd3,
    READ_WAIT   = 4'd4,
    READ        = 4'd5,
    WRITE_WAIT  = 4'd6,
    WRITE       = 4'd7,
    TABLE_WAIT  = 4'd8,
    TABLE       = 4'd9,
    UPDATE      = 4'd10,
    COMMIT      = 4'd11,
    COMMIT_WAIT = 4'd12
  } state_t;

  state_t      state [2];
  logic [21:0] source [2];
  logic [21:0] destination [2];
  logic [3:0]  mask [2];
  logic [95:0] hpn [2];
  logic [1:0]  slot_epoch [2];
  logic [1:0]  wait_older;

  logic        pop_slot;
  logic        oldest;
  logic [1:0]  current_epoch;
  logic [1:0]  pulse_gap;
  logic        pulse_free;

  logic [1:0]  pop;
  logic [1:0]  hazard;
  logic [1:0]  fence_issue;
  logic [1:0]  drain_met;
  logic [1:0]  read_issue;
  logic [1:0]  write_issue;
  logic [1:0]  table_begin;
  logic [1:0]  commit_issue;
  logic [1:0]  finish;
  logic        all_committed;

  logic [3:0]  table_issue_pending;
  logic [3:0]  table_ack_pending;
  logic [3:0]  update_pending;
  logic        table_complete;
  logic [1:0]  table_host;
  logic [1:0]  update_host;
  logic        table_slot;

  // command pop
  assign cmd_ready = (state[pop_slot] == IDLE);

  // fence and commit pulses stay four cycles apart
  assign pulse_free = (pulse_gap == 2'd0);

  assign all_committed = &commit_done;

  // per-slot decisions
  for (genvar s = 0; s < 2; s++) begin : g_decide
    localparam bit OTHER = (s == 0);

    logic is_oldest;
    logic other_past_drain;
    logic other_past_read;
    logic other_past_write;
    logic [3:0] hpn_equal;

    // the other slot is younger, idle, or already past the given step
    assign is_oldest = (oldest == 1'(s));
    assign other_past_drain = is_oldest || (state[OTHER] > DRAIN);
    assign other_past_read = is_oldest || (state[OTHER] > READ);
    assign other_past_write = is_oldest || (state[OTHER] > WRITE);

    for (genvar h = 0; h < 4; h++) begin : g_host
      assign hpn_equal[h] = (hpn[s][24*h +: 24] == hpn[OTHER][24*h +: 24]);
    end

    // moves that share a page wait for the older commit
    assign hazard[s] = !is_oldest
                     && ((source[s] == source[OTHER])
                      || (source[s] == destination[OTHER])
                      || (destination[s] == source[OTHER])
                      || (destination[s] == destination[OTHER])
                      || |(mask[s] & mask[OTHER] & hpn_equal));

    assign pop[s] = cmd_valid && cmd_ready && (pop_slot == 1'(s));

    assign fence_issue[s] = (state[s] == FENCE)
                          && !wait_older[s]
                          && other_past_drain
                          && pulse_free
                          && (commit_issue == 2'b00);

    assign drain_met[s] = (state[s] == DRAIN)
                        && (&drained)
                        && (drained_epoch[1:0] == slot_epoch[s])
                        && (drained_epoch[3:2] == slot_epoch[s])
                        && (drained_epoch[5:4] == slot_epoch[s])
                        && (drained_epoch[7:6] == slot_epoch[s]);

    assign read_issue[s] = (state[s] == READ_WAIT) && other_past_read;
    assign write_issue[s] = (state[s] == WRITE_WAIT) && other_past_write;
    assign table_begin[s] = (state[s] == TABLE_WAIT) && is_oldest;
    assign commit_issue[s] = (state[s] == COMMIT) && pulse_free;
    assign finish[s] = (state[s] == COMMIT_WAIT) && all_committed;
  end

  // slot state
  for (genvar s = 0; s < 2; s++) begin : g_slot
    localparam bit OTHER = (s == 0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[s] <= IDLE;
      end else begin
        case (state[s])
          IDLE:        if (pop[s]) state[s] <= CHECK;
          CHECK:       state[s] <= FENCE;
          FENCE:       if (fence_issue[s]) state[s] <= DRAIN;
          DRAIN:       if (drain_met[s]) state[s] <= READ_WAIT;
          READ_WAIT:   if (read_issue[s]) state[s] <= READ;
          READ:        if (read_done) state[s] <= WRITE_WAIT;
          WRITE_WAIT:  if (write_issue[s]) state[s] <= WRITE;
          WRITE:       if (write_done) state[s] <= TABLE_WAIT;
          TABLE_WAIT:  if (table_begin[s]) state[s] <= TABLE;
          TABLE:       if (table_complete) state[s] <= UPDATE;
          UPDATE:      if (update_pending == 4'd0) state[s] <= COMMIT;
          COMMIT:      if (commit_issue[s]) state[s] <= COMMIT_WAIT;
          COMMIT_WAIT: if (finish[s]) state[s] <= IDLE;
          default:     state[s] <= IDLE;
        endcase
      end
    end

    // command registers, clocked only at the pop
    logic        command_clk;
    logic [21:0] command_src;
    logic [21:0] command_dst;
    logic [3:0]  command_mask;
    logic [95:0] command_hpn;

    dmig_clock_gate u_command_gate (
      .clk       (clk),
      .enable    (pop[s]),
      .scan_en   (scan_en),
      .gated_clk (command_clk)
    );

    always_ff @(posedge command_clk) begin
      command_src <= cmd_src;
      command_dst <= cmd_dst;
      command_mask <= cmd_mask;
      command_hpn <= cmd_hpn;
    end

    assign source[s] = command_src;
    assign destination[s] = command_dst;
    assign mask[s] = command_mask;
    assign hpn[s] = command_hpn;

    always_ff @(posedge clk) begin
      if (fence_issue[s])
        slot_epoch[s] <= current_epoch + 2'd1;
    end

    // cleared by the older move's end, even when that falls in the check cycle
    always_ff @(posedge clk) begin
      if (!rst_n)
        wait_older[s] <= 1'b0;
      else if (finish[OTHER])
        wait_older[s] <= 1'b0;
      else if (state[s] == CHECK)
        wait_older[s] <= hazard[s];
    end
  end

  // slot order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_slot <= 1'b0;
      oldest <= 1'b0;
    end else begin
      if (pop != 2'b00)
        pop_slot <= !pop_slot;
      if (finish != 2'b00)
        oldest <= !oldest;
    end
  end

  // epoch and pulse spacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_epoch <= 2'd0;
      pulse_gap <= 2'd0;
    end else begin
      if (fence_issue != 2'b00)
        current_epoch <= current_epoch + 2'd1;
      if ((fence_issue != 2'b00) || (commit_issue != 2'b00))
        pulse_gap <= 2'd3;
      else if (pulse_gap != 2'd0)
        pulse_gap <= pulse_gap - 2'd1;
    end
  end

  // fence broadcast
  always_ff @(posedge clk) begin
    if (!rst_n)
      fence_valid <= 1'b0;
    else
      fence_valid <= (fence_issue != 2'b00);
  end

  always_ff @(posedge clk) begin
    if (fence_issue[0]) begin
      fence_en <= mask[0];
      fence_slot <= 1'b0;
      fence_hpn <= hpn[0];
    end else if (fence_issue[1]) begin
      fence_en <= mask[1];
      fence_slot <= 1'b1;
      fence_hpn <= hpn[1];
    end
  end

  // copy requests, one page buffer per slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_start <= 1'b0;
      write_start <= 1'b0;
    end else begin
      read_start <= (read_issue != 2'b00);
      write_start <= (write_issue != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue != 2'b00) begin
      read_buffer <= read_issue[1];
      read_dpn <= read_issue[1] ? source[1] : source[0];
    end
    if (write_issue != 2'b00) begin
      write_buffer <= write_issue[1];
      write_dpn <= write_issue[1] ? destination[1] : destination[0];
    end
  end

  // table writes, updates and commits belong to the oldest move alone, so one set of
  // registers serves both slots.
  always_ff @(posedge clk) begin
    if (!rst_n)
      table_slot <= 1'b0;
    else if (table_begin != 2'b00)
      table_slot <= table_begin[1];
  end

  always_comb begin
    table_host = 2'd0;
    for (int h = 3; h >= 0; h--) begin
      if (table_issue_pending[h])
        table_host = 2'(h);
    end
  end

  always_comb begin
    update_host = 2'd0;
    for (int h = 3; h >= 0; h--) begin
      if (update_pending[h])
        update_host = 2'(h);
    end
  end

  assign table_complete = (table_issue_pending == 4'd0) && (table_ack_pending == 4'd0) && !twr_valid;

  // table writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twr_valid <= 1'b0;
      table_issue_pending <= 4'd0;
      table_ack_pending <= 4'd0;
    end else begin
      if (table_begin != 2'b00) begin
        table_issue_pending <= table_begin[1] ? mask[1] : mask[0];
        table_ack_pending <= table_begin[1] ? mask[1] : mask[0];
      end else begin
        if (twr_valid && twr_ready)
          twr_valid <= 1'b0;
        else if (!twr_valid && (table_issue_pending != 4'd0)) begin
          twr_valid <= 1'b1;
          table_issue_pending[table_host] <= 1'b0;
        end
        if (twr_done)
          table_ack_pending <= table_ack_pending & (table_ack_pending - 4'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!twr_valid && (table_issue_pending != 4'd0)) begin
      twr_key <= {table_host, hpn[table_slot][24*table_host +: 24]};
      twr_dpn <= destination[table_slot];
    end
  end

  // second-level updates, one per cycle after every table write is acknowledged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      update_pending <= 4'd0;
    end else begin
      upd_valid <= 1'b0;
      if ((state[table_slot] == TABLE) && table_complete)
        update_pending <= mask[table_slot];
      else if (update_pending != 4'd0) begin
        upd_valid <= 1'b1;
        update_pending[update_host] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_pending != 4'd0) begin
      upd_key <= {update_host, hpn[table_slot][24*update_host +: 24]};
      upd_dpn <= destination[table_slot];
    end
  end

  // commit broadcast
  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_valid <= 1'b0;
    else
      commit_valid <= (commit_issue != 2'b00);
  end

  always_ff @(posedge clk) begin
    if (commit_issue != 2'b00) begin
      commit_en <= commit_issue[1] ? mask[1] : mask[0];
      commit_slot <= commit_issue[1];
      commit_dpn <= commit_issue[1] ? destination[1] : destination[0];
    end
  end

  // completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_done <= 1'b0;
      seq_busy <= 1'b0;
    end else begin
      move_done <= (finish != 2'b00);
      seq_busy <= (pop != 2'b00)
               || ((state[0] != IDLE) && !finish[0])
               || ((state[1] != IDLE) && !finish[1]);
    end
  end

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

  pulses_apart : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (fence_valid || commit_valid)
    |-> !$past(fence_valid || commit_valid, 1)
     && !$past(fence_valid || commit_valid, 2)
     && !$past(fence_valid || commit_valid, 3));

  one_table_owner : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !((state[0] >= TABLE) && (state[1] >= TABLE)));

endmodule
