module dmig_port_epoch (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       bump,
  input  logic       raise,
  input  logic       park_lower,
  input  logic [1:0] park_epoch,
  input  logic       complete_lower,
  input  logic [1:0] complete_epoch,
  output logic [1:0] current,
  output logic       drained,
  output logic [1:0] drained_epoch
);

  logic [8:0] in_flight [4];
  logic [3:0] idle;

  for (genvar epoch = 0; epoch < 4; epoch++) begin : g_epoch
    logic up;
    logic down_park;
    logic down_complete;

    assign up            = raise && (current == 2'(epoch));
    assign down_park     = park_lower && (park_epoch == 2'(epoch));
    assign down_complete = complete_lower && (complete_epoch == 2'(epoch));

    always_ff @(posedge clk) begin
      if (!rst_n)
        in_flight[epoch] <= '0;
      else
        in_flight[epoch] <= in_flight[epoch] + 9'(up) - 9'(down_park) - 9'(down_complete);
    end

    assign idle[epoch] = in_flight[epoch] == 9'd0;
  end

  // every epoch but the current one is older
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current       <= '0;
      drained       <= 1'b0;
      drained_epoch <= '0;
    end else begin
      if (bump)
        current <= current + 2'd1;
      drained       <= &(idle | (4'd1 << current));
      drained_epoch <= current;
    end
  end

endmodule
