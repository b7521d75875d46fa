module dmig_cmd_storage (
  input  logic         pclk,
  input  logic         scan_en,
  input  logic         write,
  input  logic [2:0]   write_index,
  input  logic [143:0] write_command,
  input  logic [2:0]   read_index,
  output logic [143:0] read_command
);

  logic [143:0] entry_command [8];
  logic [7:0]   entry_clock;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [143:0] stored_command;

    dmig_clock_gate u_gate (
      .clk       (pclk),
      .enable    (write && write_index == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i])
      stored_command <= write_command;

    assign entry_command[i] = stored_command;
  end

  // read in the core domain: an entry is stable once its pointer has crossed
  assign read_command = entry_command[read_index];

endmodule
