module dmig_port_link (
  input  logic        clk,
  input  logic        rst_n,

  // partitions to second level
  input  logic [3:0]  port_miss_valid,
  input  logic [95:0] port_miss_hpn,
  output logic [3:0]  l2_miss_valid,
  output logic [95:0] l2_miss_hpn,

  // second level to partitions
  input  logic [3:0]  l2_fill_valid,
  input  logic [3:0]  l2_fill_mapped,
  input  logic [95:0] l2_fill_hpn,
  input  logic [87:0] l2_fill_dpn,
  output logic [3:0]  port_fill_valid,
  output logic [3:0]  port_fill_mapped,
  output logic [95:0] port_fill_hpn,
  output logic [87:0] port_fill_dpn,

  // events and sweep status
  input  logic [3:0]  port_ev_corrected,
  input  logic [3:0]  port_ev_uncorrectable,
  input  logic [3:0]  port_ev_miss,
  input  logic [3:0]  port_sweep_done,
  input  logic        l2_sweep_done,
  output logic [3:0]  ev_corrected,
  output logic [3:0]  ev_uncorrectable,
  output logic [3:0]  ev_miss,
  output logic        sweep_done
);

  // valid and event stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_miss_valid <= '0;
      port_fill_valid <= '0;
      ev_corrected <= '0;
      ev_uncorrectable <= '0;
      ev_miss <= '0;
      sweep_done <= 1'b0;
    end else begin
      l2_miss_valid <= port_miss_valid;
      port_fill_valid <= l2_fill_valid;
      ev_corrected <= port_ev_corrected;
      ev_uncorrectable <= port_ev_uncorrectable;
      ev_miss <= port_ev_miss;
      sweep_done <= (&port_sweep_done) && l2_sweep_done;
    end
  end

  // payload stages
  always_ff @(posedge clk) begin
    l2_miss_hpn <= port_miss_hpn;
    port_fill_mapped <= l2_fill_mapped;
    port_fill_hpn <= l2_fill_hpn;
    port_fill_dpn <= l2_fill_dpn;
  end

endmodule
