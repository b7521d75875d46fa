`timescale 1ns/1ps

package dmig_ref_model;

  import dmig_tb_env::*;
  import dmig_device_memory::*;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // REMAP_WAYS lies between these, and a run starts from the lowest until the
  // testbench has found the design's own value at the pins
  localparam int LEAST_WAYS = 3;
  localparam int MOST_WAYS = 5;
  int remap_ways = LEAST_WAYS;

  localparam int HIT_LATENCY_LIMIT = 7;

  // mapping and logical pages

  bit [21:0] map_dpn[bit [25:0]];
  bit [21:0] logical_page[bit [25:0]];

  // host requests

  typedef struct packed {
    bit [1:0] port;
    bit [79:0] header;
    bit [25:0] key;
    longint accept_cycle;
    int unsigned page_order;
    bit unmapped;
    bit timed;
    longint idle_edge;
    bit sent;
    bit [7:0] id;
    bit [21:0] sent_dpn;
    longint sent_cycle;
    bit seen;
    bit fabric_done;
    bit [1:0] fabric_status;
    bit [7:0] fabric_info;
    int unsigned fabric_order;
    bit has_location;
    bit [33:0] location;
    int write_id;
  } request_t;

  request_t requests[int];
  int next_request = 0;
  int by_tag[int];
  int by_sequence[int];
  int by_id[int];

  int unsigned page_counter[bit [25:0]];
  int unsigned last_sent_order[bit [25:0]];
  int unsigned fabric_completions[4] = '{default: 0};
  int unsigned last_host_fabric_order[4] = '{default: 0};

  longint transfers[4] = '{default: 0};
  int outstanding_ids[4] = '{default: 0};
  int most_outstanding_ids[4] = '{default: 0};
  int status2_count = 0;

  // pin histories for the contention rule
  longint last_hreq_stop[4] = '{default: 0};
  longint last_freq_idle[4] = '{default: 0};
  longint last_freq_stop[4] = '{default: 0};

  // certain-hit bookkeeping since the last core reset
  longint first_sent[bit [25:0]];
  bit page_requested[bit [25:0]];
  int set_population[bit [9:0]];
  bit [25:0] set_pages[bit [9:0]][$];
  bit set_crowded[bit [9:0]];
  bit set_moved[bit [9:0]];
  bit key_moved[bit [25:0]];

  int hit_latency_max = 0;
  int hit_latency_timed = 0;

  // data written by the hosts, one history per logical byte
  typedef struct packed {
    bit [7:0] token;
    bit [1:0] writer;
    longint accept_cycle;
    longint complete_cycle;
    bit dropped;
    int previous;
  } write_t;

  write_t writes[int];
  int next_write = 0;
  int last_write[bit [33:0]];
  int read_checks = 0;

  // moves

  typedef struct packed {
    bit [21:0] src;
    bit [21:0] dst;
    bit [3:0] mask;
    bit [95:0] hpn;
    longint push_cycle;
    bit uncertain;
    bit dropped;
    bit read_started;
    longint first_read_cycle;
    longint last_read_cycle;
    int unsigned reads;
    int unsigned writes;
    longint first_write_cycle;
    longint last_write_cycle;
    int unsigned acks;
    longint last_ack_cycle;
    bit [3:0] table_written;
    bit [3:0] table_acked;
    longint first_table_cycle;
    longint done_cycle;
  } move_t;

  move_t moves[int];
  int next_move = 0;
  int pending[$];
  int counted[$];
  int done_seen = 0;
  bit [127:0] copy_data[int];
  int abandoned[$];
  int read_fifo[$];
  int write_ack_fifo[$];
  int table_ack_fifo[$];
  int read_move = -1;
  int read_next = 0;
  int write_move = -1;
  int write_next = 0;
  longint push_allowed_after_apb_reset = NEVER;
  bit apb_reset_moves = 0;

  // keys that a test knows can only be sent with one dpn
  bit [21:0] strict_dst[bit [25:0]];

  int table_reads = 0;
  int table_answers = 0;
  int sends_to[bit [21:0]];
  int drain_checks = 0;

  // copy stream figures
  bit measure_copy = 0;
  real copy_rate_lowest = 1.0e9;
  int copy_streams = 0;

  // The checks sit in a class because the simulator copies a package
  // function into every place that calls it, which made the bench too
  // large to compile. Class methods are compiled once.
  class model;

    static function bit mapped(bit [25:0] key);
      return map_dpn.exists(key);
    endfunction

    static function void map_initial(bit [25:0] key, bit [21:0] dpn);
      map_dpn[key] = dpn;
      logical_page[key] = dpn;
      write_entry(key, {1'b1, 9'h000, dpn});
    endfunction

    static function bit [25:0] move_key(move_t move, int host);
      return {2'(host), move.hpn[24 * host +: 24]};
    endfunction

    static function bit move_names(move_t move, bit [25:0] key);
      int host;
      host = key[25:24];
      return move.mask[host] && move.hpn[24 * host +: 24] == key[23:0];
    endfunction

    static function bit moves_depend(move_t earlier, move_t later);
      if (later.src == earlier.src || later.src == earlier.dst)
        return 1;
      if (later.dst == earlier.src || later.dst == earlier.dst)
        return 1;
      for (int host = 0; host < 4; host++)
        if (earlier.mask[host] && later.mask[host] && earlier.hpn[24 * host +: 24] == later.hpn[24 * host +: 24])
          return 1;
      return 0;
    endfunction

    // dpn that key is sent with once every pending move naming it is done
    static function bit final_mapping(bit [25:0] key, output bit [21:0] dpn);
      bit valid;
      valid = mapped(key);
      dpn = valid ? map_dpn[key] : '0;
      foreach (pending[index]) begin
        move_t move;
        move = moves[pending[index]];
        if (!move.dropped && move_names(move, key)) begin
          valid = 1;
          dpn = move.dst;
        end
      end
      return valid;
    endfunction

    static function bit dpn_allowed(bit [25:0] key, bit [21:0] dpn);
      bit valid;
      bit [21:0] current;
      valid = mapped(key);
      current = valid ? map_dpn[key] : '0;
      foreach (pending[index]) begin
        move_t move;
        move = moves[pending[index]];
        if (move.dropped || !move_names(move, key))
          continue;
        if (valid && dpn == current && !move.read_started)
          return 1;
        if (move.table_acked != move.mask)
          return 0;
        valid = 1;
        current = move.dst;
      end
      return valid && dpn == current;
    endfunction

    static function bit key_in_pending_move(bit [25:0] key);
      foreach (pending[index])
        if (!moves[pending[index]].dropped && move_names(moves[pending[index]], key))
          return 1;
      return 0;
    endfunction

    // pin histories, taken first at every edge
    static function void sample_pins(int port, bit hreq_ready, bit freq_valid, bit freq_ready);
      if (!hreq_ready)
        last_hreq_stop[port] = cycle;
      if (!freq_valid)
        last_freq_idle[port] = cycle;
      if (!freq_ready)
        last_freq_stop[port] = cycle;
    endfunction

    static function bit [21:0] logical_page_of(bit [25:0] key);
      if (logical_page.exists(key))
        return logical_page[key];
      report_error($sformatf("bench: key %h has no logical page", key));
      return '0;
    endfunction

    // host request transfer
    static function void host_accept(int port, bit [79:0] header);
      request_t request;
      int id;
      bit [9:0] set_key;
      bit [7:0] opcode;
      request = '0;
      request.port = port;
      request.header = header;
      request.key = {2'(port), header[35:12]};
      request.accept_cycle = cycle;
      request.idle_edge = last_freq_idle[port];
      request.write_id = -1;
      transfers[port]++;
      if (by_tag.exists(port * 1024 + header[45:36]))
        report_error($sformatf("bench: port %0d reused tag %0d", port, header[45:36]));
      if (by_sequence.exists(port * 65536 + header[79:64]))
        report_error($sformatf("bench: port %0d reused sequence %0d", port, header[79:64]));
      id = next_request++;
      page_counter[request.key]++;
      request.page_order = page_counter[request.key];
      request.unmapped = !mapped(request.key) && !key_in_pending_move(request.key);

      set_key = {2'(port), header[19:12]};
      if (!page_requested.exists(request.key)) begin
        page_requested[request.key] = 1;
        if (!set_population.exists(set_key))
          set_population[set_key] = 0;
        set_population[set_key]++;
        // a new page looked up while an earlier page of the set waits for its
        // fill can be given the same way, and one of the two fills is lost
        if (set_pages.exists(set_key))
          foreach (set_pages[set_key][index])
            if (!first_sent.exists(set_pages[set_key][index]) || first_sent[set_pages[set_key][index]] >= cycle)
              set_crowded[set_key] = 1;
        set_pages[set_key].push_back(request.key);
      end
      request.timed = mapped(request.key) && first_sent.exists(request.key) && first_sent[request.key] < cycle
                      && set_population[set_key] <= remap_ways && !set_moved.exists(set_key)
                      && !set_crowded.exists(set_key);

      opcode = header[55:52];
      if (!request.unmapped && (opcode == 0 || opcode == 1)) begin
        request.has_location = 1;
        request.location = {logical_page_of(request.key), header[11:0]};
      end
      if (request.has_location && opcode == 1) begin
        write_t entry;
        entry.token = header[63:56];
        entry.writer = port;
        entry.accept_cycle = cycle;
        entry.complete_cycle = NEVER;
        entry.dropped = 0;
        entry.previous = last_write.exists(request.location) ? last_write[request.location] : -1;
        if (entry.previous >= 0 && writes[entry.previous].writer != port)
          report_error("bench: two hosts write one byte");
        writes[next_write] = entry;
        last_write[request.location] = next_write;
        request.write_id = next_write;
        next_write++;
      end

      requests[id] = request;
      by_tag[port * 1024 + header[45:36]] = id;
      by_sequence[port * 65536 + header[79:64]] = id;
    endfunction

    // first edge at which a fabric request is seen
    static function void fabric_seen(int port, bit [79:0] header);
      request_t request;
      int id;
      int latency;
      if (!by_sequence.exists(port * 65536 + header[79:64]))
        return;
      id = by_sequence[port * 65536 + header[79:64]];
      request = requests[id];
      if (request.seen || request.sent)
        return;
      request.seen = 1;
      requests[id] = request;
      if (!request.timed)
        return;
      if (last_hreq_stop[port] >= request.accept_cycle - 8 || last_freq_stop[port] >= request.idle_edge)
        return;
      latency = int'(cycle - request.accept_cycle);
      hit_latency_timed++;
      if (latency > hit_latency_max)
        hit_latency_max = latency;
      if (latency > HIT_LATENCY_LIMIT)
        report_error($sformatf("port %0d hit latency %0d cycles (tag %0d)", port, latency, request.header[45:36]));
    endfunction

    // fabric request transfer
    static function void fabric_request(int port, bit [79:0] header);
      request_t request;
      int id;
      bit [21:0] dpn;
      if (!by_sequence.exists(port * 65536 + header[79:64])) begin
        report_error($sformatf("freq%0d request with attributes %h matches no accepted host request", port, header[79:56]));
        return;
      end
      id = by_sequence[port * 65536 + header[79:64]];
      request = requests[id];
      if (request.sent) begin
        report_error($sformatf("freq%0d request for tag %0d sent twice", port, request.header[45:36]));
        return;
      end
      if (header[11:0] != request.header[11:0] || header[79:46] != request.header[79:46])
        report_error($sformatf("freq%0d header %h does not carry the host fields of %h", port, header, request.header));
      if (header[35:34] != 0 || header[45:44] != 0)
        report_error($sformatf("freq%0d header %h has reserved bits set", port, header));
      if (by_id.exists(port * 256 + header[43:36]))
        report_error($sformatf("freq%0d id %0d sent while outstanding", port, header[43:36]));
      dpn = header[33:12];
      if (request.unmapped)
        report_error($sformatf("freq%0d request to unmapped hpn %h was sent to the fabric", port, request.key[23:0]));
      else if (!dpn_allowed(request.key, dpn))
        report_error($sformatf("freq%0d hpn %h sent with dpn %h, not allowed now (mapping %h)",
                               port, request.key[23:0], dpn, mapped(request.key) ? map_dpn[request.key] : 22'h0));
      if (strict_dst.exists(request.key) && dpn != strict_dst[request.key])
        report_error($sformatf("freq%0d hpn %h sent with dpn %h, only %h is possible here", port, request.key[23:0], dpn,
                               strict_dst[request.key]));
      if (last_sent_order.exists(request.key) && request.page_order <= last_sent_order[request.key])
        report_error($sformatf("freq%0d request to hpn %h left out of order", port, request.key[23:0]));
      last_sent_order[request.key] = request.page_order;
      if (!first_sent.exists(request.key))
        first_sent[request.key] = cycle;
      if (!sends_to.exists(dpn))
        sends_to[dpn] = 0;
      sends_to[dpn]++;
      request.sent = 1;
      request.seen = 1;
      request.id = header[43:36];
      request.sent_dpn = dpn;
      request.sent_cycle = cycle;
      requests[id] = request;
      by_id[port * 256 + header[43:36]] = id;
      outstanding_ids[port]++;
      if (outstanding_ids[port] > most_outstanding_ids[port])
        most_outstanding_ids[port] = outstanding_ids[port];
    endfunction

    // fabric completion transfer
    static function void fabric_completion(int port, bit [19:0] header);
      request_t request;
      int id;
      if (!by_id.exists(port * 256 + header[7:0])) begin
        report_error($sformatf("bench: fcpl%0d id %0d not outstanding", port, header[7:0]));
        return;
      end
      id = by_id[port * 256 + header[7:0]];
      by_id.delete(port * 256 + header[7:0]);
      outstanding_ids[port]--;
      request = requests[id];
      request.fabric_done = 1;
      request.fabric_status = header[11:10];
      request.fabric_info = header[19:12];
      fabric_completions[port]++;
      request.fabric_order = fabric_completions[port];
      requests[id] = request;
    endfunction

    // host completion transfer
    static function void host_completion(int port, bit [19:0] header);
      request_t request;
      int id;
      if (!by_tag.exists(port * 1024 + header[9:0])) begin
        report_error($sformatf("hcpl%0d completion for tag %0d, which is not outstanding", port, header[9:0]));
        return;
      end
      id = by_tag[port * 1024 + header[9:0]];
      request = requests[id];
      if (request.unmapped) begin
        status2_count++;
        if (header[19:10] != {8'h00, 2'd2})
          report_error($sformatf("hcpl%0d tag %0d to unmapped hpn %h: status %0d info %h, expected status 2 info 0",
                                 port, header[9:0], request.key[23:0], header[11:10], header[19:12]));
      end else if (!request.fabric_done) begin
        report_error($sformatf("hcpl%0d tag %0d completed before its fabric completion (sent %0d)",
                               port, header[9:0], request.sent));
      end else begin
        if (header[11:10] != request.fabric_status || header[19:12] != request.fabric_info)
          report_error($sformatf("hcpl%0d tag %0d status %0d info %h, fabric gave status %0d info %h",
                                 port, header[9:0], header[11:10], header[19:12], request.fabric_status, request.fabric_info));
        if (request.fabric_order <= last_host_fabric_order[port])
          report_error($sformatf("hcpl%0d tag %0d left out of fabric completion order", port, header[9:0]));
        last_host_fabric_order[port] = request.fabric_order;
        if (request.has_location && request.header[55:52] == 0)
          check_read(request, header[19:12]);
      end
      if (request.write_id >= 0) begin
        write_t entry;
        entry = writes[request.write_id];
        entry.complete_cycle = cycle;
        writes[request.write_id] = entry;
      end
      by_tag.delete(port * 1024 + header[9:0]);
      by_sequence.delete(port * 65536 + request.header[79:64]);
      requests.delete(id);
    endfunction

    // A read returns the newest write that certainly landed before it, or
    // any write that may have landed during it. One host writes each byte, so
    // acceptance order is landing order.
    static function void check_read(request_t request, bit [7:0] value);
      int id;
      bit [127:0] initial_data;
      string seen;
      read_checks++;
      id = last_write.exists(request.location) ? last_write[request.location] : -1;
      seen = "";
      while (id >= 0) begin
        write_t entry;
        bit certain;
        entry = writes[id];
        id = entry.previous;
        if (entry.accept_cycle >= cycle)
          continue;
        if (entry.writer == request.port && entry.accept_cycle > request.accept_cycle)
          continue;
        if (entry.token == value)
          return;
        seen = {seen, $sformatf(" %h", entry.token)};
        certain = !entry.dropped && (entry.complete_cycle < request.accept_cycle
                  || (entry.writer == request.port && entry.accept_cycle < request.accept_cycle));
        if (certain) begin
          report_error($sformatf("hcpl%0d read of hpn %h offset %h returned %h, expected%s",
                                 request.port, request.key[23:0], request.header[11:0], value, seen));
          return;
        end
      end
      initial_data = initial_beat({request.location[33:12], request.location[11:4]});
      if (initial_data[8 * request.location[3:0] +: 8] == value)
        return;
      report_error($sformatf("hcpl%0d read of hpn %h offset %h returned %h, expected%s or initial %h",
                             request.port, request.key[23:0], request.header[11:0], value, seen,
                             initial_data[8 * request.location[3:0] +: 8]));
    endfunction

    // moves
    static function int push_move(bit [21:0] src, bit [21:0] dst, bit [3:0] mask, bit [95:0] hpn, longint push_cycle);
      move_t move;
      int number;
      move = '0;
      move.src = src;
      move.dst = dst;
      move.mask = mask;
      move.hpn = hpn;
      move.push_cycle = push_cycle;
      move.done_cycle = NEVER;
      for (int host = 0; host < 4; host++) begin
        if (mask[host]) begin
          bit [21:0] dpn;
          bit [25:0] key;
          key = move_key(move, host);
          if (!final_mapping(key, dpn) || dpn != src)
            report_error($sformatf("bench: move of hpn %h of host %0d from %h, which it does not map", key[23:0], host, src));
          set_moved[{2'(host), key[7:0]}] = 1;
          key_moved[key] = 1;
        end
      end
      number = next_move++;
      moves[number] = move;
      pending.push_back(number);
      counted.push_back(number);
      if (push_allowed_after_apb_reset == NEVER && apb_reset_moves)
        push_allowed_after_apb_reset = cycle;
      return number;
    endfunction

    static function void cancel_move(int number);
      move_t move;
      move = moves[number];
      move.dropped = 1;
      moves[number] = move;
      foreach (pending[index])
        if (pending[index] == number) begin
          pending.delete(index);
          break;
        end
      foreach (counted[index])
        if (counted[index] == number) begin
          counted.delete(index);
          break;
        end
      if (move.read_started)
        report_error($sformatf("move %0d refused with pslverr but started", number));
      if (push_allowed_after_apb_reset == move.push_cycle)
        push_allowed_after_apb_reset = NEVER;
    endfunction

    static function void drain_check(int number);
      move_t move;
      move = moves[number];
      drain_checks++;
      foreach (by_id[index]) begin
        request_t request;
        request = requests[by_id[index]];
        if (request.sent_cycle < move.push_cycle)
          report_error($sformatf("copy read of move %0d began with a request of port %0d sent before the push still outstanding",
                                 number, request.port));
        else if (move_names(move, request.key) && request.sent_dpn == move.src)
          report_error($sformatf("copy read of move %0d began with a request to its source page outstanding", number));
      end
    endfunction

    // copy and table channels
    static function void copy_read(bit [29:0] address);
      move_t move;
      if (read_move < 0) begin
        int found;
        found = -1;
        foreach (pending[index]) begin
          move = moves[pending[index]];
          if (move.dropped || move.read_started)
            continue;
          if (move.uncertain && move.src != address[29:8])
            continue;
          found = pending[index];
          break;
        end
        if (found < 0) begin
          report_error($sformatf("copy read of %h with no move waiting for it", address));
          return;
        end
        move = moves[found];
        if (move.src != address[29:8]) begin
          report_error($sformatf("copy read of page %h, move %0d copies page %h", address[29:8], found, move.src));
          return;
        end
        if (move.uncertain && push_allowed_after_apb_reset < cycle)
          report_error($sformatf("move %0d taken before an APB reset started after a later push was accepted", found));
        if (found > 0 && moves.exists(found - 1) && !moves[found - 1].dropped && moves_depend(moves[found - 1], move)
            && moves[found - 1].table_acked != moves[found - 1].mask && moves[found - 1].done_cycle == NEVER)
          report_error($sformatf("move %0d started before the move it depends on was committed", found));
        drain_check(found);
        move.read_started = 1;
        move.first_read_cycle = cycle;
        moves[found] = move;
        read_move = found;
        read_next = 0;
      end
      move = moves[read_move];
      if (address != {move.src, 8'(read_next)})
        report_error($sformatf("copy read of %h, expected beat %h of page %h", address, read_next, move.src));
      read_fifo.push_back(read_move * 256 + int'(address[7:0]));
      move.reads++;
      move.last_read_cycle = cycle;
      moves[read_move] = move;
      read_next++;
      if (read_next == 256) begin
        note_stream(move.first_read_cycle, cycle);
        read_move = -1;
      end
    endfunction

    static function void copy_read_data(bit [127:0] data);
      int tag;
      move_t move;
      if (read_fifo.size() == 0) begin
        report_error("bench: copy read data with no read outstanding");
        return;
      end
      tag = read_fifo.pop_front();
      copy_data[tag] = data;
    endfunction

    static function void copy_write(bit [29:0] address, bit [127:0] data);
      move_t move;
      int tag;
      if (write_move < 0) begin
        int found;
        found = -1;
        foreach (pending[index]) begin
          move = moves[pending[index]];
          if (!move.dropped && move.read_started && move.writes == 0) begin
            found = pending[index];
            break;
          end
        end
        if (found < 0) begin
          report_error($sformatf("copy write to %h with no move reading", address));
          return;
        end
        move = moves[found];
        move.first_write_cycle = cycle;
        moves[found] = move;
        write_move = found;
        write_next = 0;
      end
      move = moves[write_move];
      if (address != {move.dst, 8'(write_next)})
        report_error($sformatf("copy write to %h, expected beat %h of page %h", address, write_next, move.dst));
      tag = write_move * 256 + write_next;
      if (!copy_data.exists(tag))
        report_error($sformatf("copy write of beat %h of move %0d before its read data arrived", write_next, write_move));
      else if (copy_data[tag] != data)
        report_error($sformatf("copy write of beat %h of move %0d carries %h, read %h", write_next, write_move, data,
                               copy_data[tag]));
      write_ack_fifo.push_back(write_move);
      move.writes++;
      move.last_write_cycle = cycle;
      moves[write_move] = move;
      write_next++;
      if (write_next == 256) begin
        note_stream(move.first_write_cycle, cycle);
        for (int beat = 0; beat < 256; beat++)
          copy_data.delete(write_move * 256 + beat);
        write_move = -1;
      end
    endfunction

    static function void note_stream(longint first, longint last);
      real rate;
      if (!measure_copy)
        return;
      rate = 4096.0 / real'(last - first + 1);
      copy_streams++;
      if (rate < copy_rate_lowest)
        copy_rate_lowest = rate;
    endfunction

    static function void copy_write_ack();
      move_t move;
      int number;
      if (write_ack_fifo.size() == 0) begin
        report_error("bench: copy write acknowledge with no write outstanding");
        return;
      end
      number = write_ack_fifo.pop_front();
      move = moves[number];
      move.acks++;
      move.last_ack_cycle = cycle;
      moves[number] = move;
    endfunction

    static function void table_read(bit [29:0] address);
      table_reads++;
      if (!in_table(address))
        report_error($sformatf("table read of line %h, outside the table at page %h", address, table_base));
    endfunction

    static function void table_write(bit [29:0] address, bit [127:0] data, bit [3:0] strobe);
      move_t move;
      bit matched;
      if (data[31:0] != data[63:32] || data[31:0] != data[95:64] || data[31:0] != data[127:96])
        report_error($sformatf("table write data %h does not repeat one entry", data));
      if (!$onehot(strobe))
        report_error($sformatf("table write strobe %b is not one-hot", strobe));
      matched = 0;
      foreach (pending[index]) begin
        move = moves[pending[index]];
        if (move.dropped || move.table_written == move.mask)
          continue;
        for (int host = 0; host < 4; host++) begin
          bit [25:0] key;
          if (!move.mask[host] || move.table_written[host])
            continue;
          key = move_key(move, host);
          if (address == entry_line(key) && strobe == 4'(1 << key[1:0])) begin
            matched = 1;
            if (move.acks != 256)
              report_error($sformatf("table write of move %0d after %0d of 256 copy acknowledges", pending[index], move.acks));
            if (data[31:0] != {1'b1, 9'h000, move.dst})
              report_error($sformatf("table write of move %0d carries entry %h, expected %h", pending[index], data[31:0],
                                     {1'b1, 9'h000, move.dst}));
            if (move.table_written == 0)
              move.first_table_cycle = cycle;
            move.table_written[host] = 1;
            moves[pending[index]] = move;
            table_ack_fifo.push_back(pending[index] * 4 + host);
            break;
          end
        end
        if (matched)
          break;
      end
      if (!matched) begin
        report_error($sformatf("table write to line %h strobe %b matches no move", address, strobe));
        table_ack_fifo.push_back(-1);
      end
    endfunction

    static function void table_write_ack();
      int tag;
      move_t move;
      if (table_ack_fifo.size() == 0) begin
        report_error("bench: table write acknowledge with no write outstanding");
        return;
      end
      tag = table_ack_fifo.pop_front();
      if (tag < 0)
        return;
      move = moves[tag / 4];
      move.table_acked[tag % 4] = 1;
      if (move.table_acked == move.mask)
        move.done_cycle = cycle;
      moves[tag / 4] = move;
    endfunction

    static function void retire(int number);
      move_t move;
      move = moves[number];
      for (int host = 0; host < 4; host++)
        if (move.mask[host])
          map_dpn[move_key(move, host)] = move.dst;
      foreach (pending[index])
        if (pending[index] == number) begin
          pending.delete(index);
          break;
        end
    endfunction

    // DONE_COUNT as read by firmware
    static function void observe_done_count(int value);
      if (value < done_seen) begin
        report_error($sformatf("DONE_COUNT fell from %0d to %0d", done_seen, value));
        return;
      end
      if (value > counted.size()) begin
        report_error($sformatf("DONE_COUNT %0d with %0d moves pushed", value, counted.size()));
        return;
      end
      while (done_seen < value) begin
        move_t move;
        move = moves[counted[done_seen]];
        if (move.table_acked != move.mask)
          report_error($sformatf("move %0d counted done before its table writes were acknowledged", counted[done_seen]));
        retire(counted[done_seen]);
        done_seen++;
      end
    endfunction

    static function int moves_in_flight();
      return counted.size() - done_seen;
    endfunction

    // a counted move between its first copy read and its last table write
    // acknowledge, so the engine is surely busy
    static function bit copy_running();
      foreach (pending[index]) begin
        move_t move;
        move = moves[pending[index]];
        if (!move.uncertain && !move.dropped && move.read_started && move.table_acked != move.mask)
          return 1;
      end
      return 0;
    endfunction

    // A move taken before an APB reset with half its copy writes still to
    // come cannot finish within one APB access.
    static function bit uncounted_move_far_from_done();
      foreach (pending[index]) begin
        move_t move;
        move = moves[pending[index]];
        if (move.uncertain && move.read_started && move.writes < 128)
          return 1;
      end
      return 0;
    endfunction

    // after an APB reset, once STATUS shows the engine idle
    static function void observe_engine_idle();
      int list[$];
      list = pending;
      foreach (list[index]) begin
        move_t move;
        move = moves[list[index]];
        if (!move.uncertain)
          continue;
        if (move.table_acked == move.mask)
          retire(list[index]);
        else if (move.read_started)
          report_error($sformatf("move %0d taken before the APB reset stopped unfinished", list[index]));
        else begin
          move.dropped = 1;
          moves[list[index]] = move;
          foreach (pending[position])
            if (pending[position] == list[index]) begin
              pending.delete(position);
              break;
            end
        end
      end
      apb_reset_moves = 0;
    endfunction

    static function void apb_reset();
      foreach (pending[index]) begin
        move_t move;
        move = moves[pending[index]];
        move.uncertain = 1;
        moves[pending[index]] = move;
      end
      apb_reset_moves = pending.size() != 0;
      push_allowed_after_apb_reset = NEVER;
      counted.delete();
      done_seen = 0;
    endfunction

    // A core reset loses every request. Returns whether a move was surely
    // still queued or running, and whether any move was pending at all.
    static function void core_reset(output bit surely_abandoned, output bit maybe_abandoned);
      surely_abandoned = 0;
      maybe_abandoned = pending.size() != 0;
      foreach (pending[index])
        if (moves[pending[index]].table_acked != moves[pending[index]].mask)
          surely_abandoned = 1;
      foreach (requests[id]) begin
        request_t request;
        request = requests[id];
        if (request.write_id >= 0 && writes[request.write_id].complete_cycle == NEVER) begin
          write_t entry;
          entry = writes[request.write_id];
          entry.complete_cycle = cycle;
          entry.dropped = 1;
          writes[request.write_id] = entry;
        end
      end
      requests.delete();
      by_tag.delete();
      by_sequence.delete();
      by_id.delete();
      for (int port = 0; port < 4; port++) begin
        outstanding_ids[port] = 0;
        fabric_completions[port] = 0;
        last_host_fabric_order[port] = 0;
      end
      first_sent.delete();
      page_requested.delete();
      set_population.delete();
      set_pages.delete();
      set_crowded.delete();
      set_moved.delete();
      key_moved.delete();
      read_fifo.delete();
      write_ack_fifo.delete();
      table_ack_fifo.delete();
      read_move = -1;
      write_move = -1;
      counted.delete();
      done_seen = 0;
      apb_reset_moves = 0;
      push_allowed_after_apb_reset = NEVER;
      foreach (pending[index]) begin
        move_t move;
        move = moves[pending[index]];
        move.dropped = 1;
        moves[pending[index]] = move;
        abandoned.push_back(pending[index]);
      end
      pending.delete();
    endfunction

    // Firmware repair after a core reset. A move whose table entries all
    // hold dst keeps dst, any other goes back to src in every masked entry.
    static function void repair_abandoned();
      foreach (abandoned[index]) begin
        move_t move;
        bit complete;
        move = moves[abandoned[index]];
        complete = 1;
        for (int host = 0; host < 4; host++)
          if (move.mask[host] && read_entry(move_key(move, host)) != {1'b1, 9'h000, move.dst})
            complete = 0;
        for (int host = 0; host < 4; host++)
          if (move.mask[host]) begin
            bit [21:0] dpn;
            dpn = complete ? move.dst : move.src;
            map_dpn[move_key(move, host)] = dpn;
            write_entry(move_key(move, host), {1'b1, 9'h000, dpn});
          end
      end
      abandoned.delete();
    endfunction

    static function int outstanding_of(int port);
      int count;
      count = 0;
      foreach (requests[id])
        if (requests[id].port == port)
          count++;
      return count;
    endfunction

    static function int outstanding_requests();
      return requests.size();
    endfunction

  endclass

endpackage
