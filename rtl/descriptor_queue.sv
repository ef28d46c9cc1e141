// Descriptor queue and egress credit

module descriptor_queue #(
  parameter int LATENCY = 14,
  parameter int LIMIT = 18
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         stall,
  input  logic         scan_en,

  input  logic         correction_valid,
  input  logic [1:0]   correction_cycles,

  input  logic         select_valid,
  input  logic         select_hit,
  input  logic [4:0]   select_hlen,
  input  logic [15:0]  select_vrf,
  input  logic         select_v6,
  input  logic         select_malformed,
  input  logic [16:0]  select_inner,
  input  logic [63:0]  context_word,

  input  logic         pop,
  input  logic         connection_free,
  output logic         head_valid,
  output logic         head_hit,
  output logic         head_malformed,
  output logic         head_v6,
  output logic [16:0]  head_inner,
  output logic [15:0]  head_vrf,
  output logic [4:0]   head_hlen,
  output logic [27:0]  head_qsid,
  output logic [27:0]  head_cid,
  output logic [7:0]   head_conn,

  input  logic         pkt_admit,
  input  logic         charge_valid,
  input  logic [11:0]  charge,
  input  logic         packet_done,
  input  logic         slip,
  input  logic         charge_pending,
  input  logic         pause,
  input  logic         length_mismatch,
  output logic         first_allow,
  output logic [3:0]   threshold_slack,
  output logic [1:0]   threshold_gain
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 105;

  // Pack the descriptor
  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] head_word;

  assign incoming = {select_hit, select_malformed, select_v6, select_inner, select_vrf, select_hlen,
                     context_word};

  assign {head_hit, head_malformed, head_v6, head_inner, head_vrf, head_hlen,
          head_conn, head_cid, head_qsid} = head_word;

  // Queue descriptors, bypassing an empty queue
  logic [DEPTH-1:0][WIDTH-1:0] queue_word;
  logic [2:0]                  queue_read;
  logic [2:0]                  queue_write;
  logic [3:0]                  queue_fill;
  logic                        queue_empty;
  logic                        push;

  assign queue_empty = queue_fill == 4'd0;
  assign head_valid = !queue_empty || select_valid;
  assign head_word = queue_empty ? incoming : queue_word[queue_read];
  assign push = select_valid && !stall && !(pop && queue_empty);

  // Gate each entry by the write pointer
  // The gates open only while the stall is low, so the bypass test inside takes
  // connection_free, which is the pop without its stall term.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic              entry_load;
    logic [1:0]        entry_clk;
    logic [63:0]       word_low;
    logic [WIDTH-65:0] word_high;

    assign entry_load = select_valid && !stall && queue_write == 3'(entry);

    for (genvar slice = 0; slice < 2; slice++) begin : g_gate
      clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_load),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[slice])
      );
    end

    always_ff @(posedge entry_clk[0]) begin
      if (!(connection_free && queue_empty)) begin
        word_low <= incoming[63:0];
      end
    end

    always_ff @(posedge entry_clk[1]) begin
      if (!(connection_free && queue_empty)) begin
        word_high <= incoming[WIDTH-1:64];
      end
    end

    assign queue_word[entry] = {word_high, word_low};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_fill <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (pop && !queue_empty) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_fill <= queue_fill + 4'(push) - 4'(pop && !queue_empty);
    end
  end

  // Track the egress finish time
  // credit counts cycles from now until the egress has sent every beat charged so
  // far, each packet starting no earlier than its pipeline base, so a first beat
  // admitted now starts within max(LATENCY, credit) cycles. A cycle in which an idle
  // readout waits for a late option walk moves that finish time out, so it is not
  // counted down.
  //
  // A header correction shortens only the oldest packet whose correction has not
  // landed, and it cannot move a packet behind it ahead of that packet's own base.
  // later_credit is the finish time of the packets behind that oldest one, as if
  // everything ahead of them had already left, and the credit is never corrected
  // below it. A correction lands at most four cycles after its packet's second beat,
  // and the next first beat comes at least two cycles after the first, so at most one
  // packet is behind the corrected one, and later_credit is cleared with each correction.
  logic [12:0] credit;
  logic [12:0] later_credit;
  logic [1:0]  uncorrected;
  logic [3:0]  in_flight;
  logic [3:0]  in_flight_next;
  logic [3:0]  in_flight_up;
  logic [3:0]  in_flight_down;
  logic [1:0]  credit_correction;
  logic        credit_step;
  logic [1:0]  uncorrected_left;
  logic [12:0] credit_base;
  logic [12:0] credit_next;
  logic [12:0] later_next;
  logic [1:0]  uncorrected_next;
  logic [1:0][12:0] credit_choice;
  logic [1:0][12:0] later_choice;

  assign credit_correction = correction_valid ? correction_cycles : 2'd0;
  assign credit_step = credit != 13'd0 && !slip;
  assign uncorrected_left = uncorrected - 2'(correction_valid);
  assign uncorrected_next = uncorrected_left + 2'(charge_valid);

  // A source pause in the cycle that the charge lands falls before the packet's own
  // start, so it is added to the base.
  assign credit_base = pause ? 13'(LATENCY - 2) : 13'(LATENCY - 3);

  // Form the next counts for a counted cycle (0) and a held one (1)
  // slip comes late from the readout and the option walk, so it only picks one of the
  // two at the end.
  for (genvar held = 0; held < 2; held++) begin : g_count
    logic        step;
    logic        later_step;
    logic [12:0] credit_less;
    logic [12:0] later_less;
    logic [12:0] credit_cut;
    logic [12:0] credit_corrected;
    logic [12:0] later_corrected;
    logic [12:0] credit_start;
    logic [12:0] later_start;

    assign step = credit != 13'd0 && held == 0;
    assign later_step = later_credit != 13'd0 && held == 0;
    assign credit_less = credit - 13'(step);
    assign later_less = later_credit - 13'(later_step);

    // Apply the correction of the oldest packet
    assign credit_cut = credit_less > {11'd0, credit_correction} ? credit_less - {11'd0, credit_correction} : 13'd0;
    assign credit_corrected = credit_cut > later_less ? credit_cut : later_less;
    assign later_corrected = correction_valid ? 13'd0 : later_less;

    // Add a charge that lands now
    assign credit_start = credit_corrected > credit_base ? credit_corrected : credit_base;
    assign later_start = later_corrected > credit_base ? later_corrected : credit_base;
    assign credit_choice[held] = charge_valid ? credit_start + {1'b0, charge} : credit_corrected;
    assign later_choice[held] = !charge_valid ? later_corrected
                              : uncorrected_left == 2'd0 ? 13'd0 : later_start + {1'b0, charge};
  end

  assign credit_next = slip ? credit_choice[1] : credit_choice[0];
  assign later_next = slip ? later_choice[1] : later_choice[0];

  // Bound the credit behind a packet whose stream differs from its inner length
  // The charge of such a packet is wrong either way, but its last egress beat is at most
  // LIMIT cycles away, and at most two later header corrections of up to two cycles each
  // are still to come. So the credit is set to that bound, whatever it held.
  localparam int CLAIM_BOUND = LIMIT + 4;

  // Select the count after the admission, which follows s_axis_tvalid in the same cycle
  assign in_flight_up = in_flight + 4'd1;
  assign in_flight_down = in_flight - 4'd1;
  assign in_flight_next = pkt_admit == packet_done ? in_flight
                        : pkt_admit ? in_flight_up : in_flight_down;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= '0;
      later_credit <= '0;
      uncorrected <= '0;
      in_flight <= '0;
    end else if (!stall) begin
      credit <= length_mismatch ? 13'(CLAIM_BOUND) : credit_next;
      later_credit <= length_mismatch ? 13'd0 : later_next;
      uncorrected <= uncorrected_next;
      in_flight <= in_flight_next;
    end
  end

  // Decide admission from the short form of the credit
  // A credit, later credit or charge of 32 or more leaves no admission, so the sums
  // are formed on the low bits alone, again for a counted and a held cycle.
  logic       credit_high;
  logic       charge_high;
  logic       allow_high;
  logic [1:0] allow_choice;
  logic [1:0][6:0] next_choice;

  assign credit_high = credit[12:5] != 8'd0;
  assign charge_high = charge[11:5] != 7'd0;
  assign allow_high = credit_high || later_credit[12:5] != 8'd0 || (charge_valid && charge_high);

  for (genvar held = 0; held < 2; held++) begin : g_allow
    logic [4:0] step_low;
    logic [4:0] cut_low;
    logic [4:0] later_low;
    logic [4:0] corrected_low;
    logic [4:0] start_low;
    logic [6:0] next_low;

    assign step_low = credit[4:0] - 5'(credit != 13'd0 && held == 0);
    assign cut_low = step_low > {3'd0, credit_correction} ? step_low - {3'd0, credit_correction} : 5'd0;
    assign later_low = later_credit[4:0] - 5'(later_credit != 13'd0 && held == 0);
    assign corrected_low = cut_low > later_low ? cut_low : later_low;
    assign start_low = corrected_low > credit_base[4:0] ? corrected_low : credit_base[4:0];
    assign next_low = charge_valid ? {2'b00, start_low} + {2'b00, charge[4:0]} : {2'b00, corrected_low};
    assign allow_choice[held] = next_low <= 7'(LIMIT);
    assign next_choice[held] = next_low;
  end

  // Refuse a first beat after a held cycle that follows an admission
  // The threshold of the packet admitted last counted that cycle down, and its charge
  // lands only in the next, so a held cycle leaves it one cycle short.
  assign first_allow = !allow_high && (slip ? allow_choice[1] && !charge_pending : allow_choice[0])
                       && in_flight_next < 4'(DEPTH);

  // Bound the packet two cycles behind
  // The next first beat may come before this packet's charge reaches the
  // credit, so its own length is compared with what is left of the limit.
  // The finish time is the credit after this cycle, with the charge and the
  // header correction that land in it, plus the next cycle. The slack is kept
  // two above its value, down to two below zero, so that a correction in the
  // next cycle can still be added to it.
  logic [6:0] finish_low;
  logic       finish_high;
  logic [6:0] finish_start;
  logic [3:0] slack;

  assign finish_low = (slip ? next_choice[1] : next_choice[0]) + 7'd1;
  assign finish_high = credit_high || (charge_valid && charge_high);
  assign finish_start = finish_low > 7'(LATENCY) ? finish_low : 7'(LATENCY);
  assign slack = finish_high || finish_start >= 7'(LIMIT + 4) ? 4'd0 : 4'(7'(LIMIT + 4) - finish_start);

  always_ff @(posedge clk) begin
    if (pkt_admit) begin
      threshold_slack <= slack;
    end
  end

  // Gain the header correction that lands in the cycle after the admission
  // It moves the finish time in by the correction, but never below the later
  // credit, and a length mismatch sets the credit to its bound instead.
  logic [5:0] correction_room;

  assign correction_room = {1'b0, credit[4:0]} - {1'b0, later_credit[4:0]}
                         - 6'(later_credit == 13'd0 && credit != 13'd0);
  assign threshold_gain = length_mismatch || correction_room[5] ? 2'd0
                        : correction_room < {4'd0, credit_correction} ? correction_room[1:0] : credit_correction;

endmodule
