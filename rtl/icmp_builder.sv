// ICMP reply builder

module icmp_builder (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // First beats of a dropped oversized packet
  input  logic         icmp_beat_valid,
  input  logic         icmp_beat_first,
  input  logic         icmp_beat_last,
  input  logic [255:0] icmp_beat_data,
  input  logic [31:0]  icmp_beat_keep,
  input  logic         icmp_v6,
  input  logic [15:0]  icmp_mtu,
  input  logic [15:0]  icmp_vrf,

  // Configuration (lite_clk registers, static under traffic)
  input  logic [7:0]   icmp_ttl,
  input  logic [31:0]  icmp_source_v4,
  input  logic [127:0] icmp_source_v6,

  // ICMP stream to the host
  output logic [63:0]  icmp_axis_tdata,
  output logic [7:0]   icmp_axis_tkeep,
  output logic         icmp_axis_tlast,
  output logic [15:0]  icmp_axis_tuser,
  output logic         icmp_axis_tvalid,
  input  logic         icmp_axis_tready,

  // Events
  output logic         ev_icmp_sent,
  output logic         ev_icmp_no_room
);

  localparam int BUFFER_WORDS = 128;
  localparam int MESSAGES     = 21;
  localparam int OUTPUT_SLOTS = 3;

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    DECIDE,
    BODY,
    SETTLE,
    FINAL,
    FOLD,
    HEAD
  } build_state_t;

  function automatic logic [6:0] keep_count(input logic [31:0] keep);
    logic [6:0] count;
    count = 7'd0;
    for (int i = 0; i < 32; i++)
      count = count + {6'd0, keep[i]};
    return count;
  endfunction

  function automatic logic [255:0] keep_bytes(input logic [255:0] data, input logic [31:0] keep);
    logic [255:0] masked;
    for (int i = 0; i < 32; i++)
      masked[8*i +: 8] = keep[i] ? data[8*i +: 8] : 8'd0;
    return masked;
  endfunction

  // Network-order sum of the four 16-bit words of a buffer word
  function automatic logic [17:0] word_sum(input logic [63:0] word);
    logic [17:0] sum;
    sum = 18'd0;
    for (int i = 0; i < 4; i++)
      sum = sum + {2'd0, word[16*i +: 8], word[16*i+8 +: 8]};
    return sum;
  endfunction

  // Four words to a sum word and a carry word, whose total is the sum of the four
  function automatic logic [39:0] carry_save(input logic [19:0] a, input logic [19:0] b,
                                             input logic [19:0] c, input logic [19:0] d);
    logic [19:0] first_sum;
    logic [19:0] first_carry;
    logic [19:0] second_sum;
    logic [19:0] second_carry;
    first_sum    = a ^ b ^ c;
    first_carry  = ((a & b) | (a & c) | (b & c)) << 1;
    second_sum   = first_sum ^ first_carry ^ d;
    second_carry = ((first_sum & first_carry) | (first_sum & d) | (first_carry & d)) << 1;
    return {second_carry, second_sum};
  endfunction

  function automatic logic [15:0] checksum_fold(input logic [23:0] sum);
    logic [16:0] first;
    logic [15:0] second;
    first  = {1'b0, sum[15:0]} + {9'd0, sum[23:16]};
    second = first[15:0] + {15'd0, first[16]};
    return ~second;
  endfunction

  build_state_t state;

  logic         discarding;
  logic         is_v6;
  logic [15:0]  mtu;
  logic [15:0]  vrf;
  logic [7:0]   ttl;
  logic [127:0] source;
  logic [543:0] body;
  logic [6:0]   quote_length;
  logic [3:0]   body_words;
  logic [3:0]   word_index;
  logic [6:0]   base;
  logic [7:0]   free_words;
  logic [23:0]  body_sum;
  logic [19:0]  address_level_one [8];
  logic [19:0]  address_level_two [4];
  logic [19:0]  address_save [2];
  logic [19:0]  address_sum;
  logic [20:0]  ip_sum;
  logic [23:0]  icmp_sum;
  logic [15:0]  ip_checksum;
  logic [15:0]  icmp_checksum;
  logic         push_pending;
  logic [6:0]   push_bytes;
  logic [15:0]  push_vrf;

  logic         ram_ce;
  logic         ram_we;
  logic [6:0]   ram_addr;
  logic [63:0]  ram_wdata;
  logic [63:0]  ram_rdata;
  logic         ram_body_write;

  logic [255:0] beat_masked;
  logic [6:0]   body_bytes;
  logic [3:0]   body_words_needed;
  logic [3:0]   header_words;
  logic [4:0]   message_words;
  logic [6:0]   message_bytes;
  logic         room;
  logic         writing;
  logic         last_body_word;
  logic         last_header_word;
  logic [63:0]  body_word;
  logic [63:0]  header_word;
  logic [7:0]   header_byte [48];
  logic [15:0]  address_word [16];
  logic         beat_taken_first;
  logic         beat_taken_rest;
  logic         output_taken;
  logic         output_taken_q;
  logic         busy_drop;
  logic         room_drop;
  logic [1:0]   drops_owed;

  assign beat_masked = keep_bytes(icmp_beat_data, icmp_beat_keep);

  // Size the message
  assign header_words      = is_v6 ? 4'd6 : 4'd3;
  assign body_bytes        = quote_length + (is_v6 ? 7'd0 : 7'd4);
  assign body_words_needed = 4'((body_bytes + 7'd7) >> 3);
  assign message_words     = {1'b0, header_words} + {1'b0, body_words_needed};
  assign message_bytes     = quote_length + (is_v6 ? 7'd48 : 7'd28);
  assign room              = ({4'd0, message_words} <= {1'b0, free_words} + {8'd0, output_taken_q});

  assign beat_taken_first = icmp_beat_valid & icmp_beat_first & (state == IDLE);
  assign beat_taken_rest  = icmp_beat_valid & ~icmp_beat_first & (state == COLLECT);

  assign writing          = (state == BODY) | (state == HEAD);
  assign last_body_word   = (word_index == body_words - 4'd1);
  assign last_header_word = (word_index == header_words - 4'd1);

  // Capture the quoted bytes, with four bytes of the ICMPv4 header ahead of them
  // icmp_beat_valid carries the stall, so it opens the gates and the tests inside
  // leave it out.
  logic         take_first;
  logic         take_rest;
  logic [543:0] body_first;
  logic [543:0] body_rest;
  logic         fields_clk;

  assign take_first = icmp_beat_first && state == IDLE;
  assign take_rest = !icmp_beat_first && state == COLLECT;
  assign body_first = icmp_v6 ? {288'd0, beat_masked} : {256'd0, beat_masked, icmp_mtu[7:0], icmp_mtu[15:8], 16'd0};
  assign body_rest = is_v6 ? {body[543:512], beat_masked, body[255:0]} : {beat_masked, body[287:0]};

  for (genvar slice = 0; slice < 9; slice++) begin : g_body
    localparam int BITS = slice < 8 ? 64 : 32;

    logic            gated_clk;
    logic [BITS-1:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (icmp_beat_valid),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (take_first)
        value <= body_first[64 * slice +: BITS];
      else if (take_rest)
        value <= body_rest[64 * slice +: BITS];
    end

    assign body[64 * slice +: BITS] = value;
  end

  clock_gate u_gate_fields (
    .clk       (clk),
    .enable    (icmp_beat_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (take_first) begin
      is_v6 <= icmp_v6;
      mtu   <= icmp_mtu;
      vrf   <= icmp_vrf;
      ttl   <= icmp_ttl;
      source <= icmp_v6 ? icmp_source_v6 : {96'd0, icmp_source_v4};
      quote_length <= keep_count(icmp_beat_keep);
    end
    else if (take_rest) begin
      quote_length <= 7'd32 + keep_count(icmp_beat_keep);
    end
  end

  // Build sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state           <= IDLE;
      discarding      <= 1'b0;
      base            <= 7'd0;
      word_index      <= 4'd0;
      push_pending    <= 1'b0;
    end
    else begin
      push_pending    <= 1'b0;

      // Count a request that meets a busy builder once, on its last beat
      if (icmp_beat_valid & icmp_beat_first & (state != IDLE) & ~icmp_beat_last)
        discarding <= 1'b1;
      if (icmp_beat_valid & ~icmp_beat_first & discarding & icmp_beat_last)
        discarding <= 1'b0;

      case (state)
        IDLE: begin
          if (beat_taken_first)
            state <= icmp_beat_last ? DECIDE : COLLECT;
        end
        COLLECT: begin
          if (beat_taken_rest)
            state <= DECIDE;
        end
        DECIDE: begin
          word_index <= 4'd0;
          body_words <= body_words_needed;
          if (room) begin
            state <= BODY;
          end
          else begin
            state <= IDLE;
          end
        end
        BODY: begin
          word_index <= word_index + 4'd1;
          if (last_body_word) begin
            word_index <= 4'd0;
            state      <= SETTLE;
          end
        end
        SETTLE: begin
          state <= FINAL;
        end
        FINAL: begin
          state <= FOLD;
        end
        FOLD: begin
          state <= HEAD;
        end
        HEAD: begin
          word_index <= word_index + 4'd1;
          if (last_header_word) begin
            state        <= IDLE;
            push_pending <= 1'b1;
            base         <= base + {2'd0, message_words};
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A busy drop and a full-buffer drop can fall in one cycle, so both are owed and sent one a cycle
  assign busy_drop = icmp_beat_valid & icmp_beat_last
                   & ((icmp_beat_first & (state != IDLE)) | (~icmp_beat_first & discarding));
  assign room_drop = (state == DECIDE) & ~room;

  always_ff @(posedge clk) begin
    if (reset) begin
      drops_owed      <= 2'd0;
      ev_icmp_no_room <= 1'b0;
    end
    else begin
      drops_owed      <= drops_owed + {1'b0, busy_drop} + {1'b0, room_drop} - {1'b0, drops_owed != 2'd0};
      ev_icmp_no_room <= (drops_owed != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == HEAD) & last_header_word) begin
      push_bytes <= message_bytes;
      push_vrf   <= vrf;
    end
  end

  // Sum the address words of the checksums
  always_comb begin
    for (int i = 0; i < 16; i++)
      address_word[i] = 16'd0;
    if (is_v6) begin
      for (int i = 0; i < 8; i++) begin
        address_word[i]     = {source[16*i +: 8], source[16*i+8 +: 8]};
        address_word[i + 8] = {body[64 + 16*i +: 8], body[64 + 16*i+8 +: 8]};
      end
    end
    else begin
      for (int i = 0; i < 2; i++) begin
        address_word[i]     = {source[16*i +: 8], source[16*i+8 +: 8]};
        address_word[i + 2] = {body[128 + 16*i +: 8], body[128 + 16*i+8 +: 8]};
      end
    end
  end

  // Reduce the address words in carry-save form over two cycles
  // One adder of all sixteen words is a carry chain longer than the period, so the
  // carries are resolved only in the third cycle. The sum is still ready for FINAL,
  // which comes four cycles after the beat at the earliest.
  always_comb begin
    for (int i = 0; i < 4; i++)
      {address_level_one[2*i+1], address_level_one[2*i]} = carry_save({4'd0, address_word[4*i]},
                                                                      {4'd0, address_word[4*i+1]},
                                                                      {4'd0, address_word[4*i+2]},
                                                                      {4'd0, address_word[4*i+3]});
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++)
      {address_level_two[2*i+1], address_level_two[2*i]} <= carry_save(address_level_one[4*i],
                                                                       address_level_one[4*i+1],
                                                                       address_level_one[4*i+2],
                                                                       address_level_one[4*i+3]);
    {address_save[1], address_save[0]} <= carry_save(address_level_two[0], address_level_two[1],
                                                     address_level_two[2], address_level_two[3]);
    address_sum <= address_save[0] + address_save[1];
  end

  // Sum the body as it is written
  always_ff @(posedge clk) begin
    if (state == DECIDE)
      body_sum <= 24'd0;
    else if (ram_body_write)
      body_sum <= body_sum + {6'd0, word_sum(ram_wdata)};
  end

  // Complete both checksums
  always_ff @(posedge clk) begin
    if (state == FINAL) begin
      ip_sum <= 21'h4500
              + {14'd0, message_bytes}
              + {5'd0, ttl, 8'h01}
              + {1'b0, address_sum};
      if (is_v6)
        icmp_sum <= {4'd0, address_sum}
                  + {17'd0, quote_length + 7'd8}
                  + 24'h00_003a
                  + 24'h00_0200
                  + {8'd0, mtu}
                  + body_sum;
      else
        icmp_sum <= 24'h00_0304 + body_sum;
    end
    if (state == FOLD) begin
      ip_checksum   <= checksum_fold({3'd0, ip_sum});
      icmp_checksum <= checksum_fold(icmp_sum);
    end
  end

  // Lay out the header bytes
  always_comb begin
    for (int i = 0; i < 48; i++)
      header_byte[i] = 8'd0;
    if (is_v6) begin
      header_byte[0] = 8'h60;
      header_byte[4] = 8'd0;
      header_byte[5] = {1'b0, quote_length} + 8'd8;
      header_byte[6] = 8'd58;
      header_byte[7] = ttl;
      for (int i = 0; i < 16; i++) begin
        header_byte[8 + i]  = source[8*i +: 8];
        header_byte[24 + i] = body[64 + 8*i +: 8];
      end
      header_byte[40] = 8'd2;
      header_byte[42] = icmp_checksum[15:8];
      header_byte[43] = icmp_checksum[7:0];
      header_byte[46] = mtu[15:8];
      header_byte[47] = mtu[7:0];
    end
    else begin
      header_byte[0] = 8'h45;
      header_byte[3] = {1'b0, message_bytes};
      header_byte[8] = ttl;
      header_byte[9] = 8'd1;
      header_byte[10] = ip_checksum[15:8];
      header_byte[11] = ip_checksum[7:0];
      for (int i = 0; i < 4; i++) begin
        header_byte[12 + i] = source[8*i +: 8];
        header_byte[16 + i] = body[128 + 8*i +: 8];
      end
      header_byte[20] = 8'd3;
      header_byte[21] = 8'd4;
      header_byte[22] = icmp_checksum[15:8];
      header_byte[23] = icmp_checksum[7:0];
    end
  end

  always_comb begin
    header_word = 64'd0;
    body_word   = 64'd0;
    for (int k = 0; k < 6; k++) begin
      if (word_index == 4'(k)) begin
        for (int i = 0; i < 8; i++)
          header_word[8*i +: 8] = header_byte[8*k + i];
      end
    end
    for (int k = 0; k < 9; k++) begin
      if (word_index == 4'(k))
        body_word = (k == 8) ? {32'd0, body[543:512]} : body[64*k +: 64];
    end
  end

  // Reader state
  logic [6:0]  message_bytes_queue [MESSAGES];
  logic [15:0] message_vrf_queue [MESSAGES];
  logic [4:0]  queue_head;
  logic [4:0]  queue_tail;
  logic [4:0]  queue_count;
  logic        reading;
  logic [3:0]  read_words_left;
  logic [7:0]  read_last_keep;
  logic [15:0] read_vrf;
  logic [6:0]  read_pointer;
  logic        read_issue;
  logic [1:0]  access_valid;
  logic [1:0]  access_last;
  logic [1:0][7:0] access_keep;
  logic [1:0][15:0] access_vrf;
  logic [1:0]  output_count;
  logic [OUTPUT_SLOTS-1:0] slot_valid;
  logic [OUTPUT_SLOTS-1:0][63:0] slot_data;
  logic [OUTPUT_SLOTS-1:0][7:0] slot_keep;
  logic [OUTPUT_SLOTS-1:0] slot_last;
  logic [OUTPUT_SLOTS-1:0][15:0] slot_vrf;
  logic [6:0]  head_bytes;
  logic [1:0]  output_fill;
  logic        port_valid;
  logic [63:0] port_data;
  logic [7:0]  port_keep;
  logic        port_last;
  logic [15:0] port_vrf;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_last;
  logic [15:0] skid_vrf;
  logic        port_take;
  logic        port_free;

  assign head_bytes = message_bytes_queue[queue_head];

  // Read only in cycles that the writer leaves free, and only into a free output slot
  assign read_issue = reading
                    & ~writing
                    & ({1'b0, output_count} + {1'b0, access_valid[0]} + {1'b0, access_valid[1]} < 3'(OUTPUT_SLOTS));

  // Buffer port, driven from registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_ce         <= 1'b0;
      ram_we         <= 1'b0;
      ram_body_write <= 1'b0;
    end
    else begin
      ram_ce         <= writing | read_issue;
      ram_we         <= writing;
      ram_body_write <= (state == BODY);
    end
  end

  always_ff @(posedge clk) begin
    if (state == BODY) begin
      ram_addr  <= base + 7'(header_words) + 7'(word_index);
      ram_wdata <= body_word;
    end
    else if (state == HEAD) begin
      ram_addr  <= base + 7'(word_index);
      ram_wdata <= header_word;
    end
    else begin
      ram_addr  <= read_pointer;
    end
  end

  sram_128x64 u_stage_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // Queue of finished messages
  always_ff @(posedge clk) begin
    if (push_pending) begin
      message_bytes_queue[queue_tail] <= push_bytes;
      message_vrf_queue[queue_tail]   <= push_vrf;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head   <= 5'd0;
      queue_tail   <= 5'd0;
      queue_count  <= 5'd0;
      reading      <= 1'b0;
      read_pointer <= 7'd0;
    end
    else begin
      if (push_pending)
        queue_tail <= (queue_tail == 5'(MESSAGES - 1)) ? 5'd0 : queue_tail + 5'd1;

      if (~reading & (queue_count != 5'd0)) begin
        reading         <= 1'b1;
        read_words_left <= 4'((head_bytes + 7'd7) >> 3);
        read_last_keep  <= (head_bytes[2:0] == 3'd0) ? 8'hff : 8'((9'd1 << head_bytes[2:0]) - 9'd1);
        read_vrf        <= message_vrf_queue[queue_head];
        queue_head      <= (queue_head == 5'(MESSAGES - 1)) ? 5'd0 : queue_head + 5'd1;
      end

      if (push_pending & ~(~reading & (queue_count != 5'd0)))
        queue_count <= queue_count + 5'd1;
      else if (~push_pending & ~reading & (queue_count != 5'd0))
        queue_count <= queue_count - 5'd1;

      if (read_issue) begin
        read_pointer    <= read_pointer + 7'd1;
        read_words_left <= read_words_left - 4'd1;
        if (read_words_left == 4'd1)
          reading <= 1'b0;
      end
    end
  end

  // Track reads through the macro, whose data is valid in the cycle after the access
  always_ff @(posedge clk) begin
    if (reset)
      access_valid <= 2'd0;
    else
      access_valid <= {access_valid[0], read_issue};
  end

  always_ff @(posedge clk) begin
    access_last[0] <= (read_words_left == 4'd1);
    access_keep[0] <= (read_words_left == 4'd1) ? read_last_keep : 8'hff;
    access_vrf[0]  <= read_vrf;
    access_last[1] <= access_last[0];
    access_keep[1] <= access_keep[0];
    access_vrf[1]  <= access_vrf[0];
  end

  // Output slots, slot 0 at the head
  // A slot moves on into the output stage only while the skid register is empty,
  // so the ready input never steers the slots.
  assign output_taken = slot_valid[0] & ~skid_valid;

  assign output_fill = output_count - {1'b0, output_taken};

  always_ff @(posedge clk) begin
    for (int s = 0; s < OUTPUT_SLOTS - 1; s++) begin
      if (output_taken) begin
        slot_data[s] <= slot_data[s + 1];
        slot_keep[s] <= slot_keep[s + 1];
        slot_last[s] <= slot_last[s + 1];
        slot_vrf[s]  <= slot_vrf[s + 1];
      end
    end
    for (int s = 0; s < OUTPUT_SLOTS; s++) begin
      if (access_valid[1] & (output_fill == 2'(s))) begin
        slot_data[s] <= ram_rdata;
        slot_keep[s] <= access_keep[1];
        slot_last[s] <= access_last[1];
        slot_vrf[s]  <= access_vrf[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_count <= 2'd0;
      for (int s = 0; s < OUTPUT_SLOTS; s++)
        slot_valid[s] <= 1'b0;
    end
    else begin
      output_count <= output_fill + {1'b0, access_valid[1]};
      for (int s = 0; s < OUTPUT_SLOTS; s++)
        slot_valid[s] <= (2'(s) < output_fill + {1'b0, access_valid[1]});
    end
  end

  // Output register and skid buffer
  assign port_take = port_valid & icmp_axis_tready;
  assign port_free = ~port_valid | icmp_axis_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else if (port_free) begin
      port_valid <= skid_valid | output_taken;
      skid_valid <= 1'b0;
    end
    else if (output_taken) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      if (skid_valid) begin
        port_data <= skid_data;
        port_keep <= skid_keep;
        port_last <= skid_last;
        port_vrf  <= skid_vrf;
      end
      else begin
        port_data <= slot_data[0];
        port_keep <= slot_keep[0];
        port_last <= slot_last[0];
        port_vrf  <= slot_vrf[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= slot_data[0];
      skid_keep <= slot_keep[0];
      skid_last <= slot_last[0];
      skid_vrf  <= slot_vrf[0];
    end
  end

  assign icmp_axis_tvalid = port_valid;
  assign icmp_axis_tdata  = port_data;
  assign icmp_axis_tkeep  = port_keep;
  assign icmp_axis_tlast  = port_last;
  assign icmp_axis_tuser  = port_vrf;

  // Words are free again once their beat has left
  // The take is counted a cycle late to keep the ready input off the adder, and the
  // room check adds it back, so a word is free to the next message as soon as its beat
  // is taken.
  always_ff @(posedge clk) begin
    if (reset)
      output_taken_q <= 1'b0;
    else
      output_taken_q <= port_take;
  end

  always_ff @(posedge clk) begin
    if (reset)
      free_words <= 8'(BUFFER_WORDS);
    else if ((state == DECIDE) & room)
      free_words <= free_words - {3'd0, message_words} + {7'd0, output_taken_q};
    else
      free_words <= free_words + {7'd0, output_taken_q};
  end

  always_ff @(posedge clk) begin
    if (reset)
      ev_icmp_sent <= 1'b0;
    else
      ev_icmp_sent <= port_take & port_last;
  end

endmodule
