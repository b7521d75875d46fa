`timescale 1ns/1ps

module dmig_host_agent #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hreq_valid,
  input  logic        hreq_ready,
  output logic [79:0] hreq_hdr,
  input  logic        hcpl_valid,
  output logic        hcpl_ready,
  input  logic [19:0] hcpl_hdr
);

  import dmig_tb_env::*;

  bit [9:0] next_tag = '0;
  bit [15:0] next_sequence = '0;
  bit waiting = 0;
  int wait_left = 0;
  logic [79:0] header = '0;

  bit [7:0] hot_beats[8] = '{8'h05, 8'h22, 8'h47, 8'h80, 8'h9b, 8'hc3, 8'he6, 8'hff};

  function automatic bit [9:0] free_tag();
    for (int tries = 0; tries < 1024; tries++) begin
      bit [9:0] tag;
      tag = next_tag;
      next_tag++;
      if (!dmig_ref_model::by_tag.exists(PORT * 1024 + tag))
        return tag;
    end
    report_error($sformatf("bench: host %0d has no free tag", PORT));
    return next_tag;
  endfunction

  // The attributes carry a sequence number, which names the request at the
  // fabric, and the data token in their low byte. A write goes to a byte
  // whose offset ends in the port number, so that one host writes each byte.
  function automatic logic [79:0] build(host_request_t request);
    logic [79:0] built;
    bit [11:0] offset;
    offset = request.offset;
    if (request.opcode == 1)
      offset[1:0] = PORT;
    built[11:0] = offset;
    built[35:12] = request.hpn;
    built[45:36] = free_tag();
    built[51:46] = request.length;
    built[55:52] = request.opcode;
    built[63:56] = request.token;
    built[79:64] = next_sequence;
    next_sequence++;
    return built;
  endfunction

  function automatic host_request_t random_request();
    host_request_t request;
    int unsigned pick;
    request.hpn = random_pages[PORT][random_below(random_pages[PORT].size())];
    // Half the requests go to a few beats spread over the page, so that reads
    // often meet earlier writes and copied data.
    if (chance(512))
      request.offset = {hot_beats[random_below(8)], 4'(random32())};
    else
      request.offset = 12'(random32());
    request.length = 6'(random32());
    request.token = 8'(random32());
    request.gap = 0;
    pick = random_below(1024);
    if (pick < random_write_share)
      request.opcode = 1;
    else if (pick < random_write_share + random_other_share)
      request.opcode = 4'(random_range(2, 15));
    else
      request.opcode = 0;
    return request;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreq_valid <= 1'b0;
      hcpl_ready <= 1'b0;
      host_presenting[PORT] = 0;
      waiting = 0;
    end else begin
      if (hreq_valid && hreq_ready)
        host_presenting[PORT] = 0;

      if (!host_presenting[PORT]) begin
        if (!waiting && host_queue[PORT].size() != 0) begin
          waiting = 1;
          wait_left = host_queue[PORT][0].gap;
        end
        if (waiting) begin
          if (wait_left == 0) begin
            header = build(host_queue[PORT].pop_front());
            host_presenting[PORT] = 1;
            waiting = 0;
          end else begin
            wait_left--;
          end
        end else if (random_on[PORT] && random_pages[PORT].size() != 0 && chance(random_rate[PORT])) begin
          header = build(random_request());
          host_presenting[PORT] = 1;
        end
      end

      hreq_valid <= host_presenting[PORT];
      hreq_hdr <= header;
      hcpl_ready <= ready_next(CHANNEL_HCPL + PORT);
    end
  end

endmodule
