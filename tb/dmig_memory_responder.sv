`timescale 1ns/1ps

module dmig_memory_responder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cp_rd_valid,
  output logic         cp_rd_ready,
  input  logic [29:0]  cp_rd_addr,
  output logic         cp_rdata_valid,
  output logic [127:0] cp_rdata,
  input  logic         cp_wr_valid,
  output logic         cp_wr_ready,
  input  logic [29:0]  cp_wr_addr,
  input  logic [127:0] cp_wr_data,
  output logic         cp_wack_valid,
  input  logic         tbl_rd_valid,
  output logic         tbl_rd_ready,
  input  logic [29:0]  tbl_rd_addr,
  output logic         tbl_rdata_valid,
  output logic [127:0] tbl_rdata,
  input  logic         tbl_wr_valid,
  output logic         tbl_wr_ready,
  input  logic [29:0]  tbl_wr_addr,
  input  logic [127:0] tbl_wr_data,
  input  logic [3:0]   tbl_wr_strb,
  output logic         tbl_wack_valid
);

  import dmig_tb_env::*;
  import dmig_device_memory::*;

  typedef struct packed {
    longint due;
    bit read;
    bit [127:0] data;
  } answer_t;

  answer_t copy_reads[$];
  answer_t copy_acks[$];
  answer_t table_answers[$];
  longint copy_read_due = 0;
  longint copy_ack_due = 0;
  longint table_due = 0;

  // answers leave in request order, so each is due no earlier than the one before
  function automatic longint due_after(longint last_due, int unsigned low, int unsigned high);
    longint due;
    due = cycle + random_range(low, high);
    if (last_due >= due)
      due = last_due + 1;
    return due;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cp_rd_ready <= 1'b0;
      cp_wr_ready <= 1'b0;
      tbl_rd_ready <= 1'b0;
      tbl_wr_ready <= 1'b0;
      cp_rdata_valid <= 1'b0;
      cp_wack_valid <= 1'b0;
      tbl_rdata_valid <= 1'b0;
      tbl_wack_valid <= 1'b0;
      copy_reads.delete();
      copy_acks.delete();
      table_answers.delete();
    end else begin
      answer_t answer;

      // requests
      if (cp_rd_valid && cp_rd_ready) begin
        answer.due = due_after(copy_read_due, copy_latency_low, copy_latency_high);
        copy_read_due = answer.due;
        answer.read = 1;
        answer.data = read_beat(cp_rd_addr);
        copy_reads.push_back(answer);
      end
      if (cp_wr_valid && cp_wr_ready) begin
        write_beat(cp_wr_addr, cp_wr_data);
        answer.due = due_after(copy_ack_due, copy_latency_low, copy_latency_high);
        copy_ack_due = answer.due;
        answer.read = 0;
        answer.data = '0;
        copy_acks.push_back(answer);
      end
      if (tbl_wr_valid && tbl_wr_ready) begin
        bit [127:0] line;
        line = read_beat(tbl_wr_addr);
        for (int word = 0; word < 4; word++)
          if (tbl_wr_strb[word])
            line[32 * word +: 32] = tbl_wr_data[32 * word +: 32];
        write_beat(tbl_wr_addr, line);
        answer.due = due_after(table_due, table_latency_low, table_latency_high);
        table_due = answer.due;
        answer.read = 0;
        answer.data = '0;
        table_answers.push_back(answer);
        if (table_write_budget > 0)
          table_write_budget--;
      end
      if (tbl_rd_valid && tbl_rd_ready) begin
        answer.due = due_after(table_due, table_latency_low, table_latency_high);
        table_due = answer.due;
        answer.read = 1;
        answer.data = read_beat(tbl_rd_addr);
        table_answers.push_back(answer);
      end

      // answers
      cp_rdata_valid <= 1'b0;
      cp_wack_valid <= 1'b0;
      tbl_rdata_valid <= 1'b0;
      tbl_wack_valid <= 1'b0;
      if (copy_reads.size() != 0 && copy_reads[0].due <= cycle) begin
        answer = copy_reads.pop_front();
        cp_rdata_valid <= 1'b1;
        cp_rdata <= answer.data;
      end
      if (copy_acks.size() != 0 && copy_acks[0].due <= cycle) begin
        void'(copy_acks.pop_front());
        cp_wack_valid <= 1'b1;
      end
      if (table_answers.size() != 0 && table_answers[0].due <= cycle) begin
        answer = table_answers.pop_front();
        if (answer.read) begin
          tbl_rdata_valid <= 1'b1;
          tbl_rdata <= answer.data;
        end else begin
          tbl_wack_valid <= 1'b1;
        end
      end

      cp_rd_ready <= ready_next(CHANNEL_CP_RD);
      cp_wr_ready <= ready_next(CHANNEL_CP_WR);
      tbl_rd_ready <= ready_next(CHANNEL_TBL_RD);
      tbl_wr_ready <= ready_next(CHANNEL_TBL_WR) && table_write_budget != 0;
    end
  end

endmodule
