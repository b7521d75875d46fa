module dmig_l2_miss_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [23:0] push_hpn,
  input  logic        pop,
  output logic        empty,
  output logic [23:0] head_hpn
);

  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [15:0] entry_clock;
  logic [23:0] entry_hpn [16];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 5'd1;
      if (pop)
        read_pointer <= read_pointer + 5'd1;
    end
  end

  assign empty = write_pointer == read_pointer;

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

  // a port has at most sixteen misses outstanding
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && push && !pop)
      assert (write_pointer - read_pointer != 5'd16)
        else $error("miss queue overflow");
  end
  assign head_hpn = entry_hpn[read_pointer[3:0]];

  // storage, one clock gate per entry
  for (genvar i = 0; i < 16; i++) begin : g_entry
    dmig_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer[3:0] == 4'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[i])
    );

    logic [23:0] stored_hpn;

    always_ff @(posedge entry_clock[i])
      stored_hpn <= push_hpn;

    assign entry_hpn[i] = stored_hpn;
  end

endmodule
