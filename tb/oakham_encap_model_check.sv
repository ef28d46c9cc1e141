// Reference model hand vectors

package oakham_encap_model_check_pkg;

  import oakham_encap_model_pkg::*;
  import oakham_encap_packets_pkg::*;

  // Expected bytes below were worked out apart from the model, with a plain
  // checksum over the whole segment or message
  localparam string HEADER_36 =
    "430102030405060708090a0b0c0d0e0f10111213140000000031406c8012345680abcdef";
  localparam string MSS_FIRST_IN =
    "4500002c12340000400654960a0000010a0000029c4001bb11223344000000006002faf0a6d10000020405b4";
  localparam string MSS_FIRST_OUT =
    "4500002c12340000400654960a0000010a0000029c4001bb11223344000000006002faf0a735000002040550";
  localparam string MSS_ODD_IN =
    "4500003012340000400654920a0000010a0000029c4001bb11223344000000007002faf0e47b000001020405b4010101";
  localparam string MSS_ODD_OUT =
    "4500003012340000400654920a0000010a0000029c4001bb11223344000000007002faf0e87c000001020404b0010101";
  localparam string MSS_V6_IN = {
    "600000000030004020010db800000000000000000000000720010db8000100000000000000000001",
    "06000104000000009c4001bb1122334400000000a012faf0e4920000010101010402080a01020304",
    "0506070802042238"};
  localparam string MSS_V6_OUT = {
    "600000000030004020010db800000000000000000000000720010db8000100000000000000000001",
    "06000104000000009c4001bb1122334400000000a012faf0012b0000010101010402080a01020304",
    "05060708020405a0"};
  localparam string ICMP_V4 = {
    "4500005c000000004001145dcb007109c633640703040a1f00000555",
    "450005dc12340000401176a1c6336407c0000201030a11181f262d343b424950575e656c737a8188",
    "8f969da4abb2b9c0c7ced5dce3eaf1f8ff060d141b222930"};
  localparam string ICMP_V6 = {
    "6000000000483a3320010db8ffff0000000000000000000120010db8000000000000000000000007",
    "02002760000005556000000005b4114020010db800000000000000000000000720010db800010000",
    "000000000000000101060b10151a1f24292e33383d42474c51565b60656a6f74"};

  function automatic bytes_t from_hex(string text);
    bytes_t data;
    bit [7:0] value;
    int digit;
    for (int i = 0; i + 1 < text.len(); i += 2) begin
      value = 0;
      for (int k = 0; k < 2; k++) begin
        digit = text.getc(i + k);
        if (digit >= "a")
          digit = digit - "a" + 10;
        else
          digit = digit - "0";
        value = {value[3:0], 4'(digit)};
      end
      data.push_back(value);
    end
    return data;
  endfunction

  function automatic int compare(string name, bytes_t seen, bytes_t expected);
    if (seen == expected) begin
      $display("model check: %s matches (%0d bytes)", name, seen.size());
      return 0;
    end
    $display("model check: %s differs\n  model    %s\n  expected %s", name, hex_bytes(seen), hex_bytes(expected));
    return 1;
  endfunction

  // Returns the number of failed vectors
  function automatic int run_model_check();
    oakham_encap_model model;
    outcome result;
    bytes_t packet;
    bytes_t expected;
    bytes_t inner;
    bit [127:0] key;
    bit [127:0] dcid;
    bit [31:0] destination;
    int failures;
    int way_indices[6] = '{15, 114, 135, 20, 154, 36};
    int v6_indices[6] = '{251, 168, 84, 127, 188, 151};

    failures = 0;
    model = new(6);

    // Hash of each way
    destination = ipv4_address(192, 0, 2, 1);
    for (int way = 0; way < 6; way++) begin
      if (way_index(way, ipv4_key(destination), 16'h0305) != way_indices[way]) begin
        $display("model check: way %0d hash %0d, expected %0d", way, way_index(way, ipv4_key(destination), 16'h0305),
                 way_indices[way]);
        failures++;
      end
      if (way_index(way, ipv6_address(16'h2001, 16'h0db8, 16'h0001, 16'h0001), 16'ha5c3) != v6_indices[way]) begin
        $display("model check: IPv6 way %0d hash differs", way);
        failures++;
      end
    end

    // Header with a 20-byte DCID and two 4-byte varints
    for (int j = 0; j < 16; j++)
      dcid[8*j +: 8] = 8'(j + 1);
    void'(model.begin_write());
    model.write_way(2, way_indices[2], ipv4_key(destination), {2'b00, 5'd26, 10'h2a5, 16'h0305, 1'b1});
    model.write_context(10'h2a5, {8'd7, 28'h0abcdef, 28'h0123456});
    model.write_connection(7, dcid, {13'd0, 14'd1400, 5'd20, 32'h14131211});
    packet = ipv4_packet(ipv4_address(198, 51, 100, 7), destination, PROTOCOL_UDP, pattern(80, 1));
    result = model.process(packet, 16'h0305);
    expected = from_hex(HEADER_36);
    append(expected, packet);
    failures += compare("header of 36 bytes", result.frame, expected);
    if (result.first_user != 20'h56407 || result.verdict != FORWARD || result.increments[HLEN_MISMATCH] != 0) begin
      $display("model check: header user %05x, expected 56407", result.first_user);
      failures++;
    end

    // MSS edits
    void'(model.begin_write());
    model.write_connection(7, dcid, {13'd1360, 14'd1400, 5'd0, 32'h0});
    model.write_way(2, way_index(2, ipv4_key(ipv4_address(10, 0, 0, 2)), 16'h0305),
                    ipv4_key(ipv4_address(10, 0, 0, 2)), {2'b00, 5'd6, 10'h2a5, 16'h0305, 1'b1});
    packet = from_hex(MSS_FIRST_IN);
    result = model.process(packet, 16'h0305);
    inner = result.frame[result.header_length:$];
    failures += compare("MSS first", inner, from_hex(MSS_FIRST_OUT));
    if (result.increments[MSS_CLAMPED] != 1) begin
      $display("model check: MSS first not counted");
      failures++;
    end
    void'(model.begin_write());
    model.write_connection(7, dcid, {13'd1200, 14'd1400, 5'd0, 32'h0});
    packet = from_hex(MSS_ODD_IN);
    result = model.process(packet, 16'h0305);
    inner = result.frame[result.header_length:$];
    failures += compare("MSS at an odd offset", inner, from_hex(MSS_ODD_OUT));

    void'(model.begin_write());
    model.write_connection(7, dcid, {13'd1440, 14'd1400, 5'd0, 32'h0});
    key = ipv6_address(16'h2001, 16'h0db8, 16'h0001, 16'h0001);
    model.write_way(1, way_index(1, key, 16'h0305), key, {2'b00, 5'd6, 10'h2a5, 16'h0305, 1'b1});
    packet = from_hex(MSS_V6_IN);
    result = model.process(packet, 16'h0305);
    inner = result.frame[result.header_length:$];
    failures += compare("MSS behind hop-by-hop", inner, from_hex(MSS_V6_OUT));

    // ICMPv4, header of 19 bytes, MTU 1365
    void'(model.begin_write());
    model.write_context(10'h2a5, {8'd7, 28'd300, 28'd5});
    model.write_connection(7, dcid, {13'd0, 14'd1400, 5'd8, 32'h0});
    model.write_way(2, way_indices[2], ipv4_key(destination), {2'b00, 5'd9, 10'h2a5, 16'h0305, 1'b1});
    model.icmp_source_v4 = ipv4_address(203, 0, 113, 9);
    inner.delete();
    for (int i = 0; i < 1480; i++)
      inner.push_back(8'((i * 7 + 3) & 8'hff));
    packet = ipv4_packet(ipv4_address(198, 51, 100, 7), destination, PROTOCOL_UDP, inner);
    result = model.process(packet, 16'h0305);
    failures += compare("ICMPv4 message", result.message, from_hex(ICMP_V4));

    // ICMPv6 with hop limit 0x33
    model.icmp_ttl = 8'h33;
    model.icmp_source_v6 = ipv6_address(16'h2001, 16'h0db8, 16'hffff, 16'h0001);
    inner.delete();
    for (int i = 0; i < 1460; i++)
      inner.push_back(8'((i * 5 + 1) & 8'hff));
    packet = ipv6_packet(ipv6_address(16'h2001, 16'h0db8, 16'h0000, 16'h0007), key, PROTOCOL_UDP, inner);
    result = model.process(packet, 16'h0305);
    failures += compare("ICMPv6 message", result.message, from_hex(ICMP_V6));

    return failures;
  endfunction

endpackage
