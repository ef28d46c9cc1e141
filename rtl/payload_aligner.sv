// Header merge and payload rotate

module payload_aligner (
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
  input  logic [287:0] in_header,
  input  logic [5:0]   in_header_len,
  input  logic [18:0]  in_user,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [31:0]  out_keep,
  output logic         out_last,
  output logic [19:0]  out_user
);

  logic         first_beat;
  logic [4:0]   packet_shift;
  logic [4:0]   shift;

  logic         stage_valid;
  logic         stage_first;
  logic         stage_last;
  logic         stage_bad;
  logic         stage_spill;
  logic [255:0] stage_data;
  logic [1:0]   stage_fine_shift;
  logic [31:0]  stage_carry_lanes;
  logic [31:0]  stage_keep;
  logic [31:0]  stage_flush_keep;
  logic [18:0]  stage_user;

  logic [255:0] carry;
  logic [255:0] pending;
  logic         pending_valid;
  logic         pending_last;
  logic [31:0]  pending_keep;
  logic         flush_valid;
  logic [31:0]  flush_keep;
  logic         last_bad;

  assign first_beat = in_valid && in_first;

  // Hold the rotate amount for the packet
  logic first_clk;

  clock_gate u_gate_first (
    .clk       (clk),
    .enable    (first_beat && !stall),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    packet_shift <= in_header_len[4:0];
  end

  assign shift = in_first ? in_header_len[4:0] : packet_shift;

  // Rotate by 16, 8 and 4 bytes
  logic [255:0] rotate_16;
  logic [255:0] rotate_8;
  logic [255:0] rotate_4;
  assign rotate_16 = shift[4] ? {in_data[127:0], in_data[255:128]} : in_data;
  assign rotate_8 = shift[3] ? {rotate_16[191:0], rotate_16[255:192]} : rotate_16;
  assign rotate_4 = shift[2] ? {rotate_8[223:0], rotate_8[255:224]} : rotate_8;

  // Rotate the byte enables in full
  logic [31:0] keep_16;
  logic [31:0] keep_8;
  logic [31:0] keep_4;
  logic [31:0] keep_2;
  logic [31:0] rotated_keep;
  assign keep_16 = shift[4] ? {in_keep[15:0], in_keep[31:16]} : in_keep;
  assign keep_8 = shift[3] ? {keep_16[23:0], keep_16[31:24]} : keep_16;
  assign keep_4 = shift[2] ? {keep_8[27:0], keep_8[31:28]} : keep_8;
  assign keep_2 = shift[1] ? {keep_4[29:0], keep_4[31:30]} : keep_4;
  assign rotated_keep = shift[0] ? {keep_2[30:0], keep_2[31]} : keep_2;

  // Mark the lanes below the rotate amount
  logic [31:0] carry_lanes;
  assign carry_lanes = ~(32'hffff_ffff << shift);

  // Register the coarse rotate
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (!stall) begin
      stage_valid <= in_valid;
    end
  end

  // Take every lane from the carry while no beat enters, so that the merged
  // beat of the next cycle is the flush beat without a further mux. This
  // register changes between beats, so its gate follows the stall alone.
  logic lanes_clk;

  clock_gate u_gate_lanes (
    .clk       (clk),
    .enable    (!stall),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (lanes_clk)
  );

  always_ff @(posedge lanes_clk) begin
    stage_carry_lanes <= in_valid ? carry_lanes : 32'hffff_ffff;
  end

  logic       stage_load;
  logic [1:0] stage_clk;

  assign stage_load = in_valid && !stall;

  for (genvar slice = 0; slice < 4; slice++) begin : g_stage_data
    logic        gated_clk;
    logic [63:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= rotate_4[64 * slice +: 64];
    end

    assign stage_data[64 * slice +: 64] = value;
  end

  for (genvar group = 0; group < 2; group++) begin : g_stage_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[group])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    stage_first <= in_first;
    stage_last <= in_last;
    stage_bad <= in_bad;
    stage_spill <= carry_lanes[0] && rotated_keep[0];
    stage_fine_shift <= shift[1:0];
    stage_keep <= carry_lanes | rotated_keep;
  end

  always_ff @(posedge stage_clk[1]) begin
    stage_flush_keep <= carry_lanes & rotated_keep;
  end

  always_ff @(posedge first_clk) begin
    stage_user <= in_user;
  end

  // Rotate by 2 and 1 bytes
  logic [255:0] rotate_2;
  logic [255:0] rotated;
  assign rotate_2 = stage_fine_shift[1] ? {stage_data[239:0], stage_data[255:240]} : stage_data;
  assign rotated = stage_fine_shift[0] ? {rotate_2[247:0], rotate_2[255:248]} : rotate_2;

  // Merge the carried bytes in front
  logic [255:0] merged;
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      merged[8*lane +: 8] = stage_carry_lanes[lane] ? carry[8*lane +: 8] : rotated[8*lane +: 8];
    end
  end

  // Load the carry and pending registers from the header while the first
  // beat is still in the coarse stage. The idle cycles that the producer
  // leaves after a frame have drained both registers by then. A header of 32
  // bytes or more sends its first 32 bytes through the pending register as a
  // beat of their own, and only bytes 32 to 35 are carried.
  logic [255:0] header_residue;
  assign header_residue = {in_header[255:32], in_header_len[5] ? in_header[287:256] : in_header[31:0]};

  // Update the carry and pending beat

  // The pending register holds one finished beat while a long header keeps
  // the output a beat behind the input. It drains in the first cycle without
  // an input beat, or at the end of the frame.
  logic emit_beat;
  logic emit_flush;
  logic beat_ends;
  assign emit_beat = !pending_valid && stage_valid;
  assign emit_flush = !pending_valid && !stage_valid && flush_valid;
  assign beat_ends = stage_last && !stage_spill;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      flush_valid <= 1'b0;
    end else if (!stall) begin
      if (first_beat) begin
        pending_valid <= in_header_len[5];
        flush_valid <= 1'b0;
      end else begin
        pending_valid <= pending_valid && stage_valid;
        flush_valid <= (stage_valid && stage_last && stage_spill) || (flush_valid && !emit_flush);
      end
    end
  end

  logic carry_load;
  logic pending_clk;
  logic last_clk;

  assign carry_load = (first_beat || stage_valid) && !stall;

  for (genvar slice = 0; slice < 4; slice++) begin : g_carry
    logic        gated_clk;
    logic [63:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (carry_load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= first_beat ? header_residue[64 * slice +: 64] : rotated[64 * slice +: 64];
    end

    assign carry[64 * slice +: 64] = value;
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_pending
    logic        gated_clk;
    logic [63:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (carry_load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= first_beat ? in_header[64 * slice +: 64] : merged[64 * slice +: 64];
    end

    assign pending[64 * slice +: 64] = value;
  end

  clock_gate u_gate_pending (
    .clk       (clk),
    .enable    (carry_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_keep <= first_beat ? 32'hffff_ffff : stage_keep;
    pending_last <= first_beat ? 1'b0 : beat_ends;
  end

  clock_gate u_gate_last (
    .clk       (clk),
    .enable    (stage_valid && stage_last && !stall),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_bad <= stage_bad;
    flush_keep <= stage_flush_keep;
  end

  // Register the output beat
  // The valid, keep, last and user bits change between beats, so their gate
  // follows the stall alone.
  logic output_clk;

  clock_gate u_gate_output (
    .clk       (clk),
    .enable    (!stall),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_keep <= 32'd0;
      out_last <= 1'b0;
      out_user <= 20'd0;
    end else begin
      out_valid <= pending_valid || stage_valid || flush_valid;
      if (pending_valid) begin
        out_keep <= pending_keep;
      end else if (stage_valid) begin
        out_keep <= stage_keep;
      end else if (flush_valid) begin
        out_keep <= flush_keep;
      end else begin
        out_keep <= 32'd0;
      end
      out_last <= (pending_valid && pending_last) || (emit_beat && beat_ends) || emit_flush;
      out_user[18:0] <= stage_valid && stage_first ? stage_user : 19'd0;
      out_user[19] <= (pending_valid && pending_last && last_bad) || (emit_beat && beat_ends && stage_bad) || (emit_flush && last_bad);
    end
  end

  logic out_load;

  assign out_load = (pending_valid || stage_valid || flush_valid) && !stall;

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
      value <= pending_valid ? pending[64 * slice +: 64] : merged[64 * slice +: 64];
    end

    assign out_data[64 * slice +: 64] = value;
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

  logic       in_packet;
  logic [5:0] check_header_len;
  logic [1:0] idle_left;
  logic [6:0] last_total;
  logic [1:0] extra_beats;

  assign last_total = (in_first ? {1'b0, in_header_len} : {1'b0, check_header_len}) + 7'($countones(in_keep));
  assign extra_beats = 2'((last_total + 7'd31) >> 5) - 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      idle_left <= 2'd0;
    end else if (!stall) begin
      if (in_valid) begin
        in_packet <= !in_last;
      end
      if (first_beat) begin
        check_header_len <= in_header_len;
      end
      if (in_valid && in_last) begin
        idle_left <= extra_beats;
      end else if (!in_valid && idle_left != 2'd0) begin
        idle_left <= idle_left - 2'd1;
      end
    end
  end

  first_opens_packet: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !stall && in_valid |-> in_first == !in_packet)
    else $error("payload_aligner: first beat out of order");

  header_length_range: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !stall && first_beat |-> in_header_len >= 6'd10 && in_header_len <= 6'd36)
    else $error("payload_aligner: header length %0d out of range", in_header_len);

  keep_contiguous: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !stall && in_valid |-> in_keep != 32'd0 && (in_keep & (in_keep + 32'd1)) == 32'd0)
    else $error("payload_aligner: keep not contiguous from byte 0");

  keep_full_before_last: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !stall && in_valid && !in_last |-> in_keep == 32'hffff_ffff)
    else $error("payload_aligner: partial keep before the last beat");

  idle_after_last: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !stall && idle_left != 2'd0 |-> !in_valid)
    else $error("payload_aligner: beat inside the flush cycles of the previous frame");
`endif

endmodule
