module dmig_port_free_list (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       take,
  input  logic       release_valid,
  input  logic [7:0] release_id,
  output logic [7:0] id
);

  logic [255:0] free;
  logic         available;
  logic [15:0]  group_free;
  logic [3:0]   first_group;
  logic [15:0]  group_bits;
  logic [3:0]   first_bit;
  logic         found;
  logic         load;
  logic [7:0]   found_id;

  // lowest free id, found group first
  for (genvar group = 0; group < 16; group++) begin : g_group
    assign group_free[group] = |free[16 * group +: 16];
  end

  always_comb begin
    first_group = '0;
    for (int group = 15; group >= 0; group--)
      if (group_free[group])
        first_group = 4'(group);
  end

  assign group_bits = free[16 * first_group +: 16];

  always_comb begin
    first_bit = '0;
    for (int index = 15; index >= 0; index--)
      if (group_bits[index])
        first_bit = 4'(index);
  end

  assign found    = |group_free;
  assign found_id = {first_group, first_bit};
  assign load     = found && (!available || take);

  // one id waits ready, the rest stay in the map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free      <= '1;
      available <= 1'b0;
    end else begin
      for (int index = 0; index < 256; index++) begin
        if (load && (found_id == 8'(index)))
          free[index] <= 1'b0;
        else if (release_valid && (release_id == 8'(index)))
          free[index] <= 1'b1;
      end
      if (load)
        available <= 1'b1;
      else if (take)
        available <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      id <= found_id;
  end

endmodule
