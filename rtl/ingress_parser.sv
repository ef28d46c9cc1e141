// Ingress register, parser and option walk

module ingress_parser (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,
  input  logic         stall,
  input  logic         scan_en,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [15:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         first_allow,
  input  logic [3:0]   threshold_slack,
  input  logic [1:0]   threshold_gain,
  input  logic [6:0]   buffer_count,
  output logic         pkt_admit,
  output logic         admit_event,
  output logic         source_pause,

  output logic         write_valid,
  output logic [255:0] write_data,
  output logic [31:0]  write_keep,
  output logic         write_last,

  output logic         end_valid,
  output logic [5:0]   end_count,
  output logic         end_bad,

  output logic         charge_valid,
  output logic         charge_pending,
  output logic [11:0]  charge,

  output logic         key_valid,
  output logic [127:0] key,
  output logic [15:0]  key_vrf,
  output logic         key_v6,
  output logic         key_malformed,
  output logic [16:0]  key_inner,

  output logic         walk_valid,
  output logic         walk_syn,
  output logic         walk_found,
  output logic         walk_too_deep,
  output logic [7:0]   walk_mss_offset,
  output logic [7:0]   walk_csum_offset,
  output logic [15:0]  walk_old_mss,
  output logic [15:0]  walk_old_csum,
  input  logic         walk_pop
);

  localparam int WALK_DEPTH = 6;
  localparam int RESULT_DEPTH = 8;
  localparam int START_DEPTH = 4;

  localparam logic [1:0] START_NONE   = 2'd0;
  localparam logic [1:0] START_HEADER = 2'd1;
  localparam logic [1:0] START_FIELD  = 2'd2;
  localparam logic [1:0] START_PASS   = 2'd3;

  localparam logic [1:0] CLASS_GENERIC  = 2'd0;
  localparam logic [1:0] CLASS_FRAGMENT = 2'd1;
  localparam logic [1:0] CLASS_FIELD    = 2'd2;
  localparam logic [1:0] CLASS_OPTION   = 2'd3;

  // Register the input beat
  logic         ready_q;
  logic         handshake;
  logic         expect_first;
  logic [10:0]  beat_count;
  logic         in_valid;
  logic         in_first;
  logic         in_last;
  logic [10:0]  in_index;
  logic [255:0] in_data;
  logic [31:0]  in_keep;
  logic [15:0]  in_vrf;
  logic         input_clk;

  assign s_axis_tready = ready_q && !stall;
  assign handshake = s_axis_tvalid && s_axis_tready;
  assign pkt_admit = handshake && expect_first;

  clock_gate u_gate_input (
    .clk       (clk),
    .enable    (handshake),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (handshake) begin
      in_data <= s_axis_tdata;
      in_keep <= s_axis_tkeep;
      in_last <= s_axis_tlast;
      in_first <= expect_first;
      in_index <= beat_count;
      in_vrf <= s_axis_tuser;
    end
  end

  // Register the admission event for the counters and the fence
  always_ff @(posedge clk) begin
    if (reset) begin
      admit_event <= 1'b0;
    end else begin
      admit_event <= pkt_admit;
    end
  end

  // Register a source pause inside a packet
  // A beat held back delays its packet and every packet behind it on the egress, so the
  // credit must not run down in such a cycle. The pause is held through stall cycles,
  // in which the credit does not count, so that the next counted cycle still sees it.
  always_ff @(posedge clk) begin
    if (reset) begin
      source_pause <= 1'b0;
    end else if (!stall) begin
      source_pause <= !expect_first && !s_axis_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      expect_first <= 1'b1;
      beat_count <= '0;
    end else if (!stall) begin
      in_valid <= handshake;
      if (handshake) begin
        expect_first <= s_axis_tlast;
        beat_count <= s_axis_tlast ? 11'd0 : beat_count + 11'd1;
      end
    end
  end

  // Count the bytes of the beat
  logic [5:0] keep_count;

  always_comb begin
    keep_count = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (in_keep[i]) begin
        keep_count = 6'(i + 1);
      end
    end
  end

  // Read the IP header fields
  logic [3:0]  field_version;
  logic [3:0]  field_ihl;
  logic [15:0] field_total;
  logic [15:0] field_payload;
  logic        field_v6;
  logic        field_bad_header;
  logic [16:0] field_inner;

  assign field_version = in_data[7:4];
  assign field_ihl = in_data[3:0];
  assign field_total = {in_data[23:16], in_data[31:24]};
  assign field_payload = {in_data[39:32], in_data[47:40]};
  assign field_v6 = field_version == 4'd6;
  assign field_inner = field_v6 ? 17'd40 + {1'b0, field_payload} : {1'b0, field_total};

  always_comb begin
    field_bad_header = 1'b0;
    if (field_version != 4'd4 && field_version != 4'd6) begin
      field_bad_header = 1'b1;
    end
    if (field_version == 4'd4 && field_ihl < 4'd5) begin
      field_bad_header = 1'b1;
    end
    if (field_version == 4'd4 && field_total < {10'd0, field_ihl, 2'b00}) begin
      field_bad_header = 1'b1;
    end
  end

  // Charge the egress credit
  logic [16:0] charge_bytes;

  assign charge_bytes = field_inner + 17'd67;

  assign charge_pending = in_valid && in_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      charge_valid <= 1'b0;
    end else if (!stall) begin
      charge_valid <= charge_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && in_valid && in_first) begin
      charge <= 12'(charge_bytes >> 5);
    end
  end

  // Hold the packet fields
  logic         packet_v6;
  logic         packet_bad_header;
  logic [16:0]  packet_inner;
  logic [15:0]  packet_vrf;
  logic [127:0] packet_key;
  logic         packet_key_pending;
  logic         packet_short;

  always_ff @(posedge clk) begin
    if (!stall && in_valid && in_first) begin
      packet_v6 <= field_v6;
      packet_bad_header <= field_bad_header;
      packet_inner <= field_inner;
      packet_vrf <= in_vrf;
      if (field_v6) begin
        packet_key <= {64'd0, in_data[255:192]};
      end else begin
        packet_key <= {in_data[159:128], 16'hffff, 80'd0};
      end
      packet_short <= field_v6 || keep_count < 6'd20;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_key_pending <= 1'b0;
    end else if (!stall) begin
      packet_key_pending <= in_valid && in_first && in_last;
    end
  end

  // Complete the lookup key
  logic beat_one;

  assign beat_one = in_valid && in_index == 11'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      key_valid <= 1'b0;
    end else if (!stall) begin
      key_valid <= beat_one || packet_key_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && (beat_one || packet_key_pending)) begin
      key_vrf <= packet_vrf;
      key_v6 <= packet_v6;
      key_inner <= packet_inner;
      if (packet_key_pending) begin
        key <= packet_key;
        key_malformed <= packet_bad_header || packet_short;
      end else begin
        key <= packet_v6 ? {in_data[63:0], packet_key[63:0]} : packet_key;
        key_malformed <= packet_bad_header || (packet_v6 && in_last && keep_count < 6'd8);
      end
    end
  end

  // Write the payload
  assign write_valid = in_valid && !stall;
  assign write_data = in_data;
  assign write_keep = in_keep;
  assign write_last = in_last;

  // Check the stream length
  logic [16:0] stream_bytes;
  logic [16:0] expected_bytes;

  assign stream_bytes = {1'b0, in_index, 5'd0} + {11'd0, keep_count};
  assign expected_bytes = in_first ? field_inner : packet_inner;

  always_ff @(posedge clk) begin
    if (reset) begin
      end_valid <= 1'b0;
    end else if (!stall) begin
      end_valid <= in_valid && in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && in_valid && in_last) begin
      end_count <= keep_count;
      end_bad <= stream_bytes != expected_bytes;
    end
  end

  // Hold admission while a packet whose stream differs from its inner length ends
  // Such a packet was charged for its inner length, so the credit is set to its bound
  // in the cycle after end_bad, and until then no first beat may be admitted behind a
  // stream that ran past its inner length. The port's ready for the next cycle is decided
  // while the last beat is taken, so the port's beat is compared with the inner length in
  // that cycle and the result is kept for the cycle after. A one-beat packet is never
  // followed in the next cycle, so its own compare waits for the beat register.
  logic in_short;
  logic port_over;
  logic claim_over;
  logic claim_hold;

  assign in_short = field_version == 4'd4 && field_total[15:5] == 11'd0 && in_keep[field_total[4:0]];
  assign port_over = {1'b0, beat_count} > expected_bytes[16:5]
                     || ({1'b0, beat_count} == expected_bytes[16:5] && s_axis_tkeep[expected_bytes[4:0]]);

  always_ff @(posedge clk) begin
    if (reset) begin
      claim_over <= 1'b0;
    end else if (!stall) begin
      claim_over <= handshake && s_axis_tlast && !expect_first && port_over;
    end
  end

  assign claim_hold = (handshake && s_axis_tlast && !expect_first && port_over) || claim_over
                      || (in_valid && in_first && in_last && in_short) || (end_valid && end_bad);

  // Find where the walk starts
  // The walk never reads beat 0, since the first TCP field lies at byte 32 or
  // later and the first extension header at byte 40.
  logic [1:0] start_kind;
  logic [2:0] start_index;
  logic [7:0] start_position;

  always_comb begin
    start_kind = START_NONE;
    start_index = 3'd0;
    start_position = 8'd0;
    // One-beat packets carry no TCP field
    if (in_last) begin
      start_kind = START_NONE;
    end else if (field_version == 4'd4 && field_ihl >= 4'd5 && in_data[79:72] == 8'd6
                 && in_data[52:48] == 5'd0 && in_data[63:56] == 8'd0) begin
      if (field_ihl <= 4'd12) begin
        start_kind = START_FIELD;
        start_index = 3'(field_ihl - 4'd5);
        start_position = {2'b00, field_ihl, 2'b00} + 8'd12;
      end else begin
        start_kind = START_PASS;
        start_index = 3'(field_ihl - 4'd13);
        start_position = 8'd32;
      end
    end else if (field_v6 && in_data[55:48] == 8'd6) begin
      start_kind = START_FIELD;
      start_index = 3'd5;
      start_position = 8'd52;
    end else if (field_v6 && (in_data[55:48] == 8'd0 || in_data[55:48] == 8'd43 || in_data[55:48] == 8'd60)) begin
      start_kind = START_HEADER;
      start_index = 3'd2;
      start_position = 8'd40;
    end else if (field_v6 && in_data[55:48] == 8'd44) begin
      start_kind = START_HEADER;
      start_index = 3'd3;
      start_position = 8'd40;
    end
  end

  // Queue beats 1 to 4 for the walk
  function automatic logic [WALK_DEPTH-1:0] rotate(input logic [WALK_DEPTH-1:0] hot);
    return {hot[WALK_DEPTH-2:0], hot[WALK_DEPTH-1]};
  endfunction

  logic [WALK_DEPTH-1:0][255:0]      queue_data;
  logic [WALK_DEPTH-1:0][5:0]        queue_count;
  logic [WALK_DEPTH-1:0]             queue_end;
  logic [WALK_DEPTH-1:0][6:0]        queue_tag;
  logic [WALK_DEPTH-1:0]             queue_lap;
  logic [WALK_DEPTH-1:0]             queue_live;
  logic [WALK_DEPTH-1:0]             queue_scanned;
  logic [WALK_DEPTH-1:0][7:0][10:0]  queue_header;
  logic [WALK_DEPTH-1:0][31:0][8:0]  queue_option;
  logic [WALK_DEPTH-1:0][7:0][2:0]   queue_field;
  logic [WALK_DEPTH-1:0][6:0]        queue_pend_landing;
  logic [WALK_DEPTH-1:0]             queue_pend_bad;
  logic [WALK_DEPTH-1:0]             queue_pend_four;
  logic [2:0]                        queue_write;
  logic                              write_lap;
  logic [2:0]                        queue_fill;
  logic [WALK_DEPTH-1:0]             queue_release;
  logic [2:0]                        release_count;
  logic                              queue_push;
  logic [3:0]                        in_packet;

  assign queue_push = in_valid && !stall && in_index[10:3] == 8'd0 && in_index[2:0] != 3'd0 && in_index[2:0] < 3'd5;

  // Decide the TCP step at each place where a TCP data offset byte can stand
  // Each entry is {stop, syn, too deep}. A header ending beyond byte 159 is too
  // deep, and a data offset of 5 or less leaves no options to walk.
  logic [7:0][2:0] field_table;

  always_comb begin
    logic [7:0] place;
    logic [7:0] room;
    logic [3:0] offset;
    logic       syn;
    logic       deep;
    for (int f = 0; f < 8; f++) begin
      place = {in_index[2:0], 5'(4 * f)};
      room = (8'd172 - place) >> 2;
      offset = in_data[32 * f + 4 +: 4];
      syn = in_data[32 * f + 9] && keep_count > 6'(4 * f + 1);
      deep = syn && {4'd0, offset} > room;
      field_table[f] = {!syn || deep || offset <= 4'd5, syn, deep};
    end
  end

  // Scan the beat as it is queued
  logic [7:0][10:0] scan_header;
  logic [6:0]       scan_pend_landing;
  logic             scan_pend_bad;
  logic             scan_pend_four;
  logic [31:0][8:0] scan_option;
  logic             scan_pending;
  logic [2:0]       scan_slot;

  beat_scan u_scan (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push         (queue_push),
    .data         (in_data),
    .keep         (in_keep),
    .header_table (scan_header),
    .pend_landing (scan_pend_landing),
    .pend_bad     (scan_pend_bad),
    .pend_four    (scan_pend_four),
    .option_table (scan_option)
  );

  always_ff @(posedge clk) begin
    if (queue_push) begin
      scan_slot <= queue_write;
    end
  end

  // Gate each slot by the write pointer, and its option table by the scan slot
  for (genvar slot = 0; slot < WALK_DEPTH; slot++) begin : g_slot
    logic       slot_load;
    logic       option_load;
    logic [5:0] slot_clk;
    logic [3:0] option_clk;

    assign slot_load = queue_push && queue_write == 3'(slot);
    assign option_load = scan_pending && scan_slot == 3'(slot);

    for (genvar slice = 0; slice < 6; slice++) begin : g_slot_gate
      clock_gate u_gate (
        .clk       (clk),
        .enable    (slot_load),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (slot_clk[slice])
      );
    end

    for (genvar slice = 0; slice < 4; slice++) begin : g_option_gate
      clock_gate u_gate (
        .clk       (clk),
        .enable    (option_load),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (option_clk[slice])
      );
    end

    for (genvar slice = 0; slice < 4; slice++) begin : g_data
      logic [63:0] value;

      always_ff @(posedge slot_clk[slice]) begin
        value <= in_data[64 * slice +: 64];
      end

      assign queue_data[slot][64 * slice +: 64] = value;
    end

    logic [7:0][10:0] header;
    logic [5:0]       count;
    logic             last;
    logic [6:0]       tag;
    logic             lap;
    logic [7:0][2:0]  field;
    logic [6:0]       pend_landing;
    logic             pend_bad;
    logic             pend_four;

    always_ff @(posedge slot_clk[4]) begin
      header <= scan_header;
    end

    always_ff @(posedge slot_clk[5]) begin
      count <= keep_count;
      last <= in_last || in_index[2:0] == 3'd4;
      tag <= {in_packet, in_index[2:0]};
      lap <= write_lap;
      field <= field_table;
      pend_landing <= scan_pend_landing;
      pend_bad <= scan_pend_bad;
      pend_four <= scan_pend_four;
    end

    assign queue_header[slot] = header;
    assign queue_count[slot] = count;
    assign queue_end[slot] = last;
    assign queue_tag[slot] = tag;
    assign queue_lap[slot] = lap;
    assign queue_field[slot] = field;
    assign queue_pend_landing[slot] = pend_landing;
    assign queue_pend_bad[slot] = pend_bad;
    assign queue_pend_four[slot] = pend_four;

    for (genvar slice = 0; slice < 4; slice++) begin : g_option
      logic [7:0][8:0] value;

      always_ff @(posedge option_clk[slice]) begin
        value <= scan_option[8 * slice +: 8];
      end

      assign queue_option[slot][8 * slice +: 8] = value;
    end
  end

  // Count packets and slots
  always_comb begin
    release_count = '0;
    for (int s = 0; s < WALK_DEPTH; s++) begin
      release_count = release_count + 3'(queue_release[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      write_lap <= 1'b0;
      queue_fill <= '0;
      queue_live <= '0;
      queue_scanned <= '0;
      scan_pending <= 1'b0;
      in_packet <= '0;
    end else begin
      scan_pending <= queue_push;
      queue_fill <= queue_fill + 3'(queue_push) - release_count;
      for (int s = 0; s < WALK_DEPTH; s++) begin
        if (queue_push && queue_write == 3'(s)) begin
          queue_live[s] <= 1'b1;
          queue_scanned[s] <= 1'b0;
        end else begin
          if (queue_release[s]) begin
            queue_live[s] <= 1'b0;
          end
          if (scan_pending && scan_slot == 3'(s)) begin
            queue_scanned[s] <= 1'b1;
          end
        end
      end
      if (queue_push) begin
        queue_write <= queue_write == 3'(WALK_DEPTH - 1) ? 3'd0 : queue_write + 3'd1;
        write_lap <= write_lap ^ (queue_write == 3'(WALK_DEPTH - 1));
      end
      if (in_valid && !stall && in_last) begin
        in_packet <= in_packet + 4'd1;
      end
    end
  end

  // Queue the start of each packet
  logic [START_DEPTH-1:0][1:0] start_kinds;
  logic [START_DEPTH-1:0][2:0] start_indexes;
  logic [START_DEPTH-1:0][7:0] start_positions;
  logic [START_DEPTH-1:0][2:0] start_slots;
  logic [START_DEPTH-1:0]      start_laps;
  logic [1:0]                  start_read;
  logic [1:0]                  start_write;
  logic [2:0]                  start_count;
  logic                        start_push;
  logic                        start_pop;

  assign start_push = in_valid && in_first && !stall;

  always_ff @(posedge clk) begin
    if (start_push) begin
      start_kinds[start_write] <= start_kind;
      start_indexes[start_write] <= start_index;
      start_positions[start_write] <= start_position;
      start_slots[start_write] <= queue_write;
      start_laps[start_write] <= write_lap;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_read <= '0;
      start_write <= '0;
      start_count <= '0;
    end else begin
      if (start_push) begin
        start_write <= start_write + 2'd1;
      end
      if (start_pop) begin
        start_read <= start_read + 2'd1;
      end
      start_count <= start_count + 3'(start_push) - 3'(start_pop);
    end
  end

  // Decode the oldest start for the walk
  logic                  head_valid;
  logic                  head_walks;
  logic [1:0]            head_kind;
  logic [WALK_DEPTH-1:0] head_slot;
  logic                  head_lap;
  logic [7:0]            head_header;
  logic [7:0]            head_field;
  logic [7:0]            head_position;
  logic [7:0]            head_target;

  assign head_valid = start_count != 3'd0;
  assign head_kind = start_kinds[start_read];
  assign head_walks = head_kind != START_NONE;
  assign head_position = start_positions[start_read];
  assign head_lap = start_laps[start_read];
  assign head_target = {3'b010, start_indexes[start_read], 2'b00};

  always_comb begin
    head_slot = '0;
    head_slot[start_slots[start_read]] = 1'b1;
    head_header = '0;
    head_header[start_indexes[start_read]] = head_kind == START_HEADER;
    head_field = '0;
    head_field[start_indexes[start_read]] = head_kind == START_FIELD;
  end

  // Walk state
  // The walk stands in one table of one slot at a time: an option offset, an
  // extension header entry, a TCP field place (byte 4f of the beat) or a pass
  // across a beat. Each is kept one-hot, and the position in the packet is
  // kept beside it for the compares, so that a step is a select. A pass target
  // counts from the beat before the one that the walk stands in.
  logic [WALK_DEPTH-1:0] walk_slot;
  logic                  walk_lap;
  logic [3:0]            walk_packet;
  logic [7:0]            walk_position;
  logic                  walk_idle;
  logic                  walk_in_option;
  logic                  walk_in_header;
  logic                  walk_in_field;
  logic                  walk_in_pass;
  logic [7:0]            walk_field;
  logic [7:0]            walk_target;
  logic [1:0]            walk_class;
  logic [7:0]            walk_option_end;
  logic                  walk_syn_flag;
  logic [7:0]            walk_csum_position;
  logic [15:0]           walk_csum_value;
  logic                  walk_csum_late;

  // Keep the selects of the table entries decoded for each slot, and a copy of
  // the slot for the MSS window, so that every select line drives one entry.
  logic [WALK_DEPTH-1:0][31:0] option_select;
  logic [WALK_DEPTH-1:0][7:0]  header_select;
  logic [WALK_DEPTH-1:0][7:0]  field_select;
  logic [WALK_DEPTH-1:0]       window_slot;

  // Find the slot that the walk needs and the one after it
  // A slot written in the walk's lap of the ring holds the beat it expects.
  logic [WALK_DEPTH-1:0] walk_slot_ahead;
  logic                  walk_lap_ahead;
  logic [2:0]            beat_now;
  logic [2:0]            beat_ahead;
  logic [WALK_DEPTH-1:0] here_match;
  logic [WALK_DEPTH-1:0] ahead_match;
  logic                  here_data;
  logic                  here_scanned;
  logic                  here_end;
  logic                  ahead_data;
  logic [6:0]            ahead_pend_landing;
  logic                  ahead_pend_bad;
  logic                  ahead_pend_four;

  assign walk_slot_ahead = rotate(walk_slot);
  assign walk_lap_ahead = walk_lap ^ walk_slot[WALK_DEPTH-1];
  assign beat_now = walk_position[7:5];
  assign beat_ahead = beat_now + 3'd1;

  always_comb begin
    for (int s = 0; s < WALK_DEPTH; s++) begin
      here_match[s] = queue_live[s] && queue_lap[s] == walk_lap;
      ahead_match[s] = queue_live[s] && queue_lap[s] == walk_lap_ahead;
    end
  end

  assign here_data = (walk_slot & here_match) != '0;
  assign here_scanned = (walk_slot & here_match & queue_scanned) != '0;
  assign here_end = (walk_slot & queue_end) != '0;
  assign ahead_data = (walk_slot_ahead & ahead_match) != '0;

  always_comb begin
    ahead_pend_landing = '0;
    ahead_pend_bad = 1'b0;
    ahead_pend_four = 1'b0;
    for (int s = 0; s < WALK_DEPTH; s++) begin
      if (walk_slot_ahead[s]) begin
        ahead_pend_landing = ahead_pend_landing | queue_pend_landing[s];
        ahead_pend_bad = ahead_pend_bad | queue_pend_bad[s];
        ahead_pend_four = ahead_pend_four | queue_pend_four[s];
      end
    end
  end

  // Release the slots that the walk has passed
  logic [3:0] packet_age [WALK_DEPTH];

  always_comb begin
    for (int s = 0; s < WALK_DEPTH; s++) begin
      packet_age[s] = walk_packet - queue_tag[s][6:3];
      queue_release[s] = queue_live[s]
                      && ((packet_age[s] != 4'd0 && !packet_age[s][3])
                          || (packet_age[s] == 4'd0 && queue_tag[s][2:0] < beat_now));
    end
  end

  // Select the entry that the walk stands on
  logic [8:0]  option_pick;
  logic [8:0]  jump_pick;
  logic [10:0] header_pick;
  logic [3:0]  field_offset;
  logic        field_stop;
  logic        field_syn;
  logic        field_deep;
  logic [15:0] csum_pick;
  logic [7:0]  csum_select;

  assign csum_select = {walk_field[6:0], walk_csum_late};

  always_comb begin
    option_pick = '0;
    jump_pick = '0;
    header_pick = '0;
    field_offset = '0;
    field_stop = 1'b0;
    field_syn = 1'b0;
    field_deep = 1'b0;
    csum_pick = '0;
    for (int s = 0; s < WALK_DEPTH; s++) begin
      logic [8:0]  slot_option;
      logic [8:0]  slot_jump;
      logic [10:0] slot_header;
      logic [6:0]  slot_field;
      logic [15:0] slot_csum;
      slot_option = '0;
      slot_jump = '0;
      slot_header = '0;
      slot_field = '0;
      slot_csum = '0;
      for (int e = 0; e < 32; e++) begin
        if (option_select[s][e]) begin
          slot_option = slot_option | queue_option[s][e];
        end
      end
      for (int f = 0; f < 6; f++) begin
        if (field_select[s][f]) begin
          slot_jump = slot_jump | queue_option[s][4 * f + 8];
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (header_select[s][i]) begin
          slot_header = slot_header | queue_header[s][i];
        end
        if (field_select[s][i]) begin
          slot_field = slot_field | {queue_data[s][32 * i + 4 +: 4], queue_field[s][i]};
        end
        if (csum_select[i]) begin
          slot_csum = slot_csum | {queue_data[s][32 * i +: 8], queue_data[s][32 * i + 8 +: 8]};
        end
      end
      option_pick = option_pick | slot_option;
      jump_pick = jump_pick | slot_jump;
      header_pick = header_pick | slot_header;
      {field_offset, field_stop, field_syn, field_deep} = {field_offset, field_stop, field_syn, field_deep} | slot_field;
      if (window_slot[s]) begin
        csum_pick = csum_pick | slot_csum;
      end
    end
  end

  // Measure the TCP header and the end of the options from registers
  logic       past_end;
  logic [7:0] field_base;
  logic [7:0] field_end;
  logic [7:0] field_csum_position;
  logic [4:0] field_jump_offset;
  logic [7:0] pend_target;

  assign past_end = walk_position >= walk_option_end;

  // Count the option end from byte 0 of the walk's beat, for the compares with a landing
  // A landing comes late from the option select, so it is compared with this early
  // count instead of being added to the beat's position.
  logic signed [9:0] end_here;
  logic              end_open;
  logic [2:0]        mss_fits;

  assign end_here = $signed({2'b00, walk_option_end}) - $signed({2'b00, beat_now, 5'd0});
  assign end_open = end_here <= 10'sd32;
  for (genvar place = 29; place < 32; place++) begin : g_mss_fits
    assign mss_fits[place - 29] = end_here >= $signed(10'(place + 4));
  end
  assign field_base = walk_position - 8'd12;
  assign field_end = field_base + {2'b00, field_offset, 2'b00};
  assign field_csum_position = walk_field[7] ? {beat_ahead, 5'd0} : walk_position + 8'd4;
  assign field_jump_offset = walk_position[4:0] + 5'd8;
  assign pend_target = {1'b0, ahead_pend_landing} + 8'd32;

  // Take one walk step
  // Each kind of entry gives its own outcome, and the walk's one-hot kind
  // selects one, so that no outcome waits for another.
  typedef struct packed {
    logic                  go;
    logic                  done;
    logic                  syn;
    logic                  deep;
    logic                  candidate;
    logic [4:0]            offset;
    logic                  in_option;
    logic                  in_header;
    logic                  in_field;
    logic                  in_pass;
    logic [31:0]           option;
    logic [7:0]            header;
    logic [7:0]            field;
    logic [7:0]            target;
    logic [1:0]            class_next;
    logic [7:0]            position;
    logic                  move;
  } step_t;

  step_t option_step;
  step_t field_step;
  step_t header_step;
  step_t pass_step;
  step_t idle_step;
  step_t step;
  logic  step_take;
  logic  step_finish;
  logic  step_load;

  // Cross the rest of the beat by its option scan
  // The step also waits for the next beat unless this one ends the packet, since
  // an option may read its first bytes. It goes without that beat when no option
  // that the walk could still take needs it: when the walk is past the option
  // end, stops on an option other than an MSS option from byte 29 on that ends
  // within the TCP header, lands at or past the option end, or stands on a kind
  // in byte 31 whose length byte lies past the option end. The walk then never
  // waits for a beat beyond the TCP header.
  always_comb begin
    logic       stop;
    logic       mss;
    logic [6:0] landing;
    logic       landing_past;
    logic       mss_ahead;
    logic       pend_past;
    logic       stop_here;
    {stop, mss, landing} = option_pick;
    landing_past = landing[6:5] == 2'd0 ? end_open : $signed({3'b000, landing}) >= end_here;
    mss_ahead = mss && landing[4:0] > 5'd28 && mss_fits[landing[1:0] - 2'd1];
    pend_past = $signed({2'b00, pend_target}) >= end_here;
    stop_here = past_end || (stop && !mss_ahead) || (!stop && landing_past);
    option_step = '0;
    option_step.go = here_scanned && (here_end || ahead_data || stop_here);
    option_step.syn = walk_syn_flag;
    option_step.offset = landing[4:0];
    option_step.position = {beat_ahead, landing[4:0]};
    option_step.move = 1'b1;
    option_step.target = {1'b0, landing};
    option_step.class_next = CLASS_OPTION;
    if (past_end) begin
      option_step.done = 1'b1;
    end else if (stop) begin
      option_step.done = 1'b1;
      option_step.candidate = mss;
    end else if (landing_past) begin
      option_step.done = 1'b1;
    end else if (landing[6:5] == 2'd0) begin
      // The length byte is byte 0 of the next beat, decoded when it was queued
      option_step.offset = 5'd31;
      option_step.position = {beat_ahead, ahead_pend_landing[4:0]};
      option_step.target = pend_target;
      if (here_end || ahead_pend_bad) begin
        option_step.done = 1'b1;
      end else if (mss && ahead_pend_four) begin
        option_step.done = 1'b1;
        option_step.candidate = 1'b1;
      end else if (pend_past) begin
        option_step.done = 1'b1;
      end else if (ahead_pend_landing[6:5] == 2'd0) begin
        option_step.in_option = 1'b1;
        option_step.option[ahead_pend_landing[4:0]] = 1'b1;
      end else begin
        option_step.in_pass = 1'b1;
        option_step.position = {beat_ahead, 5'd0};
      end
    end else if (here_end) begin
      option_step.done = 1'b1;
    end else if (!landing[6]) begin
      option_step.in_option = 1'b1;
      option_step.option[landing[4:0]] = 1'b1;
    end else begin
      option_step.in_pass = 1'b1;
      option_step.position = {beat_ahead, 5'd0};
    end
  end

  // Read the TCP fields, then cross the first options in the same step
  // The step only crosses options that leave the beat. Otherwise it stops on the
  // first option, whose entry the next step reads with the option end in its register.
  // Options that end at or past the option end finish the walk here.
  always_comb begin
    logic       stop;
    logic [6:0] landing;
    logic       landing_past;
    stop = jump_pick[8];
    landing = jump_pick[6:0];
    landing_past = {1'b0, beat_now, 5'd0} + {2'b00, landing} >= {1'b0, field_end};
    field_step = '0;
    field_step.go = here_data;
    field_step.syn = field_syn;
    field_step.deep = field_deep;
    field_step.done = field_stop;
    field_step.in_option = 1'b1;
    field_step.class_next = CLASS_OPTION;
    field_step.target = {1'b0, landing};
    if (walk_field[7:6] != 2'b00) begin
      // The options start in the next beat
      field_step.done = field_stop || here_end;
      field_step.option[4] = walk_field[7];
      field_step.option[0] = walk_field[6];
      field_step.position = {beat_ahead, 2'b00, walk_field[7], 2'b00};
      field_step.move = 1'b1;
    end else if (here_scanned && !stop && landing[6:5] != 2'd0) begin
      field_step.done = field_stop || here_end || landing_past;
      field_step.move = 1'b1;
      if (!landing[6]) begin
        field_step.option[landing[4:0]] = 1'b1;
        field_step.position = {beat_ahead, landing[4:0]};
      end else begin
        field_step.in_option = 1'b0;
        field_step.in_pass = 1'b1;
        field_step.position = {beat_ahead, 5'd0};
      end
    end else begin
      for (int f = 0; f < 6; f++) begin
        field_step.option[4 * f + 8] = walk_field[f];
      end
      field_step.position = {beat_now, field_jump_offset};
    end
  end

  // Cross the extension headers of this beat
  always_comb begin
    logic       done;
    logic       tcp;
    logic       fragment;
    logic [7:0] landing;
    {done, tcp, fragment, landing} = header_pick;
    header_step = '0;
    header_step.go = here_data;
    header_step.target = landing;
    header_step.class_next = tcp ? CLASS_FIELD : (fragment ? CLASS_FRAGMENT : CLASS_GENERIC);
    header_step.position = {beat_ahead, landing[4:0]};
    header_step.move = 1'b1;
    if (done) begin
      header_step.done = 1'b1;
    end else if (landing[7:5] == 3'd0) begin
      header_step.in_field = 1'b1;
      header_step.field[landing[4:2]] = 1'b1;
      header_step.position = {beat_now, landing[4:0]};
      header_step.move = 1'b0;
    end else if (here_end) begin
      header_step.done = 1'b1;
    end else if (landing[7:5] == 3'd1) begin
      header_step.in_field = tcp;
      header_step.in_header = !tcp;
      header_step.field[landing[4:2]] = tcp;
      header_step.header[{landing[4:3], fragment}] = !tcp;
    end else begin
      header_step.in_pass = 1'b1;
      header_step.position = {beat_ahead, 5'd0};
    end
  end

  // Pass a beat on the way to a landing further on
  always_comb begin
    pass_step = '0;
    pass_step.go = here_data;
    pass_step.syn = walk_syn_flag;
    pass_step.done = past_end || here_end;
    pass_step.target = walk_target - 8'd32;
    pass_step.class_next = walk_class;
    pass_step.position = {beat_ahead, walk_target[4:0]};
    pass_step.move = 1'b1;
    if (walk_target[7:5] != 3'd2) begin
      pass_step.in_pass = 1'b1;
      pass_step.position = {beat_ahead, 5'd0};
    end else begin
      case (walk_class)
        CLASS_OPTION: begin
          pass_step.in_option = 1'b1;
          pass_step.option[walk_target[4:0]] = 1'b1;
        end
        CLASS_FIELD: begin
          pass_step.in_field = 1'b1;
          pass_step.field[walk_target[4:2]] = 1'b1;
        end
        default: begin
          pass_step.in_header = 1'b1;
          pass_step.header[{walk_target[4:3], walk_class[0]}] = 1'b1;
        end
      endcase
    end
  end

  // Take the next packet, or finish a packet that needs no walk
  always_comb begin
    idle_step = '0;
    idle_step.go = head_valid;
    idle_step.done = head_valid && !head_walks;
  end

  always_comb begin
    step = ({$bits(step_t){walk_in_option}} & option_step)
         | ({$bits(step_t){walk_in_field}} & field_step)
         | ({$bits(step_t){walk_in_header}} & header_step)
         | ({$bits(step_t){walk_in_pass}} & pass_step)
         | ({$bits(step_t){walk_idle}} & idle_step);
  end

  // The walk does not hold for the stall, because only the result queue lies behind it
  assign step_take = step.go;
  assign step_finish = step_take && step.done;
  assign step_load = (walk_idle || step.done) && head_valid && head_walks;
  assign start_pop = step_take && head_valid && (walk_idle || (step.done && head_walks));

  // Form the next walk state
  logic                  next_idle;
  logic                  next_in_option;
  logic                  next_in_header;
  logic                  next_in_field;
  logic                  next_in_pass;
  logic [31:0]           next_option;
  logic [7:0]            next_header;
  logic [7:0]            next_field;
  logic [7:0]            next_position;
  logic [WALK_DEPTH-1:0] next_slot;
  logic                  next_lap;

  always_comb begin
    next_idle = 1'b0;
    next_in_option = step.in_option;
    next_in_header = step.in_header;
    next_in_field = step.in_field;
    next_in_pass = step.in_pass;
    next_option = step.option;
    next_header = step.header;
    next_field = step.field;
    next_position = step.position;
    next_slot = step.move ? walk_slot_ahead : walk_slot;
    next_lap = step.move ? walk_lap_ahead : walk_lap;
    if (step_load) begin
      next_in_option = 1'b0;
      next_in_header = head_kind == START_HEADER;
      next_in_field = head_kind == START_FIELD;
      next_in_pass = head_kind == START_PASS;
      next_option = '0;
      next_header = head_header;
      next_field = head_field;
      next_position = head_position;
      next_slot = head_slot;
      next_lap = head_lap;
    end else if (step.done || walk_idle) begin
      next_idle = 1'b1;
      next_in_option = 1'b0;
      next_in_header = 1'b0;
      next_in_field = 1'b0;
      next_in_pass = 1'b0;
      next_option = '0;
      next_header = '0;
      next_field = '0;
      next_position = '0;
      next_slot = walk_slot;
      next_lap = walk_lap;
    end
  end

  // Update the walk registers
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_idle <= 1'b1;
      walk_in_option <= 1'b0;
      walk_in_header <= 1'b0;
      walk_in_field <= 1'b0;
      walk_in_pass <= 1'b0;
      walk_field <= '0;
      walk_packet <= '0;
      walk_position <= '0;
      walk_slot <= WALK_DEPTH'(1);
      walk_lap <= 1'b0;
      option_select <= '0;
      header_select <= '0;
      field_select <= '0;
      window_slot <= WALK_DEPTH'(1);
    end else if (step_take) begin
      walk_idle <= next_idle;
      walk_in_option <= next_in_option;
      walk_in_header <= next_in_header;
      walk_in_field <= next_in_field;
      walk_in_pass <= next_in_pass;
      walk_field <= next_field;
      walk_position <= next_position;
      walk_slot <= next_slot;
      walk_lap <= next_lap;
      for (int s = 0; s < WALK_DEPTH; s++) begin
        option_select[s] <= next_slot[s] ? next_option : '0;
        header_select[s] <= next_slot[s] ? next_header : '0;
        field_select[s] <= next_slot[s] ? next_field : '0;
      end
      window_slot <= next_slot;
      if (step.done) begin
        walk_packet <= walk_packet + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_take) begin
      if (step_load) begin
        walk_target <= head_target;
        walk_class <= CLASS_FIELD;
        walk_option_end <= 8'd255;
        walk_syn_flag <= 1'b0;
        walk_csum_late <= 1'b0;
      end else begin
        walk_target <= step.target;
        walk_class <= step.class_next;
        walk_syn_flag <= step.syn;
        walk_csum_late <= walk_in_field && walk_field[7];
        if (walk_in_field) begin
          walk_option_end <= field_end;
          walk_csum_position <= field_csum_position;
        end
        if (walk_in_field || walk_csum_late) begin
          walk_csum_value <= csum_pick;
        end
      end
    end
  end

  // Read the MSS value in the step that finds it
  logic [279:0] here_window;
  logic [5:0]   here_count;
  logic [5:0]   ahead_count;
  logic         result_push;
  logic         result_carried;
  logic         result_found_now;
  logic [7:0]   result_position;
  logic [8:0]   result_limit;
  logic [15:0]  result_old_mss_now;
  logic [7:0]   result_csum_position_now;
  logic [15:0]  result_csum_value_now;

  always_comb begin
    here_window = '0;
    here_count = '0;
    ahead_count = '0;
    for (int s = 0; s < WALK_DEPTH; s++) begin
      if (window_slot[s]) begin
        here_window[255:0] = here_window[255:0] | queue_data[s];
        here_count = here_count | queue_count[s];
      end
      if (window_slot[(s + WALK_DEPTH - 1) % WALK_DEPTH]) begin
        here_window[279:256] = here_window[279:256] | queue_data[s][23:0];
        ahead_count = ahead_count | queue_count[s];
      end
    end
  end

  assign result_push = step_finish;
  assign result_position = {beat_now, step.offset};
  assign result_limit = {1'b0, result_position} + 9'd4;
  assign result_carried = step.offset <= 5'd28 ? here_count > 6'(step.offset) + 6'd3
                                               : !here_end && ahead_count > 6'(step.offset) - 6'd29;
  assign result_found_now = step.candidate && result_carried && result_limit <= {1'b0, walk_option_end};
  assign result_old_mss_now = {here_window[8 * (32'(step.offset) + 2) +: 8], here_window[8 * (32'(step.offset) + 3) +: 8]};
  assign result_csum_position_now = walk_in_field ? field_csum_position : walk_csum_position;
  assign result_csum_value_now = walk_in_field || walk_csum_late ? csum_pick : walk_csum_value;

  // Queue the walk results
  logic [RESULT_DEPTH-1:0]       result_syn;
  logic [RESULT_DEPTH-1:0]       result_found;
  logic [RESULT_DEPTH-1:0]       result_too_deep;
  logic [RESULT_DEPTH-1:0][7:0]  result_mss_offset;
  logic [RESULT_DEPTH-1:0][7:0]  result_csum_offset;
  logic [RESULT_DEPTH-1:0][15:0] result_old_mss;
  logic [RESULT_DEPTH-1:0][15:0] result_old_csum;
  logic [2:0]                    result_read;
  logic [2:0]                    result_write;
  logic [3:0]                    result_fill;

  // Write the free slot in every cycle and advance only on a push, so the
  // late walk decision steers the pointer and not the slot's enables.
  always_ff @(posedge clk) begin
    if (result_fill != 4'(RESULT_DEPTH)) begin
      result_syn[result_write] <= step.syn;
      result_found[result_write] <= result_found_now;
      result_too_deep[result_write] <= step.deep;
      result_mss_offset[result_write] <= result_position + 8'd2;
      result_csum_offset[result_write] <= result_csum_position_now;
      result_old_mss[result_write] <= result_old_mss_now;
      result_old_csum[result_write] <= result_csum_value_now;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_read <= '0;
      result_write <= '0;
      result_fill <= '0;
    end else begin
      if (result_push) begin
        result_write <= result_write + 3'd1;
      end
      if (walk_pop) begin
        result_read <= result_read + 3'd1;
      end
      result_fill <= result_fill + 4'(result_push) - 4'(walk_pop);
    end
  end

  assign walk_valid = result_fill != 4'd0;
  assign walk_syn = result_syn[result_read];
  assign walk_found = result_found[result_read];
  assign walk_too_deep = result_too_deep[result_read];
  assign walk_mss_offset = result_mss_offset[result_read];
  assign walk_csum_offset = result_csum_offset[result_read];
  assign walk_old_mss = result_old_mss[result_read];
  assign walk_old_csum = result_old_csum[result_read];

  // Count packets still in the walk
  // A first beat waits while an older packet than the previous one is still
  // walking, so a long option walk delays the ingress and not the readout. With
  // two older packets let through, a wait for the walk that came after the next
  // packet's admission could take that packet to 19 cycles.
  logic [3:0] walk_pending;
  logic [3:0] walk_pending_next;
  logic [3:0] walk_pending_up;
  logic [3:0] walk_pending_down;

  // Select among the three counts, since the admission is late
  assign walk_pending_up = walk_pending + 4'd1;
  assign walk_pending_down = walk_pending - 4'd1;
  assign walk_pending_next = pkt_admit == result_push ? walk_pending
                           : pkt_admit ? walk_pending_up : walk_pending_down;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_pending <= '0;
    end else begin
      walk_pending <= walk_pending_next;
    end
  end

  // Decide the ready for the next cycle
  function automatic logic walked_beat(input logic [10:0] index);
    return index[10:3] == 8'd0 && index[2:0] != 3'd0 && index[2:0] < 3'd5;
  endfunction

  logic        expect_first_next;
  logic        threshold_ok;
  logic [10:0] beat_count_next;
  logic [2:0]  queue_incoming;
  logic        buffer_ok;
  logic        room_ok;
  logic        ready_first;
  logic        ready_other;
  logic        ready_next;

  assign expect_first_next = handshake ? s_axis_tlast : expect_first;
  assign beat_count_next = !handshake ? beat_count : s_axis_tlast ? 11'd0 : beat_count + 11'd1;
  assign queue_incoming = 3'(queue_push) + 3'(handshake && walked_beat(beat_count)) + 3'(walked_beat(beat_count_next));
  // Compare the buffer count with constants, since it and the handshake come late
  assign buffer_ok = in_valid && handshake ? buffer_count <= 7'd61
                   : in_valid || handshake ? buffer_count <= 7'd62 : buffer_count <= 7'd63;
  assign room_ok = buffer_ok && {1'b0, queue_fill} + {1'b0, queue_incoming} <= 4'(WALK_DEPTH);
  // Compare the length with the bound of each slack
  // A packet fits a slack of s cycles when its charge is s cycles or less, so an
  // IPv4 packet may hold 32s - 36 bytes and an IPv6 payload 32s - 76.
  logic [6:0] length_fits;
  logic [2:0] fits_gained;

  for (genvar cycles = 0; cycles < 7; cycles++) begin : g_fits
    localparam int V4_BYTES = cycles < 2 ? 0 : 32 * cycles - 36;
    localparam int V6_BYTES = cycles < 3 ? 0 : 32 * cycles - 76;

    assign length_fits[cycles] = field_v6 ? cycles >= 3 && field_payload <= 16'(V6_BYTES)
                                          : cycles >= 2 && field_total <= 16'(V4_BYTES);
  end

  // Select the slack for each gain, and the gain, which comes late, last
  for (genvar gain = 0; gain < 3; gain++) begin : g_gain
    logic [3:0] raised;
    logic [2:0] cycles;

    assign raised = threshold_slack + 4'(gain);
    assign cycles = raised < 4'd2 ? 3'd0 : raised > 4'd8 ? 3'd6 : 3'(raised - 4'd2);
    assign fits_gained[gain] = length_fits[cycles];
  end

  assign threshold_ok = threshold_gain[1] ? fits_gained[2] : threshold_gain[0] ? fits_gained[1] : fits_gained[0];

  // Let the egress credit, which comes late, choose between two readies formed early
  assign ready_first = room_ok && (!expect_first_next
                       || (!pkt_admit && walk_pending < 4'd2 && !(in_valid && in_first && !threshold_ok)));
  assign ready_other = room_ok && !expect_first_next;
  assign ready_next = first_allow && !claim_hold ? ready_first : ready_other;

  // Keep the port closed from the early reset until the logic reset ends
  always_ff @(posedge clk) begin
    if (reset_early || reset) begin
      ready_q <= 1'b0;
    end else if (!stall) begin
      ready_q <= ready_next;
    end
  end

endmodule
