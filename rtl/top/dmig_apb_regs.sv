module dmig_apb_regs (
  input  logic        clk,
  input  logic        pclk,
  input  logic        core_rst_n,
  input  logic        apb_rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [21:0] cmd_src,
  output logic [21:0] cmd_dst,
  output logic [3:0]  cmd_mask,
  output logic [95:0] cmd_hpn,
  input  logic        move_done,
  input  logic        seq_busy,
  input  logic        sweep_done,

  input  logic [3:0]  ev_corrected,
  input  logic [3:0]  ev_uncorrectable,
  input  logic [3:0]  ev_miss,
  input  logic        ev_parity,

  output logic        host_enable,
  output logic [21:0] table_base
);

  localparam logic [9:0] REG_CTRL = 10'h00;
  localparam logic [9:0] REG_STATUS = 10'h01;
  localparam logic [9:0] REG_TABLE_BASE = 10'h02;
  localparam logic [9:0] REG_CMD_SRC = 10'h03;
  localparam logic [9:0] REG_CMD_DST = 10'h04;
  localparam logic [9:0] REG_CMD_HPN0 = 10'h05;
  localparam logic [9:0] REG_CMD_HPN3 = 10'h08;
  localparam logic [9:0] REG_CMD_PUSH = 10'h09;
  localparam logic [9:0] REG_DONE_COUNT = 10'h0a;
  localparam logic [9:0] REG_IRQ = 10'h0b;
  localparam logic [9:0] REG_PORT_ECC0 = 10'h0c;
  localparam logic [9:0] REG_L2_PARITY = 10'h14;

  // core-domain side
  logic [3:0]   push_pointer;
  logic [3:0]   pop_pointer;
  logic [2:0]   read_index;
  logic [143:0] read_command;
  logic         flush_request;
  logic         flush_core;
  logic         flush_abandon;
  logic         write_flush;
  logic         flush_acknowledge_core;
  logic [15:0]  done_pointer;
  logic         old_moves;
  logic         copy_request;
  logic [1:0]   copy_update;
  logic         copy_host_enable;
  logic [21:0]  copy_table_base;
  logic         copy_acknowledge;
  logic         core_ready;
  logic         host_enable_copy;
  logic         busy;
  logic         snapshot_request;
  logic [3:0]   snapshot_select;
  logic         snapshot_acknowledge;
  logic [31:0]  snapshot_data;

  dmig_apb_core u_core (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .apb_rst_n              (apb_rst_n),
    .push_pointer           (push_pointer),
    .pop_pointer            (pop_pointer),
    .read_index             (read_index),
    .read_command           (read_command),
    .cmd_valid              (cmd_valid),
    .cmd_ready              (cmd_ready),
    .cmd_src                (cmd_src),
    .cmd_dst                (cmd_dst),
    .cmd_mask               (cmd_mask),
    .cmd_hpn                (cmd_hpn),
    .move_done              (move_done),
    .seq_busy               (seq_busy),
    .sweep_done             (sweep_done),
    .flush_request          (flush_request),
    .flush_core             (flush_core),
    .flush_abandon          (flush_abandon),
    .flush_acknowledge      (write_flush),
    .flush_acknowledge_core (flush_acknowledge_core),
    .done_pointer           (done_pointer),
    .old_moves              (old_moves),
    .copy_request           (copy_request),
    .copy_update            (copy_update),
    .copy_host_enable       (copy_host_enable),
    .copy_table_base        (copy_table_base),
    .copy_acknowledge       (copy_acknowledge),
    .host_enable            (host_enable),
    .table_base             (table_base),
    .core_ready             (core_ready),
    .host_enable_copy       (host_enable_copy),
    .busy                   (busy),
    .ev_corrected           (ev_corrected),
    .ev_uncorrectable       (ev_uncorrectable),
    .ev_miss                (ev_miss),
    .ev_parity              (ev_parity),
    .snapshot_request       (snapshot_request),
    .snapshot_select        (snapshot_select),
    .snapshot_acknowledge   (snapshot_acknowledge),
    .snapshot_data          (snapshot_data)
  );

  // crossings from clk
  logic        flush_request_seen;
  logic        flush_core_seen;
  logic        flush_abandon_seen;
  logic        copy_acknowledge_seen;
  logic        snapshot_acknowledge_seen;
  logic        core_ready_seen;
  logic        host_enable_seen;
  logic        busy_seen;
  logic        old_moves_seen;
  logic [3:0]  pop_pointer_seen;
  logic [15:0] done_pointer_seen;
  logic [3:0]  pop_binary_seen;
  logic [15:0] done_count;

  // reset to the busy side of each handshake, so that none starts before the core side is seen
  dmig_sync #(.WIDTH(4), .RESET_VALUE(4'b1011)) u_sync_handshake (
    .clk      (pclk),
    .reset    (!apb_rst_n),
    .async_in ({flush_request, flush_abandon, copy_acknowledge, snapshot_acknowledge}),
    .sync_out ({flush_request_seen, flush_abandon_seen, copy_acknowledge_seen, snapshot_acknowledge_seen})
  );

  dmig_sync #(.WIDTH(5)) u_sync_status (
    .clk      (pclk),
    .reset    (!apb_rst_n),
    .async_in ({flush_core, core_ready, host_enable_copy, busy, old_moves}),
    .sync_out ({flush_core_seen, core_ready_seen, host_enable_seen, busy_seen, old_moves_seen})
  );

  dmig_sync #(.WIDTH(20)) u_sync_pointers (
    .clk      (pclk),
    .reset    (1'b0),
    .async_in ({pop_pointer, done_pointer}),
    .sync_out ({pop_pointer_seen, done_pointer_seen})
  );

  dmig_gray_to_binary #(.WIDTH(4)) u_pop_binary (
    .gray   (pop_pointer_seen),
    .binary (pop_binary_seen)
  );

  dmig_gray_to_binary #(.WIDTH(16)) u_done_binary (
    .gray   (done_pointer_seen),
    .binary (done_count)
  );

  // write side of the queue flush
  logic       write_flush_last;
  logic       flush_had_core;
  logic       flush_had_abandon;
  logic       queued_at_flush;
  logic [3:0] push_binary;
  logic [3:0] queue_count;
  logic       flush_end;

  assign queue_count = write_flush ? 4'd0 : push_binary - pop_binary_seen;
  assign flush_end = write_flush && !flush_request_seen && pop_pointer_seen == 4'd0 && done_pointer_seen == 16'd0;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n)
      write_flush <= 1'b1;
    else if (flush_request_seen)
      write_flush <= 1'b1;
    else if (flush_end)
      write_flush <= 1'b0;
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      write_flush_last <= 1'b1;
      flush_acknowledge_core <= 1'b0;
      flush_had_core <= 1'b0;
      flush_had_abandon <= 1'b0;
      queued_at_flush <= 1'b0;
    end else begin
      write_flush_last <= write_flush;
      flush_acknowledge_core <= flush_core_seen;
      if (write_flush && !write_flush_last)
        queued_at_flush <= queue_count != 4'd0;
      if (write_flush_last && !write_flush) begin
        flush_had_core <= 1'b0;
        flush_had_abandon <= 1'b0;
      end else if (write_flush) begin
        flush_had_core <= flush_had_core || flush_core_seen;
        flush_had_abandon <= flush_had_abandon || flush_abandon_seen;
      end
    end
  end

  // apb input registers
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  // every pin is registered, the byte offset and the upper data bits are then ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  register_index;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr;
    pwdata_q <= apb_pwdata;
  end

  assign register_index = paddr_q[11:2];

  // access decode
  localparam logic [1:0] ACCESS_IDLE = 2'd0;
  localparam logic [1:0] ACCESS_SNAPSHOT = 2'd1;
  localparam logic [1:0] ACCESS_END = 2'd2;

  logic [1:0]  access_state;
  logic        access;
  logic        is_counter;
  logic        is_done_count;
  logic        write_push;
  logic        push_refused;
  logic        access_error;
  logic        push;
  logic        needs_snapshot;
  logic        snapshot_owned;
  logic        snapshot_idle;
  logic        start_snapshot;
  logic        respond;
  logic [31:0] read_value;

  assign access = access_state == ACCESS_IDLE && psel_q && penable_q;
  assign is_counter = register_index >= REG_PORT_ECC0 && register_index <= REG_L2_PARITY;
  assign is_done_count = register_index == REG_DONE_COUNT;
  assign write_push = pwrite_q && register_index == REG_CMD_PUSH;
  assign push_refused = !core_ready_seen || queue_count == 4'd8 || pwdata_q[3:0] == 4'd0
                        || write_flush || old_moves_seen;
  assign access_error = ((is_counter || is_done_count) && !core_ready_seen) || (write_push && push_refused);
  assign push = access && write_push && !push_refused;
  assign needs_snapshot = !pwrite_q && is_counter && core_ready_seen;
  assign snapshot_idle = !snapshot_request && !snapshot_acknowledge_seen;
  assign start_snapshot = snapshot_idle && needs_snapshot
                          && (access || (access_state == ACCESS_SNAPSHOT && !snapshot_owned));
  assign respond = (access && !needs_snapshot)
                   || (access_state == ACCESS_SNAPSHOT
                       && (!core_ready_seen || (snapshot_owned && snapshot_request && snapshot_acknowledge_seen)));

  // a counter read waits for its own snapshot, after any earlier one has finished
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      access_state <= ACCESS_IDLE;
      snapshot_request <= 1'b0;
      snapshot_owned <= 1'b0;
    end else begin
      if (start_snapshot)
        snapshot_request <= 1'b1;
      else if (snapshot_acknowledge_seen)
        snapshot_request <= 1'b0;

      if (start_snapshot)
        snapshot_owned <= 1'b1;
      else if (respond)
        snapshot_owned <= 1'b0;

      case (access_state)
        ACCESS_IDLE:
          if (access)
            access_state <= respond ? ACCESS_END : ACCESS_SNAPSHOT;
        ACCESS_SNAPSHOT:
          if (respond)
            access_state <= ACCESS_END;
        default:
          if (!penable_q)
            access_state <= ACCESS_IDLE;
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (start_snapshot)
      snapshot_select <= 4'(register_index - REG_PORT_ECC0);
  end

  // registers
  logic        ctrl_host_enable;
  logic        ctrl_irq_enable;
  logic [21:0] table_base_register;
  logic [21:0] cmd_src_register;
  logic [21:0] cmd_dst_register;
  logic [23:0] cmd_hpn_register [4];
  logic        irq_done;
  logic        abandoned;
  logic [15:0] done_last;
  logic [1:0]  copy_wanted;
  logic        copy_start;
  logic        write_access;

  assign write_access = access && pwrite_q;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      ctrl_host_enable <= 1'b0;
      ctrl_irq_enable <= 1'b0;
      table_base_register <= '0;
      cmd_src_register <= '0;
      cmd_dst_register <= '0;
      for (int h = 0; h < 4; h++)
        cmd_hpn_register[h] <= '0;
    end else begin
      if (write_access && register_index == REG_CTRL) begin
        ctrl_host_enable <= pwdata_q[0];
        ctrl_irq_enable <= pwdata_q[1];
      end
      // a core reset stops the hosts until firmware enables them again
      if (flush_core_seen)
        ctrl_host_enable <= 1'b0;
      if (write_access && register_index == REG_TABLE_BASE)
        table_base_register <= pwdata_q[21:0];
      if (write_access && register_index == REG_CMD_SRC)
        cmd_src_register <= pwdata_q[21:0];
      if (write_access && register_index == REG_CMD_DST)
        cmd_dst_register <= pwdata_q[21:0];
      for (int h = 0; h < 4; h++) begin
        if (write_access && register_index == REG_CMD_HPN0 + 10'(h))
          cmd_hpn_register[h] <= pwdata_q[23:0];
      end
    end
  end

  // done interrupt and abandoned flag
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      irq_done <= 1'b0;
      abandoned <= 1'b0;
      done_last <= '0;
      apb_irq <= 1'b0;
    end else begin
      if (write_flush)
        done_last <= '0;
      else
        done_last <= done_count;

      if (!write_flush && done_count != done_last)
        irq_done <= 1'b1;
      else if (write_access && register_index == REG_IRQ && pwdata_q[0])
        irq_done <= 1'b0;

      if (write_flush_last && !write_flush && flush_had_core && (flush_had_abandon || queued_at_flush))
        abandoned <= 1'b1;
      else if (write_access && register_index == REG_STATUS && pwdata_q[9])
        abandoned <= 1'b0;

      apb_irq <= irq_done && ctrl_irq_enable;
    end
  end

  // command queue write side
  always_ff @(posedge pclk) begin
    if (write_flush) begin
      push_binary <= '0;
      push_pointer <= '0;
    end else if (push) begin
      push_binary <= push_binary + 4'd1;
      push_pointer <= (push_binary + 4'd1) ^ ((push_binary + 4'd1) >> 1);
    end
  end

  dmig_cmd_storage u_storage (
    .pclk          (pclk),
    .scan_en       (scan_en),
    .write         (push),
    .write_index   (push_binary[2:0]),
    .write_command ({cmd_hpn_register[3], cmd_hpn_register[2], cmd_hpn_register[1], cmd_hpn_register[0],
                     pwdata_q[3:0], cmd_dst_register, cmd_src_register}),
    .read_index    (read_index),
    .read_command  (read_command)
  );

  // control copy to the core domain, per register, and of both after each core reset
  assign copy_start = |copy_wanted && !copy_request && !copy_acknowledge_seen && !write_flush;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      copy_wanted <= '0;
      copy_request <= 1'b0;
    end else begin
      if (copy_request && copy_acknowledge_seen)
        copy_request <= 1'b0;
      else if (copy_start)
        copy_request <= 1'b1;

      if (write_flush_last && !write_flush && flush_had_core)
        copy_wanted <= 2'b11;
      else begin
        if (write_access && register_index == REG_CTRL)
          copy_wanted[0] <= 1'b1;
        else if (copy_start)
          copy_wanted[0] <= 1'b0;
        if (write_access && register_index == REG_TABLE_BASE)
          copy_wanted[1] <= 1'b1;
        else if (copy_start)
          copy_wanted[1] <= 1'b0;
      end
    end
  end

  // held while the request is up, so left without reset
  always_ff @(posedge pclk) begin
    if (copy_start) begin
      copy_update <= copy_wanted;
      copy_host_enable <= ctrl_host_enable;
      copy_table_base <= table_base_register;
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (register_index)
      REG_CTRL:
        read_value = {30'd0, ctrl_irq_enable, ctrl_host_enable};
      REG_STATUS:
        read_value = {22'd0, abandoned, host_enable_seen, queue_count, queue_count == 4'd0,
                      queue_count == 4'd8, busy_seen || queue_count != 4'd0, core_ready_seen};
      REG_TABLE_BASE:
        read_value = {10'd0, table_base_register};
      REG_CMD_SRC:
        read_value = {10'd0, cmd_src_register};
      REG_CMD_DST:
        read_value = {10'd0, cmd_dst_register};
      REG_DONE_COUNT:
        read_value = {16'd0, write_flush ? 16'd0 : done_count};
      REG_IRQ:
        read_value = {31'd0, irq_done};
      default:
        if (register_index >= REG_CMD_HPN0 && register_index <= REG_CMD_HPN3)
          read_value = {8'd0, cmd_hpn_register[register_index[1:0] - 2'd1]};
    endcase
  end

  // apb outputs
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= respond;
      if (respond) begin
        apb_pslverr <= access_error;
        if (pwrite_q || access_error)
          apb_prdata <= '0;
        else if (access_state == ACCESS_SNAPSHOT)
          apb_prdata <= snapshot_data;
        else
          apb_prdata <= read_value;
      end
    end
  end

endmodule
