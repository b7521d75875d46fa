module tb_top_smoke;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic prst_n = 1'b0;

  always #0.5 clk = !clk;
  always #5 pclk = !pclk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // host and fabric sides stay idle
  logic [3:0]   hreq_ready;
  logic [3:0]   hcpl_valid;
  logic [3:0]   freq_valid;
  logic [3:0]   fcpl_ready;
  logic [9:0]   scan_out;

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
  logic         tbl_rd_valid;
  logic         tbl_rd_ready;
  logic [29:0]  tbl_rd_addr;
  logic         tbl_rdata_valid;
  logic [127:0] tbl_rdata;
  logic         tbl_wr_valid;
  logic         tbl_wr_ready;
  logic [29:0]  tbl_wr_addr;
  logic [127:0] tbl_wr_data;
  logic [3:0]   tbl_wr_strb;
  logic         tbl_wack_valid;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  dmig_top dut (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .prst_n          (prst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (10'd0),
    .scan_out        (scan_out),
    .hreq0_valid     (1'b0),
    .hreq0_ready     (hreq_ready[0]),
    .hreq0_hdr       (80'd0),
    .hcpl0_valid     (hcpl_valid[0]),
    .hcpl0_ready     (1'b1),
    .hcpl0_hdr       (),
    .freq0_valid     (freq_valid[0]),
    .freq0_ready     (1'b1),
    .freq0_hdr       (),
    .fcpl0_valid     (1'b0),
    .fcpl0_ready     (fcpl_ready[0]),
    .fcpl0_hdr       (20'd0),
    .hreq1_valid     (1'b0),
    .hreq1_ready     (hreq_ready[1]),
    .hreq1_hdr       (80'd0),
    .hcpl1_valid     (hcpl_valid[1]),
    .hcpl1_ready     (1'b1),
    .hcpl1_hdr       (),
    .freq1_valid     (freq_valid[1]),
    .freq1_ready     (1'b1),
    .freq1_hdr       (),
    .fcpl1_valid     (1'b0),
    .fcpl1_ready     (fcpl_ready[1]),
    .fcpl1_hdr       (20'd0),
    .hreq2_valid     (1'b0),
    .hreq2_ready     (hreq_ready[2]),
    .hreq2_hdr       (80'd0),
    .hcpl2_valid     (hcpl_valid[2]),
    .hcpl2_ready     (1'b1),
    .hcpl2_hdr       (),
    .freq2_valid     (freq_valid[2]),
    .freq2_ready     (1'b1),
    .freq2_hdr       (),
    .fcpl2_valid     (1'b0),
    .fcpl2_ready     (fcpl_ready[2]),
    .fcpl2_hdr       (20'd0),
    .hreq3_valid     (1'b0),
    .hreq3_ready     (hreq_ready[3]),
    .hreq3_hdr       (80'd0),
    .hcpl3_valid     (hcpl_valid[3]),
    .hcpl3_ready     (1'b1),
    .hcpl3_hdr       (),
    .freq3_valid     (freq_valid[3]),
    .freq3_ready     (1'b1),
    .freq3_hdr       (),
    .fcpl3_valid     (1'b0),
    .fcpl3_ready     (fcpl_ready[3]),
    .fcpl3_hdr       (20'd0),
    .cp_rd_valid     (cp_rd_valid),
    .cp_rd_ready     (cp_rd_ready),
    .cp_rd_addr      (cp_rd_addr),
    .cp_rdata_valid  (cp_rdata_valid),
    .cp_rdata        (cp_rdata),
    .cp_wr_valid     (cp_wr_valid),
    .cp_wr_ready     (cp_wr_ready),
    .cp_wr_addr      (cp_wr_addr),
    .cp_wr_data      (cp_wr_data),
    .cp_wack_valid   (cp_wack_valid),
    .tbl_rd_valid    (tbl_rd_valid),
    .tbl_rd_ready    (tbl_rd_ready),
    .tbl_rd_addr     (tbl_rd_addr),
    .tbl_rdata_valid (tbl_rdata_valid),
    .tbl_rdata       (tbl_rdata),
    .tbl_wr_valid    (tbl_wr_valid),
    .tbl_wr_ready    (tbl_wr_ready),
    .tbl_wr_addr     (tbl_wr_addr),
    .tbl_wr_data     (tbl_wr_data),
    .tbl_wr_strb     (tbl_wr_strb),
    .tbl_wack_valid  (tbl_wack_valid),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq)
  );

  // copy memory: a pattern per beat address, in order, fixed latency
  logic [127:0] memory [logic [29:0]];
  logic [29:0]  read_queue [$];
  int           read_due [$];
  int           write_due [$];

  function automatic logic [127:0] pattern(input logic [29:0] address);
    return {4{address, 2'b10}};
  endfunction

  function automatic logic [127:0] read_memory(input logic [29:0] address);
    if (memory.exists(address))
      return memory[address];
    return pattern(address);
  endfunction

  always @(negedge clk) begin
    cp_rd_ready <= rst_n;
    cp_wr_ready <= rst_n;
    tbl_rd_ready <= rst_n;
    tbl_wr_ready <= rst_n;
    cp_rdata_valid <= 1'b0;
    if (read_queue.size() != 0 && read_due[0] <= cycle) begin
      cp_rdata_valid <= 1'b1;
      cp_rdata <= read_memory(read_queue[0]);
      void'(read_queue.pop_front());
      void'(read_due.pop_front());
    end
    cp_wack_valid <= 1'b0;
    if (write_due.size() != 0 && write_due[0] <= cycle) begin
      cp_wack_valid <= 1'b1;
      void'(write_due.pop_front());
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_queue.delete();
      read_due.delete();
      write_due.delete();
    end else begin
      if (cp_rd_valid && cp_rd_ready) begin
        read_queue.push_back(cp_rd_addr);
        read_due.push_back(cycle + 30);
      end
      if (cp_wr_valid && cp_wr_ready) begin
        memory[cp_wr_addr] = cp_wr_data;
        write_due.push_back(cycle + 30);
      end
    end
  end

  // remap table: reads return unmapped entries, writes are recorded
  int          table_read_due [$];
  int          table_write_due [$];
  logic [29:0] table_write_address [$];
  logic [3:0]  table_write_strobe [$];
  logic [31:0] table_write_entry [$];

  always @(negedge clk) begin
    tbl_rdata_valid <= 1'b0;
    tbl_rdata <= '0;
    if (table_read_due.size() != 0 && table_read_due[0] <= cycle) begin
      tbl_rdata_valid <= 1'b1;
      void'(table_read_due.pop_front());
    end
    tbl_wack_valid <= 1'b0;
    if (table_write_due.size() != 0 && table_write_due[0] <= cycle) begin
      tbl_wack_valid <= 1'b1;
      void'(table_write_due.pop_front());
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      table_read_due.delete();
      table_write_due.delete();
    end else begin
      if (tbl_rd_valid && tbl_rd_ready)
        table_read_due.push_back(cycle + 20);
      if (tbl_wr_valid && tbl_wr_ready) begin
        table_write_due.push_back(cycle + 20);
        table_write_address.push_back(tbl_wr_addr);
        table_write_strobe.push_back(tbl_wr_strb);
        for (int w = 0; w < 4; w++) begin
          if (tbl_wr_strb[w])
            table_write_entry.push_back(tbl_wr_data[32*w +: 32]);
        end
      end
    end
  end

  // APB transfers
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do
      @(posedge pclk);
    while (!apb_pready);
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    logic        error;
    apb_access(1'b1, address, data, unused_data, error);
    if (error)
      fail($sformatf("APB write to %h refused", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
  endtask

  // no control output unknown after reset
  always @(posedge clk) begin
    if (cycle > 40 && $isunknown({hreq_ready, hcpl_valid, freq_valid, fcpl_ready, cp_rd_valid, cp_wr_valid,
                                  tbl_rd_valid, tbl_wr_valid, apb_irq, scan_out}))
      fail("control output unknown");
  end

  // commit timing seen at the partitions
  int commit_issue_cycle [$];
  int commit_done_cycle [$];

  always @(posedge clk) begin
    if (dut.commit_valid)
      commit_issue_cycle.push_back(cycle);
    if (dut.port_commit_done != 4'd0) begin
      if (dut.port_commit_done != 4'hf)
        fail("commit_done not from all four partitions");
      commit_done_cycle.push_back(cycle);
    end
  end

  localparam logic [21:0] SOURCE = 22'h1234;
  localparam logic [21:0] DESTINATION = 22'h2345;
  localparam logic [21:0] TABLE_BASE = 22'h3000;
  localparam logic [23:0] HPN1 = 24'h00abcd;

  initial begin
    logic [31:0] status;
    logic [31:0] done_count;
    logic [31:0] expected_address;
    int          start;

    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    cp_rdata_valid = 1'b0;
    cp_wack_valid = 1'b0;
    tbl_rdata_valid = 1'b0;
    tbl_wack_valid = 1'b0;
    repeat (3) @(posedge pclk);
    rst_n = 1'b1;
    prst_n = 1'b1;

    // wait for the sweeps and the control copy
    start = cycle;
    do begin
      apb_read(12'h004, status);
    end while (!status[0] && cycle - start < 6000);
    if (!status[0])
      fail("core never became ready");
    $display("core ready after %0d cycles", cycle - start);

    apb_write(12'h008, 32'(TABLE_BASE));
    apb_write(12'h000, 32'h1);
    apb_write(12'h00c, 32'(SOURCE));
    apb_write(12'h010, 32'(DESTINATION));
    apb_write(12'h018, 32'(HPN1));
    apb_write(12'h024, 32'h2);

    start = cycle;
    do begin
      apb_read(12'h028, done_count);
    end while (done_count[15:0] != 16'd1 && cycle - start < 4000);
    if (done_count[15:0] != 16'd1)
      fail("the move did not complete");
    $display("move done after %0d cycles", cycle - start);

    for (int beat = 0; beat < 256; beat++) begin
      if (read_memory({DESTINATION, 8'(beat)}) !== pattern({SOURCE, 8'(beat)})) begin
        fail($sformatf("beat %0d of the destination page is wrong", beat));
        break;
      end
    end

    expected_address = 32'(TABLE_BASE) * 256 + 32'({2'd1, HPN1} >> 2);
    if (table_write_address.size() != 1)
      fail($sformatf("%0d table writes, expected one", table_write_address.size()));
    else if (table_write_address[0] !== expected_address[29:0] || table_write_strobe[0] !== 4'b0010
             || table_write_entry[0] !== {1'b1, 9'd0, DESTINATION})
      fail($sformatf("table write %h strobe %b entry %h", table_write_address[0], table_write_strobe[0],
                     table_write_entry[0]));

    if (commit_issue_cycle.size() != 1 || commit_done_cycle.size() != 1)
      fail("one commit expected");
    else
      $display("commit issued at %0d, commit_done at the partitions %0d cycles later",
               commit_issue_cycle[0], commit_done_cycle[0] - commit_issue_cycle[0]);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #100us;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
