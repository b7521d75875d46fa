module dmig_port_output_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [79:0] push_header,
  input  logic        freq_credit,
  output logic        sent,

  output logic        freq_valid,
  output logic [79:0] freq_hdr
);

  localparam int DEPTH   = 8;
  localparam int CREDITS = 8;

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic [3:0] credits;
  logic       send_queued;
  logic       send_direct;
  logic       push_queued;
  logic [79:0] head;
  logic [79:0] stored [DEPTH];

  assign send_queued = (credits != 4'd0) && (count != 4'd0);
  assign send_direct = (credits != 4'd0) && (count == 4'd0) && push_valid;
  assign push_queued = push_valid && !send_direct;
  assign sent        = send_queued || send_direct;
  assign head        = stored[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credits       <= 4'(CREDITS);
      freq_valid    <= 1'b0;
    end else begin
      if (push_queued)
        write_pointer <= write_pointer + 3'd1;
      if (send_queued)
        read_pointer <= read_pointer + 3'd1;
      count      <= count + 4'(push_queued) - 4'(send_queued);
      credits    <= credits + 4'(freq_credit) - 4'(sent);
      freq_valid <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (send_queued)
      freq_hdr <= head;
    else if (send_direct)
      freq_hdr <= push_header;
  end

  // entries on gated clocks
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;
    logic [79:0] stored_header;

    dmig_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_queued && (write_pointer == 3'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored_header <= push_header;

    assign stored[entry] = stored_header;
  end

endmodule
