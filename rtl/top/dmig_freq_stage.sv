module dmig_freq_stage #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_valid,
  input  logic [79:0] port_hdr,
  output logic        port_credit,
  output logic        freq_valid,
  input  logic        freq_ready,
  output logic [79:0] freq_hdr
);

  logic        load;
  logic        take_queued;
  logic        bypass;
  logic        push;
  logic        queue_empty;
  logic [79:0] queue_head;
  logic [$clog2(DEPTH+1)-1:0] queue_count;

  // the pin register reloads in the cycle its entry leaves. An empty queue lets the
  // port's entry straight into the pin register, which keeps a hit at seven cycles.
  assign load = !freq_valid || freq_ready;
  assign take_queued = load && !queue_empty;
  assign bypass = load && queue_empty && port_valid;
  assign push = port_valid && !bypass;

  dmig_gated_fifo #(
    .WIDTH (80),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (port_hdr),
    .pop       (take_queued),
    .head      (queue_head),
    .empty     (queue_empty),
    .count     (queue_count)
  );

  // pin register
  always_ff @(posedge clk) begin
    if (!rst_n)
      freq_valid <= 1'b0;
    else if (load)
      freq_valid <= take_queued || bypass;
  end

  always_ff @(posedge clk) begin
    if (load)
      freq_hdr <= queue_empty ? port_hdr : queue_head;
  end

  // one credit for every entry that reaches the pin register
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_credit <= 1'b0;
    else
      port_credit <= take_queued || bypass;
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

  credit_respected : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) push |-> (queue_count != ($clog2(DEPTH+1))'(DEPTH)) || take_queued);

endmodule
