module dmig_port_remap_cache #(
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

  output logic [38:0]       entry [WAYS],
  output logic [WAYS-1:0]   corrected,
  output logic [WAYS-1:0]   uncorrectable
);

  logic [WAYS-1:0] way_enable;
  logic [WAYS-1:0] way_write;
  logic [7:0]      way_address [WAYS];
  logic [63:0]     way_data [WAYS];

  dmig_port_write_path #(
    .WAYS (WAYS)
  ) u_write_path (
    .clk          (clk),
    .rst_n        (rst_n),
    .sweep_valid  (sweep_valid),
    .sweep_set    (sweep_set),
    .commit_valid (commit_valid),
    .commit_way   (commit_way),
    .commit_set   (commit_set),
    .commit_word  (commit_word),
    .fill_valid   (fill_valid),
    .fill_way     (fill_way),
    .fill_set     (fill_set),
    .fill_word    (fill_word),
    .fill_accept  (fill_accept),
    .read_valid   (read_valid),
    .read_set     (read_set),
    .way_enable   (way_enable),
    .way_write    (way_write),
    .way_address  (way_address),
    .way_data     (way_data)
  );

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [63:0] read_data;
    logic [38:0] decoded;
    logic        decoded_corrected;
    logic        decoded_uncorrectable;

    dmig_sram_256x64 u_ram (
      .clk        (clk),
      .enable     (way_enable[way]),
      .write      (way_write[way]),
      .address    (way_address[way]),
      .write_data (way_data[way]),
      .read_data  (read_data)
    );

    dmig_port_ecc_decode u_decode (
      .codeword      (read_data[45:0]),
      .data          (decoded),
      .corrected     (decoded_corrected),
      .uncorrectable (decoded_uncorrectable)
    );

    // correction register
    always_ff @(posedge clk) begin
      entry[way]         <= decoded;
      corrected[way]     <= decoded_corrected;
      uncorrectable[way] <= decoded_uncorrectable;
    end
  end

endmodule
