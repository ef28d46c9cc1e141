// Payload buffer and readout

module payload_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         stall,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_keep,
  input  logic         write_last,
  output logic [6:0]   buffer_count,

  input  logic         end_valid,
  input  logic [5:0]   end_count,
  input  logic         end_bad,

  input  logic         decide_valid,
  input  logic         decide_drop,
  input  logic         decide_oversize,
  input  logic [5:0]   decide_header_len,
  output logic         decide_move,
  output logic         decide_ready,
  output logic         readout_idle,

  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_keep,
  output logic         beat_bad,

  output logic         icmp_beat_valid,
  output logic         icmp_beat_first,
  output logic         icmp_beat_last,

  output logic         packet_done,
  output logic         leave_push,
  output logic         leave_drop,
  output logic         drop_done,
  output logic         ev_bad_length
);

  localparam int END_DEPTH = 8;

  // Move the pointers
  logic [6:0] write_pointer;
  logic [6:0] visible_pointer;
  logic [6:0] read_pointer;
  logic       read;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      visible_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (!stall) begin
        visible_pointer <= write_pointer;
      end
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      buffer_count <= buffer_count + 7'(write_valid) - 7'(read);
    end
  end

  // Store 320-bit words in five slices
  // The stored last flag and the spare bits are never read back, because the
  // readout takes packet ends from its own queue.
  logic [319:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [319:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_word = {31'd0, write_last, write_keep, write_data};

  for (genvar s = 0; s < 5; s++) begin : g_slice
    sram_64x64 u_slice_ram (
      .clk          (clk),
      .write_enable (write_valid),
      .write_addr   (write_pointer[5:0]),
      .write_data   (write_word[64 * s +: 64]),
      .read_enable  (read),
      .read_addr    (read_pointer[5:0]),
      .read_data    (read_word[64 * s +: 64])
    );
  end

  // Queue packet ends
  logic [5:0]                  last_slot;
  logic [END_DEPTH-1:0][5:0]   end_slot;
  logic [END_DEPTH-1:0][5:0]   end_bytes;
  logic [END_DEPTH-1:0]        end_flag_bad;
  logic [2:0]                  end_read;
  logic [2:0]                  end_write;
  logic [3:0]                  end_fill;
  logic                        end_push;
  logic                        end_pop;

  always_ff @(posedge clk) begin
    if (write_valid && write_last) begin
      last_slot <= write_pointer[5:0];
    end
  end

  assign end_push = end_valid && !stall;

  for (genvar entry = 0; entry < END_DEPTH; entry++) begin : g_end
    logic       gated_clk;
    logic [5:0] slot;
    logic [5:0] bytes;
    logic       bad;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (end_push && end_write == 3'(entry)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slot <= last_slot;
      bytes <= end_count;
      bad <= end_bad;
    end

    assign end_slot[entry] = slot;
    assign end_bytes[entry] = bytes;
    assign end_flag_bad[entry] = bad;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      end_read <= '0;
      end_write <= '0;
      end_fill <= '0;
    end else begin
      if (end_push) begin
        end_write <= end_write + 3'd1;
      end
      if (end_pop) begin
        end_read <= end_read + 3'd1;
      end
      end_fill <= end_fill + 4'(end_push) - 4'(end_pop);
    end
  end

  // Read out one beat a cycle
  logic       active_valid;
  logic       active_drop;
  logic       active_oversize;
  logic [5:0] active_header_len;
  logic [1:0] active_index;
  logic [1:0] gap;
  logic       available;
  logic       start;
  logic       read_last;
  logic       now_drop;
  logic       now_oversize;
  logic [5:0] now_header_len;
  logic [6:0] spill;
  logic [1:0] spill_beats;

  assign available = read_pointer != visible_pointer;
  assign decide_ready = !active_valid && gap == 2'd0 && decide_valid && available;
  assign start = decide_ready && !stall;
  assign read = (start || active_valid) && available && !stall;
  assign read_last = end_fill != 4'd0 && end_slot[end_read] == read_pointer[5:0];
  assign end_pop = read && read_last;
  assign decide_move = start;
  assign readout_idle = !active_valid && gap == 2'd0;

  assign now_drop = start ? decide_drop : active_drop;
  assign now_oversize = start ? decide_oversize : active_oversize;
  assign now_header_len = start ? decide_header_len : active_header_len;

  // Idle cycles the aligner needs to flush a spilled last beat
  assign spill = {1'b0, now_header_len} + {1'b0, end_bytes[end_read]};
  assign spill_beats = 2'(spill > 7'd32) + 2'(spill > 7'd64);

  always_ff @(posedge clk) begin
    if (reset) begin
      active_valid <= 1'b0;
      gap <= 2'd0;
    end else if (!stall) begin
      if (read && read_last) begin
        active_valid <= 1'b0;
        gap <= now_drop ? 2'd0 : spill_beats;
      end else begin
        if (start) begin
          active_valid <= 1'b1;
        end
        if (!read && gap != 2'd0) begin
          gap <= gap - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_drop <= decide_drop;
      active_oversize <= decide_oversize;
      active_header_len <= decide_header_len;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      active_index <= start ? 2'd1 : active_index == 2'd2 ? 2'd2 : active_index + 2'd1;
    end
  end

  assign packet_done = read && read_last;
  assign leave_push = start;
  assign leave_drop = decide_drop;

  // Register what the read returns
  logic       present_valid;
  logic       present_first;
  logic       present_last;
  logic       present_drop;
  logic       present_oversize;
  logic       present_bad;
  logic [1:0] present_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      present_valid <= 1'b0;
    end else if (!stall) begin
      present_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      present_first <= start;
      present_last <= read_last;
      present_drop <= now_drop;
      present_oversize <= now_oversize;
      present_bad <= end_flag_bad[end_read];
      present_index <= start ? 2'd0 : active_index;
    end
  end

  // Capture the read data during a stall
  logic         read_pending;
  logic         held_valid;
  logic [287:0] held_word;
  logic         held_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      read_pending <= read;
      if (!stall) begin
        held_valid <= 1'b0;
      end else if (read_pending) begin
        held_valid <= 1'b1;
      end
    end
  end

  clock_gate u_gate_held (
    .clk       (clk),
    .enable    (stall && read_pending),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (stall && read_pending) begin
      held_word <= read_word[287:0];
    end
  end

  // Present the beat to the editor
  logic [287:0] beat_word;

  assign beat_word = held_valid ? held_word : read_word[287:0];
  assign beat_valid = present_valid && !present_drop;
  assign beat_first = present_first;
  assign beat_last = present_last;
  assign beat_data = beat_word[255:0];
  assign beat_keep = beat_word[287:256];
  assign beat_bad = present_last && present_bad;

  // Offer reply beats and account for drops
  assign icmp_beat_valid = present_valid && present_oversize && present_index != 2'd2 && !stall;
  assign icmp_beat_first = present_index == 2'd0;
  assign icmp_beat_last = present_index == 2'd1 || present_last;
  assign drop_done = present_valid && present_drop && present_last && !stall;
  assign ev_bad_length = present_valid && !present_drop && present_last && present_bad && !stall;

endmodule
