// Egress credit proof

module credit_proof #(
  // The unit holds at most two open packets, because a correction lands at most four cycles
  // after its packet's second beat and first beats come two cycles apart
  parameter int OPEN_MAX = 2,
  // Ingress charge for an inner length of 65,535 bytes, (65,535 + 67) / 32
  parameter int CHARGE_MAX = 2050
) (
  input logic         clk,
  input logic         reset,
  input logic         stall,
  input logic         slip,
  input logic         pause,
  input logic         scan_en,
  input logic         admit_request,
  input logic         packet_done,
  input logic [11:0]  charge,
  input logic [11:0]  real_cost,
  input logic         length_mismatch,
  input logic         single_beat,
  input logic         second_beat,
  input logic [1:0]   correction_cycles,
  input logic         select_hit,
  input logic [4:0]   select_hlen,
  input logic [15:0]  select_vrf,
  input logic         select_v6,
  input logic         select_malformed,
  input logic [16:0]  select_inner,
  input logic [63:0]  context_word,
  input logic         pop,
  input logic         connection_free,
  input logic [15:0]  first_length,
  input logic         first_v6
);

  localparam int LATENCY = 14;
  localparam int LIMIT = 18;

  // Size the reference
  // The credit reaches at most LIMIT and two charges, far below the top of TERM_WIDTH.
  localparam int TERM_WIDTH = 14;
  localparam int SLACK_WIDTH = $clog2(CHARGE_MAX + 1);

  function automatic logic [TERM_WIDTH-1:0] larger(input logic [TERM_WIDTH-1:0] first, input logic [TERM_WIDTH-1:0] second);
    return first > second ? first : second;
  endfunction

  function automatic logic [TERM_WIDTH-1:0] less(input logic [TERM_WIDTH-1:0] first, input logic [TERM_WIDTH-1:0] second);
    return first > second ? first - second : TERM_WIDTH'(0);
  endfunction

  // Mark the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Admit as the ingress does
  // A first beat is taken only in the first moving cycle after one with first_allow high
  // and no admission, and its charge lands in the second moving cycle after it, so
  // admitted is the unit's charge_pending. The other terms of the port's ready can only
  // refuse, which admit_request covers. With THRESHOLD the first beat in the beat
  // register must also pass its length threshold.
  logic admit_ready;
  logic admitted;
  logic charge_valid;
  logic pkt_admit;
  logic first_allow;
  logic threshold_gate;

  assign pkt_admit = admit_request && admit_ready && !stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      admit_ready <= 1'b0;
      admitted <= 1'b0;
      charge_valid <= 1'b0;
    end else if (!stall) begin
      admit_ready <= first_allow && !pkt_admit && threshold_gate;
      admitted <= pkt_admit;
      charge_valid <= admitted;
    end
  end

  // Time the header correction as the lookup does
  // The key is complete in the moving cycle after the handshake of a packet's second
  // beat, or in the second after its only beat. The compare, which corrects every
  // packet, comes three moving cycles after the key, and the descriptor one after the
  // compare. Release 1.3 corrects from the descriptor. beat_waiting marks a packet
  // still waiting for its second beat, and no first beat is taken before it ends. A
  // later beat of the same packet may end it at any time, so the packet's last beat
  // needs no state of its own.
  logic       beat_waiting;
  logic       single_waiting;
  logic       correction_start;
  logic [4:0] correction_due;
  logic       select_valid;
  logic       correction_valid;

  assign correction_start = !stall && (single_waiting || (beat_waiting && second_beat));
  assign select_valid = correction_due[4];
`ifdef RELEASE_13
  assign correction_valid = correction_due[4];
`else
  assign correction_valid = correction_due[3];
`endif

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_waiting <= 1'b0;
      single_waiting <= 1'b0;
      correction_due <= '0;
    end else if (!stall) begin
      beat_waiting <= pkt_admit ? !single_beat : beat_waiting && !second_beat;
      single_waiting <= pkt_admit && single_beat;
      correction_due <= {correction_due[3:0], correction_start};
    end
  end

  // Unit under proof
  logic [3:0] threshold_slack;
  logic [1:0] threshold_gain;

  descriptor_queue dut (
    .clk               (clk),
    .reset             (reset),
    .stall             (stall),
    .scan_en           (scan_en),
    // Release 1.3 corrects every packet from its descriptor
`ifndef RELEASE_13
    .correction_valid  (correction_valid),
    .correction_cycles (correction_cycles),
`endif
    .select_valid      (select_valid),
    .select_hit        (select_hit),
    .select_hlen       (select_hlen),
    .select_vrf        (select_vrf),
    .select_v6         (select_v6),
    .select_malformed  (select_malformed),
    .select_inner      (select_inner),
    .context_word      (context_word),
    .pop               (pop),
    .connection_free   (connection_free),
    .head_valid        (),
    .head_hit          (),
    .head_malformed    (),
    .head_v6           (),
    .head_inner        (),
    .head_vrf          (),
    .head_hlen         (),
    .head_qsid         (),
    .head_cid          (),
    .head_conn         (),
    .pkt_admit         (pkt_admit),
    .charge_valid      (charge_valid),
    .charge            (charge),
    .packet_done       (packet_done),
    .slip              (slip),
    // Release 1.3 has no charge_pending port
`ifndef RELEASE_13
    .charge_pending    (admitted),
`endif
    .pause             (pause),
    .length_mismatch   (length_mismatch),
    // Release 1.3 has threshold registers of its own, which its check does not read
`ifndef RELEASE_13
    .threshold_slack   (threshold_slack),
    .threshold_gain    (threshold_gain),
`endif
    .first_allow       (first_allow)
  );

  logic [12:0]           credit;
  logic [TERM_WIDTH-1:0] credit_value;
  logic [1:0]            credit_correction;

  assign credit = dut.credit;
  assign credit_value = TERM_WIDTH'(credit);
  assign credit_correction = dut.credit_correction;

  // Find the events of this cycle
  logic counted;
  logic landed;
  logic corrected;

  assign counted = !stall && !slip;
  assign landed = charge_valid && !stall && !reset;
  assign corrected = correction_valid && !stall && !reset;

  // Reference finish time
  // Each packet has a term, its base plus the cost of it and of every packet behind it,
  // in counted cycles from now, and the finish time is the largest term. A term is kept
  // with the charge of every open packet, whose correction has not landed, and the slack
  // of each open packet is kept beside it, oldest first. The real term is the kept one
  // less the open slack at and behind its packet. done_term is the largest term of the
  // corrected packets. Keeping the charges and taking the slack out at the correction
  // gives the same real terms as adding real costs, and avoids sums that the solver
  // could not close.
  //
  // A term stops at zero, as the credit does. Every packet that lands later adds its
  // charge to that term and lands with a larger one, so the stop never decides a finish
  // time. Entries past the open packets hold zero.
  logic [TERM_WIDTH-1:0]                done_term;
  logic [OPEN_MAX-1:0][TERM_WIDTH-1:0]  open_term;
  logic [OPEN_MAX-1:0][SLACK_WIDTH-1:0] open_slack;
  logic [2:0]                           open_count;

  logic [TERM_WIDTH-1:0]                done_less;
  logic [OPEN_MAX-1:0][TERM_WIDTH-1:0]  term_less;
  logic [TERM_WIDTH-1:0]                done_moved;
  logic [OPEN_MAX-1:0][TERM_WIDTH-1:0]  term_moved;
  logic [OPEN_MAX-1:0][SLACK_WIDTH-1:0] slack_moved;
  logic [2:0]                           count_left;
  logic [TERM_WIDTH-1:0]                base;
  logic [TERM_WIDTH-1:0]                charge_term;
  logic [TERM_WIDTH-1:0]                done_next;
  logic [OPEN_MAX-1:0][TERM_WIDTH-1:0]  term_next;
  logic [OPEN_MAX-1:0][SLACK_WIDTH-1:0] slack_next;
  logic [2:0]                           count_next;

  assign base = pause ? TERM_WIDTH'(LATENCY - 2) : TERM_WIDTH'(LATENCY - 3);
  assign charge_term = TERM_WIDTH'(charge);

  always_comb begin
    // Count down every term
    done_less = counted ? less(done_term, TERM_WIDTH'(1)) : done_term;
    for (int index = 0; index < OPEN_MAX; index++) begin
      term_less[index] = counted ? less(open_term[index], TERM_WIDTH'(1)) : open_term[index];
    end

    // Take the slack out of the oldest open packet
    done_moved = done_less;
    term_moved = term_less;
    slack_moved = open_slack;
    count_left = open_count;
    if (corrected) begin
      done_moved = less(larger(done_less, term_less[0]), TERM_WIDTH'(open_slack[0]));
      for (int index = 0; index < OPEN_MAX - 1; index++) begin
        term_moved[index] = term_less[index + 1];
        slack_moved[index] = open_slack[index + 1];
      end
      term_moved[OPEN_MAX-1] = '0;
      slack_moved[OPEN_MAX-1] = '0;
      count_left = open_count - 3'd1;
    end

    // Add a landing packet behind every term
    done_next = done_moved;
    term_next = term_moved;
    slack_next = slack_moved;
    count_next = count_left;
    if (landed) begin
      done_next = done_moved + charge_term;
      for (int index = 0; index < OPEN_MAX; index++) begin
        if (index < int'(count_left)) begin
          term_next[index] = term_moved[index] + charge_term;
        end else if (index == int'(count_left)) begin
          term_next[index] = base + charge_term;
          slack_next[index] = SLACK_WIDTH'(charge - real_cost);
        end
      end
      count_next = count_left + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_term <= '0;
      open_term <= '0;
      open_slack <= '0;
      open_count <= '0;
    end else if (!stall) begin
      done_term <= done_next;
      open_term <= term_next;
      open_slack <= slack_next;
      open_count <= count_next;
    end
  end

  // Finish times
  // finish is the real one. charged_finish counts each open packet at its charge, and
  // later_finish does so for the open packets behind the oldest, as if every packet
  // ahead of them had left.
  logic [OPEN_MAX:0][TERM_WIDTH-1:0] slack_from;
  logic [TERM_WIDTH-1:0]             finish;
  logic [TERM_WIDTH-1:0]             charged_finish;
  logic [TERM_WIDTH-1:0]             later_finish;

  always_comb begin
    slack_from[OPEN_MAX] = '0;
    for (int index = OPEN_MAX - 1; index >= 0; index--) begin
      slack_from[index] = slack_from[index + 1] + TERM_WIDTH'(open_slack[index]);
    end

    finish = less(done_term, slack_from[0]);
    charged_finish = done_term;
    later_finish = '0;
    for (int index = 0; index < OPEN_MAX; index++) begin
      finish = larger(finish, less(open_term[index], slack_from[index]));
      charged_finish = larger(charged_finish, open_term[index]);
      if (index > 0) begin
        later_finish = larger(later_finish, open_term[index]);
      end
    end
  end

  // Length threshold of the first beat in the beat register
  // The check is the parser's own, a bound of 32s - 36 bytes on the IPv4 total and of
  // 32s - 76 on the IPv6 payload for a slack of s cycles, with s the registered slack
  // less two plus the gain of this cycle, kept within 0 to 6.
`ifdef THRESHOLD
  logic [16:0] first_inner;
  logic [6:0]  length_fits;
  logic [2:0]  fits_gained;
  logic        threshold_ok;
  logic [16:0] length_inner;
  logic        length_v6;
  logic [11:0] length_charge;

  assign first_inner = first_v6 ? 17'd40 + {1'b0, first_length} : {1'b0, first_length};

  for (genvar cycles = 0; cycles < 7; cycles++) begin : g_fits
    localparam int V4_BYTES = cycles < 2 ? 0 : 32 * cycles - 36;
    localparam int V6_BYTES = cycles < 3 ? 0 : 32 * cycles - 76;

    assign length_fits[cycles] = first_v6 ? cycles >= 3 && first_length <= 16'(V6_BYTES)
                                          : cycles >= 2 && first_length <= 16'(V4_BYTES);
  end

  for (genvar gain = 0; gain < 3; gain++) begin : g_gain
    logic [3:0] raised;
    logic [2:0] cycles;

    assign raised = threshold_slack + 4'(gain);
    assign cycles = raised < 4'd2 ? 3'd0 : raised > 4'd8 ? 3'd6 : 3'(raised - 4'd2);
    assign fits_gained[gain] = length_fits[cycles];
  end

  assign threshold_ok = threshold_gain[1] ? fits_gained[2] : threshold_gain[0] ? fits_gained[1] : fits_gained[0];
  assign threshold_gate = !(admitted && !threshold_ok);

  // Charge the packet from the same length
  always_ff @(posedge clk) begin
    if (admitted && !stall) begin
      length_inner <= first_inner;
      length_v6 <= first_v6;
    end
  end

  assign length_charge = 12'((length_inner + 17'd67) >> 5);
`else
  assign threshold_gate = 1'b1;
`endif

  // Environment of the unit
  always_comb begin
    // Start from reset
    if (!started) begin
      assume (reset);
    end

    // Leave the length mismatch bound to simulation
    assume (!length_mismatch);

    // Keep each charge within CHARGE_MAX and each real cost within its charge
    if (charge_valid) begin
      assume (charge <= 12'(CHARGE_MAX));
      assume (real_cost <= charge);
    end

    // Take a first beat only after the packet ahead has had its second beat
    if (beat_waiting) begin
      assume (!admit_request);
    end

    // Correct the oldest open packet by at most its slack
    // A packet is charged at most two beats above its egress cycles.
    if (corrected) begin
      assume (SLACK_WIDTH'(credit_correction) <= open_slack[0]);
    end
`ifdef RELEASE_13
    if (select_valid) begin
      assume (select_hit && !select_malformed);
    end
`else
    assume (correction_cycles <= 2'd2);
`endif

`ifdef THRESHOLD
    // Charge the packet ahead of a first beat two cycles behind from its length
    // That packet ended within two beats, and its stream matches its length, so the
    // length is 1 to 64 bytes.
    if (charge_valid && pkt_admit) begin
      assume (charge == length_charge);
      assume (length_inner != 17'd0 && length_inner <= 17'd64);
    end

    // Raise the pause as the parser does
    // The pause is registered from a cycle inside a packet without a beat, so it is low
    // in the cycle after an admission and in a cycle that takes a first beat. A pause
    // outside a stall is a slip.
    assume (!(pause && (admitted || pkt_admit)));
    if (pause && !stall) begin
      assume (slip);
    end
`endif
  end

  // Check the credit
  // A first beat admitted in the next cycle starts within LIMIT cycles when the credit
  // after this cycle's updates is at most LIMIT. The stall holds the credit and the
  // port's ready alike, so only moving cycles count.
  logic allow_seen;

  always_ff @(posedge clk) begin
    allow_seen <= first_allow && !stall && !reset;
  end

  always_comb begin
    if (started) begin
      credit_above_finish: assert (credit_value >= finish);
      if (allow_seen) begin
        admission_within_limit: assert (credit <= 13'(LIMIT));
      end
    end
  end

  // Check the open packets against the correction timing
  // A correction finds its packet charged, and at most OPEN_MAX packets stay open.
  always_comb begin
    if (started) begin
      if (corrected) begin
        correction_after_charge: assert (open_count != 3'd0);
      end
      open_within_max: assert (count_next <= 3'(OPEN_MAX));
    end
  end

`ifdef THRESHOLD
  // Check a first beat taken behind an uncharged one
  // Such a beat is taken in the cycle that the charge of the packet ahead lands. It
  // starts within LIMIT when every packet ahead finishes within LIMIT of its
  // admission, which is the finish after that cycle, plus one if the cycle counted.
  logic threshold_seen;
  logic admit_counted;

  always_ff @(posedge clk) begin
    threshold_seen <= pkt_admit && charge_valid && !reset;
    admit_counted <= counted;
  end

  always_comb begin
    if (started && threshold_seen) begin
      threshold_within_limit: assert (finish + TERM_WIDTH'(admit_counted) <= TERM_WIDTH'(LIMIT));
    end
  end
`endif

`ifdef STRENGTHEN
  // Strengthen for induction
  logic [12:0]           later_credit;
  logic [TERM_WIDTH-1:0] later_value;

  assign later_credit = dut.later_credit;
  assign later_value = TERM_WIDTH'(later_credit);

  // Count the corrections under way
  logic [2:0] due_count;

  always_comb begin
    due_count = '0;
    for (int index = 0; index < 5; index++) begin
      due_count = due_count + 3'(correction_due[index]);
    end
  end

  always_comb begin
    if (started) begin
      // Keep the open charges in both credits
      assert (credit_value >= charged_finish);
      assert (later_value >= later_finish);
      assert (later_credit <= credit);

      // Repeat them term by term. Without these the induction took 16 to 19 minutes, with
      // them under 2 on an idle machine (about 8 with the modelled correction and a loaded
      // machine, release 1.6).
      assert (credit_value >= done_term);
      for (int index = 0; index < OPEN_MAX; index++) begin
        assert (credit_value >= open_term[index]);
        if (index > 0) begin
          assert (later_value >= open_term[index]);
        end
      end

      // Match the open packets
      assert (dut.uncorrected == open_count);
      assert (open_count <= 3'(OPEN_MAX));
      for (int index = 0; index < OPEN_MAX; index++) begin
        if (index >= int'(open_count)) begin
          assert (open_term[index] == '0 && open_slack[index] == '0);
        end
      end

      // Bound the credit by the admissions ahead of it
      assert (credit <= 13'(LIMIT + 2 * CHARGE_MAX));
      if (admitted || charge_valid) begin
        assert (credit <= 13'(LIMIT + CHARGE_MAX));
      end
      if (admit_ready) begin
        assert (credit <= 13'(LIMIT));
        assert (!admitted);
      end
      assert (!(admitted && charge_valid));

      // Place the correction of every packet not yet corrected
      // It waits for the second beat or stands in correction_due, oldest in the top
      // bit. The packet admitted last has the newest, and the packet charged now has
      // one at most two cycles old, since the one ahead of it started before its
      // admission. Two open packets hold the older correction four cycles old, so no
      // third charge lands beside them.
      assert (3'(open_count) + 3'(admitted) + 3'(charge_valid) + 3'(correction_due[4])
              == 3'(beat_waiting) + 3'(single_waiting) + due_count);
      for (int index = 0; index < 4; index++) begin
        assert (!(correction_due[index] && correction_due[index + 1]));
      end
      assert (!(beat_waiting && single_waiting));
      assert (!((beat_waiting || single_waiting) && correction_due[0]));
      if (admitted) begin
        assert (beat_waiting != single_waiting);
      end
      if (single_waiting) begin
        assert (admitted);
      end
      if (charge_valid) begin
        assert (2'(beat_waiting) + 2'(single_waiting) + 2'(correction_due[0]) + 2'(correction_due[1]) == 2'd1);
      end
      if (open_count == 3'd2) begin
        assert (correction_due[3]);
        assert (!charge_valid);
      end
    end
  end
`endif

`ifdef THRESHOLD
`ifdef STRENGTHEN
  // Strengthen the threshold for induction
  // A stall holds every register, so the induction cannot look back across a long one.
  // The gain taken in the cycle after the last admission is kept beside the slack, and
  // the credit is bounded by both until the charge of that packet lands.
  logic       slack_known;
  logic [1:0] gain_seen;
  logic [3:0] raised_seen;
  logic [2:0] cycles_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      slack_known <= 1'b0;
    end else if (pkt_admit) begin
      slack_known <= 1'b1;
    end
    if (admitted && !stall) begin
      gain_seen <= threshold_gain;
    end
  end

  assign raised_seen = threshold_slack + 4'(gain_seen);
  assign cycles_seen = raised_seen < 4'd2 ? 3'd0 : raised_seen > 4'd8 ? 3'd6 : 3'(raised_seen - 4'd2);

  always_comb begin
    if (started) begin
      // Keep the slack within its range
      if (slack_known) begin
        assert (threshold_slack <= 4'd8);
      end

      // Bound the credit by the slack until the charge lands
      // The slack is two above LIMIT + 1 less the credit after the admission cycle, so
      // the credit is at most LIMIT + 3 less the slack in the cycle after it. That cycle
      // counts, because a held one refuses the next first beat while the charge is
      // pending, and its correction takes the credit down by at least the gain. The
      // packet's own charge passed the slack with that gain.
      if (admitted) begin
        assert (slack_known);
        if (threshold_slack != 4'd0) begin
          assert (credit <= 13'(LIMIT + 3) - 13'(threshold_slack));
        end
      end
      if (admit_ready && charge_valid) begin
        assert (slack_known && length_charge <= 12'(cycles_seen));
        if (raised_seen >= 4'd2) begin
          assert (credit <= 13'(LIMIT + 2) - 13'(raised_seen));
        end
      end
    end
  end
`endif
`endif

`ifdef REACH
`ifdef THRESHOLD
  // Mark a first beat that fits only with the gain
  logic gain_needed;
  logic gain_needed_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      gain_needed <= 1'b0;
    end else if (admitted && !stall) begin
      gain_needed <= threshold_gain != 2'd0 && threshold_ok && !fits_gained[0];
    end
    gain_needed_seen <= gain_needed && pkt_admit && charge_valid;
  end
`endif

  // Reach the cases of the proof
  always_comb begin
    if (started) begin
      limit_met: cover (allow_seen && credit == 13'(LIMIT) && finish == TERM_WIDTH'(LIMIT));
      landing_with_correction: cover (landed && corrected && first_allow);
      full_correction_with_two_open: cover (corrected && credit_correction == 2'd2 && open_count == 3'(OPEN_MAX));
      correction_held_by_later: cover (corrected && !slip && dut.g_count[0].credit_cut < dut.g_count[0].later_less);
      long_charge: cover (landed && charge > 12'd31);
      open_full: cover (open_count == 3'(OPEN_MAX));
`ifdef THRESHOLD
      threshold_at_limit: cover (threshold_seen && finish + TERM_WIDTH'(admit_counted) == TERM_WIDTH'(LIMIT));
      threshold_v6_at_limit: cover (threshold_seen && finish + TERM_WIDTH'(admit_counted) == TERM_WIDTH'(LIMIT) && length_v6);
      slip_after_admission: cover (admitted && slip && !stall);
      gain_admission: cover (pkt_admit && charge_valid && gain_needed);
      gain_at_limit: cover (threshold_seen && gain_needed_seen && finish + TERM_WIDTH'(admit_counted) == TERM_WIDTH'(LIMIT));
`endif
    end
  end
`endif

endmodule
