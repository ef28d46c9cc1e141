// Inner packet builders

package oakham_encap_packets_pkg;

  import oakham_encap_model_pkg::*;

  localparam int PROTOCOL_TCP = 6;
  localparam int PROTOCOL_UDP = 17;
  localparam int HEADER_HOP_BY_HOP = 0;
  localparam int HEADER_ROUTING = 43;
  localparam int HEADER_FRAGMENT = 44;
  localparam int HEADER_DESTINATION = 60;

  localparam bit [7:0] TCP_SYN = 8'h02;
  localparam bit [7:0] TCP_SYN_ACK = 8'h12;
  localparam bit [7:0] TCP_ACK = 8'h10;

  // Bench random numbers, the same in every simulator for one seed
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void seed_random(int seed);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    if (random_state == 0)
      random_state = 1;
    driver_state ^= 64'(seed) << 20;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // A second stream for the port drivers, so that the sequences draw the
  // same numbers whatever order a simulator runs the processes in
  bit [63:0] driver_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned driver_random();
    driver_state ^= driver_state << 13;
    driver_state ^= driver_state >> 7;
    driver_state ^= driver_state << 17;
    return driver_state[47:16];
  endfunction

  function automatic bit driver_chance(int percent);
    return (driver_random() % 100) < percent;
  endfunction

  function automatic bytes_t pattern(int length, int seed);
    bytes_t data;
    for (int i = 0; i < length; i++)
      data.push_back(8'((i * 7 + seed * 13 + (i >> 8)) & 8'hff));
    return data;
  endfunction

  function automatic bytes_t random_bytes(int length);
    bytes_t data;
    for (int i = 0; i < length; i++)
      data.push_back(8'(next_random()));
    return data;
  endfunction

  function automatic void append(ref bytes_t data, input bytes_t tail);
    foreach (tail[i])
      data.push_back(tail[i]);
  endfunction

  function automatic bytes_t address_bytes(bit [127:0] address, int count);
    bytes_t data;
    for (int j = 0; j < count; j++)
      data.push_back(address[8*j +: 8]);
    return data;
  endfunction

  // Addresses with byte 0 in bits 7:0
  function automatic bit [31:0] ipv4_address(bit [7:0] a, bit [7:0] b, bit [7:0] c, bit [7:0] d);
    return {d, c, b, a};
  endfunction

  function automatic bit [127:0] ipv4_key(bit [31:0] address);
    return {address, 16'hffff, 80'h0};
  endfunction

  function automatic bit [127:0] ipv6_address(bit [15:0] group0, bit [15:0] group1, bit [15:0] group2, bit [15:0] last);
    bit [127:0] address;
    address = 0;
    address[15:0] = {group0[7:0], group0[15:8]};
    address[31:16] = {group1[7:0], group1[15:8]};
    address[47:32] = {group2[7:0], group2[15:8]};
    address[127:112] = {last[7:0], last[15:8]};
    return address;
  endfunction

  function automatic bytes_t ipv4_packet(bit [31:0] source, bit [31:0] destination, int protocol, bytes_t payload,
                                         bytes_t options = {}, bit [15:0] flags_offset = 0, int total_override = -1);
    bytes_t data;
    bit [15:0] checksum;
    int header_length;
    int total;
    header_length = 20 + options.size();
    total = (total_override >= 0) ? total_override : header_length + payload.size();
    data.push_back(8'h40 | 8'(header_length / 4));
    data.push_back(8'h00);
    push_word16(data, 16'(total));
    push_word16(data, 16'h1234);
    push_word16(data, flags_offset);
    data.push_back(8'd64);
    data.push_back(8'(protocol));
    push_word16(data, 16'h0000);
    append(data, address_bytes(source, 4));
    append(data, address_bytes(destination, 4));
    append(data, options);
    checksum = internet_checksum(data);
    data[10] = checksum[15:8];
    data[11] = checksum[7:0];
    append(data, payload);
    return data;
  endfunction

  function automatic bytes_t ipv6_packet(bit [127:0] source, bit [127:0] destination, int next_header,
                                         bytes_t payload, int payload_override = -1);
    bytes_t data;
    data = '{8'h60, 8'h00, 8'h00, 8'h00};
    push_word16(data, 16'((payload_override >= 0) ? payload_override : payload.size()));
    data.push_back(8'(next_header));
    data.push_back(8'd64);
    append(data, address_bytes(source, 16));
    append(data, address_bytes(destination, 16));
    append(data, payload);
    return data;
  endfunction

  // Extension header of 8 x (units) bytes in front of a payload
  function automatic bytes_t extension(int next_header, int kind, int units, bytes_t payload,
                                       bit [12:0] fragment_offset = 0);
    bytes_t data;
    data.push_back(8'(next_header));
    if (kind == HEADER_FRAGMENT) begin
      data.push_back(8'h00);
      push_word16(data, {fragment_offset, 3'b001});
      push_word16(data, 16'hbeef);
      push_word16(data, 16'h0001);
    end else begin
      data.push_back(8'(units - 1));
      if (kind == HEADER_ROUTING) begin
        data.push_back(8'd4);
        data.push_back(8'd0);
      end else begin
        data.push_back(8'd1);
        data.push_back(8'(8 * units - 4));
      end
      while (data.size() < 8 * units)
        data.push_back(8'h00);
    end
    append(data, payload);
    return data;
  endfunction

  function automatic bytes_t tcp_segment(bytes_t source, bytes_t destination, bytes_t options, bit [7:0] flags,
                                         bytes_t payload);
    bytes_t data;
    bytes_t pseudo;
    bit [15:0] checksum;
    push_word16(data, 16'd40000);
    push_word16(data, 16'd443);
    push_word16(data, 16'h1122);
    push_word16(data, 16'h3344);
    push_word16(data, 16'h0000);
    push_word16(data, 16'h0000);
    data.push_back(8'((20 + options.size()) / 4) << 4);
    data.push_back(flags);
    push_word16(data, 16'd64240);
    push_word16(data, 16'h0000);
    push_word16(data, 16'h0000);
    append(data, options);
    append(data, payload);
    pseudo = source;
    append(pseudo, destination);
    if (source.size() == 16) begin
      push_word16(pseudo, 16'(data.size() >> 16));
      push_word16(pseudo, 16'(data.size()));
      push_word16(pseudo, 16'h0000);
      push_word16(pseudo, 16'd6);
    end else begin
      push_word16(pseudo, 16'd6);
      push_word16(pseudo, 16'(data.size()));
    end
    append(pseudo, data);
    checksum = internet_checksum(pseudo);
    data[16] = checksum[15:8];
    data[17] = checksum[7:0];
    return data;
  endfunction

  // Option bytes padded to a multiple of four with NOPs in front
  function automatic bytes_t tcp_options(bytes_t options);
    bytes_t data;
    while ((data.size() + options.size()) % 4 != 0)
      data.push_back(8'h01);
    append(data, options);
    return data;
  endfunction

  function automatic bytes_t mss_option(bit [15:0] mss);
    bytes_t data;
    data = '{8'h02, 8'h04};
    push_word16(data, mss);
    return data;
  endfunction

  // Random TCP option list around one MSS option
  function automatic bytes_t random_options(bit [15:0] mss, int room);
    bytes_t data;
    bytes_t tail;
    int mss_at;
    int choice;
    mss_at = random_range(0, 3);
    for (int step = 0; step < 4; step++) begin
      if (step == mss_at && data.size() + 4 <= room)
        append(data, mss_option(mss));
      choice = random_range(0, 3);
      if (choice == 0 && data.size() + 1 <= room)
        data.push_back(8'h01);
      else if (choice == 1 && data.size() + 3 <= room)
        begin
        data.push_back(8'h03);
        data.push_back(8'h03);
        data.push_back(8'h07);
      end
      else if (choice == 2 && data.size() + 2 <= room)
        begin
        data.push_back(8'h04);
        data.push_back(8'h02);
      end
      else if (choice == 3 && data.size() + 10 <= room) begin
        data.push_back(8'h08);
        data.push_back(8'h0a);
        append(data, random_bytes(8));
      end
    end
    while (data.size() % 4 != 0)
      data.push_back(8'h01);
    return data;
  endfunction

  // Random option bytes filling exactly room bytes, with any mix of kinds
  function automatic bytes_t dense_options(int room, bit [15:0] mss);
    bytes_t data;
    int kind;
    int length;
    while (data.size() < room) begin
      case (random_range(0, 15))
        0, 1: data.push_back(8'h01);
        2, 3, 4: begin
          if (data.size() + 4 <= room)
            append(data, mss_option(chance(20) ? 16'(random_range(0, 65535)) : mss));
          else
            data.push_back(8'h01);
        end
        5: begin
          if (data.size() + 3 <= room) begin
            data.push_back(8'h03);
            data.push_back(8'h03);
            data.push_back(8'(random_range(0, 14)));
          end else begin
            data.push_back(8'h01);
          end
        end
        6: begin
          if (data.size() + 2 <= room) begin
            data.push_back(8'h04);
            data.push_back(8'h02);
          end else begin
            data.push_back(8'h01);
          end
        end
        7: begin
          if (data.size() + 10 <= room) begin
            data.push_back(8'h08);
            data.push_back(8'h0a);
            append(data, random_bytes(8));
          end else begin
            data.push_back(8'h01);
          end
        end
        8: begin
          length = 2 + 8 * random_range(1, 4);
          if (data.size() + length <= room) begin
            data.push_back(8'h05);
            data.push_back(8'(length));
            append(data, random_bytes(length - 2));
          end else begin
            data.push_back(8'h01);
          end
        end
        9, 10: begin
          // Unknown kinds, and kind 2 with a length other than 4
          kind = chance(25) ? 2 : random_range(3, 255);
          length = chance(60) ? random_range(2, 18) : random_range(2, 40);
          if (kind == 2 && length == 4)
            length = 6;
          if (data.size() + length <= room) begin
            data.push_back(8'(kind));
            data.push_back(8'(length));
            append(data, random_bytes(length - 2));
          end else begin
            data.push_back(8'h01);
          end
        end
        11: begin
          data.push_back(8'h00);
          if (chance(50) && data.size() + 4 <= room)
            append(data, mss_option(mss));
          while (data.size() < room)
            data.push_back(chance(50) ? 8'h00 : 8'(random_range(0, 255)));
        end
        13, 14: begin
          // A long option, so that the walk jumps far ahead onto the next kind
          length = random_range(6, 38);
          if (data.size() + length + 4 <= room) begin
            data.push_back(8'(random_range(3, 255)));
            data.push_back(8'(length));
            append(data, random_bytes(length - 2));
            append(data, mss_option(mss));
          end else begin
            data.push_back(8'h01);
          end
        end
        12: begin
          // Malformed lengths end the walk
          data.push_back(chance(20) ? 8'h02 : 8'(random_range(3, 255)));
          data.push_back(chance(50) ? 8'(random_range(0, 1)) : 8'(room - data.size() + random_range(2, 20)));
          while (data.size() < room)
            data.push_back(8'(random_range(0, 255)));
        end
        default: begin
          if (data.size() + 4 <= room)
            append(data, mss_option(mss));
          else
            data.push_back(8'h01);
        end
      endcase
    end
    while (data.size() > room)
      void'(data.pop_back());
    return data;
  endfunction

  // One packet on its way through the bench
  class sent_packet;
    int id;
    int phase;
    bytes_t data;
    bit [15:0] vrf;
    int gap[$];
    longint admitted_cycle;
    longint first_valid_cycle;
    longint completed_cycle;
    longint last_beat_cycle;
    longint admitted_stalls;
    longint valid_stalls;
    int version;
    int setting;
    outcome expected;
    bit done;
    bit timed;
    bit paused;
    bit behind_mismatch;

    function new(bytes_t data, bit [15:0] vrf, int phase = 0);
      this.data = data;
      this.vrf = vrf;
      this.phase = phase;
      done = 0;
      timed = 0;
      paused = 0;
      behind_mismatch = 0;
      admitted_cycle = -1;
      completed_cycle = -1;
      last_beat_cycle = -1;
      admitted_stalls = 0;
      valid_stalls = 0;
      setting = 0;
    endfunction

    function int gap_before(int beat);
      return (beat < gap.size()) ? gap[beat] : 0;
    endfunction
  endclass

  // One lookup key with its entry
  class tunnel;
    bit is_v6;
    bit [127:0] address;
    bit [127:0] key;
    bit [15:0] vrf;
    int way;
    int index;
    int context_index;
    int connection;
    int header_length;
  endclass

endpackage
