`timescale 1ns/1ps

package dmig_device_memory;

  // Device memory in 16-byte beats, address {dpn[21:0], beat[7:0]}. A beat
  // that was never written reads as a hash of its address, except inside the
  // remap table, where it reads 0 so that every entry not set up is unmapped.
  bit [127:0] beats[bit [29:0]];

  bit [21:0] table_base = '0;

  function automatic bit in_table(bit [29:0] address);
    bit [29:0] distance;
    distance = address - {table_base, 8'h00};
    return distance < 30'(1 << 24);
  endfunction

  function automatic bit [127:0] initial_beat(bit [29:0] address);
    bit [127:0] data;
    bit [63:0] mix;
    if (in_table(address))
      return '0;
    mix = {34'h0, address} * 64'h9e3779b97f4a7c15 + 64'h632be59bd9b4e019;
    for (int word = 0; word < 4; word++) begin
      mix ^= mix >> 29;
      mix *= 64'hbf58476d1ce4e5b9;
      data[32 * word +: 32] = mix[63:32];
    end
    return data;
  endfunction

  function automatic bit [127:0] read_beat(bit [29:0] address);
    if (beats.exists(address))
      return beats[address];
    return initial_beat(address);
  endfunction

  function automatic void write_beat(bit [29:0] address, bit [127:0] data);
    beats[address] = data;
  endfunction

  function automatic bit [7:0] read_byte(bit [21:0] dpn, bit [11:0] offset);
    bit [127:0] data;
    data = read_beat({dpn, offset[11:4]});
    return data[8 * offset[3:0] +: 8];
  endfunction

  function automatic void write_byte(bit [21:0] dpn, bit [11:0] offset, bit [7:0] value);
    bit [127:0] data;
    data = read_beat({dpn, offset[11:4]});
    data[8 * offset[3:0] +: 8] = value;
    beats[{dpn, offset[11:4]}] = data;
  endfunction

  // remap table entries

  function automatic bit [29:0] entry_line(bit [25:0] key);
    return {table_base, 8'h00} + 30'(key[25:2]);
  endfunction

  function automatic bit [31:0] read_entry(bit [25:0] key);
    bit [127:0] line;
    line = read_beat(entry_line(key));
    return line[32 * key[1:0] +: 32];
  endfunction

  function automatic void write_entry(bit [25:0] key, bit [31:0] entry);
    bit [127:0] line;
    line = read_beat(entry_line(key));
    line[32 * key[1:0] +: 32] = entry;
    beats[entry_line(key)] = line;
  endfunction

  function automatic void clear_memory();
    beats.delete();
  endfunction

endpackage
