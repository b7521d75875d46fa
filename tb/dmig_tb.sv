`timescale 1ns/1ps

module dmig_tb;

  import dmig_tb_env::*;
  import dmig_device_memory::*;
  import dmig_ref_model::*;

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] TABLE_BASE = 12'h008;
  localparam bit [11:0] CMD_SRC = 12'h00c;
  localparam bit [11:0] CMD_DST = 12'h010;
  localparam bit [11:0] CMD_HPN0 = 12'h014;
  localparam bit [11:0] CMD_PUSH = 12'h024;
  localparam bit [11:0] DONE_COUNT = 12'h028;
  localparam bit [11:0] IRQ = 12'h02c;
  localparam bit [11:0] PORT0_ECC = 12'h030;
  localparam bit [11:0] PORT0_MISS = 12'h040;
  localparam bit [11:0] L2_PARITY = 12'h050;

  localparam bit [21:0] TABLE_PAGE = 22'h300000;

  // expect_error values of the register tasks
  localparam int NO_ERROR = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;

  // clocks and resets

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic prst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // pins

  logic        hreq_valid [4];
  logic        hreq_ready [4];
  logic [79:0] hreq_hdr [4];
  logic        hcpl_valid [4];
  logic        hcpl_ready [4];
  logic [19:0] hcpl_hdr [4];
  logic        freq_valid [4];
  logic        freq_ready [4];
  logic [79:0] freq_hdr [4];
  logic        fcpl_valid [4];
  logic        fcpl_ready [4];
  logic [19:0] fcpl_hdr [4];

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

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  dmig_top dut (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .prst_n          (prst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .hreq0_valid     (hreq_valid[0]),
    .hreq0_ready     (hreq_ready[0]),
    .hreq0_hdr       (hreq_hdr[0]),
    .hcpl0_valid     (hcpl_valid[0]),
    .hcpl0_ready     (hcpl_ready[0]),
    .hcpl0_hdr       (hcpl_hdr[0]),
    .freq0_valid     (freq_valid[0]),
    .freq0_ready     (freq_ready[0]),
    .freq0_hdr       (freq_hdr[0]),
    .fcpl0_valid     (fcpl_valid[0]),
    .fcpl0_ready     (fcpl_ready[0]),
    .fcpl0_hdr       (fcpl_hdr[0]),
    .hreq1_valid     (hreq_valid[1]),
    .hreq1_ready     (hreq_ready[1]),
    .hreq1_hdr       (hreq_hdr[1]),
    .hcpl1_valid     (hcpl_valid[1]),
    .hcpl1_ready     (hcpl_ready[1]),
    .hcpl1_hdr       (hcpl_hdr[1]),
    .freq1_valid     (freq_valid[1]),
    .freq1_ready     (freq_ready[1]),
    .freq1_hdr       (freq_hdr[1]),
    .fcpl1_valid     (fcpl_valid[1]),
    .fcpl1_ready     (fcpl_ready[1]),
    .fcpl1_hdr       (fcpl_hdr[1]),
    .hreq2_valid     (hreq_valid[2]),
    .hreq2_ready     (hreq_ready[2]),
    .hreq2_hdr       (hreq_hdr[2]),
    .hcpl2_valid     (hcpl_valid[2]),
    .hcpl2_ready     (hcpl_ready[2]),
    .hcpl2_hdr       (hcpl_hdr[2]),
    .freq2_valid     (freq_valid[2]),
    .freq2_ready     (freq_ready[2]),
    .freq2_hdr       (freq_hdr[2]),
    .fcpl2_valid     (fcpl_valid[2]),
    .fcpl2_ready     (fcpl_ready[2]),
    .fcpl2_hdr       (fcpl_hdr[2]),
    .hreq3_valid     (hreq_valid[3]),
    .hreq3_ready     (hreq_ready[3]),
    .hreq3_hdr       (hreq_hdr[3]),
    .hcpl3_valid     (hcpl_valid[3]),
    .hcpl3_ready     (hcpl_ready[3]),
    .hcpl3_hdr       (hcpl_hdr[3]),
    .freq3_valid     (freq_valid[3]),
    .freq3_ready     (freq_ready[3]),
    .freq3_hdr       (freq_hdr[3]),
    .fcpl3_valid     (fcpl_valid[3]),
    .fcpl3_ready     (fcpl_ready[3]),
    .fcpl3_hdr       (fcpl_hdr[3]),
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

  // environment

  for (genvar port = 0; port < 4; port++) begin : gen_port
    dmig_host_agent #(.PORT(port)) u_host (
      .clk        (clk),
      .rst_n      (rst_n),
      .hreq_valid (hreq_valid[port]),
      .hreq_ready (hreq_ready[port]),
      .hreq_hdr   (hreq_hdr[port]),
      .hcpl_valid (hcpl_valid[port]),
      .hcpl_ready (hcpl_ready[port]),
      .hcpl_hdr   (hcpl_hdr[port])
    );

    dmig_fabric_responder #(.PORT(port)) u_fabric (
      .clk        (clk),
      .rst_n      (rst_n),
      .freq_valid (freq_valid[port]),
      .freq_ready (freq_ready[port]),
      .freq_hdr   (freq_hdr[port]),
      .fcpl_valid (fcpl_valid[port]),
      .fcpl_ready (fcpl_ready[port]),
      .fcpl_hdr   (fcpl_hdr[port])
    );
  end

  dmig_memory_responder u_memory (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .tbl_wack_valid  (tbl_wack_valid)
  );

  // monitor

  // host pin records for the directed tests
  longint last_accept [4] = '{default: -1};
  longint ready_low_cycles [4] = '{default: 0};
  longint watch_ready_from [4] = '{default: 0};
  longint first_ready_low [4] = '{default: 0};

  bit freq_holding [4] = '{default: 0};
  bit [79:0] freq_held [4];
  bit hcpl_holding [4] = '{default: 0};
  bit [19:0] hcpl_held [4];
  bit cp_rd_holding = 0;
  bit [29:0] cp_rd_held;
  bit cp_wr_holding = 0;
  bit [157:0] cp_wr_held;
  bit tbl_rd_holding = 0;
  bit [29:0] tbl_rd_held;
  bit tbl_wr_holding = 0;
  bit [161:0] tbl_wr_held;

  // table reads by number, and the edges at which port 0 was not ready, for
  // the directed tests that aim at one cycle
  longint table_read_cycle [int];
  bit [29:0] table_read_line [int];
  longint table_answer_cycle [int];
  bit ready_low_logging = 0;
  longint ready_low_edges [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        freq_holding[port] = 0;
        hcpl_holding[port] = 0;
      end
      cp_rd_holding = 0;
      cp_wr_holding = 0;
      tbl_rd_holding = 0;
      tbl_wr_holding = 0;
    end else begin
      for (int port = 0; port < 4; port++)
        model::sample_pins(port, hreq_ready[port], freq_valid[port], freq_ready[port]);

      for (int port = 0; port < 4; port++)
        if (hreq_valid[port] && hreq_ready[port]) begin
          model::host_accept(port, hreq_hdr[port]);
          last_accept[port] = cycle;
        end

      for (int port = 0; port < 4; port++)
        if (!hreq_ready[port]) begin
          ready_low_cycles[port]++;
          if (first_ready_low[port] < 0 && cycle >= watch_ready_from[port])
            first_ready_low[port] = cycle;
        end
      if (ready_low_logging && !hreq_ready[0])
        ready_low_edges.push_back(cycle);

      for (int port = 0; port < 4; port++) begin
        if (freq_holding[port] && (!freq_valid[port] || freq_hdr[port] != freq_held[port]))
          report_error($sformatf("freq%0d dropped or changed while waiting for ready", port));
        if (freq_valid[port] && !freq_holding[port])
          model::fabric_seen(port, freq_hdr[port]);
        if (freq_valid[port] && freq_ready[port])
          model::fabric_request(port, freq_hdr[port]);
        freq_holding[port] = freq_valid[port] && !freq_ready[port];
        freq_held[port] = freq_hdr[port];
      end

      for (int port = 0; port < 4; port++) begin
        if (hcpl_holding[port] && (!hcpl_valid[port] || hcpl_hdr[port] != hcpl_held[port]))
          report_error($sformatf("hcpl%0d dropped or changed while waiting for ready", port));
        if (hcpl_valid[port] && hcpl_ready[port])
          model::host_completion(port, hcpl_hdr[port]);
        hcpl_holding[port] = hcpl_valid[port] && !hcpl_ready[port];
        hcpl_held[port] = hcpl_hdr[port];
      end

      if (cp_rd_holding && (!cp_rd_valid || cp_rd_addr != cp_rd_held))
        report_error("cp_rd dropped or changed while waiting for ready");
      if (cp_wr_holding && (!cp_wr_valid || {cp_wr_addr, cp_wr_data} != cp_wr_held))
        report_error("cp_wr dropped or changed while waiting for ready");
      if (tbl_rd_holding && (!tbl_rd_valid || tbl_rd_addr != tbl_rd_held))
        report_error("tbl_rd dropped or changed while waiting for ready");
      if (tbl_wr_holding && (!tbl_wr_valid || {tbl_wr_addr, tbl_wr_data, tbl_wr_strb} != tbl_wr_held))
        report_error("tbl_wr dropped or changed while waiting for ready");
      cp_rd_holding = cp_rd_valid && !cp_rd_ready;
      cp_rd_held = cp_rd_addr;
      cp_wr_holding = cp_wr_valid && !cp_wr_ready;
      cp_wr_held = {cp_wr_addr, cp_wr_data};
      tbl_rd_holding = tbl_rd_valid && !tbl_rd_ready;
      tbl_rd_held = tbl_rd_addr;
      tbl_wr_holding = tbl_wr_valid && !tbl_wr_ready;
      tbl_wr_held = {tbl_wr_addr, tbl_wr_data, tbl_wr_strb};

      // requests before answers, so that an answer never excuses a request
      // taken at the same edge
      if (cp_rd_valid && cp_rd_ready)
        model::copy_read(cp_rd_addr);
      if (cp_wr_valid && cp_wr_ready)
        model::copy_write(cp_wr_addr, cp_wr_data);
      if (tbl_rd_valid && tbl_rd_ready) begin
        table_read_cycle[table_reads] = cycle;
        table_read_line[table_reads] = tbl_rd_addr;
        model::table_read(tbl_rd_addr);
      end
      if (tbl_wr_valid && tbl_wr_ready)
        model::table_write(tbl_wr_addr, tbl_wr_data, tbl_wr_strb);
      if (cp_rdata_valid)
        model::copy_read_data(cp_rdata);
      if (tbl_rdata_valid) begin
        table_answer_cycle[table_answers] = cycle;
        table_answers++;
      end
      if (cp_wack_valid)
        model::copy_write_ack();
      if (tbl_wack_valid)
        model::table_write_ack();

      for (int port = 0; port < 4; port++)
        if (fcpl_valid[port] && fcpl_ready[port])
          model::fabric_completion(port, fcpl_hdr[port]);
    end
  end

  // reset rules

  longint core_reset_fall = 0;
  longint core_reset_rise = -1;
  bit host_enable_written = 0;
  int pclk_edges_in_reset = 0;

  always @(posedge clk) begin
    bit quiet;
    quiet = (!rst_n && cycle >= core_reset_fall + 8) || (rst_n && core_reset_rise >= 0 && cycle < core_reset_rise + 2048);
    if (quiet) begin
      for (int port = 0; port < 4; port++)
        if (hreq_ready[port] || fcpl_ready[port] || freq_valid[port] || hcpl_valid[port])
          report_error($sformatf("port %0d not quiet in core reset or sweep (hreq_ready %b fcpl_ready %b freq_valid %b hcpl_valid %b)",
                                 port, hreq_ready[port], fcpl_ready[port], freq_valid[port], hcpl_valid[port]));
      if (cp_rd_valid || cp_wr_valid || tbl_rd_valid || tbl_wr_valid)
        report_error("copy or table request during core reset or sweep");
    end
    if (!host_enable_written && (rst_n || cycle >= core_reset_fall + 8))
      for (int port = 0; port < 4; port++)
        if (hreq_ready[port])
          report_error($sformatf("hreq%0d_ready is 1 before firmware set HOST_EN after the core reset", port));
  end

  always @(posedge pclk) begin
    if (!prst_n) begin
      pclk_edges_in_reset++;
      if (pclk_edges_in_reset > 8 && (apb_pready || apb_irq))
        report_error("apb_pready or apb_irq is 1 during an APB reset");
    end else begin
      pclk_edges_in_reset = 0;
    end
  end

  // unknown control outputs, seen only by a four-state simulator
  always @(posedge clk) begin
    if (cycle >= 8) begin
      for (int port = 0; port < 4; port++)
        if ($isunknown({hreq_ready[port], hcpl_valid[port], freq_valid[port], fcpl_ready[port]}))
          report_error($sformatf("port %0d control output unknown", port));
      if ($isunknown({cp_rd_valid, cp_wr_valid, tbl_rd_valid, tbl_wr_valid}))
        report_error("copy or table control output unknown");
    end
  end

  int pclk_edges = 0;

  always @(posedge pclk) begin
    pclk_edges++;
    if (pclk_edges >= 8 && $isunknown({apb_pready, apb_pslverr, apb_irq}))
      report_error("APB control output unknown");
  end

  // APB master

  // One process drives the APB pins and the test thread hands it one
  // access at a time. The pins change 1 ns after the pclk edge, because the
  // simulator runs nonblocking assignments in an initial block at once.
  longint apb_first_cycle = 0;
  bit apb_request = 0;
  bit apb_request_write;
  bit [11:0] apb_request_address;
  bit [31:0] apb_request_data;
  bit [31:0] apb_reply_data;
  bit apb_reply_error;

  // a core reset or one host request, placed a set number of cycles after
  // the setup phase of the next APB access
  localparam int TIMED_RESET = 0;
  localparam int TIMED_REQUEST = 1;
  int timed_offset = -1;
  longint timed_cycle = -1;
  int timed_kind = TIMED_RESET;
  int timed_hold = 24;
  int timed_port = 0;
  bit [23:0] timed_hpn;

  initial begin
    forever begin
      int waits;
      wait (apb_request);
      @(posedge pclk);
      #1;
      apb_first_cycle = cycle;
      if (timed_offset >= 0) begin
        timed_cycle = apb_first_cycle + timed_offset;
        timed_offset = -1;
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      waits = 0;
      do begin
        @(posedge pclk);
        waits++;
      end while (apb_pready !== 1'b1 && waits <= 16);
      if (apb_pready !== 1'b1)
        report_error($sformatf("APB access to %h not complete after 16 pclk cycles", apb_request_address));
      apb_reply_data = apb_prdata;
      apb_reply_error = apb_pslverr;
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_request = 0;
    end
  end

  // the watchdog, which long tests raise
  longint watchdog_limit = 60000;

  // firmware state

  bit irq_enabled = 1;
  bit [21:0] staged_src;
  bit [21:0] staged_dst;
  bit [3:0] staged_mask;
  bit [95:0] staged_hpn;
  int done_count = 0;
  bit [21:0] next_free = 22'h020000;
  localparam int PRIVATE_PAGES = 48;
  localparam int SHARED_PAGES = 8;
  localparam int VARIED_PAGES = 8;
  bit [21:0] next_extra = 22'h0c0000;
  bit varied_traffic = 0;
  int refused_pushes = 0;

  // errors that the macro models place, from the same plusargs
  bit single_errors = 0;
  bit double_errors = 0;
  bit parity_errors = 0;
  bit [15:0] single_tag = 16'h5a3c;
  bit [15:0] double_tag = 16'h3c5a;
  bit [14:0] parity_tag = '0;

  initial begin
    single_errors = $value$plusargs("ram_single_tag=%h", single_tag);
    double_errors = $value$plusargs("ram_double_tag=%h", double_tag);
    parity_errors = $value$plusargs("l2_parity_tag=%h", parity_tag);
  end

  bit [15:0] corrected_seen [4];
  bit [15:0] uncorrectable_seen [4];
  bit [31:0] misses_seen [4];
  bit [15:0] parity_seen;
  bit abandoned_sure = 0;
  bit abandoned_maybe = 0;
  bit [31:0] recovered_status;

  // Firmware and tests are static methods, so that they are compiled once.
  // Loops that wait for a clock end on their condition and never by break,
  // because the simulator loses an assignment made just before such a break.
  class bench;

    static task apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error);
      apb_request_write = write;
      apb_request_address = address;
      apb_request_data = data;
      apb_request = 1;
      wait (!apb_request);
      read_data = apb_reply_data;
      error = apb_reply_error;
    endtask

    static task reg_write(input bit [11:0] address, input bit [31:0] data, input int expected = NO_ERROR,
                             output bit error);
      bit [31:0] read_data;
      apb_access(1'b1, address, data, read_data, error);
      if (expected != EITHER && error != expected)
        report_error($sformatf("APB write of %h to %h ended with pslverr %b", data, address, error));
    endtask

    static task reg_read(input bit [11:0] address, output bit [31:0] data, input int expected = NO_ERROR);
      bit error;
      apb_access(1'b0, address, 0, data, error);
      if (expected != EITHER && error != expected)
        report_error($sformatf("APB read of %h ended with pslverr %b", address, error));
    endtask

    static task write_register(input bit [11:0] address, input bit [31:0] data);
      bit error;
      reg_write(address, data, NO_ERROR, error);
    endtask

    static task wait_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    // firmware

    static task wait_core_ready(input int limit = 8000);
      bit [31:0] status;
      longint start;
      start = cycle;
      do
        reg_read(STATUS, status);
      while (!status[0] && cycle - start <= limit);
      if (!status[0])
        report_error("CORE_READY did not rise");
    endtask

    // The flag is set before the access, because the write can take effect
    // before pready is seen.
    static task enable_hosts();
      host_enable_written = 1;
      write_register(CTRL, {30'h0, irq_enabled, 1'b1});
    endtask

    static task firmware_start();
      write_register(TABLE_BASE, 32'(TABLE_PAGE));
      wait_core_ready();
      enable_hosts();
    endtask

    // move of the page that the masked hosts map

    static task stage(input bit [21:0] dst, input bit [3:0] mask, input bit [95:0] hpn);
      bit found;
      found = 0;
      for (int host = 0; host < 4; host++)
        if (mask[host] && !found) begin
          void'(model::final_mapping({2'(host), hpn[24 * host +: 24]}, staged_src));
          found = 1;
        end
      staged_dst = dst;
      staged_mask = mask;
      staged_hpn = hpn;
      write_register(CMD_SRC, 32'(staged_src));
      write_register(CMD_DST, 32'(dst));
      for (int host = 0; host < 4; host++)
        write_register(CMD_HPN0 + 12'(4 * host), 32'(hpn[24 * host +: 24]));
    endtask

    // The model takes the move before the access, because the engine can
    // start it before pready is seen. It drops it again on pslverr, and the
    // push is retried while the queue is full.
    static task push_staged(output int number);
      bit error;
      int attempts;
      int taken;
      attempts = 0;
      do begin
        if (attempts != 0)
          wait_cycles(200);
        taken = model::push_move(staged_src, staged_dst, staged_mask, staged_hpn, cycle);
        reg_write(CMD_PUSH, 32'(staged_mask), EITHER, error);
        if (error)
          model::cancel_move(taken);
        attempts++;
      end while (error && attempts < 100);
      if (error) begin
        report_error("CMD_PUSH refused for 100 attempts");
        number = -1;
      end else begin
        number = taken;
      end
    endtask

    static task push(input bit [21:0] dst, input bit [3:0] mask, input bit [95:0] hpn, output int number);
      stage(dst, mask, hpn);
      push_staged(number);
    endtask

    static task push_one(input int host, input bit [23:0] hpn, input bit [21:0] dst, output int number);
      bit [95:0] hpns;
      hpns = '0;
      hpns[24 * host +: 24] = hpn;
      push(dst, 4'(1 << host), hpns, number);
    endtask

    static task read_done_count();
      bit [31:0] value;
      reg_read(DONE_COUNT, value);
      done_count = value[15:0];
      model::observe_done_count(done_count);
    endtask

    static task wait_moves_done(input int limit = 20000);
      longint start;
      start = cycle;
      read_done_count();
      while (model::moves_in_flight() != 0 && cycle - start <= limit) begin
        if (model::copy_running()) begin
          bit [31:0] status;
          reg_read(STATUS, status);
          // the copy can end during the read, which takes several pclk cycles, so only a copy
          // that still runs once the read is done holds STATUS to BUSY
          if (model::copy_running() && (!status[0] || !status[1]))
            report_error($sformatf("STATUS %h while a copy runs, expected CORE_READY and BUSY", status));
        end
        wait_cycles(50);
        read_done_count();
      end
      if (model::moves_in_flight() != 0)
        report_error($sformatf("%0d moves not done after %0d cycles", model::moves_in_flight(), limit));
    endtask

    static task check_irq();
      bit [31:0] value;
      bit [31:0] count;
      reg_read(IRQ, value);
      if (value[0] !== 1'b1)
        report_error("IRQ.DONE is 0 after a move completed");
      if (apb_irq !== irq_enabled)
        report_error($sformatf("apb_irq is %b with IRQ.DONE set and IRQ_EN %b", apb_irq, irq_enabled));
      write_register(IRQ, 32'h1);
      reg_read(IRQ, value);
      reg_read(DONE_COUNT, count);
      if (count[15:0] == done_count && value[0] !== 1'b0)
        report_error("IRQ.DONE still set after it was cleared");
      wait_cycles(30);
      if (count[15:0] == done_count && apb_irq !== 1'b0)
        report_error("apb_irq still 1 after IRQ.DONE was cleared");
    endtask

    // every directed request sent and answered, random traffic aside
    static function bit directed_idle();
      for (int port = 0; port < 4; port++) begin
        if (host_queue[port].size() != 0)
          return 0;
        if (!random_on[port] && (host_presenting[port] || model::outstanding_of(port) != 0))
          return 0;
      end
      return 1;
    endfunction

    static task wait_idle(input int limit = 8000);
      longint start;
      start = cycle;
      while (!directed_idle() && cycle - start <= limit)
        wait_cycles(10);
      if (!directed_idle())
        report_error($sformatf("%0d host requests not completed after %0d cycles", model::outstanding_requests(), limit));
    endtask

    // page plan

    static function bit [23:0] private_hpn(int port, int index);
      return {8'(8'h10 + port), 8'h00, 8'(index)};
    endfunction

    static function bit [21:0] private_dpn(int port, int index);
      return 22'h010000 + 22'(port * 256 + index);
    endfunction

    static function bit [23:0] shared_hpn(int index);
      return {8'h20, 8'h00, 8'(8'h80 + index)};
    endfunction

    static function bit [21:0] shared_dpn(int index);
      return 22'h018000 + 22'(index);
    endfunction

    // Pages that share set 7 of every port and one second-level set, one
    // more of them than the remap cache has ways. Pages from the fifth on
    // also invert hpn bits 21 and 10, which leaves the second-level set as
    // it is.
    static function bit [23:0] crowded_hpn(int index);
      return {2'(index), 22'h000007} ^ (index >= 4 ? 24'h200400 : 24'h0);
    endfunction

    static function int crowded_pages();
      return remap_ways + 1;
    endfunction

    static function bit [21:0] crowded_dpn(int port, int index);
      return 22'h014000 + 22'(port * 16 + index);
    endfunction

    // Pages whose hpn and dpn bits take both values at every port. Pairs
    // of pages hold complementary bits.
    static function bit [31:0] page_mix(int port, int index);
      bit [31:0] mix;
      mix = 32'(port * 64 + index / 2 + 1) * 32'h9e3779b1;
      mix ^= mix >> 15;
      mix *= 32'h85ebca6b;
      mix ^= mix >> 13;
      return mix;
    endfunction

    static function bit [23:0] varied_hpn(int port, int index);
      bit [23:0] hpn;
      hpn = page_mix(port, index)[23:0];
      return index % 2 == 0 ? hpn : ~hpn;
    endfunction

    static function bit [21:0] varied_dpn(int port, int index);
      bit [19:0] low;
      low = page_mix(port, index + 1000)[19:0];
      return index % 2 == 0 ? {2'b10, low} : {2'b01, ~low};
    endfunction

    // pages that a test maps for itself, in their own dpn range
    static function bit [21:0] extra_dpn();
      next_extra++;
      return next_extra;
    endfunction

    static function void map_page(int port, bit [23:0] hpn, bit [21:0] dpn);
      if (model::mapped({2'(port), hpn}))
        report_error($sformatf("bench: hpn %h of port %0d mapped twice", hpn, port));
      model::map_initial({2'(port), hpn}, dpn);
    endfunction

    static function void map_extra(int port, bit [23:0] hpn);
      map_page(port, hpn, extra_dpn());
    endfunction

    static function bit [23:0] unmapped_hpn(int index);
      return {8'h30, 8'h01, 8'(index)};
    endfunction

    static function bit [21:0] free_page();
      next_free++;
      return next_free;
    endfunction

    // shared page s is mapped by the hosts in shared_mask(s)
    static function bit [3:0] shared_mask(int index);
      bit [3:0] mask;
      mask = 4'(index * 5 + 3);
      if ($countones(mask) < 2)
        mask = 4'b0011 << (index % 3);
      return mask;
    endfunction

    static function void plan_pages();
      table_base = TABLE_PAGE;
      next_extra = 22'h0c0000;
      for (int port = 0; port < 4; port++)
        for (int index = 0; index < PRIVATE_PAGES; index++)
          model::map_initial({2'(port), private_hpn(port, index)}, private_dpn(port, index));
      for (int index = 0; index < SHARED_PAGES; index++)
        for (int port = 0; port < 4; port++)
          if (shared_mask(index)[port])
            model::map_initial({2'(port), shared_hpn(index)}, shared_dpn(index));
      for (int port = 0; port < 4; port++)
        for (int index = 0; index <= MOST_WAYS; index++)
          model::map_initial({2'(port), crowded_hpn(index)}, crowded_dpn(port, index));
      for (int port = 0; port < 4; port++)
        for (int index = 0; index < VARIED_PAGES; index++)
          map_page(port, varied_hpn(port, index), varied_dpn(port, index));
    endfunction

    // traffic tasks

    static function void random_traffic(int pages, bit shared, int unmapped, int unsigned rate);
      for (int port = 0; port < 4; port++) begin
        random_pages[port].delete();
        for (int index = 0; index < pages; index++)
          random_pages[port].push_back(private_hpn(port, index));
        if (shared) begin
          for (int index = 0; index < SHARED_PAGES; index++)
            if (shared_mask(index)[port])
              random_pages[port].push_back(shared_hpn(index));
          for (int index = 0; index < crowded_pages(); index++)
            random_pages[port].push_back(crowded_hpn(index));
          if (varied_traffic)
            for (int index = 0; index < VARIED_PAGES; index++)
              random_pages[port].push_back(varied_hpn(port, index));
        end
        for (int index = 0; index < unmapped; index++)
          random_pages[port].push_back(unmapped_hpn(index));
        random_rate[port] = rate;
        random_on[port] = 1;
      end
    endfunction

    static function void traffic_off();
      for (int port = 0; port < 4; port++)
        random_on[port] = 0;
    endfunction

    // one request to each page, so later requests to it hit
    static task warm_pages(input int pages);
      for (int port = 0; port < 4; port++)
        for (int index = 0; index < pages; index++)
          host_send(port, private_hpn(port, index), 12'(16 * index), 0, 0);
      wait_idle();
    endtask

    // isolated hits at every port for the latency figure
    static task latency_probe();
      for (int port = 0; port < 4; port++)
        for (int index = 0; index < 2; index++)
          host_send(port, private_hpn(port, 40 + index), 12'h100, 0, 0);
      wait_idle();
      for (int round = 0; round < 3; round++)
        for (int port = 0; port < 4; port++)
          for (int index = 0; index < 2; index++)
            host_send(port, private_hpn(port, 40 + index), 12'(12'h200 + 4 * round + port), 4'(round == 1), 8'(round), 24);
      wait_idle();
    endtask

    // read back by the writing host
    static task read_back(input int port, input bit [23:0] hpn, input int first_offset, input int count, input int step);
      for (int index = 0; index < count; index++)
        host_send(port, hpn, 12'(first_offset + index * step), 0, 0);
    endtask

    // resets

    // The workload holds one page per set, so it skips the search for the
    // number of ways, which keeps its cycle count.
    static task start_bench(input bit search_ways = 1);
      clear_memory();
      plan_pages();
      rst_n = 1'b0;
      prst_n = 1'b0;
      core_reset_fall = 0;
      #200.3;
      prst_n = 1'b1;
      #1.1;
      rst_n = 1'b1;
      core_reset_rise = cycle;
      firmware_start();
      if (search_ways)
        find_ways();
    endtask

    static task read_misses(output bit [31:0] misses [4]);
      for (int port = 0; port < 4; port++)
        reg_read(PORT0_MISS + 12'(4 * port), misses[port]);
    endtask

    // REMAP_WAYS at the pins. Groups of three to six new pages fill empty
    // sets of every port, one page of each group at a time, and each group is
    // then requested again. A group hits throughout only while it has no more
    // pages than the port has ways.
    // The search restores the random state, so that the rest of the run draws
    // the same numbers at every size of the design.
    static task find_ways();
      bit [31:0] first [4];
      bit [31:0] previous [4];
      bit [31:0] current [4];
      int ways [4];
      int total;
      longint unsigned saved_state;
      saved_state = random_state;
      total = 0;
      for (int pages = LEAST_WAYS; pages <= MOST_WAYS + 1; pages++) begin
        for (int port = 0; port < 4; port++)
          for (int index = 0; index < pages; index++)
            map_extra(port, {16'(16'h7e40 + index), 8'(8'h90 + pages)});
        total += pages;
      end
      read_misses(first);
      for (int index = 0; index <= MOST_WAYS; index++) begin
        for (int pages = LEAST_WAYS; pages <= MOST_WAYS + 1; pages++)
          if (index < pages)
            for (int port = 0; port < 4; port++)
              host_send(port, {16'(16'h7e40 + index), 8'(8'h90 + pages)}, 12'h0, 4'd2, 8'h00);
        wait_idle();
      end
      read_misses(previous);
      for (int port = 0; port < 4; port++) begin
        ways[port] = LEAST_WAYS - 1;
        if (previous[port] - first[port] != total)
          report_error($sformatf("PORT%0d_MISS rose by %0d for %0d new pages", port, previous[port] - first[port], total));
      end

      for (int pages = LEAST_WAYS; pages <= MOST_WAYS + 1; pages++) begin
        for (int port = 0; port < 4; port++)
          for (int index = 0; index < pages; index++)
            host_send(port, {16'(16'h7e40 + index), 8'(8'h90 + pages)}, 12'h4, 4'd2, 8'h00);
        wait_idle();
        read_misses(current);
        for (int port = 0; port < 4; port++) begin
          if (current[port] == previous[port] && ways[port] == pages - 1)
            ways[port] = pages;
          else if (current[port] == previous[port])
            report_error($sformatf("port %0d kept a group of %0d pages of one set after losing a smaller group", port, pages));
          previous[port] = current[port];
        end
      end

      for (int port = 0; port < 4; port++)
        if (ways[port] < LEAST_WAYS || ways[port] > MOST_WAYS || ways[port] != ways[0])
          report_error($sformatf("port %0d keeps %0d pages of one set, port 0 keeps %0d", port, ways[port], ways[0]));
      if (ways[0] >= LEAST_WAYS && ways[0] <= MOST_WAYS)
        remap_ways = ways[0];
      $display("NOTE remap cache of %0d ways", remap_ways);
      random_state = saved_state;
    endtask

    static task core_reset(input int hold = 24);
      #(period_ns * real'(random_below(100)) / 100.0);
      core_reset_now(hold);
    endtask

    static task core_reset_now(input int hold);
      rst_n = 1'b0;
      core_reset_fall = cycle;
      host_enable_written = 0;
      table_answers = table_reads;
      model::core_reset(abandoned_sure, abandoned_maybe);
      wait_cycles(hold);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      core_reset_rise = cycle;
    endtask

    // firmware after a core reset, from the first cycle after release
    static task recover_core(input int hold_hosts = 200);
      bit [31:0] value;
      reg_read(STATUS, value);
      if (value[0])
        report_error("CORE_READY is 1 right after a core reset");
      reg_read(DONE_COUNT, value, ERROR);
      wait_core_ready();
      reg_read(STATUS, value);
      recovered_status = value;
      if (abandoned_sure && !value[9])
        report_error("STATUS.ABANDONED is 0 after a core reset during a move");
      if (!abandoned_maybe && value[9])
        report_error("STATUS.ABANDONED is 1 after a core reset with no move queued or running");
      if (value[8])
        report_error("STATUS.HOST_EN_ACTIVE is 1 after a core reset");
      if (value[1] || !value[3] || value[7:4] != 0)
        report_error($sformatf("STATUS %h after a core reset, expected an idle empty queue", value));
      reg_read(CTRL, value);
      if (value[0])
        report_error("CTRL.HOST_EN is 1 after a core reset");
      if (value[1] != irq_enabled)
        report_error("CTRL.IRQ_EN lost in a core reset");
      reg_read(TABLE_BASE, value);
      if (value != 32'(TABLE_PAGE))
        report_error($sformatf("TABLE_BASE reads %h after a core reset", value));
      reg_read(DONE_COUNT, value);
      if (value != 0)
        report_error($sformatf("DONE_COUNT reads %0d after a core reset", value));
      done_count = 0;
      model::repair_abandoned();
      reg_read(STATUS, value);
      if (value[9]) begin
        write_register(STATUS, 32'h200);
        reg_read(STATUS, value);
        if (value[9])
          report_error("STATUS.ABANDONED not cleared by writing 1");
      end
      wait_cycles(hold_hosts);
      enable_hosts();
    endtask

    static task apb_reset(input int hold_pclk = 20);
      #(real'(random_below(1000)) / 100.0);
      prst_n = 1'b0;
      model::apb_reset();
      done_count = 0;
      repeat (hold_pclk) @(posedge pclk);
      #2.7;
      prst_n = 1'b1;
    endtask

    // Firmware after an APB reset alone. The first access is a push in the
    // first pclk cycle after release. It carries a mask only while a move
    // taken before the reset surely runs, so it must fail either way.
    static task recover_apb();
      bit [31:0] value;
      bit error;
      reg_write(CMD_PUSH, {31'h0, model::uncounted_move_far_from_done()}, ERROR, error);
      reg_read(CTRL, value);
      if (value != 0)
        report_error($sformatf("CTRL reads %h after an APB reset", value));
      wait_core_ready();
      reg_read(TABLE_BASE, value);
      if (value != 0)
        report_error($sformatf("TABLE_BASE reads %h after an APB reset", value));
      reg_read(DONE_COUNT, value);
      if (value != 0)
        report_error($sformatf("DONE_COUNT reads %0d after an APB reset", value));
      reg_read(STATUS, value);
      if (!value[8])
        report_error("STATUS.HOST_EN_ACTIVE is 0 after an APB reset alone");
      if (value[9])
        report_error("STATUS.ABANDONED is 1 after an APB reset");
      reg_read(IRQ, value);
      if (value != 0)
        report_error("IRQ reads 1 after an APB reset");
      reg_read(CMD_SRC, value);
      if (value != 0)
        report_error($sformatf("CMD_SRC reads %h after an APB reset", value));
      write_register(TABLE_BASE, 32'(TABLE_PAGE));
      write_register(CTRL, {30'h0, irq_enabled, 1'b1});
    endtask

    // after an APB reset: pushes must fail while a move taken before it runs
    static task wait_engine_idle(input int limit = 20000);
      bit [31:0] value;
      bit error;
      longint start;
      start = cycle;
      reg_read(STATUS, value);
      while (!(value[0] && !value[1]) && cycle - start <= limit) begin
        if (model::uncounted_move_far_from_done()) begin
          reg_write(CMD_PUSH, 32'h1, ERROR, error);
          refused_pushes++;
        end
        wait_cycles(40);
        reg_read(STATUS, value);
      end
      if (!(value[0] && !value[1]))
        report_error("engine still busy after an APB reset");
      model::observe_engine_idle();
    endtask

    // end of a run

    static task read_counters();
      bit [31:0] value;
      for (int port = 0; port < 4; port++) begin
        reg_read(PORT0_ECC + 12'(4 * port), value);
        corrected_seen[port] = value[15:0];
        uncorrectable_seen[port] = value[31:16];
        reg_read(PORT0_MISS + 12'(4 * port), value);
        misses_seen[port] = value;
      end
      reg_read(L2_PARITY, value);
      parity_seen = value[15:0];
    endtask

    static task check_counters();
      bit [31:0] value;
      for (int port = 0; port < 4; port++) begin
        int pages;
        reg_read(PORT0_ECC + 12'(4 * port), value);
        if (value != 0 && !single_errors && !double_errors)
          report_error($sformatf("PORT%0d_ECC reads %h with no error placed", port, value));
        pages = 0;
        // A page first requested while its move holds the fence can be
        // committed without a miss, so it is not counted.
        foreach (page_requested[key])
          if (key[25:24] == port && !key_moved.exists(key))
            pages++;
        reg_read(PORT0_MISS + 12'(4 * port), value);
        if (value < pages)
          report_error($sformatf("PORT%0d_MISS reads %0d after %0d pages were first requested", port, value, pages));
      end
      reg_read(L2_PARITY, value);
      if (value != 0 && !parity_errors)
        report_error($sformatf("L2_PARITY reads %0d with no error placed", value));
      reg_read(12'h060, value);
      if (value != 0)
        report_error("unmapped offset 0x60 does not read 0");
      write_register(12'h060, 32'hffff_ffff);
      write_register(DONE_COUNT, 32'hffff);
      reg_read(DONE_COUNT, value);
      if (value != done_count)
        report_error($sformatf("DONE_COUNT reads %0d after a write to it, expected %0d", value, done_count));
    endtask

    static task finish_bench();
      traffic_off();
      wait_idle();
      if (model::moves_in_flight() != 0)
        wait_moves_done();
      wait_idle();
      check_counters();
      if (hit_latency_timed == 0)
        report_error("no request was timed for the hit latency");
      $display("NOTE hit latency timed over %0d requests", hit_latency_timed);
      $display("NOTE read data checks %0d, status 2 completions %0d", read_checks, status2_count);
      $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
      $display("FIGURE cycles %0d", cycle);
      finish_run();
    endtask

    static function void finish_run();
      if (error_count != 0) begin
        $display("BENCH FAIL (%0d errors)", error_count);
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endfunction

    // tests

    static task wait_reading(input int number, input int beats = 1, input int limit = 20000);
      longint start;
      start = cycle;
      while (moves[number].reads < beats && cycle - start <= limit)
        @(posedge clk);
      if (moves[number].reads < beats)
        report_error($sformatf("move %0d did not start its copy", number));
    endtask

    static function bit [95:0] one_hpn(int host, bit [23:0] hpn);
      bit [95:0] hpns;
      hpns = '0;
      hpns[24 * host +: 24] = hpn;
      return hpns;
    endfunction

    static function bit [95:0] shared_hpns(int index);
      bit [95:0] hpns;
      for (int host = 0; host < 4; host++)
        hpns[24 * host +: 24] = shared_hpn(index);
      return hpns;
    endfunction

    static function void fabric_latency(int unsigned low, int unsigned high);
      for (int port = 0; port < 4; port++) begin
        fabric_latency_low[port] = low;
        fabric_latency_high[port] = high;
      end
    endfunction

    static function real lowest_rate(longint first[4], longint edges);
      real lowest;
      lowest = 1.0e9;
      for (int port = 0; port < 4; port++)
        if (real'(transfers[port] - first[port]) / real'(edges) < lowest)
          lowest = real'(transfers[port] - first[port]) / real'(edges);
      return lowest;
    endfunction

    // full-rate hits with a 128-cycle fabric round trip, no move queued
    static task steady_window(input int edges, output real rate);
      longint first[4];
      fabric_latency(128, 128);
      warm_pages(32);
      random_write_share = 300;
      random_other_share = 0;
      random_traffic(32, 0, 0, 1024);
      wait_cycles(400);
      for (int port = 0; port < 4; port++)
        first[port] = transfers[port];
      wait_cycles(edges);
      rate = lowest_rate(first, edges);
      for (int port = 0; port < 4; port++)
        $display("NOTE port %0d accepted %0d requests in %0d cycles", port, transfers[port] - first[port], edges);
    endtask

    // a random move of a private or shared page, mapped pages only
    static task random_move(input int pages, input bit shared);
      int number;
      if (shared && chance(300)) begin
        int index;
        index = random_below(SHARED_PAGES);
        push(free_page(), shared_mask(index), shared_hpns(index), number);
      end else if (shared && chance(150)) begin
        int port;
        port = random_below(4);
        push_one(port, crowded_hpn(random_below(crowded_pages())), free_page(), number);
      end else if (shared && varied_traffic && chance(250)) begin
        int port;
        port = random_below(4);
        push_one(port, varied_hpn(port, random_below(VARIED_PAGES)), free_page(), number);
      end else begin
        int port;
        port = random_below(4);
        push_one(port, private_hpn(port, random_below(pages)), free_page(), number);
      end
    endtask

    static task random_run(input int length, input int pages);
      longint start;
      start = cycle;
      while (cycle - start < length) begin
        wait_cycles(random_range(100, 500));
        if (model::moves_in_flight() < 3)
          random_move(pages, 1);
        read_done_count();
      end
    endtask

    static task test_workload();
      real rate;
      int number;
      int first_move;
      int count;
      longint first_read;
      longint last_read;
      real period;
      real drain;
      real read_latency;
      real ack_latency;
      real table_time;
      real span;
      drain = 0.0;
      read_latency = 0.0;
      ack_latency = 0.0;
      table_time = 0.0;
      span = 0.0;
      start_bench(0);
      latency_probe();

      steady_window(2200, rate);
      $display("FIGURE req_per_cycle %0.3f", rate);
      if (rate < 1.0)
        report_error($sformatf("req_per_cycle %0.3f below 1.0", rate));

      // back-to-back moves under full traffic
      measure_copy = 1;
      count = 6;
      first_move = next_move;
      for (int port = 0; port < 4; port++)
        push_one(port, private_hpn(port, 30), free_page(), number);
      push(free_page(), shared_mask(0), shared_hpns(0), number);
      push(free_page(), shared_mask(1), shared_hpns(1), number);
      wait_moves_done();
      measure_copy = 0;
      wait_cycles(300);

      first_read = moves[first_move].first_read_cycle;
      last_read = moves[first_move + count - 1].first_read_cycle;
      period = real'(last_read - first_read) / real'(count - 1);
      for (int index = 0; index < count; index++) begin
        move_t move;
        move = moves[first_move + index];
        drain += real'(move.first_read_cycle - move.push_cycle) / real'(count);
        read_latency += real'(move.first_write_cycle - move.last_read_cycle) / real'(count);
        ack_latency += real'(move.last_ack_cycle - move.last_write_cycle) / real'(count);
        table_time += real'(move.done_cycle - move.first_table_cycle) / real'(count);
        span += real'(move.done_cycle - move.push_cycle) / real'(count);
      end
      $display("FIGURE copy_bytes_per_cycle %0.3f", copy_rate_lowest);
      $display("NOTE copy streams measured %0d", copy_streams);
      $display("NOTE batch of %0d moves, P = %0.1f cycles (first copy read of the first move to that of the last, over N - 1)",
               count, period);
      $display("NOTE means over the batch at the pins: push to first copy read %0.1f, last copy read to first copy write %0.1f,",
               drain, read_latency);
      $display("NOTE   last copy write to its acknowledge %0.1f, first table write to last table acknowledge %0.1f cycles",
               ack_latency, table_time);
      $display("NOTE push to last table acknowledge %0.1f cycles, which holds S less the commit plus the time queued",
               span);
      $display("FIGURE batch_copy_bytes_per_cycle %0.3f", 4096.0 / period);
      if (copy_rate_lowest < 16.0)
        report_error($sformatf("copy_bytes_per_cycle %0.3f below 16", copy_rate_lowest));
      check_irq();
      finish_bench();
    endtask

    static task test_random();
      start_bench();
      latency_probe();
      fabric_latency(4, 60);
      fabric_error_chance = 30;
      copy_latency_low = 2;
      copy_latency_high = 30;
      random_traffic(24, 1, 2, 700);
      random_run(9000, 24);
      finish_bench();
    endtask

    static task test_stalls();
      varied_traffic = 1;
      start_bench();
      latency_probe();
      fabric_latency(20, 200);
      copy_latency_low = 10;
      copy_latency_high = 60;
      table_latency_low = 20;
      table_latency_high = 100;
      stalls_on(40, 60);
      random_traffic(24, 1, 1, 800);
      random_run(8000, 24);
      traffic_off();
      wait_idle(30000);
      stalls_off();
      finish_bench();
    endtask

    static task test_resets();
      int number;
      longint first[4];
      varied_traffic = 1;
      start_bench();
      latency_probe();
      random_traffic(16, 1, 1, 600);
      wait_cycles(400);

      // core reset alone in mid-traffic
      core_reset();
      recover_core();
      wait_cycles(400);

      // core reset alone in mid-move
      push_one(0, private_hpn(0, 3), free_page(), number);
      wait_reading(number, 10);
      core_reset();
      recover_core();
      wait_cycles(300);
      push_one(1, private_hpn(1, 5), free_page(), number);
      wait_moves_done();
      if (done_count != 1)
        report_error($sformatf("DONE_COUNT %0d after one move since the core reset", done_count));
      check_irq();

      // a move with the interrupt disabled
      irq_enabled = 0;
      enable_hosts();
      push_one(2, private_hpn(2, 5), free_page(), number);
      wait_moves_done();
      check_irq();
      irq_enabled = 1;
      enable_hosts();

      // HOST_EN cleared under traffic: new requests stop, accepted ones finish
      write_register(CTRL, {30'h0, irq_enabled, 1'b0});
      wait_cycles(400);
      for (int port = 0; port < 4; port++)
        first[port] = transfers[port];
      wait_cycles(200);
      for (int port = 0; port < 4; port++)
        if (transfers[port] != first[port])
          report_error($sformatf("port %0d accepted requests with HOST_EN cleared", port));
      if (model::outstanding_requests() != 0)
        report_error($sformatf("%0d requests not completed after HOST_EN was cleared", model::outstanding_requests()));
      enable_hosts();
      wait_cycles(200);

      // APB reset alone in mid-traffic: hosts go on
      for (int port = 0; port < 4; port++)
        first[port] = transfers[port];
      apb_reset();
      for (int port = 0; port < 4; port++)
        if (transfers[port] == first[port])
          report_error($sformatf("port %0d stopped during an APB reset alone", port));
      recover_apb();
      wait_cycles(300);

      // APB reset alone in mid-move, with a second move queued
      copy_latency_low = 30;
      copy_latency_high = 60;
      push_one(2, private_hpn(2, 7), free_page(), number);
      push_one(3, private_hpn(3, 7), free_page(), number);
      wait_reading(number - 1, 20);
      apb_reset();
      recover_apb();
      wait_engine_idle();
      latencies_default();
      push_one(0, private_hpn(0, 9), free_page(), number);
      wait_moves_done();
      if (done_count != 1)
        report_error($sformatf("DONE_COUNT %0d after one move since the APB reset", done_count));
      finish_bench();
    endtask

    static task test_dr1_fence_race();
      bit [23:0] page;
      int number;
      start_bench();
      latency_probe();
      for (int port = 1; port < 4; port++) begin
        random_pages[port].delete();
        for (int index = 0; index < 8; index++)
          random_pages[port].push_back(private_hpn(port, index));
        random_rate[port] = 300;
        random_on[port] = 1;
      end
      page = private_hpn(0, 5);
      host_send(0, page, 0, 0, 0);
      wait_idle();

      // a stream of writes at one per cycle across the fence, started a few
      // cycles apart in each round so the fence meets a write in every one of
      // the four cycles before it
      for (int round = 0; round < 4; round++) begin
        stage(free_page(), 4'b0001, one_hpn(0, page));
        for (int index = 0; index < 64; index++)
          host_send(0, page, 12'(4 * (64 * round + index)), 1, 8'(index * 7 + round * 13 + 1), index == 0 ? 3 * round : 0);
        sends_to.delete();
        push_staged(number);
        wait_moves_done();
        read_back(0, page, 4 * 64 * round, 64, 4);
        wait_idle();
        $display("NOTE round %0d: %0d requests sent to the source page, %0d to the destination", round,
                 sends_to.exists(moves[number].src) ? sends_to[moves[number].src] : 0,
                 sends_to.exists(moves[number].dst) ? sends_to[moves[number].dst] : 0);
        if (!sends_to.exists(moves[number].src) || !sends_to.exists(moves[number].dst))
          report_error($sformatf("round %0d: the write stream did not meet the fence", round));
      end

      // a stream of reads across the commit, once in each fence slot
      for (int round = 0; round < 2; round++) begin
        longint start;
        push_one(0, page, free_page(), number);
        start = cycle;
        while (moves[number].table_acked != moves[number].mask && cycle - start < 20000)
          @(posedge clk);
        for (int index = 0; index < 24; index++)
          host_send(0, page, 12'(4 * index), 0, 0);
        wait_moves_done();
        wait_idle();
      end
      fence_parking();
      finish_bench();
    endtask

    static task test_dr2_drain_epoch();
      bit [23:0] page;
      int number;
      int outstanding;
      start_bench();
      latency_probe();
      warm_pages(8);
      page = private_hpn(0, 2);
      stage(free_page(), 4'b0001, one_hpn(0, page));
      fabric_latency(600, 640);
      for (int index = 0; index < 40; index++)
        host_send(0, page, 12'(4 * index), 1, 8'(index + 100));
      for (int port = 1; port < 4; port++)
        for (int index = 0; index < 40; index++)
          host_send(port, private_hpn(port, index % 8), 12'(4 * index + port), 1, 8'(index));
      wait_cycles(80);
      outstanding = 0;
      for (int port = 0; port < 4; port++)
        outstanding += outstanding_ids[port];
      push_staged(number);
      $display("NOTE %0d fabric requests outstanding at the push", outstanding);
      if (outstanding_ids[0] < 40)
        report_error($sformatf("only %0d requests of port 0 outstanding at the push", outstanding_ids[0]));
      for (int index = 0; index < 8; index++)
        host_send(0, page, 12'(4 * (40 + index)), 1, 8'(index + 200), 5);

      // an independent move right behind it, so the second drain follows the first
      for (int index = 0; index < 20; index++)
        host_send(1, private_hpn(1, 3), 12'(4 * index + 1), 1, 8'(index + 50));
      push_one(1, private_hpn(1, 3), free_page(), number);
      wait_moves_done();
      fabric_latency(8, 40);
      read_back(0, page, 0, 48, 4);
      read_back(1, private_hpn(1, 3), 1, 20, 4);
      wait_idle();
      if (drain_checks == 0)
        report_error("no copy started, drain not checked");
      reset_in_fills();
      sweep_every_set();
      finish_bench();
    endtask

    static task test_dr3_txid_share();
      real rate;
      start_bench();
      latency_probe();
      steady_window(2000, rate);
      $display("NOTE req_per_cycle %0.3f with a 128-cycle fabric round trip", rate);
      if (rate < 1.0)
        report_error($sformatf("req_per_cycle %0.3f below 1.0 with a 128-cycle fabric round trip", rate));

      // Completions held until every id is out, twice. Between the rounds
      // the completions return with no request to take their ids at once,
      // so every id must come back through the free list.
      for (int round = 0; round < 2; round++) begin
        if (round == 1) begin
          traffic_off();
          wait_idle();
          random_traffic(32, 0, 0, 1024);
        end
        for (int port = 0; port < 4; port++) begin
          most_outstanding_ids[port] = 0;
          fabric_hold[port] = 1;
        end
        wait_cycles(700);
        for (int port = 0; port < 4; port++) begin
          $display("NOTE round %0d: port %0d had %0d ids outstanding", round, port, most_outstanding_ids[port]);
          if (most_outstanding_ids[port] != 256)
            report_error($sformatf("port %0d stopped at %0d of 256 ids with completions held", port,
                                   most_outstanding_ids[port]));
          fabric_hold[port] = 0;
        end
        wait_cycles(600);
      end
      refetch_meets_fence();
      finish_bench();
    endtask

    static task test_dr5_dependent_moves();
      int number;
      bit [23:0] page;
      start_bench();
      latency_probe();
      page = private_hpn(0, 8);
      for (int port = 0; port < 4; port++) begin
        random_pages[port].delete();
        random_pages[port].push_back(private_hpn(port, 8));
        random_pages[port].push_back(private_hpn(port, 9));
        random_rate[port] = 400;
        random_on[port] = 1;
      end
      for (int port = 0; port < 4; port++)
        if (shared_mask(2)[port])
          random_pages[port].push_back(shared_hpn(2));

      // chain of one host page, a shared chain, one hpn at two hosts
      push_one(0, page, free_page(), number);
      push_one(0, page, free_page(), number);
      push(free_page(), shared_mask(2), shared_hpns(2), number);
      push_one(2, private_hpn(2, 9), free_page(), number);
      push_one(3, private_hpn(3, 9), free_page(), number);
      push(free_page(), shared_mask(2), shared_hpns(2), number);
      push_one(1, private_hpn(1, 8), free_page(), number);
      push_one(1, private_hpn(1, 8), free_page(), number);
      wait_moves_done(30000);
      push_one(1, private_hpn(1, 8), free_page(), number);
      wait_moves_done();

      // a full command queue behind a stopped copy read
      begin
        bit [31:0] value;
        bit error;
        stall_left[CHANNEL_CP_RD] = 1000000;
        for (int index = 0; index < 10; index++)
          push_one(index % 4, private_hpn(index % 4, 12 + index / 4), free_page(), number);
        reg_read(STATUS, value);
        if (!value[2] || value[7:4] != 8 || value[3] || !value[1])
          report_error($sformatf("STATUS %h with 8 commands queued", value));
        stage(free_page(), 4'b0001, one_hpn(0, private_hpn(0, 20)));
        number = model::push_move(staged_src, staged_dst, staged_mask, staged_hpn, cycle);
        reg_write(CMD_PUSH, 32'h1, ERROR, error);
        model::cancel_move(number);
        stall_left[CHANNEL_CP_RD] = 0;
        wait_moves_done();
      end
      quad_moves();
      long_done_count();
      finish_bench();
    endtask

    // Moves of pages that all four hosts map, each at an hpn of its own, so
    // that every field of every command queue entry is used. The first
    // pages are then pushed out of the remap caches and looked up again,
    // which reads the second level after its update.
    static task quad_moves(input int moves = 10, input int refetched = 4);
      bit [95:0] hpns[$];
      int number;
      for (int move = 0; move < moves; move++) begin
        bit [21:0] dpn;
        bit [95:0] hpn;
        dpn = extra_dpn();
        for (int host = 0; host < 4; host++) begin
          hpn[24 * host +: 24] = page_mix(host, 2 * move + 400)[23:0] ^ (move % 2 == 1 ? 24'hffffff : 24'h0);
          map_page(host, hpn[24 * host +: 24], dpn);
          host_send(host, hpn[24 * host +: 24], 12'(16 * move), 0, 0);
        end
        hpns.push_back(hpn);
      end
      wait_idle();
      for (int move = 0; move < moves; move++)
        push(free_page(), 4'b1111, hpns[move], number);
      wait_moves_done(30000);

      for (int move = 0; move < refetched; move++)
        for (int host = 0; host < 4; host++)
          for (int index = 0; index < 10; index++) begin
            bit [23:0] other;
            other = {page_mix(host, 2 * (20 * move + index) + 700)[15:0], hpns[move][24 * host +: 8]};
            map_extra(host, other);
            host_send(host, other, 12'h0, 0, 0);
          end
      wait_idle();
      for (int move = 0; move < refetched; move++)
        for (int host = 0; host < 4; host++)
          host_send(host, hpns[move][24 * host +: 24], 12'h010, 0, 0);
      wait_idle();
    endtask

    static function bit [23:0] window_hpn(bit [15:0] tag, bit [7:0] set);
      return {tag, set};
    endfunction

    // Sets of one page up to as many pages as there are ways at every port,
    // filled so that every way holds a page that the remap cache must keep,
    // then hit again and again with every miss and ECC event counted. The
    // page with the single-error tag is filled after k other pages of set
    // 0xe0 + k.
    static task exact_miss_window();
      bit [15:0] filler[MOST_WAYS] = '{16'h6b01, 16'h6b02, 16'h6b03, 16'h6b04, 16'h6b05};
      bit [23:0] error_pages[$];
      bit [23:0] burst_pages[$];
      bit [31:0] misses_before [4];
      bit [15:0] corrected_before [4];
      bit [15:0] uncorrectable_before [4];
      int pages;
      int error_lookups;

      for (int port = 0; port < 4; port++) begin
        for (int set = 0; set < remap_ways; set++) begin
          for (int index = 0; index < set; index++)
            map_extra(port, window_hpn(filler[index], 8'(8'he0 + set)));
          map_extra(port, window_hpn(single_tag, 8'(8'he0 + set)));
        end
        for (int set = 0; set < 32; set++)
          for (int index = 0; index < 3; index++)
            map_extra(port, window_hpn(filler[index], 8'(8'hc0 + set)));
        for (int index = 0; index < remap_ways; index++) begin
          map_extra(port, window_hpn(filler[index], 8'hb0));
          map_extra(port, window_hpn(16'(16'h6c01 + index), 8'hb0));
        end
        for (int set = 1; set <= (remap_ways - 1) * remap_ways; set++)
          map_extra(port, window_hpn(16'h6d01, 8'(8'hb0 + set)));
      end
      read_counters();
      misses_before = misses_seen;
      pages = 0;

      // the error sets, one way at a time
      for (int step = 0; step < remap_ways; step++) begin
        for (int set = step; set < remap_ways; set++)
          for (int port = 0; port < 4; port++)
            host_send(port, window_hpn(set == step ? single_tag : filler[step], 8'(8'he0 + set)), 12'h0, 0, 0);
        pages += remap_ways - step;
        wait_idle();
      end
      for (int set = 0; set < remap_ways; set++) begin
        for (int index = 0; index < set; index++)
          error_pages.push_back(window_hpn(filler[index], 8'(8'he0 + set)));
        error_pages.push_back(window_hpn(single_tag, 8'(8'he0 + set)));
      end

      // Two bursts of sixteen misses that wait together in the hold queue,
      // to sets that alternate between empty and holding two pages, in both
      // orders.
      for (int burst = 0; burst < 2; burst++) begin
        for (int index = 0; index < 2; index++) begin
          for (int set = 0; set < 16; set++)
            if (set % 2 == burst)
              for (int port = 0; port < 4; port++)
                host_send(port, window_hpn(filler[index], 8'(8'hc0 + 16 * burst + set)), 12'h0, 0, 0);
          pages += 8;
          wait_idle();
        end
        table_latency_low = 300;
        table_latency_high = 300;
        for (int set = 0; set < 16; set++)
          for (int port = 0; port < 4; port++)
            host_send(port, window_hpn(filler[set % 2 == burst ? 2 : 0], 8'(8'hc0 + 16 * burst + set)), 12'h0, 0, 0);
        pages += 16;
        wait_idle();
        latencies_default();
        for (int set = 0; set < 16; set++)
          for (int index = 0; index < (set % 2 == burst ? 3 : 1); index++)
            burst_pages.push_back(window_hpn(filler[index], 8'(8'hc0 + 16 * burst + set)));
      end

      // A full set then takes as many new pages as it has ways, one at a
      // time, with one miss fewer than the ways to empty sets between them.
      // The round-robin victim moves only when a fill takes it, so the new
      // pages replace one way each. A victim that also moved on those misses
      // would come back to the same way.
      for (int index = 0; index < remap_ways; index++) begin
        for (int port = 0; port < 4; port++)
          host_send(port, window_hpn(filler[index], 8'hb0), 12'h0, 0, 0);
        pages++;
        wait_idle();
      end
      for (int index = 0; index < remap_ways; index++) begin
        for (int port = 0; port < 4; port++)
          host_send(port, window_hpn(16'(16'h6c01 + index), 8'hb0), 12'h0, 0, 0);
        wait_idle();
        for (int other = 0; other < remap_ways - 1; other++) begin
          for (int port = 0; port < 4; port++)
            host_send(port, window_hpn(16'h6d01, 8'(8'hb1 + (remap_ways - 1) * index + other)), 12'h0, 0, 0);
          wait_idle();
        end
        pages += remap_ways;
        burst_pages.push_back(window_hpn(16'(16'h6c01 + index), 8'hb0));
      end

      read_counters();
      for (int port = 0; port < 4; port++) begin
        if (misses_seen[port] - misses_before[port] != pages)
          report_error($sformatf("PORT%0d_MISS rose by %0d for %0d pages requested once each", port,
                                 misses_seen[port] - misses_before[port], pages));
        misses_before[port] = misses_seen[port];
        corrected_before[port] = corrected_seen[port];
        uncorrectable_before[port] = uncorrectable_seen[port];
      end

      // every page again, all hits
      foreach (burst_pages[index])
        for (int port = 0; port < 4; port++)
          host_send(port, burst_pages[index], 12'h20, 0, 0);
      error_lookups = 0;
      for (int round = 0; round < 24; round++)
        foreach (error_pages[index]) begin
          for (int port = 0; port < 4; port++)
            host_send(port, error_pages[index], 12'(12'h40 + 4 * round), 4'(round % 2), 8'(round + index));
          error_lookups++;
        end
      wait_idle();
      foreach (error_pages[index])
        for (int port = 0; port < 4; port++)
          read_back(port, error_pages[index], 12'h40, 24, 4);
      error_lookups += error_pages.size() * 24;
      wait_idle();

      read_counters();
      for (int port = 0; port < 4; port++) begin
        bit [15:0] corrected;
        corrected = corrected_seen[port] - corrected_before[port];
        $display("NOTE port %0d: %0d corrected lookups in the window", port, corrected);
        if (misses_seen[port] != misses_before[port])
          report_error($sformatf("PORT%0d_MISS rose by %0d while every request hit a page held in its set", port,
                                 misses_seen[port] - misses_before[port]));
        if (uncorrectable_seen[port] != uncorrectable_before[port])
          report_error($sformatf("PORT%0d_ECC.UNCORRECTABLE rose by %0d with no double-bit error placed", port,
                                 uncorrectable_seen[port] - uncorrectable_before[port]));
        if (corrected != (single_errors ? error_lookups : 0))
          report_error($sformatf("PORT%0d_ECC.CORRECTED rose by %0d over %0d lookups of words with a single-bit error",
                                 port, corrected, single_errors ? error_lookups : 0));
      end
    endtask

    // Pages whose way words have a double-bit error at every second read, at
    // every port, one alone in its set and one in the last way of a full set.
    // At one port their second-level entries also have a parity error at
    // every read.
    static task double_and_parity_errors();
      bit [23:0] page [4];
      bit [23:0] last_page [4];
      int parity_port;
      int reads_before;
      bit [31:0] misses_before [4];
      bit [15:0] corrected_before [4];
      bit [15:0] uncorrectable_before [4];
      bit [15:0] parity_before;

      parity_port = parity_tag[14:13];
      if (parity_errors && parity_tag[12:0] != double_tag[15:3])
        report_error("bench: l2_parity_tag does not name the double-error page");
      for (int port = 0; port < 4; port++) begin
        page[port] = window_hpn(double_tag, 8'(8'hf0 + port));
        last_page[port] = window_hpn(double_tag, 8'(8'hf4 + port));
        map_extra(port, page[port]);
        map_extra(port, last_page[port]);
        host_send(port, page[port], 12'h0, 0, 0);
      end
      for (int index = 0; index < remap_ways - 1; index++) begin
        for (int port = 0; port < 4; port++) begin
          map_extra(port, window_hpn(16'(16'h6e01 + index), 8'(8'hf4 + port)));
          host_send(port, window_hpn(16'(16'h6e01 + index), 8'(8'hf4 + port)), 12'h0, 0, 0);
        end
        wait_idle();
      end
      for (int port = 0; port < 4; port++)
        host_send(port, last_page[port], 12'h0, 0, 0);
      wait_idle();

      read_counters();
      misses_before = misses_seen;
      corrected_before = corrected_seen;
      uncorrectable_before = uncorrectable_seen;
      parity_before = parity_seen;
      reads_before = table_reads;
      for (int round = 0; round < 8; round++) begin
        for (int port = 0; port < 4; port++) begin
          host_send(port, page[port], 12'(4 * round), 4'(round % 2), 8'(round + 1));
          host_send(port, last_page[port], 12'(4 * round), 4'(round % 2), 8'(round + 1));
        end
        wait_idle();
      end
      read_counters();

      for (int port = 0; port < 4; port++) begin
        bit [15:0] uncorrectable;
        uncorrectable = uncorrectable_seen[port] - uncorrectable_before[port];
        $display("NOTE port %0d: %0d uncorrectable lookups, %0d misses", port, uncorrectable,
                 misses_seen[port] - misses_before[port]);
        if (uncorrectable < 8)
          report_error($sformatf("PORT%0d_ECC.UNCORRECTABLE rose by %0d over 16 requests, each reading a double-bit error at every second read",
                                 port, uncorrectable));
        if (misses_seen[port] - misses_before[port] != 32'(uncorrectable))
          report_error($sformatf("PORT%0d_MISS rose by %0d for %0d uncorrectable lookups", port,
                                 misses_seen[port] - misses_before[port], uncorrectable));
        if (corrected_seen[port] != corrected_before[port])
          report_error($sformatf("PORT%0d_ECC.CORRECTED rose with only double-bit errors placed", port));
      end
      if (parity_errors) begin
        $display("NOTE %0d second-level parity errors, %0d table reads", parity_seen - parity_before, table_reads - reads_before);
        if (parity_seen - parity_before != 16'(misses_seen[parity_port] - misses_before[parity_port]))
          report_error($sformatf("L2_PARITY rose by %0d for %0d second-level lookups of an entry with a parity error",
                                 parity_seen - parity_before, misses_seen[parity_port] - misses_before[parity_port]));
        if (table_reads - reads_before < int'(parity_seen - parity_before))
          report_error($sformatf("%0d table reads after %0d second-level parity errors", table_reads - reads_before,
                                 parity_seen - parity_before));
      end
    endtask

    // A second-level hit of port 0 while a slow table read heads the answer
    // queue, then slower reads behind it and sixteen misses of port 0 that
    // wait for room. Misses of ports 2 and 3 take the places that the head
    // frees. The page has a double-bit error at every second read, so each
    // request to it alone misses once and then hits its fill. Every request
    // must complete.
    static task miss_queue_behind_hit();
      bit [23:0] page;
      bit [31:0] errors_before;
      bit [31:0] errors_after;
      int reads;
      settle();
      page = window_hpn(double_tag, 8'he8);
      map_extra(0, page);
      for (int index = 0; index < 7; index++)
        map_extra(1, {16'h7f01, 8'(index)});
      for (int port = 2; port < 4; port++)
        for (int index = 0; index < 2; index++)
          map_extra(port, {16'h7f02, 8'(index)});
      for (int index = 0; index < 20; index++)
        map_extra(0, {16'h7f00, 8'(8'h20 + index)});
      send_and_wait(0, page);
      reg_read(PORT0_ECC, errors_before);

      // the slow read at the head, then the hit behind it
      table_latency_low = 400;
      table_latency_high = 400;
      reads = table_reads;
      host_send(1, {16'h7f01, 8'h00}, 12'h0, 4'd2, 8'h00);
      while (table_reads == reads && cycle < watchdog_limit)
        @(posedge clk);
      host_send(0, page, 12'h0, 4'd2, 8'h00);
      wait_cycles(60);

      // six slower reads fill the queue
      table_latency_low = 700;
      table_latency_high = 700;
      reads = table_reads;
      for (int index = 1; index < 7; index++)
        host_send(1, {16'h7f01, 8'(index)}, 12'h0, 4'd2, 8'h00);
      while (table_reads - reads < 6 && cycle < watchdog_limit)
        @(posedge clk);
      latencies_default();
      wait_cycles(20);
      for (int port = 2; port < 4; port++)
        for (int index = 0; index < 2; index++)
          host_send(port, {16'h7f02, 8'(index)}, 12'h0, 4'd2, 8'h00);
      wait_cycles(20);

      // sixteen misses of port 0 wait, the page among them
      host_send(0, {16'h7f00, 8'h20}, 12'h0, 4'd2, 8'h00);
      host_send(0, page, 12'h4, 4'd2, 8'h00);
      for (int index = 1; index < 20; index++)
        host_send(0, {16'h7f00, 8'(8'h20 + index)}, 12'h0, 4'd2, 8'h00);
      wait_idle(4000);
      reg_read(PORT0_ECC, errors_after);
      if (errors_after[31:16] - errors_before[31:16] != 2)
        report_error($sformatf("bench: %0d uncorrectable lookups for two requests that should each miss once",
                               errors_after[31:16] - errors_before[31:16]));
    endtask

    static task test_dr12_unmapped();
      start_bench();
      latency_probe();
      warm_pages(4);
      for (int index = 0; index < 40; index++)
        host_send(0, index % 5 == 4 ? private_hpn(0, 1) : unmapped_hpn(index % 8), 12'(index), 4'(index % 2), 8'(index));
      for (int port = 1; port < 4; port++)
        for (int index = 0; index < 24; index++)
          host_send(port, unmapped_hpn(index % 3), 12'(index), 0, 0);
      wait_idle();
      for (int index = 0; index < 40; index++)
        host_send(0, unmapped_hpn(20), 12'(index), 0, 0);
      wait_idle();
      if (status2_count < 40 + 32 + 72)
        report_error($sformatf("only %0d status 2 completions", status2_count));
      random_traffic(4, 0, 4, 500);
      wait_cycles(1500);
      l2_answer_reuse();
      unmapped_behind_misses();
      finish_bench();
    endtask

    static task test_r2_stale_fill();
      int latencies[4] = '{60, 150, 300, 600};
      int number;
      start_bench();
      latency_probe();
      for (int round = 0; round < 4; round++) begin
        bit [23:0] page;
        int reads;
        page = private_hpn(0, 20 + round);
        stage(free_page(), 4'b0001, one_hpn(0, page));
        table_latency_low = latencies[round];
        table_latency_high = latencies[round];
        reads = table_reads;
        host_send(0, page, 12'h010, 0, 0);
        host_send(0, page, 12'h020, 1, 8'h11, 2);
        host_send(0, page, 12'h020, 0, 0, 2);
        while (table_reads == reads)
          @(posedge clk);
        push_staged(number);
        if (latencies[round] >= 300)
          strict_dst[{2'b00, page}] = staged_dst;
        for (int index = 0; index < 6; index++)
          host_send(0, page, 12'(12'h100 + 4 * index), 4'(index % 2), 8'(index), 10);
        wait_moves_done();
        latencies_default();
        strict_dst.delete();
        for (int index = 0; index < 8; index++)
          host_send(0, page, 12'(12'h100 + 4 * index), 0, 0, 1);
        wait_idle();
      end

      // a miss to an uncached page a few cycles before the fence
      for (int round = 0; round < 3; round++) begin
        bit [23:0] page;
        page = private_hpn(0, 28 + round);
        stage(free_page(), 4'b0001, one_hpn(0, page));
        host_send(0, page, 12'h030, 0, 0, 12 * round);
        host_send(0, page, 12'h034, 1, 8'h5c, 1);
        push_staged(number);
        wait_moves_done();
        host_send(0, page, 12'h034, 0, 0);
        wait_idle();
      end

      // sixteen misses to other pages wait in the hold queue across a fence,
      // and each is sent to the second level once
      begin
        bit [31:0] first_count;
        bit [31:0] last_count;
        for (int index = 0; index < 16; index++)
          map_extra(0, {16'h7701, 8'(8'h40 + index)});
        reg_read(PORT0_MISS, first_count);
        table_latency_low = 400;
        table_latency_high = 400;
        for (int index = 0; index < 16; index++)
          host_send(0, {16'h7701, 8'(8'h40 + index)}, 12'h0, 0, 0);
        push_one(0, private_hpn(0, 33), free_page(), number);
        wait_moves_done();
        latencies_default();
        wait_idle();
        reg_read(PORT0_MISS, last_count);
        if (last_count - first_count != 16)
          report_error($sformatf("PORT0_MISS rose by %0d for 16 pages that missed once each across a fence of another page",
                                 last_count - first_count));
      end

      // Sixteen misses at one port, sent shortly before the copy of a
      // four-host move is acknowledged, so their fills arrive around its
      // commit. Each page is sent to the second level once. The rounds shift
      // the misses by one cycle at each port.
      begin
        bit [95:0] hpns;
        bit [21:0] dpn;
        bit [31:0] misses_before [4];
        dpn = extra_dpn();
        for (int host = 0; host < 4; host++) begin
          hpns[24 * host +: 24] = {16'h7702, 8'h60};
          map_page(host, {16'h7702, 8'h60}, dpn);
          host_send(host, {16'h7702, 8'h60}, 12'h0, 0, 0);
        end
        wait_idle();
        for (int round = 0; round < 16; round++) begin
          longint start;
          bit [15:0] tag;
          int port;
          port = round % 4;
          tag = 16'(16'h7710 + round);
          for (int index = 0; index < 16; index++)
            map_extra(port, {tag, 8'(8'h70 + index)});
          read_counters();
          misses_before = misses_seen;
          push(free_page(), 4'b1111, hpns, number);
          start = cycle;
          while (moves[number].acks < 216 && cycle - start < 20000)
            @(posedge clk);
          wait_cycles(round / 4);
          for (int index = 0; index < 16; index++)
            host_send(port, {tag, 8'(8'h70 + index)}, 12'h0, 0, 0);
          wait_moves_done();
          wait_idle();
          read_counters();
          if (misses_seen[port] - misses_before[port] != 16)
            report_error($sformatf("PORT%0d_MISS rose by %0d for 16 pages that missed once each around a commit", port,
                                   misses_seen[port] - misses_before[port]));
        end
      end
      fill_meets_fence();
      fills_in_one_set();
      // the RTL before the late change fails this one, so only configurations of the changed RTL ask for it
      if ($test$plusargs("fill_into_commit"))
        fill_into_commit();
      finish_bench();
    endtask

    static task test_r2_same_page_miss();
      int number;
      start_bench();
      latency_probe();
      for (int round = 0; round < 4; round++) begin
        bit [23:0] page;
        bit [31:0] misses_before;
        bit [31:0] misses_after;
        page = private_hpn(0, 24 + round);
        wait_idle();
        reg_read(PORT0_MISS, misses_before);
        host_send(0, page, 12'h040, 0, 0);
        host_send(0, page, 12'h044, 1, 8'(round + 1), round);
        wait_idle();
        reg_read(PORT0_MISS, misses_after);
        if (misses_after - misses_before != 1)
          report_error($sformatf("two close misses to one page (%0d cycles apart) sent %0d miss requests", round,
                                 misses_after - misses_before));
        push_one(0, page, free_page(), number);
        for (int index = 0; index < 6; index++)
          host_send(0, page, 12'(12'h080 + 4 * index), 4'(index % 2), 8'(index), 15);
        wait_moves_done();
        for (int index = 0; index < 8; index++)
          host_send(0, page, 12'(12'h040 + 4 * index), 0, 0, 1);
        wait_idle();
      end

      // a later fill must not bring back the old entry of a moved page
      host_send(0, private_hpn(0, 35), 12'h0, 0, 0);
      wait_idle();
      for (int round = 0; round < 4; round++)
        host_send(0, private_hpn(0, 24 + round), 12'h050, 0, 0);
      wait_idle();

      exact_miss_window();
      if (double_errors) begin
        double_and_parity_errors();
        miss_queue_behind_hit();
      end
      finish_bench();
    endtask

    static task test_r2_reset_cases();
      int number;
      start_bench();
      latency_probe();
      random_traffic(16, 1, 0, 500);
      wait_cycles(300);

      // core reset alone: the table base stays, hosts wait for HOST_EN
      core_reset();
      recover_core(600);
      wait_cycles(500);

      // core reset between the table writes of a two-host move
      table_write_budget = 1;
      push(free_page(), shared_mask(3), shared_hpns(3), number);
      while (moves[number].table_written == 0 && cycle < 100000)
        @(posedge clk);
      wait_cycles(30);
      $display("NOTE core reset with the table entries of hosts %b written, of %b", moves[number].table_written,
               moves[number].mask);
      if (moves[number].table_written == 0 || moves[number].table_written == moves[number].mask)
        report_error("the core reset did not fall between the table writes");
      core_reset();
      table_write_budget = -1;
      recover_core(300);
      wait_cycles(300);

      // responders drop copy answers at a core reset
      copy_latency_low = 150;
      copy_latency_high = 200;
      push_one(2, private_hpn(2, 4), free_page(), number);
      wait_reading(number, 40);
      $display("NOTE core reset with %0d copy reads unanswered", read_fifo.size());
      if (read_fifo.size() == 0)
        report_error("no copy read was outstanding at the core reset");
      core_reset();
      latencies_default();
      recover_core();

      // and table answers
      table_latency_low = 300;
      table_latency_high = 300;
      wait_cycles(100);
      $display("NOTE core reset with %0d table reads unanswered", table_reads - table_answers);
      if (table_reads == table_answers)
        report_error("no table read was outstanding at the core reset");
      core_reset();
      latencies_default();
      recover_core();
      push_one(1, private_hpn(1, 4), free_page(), number);
      wait_moves_done();

      // APB reset alone while a move runs: pushes fail until it ends
      copy_latency_low = 60;
      copy_latency_high = 100;
      stall_chance[CHANNEL_CP_RD] = 300;
      stall_longest[CHANNEL_CP_RD] = 40;
      stall_chance[CHANNEL_CP_WR] = 300;
      stall_longest[CHANNEL_CP_WR] = 40;
      push_one(3, private_hpn(3, 6), free_page(), number);
      wait_reading(number, 30);
      apb_reset();
      recover_apb();
      wait_engine_idle();
      $display("NOTE %0d pushes refused while the move taken before the APB reset ran", refused_pushes);
      if (refused_pushes == 0)
        report_error("no push was tried while the move taken before the APB reset ran");
      stalls_off();
      latencies_default();
      push_one(0, private_hpn(0, 6), free_page(), number);
      wait_moves_done();
      if (done_count != 1)
        report_error($sformatf("DONE_COUNT %0d after one move since the APB reset", done_count));
      counter_read_reset();
      // the frozen RTL fails these, so only the configurations of the patched RTL ask for them
      if ($test$plusargs("core_reset_races")) begin
        push_reset_sweep();
        host_enable_in_sweep();
      end
      finish_bench();
    endtask

    // short run for the four-state check
    static task test_xcheck();
      int number;
      start_bench();
      latency_probe();
      random_traffic(8, 1, 1, 500);
      wait_cycles(300);
      push_one(1, private_hpn(1, 2), free_page(), number);
      wait_moves_done();
      apb_reset();
      recover_apb();
      finish_bench();
    endtask

    // directed tests of single hazards, which also close other tests

    // each of them ends within 30,000 cycles
    static task settle();
      if (watchdog_limit < cycle + 30000)
        watchdog_limit = cycle + 30000;
      traffic_off();
      wait_idle();
      if (model::moves_in_flight() != 0)
        wait_moves_done();
      wait_idle();
      stalls_off();
      latencies_default();
    endtask

    static task send_and_wait(input int port, input bit [23:0] hpn);
      host_send(port, hpn, 12'h0, 4'd2, 8'h00);
      wait_idle();
    endtask

    // the table entry changes as firmware may change it while the hosts are stopped
    static function void remap_page(int port, bit [23:0] hpn);
      bit [21:0] dpn;
      dpn = extra_dpn();
      map_dpn[{2'(port), hpn}] = dpn;
      write_entry({2'(port), hpn}, {1'b1, 9'h000, dpn});
    endfunction

    // Requests parked on a fenced page wait for the commit. While the copy
    // runs, hits to other pages at one per cycle find the port ready at
    // every edge.
    static task fence_parking();
      bit [23:0] page;
      int number;
      longint low_before;
      longint start;
      settle();
      random_pages[0].delete();
      for (int index = 0; index < 8; index++) begin
        map_extra(0, {16'h7801, 8'(8'h20 + index)});
        random_pages[0].push_back({16'h7801, 8'(8'h20 + index)});
        host_send(0, {16'h7801, 8'(8'h20 + index)}, 12'h0, 0, 0);
      end
      page = {16'h7801, 8'h28};
      map_extra(0, page);
      host_send(0, page, 12'h0, 0, 0);
      wait_idle();

      push_one(0, page, free_page(), number);
      wait_reading(number, 1);
      for (int index = 0; index < 6; index++)
        host_send(0, page, 12'(4 * index), 4'(index % 2), 8'(index + 1));
      wait_cycles(40);
      random_rate[0] = 1024;
      random_on[0] = 1;
      wait_cycles(20);

      low_before = ready_low_cycles[0];
      start = cycle;
      while (moves[number].writes < 160 && cycle - start < 4000)
        @(posedge clk);
      $display("NOTE hreq0_ready low in %0d of %0d cycles of the copy, with 6 requests parked on its page",
               ready_low_cycles[0] - low_before, cycle - start);
      if (moves[number].table_written != 0)
        report_error("bench: the commit came inside the window of the parking check");
      if (ready_low_cycles[0] != low_before)
        report_error($sformatf("hreq0_ready low in %0d cycles while requests waited on a fence and only hits were offered",
                               ready_low_cycles[0] - low_before));
      traffic_off();
      wait_moves_done();
      wait_idle();
      read_back(0, page, 0, 6, 4);
      wait_idle();
    endtask

    // A miss that passes the fence compare up to three edges before its
    // page's fence arrives parks unflagged, and its fill must still be
    // dropped while the fence holds. The page's set is full, so the miss
    // takes the victim way and the fence probe the next one. A fill that
    // lands would leave the old dpn in the lower way.
    // The probe bubble on hreq0_ready comes two edges after the fence
    // arrives, so a round counts when the request is taken three to six edges
    // before the bubble, its table read leaves before the commit and its
    // answer comes back after the bubble.
    static task fill_meets_fence();
      int victim;
      int spill;
      int dip;
      int lag;
      longint setup;
      longint accepted;
      longint bubble;
      bit [31:0] misses;
      bit [31:0] misses_after;
      settle();
      core_reset();
      recover_core();
      victim = 0;
      spill = 0;
      dip = -1;
      lag = 0;
      // Misses to one set that wait together are all placed in the same
      // free way, so each set is filled one page at a time.
      for (int index = 0; index < remap_ways; index++) begin
        map_extra(0, {16'(16'h7b10 + spill), 8'h30});
        send_and_wait(0, {16'(16'h7b10 + spill), 8'h30});
        spill++;
      end

      for (int round = 0; round < 5; round++) begin
        bit [7:0] set;
        bit [23:0] page;
        int number;
        int reads;
        int found;
        set = 8'(8'h31 + round);
        for (int index = 0; index < remap_ways; index++) begin
          map_extra(0, {16'(16'h7b20 + index), set});
          send_and_wait(0, {16'(16'h7b20 + index), set});
        end
        while (victim == remap_ways - 1) begin
          map_extra(0, {16'(16'h7b10 + spill), 8'h30});
          send_and_wait(0, {16'(16'h7b10 + spill), 8'h30});
          spill++;
          victim = 0;
        end

        page = {16'h7b2f, set};
        map_extra(0, page);
        stage(free_page(), 4'b0001, one_hpn(0, page));
        reg_read(PORT0_MISS, misses);
        watch_ready_from[0] = cycle;
        first_ready_low[0] = -1;
        timed_kind = TIMED_REQUEST;
        timed_port = 0;
        timed_hpn = page;
        // Round 0 finds the probe bubble. The others place the request three
        // to six edges before it.
        timed_offset = dip < 0 ? 12 : dip - lag - 3 - (round - 1);
        last_accept[0] = -1;
        reads = table_reads;
        push_staged(number);
        setup = apb_first_cycle;
        while ((last_accept[0] < 0 || first_ready_low[0] < 0) && cycle - setup < 4000)
          @(posedge clk);
        accepted = last_accept[0];
        bubble = first_ready_low[0];
        $display("NOTE fence race round %0d: request at %0d, probe bubble at %0d, cycles after the setup", round,
                 accepted - setup, bubble - setup);
        if (dip < 0) begin
          dip = int'(bubble - setup);
          lag = int'(accepted - setup) - 12;
        end
        wait_moves_done();
        wait_idle();

        if (round > 0) begin
          found = -1;
          for (int read = reads; read < table_reads; read++)
            if (found < 0 && table_read_line[read] == entry_line({2'b00, page}) && table_read_cycle[read] > accepted)
              found = read;
          if (accepted - bubble < -6 || accepted - bubble > -3)
            report_error($sformatf("bench: fence race round %0d: request taken %0d edges from the probe bubble, outside 3 to 6 before it",
                                   round, accepted - bubble));
          if (found < 0 || table_read_cycle[found] >= moves[number].first_table_cycle)
            report_error($sformatf("bench: fence race round %0d: no table read of the page before the commit, so its miss was not sent unflagged",
                                   round));
          else if (!table_answer_cycle.exists(found) || table_answer_cycle[found] <= bubble
                   || table_answer_cycle[found] >= moves[number].first_table_cycle)
            report_error($sformatf("bench: fence race round %0d: the page's table answer did not come while its fence held", round));
        end
        reg_read(PORT0_MISS, misses_after);
        victim = (victim + int'(misses_after - misses)) % remap_ways;
        for (int index = 0; index < 4; index++)
          host_send(0, page, 12'(16 * index), 0, 0);
        wait_idle();
      end
    endtask

    // The second level's answer slots are reused in turn. A page that left
    // slot 2 gets its update while a new lookup enters that slot, and the
    // new page must keep its own dpn. After a core reset every lookup of a
    // new page misses and takes the next slot, so the table reads since the
    // reset number the slots. A lookup's table read leaves two edges after it
    // enters its slot, and the update comes five edges after the table write
    // acknowledge, so the read seven edges after the acknowledge marks the
    // lookup that met the update.
    static task l2_answer_reuse();
      int lookups;
      int serial;
      int first_read;
      int moved_lookup;
      bit met;
      // A new page's request takes eight cycles longer to reach its answer
      // slot than the update takes after the acknowledge. The rounds place
      // the request from two cycles early to two late.
      int lead;
      lead = -10;
      settle();
      core_reset();
      recover_core();
      lookups = 0;
      serial = 0;
      first_read = table_reads;
      met = 0;
      for (int round = 0; round < 5; round++) begin
        bit [23:0] moved;
        bit [23:0] late;
        int number;
        longint target;
        do begin
          map_extra(0, {8'h7d, 16'(serial)});
          host_send(0, {8'h7d, 16'(serial)}, 12'h0, 4'd2, 8'h00);
          serial++;
          lookups++;
        end while (lookups % 8 != 2);
        moved = {8'h7d, 16'(serial)};
        serial++;
        map_extra(0, moved);
        host_send(0, moved, 12'h0, 0, 0);
        moved_lookup = lookups;
        lookups++;
        do begin
          map_extra(0, {8'h7d, 16'(serial)});
          host_send(0, {8'h7d, 16'(serial)}, 12'h0, 4'd2, 8'h00);
          serial++;
          lookups++;
        end while (lookups % 8 != 2);
        wait_idle();

        late = {8'h7d, 16'(serial)};
        serial++;
        map_extra(0, late);
        table_latency_low = 40;
        table_latency_high = 40;
        push_one(0, moved, free_page(), number);
        while (moves[number].table_written == 0 && cycle < watchdog_limit)
          @(posedge clk);
        target = moves[number].first_table_cycle + 40 + lead + round;
        while (cycle < target)
          @(posedge clk);
        #(period_ns * 0.2);
        host_send(0, late, 12'h0, 0, 0);
        lookups++;
        wait_moves_done();
        wait_idle();
        latencies_default();
        host_send(0, late, 12'h4, 0, 0);
        host_send(0, moved, 12'h4, 0, 0);
        wait_idle();

        begin
          int late_read;
          longint offset;
          late_read = table_reads - 1;
          offset = table_read_cycle[late_read] - moves[number].done_cycle;
          $display("NOTE answer slot round %0d: moved page in slot %0d, new page in slot %0d, read %0d edges after the acknowledge",
                   round, moved_lookup % 8, (late_read - first_read) % 8, offset);
          if (table_reads - first_read != lookups)
            report_error($sformatf("bench: answer slot round %0d: %0d table reads for %0d lookups of new pages", round,
                                   table_reads - first_read, lookups));
          if (table_read_line[late_read] != entry_line({2'b00, late})
              || table_read_line[first_read + moved_lookup] != entry_line({2'b00, moved})
              || (late_read - first_read) % 8 != 2 || moved_lookup % 8 != 2)
            report_error($sformatf("bench: answer slot round %0d: the moved page took slot %0d and the new page slot %0d, both aimed at slot 2",
                                   round, moved_lookup % 8, (late_read - first_read) % 8));
          if (offset == 7)
            met = 1;
        end
      end
      if (!met)
        report_error("bench: no lookup entered the answer slot in the cycle of its update");
    endtask

    // A counter read waits for its snapshot. A long core reset that falls
    // while it waits must still let it complete within 16 pclk cycles.
    static task counter_read_reset();
      bit [31:0] value;
      settle();
      for (int round = 0; round < 4; round++) begin
        timed_kind = TIMED_RESET;
        timed_hold = 300;
        timed_offset = 4 + 4 * round;
        reg_read(PORT0_ECC + 12'(4 * round), value, EITHER);
        while (timed_cycle >= 0 || !rst_n)
          @(posedge clk);
        recover_core();
      end
    endtask

    // A core reset swept across one push, from 30 ns before the edge that
    // samples its setup phase to 30 ns after it, in 2.5 ns steps. A push that
    // ends without pslverr was queued, so the reset must leave
    // STATUS.ABANDONED set once CORE_READY is back.
    static task push_reset_sweep();
      int positions;
      int refused;
      int flagged;
      int lost;
      settle();
      positions = 25;
      watchdog_limit = cycle + positions * 5000;
      refused = 0;
      flagged = 0;
      lost = 0;
      for (int position = 0; position < positions; position++) begin
        real offset;
        int host;
        int hold;
        int number;
        bit error;
        offset = -30.0 + 2.5 * real'(position);
        host = position % 4;
        hold = 16 + position % 9;
        stage(free_page(), 4'(1 << host), one_hpn(host, private_hpn(host, 12 + position / 4)));

        // The model takes the move ahead of the reset, which abandons it
        // there, and drops it again on pslverr. The setup phase is sampled
        // 50 ns after the grid edge.
        number = model::push_move(staged_src, staged_dst, staged_mask, staged_hpn, cycle);
        @(posedge pclk);
        fork
          begin
            #(50.0 + offset);
            core_reset_now(hold);
          end
          begin
            #32.0;
            reg_write(CMD_PUSH, 32'(staged_mask), EITHER, error);
          end
        join
        if (error)
          model::cancel_move(number);
        abandoned_sure = 0;
        abandoned_maybe = !error;
        recover_core(50);

        if (error) begin
          refused++;
        end else if (recovered_status[9]) begin
          flagged++;
        end else begin
          lost++;
          report_error($sformatf("push taken without pslverr with a core reset %0.1f ns from its setup edge, and STATUS reads %h after the reset",
                                 offset, recovered_status));
        end
        $display("NOTE push race at %0.1f ns, reset held %0d cycles: %s", offset, hold,
                 error ? "pslverr" : recovered_status[9] ? "abandoned" : "lost");
      end
      $display("NOTE push race sweep: %0d of %0d pushes ended with pslverr, %0d set ABANDONED, %0d were lost",
               refused, positions, flagged, lost);
      if (refused == 0 || flagged + lost == 0)
        report_error("bench: the push race sweep did not give both a refused push and a taken one");
    endtask

    static task ready_seen(input int edges, output bit [3:0] seen);
      longint start;
      start = cycle;
      seen = '0;
      while (cycle - start < edges) begin
        @(posedge clk);
        for (int port = 0; port < 4; port++)
          if (hreq_ready[port] === 1'b1)
            seen[port] = 1;
      end
    endtask

    // firmware that sets HOST_EN during the sweep, from the first cycle after release
    static task early_host_enable(input string cause);
      bit [31:0] value;
      bit [3:0] seen;
      done_count = 0;

      // right after the release and again in mid-sweep
      for (int round = 0; round < 2; round++) begin
        while (cycle < core_reset_rise + 1000 * round)
          @(posedge clk);
        write_register(CTRL, {30'h0, irq_enabled, 1'b1});
        reg_read(CTRL, value);
        if (value != {30'h0, irq_enabled, 1'b0})
          report_error($sformatf("CTRL reads %h after a write of %h while CORE_READY was 0 after %s", value,
                                 {30'h0, irq_enabled, 1'b1}, cause));
      end
      reg_read(STATUS, value);
      if (value[0])
        report_error($sformatf("bench: the sweep after %s ended before the CTRL write was checked", cause));

      wait_core_ready();
      ready_seen(200, seen);
      reg_read(STATUS, value);
      if (value[8])
        report_error($sformatf("STATUS.HOST_EN_ACTIVE is 1 after %s with HOST_EN written only while CORE_READY was 0", cause));
      for (int port = 0; port < 4; port++)
        if (seen[port])
          report_error($sformatf("hreq%0d_ready rose after %s with HOST_EN written only while CORE_READY was 0", port, cause));
      reg_read(CTRL, value);
      if (value[0])
        report_error($sformatf("CTRL.HOST_EN reads 1 after %s with HOST_EN written only while CORE_READY was 0", cause));

      enable_hosts();
      ready_seen(300, seen);
      reg_read(STATUS, value);
      if (!value[8])
        report_error($sformatf("STATUS.HOST_EN_ACTIVE is 0 after HOST_EN was written once CORE_READY was 1 after %s", cause));
      for (int port = 0; port < 4; port++)
        if (!seen[port])
          report_error($sformatf("hreq%0d_ready stayed 0 after HOST_EN was written once CORE_READY was 1 after %s", port, cause));
    endtask

    // A write of HOST_EN = 1 while CORE_READY is 0 after a core reset is
    // ignored, and the hosts wait for one made once the core is ready. After
    // an APB reset alone the core keeps running, and such a write is taken.
    static task host_enable_in_sweep();
      bit [31:0] value;
      longint first[4];
      settle();
      random_traffic(8, 0, 0, 500);

      // core reset alone
      core_reset_now(16);
      early_host_enable("a core reset alone");

      // both resets, as at power-up
      rst_n = 1'b0;
      prst_n = 1'b0;
      core_reset_fall = cycle;
      host_enable_written = 0;
      table_answers = table_reads;
      model::apb_reset();
      model::core_reset(abandoned_sure, abandoned_maybe);
      repeat (20) @(posedge pclk);
      #2.7;
      prst_n = 1'b1;
      #1.1;
      rst_n = 1'b1;
      core_reset_rise = cycle;
      write_register(TABLE_BASE, 32'(TABLE_PAGE));
      early_host_enable("both resets");
      warm_pages(8);

      // APB reset alone, where the first access still reads CORE_READY 0
      apb_reset();
      reg_read(STATUS, value);
      if (value[0])
        report_error("bench: the first access after an APB reset read CORE_READY 1, so no write can meet the window");
      write_register(TABLE_BASE, 32'(TABLE_PAGE));
      write_register(CTRL, {30'h0, irq_enabled, 1'b1});
      wait_cycles(300);

      // CTRL is written first here, to land while CORE_READY still reads 0.
      // The hosts keep to cached pages, so they need no table until
      // TABLE_BASE is written again.
      apb_reset();
      write_register(CTRL, {30'h0, irq_enabled, 1'b1});
      write_register(TABLE_BASE, 32'(TABLE_PAGE));
      reg_read(CTRL, value);
      if (!value[0])
        report_error("CTRL.HOST_EN reads 0 after a write of 1 in the first access after an APB reset alone");
      wait_core_ready();
      wait_cycles(200);
      for (int port = 0; port < 4; port++)
        first[port] = transfers[port];
      wait_cycles(300);
      reg_read(STATUS, value);
      if (!value[8])
        report_error("STATUS.HOST_EN_ACTIVE is 0 after HOST_EN was written in the first access after an APB reset alone");
      for (int port = 0; port < 4; port++)
        if (transfers[port] == first[port])
          report_error($sformatf("port %0d stopped after HOST_EN was written in the first access after an APB reset alone", port));
      reg_read(CTRL, value);
      if (!value[0])
        report_error("CTRL.HOST_EN fell to 0 while the hosts ran after an APB reset alone");
    endtask

    // A core reset in a stream of fills. The evicted pages come back from
    // the second level at about one a cycle. Firmware then gives every page
    // of the test a new entry before the hosts start, so that any fill held
    // over the reset would show as an old dpn.
    static task reset_in_fills();
      bit [23:0] pages[$];
      bit [23:0] evicted[$];
      int victim;
      settle();
      core_reset();
      recover_core();
      for (int set = 0; set < 12; set++)
        for (int index = 0; index <= remap_ways; index++) begin
          map_extra(0, {16'(16'h7c01 + index), 8'(8'h50 + set)});
          pages.push_back({16'(16'h7c01 + index), 8'(8'h50 + set)});
        end
      for (int index = 0; index < remap_ways; index++) begin
        for (int set = 0; set < 12; set++)
          host_send(0, pages[(remap_ways + 1) * set + index], 12'h0, 4'd2, 8'h00);
        wait_idle();
      end
      victim = 0;
      for (int set = 0; set < 12; set++) begin
        host_send(0, pages[(remap_ways + 1) * set + remap_ways], 12'h0, 4'd2, 8'h00);
        evicted.push_back(pages[(remap_ways + 1) * set + victim]);
        victim = (victim + 1) % remap_ways;
      end
      wait_idle();

      watch_ready_from[0] = cycle;
      first_ready_low[0] = -1;
      foreach (evicted[index])
        host_send(0, evicted[index], 12'h0, 4'd2, 8'h00);
      // the first fill takes a write slot, and the stream lasts about ten cycles
      while (first_ready_low[0] < 0 && cycle < watchdog_limit)
        @(posedge clk);
      wait_cycles(2);
      core_reset_now(40);
      foreach (pages[index])
        remap_page(0, pages[index]);
      recover_core();

      map_extra(0, {16'h7c0f, 8'h60});
      send_and_wait(0, {16'h7c0f, 8'h60});
      foreach (pages[index])
        host_send(0, pages[index], 12'h8, 4'd2, 8'h00);
      wait_idle();
    endtask

    // Pages of the core-reset sweep test. Page i of 2048 is at port i / 512,
    // with hpn 0x7d0000 + i. Each port set (hpn[7:0]) of each port holds two
    // of them, and the second-level sets, i ^ 0x7a0, take every value once.
    static function int sweep_port(int index);
      return index / 512;
    endfunction

    static function bit [23:0] sweep_hpn(int index);
      return 24'h7d0000 + 24'(index);
    endfunction

    // Page order of one round of the sweep test: the ports take turns, and
    // round r asks for the pages with hpn bit 8 = r, one in each port set.
    static function int sweep_page(int round, int step);
      return (step % 4) * 512 + round * 256 + step / 4;
    endfunction

    // A core reset with pages of the test cached in every set of every
    // port and in every set of the second level. Firmware then gives each
    // page a new entry, so a set that a sweep left out sends its page with
    // the old dpn, counts no port miss or reads no table line.
    static task sweep_every_set();
      bit [31:0] first [4];
      bit [31:0] misses [4];
      int reads;
      settle();
      if (watchdog_limit < cycle + 100000)
        watchdog_limit = cycle + 100000;
      for (int index = 0; index < 2048; index++)
        map_extra(sweep_port(index), sweep_hpn(index));

      // the case: every page is read from the table once, the pages of the
      // last round still hit at their ports, and no page is read again
      reads = table_reads;
      for (int round = 0; round < 2; round++) begin
        for (int step = 0; step < 1024; step++)
          host_send(sweep_port(sweep_page(round, step)), sweep_hpn(sweep_page(round, step)), 12'h0, 4'd2, 8'h00);
        wait_idle();
      end
      if (table_reads - reads != 2048)
        report_error($sformatf("%0d table reads for the first request to each of the 2048 new pages of the sweep test",
                               table_reads - reads));
      reads = table_reads;
      read_misses(first);
      for (int step = 0; step < 1024; step++)
        host_send(sweep_port(sweep_page(1, step)), sweep_hpn(sweep_page(1, step)), 12'h4, 4'd2, 8'h00);
      wait_idle();
      read_misses(misses);
      for (int port = 0; port < 4; port++)
        if (misses[port] != first[port])
          report_error($sformatf("port %0d missed %0d of the 256 pages that it had just cached, one in each set", port,
                                 misses[port] - first[port]));
      for (int step = 0; step < 1024; step++)
        host_send(sweep_port(sweep_page(0, step)), sweep_hpn(sweep_page(0, step)), 12'h4, 4'd2, 8'h00);
      wait_idle();
      if (table_reads != reads)
        report_error($sformatf("%0d table reads for pages that the remap caches and the second level had just cached",
                               table_reads - reads));

      core_reset();
      for (int index = 0; index < 2048; index++)
        remap_page(sweep_port(index), sweep_hpn(index));
      recover_core();
      reads = table_reads;
      for (int round = 0; round < 2; round++) begin
        for (int step = 0; step < 1024; step++)
          host_send(sweep_port(sweep_page(round, step)), sweep_hpn(sweep_page(round, step)), 12'h8, 4'd2, 8'h00);
        wait_idle();
      end
      read_misses(misses);
      for (int port = 0; port < 4; port++)
        if (misses[port] != 512)
          report_error($sformatf("PORT%0d_MISS reads %0d, not 512, after the first request to each of its 512 pages since the core reset",
                                 port, misses[port]));
      if (table_reads - reads != 2048)
        report_error($sformatf("%0d table reads, not 2048, for the first request to each page since the core reset, one page in each second-level set",
                               table_reads - reads));
    endtask

    // DONE_COUNT crosses as a Gray count, whose bit 9 first changes at 512
    // moves. Two hosts move one page each back and forth, so that the moves
    // overlap in pairs and only the source and destination are written
    // before each push.
    static task long_done_count(input int count = 520);
      bit [23:0] hpn;
      bit [21:0] place [2][2];
      int side [2];
      bit error;
      settle();
      watchdog_limit = cycle + 64'(count) * 400 + 20000;
      hpn = 24'h7e0000;
      for (int host = 0; host < 2; host++) begin
        place[host][0] = extra_dpn();
        place[host][1] = extra_dpn();
        map_page(host, hpn, place[host][0]);
        side[host] = 0;
        write_register(CMD_HPN0 + 12'(4 * host), 32'(hpn));
      end
      staged_hpn = {48'h0, hpn, hpn};
      read_done_count();
      for (int move = 0; move < count; move++) begin
        int host;
        int number;
        int attempts;
        host = move % 2;
        while (model::moves_in_flight() >= 6) begin
          wait_cycles(60);
          read_done_count();
        end
        write_register(CMD_SRC, 32'(place[host][side[host]]));
        write_register(CMD_DST, 32'(place[host][1 - side[host]]));
        attempts = 0;
        do begin
          if (attempts != 0)
            wait_cycles(100);
          number = model::push_move(place[host][side[host]], place[host][1 - side[host]], 4'(1 << host),
                                    staged_hpn, cycle);
          reg_write(CMD_PUSH, 32'(1 << host), EITHER, error);
          if (error)
            model::cancel_move(number);
          attempts++;
        end while (error && attempts < 20);
        if (error)
          report_error("CMD_PUSH refused for 20 attempts");
        side[host] = 1 - side[host];
      end
      wait_moves_done(8000);
      $display("NOTE DONE_COUNT read %0d after %0d moves", done_count, count);
      if (done_count < 512)
        report_error($sformatf("DONE_COUNT %0d, the long run did not reach 512 moves", done_count));
    endtask

    // Misses to different pages of one empty set wait together for their
    // table reads. Each is given the way that was free at its lookup, so the
    // fills overwrite each other and only the last page stays cached. Every
    // answer is still checked, and the second round reports the pages that
    // stayed.
    static task fills_in_one_set();
      settle();
      for (int pages = 2; pages <= 3; pages++) begin
        bit [7:0] set;
        bit [31:0] misses_before;
        bit [31:0] misses_after;
        bit [31:0] second_round;
        int reads;
        int answers;
        longint start;
        set = 8'(8'ha0 + pages);
        if (set_population.exists({2'b00, set}))
          report_error($sformatf("bench: set %h of port 0 was used before the fill test", set));
        for (int index = 0; index < pages; index++)
          map_extra(0, {16'(16'h7f01 + index), set});

        reg_read(PORT0_MISS, misses_before);
        table_latency_low = 200;
        table_latency_high = 200;
        reads = table_reads;
        answers = table_answers;
        for (int index = 0; index < pages; index++)
          host_send(0, {16'(16'h7f01 + index), set}, 12'h0, 0, 0);
        start = cycle;
        while (table_reads - reads < pages && cycle - start < 2000)
          @(posedge clk);
        if (table_reads - reads < pages || table_answers != answers)
          report_error($sformatf("bench: the %0d misses to set %h did not wait together (%0d table reads, %0d answers)",
                                 pages, set, table_reads - reads, table_answers - answers));
        wait_idle();
        latencies_default();
        reg_read(PORT0_MISS, misses_after);
        $display("NOTE %0d misses to set %h waited together and raised PORT0_MISS by %0d", pages, set,
                 misses_after - misses_before);

        // one page at a time, so that a lost page finds an invalid way
        misses_before = misses_after;
        for (int index = 0; index < pages; index++) begin
          host_send(0, {16'(16'h7f01 + index), set}, 12'h4, 0, 0);
          wait_idle();
        end
        reg_read(PORT0_MISS, misses_after);
        second_round = misses_after - misses_before;
        $display("NOTE set %h: PORT0_MISS %0d before the second round and %0d after it, %0d of %0d pages stayed cached",
                 set, misses_before, misses_after, second_round < pages ? pages - int'(second_round) : 0, pages);
      end
    endtask

    // A replay that misses again can park in the cycle in which its page's
    // fence arrives, and it must still wait for the commit. Fourteen
    // requests to one page take the first entries. A later miss to another
    // page of the set is placed in the same free way, so the last replays
    // find the fill overwritten and park again. The push's setup phase is
    // six pclk edges after the grid edge, and the rounds move the requests
    // by one cycle across the park of the fourteenth entry.
    // PORT0_MISS must rise by three in every round, for the page, the spill
    // and the replay that missed again. The fence probe makes the last
    // bubble on hreq0_ready before the commit, two edges after the fence
    // arrives, and a replay whose bubble is six edges before it parks in the
    // cycle of the fence.
    static task refetch_meets_fence();
      bit met;
      settle();
      core_reset();
      recover_core();
      table_latency_low = 30;
      table_latency_high = 30;
      met = 0;
      for (int round = 0; round < 5; round++) begin
        bit [23:0] page;
        bit [23:0] spill;
        int number;
        longint grid;
        longint setup;
        longint probe;
        longint replay;
        bit [31:0] misses;
        bit [31:0] misses_after;
        page = {16'h7a41, 8'(8'h70 + round)};
        spill = {16'h7a42, 8'(8'h70 + round)};
        map_extra(0, page);
        map_extra(0, spill);
        stage(free_page(), 4'b0001, one_hpn(0, page));
        reg_read(PORT0_MISS, misses);
        ready_low_edges.delete();
        ready_low_logging = 1;

        @(posedge pclk);
        #1;
        grid = cycle;
        fork
          begin
            repeat (5)
              @(posedge pclk);
            #2;
            push_staged(number);
          end
        join_none
        while (cycle < grid + 3 + round)
          @(posedge clk);
        #(period_ns * 0.2);
        for (int index = 0; index < 14; index++)
          host_send(0, page, 12'(16 * index), 4'd2, 8'h00);
        host_send(0, spill, 12'h0, 4'd2, 8'h00, 10);
        wait fork;
        setup = apb_first_cycle;
        if (setup != grid + 60)
          report_error($sformatf("bench: push setup at cycle %0d, planned for %0d", setup, grid + 60));
        while (moves[number].reads == 0 && cycle < watchdog_limit)
          @(posedge clk);
        ready_low_logging = 0;

        wait_moves_done();
        wait_idle();
        host_send(0, page, 12'h100, 4'd2, 8'h00);
        wait_idle();
        reg_read(PORT0_MISS, misses_after);

        probe = -1;
        replay = -1;
        foreach (ready_low_edges[index])
          if (ready_low_edges[index] > setup) begin
            replay = probe;
            probe = ready_low_edges[index];
          end
        $display("NOTE refetch round %0d: %0d misses, last replay bubble %0d edges before the probe bubble", round,
                 misses_after - misses, probe - replay);
        if (misses_after - misses != 3)
          report_error($sformatf("bench: refetch round %0d: PORT0_MISS rose by %0d, expected 3 with one replay missing again", round,
                                 misses_after - misses));
        if (replay >= 0 && probe - replay == 6)
          met = 1;
      end
      if (!met)
        report_error("bench: no reparked entry met the fence in the cycle of its park");
      latencies_default();
    endtask

    // A fill planned into the write slot of its own page's commit carries
    // the old dpn and must be dropped. The request passes the fence compare
    // three edges before the probe bubble, so its miss is not flagged, and
    // its table read is held until the answer lands two edges before the
    // move's table write acknowledge, which brings the fill to the port in
    // the commit's cycle. A table read of port 1 queued behind it keeps the
    // acknowledge in place, because the memory answers in order.
    // The page's set is full and the victim is moved to each way in turn, so
    // the fill plans way k and the commit way k + 1. A page of the set
    // missed after the commit then takes way k + 1 back, and the page must
    // miss again.
    // The RTL before the late change fails this test, so it runs alone
    // (+test=fill_into_commit) or at the end of r2_stale_fill with +fill_into_commit.
    static task fill_into_commit();
      int victim;
      int spill;
      int dip;
      int lag;
      bit [31:0] misses;
      bit [31:0] misses_after;
      settle();
      core_reset();
      recover_core();
      victim = 0;
      spill = 0;
      dip = -1;
      lag = 0;
      for (int index = 0; index < remap_ways; index++) begin
        map_extra(0, {16'(16'h7b30 + spill), 8'h37});
        send_and_wait(0, {16'(16'h7b30 + spill), 8'h37});
        spill++;
      end

      for (int round = -1; round < remap_ways; round++) begin
        bit [7:0] set;
        bit [23:0] page;
        bit [23:0] other;
        int number;
        int reads;
        int answer;
        longint setup;
        set = 8'(8'h39 + round);
        for (int index = 0; index < remap_ways; index++) begin
          map_extra(0, {16'(16'h7b40 + index), set});
          send_and_wait(0, {16'(16'h7b40 + index), set});
        end
        while (round >= 0 && victim != round) begin
          map_extra(0, {16'(16'h7b30 + spill), 8'h37});
          send_and_wait(0, {16'(16'h7b30 + spill), 8'h37});
          spill++;
          victim = (victim + 1) % remap_ways;
        end

        page = {16'h7b4f, set};
        other = {16'h7b4e, set};
        map_extra(0, page);
        map_extra(0, other);
        map_extra(1, page);
        stage(free_page(), 4'b0001, one_hpn(0, page));
        reg_read(PORT0_MISS, misses);
        watch_ready_from[0] = cycle;
        first_ready_low[0] = -1;
        timed_kind = TIMED_REQUEST;
        timed_port = 0;
        timed_hpn = page;
        // the first round finds the probe bubble, as in fill_meets_fence
        timed_offset = dip < 0 ? 12 : dip - lag - 3;
        last_accept[0] = -1;
        reads = table_reads;
        if (round >= 0) begin
          table_latency_low = 1500;
          table_latency_high = 1500;
        end
        push_staged(number);
        setup = apb_first_cycle;
        while ((last_accept[0] < 0 || first_ready_low[0] < 0) && cycle - setup < 4000)
          @(posedge clk);
        if (dip < 0) begin
          dip = int'(first_ready_low[0] - setup);
          lag = int'(last_accept[0] - setup) - 12;
        end
        if (round >= 0) begin
          while (table_reads == reads && cycle - setup < 4000)
            @(posedge clk);
          latencies_default();
          send_and_wait(1, page);
        end
        wait_moves_done();
        wait_idle();

        answer = -1;
        for (int read = reads; read < table_reads; read++)
          if (answer < 0 && table_read_line[read] == entry_line({2'b00, page}))
            answer = read;
        if (round >= 0) begin
          longint offset;
          offset = answer >= 0 && table_answer_cycle.exists(answer) ? table_answer_cycle[answer] - moves[number].done_cycle : 0;
          $display("NOTE fill into commit round %0d: request %0d edges from the probe bubble, table answer %0d edges from the acknowledge",
                   round, last_accept[0] - first_ready_low[0], offset);
          if (last_accept[0] - first_ready_low[0] != -3 || offset != -2)
            report_error($sformatf("bench: fill into commit round %0d: the page's fill did not meet its commit", round));
        end

        // the page's old way goes to a new page, and the page misses again
        send_and_wait(0, other);
        send_and_wait(0, page);
        for (int index = 0; index < 4; index++)
          host_send(0, page, 12'(16 * index), 0, 0);
        wait_idle();
        reg_read(PORT0_MISS, misses_after);
        victim = (victim + int'(misses_after - misses)) % remap_ways;
      end
    endtask

    // Sixteen requests fill the hold queue. One of them, in entry k, is to
    // an unmapped page, and the others are to one new mapped page, so the
    // first of those waits for its fill and the rest wait behind it. The
    // unmapped fill comes after the mapped one, while most of the others
    // still wait, and only entry k may be answered with status 2. The rounds
    // move k through every entry.
    static task unmapped_behind_misses();
      settle();
      table_latency_low = 30;
      table_latency_high = 30;
      for (int entry = 0; entry < 16; entry++) begin
        bit [23:0] page;
        int answered;
        page = {16'h7f31, 8'(8'ha0 + entry)};
        map_extra(0, page);
        answered = status2_count;
        for (int index = 0; index < 16; index++)
          if (index == entry)
            host_send(0, unmapped_hpn(40 + entry), 12'h0, 0, 0);
          else
            host_send(0, page, 12'(4 * index), 4'(index % 2), 8'(index + 1));
        while (status2_count == answered && cycle < watchdog_limit)
          @(posedge clk);
        if (model::outstanding_of(0) < 8)
          report_error($sformatf("bench: only %0d requests of port 0 outstanding at the status 2 completion of entry %0d",
                                 model::outstanding_of(0), entry));
        wait_idle();
      end
      latencies_default();
    endtask

    static task run_test(input string test);
      case (test)
        "workload": test_workload();
        "random": test_random();
        "stalls": test_stalls();
        "resets": test_resets();
        "dr1_fence_race": test_dr1_fence_race();
        "dr2_drain_epoch": test_dr2_drain_epoch();
        "dr3_txid_share": test_dr3_txid_share();
        "dr5_dependent_moves": test_dr5_dependent_moves();
        "dr12_unmapped": test_dr12_unmapped();
        "r2_stale_fill": test_r2_stale_fill();
        "r2_same_page_miss": test_r2_same_page_miss();
        "fill_into_commit": begin
          start_bench();
          latency_probe();
          fill_into_commit();
          finish_bench();
        end
        "r2_reset_cases": test_r2_reset_cases();
        "xcheck": test_xcheck();
        "fence_parking", "fill_meets_fence", "l2_answer_reuse", "counter_read_reset", "reset_in_fills",
        "sweep_every_set", "refetch_meets_fence", "long_done_count", "fills_in_one_set", "push_reset_sweep", "host_enable_in_sweep": begin
          start_bench();
          latency_probe();
          case (test)
            "fence_parking": fence_parking();
            "fill_meets_fence": fill_meets_fence();
            "l2_answer_reuse": l2_answer_reuse();
            "counter_read_reset": counter_read_reset();
            "reset_in_fills": reset_in_fills();
            "sweep_every_set": sweep_every_set();
            "fills_in_one_set": fills_in_one_set();
            "refetch_meets_fence": refetch_meets_fence();
            "push_reset_sweep": push_reset_sweep();
            "host_enable_in_sweep": host_enable_in_sweep();
            default: long_done_count();
          endcase
          finish_bench();
        end
        default: begin
          report_error($sformatf("unknown test %s", test));
          finish_run();
        end
      endcase
    endtask

  endclass

  // timed actions
  initial begin
    forever begin
      wait (timed_cycle >= 0);
      while (cycle < timed_cycle)
        @(posedge clk);
      #(period_ns * 0.2);
      if (timed_kind == TIMED_RESET)
        bench::core_reset_now(timed_hold);
      else
        host_send(timed_port, timed_hpn, 12'h0, 4'd2, 8'h00);
      timed_cycle = -1;
    end
  end

  // stop at the error limit, and the watchdog
  initial begin
    void'($value$plusargs("cycles=%d", watchdog_limit));
    forever begin
      @(posedge clk);
      if (stop_requested) begin
        $display("NOTE stopped at the error limit");
        $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
        bench::finish_run();
      end
      if (cycle > watchdog_limit) begin
        report_error($sformatf("watchdog: run not finished after %0d cycles", watchdog_limit));
        bench::finish_run();
      end
    end
  end

  initial begin
    string test;
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    random_seed(seed);

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("NOTE test %s seed %0d period %0.3f ns", test, seed, period_ns);
    bench::run_test(test);
  end

endmodule
