module dmig_l2_table_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         request_valid,
  output logic         request_ready,
  input  logic         request_write,
  input  logic [29:0]  request_address,
  input  logic [31:0]  request_entry,
  input  logic [1:0]   request_word,

  output logic         response_valid,
  output logic [127:0] response_data,
  output logic         write_acknowledge,

  output logic         tbl_rd_valid,
  input  logic         tbl_rd_ready,
  output logic [29:0]  tbl_rd_addr,
  input  logic         tbl_rdata_valid,
  input  logic [127:0] tbl_rdata,
  output logic         tbl_wr_valid,
  input  logic         tbl_wr_ready,
  output logic [29:0]  tbl_wr_addr,
  output logic [127:0] tbl_wr_data,
  output logic [3:0]   tbl_wr_strb,
  input  logic         tbl_wack_valid
);

  logic        skid_valid;
  logic        skid_write;
  logic [29:0] skid_address;
  logic [31:0] skid_entry;
  logic [1:0]  skid_word;
  logic [31:0] write_entry;
  logic        accepted;
  logic        output_free;
  logic        take_request;

  // one request on the pins at a time, so reads and writes keep their order
  assign accepted = (tbl_rd_valid && tbl_rd_ready) || (tbl_wr_valid && tbl_wr_ready);
  assign output_free = !(tbl_rd_valid || tbl_wr_valid) || accepted;
  assign take_request = request_valid && request_ready;
  assign request_ready = !skid_valid;

  // skid register
  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else if (take_request && !output_free)
      skid_valid <= 1'b1;
    else if (output_free)
      skid_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take_request && !output_free) begin
      skid_write <= request_write;
      skid_address <= request_address;
      skid_entry <= request_entry;
      skid_word <= request_word;
    end
  end

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_rd_valid <= 1'b0;
      tbl_wr_valid <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        tbl_rd_valid <= !skid_write;
        tbl_wr_valid <= skid_write;
      end else begin
        tbl_rd_valid <= take_request && !request_write;
        tbl_wr_valid <= take_request && request_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && skid_valid) begin
      tbl_rd_addr <= skid_address;
      tbl_wr_addr <= skid_address;
      write_entry <= skid_entry;
      tbl_wr_strb <= 4'b0001 << skid_word;
    end else if (output_free && take_request) begin
      tbl_rd_addr <= request_address;
      tbl_wr_addr <= request_address;
      write_entry <= request_entry;
      tbl_wr_strb <= 4'b0001 << request_word;
    end
  end

  assign tbl_wr_data = {4{write_entry}};

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      write_acknowledge <= 1'b0;
    end else begin
      response_valid <= tbl_rdata_valid;
      write_acknowledge <= tbl_wack_valid;
    end
  end

  always_ff @(posedge clk)
    response_data <= tbl_rdata;

endmodule
