module dmig_port_way_select #(
  parameter int WAYS = 4
) (
  input  logic [38:0]     entry [WAYS],
  input  logic [WAYS-1:0] uncorrectable,
  input  logic [15:0]     tag,
  input  logic [2:0]      victim,
  output logic            hit,
  output logic [21:0]     dpn,
  output logic [2:0]      place_way,
  output logic            place_victim
);

  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_free;
  logic [2:0]      hit_way;
  logic [2:0]      broken_way;
  logic [2:0]      free_way;

  // entry is {valid, tag, dpn}
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign way_hit[way]  = entry[way][38] && !uncorrectable[way] && (entry[way][37:22] == tag);
    assign way_free[way] = !entry[way][38] && !uncorrectable[way];
  end

  // lowest way wins in each group
  always_comb begin
    hit_way    = '0;
    broken_way = '0;
    free_way   = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_hit[way])
        hit_way = 3'(way);
      if (uncorrectable[way])
        broken_way = 3'(way);
      if (way_free[way])
        free_way = 3'(way);
    end
  end

  always_comb begin
    dpn = '0;
    for (int way = 0; way < WAYS; way++)
      if (hit_way == 3'(way))
        dpn = entry[way][21:0];
  end

  // fill placement: the tag's own way, a damaged way, a free way, the victim
  always_comb begin
    place_victim = 1'b0;
    if (|way_hit)
      place_way = hit_way;
    else if (|uncorrectable)
      place_way = broken_way;
    else if (|way_free)
      place_way = free_way;
    else begin
      place_way    = victim;
      place_victim = 1'b1;
    end
  end

  assign hit = |way_hit;

endmodule
