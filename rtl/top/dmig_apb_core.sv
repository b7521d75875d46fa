module dmig_apb_core (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,

  input  logic [3:0]   push_pointer,
  output logic [3:0]   pop_pointer,
  output logic [2:0]   read_index,
  input  logic [143:0] read_command,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [21:0]  cmd_src,
  output logic [21:0]  cmd_dst,
  output logic [3:0]   cmd_mask,
  output logic [95:0]  cmd_hpn,
  input  logic         move_done,
  input  logic         seq_busy,
  input  logic         sweep_done,

  output logic         flush_request,
  output logic         flush_core,
  output logic         flush_abandon,
  input  logic         flush_acknowledge,
  input  logic         flush_acknowledge_core,
  output logic [15:0]  done_pointer,
  output logic         old_moves,

  input  logic         copy_request,
  input  logic [1:0]   copy_update,
  input  logic         copy_host_enable,
  input  logic [21:0]  copy_table_base,
  output logic         copy_acknowledge,

  output logic         host_enable,
  output logic [21:0]  table_base,
  output logic         core_ready,
  output logic         host_enable_copy,
  output logic         busy,

  input  logic [3:0]   ev_corrected,
  input  logic [3:0]   ev_uncorrectable,
  input  logic [3:0]   ev_miss,
  input  logic         ev_parity,
  input  logic         snapshot_request,
  input  logic [3:0]   snapshot_select,
  output logic         snapshot_acknowledge,
  output logic [31:0]  snapshot_data
);

  // crossings from pclk
  logic       apb_reset_seen;
  logic [3:0] push_pointer_seen;
  logic       flush_acknowledge_seen;
  logic       flush_acknowledge_core_seen;
  logic       copy_request_seen;
  logic       snapshot_request_seen;

  // left without reset so that it shows the APB reset while the core is in reset too
  dmig_sync #(.WIDTH(1)) u_sync_apb_reset (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (!apb_rst_n),
    .sync_out (apb_reset_seen)
  );

  dmig_sync #(.WIDTH(4)) u_sync_push (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (push_pointer),
    .sync_out (push_pointer_seen)
  );

  dmig_sync #(.WIDTH(4)) u_sync_control (
    .clk      (clk),
    .reset    (!core_rst_n),
    .async_in ({flush_acknowledge, flush_acknowledge_core, copy_request, snapshot_request}),
    .sync_out ({flush_acknowledge_seen, flush_acknowledge_core_seen, copy_request_seen, snapshot_request_seen})
  );

  // queue flush handshake
  logic        flush_release;
  logic        flush_running;
  logic        flush_finish;
  logic        queue_filled;
  logic        pop;
  logic [3:0]  pop_binary;
  logic [3:0]  moves_in_flight;
  logic [3:0]  moves_uncounted;
  logic [15:0] done_binary;
  logic        busy_now;

  assign flush_running = !flush_request && !flush_release;
  assign queue_filled = push_pointer_seen != pop_pointer;
  assign cmd_valid = flush_running && queue_filled;
  assign pop = cmd_valid && cmd_ready;
  assign busy_now = cmd_valid || moves_in_flight != 4'd0 || seq_busy;
  assign flush_finish = flush_request && flush_acknowledge_seen && (!flush_core || flush_acknowledge_core_seen)
                        && push_pointer_seen == 4'd0 && !apb_reset_seen;

  // the first reset edge still sees the queue and moves of before the reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flush_request <= 1'b1;
      flush_release <= 1'b0;
      flush_core <= 1'b1;
      flush_abandon <= !apb_reset_seen && (flush_abandon || busy_now);
    end else if (apb_reset_seen) begin
      flush_request <= 1'b1;
      flush_release <= 1'b0;
    end else if (flush_finish) begin
      flush_request <= 1'b0;
      flush_release <= 1'b1;
      flush_core <= 1'b0;
      flush_abandon <= 1'b0;
    end else if (flush_release && !flush_acknowledge_seen) begin
      flush_release <= 1'b0;
    end
  end

  // read side of the queue and the done counter, cleared together
  always_ff @(posedge clk) begin
    if (flush_finish) begin
      pop_binary <= '0;
      pop_pointer <= '0;
    end else if (pop) begin
      pop_binary <= pop_binary + 4'd1;
      pop_pointer <= (pop_binary + 4'd1) ^ ((pop_binary + 4'd1) >> 1);
    end
  end

  assign read_index = pop_binary[2:0];
  assign cmd_src = read_command[21:0];
  assign cmd_dst = read_command[43:22];
  assign cmd_mask = read_command[47:44];
  assign cmd_hpn = read_command[143:48];

  // moves popped before a flush finish but are not counted
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      moves_in_flight <= '0;
      moves_uncounted <= '0;
    end else begin
      moves_in_flight <= moves_in_flight + 4'(pop) - 4'(move_done);
      if (flush_request)
        moves_uncounted <= moves_in_flight + 4'(pop) - 4'(move_done);
      else if (move_done && moves_uncounted != 4'd0)
        moves_uncounted <= moves_uncounted - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_finish) begin
      done_binary <= '0;
      done_pointer <= '0;
    end else if (move_done && !flush_request && moves_uncounted == 4'd0) begin
      done_binary <= done_binary + 16'd1;
      done_pointer <= (done_binary + 16'd1) ^ ((done_binary + 16'd1) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      old_moves <= 1'b0;
      busy <= 1'b0;
    end else begin
      old_moves <= moves_uncounted != 4'd0;
      busy <= busy_now;
    end
  end

  // control copy, taken only outside a flush; only a full copy makes the control valid
  logic control_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      copy_acknowledge <= 1'b0;
    else
      copy_acknowledge <= copy_request_seen;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      host_enable_copy <= 1'b0;
      table_base <= '0;
      control_valid <= 1'b0;
    end else if (copy_request_seen && !copy_acknowledge && !flush_request) begin
      if (copy_update[0])
        host_enable_copy <= copy_host_enable;
      if (copy_update[1])
        table_base <= copy_table_base;
      if (&copy_update)
        control_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      host_enable <= 1'b0;
    end else begin
      core_ready <= sweep_done && control_valid;
      host_enable <= host_enable_copy && core_ready;
    end
  end

  // status counters
  logic [3:0]  corrected_event;
  logic [3:0]  uncorrectable_event;
  logic [3:0]  miss_event;
  logic        parity_event;
  logic [15:0] corrected_count [4];
  logic [15:0] uncorrectable_count [4];
  logic [31:0] miss_count [4];
  logic [15:0] parity_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      corrected_event <= '0;
      uncorrectable_event <= '0;
      miss_event <= '0;
      parity_event <= 1'b0;
    end else begin
      corrected_event <= ev_corrected;
      uncorrectable_event <= ev_uncorrectable;
      miss_event <= ev_miss;
      parity_event <= ev_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int p = 0; p < 4; p++) begin
        corrected_count[p] <= '0;
        uncorrectable_count[p] <= '0;
        miss_count[p] <= '0;
      end
      parity_count <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (corrected_event[p] && corrected_count[p] != 16'hffff)
          corrected_count[p] <= corrected_count[p] + 16'd1;
        if (uncorrectable_event[p] && uncorrectable_count[p] != 16'hffff)
          uncorrectable_count[p] <= uncorrectable_count[p] + 16'd1;
        if (miss_event[p])
          miss_count[p] <= miss_count[p] + 32'd1;
      end
      if (parity_event && parity_count != 16'hffff)
        parity_count <= parity_count + 16'd1;
    end
  end

  // snapshot for the APB side
  logic [31:0] selected_count;

  always_comb begin
    case (snapshot_select)
      4'd0, 4'd1, 4'd2, 4'd3:
        selected_count = {uncorrectable_count[snapshot_select[1:0]], corrected_count[snapshot_select[1:0]]};
      4'd4, 4'd5, 4'd6, 4'd7:
        selected_count = miss_count[snapshot_select[1:0]];
      4'd8:
        selected_count = {16'd0, parity_count};
      default:
        selected_count = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      snapshot_acknowledge <= 1'b0;
    else
      snapshot_acknowledge <= snapshot_request_seen;
  end

  always_ff @(posedge clk) begin
    if (snapshot_request_seen && !snapshot_acknowledge)
      snapshot_data <= selected_count;
  end

endmodule
