module dmig_fcpl_stage #(
  parameter int DEPTH = 8,
  parameter int CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        host_enable,
  input  logic        fcpl_valid,
  output logic        fcpl_ready,
  input  logic [19:0] fcpl_hdr,
  output logic        port_valid,
  output logic [19:0] port_hdr,
  input  logic        port_credit
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic                   pin_valid;
  logic [19:0]            pin_hdr;
  logic                   ready_before;
  logic                   opened;
  logic                   push;
  logic                   forward;
  logic                   queue_empty;
  logic [19:0]            queue_head;
  logic [COUNT_BITS-1:0]  queue_count;
  logic [CREDIT_BITS-1:0] credits;
  logic [COUNT_BITS+1:0]  committed;

  // pin registers
  always_ff @(posedge clk) begin
    pin_valid <= fcpl_valid;
    pin_hdr <= fcpl_hdr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_before <= 1'b0;
    else
      ready_before <= fcpl_ready;
  end

  assign push = pin_valid && ready_before;

  // receiving queue
  dmig_gated_fifo #(
    .WIDTH (20),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (pin_hdr),
    .pop       (forward),
    .head      (queue_head),
    .empty     (queue_empty),
    .count     (queue_count)
  );

  // forward to the port while it has credit
  assign forward = !queue_empty && (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= CREDIT_BITS'(CREDITS);
    else if (forward && !port_credit)
      credits <= credits - 1'b1;
    else if (port_credit && !forward)
      credits <= credits + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= forward;
  end

  always_ff @(posedge clk) begin
    if (forward)
      port_hdr <= queue_head;
  end

  // ready stays low after reset until hosts are first enabled
  always_ff @(posedge clk) begin
    if (!rst_n)
      opened <= 1'b0;
    else if (host_enable)
      opened <= 1'b1;
  end

  // the ready pin is registered, so one more transfer can arrive after it falls. Count the
  // queue, the entry in the pin register and the transfer that the present ready allows.
  assign committed = (COUNT_BITS+2)'(queue_count) + (COUNT_BITS+2)'(push) - (COUNT_BITS+2)'(forward) + (COUNT_BITS+2)'(fcpl_ready);

  always_ff @(posedge clk) begin
    if (!rst_n)
      fcpl_ready <= 1'b0;
    else
      fcpl_ready <= opened && (committed < (COUNT_BITS+2)'(DEPTH));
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

  credit_bound : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) port_credit |-> (credits != CREDIT_BITS'(CREDITS)) || forward);

endmodule
