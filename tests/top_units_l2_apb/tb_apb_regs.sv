`timescale 1ps/1ps

module tb_apb_regs;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [21:0] cmd_src;
  logic [21:0] cmd_dst;
  logic [3:0]  cmd_mask;
  logic [95:0] cmd_hpn;
  logic        move_done;
  logic        seq_busy;
  logic        sweep_done;
  logic [3:0]  ev_corrected;
  logic [3:0]  ev_uncorrectable;
  logic [3:0]  ev_miss;
  logic        ev_parity;
  logic        host_enable;
  logic [21:0] table_base;

  always #500 clk = !clk;

  // the phase between the clocks changes with the seed
  initial begin
    #($urandom_range(9999) + 1);
    forever #5000 pclk = !pclk;
  end

  dmig_apb_regs dut (.*, .scan_en(1'b0));

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endtask

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] TABLE_BASE = 12'h008;
  localparam logic [11:0] CMD_SRC = 12'h00c;
  localparam logic [11:0] CMD_DST = 12'h010;
  localparam logic [11:0] CMD_HPN0 = 12'h014;
  localparam logic [11:0] CMD_PUSH = 12'h024;
  localparam logic [11:0] DONE_COUNT = 12'h028;
  localparam logic [11:0] IRQ = 12'h02c;
  localparam logic [11:0] PORT_ECC0 = 12'h030;
  localparam logic [11:0] PORT_MISS0 = 12'h040;
  localparam logic [11:0] L2_PARITY = 12'h050;

  // apb requester
  int longest_access = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? wdata : 32'hdeadbeef;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (!apb_pready && waited < 40);
    if (waited > longest_access)
      longest_access = waited;
    if (waited >= 16)
      fail($sformatf("access to %h took %0d cycles", address, waited));
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input logic want_error,
                           input string name);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, address, wdata, rdata, error);
    if (error !== want_error)
      fail($sformatf("%s: write %h pslverr %b, expected %b", name, address, error, want_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input logic want_error,
                          input string name);
    logic error;
    apb_access(1'b0, address, 32'd0, rdata, error);
    if (error !== want_error)
      fail($sformatf("%s: read %h pslverr %b, expected %b", name, address, error, want_error));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] want,
                           input string name);
    logic [31:0] rdata;
    apb_read(address, rdata, 1'b0, name);
    if ((rdata & mask) !== want)
      fail($sformatf("%s: read %h gave %h, expected %h under %h", name, address, rdata, want, mask));
  endtask

  // sequencer model: pops when allowed, finishes moves in order after move_time cycles
  typedef struct {
    logic [21:0] src;
    logic [21:0] dst;
    logic [3:0]  mask;
    logic [95:0] hpn;
  } command_t;

  command_t popped [$];
  longint   finish_at [$];
  bit       sequencer_accept = 1;
  int       move_time = 30;
  longint   cycle = 0;
  int       moves_finished = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      finish_at.delete();
    end else begin
      if (cmd_valid && cmd_ready) begin
        command_t c;
        c.src = cmd_src;
        c.dst = cmd_dst;
        c.mask = cmd_mask;
        c.hpn = cmd_hpn;
        popped.push_back(c);
        finish_at.push_back(cycle + move_time);
      end
    end
  end

  always @(negedge clk) begin
    move_done <= 1'b0;
    if (core_rst_n && finish_at.size() > 0 && finish_at[0] <= cycle) begin
      void'(finish_at.pop_front());
      move_done <= 1'b1;
      moves_finished++;
    end
    cmd_ready <= sequencer_accept && core_rst_n && finish_at.size() < 2;
  end

  assign seq_busy = finish_at.size() != 0;

  // core sweep model
  int sweep_left = 0;
  int sweep_length = 300;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_done <= 1'b0;
      sweep_left <= sweep_length;
    end else if (sweep_left > 0)
      sweep_left <= sweep_left - 1;
    else
      sweep_done <= 1'b1;
  end

  // no control output unknown after reset
  always @(posedge clk) begin
    if (cycle > 40 && $isunknown({cmd_valid, host_enable}))
      fail("core-side control output unknown");
  end

  always @(posedge pclk) begin
    if (cycle > 40 && $isunknown({apb_pready, apb_pslverr, apb_irq}))
      fail("apb control output unknown");
  end

  task automatic wait_core_ready;
    logic [31:0] rdata;
    int tries = 0;
    do begin
      apb_read(STATUS, rdata, 1'b0, "status poll");
      tries++;
    end while (!rdata[0] && tries < 200);
    if (!rdata[0])
      fail("CORE_READY never rose");
  endtask

  task automatic push_command(input int n, input logic want_error, input string name);
    apb_write(CMD_SRC, 32'h100 + n, 1'b0, name);
    apb_write(CMD_DST, 32'h200 + n, 1'b0, name);
    for (int h = 0; h < 4; h++)
      apb_write(CMD_HPN0 + 12'(4 * h), 32'h10000 * h + n, 1'b0, name);
    apb_write(CMD_PUSH, 32'(n % 15 + 1), want_error, name);
  endtask

  function automatic bit command_matches(input command_t c, input int n);
    bit ok;
    ok = c.src == 22'(32'h100 + n) && c.dst == 22'(32'h200 + n) && c.mask == 4'(n % 15 + 1);
    for (int h = 0; h < 4; h++)
      ok = ok && c.hpn[24*h +: 24] == 24'(32'h10000 * h + n);
    return ok;
  endfunction

  task automatic pulse_events(input int port, input int corrected, input int uncorrectable, input int misses);
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      ev_corrected[port] <= i < corrected;
      ev_uncorrectable[port] <= i < uncorrectable;
      ev_miss[port] <= i < misses;
      ev_parity <= i < 3;
    end
    @(negedge clk);
    ev_corrected <= '0;
    ev_uncorrectable <= '0;
    ev_miss <= '0;
    ev_parity <= 1'b0;
  endtask

  logic [31:0] value;
  int          first_pop;

  initial begin
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    ev_corrected = '0;
    ev_uncorrectable = '0;
    ev_miss = '0;
    ev_parity = 1'b0;
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    apb_rst_n = 1'b1;
    @(negedge clk);
    core_rst_n = 1'b1;

    // reset values, errors before the core is ready
    apb_check(STATUS, 32'h3ff, 32'h008, "status in reset");
    apb_read(DONE_COUNT, value, 1'b1, "done count before ready");
    apb_read(PORT_ECC0, value, 1'b1, "counter before ready");
    apb_write(CMD_PUSH, 32'h1, 1'b1, "push before ready");
    wait_core_ready();

    // register read and write
    apb_write(TABLE_BASE, 32'hffc0_1234, 1'b0, "table base");
    apb_check(TABLE_BASE, 32'hffff_ffff, 32'h0001234, "table base");
    apb_write(CMD_SRC, 32'h3f_ffff, 1'b0, "src");
    apb_check(CMD_SRC, 32'hffff_ffff, 32'h3f_ffff, "src");
    apb_write(CMD_HPN0 + 12'h00c, 32'hab_cdef, 1'b0, "hpn3");
    apb_check(CMD_HPN0 + 12'h00c, 32'hffff_ffff, 32'hab_cdef, "hpn3");
    apb_check(12'h0fc, 32'hffff_ffff, 32'h0, "unmapped");
    apb_write(12'h0fc, 32'h1, 1'b0, "unmapped write");
    apb_write(CTRL, 32'h3, 1'b0, "ctrl");
    apb_check(CTRL, 32'hffff_ffff, 32'h3, "ctrl");
    repeat (10) @(posedge pclk);
    if (host_enable !== 1'b1 || table_base !== 22'h001234)
      fail("control copy did not reach the core side");
    apb_check(STATUS, 32'h100, 32'h100, "host enable active");

    // eight commands fill the queue, the ninth is refused
    sequencer_accept = 0;
    for (int n = 0; n < 8; n++)
      push_command(n, 1'b0, "push");
    push_command(8, 1'b1, "push when full");
    apb_write(CMD_PUSH, 32'h0, 1'b1, "push with empty mask");
    apb_check(STATUS, 32'hfe, 32'h086, "status full");
    first_pop = popped.size();
    sequencer_accept = 1;
    repeat (400) @(posedge clk);
    if (popped.size() != first_pop + 8)
      fail($sformatf("%0d commands seen in clk, expected 8", popped.size() - first_pop));
    for (int n = 0; n < 8 && first_pop + n < popped.size(); n++)
      if (!command_matches(popped[first_pop + n], n))
        fail($sformatf("command %0d arrived wrong", n));

    // done count and interrupt
    apb_check(DONE_COUNT, 32'hffff_ffff, 32'd8, "done count");
    apb_check(IRQ, 32'h1, 32'h1, "done pending");
    if (apb_irq !== 1'b1)
      fail("irq not raised");
    apb_write(IRQ, 32'h1, 1'b0, "irq clear");
    repeat (2) @(posedge pclk);
    if (apb_irq !== 1'b0)
      fail("irq not cleared");
    apb_check(STATUS, 32'hfe, 32'h008, "status empty");

    // status counters through the snapshot
    pulse_events(2, 5, 2, 17);
    apb_check(PORT_ECC0 + 12'h008, 32'hffff_ffff, {16'd2, 16'd5}, "port 2 ecc");
    apb_check(PORT_MISS0 + 12'h008, 32'hffff_ffff, 32'd17, "port 2 miss");
    apb_check(PORT_MISS0, 32'hffff_ffff, 32'd0, "port 0 miss");
    apb_check(L2_PARITY, 32'hffff_ffff, 32'd3, "l2 parity");

    // counters saturate or wrap, preset close to their limits
    @(negedge clk);
    dut.u_core.corrected_count[1] = 16'hfffe;
    dut.u_core.uncorrectable_count[1] = 16'hfffd;
    dut.u_core.miss_count[1] = 32'hffff_fffe;
    dut.u_core.parity_count = 16'hfffe;
    pulse_events(1, 3, 3, 3);
    apb_check(PORT_ECC0 + 12'h004, 32'hffff_ffff, 32'hffff_ffff, "port 1 ecc saturated");
    apb_check(PORT_MISS0 + 12'h004, 32'hffff_ffff, 32'd1, "port 1 miss wrapped");
    apb_check(L2_PARITY, 32'hffff_ffff, 32'h0000_ffff, "l2 parity saturated");
    apb_write(PORT_MISS0 + 12'h004, 32'h0, 1'b0, "write to a counter ignored");
    apb_check(PORT_MISS0 + 12'h004, 32'hffff_ffff, 32'd1, "counter kept");

    // core reset alone, with one move running and others queued
    sequencer_accept = 1;
    move_time = 400;
    for (int n = 10; n < 14; n++)
      push_command(n, 1'b0, "push before core reset");
    repeat (30) @(posedge clk);
    first_pop = popped.size();
    @(negedge clk);
    core_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    core_rst_n = 1'b1;
    apb_access(1'b1, CMD_PUSH, 32'h1, value, value[0]);
    if (!value[0])
      fail("push accepted right after a core reset");
    apb_read(DONE_COUNT, value, 1'b1, "done count during sweep");
    apb_check(STATUS, 32'h1, 32'h0, "core not ready during sweep");
    wait_core_ready();
    apb_check(STATUS, 32'h3ff, 32'h209, "status after core reset");
    apb_check(CTRL, 32'h1, 32'h0, "host enable cleared");
    apb_check(DONE_COUNT, 32'hffff_ffff, 32'd0, "done count cleared by core reset");
    if (host_enable !== 1'b0)
      fail("hosts enabled after a core reset");
    if (popped.size() != first_pop)
      fail("queued commands ran after a core reset");
    apb_write(STATUS, 32'h200, 1'b0, "abandoned clear");
    apb_check(STATUS, 32'h200, 32'h0, "abandoned cleared");
    apb_write(CTRL, 32'h3, 1'b0, "ctrl again");
    repeat (10) @(posedge pclk);
    if (host_enable !== 1'b1)
      fail("host enable not restored");

    // core reset while a control copy with HOST_EN set is under way
    sweep_length = 2;
    fork
      apb_write(CTRL, 32'h1, 1'b0, "ctrl before core reset");
      begin
        @(posedge apb_pready);
        @(negedge clk);
        core_rst_n = 1'b0;
        repeat (2) @(negedge clk);
        core_rst_n = 1'b1;
      end
    join
    begin
      bit enabled;
      enabled = 0;
      repeat (300) begin
        @(posedge clk);
        enabled |= host_enable;
      end
      if (enabled)
        fail("hosts enabled by a copy from before the core reset");
    end
    wait_core_ready();
    apb_write(STATUS, 32'h200, 1'b0, "abandoned clear");
    apb_write(CTRL, 32'h3, 1'b0, "ctrl after second core reset");
    sweep_length = 300;

    // apb reset alone, with one move running and others queued
    move_time = 2000;
    for (int n = 20; n < 24; n++)
      push_command(n, 1'b0, "push before apb reset");
    repeat (30) @(posedge clk);
    first_pop = popped.size();
    @(negedge pclk);
    apb_rst_n = 1'b0;
    repeat (2) @(negedge pclk);
    apb_rst_n = 1'b1;
    apb_write(CMD_PUSH, 32'h1, 1'b1, "push right after apb reset");
    apb_check(CTRL, 32'hffff_ffff, 32'h0, "ctrl cleared by apb reset");
    apb_check(DONE_COUNT, 32'hffff_ffff, 32'd0, "done count cleared by apb reset");
    if (host_enable !== 1'b1 || table_base !== 22'h001234)
      fail("apb reset changed the core copies");
    if (seq_busy !== 1'b1)
      fail("no move running at the apb reset");
    repeat (20) @(posedge pclk);
    if (seq_busy !== 1'b1)
      fail("old move ended too early for the test");
    apb_write(CMD_SRC, 32'h77, 1'b0, "src while old move runs");
    apb_write(CMD_PUSH, 32'h1, 1'b1, "push while old move runs");
    wait (!seq_busy);
    repeat (10) @(posedge pclk);
    if (popped.size() != first_pop)
      fail("queued commands ran after an apb reset");
    apb_check(DONE_COUNT, 32'hffff_ffff, 32'd0, "move from before the apb reset not counted");
    apb_write(CTRL, 32'h1, 1'b0, "ctrl after apb reset");
    repeat (10) @(posedge pclk);
    if (host_enable !== 1'b1 || table_base !== 22'h001234)
      fail("a CTRL write after an apb reset changed the table base copy");
    move_time = 30;
    push_command(30, 1'b0, "push after the old move ended");
    repeat (100) @(posedge clk);
    if (popped.size() != first_pop + 1 || !command_matches(popped[popped.size() - 1], 30))
      fail("command after apb reset did not run");
    apb_check(DONE_COUNT, 32'hffff_ffff, 32'd1, "done count after apb reset");
    apb_check(IRQ, 32'h1, 32'h1, "done pending with the interrupt disabled");
    if (apb_irq !== 1'b0)
      fail("irq raised while disabled");

    $display("longest access %0d pclk cycles", longest_access);
    if (errors == 0)
      $display("PASS tb_apb_regs");
    else
      $display("FAIL tb_apb_regs: %0d errors", errors);
    $finish;
  end

endmodule
