// MSS option and checksum edit

module mss_editor (
  input  logic         clk,
  input  logic         reset,
  input  logic         stall,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_keep,
  input  logic         in_bad,
  input  logic         edit_enable,
  input  logic [2:0]   mss_high_beat,
  input  logic [31:0]  mss_high_lanes,
  input  logic [3:0]   mss_low_beat,
  input  logic [31:0]  mss_low_lanes,
  input  logic [2:0]   csum_beat,
  input  logic [15:0]  csum_words,
  input  logic [15:0]  new_mss,
  input  logic [17:0]  csum_sum,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [255:0] out_data,
  output logic [31:0]  out_keep,
  output logic         out_bad
);

  logic        first_beat;
  logic        packet_edit;
  logic [2:0]  packet_mss_high_beat;
  logic [31:0] packet_mss_high_lanes;
  logic [3:0]  packet_mss_low_beat;
  logic [31:0] packet_mss_low_lanes;
  logic [2:0]  packet_csum_beat;
  logic [15:0] packet_csum_words;
  logic [15:0] packet_new_mss;
  logic [15:0] packet_new_csum;
  logic [3:0]  beat_count;

  assign first_beat = in_valid && in_first;

  // Fold the new checksum
  logic [16:0] folded_once;
  logic [15:0] folded_twice;
  assign folded_once = {1'b0, csum_sum[15:0]} + {15'd0, csum_sum[17:16]};
  assign folded_twice = folded_once[15:0] + {15'd0, folded_once[16]};

  // Hold the packet parameters
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_edit <= 1'b0;
    end else if (!stall && first_beat) begin
      packet_edit <= edit_enable;
    end
  end

  logic [1:0] packet_clk;

  for (genvar group = 0; group < 2; group++) begin : g_packet_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (first_beat && !stall),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (packet_clk[group])
    );
  end

  always_ff @(posedge packet_clk[0]) begin
    packet_mss_high_beat <= mss_high_beat;
    packet_mss_high_lanes <= mss_high_lanes;
    packet_mss_low_beat <= mss_low_beat;
    packet_csum_beat <= csum_beat;
    packet_csum_words <= csum_words;
  end

  always_ff @(posedge packet_clk[1]) begin
    packet_mss_low_lanes <= mss_low_lanes;
    packet_new_mss <= new_mss;
    packet_new_csum <= ~folded_twice;
  end

  // Count the beats of the packet
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= 4'd0;
    end else if (!stall && in_valid) begin
      if (in_first) begin
        beat_count <= 4'd1;
      end else if (beat_count != 4'd15) begin
        beat_count <= beat_count + 4'd1;
      end
    end
  end

  // Select the parameters of this beat
  logic        edit;
  logic [2:0]  mss_high_beat_at;
  logic [31:0] mss_high_lanes_at;
  logic [3:0]  mss_low_beat_at;
  logic [31:0] mss_low_lanes_at;
  logic [2:0]  csum_beat_at;
  logic [15:0] csum_words_at;
  logic [15:0] mss_value;
  logic [15:0] csum_value;
  logic [3:0]  beat_index;
  assign edit = in_first ? edit_enable : packet_edit;
  assign mss_high_beat_at = in_first ? mss_high_beat : packet_mss_high_beat;
  assign mss_high_lanes_at = in_first ? mss_high_lanes : packet_mss_high_lanes;
  assign mss_low_beat_at = in_first ? mss_low_beat : packet_mss_low_beat;
  assign mss_low_lanes_at = in_first ? mss_low_lanes : packet_mss_low_lanes;
  assign csum_beat_at = in_first ? csum_beat : packet_csum_beat;
  assign csum_words_at = in_first ? csum_words : packet_csum_words;
  assign mss_value = in_first ? new_mss : packet_new_mss;
  // The checksum is taken from the register alone, because the TCP checksum starts at
  // byte 36 or later and is never edited in the first beat.
  assign csum_value = packet_new_csum;
  assign beat_index = in_first ? 4'd0 : beat_count;

  // Find the edited lanes of this beat
  // The MSS low byte has a beat of its own, because an option at offset 31 ends in the
  // next beat.
  logic        mss_high_beat_hit;
  logic        mss_low_beat_hit;
  logic        csum_beat_hit;
  logic [31:0] mss_high_lanes_now;
  logic [31:0] mss_low_lanes_now;
  logic [15:0] csum_words_now;
  assign mss_high_beat_hit = edit && ({1'b0, mss_high_beat_at} == beat_index);
  assign mss_low_beat_hit = edit && (mss_low_beat_at == beat_index);
  assign csum_beat_hit = edit && ({1'b0, csum_beat_at} == beat_index);
  assign mss_high_lanes_now = mss_high_beat_hit ? mss_high_lanes_at : 32'd0;
  assign mss_low_lanes_now = mss_low_beat_hit ? mss_low_lanes_at : 32'd0;
  assign csum_words_now = csum_beat_hit ? csum_words_at : 16'd0;

  // Replace the edited bytes
  logic [255:0] edited_data;
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      edited_data[8*lane +: 8] = in_data[8*lane +: 8];
      if (mss_high_lanes_now[lane]) begin
        edited_data[8*lane +: 8] = mss_value[15:8];
      end
      if (mss_low_lanes_now[lane]) begin
        edited_data[8*lane +: 8] = mss_value[7:0];
      end
      if (csum_words_now[lane/2] && (lane % 2 == 0)) begin
        edited_data[8*lane +: 8] = csum_value[15:8];
      end
      if (csum_words_now[lane/2] && (lane % 2 == 1)) begin
        edited_data[8*lane +: 8] = csum_value[7:0];
      end
    end
  end

  // Register the output beat
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_bad <= 1'b0;
    end else if (!stall) begin
      out_valid <= in_valid;
      out_first <= in_valid && in_first;
      out_last <= in_valid && in_last;
      out_bad <= in_valid && in_bad;
    end
  end

  logic out_load;
  logic keep_clk;

  assign out_load = in_valid && !stall;

  for (genvar slice = 0; slice < 4; slice++) begin : g_out_data
    logic        gated_clk;
    logic [63:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (out_load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= edited_data[64 * slice +: 64];
    end

    assign out_data[64 * slice +: 64] = value;
  end

  clock_gate u_gate_keep (
    .clk       (clk),
    .enable    (out_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    out_keep <= in_keep;
  end

`ifndef SYNTHESIS
  // Check the producer rules
  // The checks start with the first reset, since the state before it is arbitrary.
  logic checks_armed;
  initial checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  logic in_packet;
  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
    end else if (!stall && in_valid) begin
      in_packet <= !in_last;
    end
  end

  first_opens_packet: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !stall && in_valid |-> in_first == !in_packet)
    else $error("mss_editor: first beat out of order");

  keep_contiguous: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !stall && in_valid |-> in_keep != 32'd0 && (in_keep & (in_keep + 32'd1)) == 32'd0)
    else $error("mss_editor: keep not contiguous from byte 0");

  keep_full_before_last: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !stall && in_valid && !in_last |-> in_keep == 32'hffff_ffff)
    else $error("mss_editor: partial keep before the last beat");
`endif

endmodule
