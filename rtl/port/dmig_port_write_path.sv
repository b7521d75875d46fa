module dmig_port_write_path #(
  parameter int WAYS = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              sweep_valid,
  input  logic [7:0]        sweep_set,
  input  logic              commit_valid,
  input  logic [2:0]        commit_way,
  input  logic [7:0]        commit_set,
  input  logic [45:0]       commit_word,
  input  logic              fill_valid,
  input  logic [2:0]        fill_way,
  input  logic [7:0]        fill_set,
  input  logic [45:0]       fill_word,
  output logic              fill_accept,

  input  logic              read_valid,
  input  logic [7:0]        read_set,

  output logic [WAYS-1:0]   way_enable,
  output logic [WAYS-1:0]   way_write,
  output logic [7:0]        way_address [WAYS],
  output logic [63:0]       way_data [WAYS]
);

  // fill against commit
  // a fill to another way shares the commit's write cycle, a fill to the commit's way waits for the next slot
  assign fill_accept = fill_valid && !(commit_valid && (commit_way == fill_way));

  // planned writes, one cycle ahead of the macro inputs
  logic        plan_sweep;
  logic [7:0]  plan_sweep_set;
  logic        plan_commit;
  logic [2:0]  plan_commit_way;
  logic [7:0]  plan_commit_set;
  logic [45:0] plan_commit_word;
  logic        plan_fill;
  logic [2:0]  plan_fill_way;
  logic [7:0]  plan_fill_set;
  logic [45:0] plan_fill_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_sweep  <= 1'b0;
      plan_commit <= 1'b0;
      plan_fill   <= 1'b0;
    end else begin
      plan_sweep  <= sweep_valid;
      plan_commit <= commit_valid;
      plan_fill   <= fill_accept;
    end
  end

  always_ff @(posedge clk) begin
    plan_sweep_set   <= sweep_set;
    plan_commit_way  <= commit_way;
    plan_commit_set  <= commit_set;
    plan_commit_word <= commit_word;
    plan_fill_way    <= fill_way;
    plan_fill_set    <= fill_set;
    plan_fill_word   <= fill_word;
  end

  // macro input registers
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic commit_here;
    logic fill_here;

    assign commit_here = plan_commit && (plan_commit_way == 3'(way));
    assign fill_here   = plan_fill && (plan_fill_way == 3'(way));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        way_enable[way] <= 1'b0;
        way_write[way]  <= 1'b0;
      end else begin
        way_enable[way] <= plan_sweep || commit_here || fill_here || read_valid;
        way_write[way]  <= plan_sweep || commit_here || fill_here;
      end
    end

    logic [45:0] word;

    always_ff @(posedge clk) begin
      if (plan_sweep) begin
        way_address[way] <= plan_sweep_set;
        word             <= '0;
      end else if (commit_here) begin
        way_address[way] <= plan_commit_set;
        word             <= plan_commit_word;
      end else if (fill_here) begin
        way_address[way] <= plan_fill_set;
        word             <= plan_fill_word;
      end else begin
        way_address[way] <= read_set;
      end
    end

    assign way_data[way] = {18'd0, word};
  end

endmodule
