`timescale 1ns/1ps

package dmig_tb_env;

  // edge count of clk, advanced with a nonblocking assignment so that every
  // monitor sampling at an edge sees the same value
  longint cycle = 0;

  int error_count = 0;
  int error_limit = 25;
  bit stop_requested = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    if (error_count == error_limit)
      stop_requested = 1;
  endfunction

  // random numbers

  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'hbf58476d1ce4e5b9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545f4914f6cdd1d) >> 32);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return random32() % limit;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int unsigned per_1024);
    return random_below(1024) < per_1024;
  endfunction

  // ready generators

  localparam int CHANNEL_FREQ = 0;
  localparam int CHANNEL_HCPL = 4;
  localparam int CHANNEL_CP_RD = 8;
  localparam int CHANNEL_CP_WR = 9;
  localparam int CHANNEL_TBL_RD = 10;
  localparam int CHANNEL_TBL_WR = 11;
  localparam int CHANNELS = 12;

  int unsigned stall_chance[CHANNELS] = '{default: 0};
  int unsigned stall_longest[CHANNELS] = '{default: 0};
  int unsigned stall_left[CHANNELS] = '{default: 0};

  function automatic bit ready_next(int channel);
    if (stall_left[channel] != 0) begin
      stall_left[channel]--;
      return 0;
    end
    if (stall_chance[channel] != 0 && chance(stall_chance[channel])) begin
      stall_left[channel] = random_range(0, stall_longest[channel]);
      return 0;
    end
    return 1;
  endfunction

  function automatic void stalls_off();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      stall_chance[channel] = 0;
      stall_left[channel] = 0;
    end
  endfunction

  function automatic void stalls_on(int unsigned per_1024, int unsigned longest);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      stall_chance[channel] = per_1024;
      stall_longest[channel] = longest;
    end
  endfunction

  // response latencies of the responders

  int unsigned fabric_latency_low[4] = '{8, 8, 8, 8};
  int unsigned fabric_latency_high[4] = '{40, 40, 40, 40};
  bit fabric_hold[4] = '{default: 0};
  int unsigned fabric_error_chance = 0;
  int unsigned copy_latency_low = 4;
  int unsigned copy_latency_high = 12;
  int unsigned table_latency_low = 6;
  int unsigned table_latency_high = 20;

  function automatic void latencies_default();
    for (int port = 0; port < 4; port++) begin
      fabric_latency_low[port] = 8;
      fabric_latency_high[port] = 40;
      fabric_hold[port] = 0;
    end
    fabric_error_chance = 0;
    copy_latency_low = 4;
    copy_latency_high = 12;
    table_latency_low = 6;
    table_latency_high = 20;
  endfunction

  // host traffic

  typedef struct packed {
    bit [23:0] hpn;
    bit [11:0] offset;
    bit [3:0] opcode;
    bit [5:0] length;
    bit [7:0] token;
    bit [15:0] gap;
  } host_request_t;

  host_request_t host_queue[4][$];
  bit host_presenting[4] = '{default: 0};
  bit random_on[4] = '{default: 0};
  int unsigned random_rate[4] = '{default: 0};
  bit [23:0] random_pages[4][$];
  int unsigned random_write_share = 400;
  int unsigned random_other_share = 30;

  function automatic void host_send(int port, bit [23:0] hpn, bit [11:0] offset, bit [3:0] opcode,
                                    bit [7:0] token, int gap = 0);
    host_request_t request;
    request.hpn = hpn;
    request.offset = offset;
    request.opcode = opcode;
    request.length = 6'(random32());
    request.token = token;
    request.gap = 16'(gap);
    host_queue[port].push_back(request);
  endfunction

  // Table writes the memory still takes; -1 for no limit. Used to stop a
  // move between the table writes of its hosts.
  int table_write_budget = -1;

endpackage
