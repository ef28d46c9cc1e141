// Header builder and packet decisions

module header_builder (
  input  logic         clk,
  input  logic         reset,
  input  logic         stall,
  input  logic         scan_en,

  input  logic         connection_move,
  input  logic         connection_loaded,
  input  logic         walk_valid,
  input  logic         connection_hit,
  input  logic         connection_malformed,
  input  logic         connection_v6,
  input  logic [13:0]  connection_inner,
  input  logic [15:0]  connection_vrf,
  input  logic [4:0]   connection_hlen,
  input  logic [27:0]  connection_qsid,
  input  logic [27:0]  connection_cid,
  input  logic [7:0]   connection_index,
  input  logic [159:0] connection_dcid,
  input  logic [4:0]   connection_dcid_len,
  input  logic [13:0]  connection_max_payload,
  input  logic [12:0]  connection_mss_clamp,
  input  logic [2:0]   connection_qsid_len,
  input  logic [2:0]   connection_cid_len,
  input  logic [17:0]  connection_partial,

  input  logic         walk_syn,
  input  logic         walk_found,
  input  logic         walk_too_deep,
  input  logic [7:0]   walk_mss_offset,
  input  logic [7:0]   walk_csum_offset,
  input  logic [15:0]  walk_old_mss,
  input  logic [15:0]  walk_old_csum,

  output logic         decide_valid,
  output logic         decide_free,
  output logic         decide_drop,
  output logic         decide_oversize,
  output logic [5:0]   decide_header_len,
  input  logic         decide_move,
  input  logic         decide_ready,

  output logic         edit_enable,
  output logic [2:0]   mss_high_beat,
  output logic [31:0]  mss_high_lanes,
  output logic [3:0]   mss_low_beat,
  output logic [31:0]  mss_low_lanes,
  output logic [2:0]   csum_beat,
  output logic [15:0]  csum_words,
  output logic [15:0]  new_mss,
  output logic [17:0]  csum_sum,

  output logic         icmp_v6,
  output logic [15:0]  icmp_mtu,
  output logic [15:0]  icmp_vrf,

  output logic [287:0] header,
  output logic [5:0]   header_len,
  output logic [18:0]  header_user,

  output logic         ev_drop_miss,
  output logic         ev_drop_oversize,
  output logic         ev_drop_malformed,
  output logic         ev_mss_clamped,
  output logic         ev_mss_too_deep,
  output logic         ev_hlen_mismatch
);

  // Decide length, oversize and clamp
  logic [5:0]  length;
  logic [18:0] payload_need;
  logic        lookup_hit;
  logic        oversize;
  logic        forward;
  logic        clamp;
  logic [15:0] mtu_room;

  assign length = 6'd8 + {1'b0, connection_dcid_len} + {3'd0, connection_qsid_len} + {3'd0, connection_cid_len};
  assign payload_need = {1'b0, connection_partial} + {14'd0, connection_dcid_len};
  assign lookup_hit = connection_hit && !connection_malformed;
  assign oversize = lookup_hit && payload_need > {5'd0, connection_max_payload};
  assign forward = lookup_hit && !oversize;
  assign clamp = forward && walk_found && connection_mss_clamp != 13'd0
              && walk_old_mss > {3'd0, connection_mss_clamp};
  assign mtu_room = {2'b00, connection_max_payload} - {10'd0, length} - 16'd16;

  // Count each packet once
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_drop_miss <= 1'b0;
      ev_drop_oversize <= 1'b0;
      ev_drop_malformed <= 1'b0;
      ev_mss_clamped <= 1'b0;
      ev_mss_too_deep <= 1'b0;
      ev_hlen_mismatch <= 1'b0;
    end else begin
      ev_drop_miss <= connection_move && !connection_malformed && !connection_hit;
      ev_drop_oversize <= connection_move && oversize;
      ev_drop_malformed <= connection_move && connection_malformed;
      ev_mss_clamped <= connection_move && clamp;
      ev_mss_too_deep <= connection_move && forward && walk_syn && walk_too_deep;
      ev_hlen_mismatch <= connection_move && lookup_hit && {1'b0, connection_hlen} + 6'd10 != length;
    end
  end

  // Hold the decision until the readout starts
  logic [159:0] decide_dcid;
  logic [4:0]   decide_dcid_len;
  logic [2:0]   decide_qsid_len;
  logic [2:0]   decide_cid_len;
  logic [27:0]  decide_qsid;
  logic [27:0]  decide_cid;
  logic [13:0]  decide_frame_len;
  logic [7:0]   decide_index;
  logic         decide_edit;
  logic [7:0]   decide_mss_offset;
  logic [7:0]   decide_csum_offset;
  logic [15:0]  decide_old_mss;
  logic [12:0]  decide_new_mss;
  logic [15:0]  decide_old_csum;
  logic         decide_v6;
  logic [15:0]  decide_mtu;
  logic [15:0]  decide_vrf;

  assign decide_free = !decide_valid || decide_move;

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
    end else if (connection_move) begin
      decide_valid <= 1'b1;
    end else if (decide_move) begin
      decide_valid <= 1'b0;
    end
  end

  // Take the decision behind the connection stage's own valid
  // The gates open only while the stall is low, so the move inside is taken
  // from decide_ready, which is decide_move without its stall term.
  logic       decide_load;
  logic       decide_open;
  logic [2:0] decide_clk;

  assign decide_load = connection_loaded && !stall;
  assign decide_open = walk_valid && (!decide_valid || decide_ready);

  for (genvar slice = 0; slice < 4; slice++) begin : g_decide_dcid
    logic        gated_clk;
    logic [39:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (decide_load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (decide_open) begin
        value <= connection_dcid[40 * slice +: 40];
      end
    end

    assign decide_dcid[40 * slice +: 40] = value;
  end

  for (genvar group = 0; group < 3; group++) begin : g_decide_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (decide_load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (decide_clk[group])
    );
  end

  always_ff @(posedge decide_clk[0]) begin
    if (decide_open) begin
      decide_qsid_len <= connection_qsid_len;
      decide_cid_len <= connection_cid_len;
      decide_qsid <= connection_qsid;
      decide_cid <= connection_cid;
    end
  end

  always_ff @(posedge decide_clk[1]) begin
    if (decide_open) begin
      decide_drop <= !forward;
      decide_oversize <= oversize;
      decide_header_len <= length;
      decide_dcid_len <= connection_dcid_len;
      decide_frame_len <= connection_inner + {11'd0, connection_qsid_len} + {11'd0, connection_cid_len};
      decide_index <= connection_index;
      decide_v6 <= connection_v6;
      decide_vrf <= connection_vrf;
      decide_mtu <= mtu_room[15] ? 16'd0 : mtu_room;
    end
  end

  always_ff @(posedge decide_clk[2]) begin
    if (decide_open) begin
      decide_edit <= clamp;
      decide_mss_offset <= walk_mss_offset;
      decide_csum_offset <= walk_csum_offset;
      decide_old_mss <= walk_old_mss;
      decide_new_mss <= connection_mss_clamp;
      decide_old_csum <= walk_old_csum;
    end
  end

  // Decode the edit for the editor
  // The editor finds its lanes in the first beat's cycle, so they are decoded here from
  // the held decision and registered with the readout start, as is the checksum sum.
  logic [8:0]  decide_low_at;
  logic [15:0] decide_new_value;
  logic [15:0] decide_old_word;
  logic [15:0] decide_new_word;

  assign decide_low_at = {1'b0, decide_mss_offset} + 9'd1;
  assign decide_new_value = {3'd0, decide_new_mss};

  // Swap the MSS bytes when the option starts at an odd offset. Its high
  // byte is then the low half of one checksum word and its low byte the high
  // half of the next, and a one's complement sum is unchanged by a byte swap.
  assign decide_old_word = decide_mss_offset[0] ? {decide_old_mss[7:0], decide_old_mss[15:8]} : decide_old_mss;
  assign decide_new_word = decide_mss_offset[0] ? {decide_new_value[7:0], decide_new_value[15:8]} : decide_new_value;

  // Keep the packet being read out
  logic [159:0] active_dcid;
  logic [4:0]   active_dcid_len;
  logic [2:0]   active_qsid_len;
  logic [2:0]   active_cid_len;
  logic [27:0]  active_qsid;
  logic [27:0]  active_cid;
  logic [13:0]  active_frame_len;
  logic [5:0]   active_header_len;
  logic [7:0]   active_index;
  logic         build_pending;

  // Start the readout behind the decide stage's own valid
  logic       active_load;
  logic [3:0] active_clk;

  assign active_load = decide_valid && !stall;

  for (genvar slice = 0; slice < 4; slice++) begin : g_active_dcid
    logic        gated_clk;
    logic [39:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (active_load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (decide_ready) begin
        value <= decide_dcid[40 * slice +: 40];
      end
    end

    assign active_dcid[40 * slice +: 40] = value;
  end

  for (genvar group = 0; group < 4; group++) begin : g_active_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (active_load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (active_clk[group])
    );
  end

  always_ff @(posedge active_clk[0]) begin
    if (decide_ready) begin
      active_qsid_len <= decide_qsid_len;
      active_cid_len <= decide_cid_len;
      active_qsid <= decide_qsid;
      active_cid <= decide_cid;
    end
  end

  always_ff @(posedge active_clk[1]) begin
    if (decide_ready) begin
      active_dcid_len <= decide_dcid_len;
      active_frame_len <= decide_frame_len;
      active_header_len <= decide_header_len;
      active_index <= decide_index;
      icmp_v6 <= decide_v6;
      icmp_mtu <= decide_mtu;
      icmp_vrf <= decide_vrf;
    end
  end

  always_ff @(posedge active_clk[2]) begin
    if (decide_ready) begin
      edit_enable <= decide_edit;
      mss_high_beat <= decide_mss_offset[7:5];
      mss_high_lanes <= 32'd1 << decide_mss_offset[4:0];
      mss_low_beat <= decide_low_at[8:5];
      csum_beat <= decide_csum_offset[7:5];
      csum_words <= 16'd1 << decide_csum_offset[4:1];
    end
  end

  always_ff @(posedge active_clk[3]) begin
    if (decide_ready) begin
      mss_low_lanes <= 32'd1 << decide_low_at[4:0];
      new_mss <= decide_new_value;
      csum_sum <= {2'b00, ~decide_old_csum} + {2'b00, ~decide_old_word} + {2'b00, decide_new_word};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      build_pending <= 1'b0;
    end else if (decide_move) begin
      build_pending <= 1'b1;
    end else if (!stall) begin
      build_pending <= 1'b0;
    end
  end

  // Encode a minimal varint
  function automatic logic [31:0] varint_bytes(input logic [27:0] value, input logic [2:0] size);
    case (size)
      3'd1: varint_bytes = {24'd0, 2'b00, value[5:0]};
      3'd2: varint_bytes = {16'd0, value[7:0], 2'b01, value[13:8]};
      default: varint_bytes = {value[7:0], value[15:8], value[23:16], 4'b1000, value[27:24]};
    endcase
  endfunction

  // Place the header bytes
  // The tail after the DCID is the placeholder, the frame type, the length
  // and both varints, 15 bytes at most, and it moves with the DCID length.
  logic [31:0]  qsid_bytes;
  logic [31:0]  cid_bytes;
  logic [63:0]  varint_pair;
  logic [119:0] tail;
  logic [159:0] dcid_mask;
  logic [287:0] header_next;

  assign qsid_bytes = varint_bytes(active_qsid, active_qsid_len);
  assign cid_bytes = varint_bytes(active_cid, active_cid_len);

  always_comb begin
    case (active_qsid_len)
      3'd1: varint_pair = {24'd0, cid_bytes, qsid_bytes[7:0]};
      3'd2: varint_pair = {16'd0, cid_bytes, qsid_bytes[15:0]};
      default: varint_pair = {cid_bytes, qsid_bytes};
    endcase
  end

  assign tail = {varint_pair, active_frame_len[7:0], 2'b01, active_frame_len[13:8], 8'h31, 32'd0};
  assign dcid_mask = ~(160'(~160'd0) << {active_dcid_len, 3'b000});
  assign header_next = {120'd0, active_dcid & dcid_mask, 8'h43}
                     | ({168'd0, tail} << {active_dcid_len + 5'd1, 3'b000});

  // Register the header for the aligner
  logic        header_load;
  logic        header_clk;
  logic [31:0] header_top;

  assign header_load = build_pending && !stall;

  for (genvar slice = 0; slice < 4; slice++) begin : g_header
    logic        gated_clk;
    logic [63:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (header_load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= header_next[64 * slice +: 64];
    end

    assign header[64 * slice +: 64] = value;
  end

  clock_gate u_gate_header (
    .clk       (clk),
    .enable    (header_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_top <= header_next[287:256];
    header_len <= active_header_len;
    header_user <= {active_dcid_len + 5'd1, active_header_len, active_index};
  end

  assign header[287:256] = header_top;

`ifndef SYNTHESIS
  // Check the walk results of an edited packet
  // The checks start with the first reset, since the state before it is arbitrary.
  logic checks_armed;
  initial checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  checksum_even: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    decide_move && decide_edit |-> !decide_csum_offset[0])
    else $error("header_builder: odd checksum offset");

  checksum_after_first_beat: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    decide_move && decide_edit |-> decide_csum_offset[7:5] != 3'd0)
    else $error("header_builder: checksum in the first beat");

  fields_apart: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    decide_move && decide_edit |-> decide_mss_offset + 8'd1 < {decide_csum_offset[7:1], 1'b0}
                                   || {decide_csum_offset[7:1], 1'b1} < decide_mss_offset)
    else $error("header_builder: MSS and checksum fields overlap");
`endif

endmodule
