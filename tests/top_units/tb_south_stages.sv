module tb_south_stages;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic host_enable = 1'b0;

  always #0.5 clk = !clk;

  string test_name;
  int    seed;
  int    errors = 0;
  int    cycle = 0;
  bit    stalls;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // fabric request stage
  logic        port_freq_valid;
  logic [79:0] port_freq_hdr;
  logic        port_freq_credit;
  logic        freq_valid;
  logic        freq_ready;
  logic [79:0] freq_hdr;

  dmig_freq_stage u_freq_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .port_valid  (port_freq_valid),
    .port_hdr    (port_freq_hdr),
    .port_credit (port_freq_credit),
    .freq_valid  (freq_valid),
    .freq_ready  (freq_ready),
    .freq_hdr    (freq_hdr)
  );

  // fabric completion stage
  logic        fcpl_valid;
  logic        fcpl_ready;
  logic [19:0] fcpl_hdr;
  logic        port_fcpl_valid;
  logic [19:0] port_fcpl_hdr;
  logic        port_fcpl_credit;

  dmig_fcpl_stage u_fcpl_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .host_enable (host_enable),
    .fcpl_valid  (fcpl_valid),
    .fcpl_ready  (fcpl_ready),
    .fcpl_hdr    (fcpl_hdr),
    .port_valid  (port_fcpl_valid),
    .port_hdr    (port_fcpl_hdr),
    .port_credit (port_fcpl_credit)
  );

  // ready pattern with long stalls
  int stall_left = 0;

  function automatic bit stalled_ready(inout int left);
    if (left > 0) begin
      left--;
      return 1'b0;
    end
    if ($urandom_range(40, 0) == 0)
      left = $urandom_range(60, 5);
    return $urandom_range(3, 0) != 0;
  endfunction

  // partition side of the request stage: sends with credit
  int  freq_credits;
  int  freq_sent = 0;
  int  freq_received = 0;
  bit  freq_sending;
  int  freq_sent_cycle [int];

  always @(negedge clk) begin
    port_freq_valid <= 1'b0;
    if (rst_n && freq_sending && freq_credits > 0 && (!stalls || $urandom_range(3, 0) != 0)) begin
      port_freq_valid <= 1'b1;
      port_freq_hdr <= {16'hf00d, 32'(freq_sent), ~32'(freq_sent)};
      freq_sent_cycle[freq_sent] = cycle;
      freq_credits--;
      freq_sent++;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      freq_credits = 8;
    else if (port_freq_credit)
      freq_credits++;
    if (freq_credits > 8)
      fail("request credits above eight");
  end

  always @(negedge clk) begin
    freq_ready <= stalls ? stalled_ready(stall_left) : 1'b1;
  end

  // fabric side of the request stage: in order, none lost or repeated
  int freq_slowest = 0;

  always @(posedge clk) begin
    if (rst_n && freq_valid && freq_ready) begin
      if (freq_hdr !== {16'hf00d, 32'(freq_received), ~32'(freq_received)})
        fail($sformatf("request %0d arrived as %h", freq_received, freq_hdr));
      if (cycle - freq_sent_cycle[freq_received] > freq_slowest)
        freq_slowest = cycle - freq_sent_cycle[freq_received];
      freq_received++;
    end
  end

  // fabric side of the completion stage: valid held until taken
  int fcpl_sent = 0;
  int fcpl_received = 0;
  bit fcpl_sending;
  bit fcpl_taken = 1'b0;
  bit in_reset = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      fcpl_valid <= 1'b0;
      fcpl_taken = 1'b0;
    end else if (!fcpl_valid || fcpl_taken) begin
      fcpl_taken = 1'b0;
      fcpl_valid <= 1'b0;
      if (fcpl_sending && (!stalls || $urandom_range(2, 0) != 0)) begin
        fcpl_valid <= 1'b1;
        fcpl_hdr <= 20'(fcpl_sent * 7 + 3);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && fcpl_valid && fcpl_ready) begin
      fcpl_sent++;
      fcpl_taken = 1'b1;
    end
    if (!rst_n && in_reset && fcpl_ready)
      fail("completion ready during reset");
    in_reset = !rst_n;
  end

  // counts restart with a reset, which the fabric and the partition share
  always @(posedge clk) begin
    if (!rst_n) begin
      freq_sent = 0;
      freq_received = 0;
      fcpl_sent = 0;
      fcpl_received = 0;
    end
  end

  // partition side of the completion stage: a buffer of eight, one credit per pop
  logic [19:0] port_buffer [$];
  int          pop_stall = 0;
  logic        credit_flop;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_buffer.delete();
      credit_flop <= 1'b0;
    end else begin
      credit_flop <= 1'b0;
      if (port_buffer.size() != 0 && (!stalls || stalled_ready(pop_stall))) begin
        if (port_buffer[0] !== 20'(fcpl_received * 7 + 3))
          fail($sformatf("completion %0d arrived as %h", fcpl_received, port_buffer[0]));
        void'(port_buffer.pop_front());
        fcpl_received++;
        credit_flop <= 1'b1;
      end
      if (port_fcpl_valid)
        port_buffer.push_back(port_fcpl_hdr);
      if (port_buffer.size() > 8)
        fail("completion buffer overrun");
    end
  end

  assign port_fcpl_credit = credit_flop;

  // hit latency: with the queue empty the pin shows the entry one edge later
  int bypass_checked = 0;

  // the condition is taken between the edges, where no flop is changing
  bit          bypass_expected;
  logic [79:0] bypass_hdr;

  always @(negedge clk) begin
    #0.3;
    bypass_expected = rst_n && !stalls && port_freq_valid && u_freq_stage.queue_empty && freq_ready;
    bypass_hdr = port_freq_hdr;
  end

  always @(posedge clk) begin
    if (bypass_expected) begin
      #0.1;
      if (!freq_valid || freq_hdr !== bypass_hdr)
        fail("request did not reach the pin on the next edge");
      bypass_checked++;
    end
  end

  // no control output unknown once reset has been applied
  always @(posedge clk) begin
    if (cycle > 2 && $isunknown({freq_valid, port_freq_credit, fcpl_ready, port_fcpl_valid}))
      fail("control output unknown");
  end

  // cycles with a full queue, so that the stalls reach the credit limits
  int freq_full_cycles = 0;
  int fcpl_full_cycles = 0;

  always @(posedge clk) begin
    if (u_freq_stage.queue_count == 3'd4)
      freq_full_cycles++;
    if (u_fcpl_stage.queue_count == 3'd4)
      fcpl_full_cycles++;
  end

  // full rate measurement
  int fcpl_window_start;
  int fcpl_window_count;
  int freq_window_start;
  int freq_window_count;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stalls";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    stalls = (test_name != "rate");
    freq_sending = 1'b0;
    fcpl_sending = 1'b0;
    fcpl_valid = 1'b0;
    port_freq_valid = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // completions wait for the first host enable
    fcpl_sending = 1'b1;
    repeat (20) @(negedge clk);
    if (fcpl_ready || fcpl_sent != 0)
      fail("completion ready before the hosts were enabled");
    host_enable = 1'b1;
    freq_sending = 1'b1;

    case (test_name)
      "stalls": begin
        repeat (3000) @(negedge clk);
        $display("cycles with a full queue: requests %0d, completions %0d", freq_full_cycles, fcpl_full_cycles);
        if (freq_full_cycles == 0 || fcpl_full_cycles == 0)
          fail("the stalls never filled a queue");
      end
      "reset": begin
        // a reset in mid-traffic, with the hosts disabled until it has ended
        repeat (1000) @(negedge clk);
        rst_n = 1'b0;
        host_enable = 1'b0;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        if (fcpl_ready)
          fail("completion ready in the first cycle after the reset");
        repeat (10) @(negedge clk);
        if (fcpl_ready || fcpl_sent != 0)
          fail("completion ready before the hosts were enabled again");
        host_enable = 1'b1;
        repeat (1000) @(negedge clk);
      end
      "rate": begin
        repeat (50) @(negedge clk);
        fcpl_window_start = fcpl_received;
        freq_window_start = freq_received;
        repeat (400) @(negedge clk);
        fcpl_window_count = fcpl_received - fcpl_window_start;
        freq_window_count = freq_received - freq_window_start;
        $display("in 400 cycles: requests %0d, completions %0d; slowest request %0d cycles, bypass checks %0d",
                 freq_window_count, fcpl_window_count, freq_slowest, bypass_checked);
        if (freq_window_count != 400)
          fail("requests below one per cycle");
        if (freq_slowest != 1)
          fail($sformatf("a request took %0d cycles through the stage", freq_slowest));
        if (fcpl_window_count != 400)
          fail("completions below one per cycle");
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // drain and compare counts
    freq_sending = 1'b0;
    fcpl_sending = 1'b0;
    stalls = 1'b0;
    repeat (200) @(negedge clk);
    if (freq_received != freq_sent)
      fail($sformatf("requests sent %0d, received %0d", freq_sent, freq_received));
    if (fcpl_received != fcpl_sent)
      fail($sformatf("completions sent %0d, received %0d", fcpl_sent, fcpl_received));
    if (freq_credits != 8 || u_fcpl_stage.credits != 4'd8)
      fail($sformatf("credits after the drain: requests %0d, completions %0d", freq_credits, u_fcpl_stage.credits));
    if (freq_received < 100 || fcpl_received < 100)
      fail("traffic stopped early");
    $display("requests %0d, completions %0d, cycles %0d", freq_received, fcpl_received, cycle);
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
