// MSS option and checksum edit

module mss_editor (
  input  logic         clk,
  input  logic         reset,
  input  logic         stall,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_keep,
  input  logic         in_bad,
  input  logic         edit_enable,
  input  logic [7:0]   mss_offset,
  input  logic [7:0]   csum_offset,
  input  logic [15:0]  old_mss,
  input  logic [15:0]  new_mss,
  input  logic [15:0]  old_csum,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [255:0] out_data,
  output logic [31:0]  out_keep,
  output logic         out_bad
);

  logic        first_beat;
  logic        packet_edit;
  logic [7:0]  packet_mss_offset;
  logic [6:0]  packet_csum_word;
  logic [15:0] packet_new_mss;
  logic [15:0] packet_new_csum;
  logic [3:0]  beat_count;

  assign first_beat = in_valid && in_first;

  // Compute the new checksum

  // Swap the MSS bytes when the option starts at an odd offset. Its high
  // byte is then the low half of one checksum word and its low byte the high
  // half of the next, and a one's complement sum is unchanged by a byte swap.
  logic [15:0] old_word;
  logic [15:0] new_word;
  assign old_word = mss_offset[0] ? {old_mss[7:0], old_mss[15:8]} : old_mss;
  assign new_word = mss_offset[0] ? {new_mss[7:0], new_mss[15:8]} : new_mss;

  logic [17:0] raw_sum;
  logic [16:0] folded_once;
  logic [15:0] folded_twice;
  logic [15:0] new_csum;
  assign raw_sum = {2'b00, ~old_csum} + {2'b00, ~old_word} + {2'b00, new_word};
  assign folded_once = {1'b0, raw_sum[15:0]} + {15'd0, raw_sum[17:16]};
  assign folded_twice = folded_once[15:0] + {15'd0, folded_once[16]};
  assign new_csum = ~folded_twice;

  // Hold the packet parameters
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_edit <= 1'b0;
    end else if (!stall && first_beat) begin
      packet_edit <= edit_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && first_beat) begin
      packet_mss_offset <= mss_offset;
      packet_csum_word <= csum_offset[7:1];
      packet_new_mss <= new_mss;
      packet_new_csum <= new_csum;
    end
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
  logic [7:0]  mss_at;
  logic [6:0]  csum_word_at;
  logic [15:0] mss_value;
  logic [15:0] csum_value;
  logic [3:0]  beat_index;
  assign edit = in_first ? edit_enable : packet_edit;
  assign mss_at = in_first ? mss_offset : packet_mss_offset;
  assign csum_word_at = in_first ? csum_offset[7:1] : packet_csum_word;
  assign mss_value = in_first ? new_mss : packet_new_mss;
  assign csum_value = in_first ? new_csum : packet_new_csum;
  assign beat_index = in_first ? 4'd0 : beat_count;

  // Find the edited lanes of this beat

  // Take the beat of the MSS low byte from the incremented offset, because
  // an option at offset 31 ends in the next beat.
  logic [8:0]  mss_low_at;
  logic        mss_high_beat;
  logic        mss_low_beat;
  logic        csum_beat;
  logic [31:0] mss_high_lanes;
  logic [31:0] mss_low_lanes;
  logic [15:0] csum_words;
  assign mss_low_at = {1'b0, mss_at} + 9'd1;
  assign mss_high_beat = edit && ({1'b0, mss_at[7:5]} == beat_index);
  assign mss_low_beat = edit && (mss_low_at[8:5] == beat_index);
  assign csum_beat = edit && ({1'b0, csum_word_at[6:4]} == beat_index);
  assign mss_high_lanes = mss_high_beat ? (32'd1 << mss_at[4:0]) : 32'd0;
  assign mss_low_lanes = mss_low_beat ? (32'd1 << mss_low_at[4:0]) : 32'd0;
  assign csum_words = csum_beat ? (16'd1 << csum_word_at[3:0]) : 16'd0;

  // Replace the edited bytes
  logic [255:0] edited_data;
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      edited_data[8*lane +: 8] = in_data[8*lane +: 8];
      if (mss_high_lanes[lane]) begin
        edited_data[8*lane +: 8] = mss_value[15:8];
      end
      if (mss_low_lanes[lane]) begin
        edited_data[8*lane +: 8] = mss_value[7:0];
      end
      if (csum_words[lane/2] && (lane % 2 == 0)) begin
        edited_data[8*lane +: 8] = csum_value[15:8];
      end
      if (csum_words[lane/2] && (lane % 2 == 1)) begin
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

  always_ff @(posedge clk) begin
    if (!stall && in_valid) begin
      out_data <= edited_data;
      out_keep <= in_keep;
    end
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

  checksum_even: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !stall && first_beat && edit_enable |-> !csum_offset[0])
    else $error("mss_editor: odd checksum offset");

  fields_apart: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !stall && first_beat && edit_enable |-> mss_offset + 8'd1 < {csum_offset[7:1], 1'b0} || {csum_offset[7:1], 1'b1} < mss_offset)
    else $error("mss_editor: MSS and checksum fields overlap");
`endif

endmodule
