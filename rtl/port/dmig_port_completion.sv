module dmig_port_completion (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fcpl_valid,
  input  logic [19:0] fcpl_hdr,
  output logic        fcpl_credit,

  input  logic        request_valid,
  input  logic [33:0] request_record,
  output logic [7:0]  request_id,

  input  logic        error_valid,
  input  logic [9:0]  error_tag,
  output logic        error_take,

  output logic        id_returned,
  output logic        epoch_lower,
  output logic [1:0]  epoch_value,

  input  logic        hcpl_ready,
  output logic        hcpl_valid,
  output logic [19:0] hcpl_hdr
);

  // completion buffer
  logic [17:0] buffer [8];
  logic [2:0]  buffer_write;
  logic [2:0]  buffer_read;
  logic [3:0]  buffer_count;
  logic [17:0] buffer_head;
  logic [7:0]  head_id;

  assign buffer_head = buffer[buffer_read];
  assign head_id     = buffer_head[7:0];

  // host completion queue
  logic [19:0] host_queue [4];
  logic [1:0]  host_write;
  logic [1:0]  host_read;
  logic [2:0]  host_count;
  logic        host_push;
  logic        host_pop;

  // access and record stages
  logic        access_valid;
  logic        access_error;
  logic [9:0]  access_result;
  logic [9:0]  access_tag;
  logic        record_valid;
  logic        record_error;
  logic [9:0]  record_result;
  logic [9:0]  record_tag;
  logic [1:0]  record_epoch;

  logic [33:0] read_record;
  logic        reserve_room;
  logic        fabric_pop;
  logic        id_take;
  logic [7:0]  free_id;

  // every completion in the pipe has a queue place kept for it
  assign reserve_room = (3'(host_count) + 3'(access_valid) + 3'(record_valid)) < 3'd4;
  assign fabric_pop   = reserve_room && (buffer_count != 4'd0);
  assign error_take   = reserve_room && !fabric_pop && error_valid;
  assign id_returned  = fabric_pop;

  // shared tag-record access
  // a request and a completion in one cycle share one write at the completion's id,
  // and the macro returns the old record to the completion
  assign id_take    = request_valid && !fabric_pop;
  assign request_id = fabric_pop ? head_id : free_id;

  dmig_sram_256x34 u_tag_record (
    .clk        (clk),
    .enable     (request_valid || fabric_pop),
    .write      (request_valid),
    .address    (request_id),
    .write_data (request_record),
    .read_data  (read_record)
  );

  dmig_port_free_list u_free_list (
    .clk           (clk),
    .rst_n         (rst_n),
    .take          (id_take),
    .release_valid (fabric_pop && !request_valid),
    .release_id    (head_id),
    .id            (free_id)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_count <= '0;
      fcpl_credit  <= 1'b0;
      access_valid <= 1'b0;
      record_valid <= 1'b0;
      host_write   <= '0;
      host_read    <= '0;
      host_count   <= '0;
      hcpl_valid   <= 1'b0;
    end else begin
      if (fcpl_valid)
        buffer_write <= buffer_write + 3'd1;
      if (fabric_pop)
        buffer_read <= buffer_read + 3'd1;
      buffer_count <= buffer_count + 4'(fcpl_valid) - 4'(fabric_pop);
      fcpl_credit  <= fabric_pop;
      access_valid <= fabric_pop || error_take;
      record_valid <= access_valid;
      if (host_push)
        host_write <= host_write + 2'd1;
      if (host_pop)
        host_read <= host_read + 2'd1;
      host_count <= host_count + 3'(host_push) - 3'(host_pop);
      if (!hcpl_valid || hcpl_ready)
        hcpl_valid <= host_count != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (fcpl_valid)
      buffer[buffer_write] <= {fcpl_hdr[19:10], fcpl_hdr[7:0]};
  end

  // port errors carry status 2 and no info
  always_ff @(posedge clk) begin
    access_error <= error_take;
    access_result <= error_take ? 10'b00_0000_0010 : buffer_head[17:8];
    access_tag   <= error_tag;
  end

  always_ff @(posedge clk) begin
    record_error <= access_error;
    record_result <= access_result;
    record_tag   <= access_error ? access_tag : read_record[33:24];
    record_epoch <= read_record[23:22];
  end

  assign epoch_lower = record_valid && !record_error;
  assign epoch_value = record_epoch;

  // host completion queue and output register
  assign host_push = record_valid;
  assign host_pop  = (!hcpl_valid || hcpl_ready) && (host_count != 3'd0);

  always_ff @(posedge clk) begin
    if (host_push)
      host_queue[host_write] <= {record_result, record_tag};
  end

  always_ff @(posedge clk) begin
    if (host_pop)
      hcpl_hdr <= host_queue[host_read];
  end

endmodule
