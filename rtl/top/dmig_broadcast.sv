module dmig_broadcast (
  input  logic        clk,
  input  logic        rst_n,

  // from the sequencer
  input  logic        fence_valid,
  input  logic [3:0]  fence_en,
  input  logic        fence_slot,
  input  logic [95:0] fence_hpn,
  input  logic        commit_valid,
  input  logic [3:0]  commit_en,
  input  logic        commit_slot,
  input  logic [21:0] commit_dpn,
  input  logic        host_enable,

  // to the partitions
  output logic [3:0]  port_fence_valid,
  output logic [3:0]  port_fence_en,
  output logic [3:0]  port_fence_slot,
  output logic [95:0] port_fence_hpn,
  output logic [3:0]  port_commit_valid,
  output logic [3:0]  port_commit_en,
  output logic [3:0]  port_commit_slot,
  output logic [87:0] port_commit_dpn,
  output logic [3:0]  port_host_enable,

  // reports from the partitions
  input  logic [3:0]  port_drained,
  input  logic [7:0]  port_drained_epoch,
  input  logic [3:0]  port_commit_done,

  // reports to the sequencer
  output logic [3:0]  drained,
  output logic [7:0]  drained_epoch,
  output logic [3:0]  commit_done
);

  // every partition gets its own copy of one register stage, so a commit issued at
  // edge 0 is captured by all four partitions at edge 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_fence_valid <= '0;
      port_commit_valid <= '0;
      port_host_enable <= '0;
    end else begin
      port_fence_valid <= {4{fence_valid}};
      port_commit_valid <= {4{commit_valid}};
      port_host_enable <= {4{host_enable}};
    end
  end

  always_ff @(posedge clk) begin
    port_fence_en <= fence_en;
    port_fence_slot <= {4{fence_slot}};
    port_fence_hpn <= fence_hpn;
    port_commit_en <= commit_en;
    port_commit_slot <= {4{commit_slot}};
    port_commit_dpn <= {4{commit_dpn}};
  end

  // return stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= '0;
      drained_epoch <= '0;
      commit_done <= '0;
    end else begin
      drained <= port_drained;
      drained_epoch <= port_drained_epoch;
      commit_done <= port_commit_done;
    end
  end

  localparam int COMMIT_DONE_DELAY = 6;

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

  // commit written at edge 5 in every partition and answered one edge later. A reset
  // inside the window cancels the answer, so the check needs reset high throughout.
  commit_answered : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    $past(commit_valid, COMMIT_DONE_DELAY)
    && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)
    && $past(rst_n, 4) && $past(rst_n, 5) && $past(rst_n, 6)
    |-> (&port_commit_done));

  commit_together : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (|port_commit_done) |-> (&port_commit_done));

  commit_expected : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (|port_commit_done) |-> $past(commit_valid, COMMIT_DONE_DELAY));

  pulse_apart : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(fence_valid && commit_valid));

endmodule
