module dmig_copy_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the sequencer
  input  logic         read_start,
  input  logic         read_buffer,
  input  logic [21:0]  read_dpn,
  output logic         read_done,
  input  logic         write_start,
  input  logic         write_buffer,
  input  logic [21:0]  write_dpn,
  output logic         write_done,

  // copy pins
  output logic         cp_rd_valid,
  input  logic         cp_rd_ready,
  output logic [29:0]  cp_rd_addr,
  input  logic         cp_rdata_valid,
  input  logic [127:0] cp_rdata,
  output logic         cp_wr_valid,
  input  logic         cp_wr_ready,
  output logic [29:0]  cp_wr_addr,
  output logic [127:0] cp_wr_data,
  input  logic         cp_wack_valid
);

  localparam int SKID_DEPTH = 4;

  logic         fill_buffer;
  logic [7:0]   fill_beat;
  logic         rdata_valid_pin;
  logic [127:0] rdata_pin;

  logic         drain_active;
  logic         drain_buffer;
  logic [21:0]  drain_dpn;
  logic [8:0]   drain_issued;
  logic         drain_issue;
  logic         drain_inflight;
  logic [7:0]   write_beat;
  logic         wack_pin;
  logic [7:0]   wack_count;

  logic         skid_load;
  logic         skid_take;
  logic         skid_empty;
  logic [127:0] skid_head;
  logic [2:0]   skid_count;

  logic [1:0]   buffer_enable;
  logic [1:0]   buffer_write;
  logic [7:0]   buffer_address [2];
  logic [127:0] buffer_read_data [2];

  // read requests, one beat per cycle while the memory is ready
  always_ff @(posedge clk) begin
    if (!rst_n)
      cp_rd_valid <= 1'b0;
    else if (read_start)
      cp_rd_valid <= 1'b1;
    else if (cp_rd_valid && cp_rd_ready && (cp_rd_addr[7:0] == 8'hff))
      cp_rd_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cp_rd_addr <= '0;
    else if (read_start)
      cp_rd_addr <= {read_dpn, 8'd0};
    else if (cp_rd_valid && cp_rd_ready)
      cp_rd_addr[7:0] <= cp_rd_addr[7:0] + 8'd1;
  end

  // read data into the page buffer
  always_ff @(posedge clk) begin
    rdata_valid_pin <= cp_rdata_valid;
    rdata_pin <= cp_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      fill_beat <= 8'd0;
      read_done <= 1'b0;
    end else begin
      if (read_start) begin
        fill_buffer <= read_buffer;
        fill_beat <= 8'd0;
      end else if (rdata_valid_pin) begin
        fill_beat <= fill_beat + 8'd1;
      end
      read_done <= rdata_valid_pin && (fill_beat == 8'hff);
    end
  end

  // buffer reads for the write stream run ahead into a skid queue. A read is issued only
  // when the queue has room for it and for the read already in flight, because pops are
  // counted one edge after the ready pin allows them.
  assign drain_issue = drain_active
                     && !drain_issued[8]
                     && ((skid_count + 3'(drain_inflight)) < 3'(SKID_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_inflight <= 1'b0;
      drain_issued <= 9'd0;
    end else begin
      drain_inflight <= drain_issue;
      if (write_start) begin
        drain_active <= 1'b1;
        drain_issued <= 9'd0;
      end else begin
        if (drain_issue)
          drain_issued <= drain_issued + 9'd1;
        if (write_done)
          drain_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_buffer <= 1'b0;
      drain_dpn <= 22'd0;
    end else if (write_start) begin
      drain_buffer <= write_buffer;
      drain_dpn <= write_dpn;
    end
  end

  // page buffers, filled by one stream while the other drains
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign buffer_write[b] = rdata_valid_pin && (fill_buffer == 1'(b));
    assign buffer_enable[b] = buffer_write[b] || (drain_issue && (drain_buffer == 1'(b)));
    assign buffer_address[b] = buffer_write[b] ? fill_beat : drain_issued[7:0];

    dmig_sram_256x128 u_page_buffer (
      .clk        (clk),
      .enable     (buffer_enable[b]),
      .write      (buffer_write[b]),
      .address    (buffer_address[b]),
      .write_data (rdata_pin),
      .read_data  (buffer_read_data[b])
    );
  end

  // skid queue in front of the write pins
  assign skid_load = !cp_wr_valid || cp_wr_ready;
  assign skid_take = skid_load && !skid_empty;

  dmig_gated_fifo #(
    .WIDTH (128),
    .DEPTH (SKID_DEPTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (drain_inflight),
    .push_data (buffer_read_data[drain_buffer]),
    .pop       (skid_take),
    .head      (skid_head),
    .empty     (skid_empty),
    .count     (skid_count)
  );

  // write pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cp_wr_valid <= 1'b0;
      write_beat <= 8'd0;
    end else begin
      if (write_start)
        write_beat <= 8'd0;
      else if (skid_take)
        write_beat <= write_beat + 8'd1;
      if (skid_load)
        cp_wr_valid <= !skid_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cp_wr_addr <= '0;
    else if (skid_take)
      cp_wr_addr <= {drain_dpn, write_beat};
  end

  always_ff @(posedge clk) begin
    if (skid_take)
      cp_wr_data <= skid_head;
  end

  // write acknowledges, one per beat
  always_ff @(posedge clk) begin
    wack_pin <= cp_wack_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wack_count <= 8'd0;
      write_done <= 1'b0;
    end else begin
      if (write_start)
        wack_count <= 8'd0;
      else if (wack_pin)
        wack_count <= wack_count + 8'd1;
      write_done <= wack_pin && (wack_count == 8'hff);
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

  one_stream_per_buffer : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(rdata_valid_pin && drain_issue && (fill_buffer == drain_buffer)));

endmodule
