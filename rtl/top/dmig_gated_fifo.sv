module dmig_gated_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WIDTH-1:0]        entry_data [DEPTH];

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      if (push && !pop)
        count <= count + COUNT_BITS'(1);
      else if (pop && !push)
        count <= count - COUNT_BITS'(1);
    end
  end

  // entries, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    dmig_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry_data[i] = data;
  end

  assign head = entry_data[read_pointer];
  assign empty = (count == '0);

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

  overflow : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) push |-> (count != COUNT_BITS'(DEPTH)) || pop);
  underflow : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) pop |-> !empty);

endmodule
