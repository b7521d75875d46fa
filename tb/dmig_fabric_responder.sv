`timescale 1ns/1ps

module dmig_fabric_responder #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        freq_valid,
  output logic        freq_ready,
  input  logic [79:0] freq_hdr,
  output logic        fcpl_valid,
  input  logic        fcpl_ready,
  output logic [19:0] fcpl_hdr
);

  import dmig_tb_env::*;
  import dmig_device_memory::*;

  typedef struct packed {
    longint due;
    bit [19:0] header;
  } answer_t;

  answer_t answers[$];
  bit offering = 0;

  // Writes land at the transfer and reads take their byte there. The byte
  // at the request's offset is the data token, returned as info.
  function automatic void take(logic [79:0] header);
    answer_t answer;
    bit [7:0] info;
    bit [1:0] status;
    case (header[55:52])
      4'd0: info = read_byte(header[33:12], header[11:0]);
      4'd1: begin
        write_byte(header[33:12], header[11:0], header[63:56]);
        info = header[63:56];
      end
      default: info = header[63:56] ^ 8'h5a;
    endcase
    status = 0;
    if (fabric_error_chance != 0 && chance(fabric_error_chance))
      status = 2'(random_range(1, 3));
    answer.due = cycle + random_range(fabric_latency_low[PORT], fabric_latency_high[PORT]) - 1;
    answer.header = {info, status, 2'b00, header[43:36]};
    answers.push_back(answer);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_ready <= 1'b0;
      fcpl_valid <= 1'b0;
      answers.delete();
      offering = 0;
    end else begin
      if (freq_valid && freq_ready)
        take(freq_hdr);

      if (fcpl_valid && fcpl_ready)
        offering = 0;

      if (!offering && !fabric_hold[PORT]) begin
        int chosen;
        chosen = -1;
        foreach (answers[index])
          if (answers[index].due <= cycle && (chosen < 0 || answers[index].due < answers[chosen].due))
            chosen = index;
        if (chosen >= 0) begin
          fcpl_hdr <= answers[chosen].header;
          answers.delete(chosen);
          offering = 1;
        end
      end

      fcpl_valid <= offering;
      freq_ready <= ready_next(CHANNEL_FREQ + PORT);
    end
  end

endmodule
