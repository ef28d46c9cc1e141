// Bench sequences and scoreboard

package oakham_encap_bench_pkg;

  import oakham_encap_model_pkg::*;
  import oakham_encap_packets_pkg::*;
  import oakham_encap_model_check_pkg::*;

  localparam int WAYS = 4;
  localparam longint WATCHDOG_CYCLES = 200000;

  // Register map
  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_STATUS = 12'h004;
  localparam bit [11:0] ADDRESS_COMMAND = 12'h008;
  localparam bit [11:0] ADDRESS_ICMP_TTL = 12'h00c;
  localparam bit [11:0] ADDRESS_DATA = 12'h010;
  localparam bit [11:0] ADDRESS_SOURCE_V4 = 12'h050;
  localparam bit [11:0] ADDRESS_SOURCE_V6 = 12'h054;
  localparam bit [11:0] ADDRESS_COUNTERS = 12'h080;
  localparam int OP_WRITE_WAY = 1;
  localparam int OP_READ_WAY = 2;
  localparam int OP_WRITE_CONTEXT = 3;
  localparam int OP_READ_CONTEXT = 4;
  localparam int OP_WRITE_CONNECTION = 5;
  localparam int OP_READ_CONNECTION = 6;
  localparam int OP_CLEAR = 7;
  localparam int OP_FENCE = 8;
  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_SLVERR = 2;
  localparam int RESPONSE_ABORTED = -1;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_AFTER_VALID = 3;
  localparam int READY_PAIRED = 4;
  localparam int KIND_UDP = 0;
  localparam int KIND_SYN = 1;
  localparam int KIND_TCP = 2;

  // Clocks as the bench sees them, set with the port clocks
  logic core_clock = 1'b0;
  logic lite_clock = 1'b0;
  bit m_valid_now;
  bit icmp_valid_now;

  real period_ns;

  // Resets, driven by the sequences
  logic rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;

  // Bench state
  oakham_encap_model model;
  int committed_version = 0;
  int unsigned expected_counter[COUNTER_COUNT];
  sent_packet source_queue[$];
  sent_packet admitted[$];
  sent_packet icmp_waiting[$];
  int icmp_sent_ids[$];
  int packet_serial = 0;
  string test_name;
  int seed;
  bit checking = 0;
  longint cycle = 0;
  longint lite_cycle = 0;
  int lite_epoch = 0;
  int core_reset_edges = 0;
  int lite_reset_edges = 0;
  longint last_reset_cycle = -1000;
  bit write_waiting = 0;
  bit read_waiting = 0;
  longint write_answer_cycle = -1;
  longint read_answer_cycle = -1;
  longint read_request_cycle;
  longint write_taken_cycle;
  longint read_response_cycle;
  int frames_seen = 0;
  int messages_seen = 0;

  // Workload figures, by packet phase
  int latency_max = 0;
  bit latency_on = 0;
  longint phase_first_admit[8];
  longint phase_last_admit[8];
  int phase_admits[8];
  longint phase_first_beat[8];
  longint phase_last_beat[8];
  longint phase_beats[8];
  int phase_drops[8];

  // Latency limit, counted from admission to first valid with the stall cycles left out
  localparam int LATENCY_LIMIT = 18;
  int timed_packets = 0;
  int timed_worst = 0;
  int late_packets = 0;
  int first_late = -1;
  int late_notes = 8;

  // Stall cycles, each the cycle after a beat on m_axis was offered and refused
  longint stall_cycles = 0;
  bit beat_refused = 0;
  longint frame_first_stalls;

  // Traces of packets and port beats, from +trace_packets and +trace_beats
  bit trace_packets = 0;
  bit trace_beats = 0;
  longint trace_from = 0;
  longint trace_to = 64'h7fff_ffff_ffff_ffff;

  // Tables as loaded
  bit way_used[MAX_WAYS][256];
  tunnel tunnels[$];

  // Ingress source
  sent_packet source_current;
  int source_beat = 0;
  int source_wait = 0;
  int source_pause_percent = 0;

  // Table versions that a packet in flight may have read, ways first, then
  // contexts, then connections, each no older than the one before
  int read_orders[$][3];

  // Egress sink and monitor
  int egress_mode = READY_ALWAYS;
  int egress_ready_percent = 100;

  // Source pauses inside a packet by cycle parity, and those that met a refused beat on m_axis
  bit first_expected = 1;
  longint pause_marks[2] = '{-1, -1};
  int pauses_before_stall = 0;
  bytes_t frame_bytes;
  bit [19:0] frame_users[$];
  bit frame_valid_seen = 0;
  longint frame_first_valid;
  longint frame_first_beat;
  bit egress_holding = 0;
  bit [308:0] egress_held;

  // ICMP configuration as it stood after each register write or reset
  class icmp_setting;
    bit [7:0] ttl;
    bit [31:0] source_v4;
    bit [127:0] source_v6;
  endclass

  icmp_setting icmp_settings[$];
  bytes_t last_message;
  bit reply_faults_counted = 0;
  int reply_faults = 0;
  string last_reply_fault;

  // ICMP sink and monitor
  int icmp_mode = READY_ALWAYS;
  int icmp_ready_percent = 100;
  bytes_t message_bytes;
  bit [15:0] message_vrf;
  int message_beats = 0;
  bit icmp_holding = 0;
  bit [88:0] icmp_held;
  longint icmp_last_valid = 0;

  // Requests to the AXI4-Lite agents
  bit [11:0] write_address;
  bit [31:0] write_data;
  bit [3:0] write_strobe;
  int write_order;
  int write_skew;
  int write_response;
  int write_requests = 0;
  int write_answers = 0;
  bit [11:0] read_address;
  bit [31:0] read_data;
  int read_response;
  int read_requests = 0;
  int read_answers = 0;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (cycle %0d, test %s, seed %0d)", reason, cycle, test_name, seed);
    $fatal(1, "%s", reason);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic bit tracing(bit enabled);
    return enabled && cycle >= trace_from && cycle <= trace_to;
  endfunction

  // IP version, protocol and TCP flags of a packet as sent
  function automatic string packet_kind(bytes_t data);
    outcome scratch;
    int tcp;
    int protocol;
    if (data.size() < 1)
      return "empty";
    if (data[0][7:4] != 4 && data[0][7:4] != 6)
      return $sformatf("version %0d", data[0][7:4]);
    if (data[0][7:4] == 4 && data.size() < 20)
      return "IPv4 cut short";
    if (data[0][7:4] == 6 && data.size() < 40)
      return "IPv6 cut short";
    protocol = (data[0][7:4] == 4) ? data[9] : data[6];
    scratch = new();
    tcp = model.tcp_offset(scratch, data);
    if (tcp >= 0 && tcp + 13 < data.size())
      return $sformatf("IPv%0d TCP at %0d%s", data[0][7:4], tcp, data[tcp + 13][1] ? " SYN" : "");
    return $sformatf("IPv%0d protocol %0d", data[0][7:4], protocol);
  endfunction

  function automatic int beat_count(int length, int width);
    return (length + width - 1) / width;
  endfunction

  function automatic void admit(sent_packet packet);
    outcome result;
    packet.admitted_cycle = cycle;
    packet.admitted_stalls = stall_cycles;
    packet.version = committed_version;
    packet.setting = icmp_settings.size() - 1;
    result = model.process_at(packet.data, packet.vrf, committed_version, committed_version, committed_version);
    packet.expected = result;
    if (result.ambiguous)
      fail($sformatf("bench sent packet %0d whose outcome the specification leaves open (%s)", packet.id,
                     result.note));
    expected_counter[RX_PACKETS]++;

    // Inherit the limit from the packet ahead, since a late packet delays those behind it
    // A packet that was exempt only for its own source pause passes the limit on.
    packet.timed = (admitted.size() == 0 || admitted[admitted.size() - 1].timed || admitted[admitted.size() - 1].paused) &&
                   result.increments[HLEN_MISMATCH] == 0;
    packet.behind_mismatch = result.increments[HLEN_MISMATCH] != 0 ||
                             (admitted.size() > 0 && admitted[admitted.size() - 1].behind_mismatch);
    admitted.push_back(packet);
    if (tracing(trace_packets))
      note($sformatf("packet %0d in: %0d bytes, %0d beats, %s, %s%s", packet.id, packet.data.size(),
                     beat_count(packet.data.size(), 32), packet_kind(packet.data), result.describe(),
                     packet.timed ? "" : ", not timed"));
    if (result.verdict == DROP_OVERSIZE)
      icmp_waiting.push_back(packet);
    if (phase_admits[packet.phase] == 0)
      phase_first_admit[packet.phase] = cycle;
    phase_last_admit[packet.phase] = cycle;
    phase_admits[packet.phase]++;
  endfunction

  // Last beat that the readout of a packet waits for
  // That is beat 1, or for a SYN the beat that ends its TCP header, and never past the last
  // beat. Other TCP segments and IPv6 extension chains keep the whole packet, since their
  // walk decides late whether they are SYNs.
  function automatic int readout_beat(bytes_t data);
    outcome scratch;
    int last;
    int tcp;
    int header_end;
    last = beat_count(data.size(), 32) - 1;
    if (!may_walk(data))
      return (last < 1) ? last : 1;
    scratch = new();
    tcp = model.tcp_offset(scratch, data);
    if (tcp < 0 || tcp + 13 >= data.size() || !data[tcp + 13][1] || data[tcp + 12][7:4] < 5)
      return last;
    header_end = tcp + 4 * data[tcp + 12][7:4] - 1;
    if (header_end > 159)
      return last;
    if (header_end < 32)
      return (last < 1) ? last : 1;
    return (header_end / 32 < last) ? header_end / 32 : last;
  endfunction

  // Exempt a packet whose source paused before a beat that its readout waits for, and hold
  // the packets behind it to the limit
  function automatic void exempt_paused(sent_packet packet, int beat);
    if (beat > readout_beat(packet.data))
      return;
    if (packet.timed)
      packet.paused = 1;
    packet.timed = 0;
  endfunction

  function automatic int counted_latency(sent_packet packet);
    return int'(packet.first_valid_cycle - packet.admitted_cycle - (packet.valid_stalls - packet.admitted_stalls));
  endfunction

  function automatic void check_latency(sent_packet packet);
    int latency;
    if (!packet.timed)
      return;
    latency = counted_latency(packet);
    timed_packets++;
    if (latency > timed_worst)
      timed_worst = latency;
    if (latency <= LATENCY_LIMIT)
      return;

    // Name the first late packets, and fail the run at its end
    late_packets++;
    if (first_late < 0)
      first_late = packet.id;
    if (late_packets <= late_notes)
      note($sformatf("LATE packet %0d (%0d bytes, %s) took %0d counted cycles to its first beat (%0d %s), limit %0d",
                     packet.id, packet.data.size(), packet.expected.describe(), latency,
                     packet.valid_stalls - packet.admitted_stalls, "stall cycles left out", LATENCY_LIMIT));
  endfunction

  // Admission offers
  // In a cycle with s_axis_tready high and a first beat next on s_axis, valid or not, every
  // forwarded packet admitted before must send its last beat within 17 counted cycles, so
  // that a packet admitted then could start within the limit. Stall cycles are left out of
  // the count, and the readout of a dropped packet does not show at the ports.
  localparam int OFFER_LIMIT = LATENCY_LIMIT - 1;

  class offer_window;
    longint cycle;
    int offered;
    int newest;
    longint stall_base;
    bit stalled;
    bit failed;
    int last_packet;
    longint last_beat;
  endclass

  offer_window offer_windows[$];
  int offers_checked = 0;
  int offers_stalled = 0;
  int offers_empty = 0;
  int offers_mismatch = 0;
  int offers_failed = 0;
  string offer_first_failure = "";
  int offer_notes = 8;

  // Call once a cycle from the source, before a first beat taken in this cycle is admitted
  function automatic void watch_offer(bit ready, sent_packet current, int beat);
    offer_window window;
    if (!ready || (current != null && beat > 0))
      return;

    // Settle an offer with nothing ahead at once
    if (admitted.size() == 0) begin
      offers_empty++;
      return;
    end
    if (admitted[admitted.size() - 1].behind_mismatch) begin
      offers_mismatch++;
      return;
    end
    window = new();
    window.cycle = cycle;
    window.offered = (current == null) ? -1 : current.id;
    window.newest = admitted[admitted.size() - 1].id;
    window.stall_base = stall_cycles;
    window.stalled = 0;
    window.failed = 0;
    window.last_packet = -1;
    window.last_beat = -1;
    offer_windows.push_back(window);
  endfunction

  function automatic string offer_text(offer_window window, longint stalls);
    return $sformatf("admission offer in cycle %0d (%0s): packet %0d, admitted before it, %s %0d, %0d %s%s, limit %0d",
                     window.cycle, window.offered < 0 ? "no packet offered" : $sformatf("packet %0d offered", window.offered),
                     window.last_packet, "sent its last beat in cycle", window.last_beat,
                     window.last_beat - window.cycle - stalls, "counted cycles after the offer",
                     stalls == 0 ? "" : $sformatf(" (%0d stall cycles left out)", stalls), OFFER_LIMIT);
  endfunction

  // Time the last beat of a forwarded packet against every open offer behind it
  function automatic void offer_frame(sent_packet packet, longint last_beat);
    foreach (offer_windows[w]) begin
      offer_window window;
      window = offer_windows[w];
      if (window.newest < packet.id || window.failed)
        continue;
      window.last_packet = packet.id;
      window.last_beat = last_beat;
      window.stalled = stall_cycles != window.stall_base;
      if (last_beat - window.cycle - (stall_cycles - window.stall_base) > OFFER_LIMIT) begin
        window.failed = 1;
        offers_failed++;
        if (offer_first_failure == "")
          offer_first_failure = offer_text(window, stall_cycles - window.stall_base);
        if (offers_failed <= offer_notes)
          note({"LATE ", offer_text(window, stall_cycles - window.stall_base)});
      end
    end
  endfunction

  // Close the offers whose packets ahead have all left or been dropped
  function automatic void close_offers(int packet_id);
    offer_window window;
    while (offer_windows.size() > 0 && offer_windows[0].newest <= packet_id) begin
      window = offer_windows.pop_front();
      if (window.last_packet < 0 && !window.failed) begin
        offers_empty++;
        continue;
      end
      offers_checked++;
      if (window.stalled)
        offers_stalled++;
    end
  endfunction

  function automatic void end_offer_watch();
    offer_windows.delete();
  endfunction

  // Admission behind a packet whose stream differs from its inner length. Cycle 0 is the
  // handshake of that packet's last beat. While m_axis_tready stays high, a first beat must be
  // refused in cycles 3 and 4, in cycle 2 when the stream ran past the inner length and in
  // cycle 1 when the last beat did or the packet had one beat. The next one, offered at once,
  // must be taken by cycle 7. Cycles 5 and 6 depend on header corrections that the ports do
  // not show, so either outcome passes there.
  localparam int CLAIM_REFUSED_CYCLE = 4;
  localparam int CLAIM_TAKEN_CYCLE = 7;
  localparam int CLAIM_IN_FLIGHT = 6;
  localparam int CLAIM_BUFFER_BEATS = 56;

  class claim_window;
    sent_packet packet;
    bit last_beyond;
    bit over;
    bit one_beat;
    bit checked;
  endclass

  claim_window claim_windows[$];
  sent_packet claim_packet;
  bit claim_waiting = 0;
  bit claim_timed = 0;
  int claim_packets = 0;
  int claim_windows_checked = 0;
  int claim_timed_beats = 0;
  int claim_taken_over[CLAIM_TAKEN_CYCLE + 1];
  int claim_taken_under[CLAIM_TAKEN_CYCLE + 1];

  // Inner length as the specification reads it, or -1 when the stream does not carry it
  function automatic int inner_length_of(bytes_t data);
    if (data.size() >= 4 && data[0][7:4] == 4)
      return int'({data[2], data[3]});
    if (data.size() >= 6 && data[0][7:4] == 6)
      return 40 + int'({data[4], data[5]});
    return -1;
  endfunction

  // TCP segments and IPv6 extension chains may hold admission in the option walk
  function automatic bit may_walk(bytes_t data);
    if (data.size() > 9 && data[0][7:4] == 4)
      return data[9] == PROTOCOL_TCP;
    if (data.size() > 6 && data[0][7:4] == 6)
      return data[6] inside {PROTOCOL_TCP, HEADER_HOP_BY_HOP, HEADER_ROUTING, HEADER_FRAGMENT, HEADER_DESTINATION};
    return 0;
  endfunction

  function automatic bit walk_free();
    foreach (admitted[i])
      if (may_walk(admitted[i].data))
        return 0;
    return 1;
  endfunction

  // No hold but the length claim can refuse a first beat: m_axis_tready high, fewer than
  // eight packets in flight, room in the payload buffer and no option walk
  function automatic bit admission_free(bit egress_ready);
    int beats;
    if (!egress_ready || admitted.size() > CLAIM_IN_FLIGHT || !walk_free())
      return 0;
    beats = 0;
    foreach (admitted[i])
      beats += beat_count(admitted[i].data.size(), 32);
    return beats <= CLAIM_BUFFER_BEATS;
  endfunction

  // Last byte of the stream at or past the inner length
  function automatic bit last_beat_beyond(int stream, int inner);
    return stream - 1 >= inner;
  endfunction

  function automatic string refusal_rule(claim_window window, int since);
    if (since == 1 && window.one_beat)
      return "a one-beat packet is never followed in cycle 1";
    if (since == 1)
      return "refused in cycle 1 when the last beat carried bytes beyond the inner length";
    if (since == 2)
      return "refused in cycle 2 when the stream carried more bytes than the inner length";
    return "refused in cycles 3 and 4";
  endfunction

  function automatic string claim_text(sent_packet packet);
    return $sformatf("packet %0d, whose stream of %0d bytes differs from its inner length of %0d", packet.id,
                     packet.data.size(), inner_length_of(packet.data));
  endfunction

  // Call once a cycle with the s_axis beat as the source drives it, before the source moves on
  function automatic void watch_admission(bit valid, bit ready, bit egress_ready, sent_packet current, int beat);
    int since;
    bit first;
    int inner;
    claim_window window;

    // Keep a window checked only while m_axis_tready is high and no option walk can hold
    foreach (claim_windows[w])
      if (!egress_ready || !walk_free())
        claim_windows[w].checked = 0;
    while (claim_windows.size() > 0 && cycle - claim_windows[0].packet.last_beat_cycle > CLAIM_REFUSED_CYCLE) begin
      window = claim_windows.pop_front();
      claim_windows_checked += window.checked;
    end
    first = current != null && beat == 0;
    if (claim_waiting && !admission_free(egress_ready))
      claim_timed = 0;

    // Check a first beat that is taken against every open window
    if (valid && ready && first) begin
      foreach (claim_windows[w]) begin
        window = claim_windows[w];
        since = int'(cycle - window.packet.last_beat_cycle);
        if (window.checked && (since >= 3 || (since == 2 && window.over) ||
                               (since == 1 && (window.last_beyond || window.one_beat))))
          fail($sformatf("first beat of packet %0d taken in cycle %0d after the last beat of %s, %s (%s)",
                         current.id, since, claim_text(window.packet), "m_axis_tready high",
                         refusal_rule(window, since)));
      end
      if (claim_waiting && claim_timed) begin
        since = int'(cycle - claim_packet.last_beat_cycle);
        claim_timed_beats++;
        if (claim_packet.data.size() > inner_length_of(claim_packet.data))
          claim_taken_over[since]++;
        else
          claim_taken_under[since]++;
      end
      claim_waiting = 0;
    end else if (claim_waiting) begin
      since = int'(cycle - claim_packet.last_beat_cycle);
      if (since == 1 && !(valid && first))
        claim_timed = 0;
      if (since >= CLAIM_TAKEN_CYCLE && claim_timed)
        fail($sformatf("first beat of packet %0d not taken by cycle %0d after the last beat of %s, %s", current.id,
                       since, claim_text(claim_packet), "offered from cycle 1 with m_axis_tready high"));
    end

    // Open a window behind the last beat of a packet whose stream differs from its inner length
    if (valid && ready && current != null && beat == beat_count(current.data.size(), 32) - 1) begin
      inner = inner_length_of(current.data);
      if (inner >= 0 && inner != current.data.size()) begin
        current.last_beat_cycle = cycle;
        window = new();
        window.packet = current;
        window.last_beyond = last_beat_beyond(current.data.size(), inner);
        window.over = current.data.size() > inner;
        window.one_beat = beat_count(current.data.size(), 32) == 1;
        window.checked = egress_ready && walk_free();
        claim_windows.push_back(window);
        claim_packet = current;
        claim_waiting = 1;
        claim_timed = admission_free(egress_ready);
        claim_packets++;
      end
    end
  endfunction

  function automatic void end_admission_watch();
    claim_windows.delete();
    claim_waiting = 0;
    claim_timed = 0;
  endfunction

  function automatic int alternative_count(sent_packet packet);
    int low;
    int high;
    low = packet.version;
    high = model.version;
    if (high - low > 8)
      fail($sformatf("bench: %0d table writes while packet %0d was in flight", high - low, packet.id));
    read_orders.delete();
    read_orders.push_back('{low, low, low});
    if (high != low)
      read_orders.push_back('{high, high, high});
    for (int a = low; a <= high; a++)
      for (int b = a; b <= high; b++)
        for (int d = b; d <= high; d++)
          if (!(a == b && b == d))
            read_orders.push_back('{a, b, d});
    return read_orders.size();
  endfunction

  // Call alternative_count first
  function automatic outcome alternative(sent_packet packet, int choice);
    return model.process_at(packet.data, packet.vrf, read_orders[choice][0], read_orders[choice][1],
                            read_orders[choice][2]);
  endfunction

  function automatic void count_outcome(outcome result);
    for (int i = 0; i < COUNTER_COUNT; i++)
      if (i != RX_PACKETS)
        expected_counter[i] += result.increments[i];
  endfunction

  function automatic string keep_problem(bit [31:0] keep, bit last, int width);
    bit ended;
    if (!last) begin
      for (int i = 0; i < width; i++)
        if (!keep[i])
          return "partial keep on a beat that is not last";
      return "";
    end
    if (!keep[0])
      return "empty last beat";
    ended = 0;
    for (int i = 0; i < width; i++) begin
      if (!keep[i])
        ended = 1;
      else if (ended)
        return "keep not contiguous from byte 0";
    end
    return "";
  endfunction

  function automatic bit frame_matches(outcome result, bytes_t bytes, bit [19:0] users[$]);
    int beats;
    bit [19:0] user;
    if (result.verdict != FORWARD || bytes.size() != result.frame.size())
      return 0;
    if (bytes != result.frame)
      return 0;
    beats = beat_count(bytes.size(), 32);
    if (users.size() != beats)
      return 0;
    for (int beat = 0; beat < beats; beat++) begin
      user = 0;
      if (beat == 0)
        user = result.first_user;
      if (beat == beats - 1)
        user[19] = result.bad;
      if (users[beat] !== user)
        return 0;
    end
    return 1;
  endfunction

  function automatic string first_difference(bytes_t seen, bytes_t expected);
    for (int i = 0; i < seen.size() && i < expected.size(); i++)
      if (seen[i] != expected[i])
        return $sformatf("first difference at byte %0d: %02x, expected %02x", i, seen[i], expected[i]);
    return $sformatf("lengths %0d and %0d", seen.size(), expected.size());
  endfunction

  function automatic void match_frame(bytes_t bytes, bit [19:0] users[$], longint first_valid, longint first_beat,
                                      longint last_beat);
    sent_packet packet;
    outcome result;
    outcome drop;
    bit matched;
    int count;
    frames_seen++;
    forever begin
      if (admitted.size() == 0)
        fail($sformatf("m_axis frame of %0d bytes with no packet waiting: %s", bytes.size(), hex_bytes(bytes, 64)));
      packet = admitted[0];
      matched = 0;
      drop = null;
      count = alternative_count(packet);
      for (int choice = 0; choice < count && !matched; choice++) begin
        result = alternative(packet, choice);
        if (frame_matches(result, bytes, users))
          matched = 1;
        else if (result.verdict != FORWARD && drop == null)
          drop = result;
      end
      if (matched) begin
        void'(admitted.pop_front());
        packet.done = 1;
        packet.first_valid_cycle = first_valid;
        packet.valid_stalls = frame_first_stalls;
        packet.completed_cycle = last_beat;
        count_outcome(result);
        if (tracing(trace_packets))
          note($sformatf("packet %0d out: first valid at %0d, %0d cycles, %0d beats to %0d", packet.id, first_valid,
                         first_valid - packet.admitted_cycle, users.size(), last_beat));
        check_latency(packet);
        offer_frame(packet, last_beat);
        close_offers(packet.id);
        if (latency_on && first_valid - packet.admitted_cycle > latency_max)
          latency_max = int'(first_valid - packet.admitted_cycle);
        if (phase_beats[packet.phase] == 0)
          phase_first_beat[packet.phase] = first_beat;
        phase_last_beat[packet.phase] = last_beat;
        phase_beats[packet.phase] += users.size();
        return;
      end
      if (drop != null) begin
        void'(admitted.pop_front());
        resolve_drop(packet, drop);
        continue;
      end
      result = packet.expected;
      fail({$sformatf("m_axis frame differs for packet %0d (%0d bytes in, VRF %04x, admitted at %0d)\n", packet.id,
                      packet.data.size(), packet.vrf, packet.admitted_cycle),
            $sformatf("  expected %s\n", result.describe()),
            $sformatf("  seen     %0d bytes, first user %05x, last user %05x\n", bytes.size(), users[0],
                      users[users.size() - 1]),
            $sformatf("  expected bytes %s\n  seen bytes     %s\n", hex_bytes(result.frame, 96), hex_bytes(bytes, 96)),
            $sformatf("  %s", first_difference(bytes, result.frame))});
    end
  endfunction

  function automatic void resolve_drop(sent_packet packet, outcome result);
    if (tracing(trace_packets))
      note($sformatf("packet %0d dropped: %s", packet.id, result.describe()));
    packet.done = 1;
    close_offers(packet.id);
    count_outcome(result);
    phase_drops[packet.phase]++;
  endfunction

  // Record the ICMP configuration that the model holds now
  function automatic void note_icmp_setting();
    icmp_setting setting;
    setting = new();
    setting.ttl = model.icmp_ttl;
    setting.source_v4 = model.icmp_source_v4;
    setting.source_v6 = model.icmp_source_v6;
    icmp_settings.push_back(setting);
  endfunction

  // A reply built across a configuration write or reset may take each register's value
  // from any setting that stood while its packet was in flight, but every field and
  // checksum must agree with the values it took.
  function automatic bit message_matches(sent_packet packet, bytes_t bytes, bit [15:0] vrf);
    outcome result;
    int count;
    bit [7:0] ttls[$];
    bit [31:0] sources_v4[$];
    bit [127:0] sources_v6[$];
    icmp_setting now;
    bit found;
    if (vrf != packet.vrf)
      return 0;
    for (int k = packet.setting; k < icmp_settings.size(); k++) begin
      if (!(icmp_settings[k].ttl inside {ttls}))
        ttls.push_back(icmp_settings[k].ttl);
      if (!(icmp_settings[k].source_v4 inside {sources_v4}))
        sources_v4.push_back(icmp_settings[k].source_v4);
      if (!(icmp_settings[k].source_v6 inside {sources_v6}))
        sources_v6.push_back(icmp_settings[k].source_v6);
    end
    now = icmp_settings[icmp_settings.size() - 1];
    found = 0;
    count = alternative_count(packet);
    foreach (ttls[t])
      foreach (sources_v4[a])
        foreach (sources_v6[b]) begin
          model.icmp_ttl = ttls[t];
          model.icmp_source_v4 = sources_v4[a];
          model.icmp_source_v6 = sources_v6[b];
          for (int choice = 0; choice < count && !found; choice++) begin
            result = alternative(packet, choice);
            if (result.verdict == DROP_OVERSIZE && bytes == result.message)
              found = 1;
          end
        end
    model.icmp_ttl = now.ttl;
    model.icmp_source_v4 = now.source_v4;
    model.icmp_source_v6 = now.source_v6;
    return found;
  endfunction

  // Checksums of a reply as sent, apart from the model
  function automatic string checksum_problem(bytes_t bytes);
    bytes_t header;
    bytes_t body;
    bytes_t pseudo;
    if (bytes.size() >= 28 && bytes[0] == 8'h45) begin
      for (int i = 0; i < bytes.size(); i++)
        if (i < 20)
          header.push_back(bytes[i]);
        else
          body.push_back(bytes[i]);
      if (ones_sum(header) != 16'hffff)
        return $sformatf("IPv4 header checksum %02x%02x does not verify (sum %04x, TTL %0d, source %02x%02x%02x%02x)",
                         bytes[10], bytes[11], ones_sum(header), bytes[8], bytes[12], bytes[13], bytes[14], bytes[15]);
      if (ones_sum(body) != 16'hffff)
        return $sformatf("ICMPv4 checksum %02x%02x does not verify (sum %04x)", bytes[22], bytes[23], ones_sum(body));
      return "";
    end
    if (bytes.size() >= 48 && bytes[0][7:4] == 6) begin
      for (int i = 8; i < 40; i++)
        pseudo.push_back(bytes[i]);
      push_word16(pseudo, 16'h0000);
      push_word16(pseudo, 16'(bytes.size() - 40));
      push_word16(pseudo, 16'h0000);
      push_word16(pseudo, 16'd58);
      for (int i = 40; i < bytes.size(); i++)
        pseudo.push_back(bytes[i]);
      if (ones_sum(pseudo) != 16'hffff)
        return $sformatf("ICMPv6 checksum %02x%02x does not verify over the pseudo-header (sum %04x, hop limit %0d)",
                         bytes[42], bytes[43], ones_sum(pseudo), bytes[7]);
      return "";
    end
    return "neither an IPv4 nor an IPv6 message";
  endfunction

  function automatic void match_message(bytes_t bytes, bit [15:0] vrf);
    int found;
    sent_packet packet;
    string problem;
    messages_seen++;
    last_message = bytes;
    problem = checksum_problem(bytes);
    found = -1;
    for (int k = 0; k < icmp_waiting.size() && found < 0 && problem == ""; k++)
      if (message_matches(icmp_waiting[k], bytes, vrf))
        found = k;
    if (icmp_waiting.size() == 0)
      fail($sformatf("ICMP message with no oversized packet waiting: %s", hex_bytes(bytes)));

    // Count a faulty reply to the oldest waiting packet while a sweep collects them
    if (found < 0 && reply_faults_counted) begin
      reply_faults++;
      last_reply_fault = (problem != "") ? problem
                                         : "fields match no setting that stood while the packet was in flight";
      found = 0;
    end else if (problem != "")
      fail($sformatf("ICMP message checksum: %s: %s (VRF %04x)", problem, hex_bytes(bytes), vrf));
    if (found < 0) begin
      packet = icmp_waiting[0];
      fail({$sformatf("ICMP message matches no oversized packet\n  seen     %s (VRF %04x)\n", hex_bytes(bytes), vrf),
            $sformatf("  expected %s (VRF %04x, packet %0d)\n", hex_bytes(packet.expected.message), packet.vrf,
                      packet.id),
            $sformatf("  %s", first_difference(bytes, packet.expected.message))});
    end
    for (int k = 0; k < found; k++) begin
      void'(icmp_waiting.pop_front());
      expected_counter[ICMP_NO_ROOM]++;
    end
    packet = icmp_waiting.pop_front();
    icmp_sent_ids.push_back(packet.id);
    expected_counter[ICMP_SENT]++;
  endfunction

  function automatic int header_of_context(int context_index);
    bit [63:0] word;
    bit [63:0] parameters;
    int dcid_length;
    word = model.context_word(context_index, model.version);
    parameters = model.parameter_word(word[63:56], model.version);
    dcid_length = (parameters[36:32] > 20) ? 20 : int'(parameters[36:32]);
    return 8 + dcid_length + varint_length(32'(word[27:0])) + varint_length(32'(word[55:28]));
  endfunction

  // Packet makers
  function automatic bit [127:0] random_source(bit is_v6);
    if (is_v6)
      return ipv6_address(16'h2001, 16'h0db8, 16'h00aa, 16'(next_random()));
    return {96'h0, ipv4_address(8'd198, 8'd51, 8'd100, 8'(next_random()))};
  endfunction

  function automatic bytes_t inner_packet(bit is_v6, bit [127:0] destination, int length, int kind,
                                          int mss = 1460);
    bit [127:0] source;
    bytes_t segment;
    bytes_t options;
    int header;
    source = random_source(is_v6);
    header = is_v6 ? 40 : 20;
    if (kind == KIND_UDP || length < header + 40) begin
      if (is_v6)
        return ipv6_packet(source, destination, PROTOCOL_UDP, random_bytes(length - header));
      return ipv4_packet(source[31:0], destination[31:0], PROTOCOL_UDP, random_bytes(length - header));
    end
    options = (kind == KIND_SYN) ? random_options(16'(mss), 20) : tcp_options({8'h01, 8'h01, 8'h08, 8'h0a,
                                                                              random_bytes(8)});
    segment = tcp_segment(address_bytes(source, is_v6 ? 16 : 4), address_bytes(destination, is_v6 ? 16 : 4), options,
                          (kind == KIND_SYN) ? (chance(50) ? TCP_SYN : TCP_SYN_ACK) : TCP_ACK,
                          random_bytes(length - header - 20 - options.size()));
    if (is_v6)
      return ipv6_packet(source, destination, PROTOCOL_TCP, segment);
    return ipv4_packet(source[31:0], destination[31:0], PROTOCOL_TCP, segment);
  endfunction

  function automatic sent_packet tunnel_packet(tunnel entry, int length, int kind = KIND_UDP, int phase = 0);
    sent_packet packet;
    bytes_t data;
    data = inner_packet(entry.is_v6, entry.address, length, kind);
    packet = new(data, entry.vrf, phase);
    return packet;
  endfunction

  // Random packet of any kind
  function automatic sent_packet random_packet(int hit_percent, int phase = 0);
    sent_packet packet;
    tunnel entry;
    bytes_t data;
    int kind;
    int length;
    bit is_v6;
    forever begin
      kind = random_range(0, 99);
      entry = tunnels[random_range(0, tunnels.size() - 1)];
      is_v6 = entry.is_v6;
      length = chance(70) ? random_range(is_v6 ? 40 : 20, 200) : random_range(200, 1600);
      if (kind < hit_percent) begin
        packet = tunnel_packet(entry, length, chance(20) ? KIND_SYN : (chance(30) ? KIND_TCP : KIND_UDP), phase);
      end else if (kind < hit_percent + 8) begin
        packet = tunnel_packet(entry, length, KIND_UDP, phase);
        if (chance(50))
          packet.vrf = packet.vrf ^ 16'h0100;
        else
          packet.data[is_v6 ? 39 : 19] ^= 8'h5a;
      end else if (kind < hit_percent + 14) begin
        packet = tunnel_packet(entry, length, KIND_UDP, phase);
        case (random_range(0, 4))
          0: packet.data[0][7:4] = 4'(random_range(0, 3));
          1: packet.data[0][7:4] = 4'(random_range(7, 15));
          2: if (!is_v6) packet.data[0][3:0] = 4'(random_range(0, 4));
          3: begin
            while (packet.data.size() > (is_v6 ? 39 : 19))
              void'(packet.data.pop_back());
            while (packet.data.size() > 1 && chance(30))
              void'(packet.data.pop_back());
          end
          default: if (!is_v6) begin
            packet.data[0][3:0] = 4'd8;
            packet.data[2] = 0;
            packet.data[3] = 8'(random_range(0, 31));
          end
        endcase
      end else if (kind < hit_percent + 20) begin
        packet = tunnel_packet(entry, length + 40, KIND_UDP, phase);
        while (packet.data.size() > (is_v6 ? 41 : 21) && chance(95))
          void'(packet.data.pop_back());
      end else begin
        packet = tunnel_packet(entry, length, KIND_UDP, phase);
        repeat (random_range(1, 70)) packet.data.push_back(8'(next_random()));
      end
      if (!model.process(packet.data, packet.vrf).ambiguous)
        return packet;
    end
  endfunction

  function automatic void random_gaps(sent_packet packet, int percent, int longest);
    for (int beat = 0; beat < beat_count(packet.data.size(), 32); beat++)
      packet.gap.push_back(chance(percent) ? random_range(1, longest) : 0);
  endfunction

  // SYN with the given options behind the given IP framing
  function automatic sent_packet syn_packet(tunnel entry, bytes_t options, bit [7:0] flags, int framing,
                                            int payload = 0, bit [12:0] fragment = 0);
    bytes_t segment;
    bytes_t data;
    bytes_t ip_options;
    bit [127:0] source;
    sent_packet packet;
    source = random_source(entry.is_v6);
    segment = tcp_segment(address_bytes(source, entry.is_v6 ? 16 : 4),
                          address_bytes(entry.address, entry.is_v6 ? 16 : 4), options, flags, random_bytes(payload));
    if (!entry.is_v6) begin
      for (int i = 0; i < 4 * framing; i++)
        ip_options.push_back((i == 0) ? 8'h94 : ((i == 1) ? 8'h04 : 8'h01));
      data = ipv4_packet(source[31:0], entry.address[31:0], PROTOCOL_TCP, segment, ip_options, {3'b000, fragment});
    end else begin
      // Extension chains, the TCP header at byte 40 + 8 x (framing + 1) from framing 4 on
      case (framing)
        0: data = segment;
        1: data = extension(PROTOCOL_TCP, HEADER_HOP_BY_HOP, 1, segment);
        2: data = extension(HEADER_ROUTING, HEADER_HOP_BY_HOP, 1, extension(PROTOCOL_TCP, HEADER_ROUTING, 3, segment));
        3: data = extension(HEADER_DESTINATION, HEADER_HOP_BY_HOP, 2,
                            extension(HEADER_FRAGMENT, HEADER_DESTINATION, 1,
                                      extension(PROTOCOL_TCP, HEADER_FRAGMENT, 1, segment, fragment)));
        default: data = extension(HEADER_ROUTING, HEADER_HOP_BY_HOP, framing - 3,
                                  extension(PROTOCOL_TCP, HEADER_ROUTING, 4, segment));
      endcase
      data = ipv6_packet(source, entry.address, (framing == 0) ? PROTOCOL_TCP : HEADER_HOP_BY_HOP, data);
    end
    packet = new(data, entry.vrf);
    return packet;
  endfunction

  // Write bytes into the TCP payload of a packet and mend its TCP checksum
  function automatic void place_payload(sent_packet packet, int position, bytes_t bytes);
    outcome scratch;
    int tcp;
    int word;
    bit [31:0] sum;
    bit [15:0] previous;
    scratch = new();
    tcp = model.tcp_offset(scratch, packet.data);
    sum = {16'h0000, ~{packet.data[tcp + 16], packet.data[tcp + 17]}};
    foreach (bytes[i]) begin
      word = position + i - (position + i - tcp) % 2;
      previous = {packet.data[word], word + 1 < packet.data.size() ? packet.data[word + 1] : 8'h00};
      packet.data[position + i] = bytes[i];
      sum += {16'h0000, ~previous};
      sum += {16'h0000, packet.data[word], word + 1 < packet.data.size() ? packet.data[word + 1] : 8'h00};
      sum = {16'h0000, sum[15:0]} + {16'h0000, sum[31:16]};
    end
    sum = {16'h0000, sum[15:0]} + {16'h0000, sum[31:16]};
    {packet.data[tcp + 16], packet.data[tcp + 17]} = ~sum[15:0];
  endfunction

  function automatic bytes_t repeat_byte(bit [7:0] value, int count);
    bytes_t data;
    repeat (count) data.push_back(value);
    return data;
  endfunction

  function automatic bytes_t unknown_option(int length);
    bytes_t data;
    data = '{8'h99, 8'(length)};
    append(data, random_bytes(length - 2));
    return data;
  endfunction

  // SYN whose option walk enters byte 26 of a later beat and whose scan from there
  // stops at an odd offset, so that the walk lands on the MSS option only by that offset
  function automatic sent_packet odd_scan_syn(int layout, tunnel ipv4_entry, tunnel ipv6_entry, bit [15:0] mss);
    bytes_t options;
    case (layout)
      // TCP at byte 36, an option from byte 62 to byte 90, the MSS option at byte 91
      0: options = {repeat_byte(8'h01, 6), unknown_option(28), 8'h01, mss_option(mss), 8'h01};
      // TCP at byte 36, an option whose length byte crosses into beat 2, to byte 90
      1: options = {repeat_byte(8'h01, 7), unknown_option(27), 8'h01, mss_option(mss), 8'h01};
      // TCP at byte 72, an option from byte 92 to byte 122, one to byte 127, the MSS option there
      4: options = {unknown_option(30), unknown_option(5), mss_option(mss), 8'h01};
      // TCP at byte 40 or 72, an option from byte 30 of its beat to byte 26 of the next
      default: options = {repeat_byte(8'h01, 2), unknown_option(28), 8'h01, mss_option(mss), repeat_byte(8'h01, 5)};
    endcase
    case (layout)
      0, 1: return syn_packet(ipv4_entry, options, TCP_SYN, 4);
      2: return syn_packet(ipv4_entry, options, TCP_SYN_ACK, 5);
      3: return syn_packet(ipv6_entry, options, TCP_SYN, 0);
      default: return syn_packet(ipv6_entry, options, TCP_SYN_ACK, 2);
    endcase
  endfunction

  // SYN behind a chain of IPv6 extension headers, each given as 16 x kind + length in 8-byte units
  function automatic sent_packet chain_syn(tunnel entry, int chain[$], bytes_t options, bit [7:0] flags,
                                          int payload);
    bytes_t data;
    bit [127:0] source;
    int next_header;
    sent_packet packet;
    source = random_source(1);
    data = tcp_segment(address_bytes(source, 16), address_bytes(entry.address, 16), options, flags,
                       random_bytes(payload));
    next_header = PROTOCOL_TCP;
    for (int h = chain.size() - 1; h >= 0; h--) begin
      data = extension(next_header, chain[h] / 16, chain[h] % 16, data);
      next_header = chain[h] / 16;
    end
    data = ipv6_packet(source, entry.address, next_header, data);
    packet = new(data, entry.vrf);
    return packet;
  endfunction

  // Bytes from the IPv6 header to the TCP header of a chain
  function automatic int chain_length(int chain[$]);
    int length;
    length = 40;
    foreach (chain[h])
      length += 8 * (chain[h] % 16);
    return length;
  endfunction

  // max_payload of the oversize paths of a replay file
  localparam int REPLAY_SMALL_PAYLOAD = 256;

  // Random packets of the true-length mixes behind the random test
  localparam int TRUE_LENGTH_MIXES = 3000;

  // Changes of the ICMP configuration beside a reply
  localparam int CHANGE_TTL = 0;
  localparam int CHANGE_SOURCE_V4 = 1;
  localparam int CHANGE_SOURCE_V6 = 2;
  localparam int CHANGE_RESET = 3;
  localparam int ICMP_CHANGE_DELAYS = 32;
  localparam int ICMP_CHANGE_ATTEMPTS = 4;

  // Runs of dropped packets, timed from this packet of each run on
  localparam int DROP_RUN_PACKETS = 24;
  localparam int DROP_RUN_SETTLE = 8;

  // Small forwards among drops: packets of a pattern run and of a random mix, and the mixes
  localparam int MIXED_RUN_PACKETS = 56;
  localparam int MIXED_MIX_PACKETS = 200;
  localparam int MIXED_MIXES = 6;
  localparam int MIXED_FORWARD = 0;
  localparam int MIXED_MISS = 1;
  localparam int MIXED_MALFORMED = 2;

  // Source pauses before stalls: spacings swept and packets in each train
  localparam int PAUSE_STALL_SPACINGS = 20;
  localparam int PAUSE_STALL_TRAIN = 12;
  localparam int PAUSE_STALL_AHEAD = 250;

  // Test sequences, kept in a class so that each is compiled once
  class oakham_encap_tests;

    // Order 1 sends the address first and 2 the data first, skew cycles apart
    static task lite_write(input bit [11:0] address, input bit [31:0] data, output int response,
                              input bit [3:0] strobe = 4'hf, input int order = 0, input int skew = 0);
      int ticket;
      write_address = address;
      write_data = data;
      write_strobe = strobe;
      write_order = order;
      write_skew = skew;
      ticket = ++write_requests;
      wait (write_answers == ticket);
      response = write_response;
    endtask

    static task lite_read(input bit [11:0] address, output bit [31:0] data, output int response);
      int ticket;
      read_address = address;
      ticket = ++read_requests;
      wait (read_answers == ticket);
      data = read_data;
      response = read_response;
    endtask

    static task write_register(bit [11:0] address, bit [31:0] data);
      int response;
      lite_write(address, data, response);
      if (response != RESPONSE_OKAY)
        fail($sformatf("write of %08x to %03x answered %0d", data, address, response));
    endtask

    static task read_register(bit [11:0] address, output bit [31:0] data);
      int response;
      lite_read(address, data, response);
      if (response != RESPONSE_OKAY)
        fail($sformatf("read of %03x answered %0d", address, response));
    endtask

    static task expect_register(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string label);
      bit [31:0] data;
      read_register(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: register %03x reads %08x, expected %08x (mask %08x)", label, address, data, expected, mask));
    endtask

    static task wait_cycles(int count);
      repeat (count) @(posedge core_clock);
    endtask

    // Table commands
    static task wait_not_busy(int limit = 3000);
      bit [31:0] status;
      longint start;
      start = cycle;
      forever begin
        read_register(ADDRESS_STATUS, status);
        if (!status[0])
          break;
        if (cycle - start > limit)
          fail($sformatf("command still busy after %0d cycles", limit));
      end
      committed_version = model.version;
    endtask

    static task start_command(int op, int way, int index);
      write_register(ADDRESS_COMMAND, {14'h0, 10'(index), 1'b0, 3'(way), 4'(op)});
    endtask

    static task run_command(int op, int way, int index);
      start_command(op, way, index);
      wait_not_busy();
    endtask

    static task stage_words(bit [31:0] words[6], int count);
      for (int i = 0; i < count; i++)
        write_register(ADDRESS_DATA + 12'(4 * i), words[i]);
    endtask

    static task write_way_entry(int way, int index, bit [127:0] key, bit [33:0] entry);
      bit [31:0] words[6];
      for (int i = 0; i < 4; i++)
        words[i] = key[32*i +: 32];
      words[4] = entry[31:0];
      words[5] = {30'h0, entry[33:32]};
      stage_words(words, 6);
      void'(model.begin_write());
      if (way < WAYS)
        model.write_way(way, index, key, entry);
      run_command(OP_WRITE_WAY, way, index);
    endtask

    static task write_context_entry(int index, bit [63:0] word);
      bit [31:0] words[6];
      words[0] = word[31:0];
      words[1] = word[63:32];
      stage_words(words, 2);
      void'(model.begin_write());
      model.write_context(index, word);
      run_command(OP_WRITE_CONTEXT, 0, index);
    endtask

    static task write_connection_entry(int index, bit [127:0] dcid, bit [63:0] parameters);
      bit [31:0] words[6];
      for (int i = 0; i < 4; i++)
        words[i] = dcid[32*i +: 32];
      words[4] = parameters[31:0];
      words[5] = parameters[63:32];
      stage_words(words, 6);
      void'(model.begin_write());
      model.write_connection(index, dcid, parameters);
      run_command(OP_WRITE_CONNECTION, 0, index);
    endtask

    static task clear_ways();
      void'(model.begin_write());
      model.clear_ways();
      run_command(OP_CLEAR, 0, 0);
      foreach (way_used[w, i])
        way_used[w][i] = 0;
    endtask

    static task read_staging(output bit [31:0] words[6]);
      for (int i = 0; i < 6; i++)
        read_register(ADDRESS_DATA + 12'(4 * i), words[i]);
    endtask

    static task check_way_entry(int way, int index);
      bit [31:0] words[6];
      bit [127:0] key;
      bit [33:0] entry;
      run_command(OP_READ_WAY, way, index);
      read_staging(words);
      key = model.key_word(way, index, model.version);
      entry = model.entry_word(way, index, model.version);
      if ({words[3], words[2], words[1], words[0]} !== key || words[4] !== entry[31:0] || words[5][1:0] !== entry[33:32])
        fail($sformatf("READ_WAY %0d/%0d gives %08x_%08x_%08x_%08x %x %08x, expected %032x %09x", way, index, words[3],
                       words[2], words[1], words[0], words[5][1:0], words[4], key, entry));
    endtask

    static task check_context_entry(int index);
      bit [31:0] words[6];
      bit [63:0] word;
      run_command(OP_READ_CONTEXT, 0, index);
      read_staging(words);
      word = model.context_word(index, model.version);
      if ({words[1], words[0]} !== word)
        fail($sformatf("READ_CONTEXT %0d gives %08x%08x, expected %016x", index, words[1], words[0], word));
    endtask

    static task check_connection_entry(int index);
      bit [31:0] words[6];
      bit [127:0] dcid;
      bit [63:0] parameters;
      run_command(OP_READ_CONNECTION, 0, index);
      read_staging(words);
      dcid = model.dcid_word(index, model.version);
      parameters = model.parameter_word(index, model.version);
      if ({words[3], words[2], words[1], words[0]} !== dcid || {words[5], words[4]} !== parameters)
        fail($sformatf("READ_CONNECTION %0d gives %08x%08x%08x%08x %08x%08x, expected %032x %016x", index, words[3],
                       words[2], words[1], words[0], words[5], words[4], dcid, parameters));
    endtask

    static task fence();
      start_command(OP_FENCE, 0, 0);
      wait_not_busy(30000);
    endtask

    // Configuration registers
    static task set_icmp_config(bit [7:0] ttl, bit [31:0] source_v4, bit [127:0] source_v6);
      write_register(ADDRESS_ICMP_TTL, {24'h0, ttl});
      model.icmp_ttl = ttl;
      note_icmp_setting();
      write_register(ADDRESS_SOURCE_V4, source_v4);
      model.icmp_source_v4 = source_v4;
      note_icmp_setting();
      for (int i = 0; i < 4; i++) begin
        write_register(ADDRESS_SOURCE_V6 + 12'(4 * i), source_v6[32*i +: 32]);
        model.icmp_source_v6[32*i +: 32] = source_v6[32*i +: 32];
        note_icmp_setting();
      end
    endtask

    // Table set-up
    static task add_connection(int index, int dcid_length, int max_payload, int mss_clamp);
      bit [127:0] dcid;
      bit [31:0] tail;
      for (int i = 0; i < 4; i++)
        dcid[32*i +: 32] = next_random();
      tail = next_random();
      write_connection_entry(index, dcid, {13'(mss_clamp), 14'(max_payload), 5'(dcid_length), tail});
    endtask

    static task add_context(int index, int qsid, int cid, int connection);
      write_context_entry(index, {8'(connection), 28'(cid), 28'(qsid)});
    endtask

    static task add_tunnel(bit is_v6, int context_index, output tunnel result, input int hlen_error = 0);
      tunnel entry;
      int start;
      bit placed;
      entry = new();
      placed = 0;
      while (!placed) begin
        entry.is_v6 = is_v6;
        entry.vrf = 16'(next_random());
        // Draw every address byte, so that each key bit takes both values in every way
        if (is_v6)
          entry.address = {next_random(), next_random(), next_random(), next_random()};
        else
          entry.address = {96'h0, ipv4_address(8'(random_range(1, 254)), 8'(next_random()), 8'(next_random()),
                                               8'(random_range(1, 254)))};
        entry.key = is_v6 ? entry.address : ipv4_key(entry.address[31:0]);
        start = random_range(0, WAYS - 1);
        for (int k = 0; k < WAYS && !placed; k++) begin
          entry.way = (start + k) % WAYS;
          entry.index = way_index(entry.way, entry.key, entry.vrf);
          if (!way_used[entry.way][entry.index])
            placed = 1;
        end
      end
      way_used[entry.way][entry.index] = 1;
      entry.context_index = context_index;
      entry.header_length = header_of_context(context_index);
      entry.connection = model.context_word(context_index, model.version) >> 56;
      write_way_entry(entry.way, entry.index, entry.key,
                      {2'b00, 5'(entry.header_length - 10 + hlen_error), 10'(context_index), entry.vrf, 1'b1});
      tunnels.push_back(entry);
      result = entry;
    endtask

    static task send(sent_packet packet);
      if (packet.data.size() == 0)
        fail("bench: empty packet");
      packet.id = packet_serial++;
      source_queue.push_back(packet);
    endtask

    static task wait_source_empty(int limit = 50000);
      longint start;
      start = cycle;
      while (source_queue.size() > 0 || source_current != null) begin
        @(posedge core_clock);
        if (cycle - start > limit)
          fail("source did not empty: s_axis_tready stayed low");
      end
    endtask

    static task wait_frames_out(int limit = 20000);
      longint start;
      start = cycle;
      forever begin
        bit waiting;
        waiting = 0;
        foreach (admitted[i])
          if (admitted[i].expected.verdict == FORWARD)
            waiting = 1;
        if (!waiting)
          break;
        @(posedge core_clock);
        if (cycle - start > limit)
          fail($sformatf("packet %0d never left", admitted[0].id));
      end
    endtask

    // Wait until every packet has left or been dropped, then settle the drops
    static task drain(string label);
      longint start;
      longint quiet_from;
      sent_packet packet;
      wait_source_empty();
      wait_cycles(4);
      fence();

      // Count the ICMP silence from the end of the fence as well. FENCE ends once the last
      // drop's reply is handed to the builder, which may take 20 cycles more to write it
      // (oakham_encap interface, sections Commands and ICMP replies), so a reply can start
      // after the fence.
      start = cycle;
      forever begin
        quiet_from = (icmp_last_valid > start) ? icmp_last_valid : start;
        if (icmp_mode == READY_LOW || cycle - quiet_from >= 64)
          break;
        @(posedge core_clock);
        if (cycle - start > 20000)
          fail("icmp_axis did not drain");
      end
      wait_cycles(16);
      while (admitted.size() > 0) begin
        packet = admitted.pop_front();
        begin
          outcome drop;
          int count;
          drop = null;
          count = alternative_count(packet);
          for (int choice = 0; choice < count; choice++) begin
            outcome result;
            result = alternative(packet, choice);
            if (result.verdict != FORWARD && drop == null)
              drop = result;
          end
          if (drop == null)
            fail($sformatf("packet %0d (%s) never left on m_axis", packet.id, packet.expected.describe()));
          resolve_drop(packet, drop);
        end
      end
      if (icmp_mode != READY_LOW)
        while (icmp_waiting.size() > 0) begin
          void'(icmp_waiting.pop_front());
          expected_counter[ICMP_NO_ROOM]++;
        end
      note($sformatf("%s drained: %0d frames and %0d ICMP messages checked so far", label, frames_seen, messages_seen));
    endtask

    static task check_counters(string label);
      bit [31:0] value;
      string line;
      line = "";
      for (int i = 0; i < COUNTER_COUNT; i++) begin
        read_register(ADDRESS_COUNTERS + 12'(4 * i), value);
        line = {line, $sformatf(" %s=%0d", counter_name(i), value)};
        if (value !== expected_counter[i])
          fail($sformatf("%s: counter %s reads %0d, expected %0d", label, counter_name(i), value, expected_counter[i]));
      end
      note($sformatf("%s counters agree:%s", label, line));
    endtask

    // Resets
    static task reset_flush();
      source_queue.delete();
      source_current = null;
      admitted.delete();
      icmp_waiting.delete();
      foreach (expected_counter[i])
        expected_counter[i] = 0;
    endtask

    // Assert mid-cycle and release on a rising edge after the given number of edges
    static task pulse_reset(bit core, bit lite, int core_cycles = 8, int lite_cycles = 4);
      @(posedge core_clock);
      #(period_ns * 0.3);
      lite_epoch++;
      last_reset_cycle = cycle;
      if (core)
        rst_n = 1'b0;
      if (lite)
        s_axil_aresetn = 1'b0;
      fork
        if (core) begin
          repeat (core_cycles) @(posedge core_clock);
          rst_n <= 1'b1;
        end
        if (lite) begin
          repeat (lite_cycles) @(posedge lite_clock);
          s_axil_aresetn <= 1'b1;
        end
      join
      last_reset_cycle = cycle;
      if (core)
        reset_flush();
      if (lite) begin
        model.reset_configuration();
        note_icmp_setting();
      end
    endtask

    // Common set-up
    static task start_bench();
      int failures;
      failures = run_model_check();
      if (failures != 0)
        fail($sformatf("reference model fails %0d hand vectors", failures));
      model = new(WAYS);
      note_icmp_setting();
      foreach (expected_counter[i])
        expected_counter[i] = 0;
      rst_n = 1'b0;
      s_axil_aresetn = 1'b0;
      repeat (16) @(posedge core_clock);
      rst_n <= 1'b1;
      s_axil_aresetn <= 1'b1;
      @(posedge core_clock);
      checking = 1;
      last_reset_cycle = cycle;
      wait_cycles(4);
      note("out of reset");
    endtask

    // Context x in bank x mod 4, so that the banks hold different words at the same low
    // bits, and every low bit takes both values in each pair of groups of four
    static function int context_slot(int x);
      bit [7:0] low;
      low = 8'(8'h4e + 8'h35 * (x / 8));
      if ((x / 4) % 2 == 1)
        low = ~low;
      return 256 * (x % 4) + int'(low);
    endfunction

    static task standard_tables(int connections, int contexts, int tunnel_count, int max_payload);
      tunnel entry;
      clear_ways();
      for (int c = 0; c < connections; c++)
        add_connection(c, random_range(0, 20), max_payload, chance(50) ? random_range(500, 1460) : 0);
      for (int x = 0; x < contexts; x++)
        add_context(context_slot(x), chance(50) ? random_range(0, 63) : random_range(64, 1 << 20),
                    chance(50) ? random_range(0, 63) : random_range(0, 1 << 27), x % connections);
      for (int t = 0; t < tunnel_count; t++)
        add_tunnel(t % 2 == 1, context_slot(t % contexts), entry);
      note($sformatf("tables loaded: %0d connections, %0d contexts, %0d keys", connections, contexts, tunnel_count));
    endtask

    // Tests
    static task test_workload();
      tunnel plain_headers[$];
      tunnel long_headers[$];
      tunnel entry;
      int dcid_lengths[8] = '{0, 8, 8, 12, 16, 20, 20, 18};
      int qsids[8] = '{5, 100, 5, 20000, 300, 70000, 9, 1 << 20};
      int cids[8] = '{9, 7, 9, 300, 400, 1 << 22, 12, 3000};
      int lookups;
      int egress;
      sent_packet packet;
      bytes_t data;

      clear_ways();
      for (int c = 0; c < 8; c++) begin
        add_connection(c, dcid_lengths[c], 16383, 1360);
        add_context(c, qsids[c], cids[c], c);
      end
      for (int t = 0; t < 16; t++) begin
        add_tunnel(t % 2, t % 8, entry);
        if (t % 8 == 0)
          plain_headers.push_back(entry);
        if (t % 8 != 0)
          long_headers.push_back(entry);
      end
      note("tables loaded, headers of 10 to 36 bytes");
      latency_on = 1;

      // Isolated packets
      for (int i = 0; i < 16; i++) begin
        entry = tunnels[random_range(0, tunnels.size() - 1)];
        send(tunnel_packet(entry, random_range(entry.is_v6 ? 40 : 20, 1500), i % 3, 1));
        wait_source_empty();
        wait_frames_out();
        wait_cycles(4);
      end
      note($sformatf("isolated packets done, latency so far %0d", latency_max));

      // Back-to-back small packets behind 18 to 36 byte headers
      for (int i = 0; i < 200; i++) begin
        entry = long_headers[random_range(0, long_headers.size() - 1)];
        send(tunnel_packet(entry, random_range(entry.is_v6 ? 40 : 28, 128), KIND_UDP, 2));
      end
      wait_source_empty();
      wait_frames_out();
      note($sformatf("back-to-back small packets done, latency so far %0d", latency_max));

      // Lookup rate: two-beat packets that leave in two beats
      for (int i = 0; i < 240; i++) begin
        entry = plain_headers[i % 2];
        data = inner_packet(entry.is_v6, entry.address, 48, KIND_UDP);
        packet = new(data, entry.vrf, 3);
        send(packet);
      end
      wait_source_empty();
      wait_frames_out();
      note($sformatf("lookup phase: %0d first beats from cycle %0d to %0d", phase_admits[3], phase_first_admit[3],
                     phase_last_admit[3]));

      // Egress rate: long packets without drops
      for (int i = 0; i < 110; i++) begin
        entry = tunnels[random_range(0, tunnels.size() - 1)];
        send(tunnel_packet(entry, random_range(256, 1024), i % 3, 4));
      end
      wait_source_empty();
      wait_frames_out();
      note($sformatf("egress phase: %0d beats from cycle %0d to %0d", phase_beats[4], phase_first_beat[4],
                     phase_last_beat[4]));

      // Long packets
      for (int i = 0; i < 8; i++) begin
        entry = tunnels[random_range(0, tunnels.size() - 1)];
        send(tunnel_packet(entry, (i % 2 == 0) ? 9000 : random_range(1500, 4000), KIND_UDP, 5));
        send(tunnel_packet(entry, random_range(60, 200), KIND_UDP, 5));
      end
      drain("workload");
      check_counters("workload");

      if (phase_drops[3] != 0 || phase_drops[4] != 0)
        fail("drops in a rate phase");
      lookups = int'(1000 * (phase_admits[3] - 1) / (phase_last_admit[3] - phase_first_admit[3]));
      egress = int'(1000 * phase_beats[4] / (phase_last_beat[4] - phase_first_beat[4] + 1));
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE lookups_per_kcycle %0d", lookups);
      $display("FIGURE egress_beats_per_kcycle %0d", egress);
      if (lookups < 500)
        fail($sformatf("%0d lookups per 1,000 cycles, below one every two cycles", lookups));
      if (egress < 1000)
        fail($sformatf("%0d egress beats per 1,000 cycles, below one a cycle", egress));
    endtask

    // A packet whose stream ends long before its IP length leaves in a few beats, but until
    // the stream ends the admission can charge only the length that it claims, exactly 32
    // cycles for claims of 957 to 988 bytes. The short packet behind it is offered at once and
    // taken in the first two cycles after the cut, as the charge allows, or by the seventh.
    static task test_cut_short();
      tunnel paths[$];
      tunnel entry;
      sent_packet packet;
      int claims[3] = '{957, 972, 988};
      int dcid_lengths[8] = '{0, 8, 8, 12, 16, 20, 20, 18};
      int qsids[8] = '{5, 100, 5, 20000, 300, 70000, 9, 1 << 20};
      int cids[8] = '{9, 7, 9, 300, 400, 1 << 22, 12, 3000};
      int carried;

      // Load paths with headers of 10 to 36 bytes, the longest at 10 and 11
      clear_ways();
      for (int c = 0; c < 8; c++) begin
        add_connection(50 + c, dcid_lengths[c], 16383, 0);
        add_context(800 + c, qsids[c], cids[c], 50 + c);
        add_tunnel(0, 800 + c, entry);
        paths.push_back(entry);
        add_tunnel(1, 800 + c, entry);
        paths.push_back(entry);
      end
      note("cut-short packets: paths loaded");

      // Fill the egress to the limit with small packets behind long headers, then send the
      // cut-short packet and a short one back to back
      for (int group = 0; group < 120; group++) begin
        repeat (random_range(32, 56)) begin
          entry = paths[random_range(2, paths.size() - 1)];
          send(tunnel_packet(entry, random_range(entry.is_v6 ? 40 : 28, 128), KIND_UDP, 6));
        end
        entry = paths[(group % 4 == 0) ? group % paths.size() : 10 + group % 2];
        packet = tunnel_packet(entry, claims[group % 3], KIND_UDP, 6);
        carried = (group % 4 == 3) ? random_range(65, 95) : 96;
        while (packet.data.size() > carried)
          void'(packet.data.pop_back());
        send(packet);
        send(tunnel_packet(paths[group % paths.size()], 60, KIND_UDP, 6));
        wait_source_empty();
        wait_frames_out();
      end
      note($sformatf("cut-short packets: 120 groups sent, worst latency so far %0d", timed_worst));
      drain("cut-short packets");
      check_counters("cut-short packets");
    endtask

    // Inner length for one claim class, from one byte over the stream up to the largest
    // field, then under it down to the shortest header
    static function int claimed_length(bit is_v6, int stream, int class_number);
      int shortest;
      int longest;
      int claim;
      shortest = is_v6 ? 40 : 20;
      longest = is_v6 ? 65575 : 65535;
      case (class_number)
        0: claim = stream + 1;
        1: claim = stream + random_range(2, 31);
        2: claim = stream + 32;
        3: claim = stream + random_range(33, 160);
        4: claim = stream + random_range(161, 1500);
        5: claim = random_range(1501, 9000);
        6: claim = random_range(9001, 16300);
        7: claim = random_range(16301, longest - 1);
        8: claim = longest;
        9: claim = stream - 1;
        10: claim = stream - random_range(2, 31);
        11: claim = stream - random_range(32, 96);
        default: claim = shortest;
      endcase
      if (claim < shortest)
        claim = shortest;
      if (claim > longest)
        claim = longest;
      return claim;
    endfunction

    // Packet of the given stream length whose IP length field claims another length.
    // Verdict 0 uses the forwarding path, 1 the oversize path, 2 a VRF that misses and 3 a
    // malformed header or a stream that ends inside the header.
    static function sent_packet claim_packet_of(tunnel forward_path, tunnel small_path, int stream, int claim,
                                                int verdict, int kind = KIND_UDP);
      sent_packet packet;
      tunnel entry;
      bit is_v6;
      int built;
      entry = (verdict == 1) ? small_path : forward_path;
      is_v6 = entry.is_v6;
      built = stream < (is_v6 ? 40 : 20) ? (is_v6 ? 40 : 20) : stream;
      packet = tunnel_packet(entry, built, kind, 7);
      if (is_v6) begin
        packet.data[4] = 8'((claim - 40) >> 8);
        packet.data[5] = 8'(claim - 40);
      end else begin
        packet.data[2] = 8'(claim >> 8);
        packet.data[3] = 8'(claim);
      end
      if (verdict == 2)
        packet.vrf ^= 16'h0100;
      if (verdict == 3 && !is_v6 && stream >= 20 && claim >= 20)
        packet.data[0] = 8'h44;
      while (packet.data.size() > stream)
        void'(packet.data.pop_back());
      return packet;
    endfunction

    // Stream length for a claim class and verdict, with the last beat ending at byte end
    static function int claim_stream(bit is_v6, int end_byte, int class_number, int verdict);
      int stream;
      int shortest;
      shortest = is_v6 ? 40 : 20;
      stream = 32 * ((class_number + verdict + end_byte) % 4) + end_byte;
      if (verdict == 3 && is_v6)
        return (end_byte >= 6) ? end_byte : 32 + end_byte;
      if (verdict == 3 && end_byte >= 4 && end_byte < 20 && class_number % 2 == 0)
        return end_byte;
      while (stream < shortest || (class_number >= 9 && stream <= shortest))
        stream += 32;
      return stream;
    endfunction

    static function sent_packet random_claim_packet(tunnel paths[$], tunnel small_paths[$], int tcp_percent = 0);
      tunnel entry;
      int end_byte;
      int class_number;
      int verdict;
      int stream;
      entry = paths[random_range(0, paths.size() - 1)];
      end_byte = random_range(1, 32);
      class_number = random_range(0, 12);
      verdict = random_range(0, 3);
      stream = claim_stream(entry.is_v6, end_byte, class_number, verdict);
      return claim_packet_of(entry, small_paths[entry.is_v6], stream,
                             (verdict == 3 && !entry.is_v6 && class_number == 12) ? random_range(4, 19) :
                             claimed_length(entry.is_v6, stream, class_number), verdict,
                             chance(tcp_percent) ? (chance(50) ? KIND_SYN : KIND_TCP) : KIND_UDP);
    endfunction

    // Packets whose stream carries more or fewer bytes than their IP length claims
    static task test_length_claims();
      tunnel paths[$];
      tunnel small_paths[$];
      tunnel entry;
      sent_packet packet;
      sent_packet forwarded[$];
      sent_packet dropped[$];
      sent_packet pending[$];
      sent_packet later[$];
      bit [31:0] status;
      longint command_cycle;
      int dcid_lengths[3] = '{0, 10, 20};
      int qsids[3] = '{5, 100, 70000};
      int cids[3] = '{9, 5, 1 << 22};
      int stream;
      int claim;
      int spread;
      int forwards;
      int timed_before;

      // Load forwarding paths with headers of 10, 21 and 36 bytes, and an oversize path of 64 bytes
      clear_ways();
      for (int c = 0; c < 3; c++) begin
        add_connection(60 + c, dcid_lengths[c], 16383, 0);
        add_context(900 + c, qsids[c], cids[c], 60 + c);
        add_tunnel(0, 900 + c, entry);
        paths.push_back(entry);
        add_tunnel(1, 900 + c, entry);
        paths.push_back(entry);
      end
      add_connection(63, 0, 64, 0);
      add_context(903, 1, 2, 63);
      add_tunnel(0, 903, entry);
      small_paths.push_back(entry);
      add_tunnel(1, 903, entry);
      small_paths.push_back(entry);
      set_icmp_config(8'h40, next_random(), {next_random(), next_random(), next_random(), next_random()});
      egress_mode = READY_ALWAYS;
      icmp_mode = READY_ALWAYS;
      source_pause_percent = 0;
      note("length claims: paths loaded");

      // Send every claim class, verdict and last-beat byte count in both families back to back,
      // with the forwarded packets spread among the drops
      for (int family = 0; family < 2; family++)
        for (int end_byte = 1; end_byte <= 32; end_byte++)
          for (int class_number = 0; class_number < 13; class_number++)
            for (int verdict = 0; verdict < 4; verdict++) begin
              entry = paths[2 * ((end_byte + class_number) % 3) + family];
              stream = claim_stream(family, end_byte, class_number, verdict);
              claim = claimed_length(family, stream, class_number);
              if (verdict == 3 && family == 0 && class_number == 12)
                claim = random_range(4, 19);
              packet = claim_packet_of(entry, small_paths[family], stream, claim, verdict);
              if (model.process(packet.data, packet.vrf).verdict == FORWARD)
                forwarded.push_back(packet);
              else
                dropped.push_back(packet);
            end
      spread = 0;
      forwards = forwarded.size();
      foreach (dropped[d]) begin
        send(dropped[d]);
        spread += forwards;
        while (spread >= dropped.size() && forwarded.size() > 0) begin
          send(forwarded.pop_front());
          spread -= dropped.size();
        end
      end
      foreach (forwarded[f])
        send(forwarded[f]);
      wait_source_empty();
      note($sformatf("length claims: sweep sent, %0d first beats timed to cycle 7", claim_timed_beats));
      drain("length claims, back to back");
      check_counters("length claims, back to back");

      // Send random claims, a few of them TCP, under source pauses and m_axis_tready stalls
      egress_mode = READY_RANDOM;
      egress_ready_percent = 70;
      icmp_mode = READY_RANDOM;
      icmp_ready_percent = 60;
      source_pause_percent = 10;
      for (int i = 0; i < 600; i++) begin
        packet = random_claim_packet(paths, small_paths, 10);
        if (chance(20))
          random_gaps(packet, 30, 6);
        send(packet);
      end
      wait_source_empty();
      source_pause_percent = 0;
      drain("length claims, paused and stalled");
      check_counters("length claims, paused and stalled");

      // Run FENCE beside the claims, with m_axis_tready high in half of the rounds
      icmp_mode = READY_ALWAYS;
      for (int round = 0; round < 40; round++) begin
        egress_mode = (round % 2 == 0) ? READY_ALWAYS : READY_RANDOM;
        egress_ready_percent = 60;
        pending.delete();
        repeat (random_range(4, 20)) begin
          packet = random_claim_packet(paths, small_paths);
          send(packet);
          pending.push_back(packet);
        end
        wait_cycles(random_range(0, 30));
        start_command(OP_FENCE, 0, 0);
        command_cycle = write_taken_cycle;
        repeat (random_range(0, 6)) begin
          packet = random_claim_packet(paths, small_paths);
          send(packet);
          pending.push_back(packet);
        end
        wait_not_busy(3000);
        foreach (pending[i])
          if (pending[i].admitted_cycle >= 0 && pending[i].admitted_cycle < command_cycle &&
              pending[i].expected.verdict == FORWARD &&
              (!pending[i].done || pending[i].completed_cycle >= read_response_cycle))
            fail($sformatf("FENCE beside length claims finished before packet %0d had left", pending[i].id));
        wait_source_empty();
      end
      egress_mode = READY_ALWAYS;
      drain("length claims beside FENCE");
      check_counters("length claims beside FENCE");

      // Send runs of dropped claims, each ahead of two forwarded claims and a whole packet
      timed_before = claim_timed_beats;
      for (int run = 0; run < 30; run++) begin
        repeat (random_range(10, 40)) begin
          do
            packet = random_claim_packet(paths, small_paths);
          while (model.process(packet.data, packet.vrf).verdict == FORWARD);
          send(packet);
        end
        repeat (2) begin
          do
            packet = random_claim_packet(paths, small_paths);
          while (model.process(packet.data, packet.vrf).verdict != FORWARD);
          send(packet);
        end
        send(tunnel_packet(paths[run % paths.size()], 60, KIND_UDP, 7));
      end
      wait_source_empty();
      note($sformatf("length claims: drop runs sent, %0d first beats timed to cycle 7",
                     claim_timed_beats - timed_before));
      drain("length claims in drop runs");
      check_counters("length claims in drop runs");
    endtask

    static task test_random();
      sent_packet packet;
      int count;
      count = 1000;
      standard_tables(12, 16, 24, 9000);
      // Small path MTUs for oversized packets
      for (int c = 12; c < 14; c++)
        add_connection(c, random_range(0, 20), random_range(300, 1400), 1200);
      add_context(1000, 3, 4, 12);
      add_context(1001, 70000, 4, 13);
      begin
        tunnel entry;
        add_tunnel(0, 1000, entry);
        add_tunnel(1, 1001, entry);
        add_tunnel(0, 1001, entry, 1);
      end
      set_icmp_config(8'(random_range(1, 255)), next_random(), {next_random(), next_random(), next_random(), next_random()});
      egress_mode = READY_RANDOM;
      egress_ready_percent = (seed % 2 == 0) ? 40 : 75;
      icmp_mode = READY_RANDOM;
      icmp_ready_percent = 50;
      source_pause_percent = 15;
      for (int i = 0; i < count; i++) begin
        packet = random_packet(70);
        if (chance(10))
          random_gaps(packet, 30, 6);
        send(packet);
        if (i % 200 == 199) begin
          wait_source_empty();
          note($sformatf("%0d packets sent, %0d frames and %0d ICMP messages checked", i + 1, frames_seen,
                         messages_seen));
        end
      end
      egress_mode = READY_RANDOM;
      drain("random traffic");
      check_counters("random traffic");
    endtask

    // Full-rate mixes of packets whose streams match their inner length
    // Misses of 32 and 64 bytes, short packets behind 36-byte headers and SYNs come back to
    // back with m_axis_tready high. A header correction that lands late there must not take
    // the egress credit below the real finish, or a packet behind leaves late.
    static task test_true_length_mixes(int count);
      int header_lengths[7] = '{10, 12, 20, 27, 30, 31, 36};
      int sizes[16] = '{20, 31, 32, 33, 40, 48, 54, 60, 63, 64, 65, 70, 96, 97, 128, 160};
      tunnel paths[2][$];
      tunnel misses[2];
      tunnel entry;
      sent_packet packet;
      bytes_t options;
      bit is_v6;
      int lowest;
      int length;
      int framing;
      int payload;

      // Load a path per header length in both families, and two addresses that miss
      clear_ways();
      foreach (header_lengths[k]) begin
        add_header_path(header_lengths[k], 100 + k);
        add_fixed_tunnel(0, {96'h0, ipv4_address(8'd10, 8'd0, 8'(header_lengths[k]), 8'd1)}, 16'h14bc, 100 + k,
                         entry);
        paths[0].push_back(entry);
        add_fixed_tunnel(1, ipv6_address(16'h2001, 16'h0db8, 16'h0000, 16'(header_lengths[k])), 16'h14bc, 100 + k,
                         entry);
        paths[1].push_back(entry);
      end
      foreach (misses[f]) begin
        misses[f] = new();
        misses[f].is_v6 = f;
        misses[f].vrf = 16'h14bc;
        misses[f].address = f ? ipv6_address(16'h2001, 16'h0db8, 16'h9999, 16'h9999)
                              : {96'h0, ipv4_address(8'd10, 8'd99, 8'd0, 8'd1)};
      end
      egress_mode = READY_ALWAYS;
      icmp_mode = READY_ALWAYS;
      source_pause_percent = 0;
      note($sformatf("true-length mixes: %0d paths loaded", 2 * paths[0].size()));

      // Send three misses and four packets on the 36-byte path, the fourth behind a SYN,
      // from each phase of the lookup slots
      for (int offset = 0; offset < 4; offset++) begin
        wait_frames_out();
        packet = tunnel_packet(misses[1], 64, KIND_UDP, 7);
        packet.gap.push_back(offset + 2);
        send(packet);
        send(tunnel_packet(misses[0], 64, KIND_UDP, 7));
        send(tunnel_packet(misses[0], 32, KIND_UDP, 7));
        send(tunnel_packet(paths[0][6], 64, KIND_UDP, 7));
        send(tunnel_packet(paths[0][6], 160, KIND_UDP, 7));
        packet = syn_packet(paths[0][6], {repeat_byte(8'h01, 22), mss_option(16'd1460), repeat_byte(8'h01, 2)}, TCP_SYN,
                            0, 29);
        packet.phase = 7;
        send(packet);
        send(tunnel_packet(paths[1][6], 97, KIND_UDP, 7));
      end
      wait_source_empty();
      wait_frames_out();
      note($sformatf("true-length mixes: recorded case sent 4 times, worst latency so far %0d, %0d offers late",
                     timed_worst, offers_failed));

      // Send random mixes back to back
      for (int i = 0; i < count; i++) begin
        is_v6 = chance(35);
        lowest = is_v6 ? 40 : 20;
        length = chance(80) ? sizes[random_range(0, 15)] : random_range(98, 600);
        if (length < lowest)
          length = lowest;
        if (chance(30))
          entry = misses[is_v6];
        else if (chance(60))
          entry = paths[is_v6][6];
        else
          entry = paths[is_v6][random_range(0, 6)];
        if (length >= lowest + 60 && chance(25)) begin
          options = tcp_options({repeat_byte(8'h01, random_range(0, 30)), mss_option(16'(random_range(500, 9000)))});
          framing = (!is_v6 && chance(30)) ? random_range(1, 10) : 0;
          payload = length - lowest - 4 * framing - 20 - options.size();
          packet = syn_packet(entry, options, chance(50) ? TCP_SYN : TCP_SYN_ACK, framing, payload > 0 ? payload : 0);
          packet.phase = 7;
        end else
          packet = tunnel_packet(entry, length, KIND_UDP, 7);
        send(packet);
        if (i % 500 == 499) begin
          wait_source_empty();
          note($sformatf("true-length mixes: %0d packets sent, worst latency so far %0d, %0d offers late", i + 1,
                         timed_worst, offers_failed));
        end
      end
      drain("true-length mixes");
      check_counters("true-length mixes");
    endtask

    static task test_icmp();
      tunnel entry;
      tunnel v4_entry;
      tunnel v6_entry;
      sent_packet packet;
      int predicted[$];
      int free_words;
      int kind;
      outcome result;

      clear_ways();
      add_connection(0, 8, 1400, 0);
      add_connection(1, 20, 1280, 0);
      add_connection(2, 0, 9000, 0);
      add_context(0, 5, 300, 0);
      add_context(1, 70000, 1 << 22, 1);
      add_context(2, 1, 2, 2);
      add_tunnel(0, 0, v4_entry);
      add_tunnel(1, 1, v6_entry);
      add_tunnel(1, 0, entry);
      add_tunnel(0, 1, entry);
      add_tunnel(0, 2, entry);
      add_tunnel(1, 2, entry);
      set_icmp_config(8'h2f, ipv4_address(203, 0, 113, 9), ipv6_address(16'h2001, 16'h0db8, 16'hffff, 16'h0001));

      // Full buffer: replies staged until no word is free
      icmp_mode = READY_LOW;
      free_words = 128;
      for (int i = 0; i < 20; i++) begin
        entry = tunnels[i % 4];
        packet = tunnel_packet(entry, random_range(1500, 3000), KIND_UDP);
        if (i % 5 == 4)
          while (packet.data.size() > (entry.is_v6 ? 40 : 20) + random_range(0, 20))
            void'(packet.data.pop_back());

        // Hold the packet behind a cut-short one for 40 idle source cycles, because the admission
        // lets it in seven cycles after that short stream, while the builder still writes its reply
        if (i % 5 == 0 && i > 0)
          packet.gap.push_back(40);
        send(packet);
        result = model.process(packet.data, packet.vrf);
        if (result.verdict != DROP_OVERSIZE)
          fail("bench: ICMP test packet not oversized");
        if (result.message_words() <= free_words) begin
          free_words -= result.message_words();
          predicted.push_back(packet.id);
        end
      end
      wait_source_empty();
      fence();
      wait_cycles(20);
      begin
        bit [31:0] value;
        read_register(ADDRESS_COUNTERS + 4 * ICMP_NO_ROOM, value);
        if (value != 20 - predicted.size())
          fail($sformatf("ICMP_NO_ROOM %0d with the buffer full, expected %0d", value, 20 - predicted.size()));
        note($sformatf("buffer full: %0d replies staged, %0d without room", predicted.size(), value));
      end
      icmp_mode = READY_ALWAYS;
      drain("full buffer");
      if (icmp_sent_ids != predicted)
        fail($sformatf("replies sent %p, expected %p", icmp_sent_ids, predicted));
      check_counters("full buffer");

      // Oversized packets mixed with traffic, with a slow host
      icmp_mode = READY_RANDOM;
      icmp_ready_percent = 20;
      egress_mode = READY_RANDOM;
      egress_ready_percent = 80;
      for (int i = 0; i < 300; i++) begin
        entry = tunnels[random_range(0, tunnels.size() - 1)];
        kind = chance(20) ? KIND_SYN : KIND_UDP;
        packet = tunnel_packet(entry, chance(50) ? random_range(1300, 2000) : random_range(entry.is_v6 ? 40 : 20, 300),
                               kind);
        if (kind == KIND_UDP && chance(10))
          while (packet.data.size() > 64 && chance(90))
            void'(packet.data.pop_back());
        send(packet);
      end
      drain("mixed oversize");
      check_counters("mixed oversize");
      if (expected_counter[ICMP_SENT] + expected_counter[ICMP_NO_ROOM] != expected_counter[DROP_OVERSIZE_COUNT])
        fail("replies sent and refused do not add up to the oversized drops");
      note($sformatf("%0d oversized drops, %0d replies sent, %0d without room", expected_counter[DROP_OVERSIZE_COUNT],
                     expected_counter[ICMP_SENT], expected_counter[ICMP_NO_ROOM]));

      // Short quotes: every inner length up to 72 bytes on paths of 30, 50 and 70 bytes
      icmp_mode = READY_ALWAYS;
      egress_mode = READY_ALWAYS;
      add_connection(3, 0, 30, 0);
      add_connection(4, 5, 50, 0);
      add_connection(5, 0, 70, 0);
      for (int c = 3; c < 6; c++) begin
        add_context(c, 70 * (c - 3) + 1, c, c);
        add_tunnel(0, c, entry);
        add_tunnel(1, c, entry);
      end
      for (int t = tunnels.size() - 6; t < tunnels.size(); t++) begin
        entry = tunnels[t];
        for (int length = entry.is_v6 ? 40 : 20; length <= 72; length++) begin
          // Half of them claim a longer IP length than the stream carries
          packet = tunnel_packet(entry, chance(50) ? length : length + random_range(1, 40));
          while (packet.data.size() > length)
            void'(packet.data.pop_back());
          packet.gap.push_back(24);
          send(packet);
        end
      end
      drain("short quotes");
      check_counters("short quotes");
      note($sformatf("%0d ICMP messages checked in all", messages_seen));
    endtask

    // One oversized packet, then a configuration write or a management reset a set number
    // of cycles after its first beat, and its reply checked against the values before and
    // after the change
    static task icmp_change_trial(tunnel entry, int change, int delay, int phase, output longint offset,
                                  output string fault);
      sent_packet packet;
      icmp_setting setting_before;
      icmp_setting setting_after;
      bit [31:0] value;
      int seen;
      int faults;
      int word;
      int position;
      bit [7:0] ttl;
      bit [127:0] source;
      longint start;

      // Start on the core cycle of a lite_clk period that the phase names
      packet = tunnel_packet(entry, 150);
      while (cycle % 2 != phase)
        @(posedge core_clock);
      seen = messages_seen;
      faults = reply_faults;
      send(packet);
      while (packet.admitted_cycle < 0)
        @(posedge core_clock);
      wait_cycles(delay);
      setting_before = icmp_settings[icmp_settings.size() - 1];
      value = next_random() | 32'h0101_0101;

      // Change one register, or all three by the reset
      word = delay % 4;
      case (change)
        CHANGE_TTL: write_icmp_register(change, 0, setting_before.ttl ^ value[7:0]);
        CHANGE_SOURCE_V4: write_icmp_register(change, 0, setting_before.source_v4 ^ value);
        CHANGE_SOURCE_V6: write_icmp_register(change, word, setting_before.source_v6[32*word +: 32] ^ value);
        default: begin
          offset = cycle + 1 - packet.admitted_cycle;
          pulse_reset(0, 1);
        end
      endcase
      if (change != CHANGE_RESET)
        offset = write_taken_cycle - packet.admitted_cycle;
      setting_after = icmp_settings[icmp_settings.size() - 1];

      // Wait for the reply
      start = cycle;
      while (messages_seen == seen) begin
        @(posedge core_clock);
        if (cycle - start > 400)
          fail($sformatf("no ICMP reply to packet %0d after a %s %0d cycles after its first beat", packet.id,
                         change_name(change), offset));
      end

      // Take every field from the value before or after the change
      position = entry.is_v6 ? 7 : 8;
      ttl = last_message[position];
      source = 0;
      for (int j = 0; j < (entry.is_v6 ? 16 : 4); j++)
        source[8*j +: 8] = last_message[position + 1 + (entry.is_v6 ? j : 3 + j)];
      fault = "";
      if (reply_faults != faults)
        fault = last_reply_fault;
      else if (ttl != setting_before.ttl && ttl != setting_after.ttl)
        fault = $sformatf("TTL %0d is neither the value before (%0d) nor after (%0d)", ttl, setting_before.ttl,
                          setting_after.ttl);
      else if (!entry.is_v6 && source[31:0] != setting_before.source_v4 && source[31:0] != setting_after.source_v4)
        fault = $sformatf("source %08x is neither the value before (%08x) nor after (%08x)", source[31:0],
                          setting_before.source_v4, setting_after.source_v4);
      else if (entry.is_v6 && source != setting_before.source_v6 && source != setting_after.source_v6)
        fault = $sformatf("source %032x is neither the value before (%032x) nor after (%032x)", source,
                          setting_before.source_v6, setting_after.source_v6);
      wait_cycles(4);
    endtask

    // Write one ICMP register and let the model follow
    static task write_icmp_register(int change, int word, bit [31:0] value);
      case (change)
        CHANGE_TTL: begin
          write_register(ADDRESS_ICMP_TTL, {24'h0, value[7:0]});
          model.icmp_ttl = value[7:0];
        end
        CHANGE_SOURCE_V4: begin
          write_register(ADDRESS_SOURCE_V4, value);
          model.icmp_source_v4 = value;
        end
        default: begin
          write_register(ADDRESS_SOURCE_V6 + 12'(4 * word), value);
          model.icmp_source_v6[32*word +: 32] = value;
        end
      endcase
      note_icmp_setting();
    endtask

    static function string change_name(int change);
      case (change)
        CHANGE_TTL: return "write of ICMP_TTL";
        CHANGE_SOURCE_V4: return "write of ICMP_SOURCE_V4";
        CHANGE_SOURCE_V6: return "write of ICMP_SOURCE_V6";
        default: return "s_axil_aresetn pulse";
      endcase
    endfunction

    // ICMP replies built across configuration writes and management resets
    // A tunnel with a 19-byte header and a max_payload of 134 makes a 150-byte packet
    // oversized, and its reply becomes valid about 34 cycles after the first beat. Each
    // change is swept over 32 cycles after that handshake, one packet at a time, so that
    // it lands in every cycle of the build. A faulty reply is counted, not fatal, until
    // the sweep ends.
    static task test_icmp_config();
      tunnel entries[2];
      int changes[4] = '{CHANGE_TTL, CHANGE_SOURCE_V4, CHANGE_TTL, CHANGE_SOURCE_V6};
      longint offset;
      longint lowest;
      longint highest;
      longint first;
      longint last;
      string fault;
      string first_fault;
      int replies;
      int faulty;
      int kind_replies;
      int kind_faulty;
      string faulty_offsets;
      bit covered[longint];
      bit is_v6;
      int change;
      int delay;
      int phase;
      int attempts;

      clear_ways();
      add_connection(20, 9, 134, 0);
      add_context(20, 5, 7, 20);
      add_tunnel(0, 20, entries[0]);
      add_tunnel(1, 20, entries[1]);
      if (entries[0].header_length != 19)
        fail("bench: ICMP configuration path is not 19 bytes long");
      set_icmp_config(8'h2f, ipv4_address(203, 0, 113, 9), ipv6_address(16'h2001, 16'h0db8, 16'hffff, 16'h0001));
      egress_mode = READY_ALWAYS;
      icmp_mode = READY_ALWAYS;
      source_pause_percent = 0;
      reply_faults_counted = 1;
      replies = 0;
      faulty = 0;
      first_fault = "";

      for (int kind = 0; kind < 6; kind++) begin
        is_v6 = (kind < 4) ? (kind >= 2) : (kind == 5);
        change = (kind < 4) ? changes[kind] : CHANGE_RESET;
        lowest = 1000;
        highest = -1000;
        kind_replies = 0;
        kind_faulty = 0;
        faulty_offsets = "";
        covered.delete();
        delay = 0;
        phase = 0;
        first = 0;
        last = 0;
        offset = 0;

        // Aim each trial at the next cycle not yet reached
        // The first trial has no delay and sets the start of the sweep. A trial that misses
        // its cycle is run again with the delay moved by the miss, and on the other start
        // phase when the miss is odd. The first-beat handshake and the lite_clk edge that
        // takes the write fall differently with the simulator's schedule and initial state.
        for (longint target = 0; kind_replies == 0 || target <= last; target++) begin
          if (kind_replies > 0 && covered.exists(target))
            continue;
          for (attempts = 0; attempts < ICMP_CHANGE_ATTEMPTS; attempts++) begin
            if (kind_replies > 0) begin
              if ((target - offset) % 2 != 0)
                phase ^= 1;
              delay = (delay + target - offset < 0) ? 0 : int'(delay + target - offset);
            end
            icmp_change_trial(entries[is_v6], change, delay, phase, offset, fault);
            replies++;
            kind_replies++;
            covered[offset] = 1;
            if (offset < lowest)
              lowest = offset;
            if (offset > highest)
              highest = offset;
            if (fault != "") begin
              faulty++;
              kind_faulty++;
              faulty_offsets = {faulty_offsets, $sformatf(" %0d", offset)};
              if (first_fault == "")
                first_fault = $sformatf("%s %0d cycles after the first beat of an IPv%0d packet: %s",
                                        change_name(change), offset, is_v6 ? 6 : 4, fault);
            end

            // Write back the registers that the next reply reads, so that the reset changes them
            if (change == CHANGE_RESET) begin
              write_icmp_register(CHANGE_TTL, 0, 8'h2f);
              if (is_v6)
                write_icmp_register(CHANGE_SOURCE_V6, delay % 4, next_random());
              else
                write_icmp_register(CHANGE_SOURCE_V4, 0, ipv4_address(203, 0, 113, 9));
            end

            // Set the sweep from the first trial
            if (kind_replies == 1) begin
              first = offset;
              last = first + ICMP_CHANGE_DELAYS - 1;
              target = first;
            end
            if (offset == target)
              break;
          end
        end
        note($sformatf("ICMP configuration: %s beside IPv%0d replies, cycles %0d to %0d %s, %0d of %0d %s%s",
                       change_name(change), is_v6 ? 6 : 4, first, last, "after the first beat", kind_faulty,
                       kind_replies, "replies faulty", kind_faulty == 0 ? "" : {", in cycles", faulty_offsets}));
        for (longint at = first; at <= last; at++)
          if (!covered.exists(at))
            fail($sformatf("bench: no %s landed %0d cycles after the first beat", change_name(change), at));
        if (first > 4 || last < ICMP_CHANGE_DELAYS)
          fail($sformatf("bench: %s swept only from cycle %0d to %0d", change_name(change), first, last));
        if (lowest < first || highest > last)
          note($sformatf("ICMP configuration: %s also landed in cycles %0d to %0d", change_name(change), lowest,
                         highest));
      end
      reply_faults_counted = 0;
      if (faulty > 0)
        fail($sformatf("%0d of %0d ICMP replies built across a configuration change are faulty, first: %s", faulty,
                       replies, first_fault));
      drain("ICMP configuration changes");
      check_counters("ICMP configuration changes");
    endtask

    static task test_mss();
      tunnel clamp_v4;
      tunnel clamp_v6;
      tunnel open_v4;
      tunnel low_v4;
      tunnel entry;
      sent_packet packet;
      bytes_t options;
      int clamped_before;
      tunnel clamping[2][$];
      int clamp;
      bit [15:0] mss;
      int pushed;
      tunnel wide_v4;
      tunnel wide_v6;
      int chains[$][$];
      int nop_runs[9] = '{0, 1, 6, 11, 16, 21, 26, 31, 36};
      int unknown_lengths[3] = '{10, 18, 26};

      clear_ways();
      add_connection(0, 8, 9000, 1360);
      add_connection(1, 0, 9000, 0);
      add_connection(2, 20, 9000, 536);
      add_connection(3, 3, 9000, 8191);
      add_context(0, 5, 6, 0);
      add_context(1, 100, 7, 1);
      add_context(2, 20000, 1 << 20, 2);
      add_context(3, 1, 1, 3);
      add_tunnel(0, 0, clamp_v4);
      add_tunnel(1, 0, clamp_v6);
      add_tunnel(0, 1, open_v4);
      add_tunnel(0, 2, low_v4);
      add_tunnel(1, 2, entry);
      add_tunnel(0, 3, entry);
      add_tunnel(1, 3, entry);
      clamping[0] = '{clamp_v4, low_v4, tunnels[tunnels.size() - 2]};
      clamping[1] = '{clamp_v6, tunnels[tunnels.size() - 3], tunnels[tunnels.size() - 1]};

      // More clamping paths, so that the header takes many lengths
      for (int c = 4; c < 12; c++) begin
        add_connection(c, random_range(0, 20), 9000, random_range(500, 8191));
        add_context(c, chance(50) ? random_range(0, 63) : random_range(64, 1 << 20),
                    chance(50) ? random_range(0, 16383) : random_range(16384, 1 << 27), c);
        add_tunnel(0, c, entry);
        clamping[0].push_back(entry);
        add_tunnel(1, c, entry);
        clamping[1].push_back(entry);
      end

      // Option first, last and at odd offsets
      send(syn_packet(clamp_v4, mss_option(1460), TCP_SYN, 0));
      send(syn_packet(clamp_v4, {8'h01, mss_option(1460), 8'h01, 8'h01, 8'h01}, TCP_SYN, 0));
      send(syn_packet(clamp_v4, {8'h01, 8'h01, 8'h01, mss_option(9000), 8'h00}, TCP_SYN_ACK, 0));
      send(syn_packet(clamp_v6, tcp_options({8'h04, 8'h02, 8'h08, 8'h0a, random_bytes(8), mss_option(8960)}),
                      TCP_SYN_ACK, 0));
      send(syn_packet(clamp_v6, {8'h03, 8'h03, 8'h07, mss_option(1440), 8'h01}, TCP_SYN, 0, 100));
      send(syn_packet(clamp_v4, {8'h01, 8'h03, 8'h03, 8'h07, 8'h04, 8'h02, 8'h01, 8'h01, 8'h01, mss_option(65535),
                                 8'h01, 8'h01, 8'h01}, TCP_SYN, 0));
      // Behind IPv4 options, the option straddling bytes 95 and 96
      send(syn_packet(clamp_v4, {8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01,
                                 8'h01, mss_option(1500), 8'h01, 8'h01, 8'h01}, TCP_SYN, 10));
      for (int framing = 1; framing <= 10; framing++)
        send(syn_packet(clamp_v4, tcp_options({8'h08, 8'h0a, random_bytes(8), mss_option(1400 + framing)}), TCP_SYN,
                        framing));
      // Behind IPv6 extension headers, first fragment included
      for (int framing = 1; framing <= 8; framing++)
        send(syn_packet(clamp_v6, tcp_options({8'h04, 8'h02, mss_option(1500 + framing)}), TCP_SYN, framing));
      // Source pauses between beats, one after beat 3
      for (int framing = 3; framing <= 8; framing++) begin
        packet = syn_packet(clamp_v6, tcp_options({8'h01, 8'h01, 8'h08, 8'h0a, random_bytes(8),
                                                   mss_option(1600 + framing)}), TCP_SYN_ACK, framing, 200);
        packet.gap = '{0, 2, 1, 12, 5, 0, 3};
        send(packet);
      end
      packet = syn_packet(clamp_v4, mss_option(1460), TCP_SYN, 10, 300);
      random_gaps(packet, 70, 9);
      send(packet);
      wait_source_empty();
      note("option positions sent");

      // Clamp disabled, MSS below and equal, non-SYN, walk ends
      send(syn_packet(open_v4, mss_option(1460), TCP_SYN, 0));
      send(syn_packet(clamp_v4, mss_option(1200), TCP_SYN, 0));
      send(syn_packet(clamp_v4, mss_option(1360), TCP_SYN, 0));
      send(syn_packet(clamp_v4, mss_option(1361), TCP_SYN_ACK, 0));
      send(syn_packet(clamp_v4, mss_option(1460), TCP_ACK, 0));
      send(syn_packet(clamp_v4, {8'h00, 8'h01, 8'h01, 8'h01, mss_option(1460)}, TCP_SYN, 0));
      send(syn_packet(clamp_v4, {8'h05, 8'h01, 8'h01, 8'h01, mss_option(1460)}, TCP_SYN, 0));
      send(syn_packet(clamp_v4, {8'h01, 8'h01, 8'h05, 8'h08, mss_option(1460)}, TCP_SYN, 0));
      send(syn_packet(clamp_v4, {8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h02, 8'h04, 8'h05}, TCP_SYN, 0));
      send(syn_packet(low_v4, mss_option(537), TCP_SYN, 0));
      send(syn_packet(low_v4, mss_option(536), TCP_SYN, 0));
      send(syn_packet(entry, mss_option(65535), TCP_SYN, 0));
      // Non-first fragments
      send(syn_packet(clamp_v4, mss_option(1460), TCP_SYN, 0, 0, 13'd185));
      send(syn_packet(clamp_v6, mss_option(1460), TCP_SYN, 3, 0, 13'd3));
      // TCP header ending at byte 159, then beyond it
      send(syn_packet(clamp_v6, {8'h01, 8'h01, 8'h04, 8'h02, 8'h01, 8'h01, 8'h01, 8'h01, mss_option(1700)}, TCP_SYN,
                      10));
      send(syn_packet(clamp_v6, {8'h01, 8'h01, 8'h04, 8'h02, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01,
                                 mss_option(1700)}, TCP_SYN, 10));
      send(syn_packet(clamp_v6, tcp_options({mss_option(1700), 8'h08, 8'h0a, random_bytes(8), 8'h01, 8'h01}),
                      TCP_SYN_ACK, 12));
      send(syn_packet(open_v4, tcp_options({8'h08, 8'h0a, random_bytes(8), mss_option(1700)}), TCP_SYN, 0));
      wait_source_empty();
      note("special cases sent");

      // Walk entering byte 26 of a beat, in every slot of the walk queue
      // The walk queues at most five beats of a packet. The one-beat packets make up a
      // round of seven queued beats, so each SYN starts one slot further on.
      for (int layout = 0; layout < 6; layout++)
        for (int round = 0; round < 6; round++) begin
          packet = odd_scan_syn(layout, clamp_v4, clamp_v6, 16'(random_range(1361, 65535)));
          if (model.process(packet.data, packet.vrf).increments[MSS_CLAMPED] != 1)
            fail($sformatf("bench: odd scan layout %0d is not clamped by the model", layout));
          send(packet);
          pushed = beat_count(packet.data.size(), 32);
          if (pushed > 5)
            pushed = 5;
          repeat ((7 - pushed) % 6) send(tunnel_packet(open_v4, 28));
        end
      wait_source_empty();
      note("walks entering byte 26 of a beat sent");

      // Random SYNs across the clamps and framings
      for (int i = 0; i < 200; i++) begin
        entry = tunnels[random_range(0, tunnels.size() - 1)];
        forever begin
          options = random_options(16'(random_range(400, 9000)), 40);
          packet = syn_packet(entry, options, chance(50) ? TCP_SYN : TCP_SYN_ACK,
                              random_range(0, 10), random_range(0, 80));
          if (!model.process(packet.data, packet.vrf).ambiguous)
            break;
        end
        if (chance(30))
          random_gaps(packet, 40, 8);
        send(packet);
      end
      drain("MSS");
      check_counters("MSS");

      // Clamps at every option offset behind every framing, with random MSS values and
      // old checksums, first back to back with m_axis_tready high, then with stalls and pauses
      for (int pass = 0; pass < 2; pass++) begin
        egress_mode = (pass == 0) ? READY_ALWAYS : READY_RANDOM;
        egress_ready_percent = 60;
        for (int family = 0; family < 2; family++)
          for (int framing = 0; framing <= 10; framing++)
            for (int nops = 0; nops <= 36; nops++) begin
              entry = clamping[family][random_range(0, clamping[family].size() - 1)];
              options.delete();
              repeat (nops) options.push_back(8'h01);
              append(options, mss_option(16'(random_range(1, 65535))));
              while (options.size() % 4 != 0)
                options.push_back(8'h01);
              packet = syn_packet(entry, options, chance(50) ? TCP_SYN : TCP_SYN_ACK, framing, random_range(0, 40));
              if (model.process(packet.data, packet.vrf).ambiguous)
                continue;
              if (pass == 1 && chance(30))
                random_gaps(packet, 40, 4);
              send(packet);
            end
        drain($sformatf("clamps at every offset, pass %0d", pass));
      end
      check_counters("clamps at every offset");

      // Dense option layouts behind every framing, with the MSS on both sides of the clamp, back to back,
      // then with source pauses, then with pauses and stalls
      for (int pass = 0; pass < 3; pass++) begin
        egress_mode = (pass == 2) ? READY_RANDOM : READY_ALWAYS;
        egress_ready_percent = 70;
        for (int i = 0; i < 3000; i++) begin
          entry = clamping[i % 2][random_range(0, clamping[i % 2].size() - 1)];
          clamp = 13'(model.parameter_word(entry.connection, model.version) >> 51);
          case (random_range(0, 9))
            0, 1: mss = 16'(clamp);
            2, 3: mss = 16'(random_range(clamp - 256, clamp - 1));
            4: mss = 16'(random_range(0, clamp));
            5, 6: mss = 16'(random_range(clamp + 1, clamp + 64));
            default: mss = 16'(random_range(clamp + 1, 65535));
          endcase
          options = dense_options(4 * random_range(0, 10), mss);
          packet = syn_packet(entry, options, chance(50) ? TCP_SYN : TCP_SYN_ACK, random_range(0, 10),
                              chance(90) ? random_range(0, 72) : random_range(73, 300));
          if (model.process(packet.data, packet.vrf).ambiguous)
            continue;
          if (pass > 0 && chance(50))
            random_gaps(packet, 40, 4);
          send(packet);
        end
        drain($sformatf("dense option layouts, pass %0d", pass));
      end
      check_counters("dense option layouts");
      if (expected_counter[MSS_CLAMPED] == 0 || expected_counter[MSS_TOO_DEEP] == 0)
        fail("bench: MSS test did not reach both clamped and too-deep SYNs");

      // SYNs cut short in their MSS option, the last beat in every slot of the walk queue
      // Each SYN is cut after the last byte of its MSS option, which leaves an odd byte count in
      // the last beat, or one byte earlier, which leaves an even count and no clamp.
      egress_mode = READY_ALWAYS;
      for (int family = 0; family < 2; family++)
        for (int carried = 0; carried < 2; carried++)
          for (int round = 0; round < 6; round++) begin
            if (family == 0)
              packet = syn_packet(clamp_v4, {8'h01, mss_option(16'(random_range(1361, 65535))), 8'h01, 8'h01, 8'h01},
                                  TCP_SYN, 0, 20);
            else
              packet = syn_packet(clamp_v6, {8'h01, 8'h01, 8'h01, mss_option(16'(random_range(1361, 65535))), 8'h01},
                                  TCP_SYN_ACK, 0, 20);
            while (packet.data.size() > (family == 0 ? 45 : 67) - carried)
              void'(packet.data.pop_back());
            if (model.process(packet.data, packet.vrf).increments[MSS_CLAMPED] != 1 - carried)
              fail($sformatf("bench: cut SYN of %0d bytes is %0sclamped by the model", packet.data.size(),
                             carried == 0 ? "not " : ""));
            send(packet);
            repeat (7 - beat_count(packet.data.size(), 32)) send(tunnel_packet(open_v4, 28));
          end
      drain("SYNs cut in their MSS option");
      check_counters("SYNs cut in their MSS option");

      // Walks behind IPv6 extension chains, each SYN ahead of a train of three-beat frames
      // The chains pair short headers and fragments in both halves of a beat. The train keeps
      // the egress busy, so that one walk step more or an egress cycle left out of the credit
      // makes a packet of the train late. Each option layout goes once in a SYN of exactly 160
      // bytes and once with a random payload. The last two chains hold 48 bytes of headers or more.
      add_connection(12, 20, 9000, 1360);
      add_context(12, 1 << 20, 1 << 22, 12);
      add_tunnel(0, 12, wide_v4);
      add_tunnel(1, 12, wide_v6);
      chains = '{'{},
                 '{16 * HEADER_HOP_BY_HOP + 1, 16 * HEADER_DESTINATION + 2},
                 '{16 * HEADER_FRAGMENT + 1, 16 * HEADER_DESTINATION + 1},
                 '{16 * HEADER_FRAGMENT + 1, 16 * HEADER_DESTINATION + 2},
                 '{16 * HEADER_HOP_BY_HOP + 1, 16 * HEADER_FRAGMENT + 1, 16 * HEADER_DESTINATION + 1},
                 '{16 * HEADER_HOP_BY_HOP + 1, 16 * HEADER_DESTINATION + 1, 16 * HEADER_FRAGMENT + 1,
                   16 * HEADER_DESTINATION + 1},
                 '{16 * HEADER_FRAGMENT + 1, 16 * HEADER_DESTINATION + 1, 16 * HEADER_DESTINATION + 2},
                 '{16 * HEADER_HOP_BY_HOP + 2, 16 * HEADER_FRAGMENT + 1, 16 * HEADER_DESTINATION + 1},
                 '{16 * HEADER_FRAGMENT + 1, 16 * HEADER_DESTINATION + 3},
                 '{16 * HEADER_HOP_BY_HOP + 1, 16 * HEADER_DESTINATION + 2, 16 * HEADER_FRAGMENT + 1,
                   16 * HEADER_DESTINATION + 1},
                 '{16 * HEADER_FRAGMENT + 1, 16 * HEADER_DESTINATION + 2, 16 * HEADER_DESTINATION + 1},
                 '{16 * HEADER_HOP_BY_HOP + 2, 16 * HEADER_ROUTING + 2, 16 * HEADER_DESTINATION + 1,
                   16 * HEADER_DESTINATION + 2},
                 '{16 * HEADER_HOP_BY_HOP + 2, 16 * HEADER_ROUTING + 2, 16 * HEADER_DESTINATION + 2,
                   16 * HEADER_DESTINATION + 2}};
      foreach (chains[c]) begin
        int room;
        int syn_worst;
        int train_worst;
        int payload;
        sent_packet syn;
        sent_packet train[$];
        room = 160 - chain_length(chains[c]) - 20;
        if (room > 40)
          room = 40;
        syn_worst = 0;
        train_worst = 0;
        for (int layout = 0; layout < 12; layout++)
          for (int fill = 0; fill < 2; fill++) begin
            options.delete();
            if (layout < 9)
              options = repeat_byte(8'h01, nop_runs[layout]);
            else
              options = unknown_option(unknown_lengths[layout - 9]);
            append(options, mss_option(16'(random_range(1361, 65535))));
            while (options.size() % 4 != 0)
              options.push_back(8'h01);
            if (options.size() > room)
              continue;
            payload = (fill == 0) ? 160 - chain_length(chains[c]) - 20 - options.size() : random_range(0, 40);
            syn = chain_syn(wide_v6, chains[c], options, (layout + fill) % 2 ? TCP_SYN : TCP_SYN_ACK, payload);
            if (model.process(syn.data, syn.vrf).increments[MSS_CLAMPED] != 1)
              fail($sformatf("bench: chain %0d layout %0d is not clamped by the model", c, layout));
            send(syn);
            train.delete();
            repeat (10) train.push_back(tunnel_packet(c % 2 == 0 ? wide_v6 : wide_v4, 60));
            foreach (train[k])
              send(train[k]);
            wait_source_empty();
            wait_frames_out();
            wait_cycles(4);
            if (syn.timed && syn.first_valid_cycle - syn.admitted_cycle > syn_worst)
              syn_worst = int'(syn.first_valid_cycle - syn.admitted_cycle);
            foreach (train[k])
              if (train[k].timed && train[k].first_valid_cycle - train[k].admitted_cycle > train_worst)
                train_worst = int'(train[k].first_valid_cycle - train[k].admitted_cycle);
          end
        note($sformatf("chain %0d, TCP at byte %0d: SYN within %0d cycles, train within %0d", c,
                       chain_length(chains[c]), syn_worst, train_worst));
      end
      drain("walks behind extension chains");
      check_counters("walks behind extension chains");
    endtask

    // Hold egress once every queued packet has been admitted or the source stalls
    static task hold_egress_after_admission(int limit = 400);
      longint start;
      start = cycle;
      while ((source_queue.size() > 0 || source_current != null) && cycle - start < limit)
        @(posedge core_clock);
      egress_mode = READY_LOW;
    endtask

    static task test_tables();
      tunnel entry;
      tunnel target;
      tunnel victim;
      tunnel fresh;
      tunnel carrier;
      sent_packet packet;
      sent_packet held[$];
      bit [31:0] status;
      bit [63:0] parameters;
      longint command_cycle;
      int before_fence;
      int lengths_1500[3] = '{1420, 1465, 1480};
      int lengths_1400[4] = '{1465, 1340, 1380, 1354};

      standard_tables(6, 8, 12, 9000);

      // Read back every table
      foreach (tunnels[t]) begin
        check_way_entry(tunnels[t].way, tunnels[t].index);
        check_context_entry(tunnels[t].context_index);
        check_connection_entry(tunnels[t].connection);
      end
      note("every loaded entry reads back");

      // Path MTU from 1500 to 1400 takes effect
      add_connection(20, 4, 1500, 0);
      add_context(500, 3, 3, 20);
      add_tunnel(0, 500, target);
      foreach (lengths_1500[i])
        send(tunnel_packet(target, lengths_1500[i]));
      drain("MTU 1500");
      parameters = model.parameter_word(20, model.version);
      parameters[50:37] = 14'd1400;
      write_connection_entry(20, model.dcid_word(20, model.version), parameters);
      check_connection_entry(20);
      foreach (lengths_1400[i])
        send(tunnel_packet(target, lengths_1400[i]));
      drain("MTU 1400");
      check_counters("MTU change");

      // Delete one key
      victim = tunnels[0];
      write_way_entry(victim.way, victim.index, victim.key, {2'b00, 5'd0, 10'(victim.context_index), victim.vrf, 1'b0});
      check_way_entry(victim.way, victim.index);
      send(tunnel_packet(victim, 100));
      send(tunnel_packet(tunnels[1], 100));
      drain("delete");

      // A write under traffic gives the old or the new entry, never a mix
      egress_mode = READY_RANDOM;
      egress_ready_percent = 70;
      entry = tunnels[2];
      for (int i = 0; i < 120; i++)
        send(tunnel_packet(entry, random_range(40, 300)));
      for (int round = 0; round < 4; round++) begin
        wait_cycles(random_range(20, 120));
        add_connection(entry.connection, random_range(0, 20), 9000, 0);
        write_context_entry(entry.context_index, {8'(entry.connection), 28'(random_range(0, 1 << 20)),
                                                  28'(random_range(0, 100000))});
      end
      drain("writes under traffic");

      // FENCE under traffic, finishing only when the held packets have left
      egress_mode = READY_ALWAYS;
      for (int i = 0; i < 5; i++) begin
        packet = tunnel_packet(tunnels[3 + i % 4], random_range(60, 200));
        held.push_back(packet);
        send(packet);
      end
      hold_egress_after_admission();
      wait_cycles(30);
      command_cycle = cycle;
      start_command(OP_FENCE, 0, 0);
      for (int i = 0; i < 3; i++)
        send(tunnel_packet(tunnels[3 + i % 4], random_range(60, 200)));
      before_fence = 0;
      foreach (held[i])
        if (held[i].admitted_cycle >= 0 && held[i].admitted_cycle < command_cycle && !held[i].done)
          before_fence++;
      if (before_fence == 0)
        fail("bench: no packet held ahead of the FENCE");
      for (int poll = 0; poll < 6; poll++) begin
        wait_cycles(30);
        read_register(ADDRESS_STATUS, status);
        if (!status[0])
          fail("FENCE finished while its packets were held by m_axis_tready");
      end
      egress_mode = READY_RANDOM;
      forever begin
        read_register(ADDRESS_STATUS, status);
        if (!status[0])
          break;
        if (cycle - command_cycle > 5000)
          fail("FENCE never finished");
      end
      foreach (held[i])
        if (held[i].admitted_cycle >= 0 && held[i].admitted_cycle < command_cycle &&
            (!held[i].done || held[i].completed_cycle >= read_response_cycle))
          fail($sformatf("FENCE finished before packet %0d had left", held[i].id));
      note($sformatf("FENCE waited for the %0d packets held ahead of it", before_fence));
      drain("fence");

      // Index reuse while a packet waits behind a 9,000-byte packet, with a fence
      egress_mode = READY_ALWAYS;
      add_connection(32, 0, 16383, 0);
      add_context(603, 9, 9, 32);
      add_tunnel(0, 603, carrier);
      add_connection(30, 8, 9500, 0);
      add_context(600, 1, 1, 30);
      add_tunnel(0, 600, victim);
      send(tunnel_packet(carrier, 9000));
      packet = tunnel_packet(victim, 200);
      send(packet);
      hold_egress_after_admission(2000);
      wait_cycles(30);
      if (packet.admitted_cycle < 0 || packet.done)
        fail("bench: the packet behind the long one is not waiting");
      write_way_entry(victim.way, victim.index, victim.key, {2'b00, 5'd0, 10'(600), victim.vrf, 1'b0});
      command_cycle = cycle;
      start_command(OP_FENCE, 0, 0);
      wait_cycles(100);
      read_register(ADDRESS_STATUS, status);
      if (!status[0])
        fail("FENCE finished with a 9,000-byte packet held");
      egress_mode = READY_ALWAYS;
      wait_not_busy();
      if (!packet.done || packet.completed_cycle >= read_response_cycle)
        fail("FENCE finished before the packet waiting behind the long one had left");
      add_connection(30, 16, 9500, 0);
      add_context(601, 2000, 2, 30);
      add_tunnel(0, 601, fresh);
      send(tunnel_packet(fresh, 100));
      drain("index reuse with a fence");

      // Index reuse without a fence, the old or the new connection, each whole
      add_connection(31, 8, 9500, 0);
      add_context(602, 1, 1, 31);
      add_tunnel(1, 602, victim);
      send(tunnel_packet(carrier, 9000));
      packet = tunnel_packet(victim, 200);
      send(packet);
      hold_egress_after_admission(2000);
      wait_cycles(30);
      write_way_entry(victim.way, victim.index, victim.key, {2'b00, 5'd0, 10'(602), victim.vrf, 1'b0});
      add_connection(31, 20, 9500, 0);
      egress_mode = READY_ALWAYS;
      drain("index reuse without a fence");

      // CLEAR, then nothing hits
      clear_ways();
      for (int i = 0; i < 10; i++)
        send(tunnel_packet(tunnels[i], 80));
      drain("after CLEAR");

      // CLEAR under traffic, each lookup before or after its clear
      for (int t = 0; t < 12; t++)
        write_way_entry(tunnels[t].way, tunnels[t].index, tunnels[t].key,
                        {2'b00, 5'(tunnels[t].header_length - 10), 10'(tunnels[t].context_index), tunnels[t].vrf, 1'b1});
      egress_mode = READY_RANDOM;
      for (int i = 0; i < 80; i++)
        send(tunnel_packet(tunnels[random_range(0, 11)], random_range(40, 200)));
      wait_cycles(60);
      clear_ways();
      drain("CLEAR under traffic");
      check_counters("tables");

      // Key and entry words read zero after CLEAR
      for (int t = 0; t < 6; t++)
        check_way_entry(tunnels[t].way, tunnels[t].index);
    endtask

    // Runs of dropped packets of one to four readout beats, sent back to back
    // A drop holds the egress for its readout beats and at least two cycles, so once a run has
    // settled its first beats must be taken one every max(2, beats) cycles. IPv6 misses have no
    // one-beat runs, because an IPv6 packet needs 40 bytes, which is two beats.
    static task test_drop_rate();
      tunnel misses[2];
      sent_packet packet;
      sent_packet run[$];
      string kinds[4] = '{"IPv4 misses", "IPv6 misses", "IPv4 packets with IHL 4", "mixed drops"};
      verdict_t verdicts[3] = '{DROP_MISS, DROP_MISS, DROP_MALFORMED};
      int lengths[12] = '{20, 29, 32, 61, 62, 63, 64, 65, 93, 96, 97, 128};
      int band[$];
      int band_kinds[$];
      string band_names[5];
      int band_runs[5];
      int band_slow[5];
      int band_gaps[5];
      int band_worst[5];
      longint band_span[5];
      int expected;
      int kind;
      int length;
      int gap;
      int slow;
      int run_count;
      int runs_slow;
      int total_gaps;
      longint total_span;
      longint expected_span;
      longint span;
      string name;
      string gaps;
      string first_slow;

      foreach (misses[f]) begin
        misses[f] = new();
        misses[f].is_v6 = f;
        misses[f].vrf = 16'h5d2e;
        misses[f].address = f ? ipv6_address(16'h2001, 16'h0db8, 16'h7777, 16'h0061)
                              : {96'h0, ipv4_address(8'd10, 8'd97, 8'd61, 8'd64)};
      end
      egress_mode = READY_ALWAYS;
      icmp_mode = READY_ALWAYS;
      source_pause_percent = 0;
      first_slow = "";

      // Run each kind at each length of a band, then the band's kinds and lengths mixed
      for (int beats = 1; beats <= 4; beats++) begin
        band.delete();
        foreach (lengths[i])
          if (beat_count(lengths[i], 32) == beats)
            band.push_back(lengths[i]);
        if (beats == 1)
          band_kinds = '{0, 2};
        else
          band_kinds = '{0, 1, 2};
        band_names[beats] = $sformatf("drops of %0d to %0d bytes", band[0], band[band.size() - 1]);
        band_runs[beats] = 0;
        band_slow[beats] = 0;
        band_gaps[beats] = 0;
        band_worst[beats] = 0;
        band_span[beats] = 0;
        expected = (beats < 2) ? 2 : beats;
        for (int set = 0; set < 4; set++) begin
          if (set == 1 && beats == 1)
            continue;
          for (int choice = 0; choice < ((set < 3) ? band.size() : 1); choice++) begin
            name = (set < 3) ? $sformatf("%s of %0d bytes", kinds[set], band[choice])
                             : $sformatf("%s of %0d to %0d bytes", kinds[set], band[0], band[band.size() - 1]);
            wait_source_empty();
            wait_cycles(40);

            // Send one run of a kind and length, or of every kind and length of the band in turn
            run.delete();
            for (int k = 0; k < DROP_RUN_PACKETS; k++) begin
              kind = (set < 3) ? set : band_kinds[k % band_kinds.size()];
              length = (set < 3) ? band[choice] : band[(k / band_kinds.size()) % band.size()];
              packet = tunnel_packet(misses[kind == 1], length);
              if (kind == 2)
                packet.data[0] = 8'h44;
              if (model.process(packet.data, packet.vrf).verdict != verdicts[kind])
                fail($sformatf("bench: %s packet of %0d bytes is not dropped as intended", kinds[kind], length));
              run.push_back(packet);
              send(packet);
            end
            wait_source_empty();

            // Time the first beats after the run has settled
            gaps = "";
            slow = 0;
            for (int k = DROP_RUN_SETTLE; k < DROP_RUN_PACKETS; k++) begin
              gap = int'(run[k].admitted_cycle - run[k - 1].admitted_cycle);
              gaps = {gaps, $sformatf(" %0d", gap)};
              if (gap > band_worst[beats])
                band_worst[beats] = gap;
              if (gap > expected)
                slow++;
            end
            span = run[DROP_RUN_PACKETS - 1].admitted_cycle - run[DROP_RUN_SETTLE - 1].admitted_cycle;
            band_span[beats] += span;
            band_gaps[beats] += DROP_RUN_PACKETS - DROP_RUN_SETTLE;
            band_runs[beats]++;
            if (slow > 0) begin
              band_slow[beats]++;
              if (first_slow == "")
                first_slow = $sformatf("%s, expected gap %0d, gaps%s", name, expected, gaps);
            end
            note($sformatf("drop rate: %s, %0.1f first beats per 1,000 cycles from packet %0d on, %s%0.1f, gaps%s",
                           name, 1000.0 * (DROP_RUN_PACKETS - DROP_RUN_SETTLE) / span, DROP_RUN_SETTLE + 1,
                           "expected ", 1000.0 / expected, gaps));
          end
        end
      end
      drain("drop rate");
      check_counters("drop rate");

      // Report each band, then every run together
      run_count = 0;
      runs_slow = 0;
      total_gaps = 0;
      total_span = 0;
      expected_span = 0;
      for (int beats = 1; beats <= 4; beats++) begin
        expected = (beats < 2) ? 2 : beats;
        note($sformatf("drop rate: %s, readout beats %0d, %0.1f first beats per 1,000 cycles over %0d gaps of %0d %s",
                       band_names[beats], beats, 1000.0 * band_gaps[beats] / band_span[beats], band_gaps[beats],
                       band_runs[beats], $sformatf("runs, expected %0.1f, longest gap %0d cycles, %0d runs slow",
                                                   1000.0 / expected, band_worst[beats], band_slow[beats])));
        run_count += band_runs[beats];
        runs_slow += band_slow[beats];
        total_gaps += band_gaps[beats];
        total_span += band_span[beats];
        expected_span += expected * band_gaps[beats];
      end
      note($sformatf("drop rate: %0.1f first beats per 1,000 cycles over %0d gaps of %0d runs, expected %0.1f",
                     1000.0 * total_gaps / total_span, total_gaps, run_count, 1000.0 * total_gaps / expected_span));
      if (runs_slow > 0)
        fail($sformatf("%0d of %0d runs of dropped packets took a first beat more than max(2, readout beats) %s%0d%s",
                       runs_slow, run_count, "cycles after the one before, from packet ", DROP_RUN_SETTLE + 1,
                       $sformatf(" of the run on (%0d, %0d, %0d and %0d runs of one to four beats), first: %s",
                                 band_slow[1], band_slow[2], band_slow[3], band_slow[4], first_slow)));
    endtask

    // Packet of a mixed run, held to its intended verdict and to two beats in and out
    static function sent_packet mixed_packet(tunnel entry, int length, int kind);
      sent_packet packet;
      outcome result;
      verdict_t intended;
      packet = tunnel_packet(entry, length);
      if (kind == MIXED_MALFORMED)
        packet.data[0] = 8'h44;
      intended = (kind == MIXED_FORWARD) ? FORWARD : ((kind == MIXED_MISS) ? DROP_MISS : DROP_MALFORMED);
      result = model.process(packet.data, packet.vrf);
      if (result.verdict != intended)
        fail($sformatf("bench: IPv%0d packet of %0d bytes is %s, not %s as intended", entry.is_v6 ? 6 : 4, length,
                       verdict_name(result.verdict), verdict_name(intended)));
      if (packet.data.size() > 64 || (result.verdict == FORWARD && result.frame.size() > 64))
        fail($sformatf("bench: IPv%0d packet of %0d bytes needs more than two beats (%s)", entry.is_v6 ? 6 : 4,
                       length, result.describe()));
      return packet;
    endfunction

    static task test_mixed_rate();
      int header_lengths[7] = '{10, 12, 16, 20, 24, 30, 36};
      string kinds[3] = '{"IPv4 misses", "IPv6 misses", "IPv4 packets with IHL 4"};
      string group_names[2] = '{"patterns", "random mixes"};

      // Patterns of one forward on the 10-byte header and its drops of 64 bytes, by kind
      bit pattern_v6[12] = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1};
      int pattern_forward[12] = '{54, 54, 30, 30, 54, 30, 54, 50, 50, 54, 50, 50};
      int pattern_drops[12] = '{2, 3, 2, 3, 2, 2, 2, 2, 3, 2, 2, 2};
      int pattern_kind[12] = '{0, 0, 0, 0, 2, 2, 1, 1, 1, 1, 0, 2};

      tunnel paths[2][$];
      tunnel misses[2];
      tunnel entry;
      sent_packet run[$];
      int group_runs[2];
      int group_slow[2];
      int group_gaps[2];
      int group_worst[2];
      longint group_span[2];
      int group;
      int mix;
      int kind;
      int length;
      int forwards;
      int gap;
      int slow;
      int run_count;
      int runs_slow;
      int total_gaps;
      longint total_span;
      longint span;
      bit is_v6;
      bit all_headers;
      bit with_malformed;
      bit short_drops;
      string name;
      string gaps;
      string first_slow;

      // Load a path per header length, IPv6 only where a 40-byte packet still leaves in two beats
      clear_ways();
      foreach (header_lengths[k]) begin
        add_header_path(header_lengths[k], 120 + k);
        add_fixed_tunnel(0, {96'h0, ipv4_address(8'd10, 8'd1, 8'(header_lengths[k]), 8'd2)}, 16'h2c41, 120 + k,
                         entry);
        paths[0].push_back(entry);
        if (header_lengths[k] + 40 <= 64) begin
          add_fixed_tunnel(1, ipv6_address(16'h2001, 16'h0db8, 16'h0001, 16'(header_lengths[k])), 16'h2c41, 120 + k,
                           entry);
          paths[1].push_back(entry);
        end
        if (entry.header_length != header_lengths[k])
          fail($sformatf("bench: path %0d has a header of %0d bytes, not %0d", 120 + k, entry.header_length,
                         header_lengths[k]));
      end
      foreach (misses[f]) begin
        misses[f] = new();
        misses[f].is_v6 = f;
        misses[f].vrf = 16'h2c41;
        misses[f].address = f ? ipv6_address(16'h2001, 16'h0db8, 16'h9999, 16'h0007)
                              : {96'h0, ipv4_address(8'd10, 8'd99, 8'd7, 8'd1)};
      end
      egress_mode = READY_ALWAYS;
      icmp_mode = READY_ALWAYS;
      source_pause_percent = 0;
      first_slow = "";
      foreach (group_runs[g]) begin
        group_runs[g] = 0;
        group_slow[g] = 0;
        group_gaps[g] = 0;
        group_worst[g] = 0;
        group_span[g] = 0;
      end
      note($sformatf("mixed rate: %0d IPv4 and %0d IPv6 paths loaded", paths[0].size(), paths[1].size()));

      for (int r = 0; r < $size(pattern_forward) + MIXED_MIXES; r++) begin
        group = (r < $size(pattern_forward)) ? 0 : 1;
        run.delete();
        forwards = 0;

        // Build one forward on the 10-byte header and its drops of 64 bytes, repeated
        if (group == 0) begin
          name = $sformatf("IPv%0d forward of %0d bytes (%0d out) and %0d %s of 64 bytes", pattern_v6[r] ? 6 : 4,
                           pattern_forward[r], pattern_forward[r] + 10, pattern_drops[r], kinds[pattern_kind[r]]);
          for (int k = 0; k < MIXED_RUN_PACKETS; k++)
            if (k % (pattern_drops[r] + 1) == 0) begin
              run.push_back(mixed_packet(paths[pattern_v6[r]][0], pattern_forward[r], MIXED_FORWARD));
              forwards++;
            end else
              run.push_back(mixed_packet(misses[pattern_kind[r] == 1], 64,
                                         (pattern_kind[r] == 2) ? MIXED_MALFORMED : MIXED_MISS));
        end

        // Build a random mix
        // Restart the draws from the seed and the mix number, so that a mix is the same alone and behind
        // counters.
        if (group == 1) begin
          mix = r - $size(pattern_forward);
          all_headers = (mix >= 2);
          with_malformed = (mix % 2 == 1);
          short_drops = (mix >= 4);
          random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(1000 * seed + mix + 1) * 64'h0000_0100_0000_01b3);
          name = $sformatf("mix %0d, forwards on ", mix + 1);
          name = {name, all_headers ? string'("headers of 10 to 36 bytes") : string'("the 10-byte header")};
          name = {name, with_malformed ? string'(", misses and IHL 4 packets") : string'(", misses")};
          name = {name, short_drops ? string'(" of 20 to 64 bytes") : string'(" of 61 to 64 bytes")};
          for (int k = 0; k < MIXED_MIX_PACKETS; k++) begin
            if (chance(40)) begin
              is_v6 = chance(35);
              entry = all_headers ? paths[is_v6][random_range(0, paths[is_v6].size() - 1)] : paths[is_v6][0];
              run.push_back(mixed_packet(entry, random_range(is_v6 ? 40 : 20, 64 - entry.header_length),
                                         MIXED_FORWARD));
              forwards++;
            end else begin
              kind = (with_malformed && chance(30)) ? MIXED_MALFORMED : MIXED_MISS;
              is_v6 = (kind == MIXED_MISS) && chance(35);
              length = short_drops ? random_range(is_v6 ? 40 : 20, 64) : random_range(61, 64);
              run.push_back(mixed_packet(misses[is_v6], length, kind));
            end
          end
        end

        // Send the run back to back
        wait_source_empty();
        wait_cycles(40);
        foreach (run[k])
          send(run[k]);
        wait_source_empty();

        // Time the first beats after the run has settled
        gaps = "";
        slow = 0;
        for (int k = DROP_RUN_SETTLE; k < run.size(); k++) begin
          gap = int'(run[k].admitted_cycle - run[k - 1].admitted_cycle);
          gaps = {gaps, $sformatf(" %0d", gap)};
          if (gap < 2)
            fail($sformatf("first beats of packets %0d and %0d taken %0d cycle apart, in %s", run[k - 1].id,
                           run[k].id, gap, name));
          if (gap > group_worst[group])
            group_worst[group] = gap;
          if (gap > 2)
            slow++;
        end
        span = run[run.size() - 1].admitted_cycle - run[DROP_RUN_SETTLE - 1].admitted_cycle;
        group_span[group] += span;
        group_gaps[group] += run.size() - DROP_RUN_SETTLE;
        group_runs[group]++;
        if (slow > 0) begin
          group_slow[group]++;
          if (first_slow == "")
            first_slow = $sformatf("%s, %0.1f per 1,000 cycles, %0d of %0d gaps over 2, the first%s", name,
                                   1000.0 * (run.size() - DROP_RUN_SETTLE) / span, slow, run.size() - DROP_RUN_SETTLE,
                                   gaps.substr(0, 23));
        end
        note($sformatf("mixed rate: %s, %0d of %0d forwarded, %0.1f first beats per 1,000 cycles %s%0d on, %s", name,
                       forwards, run.size(), 1000.0 * (run.size() - DROP_RUN_SETTLE) / span, "from packet ",
                       DROP_RUN_SETTLE + 1, $sformatf("expected 500.0, %0d gaps over 2, gaps%s", slow, gaps)));
      end
      drain("mixed rate");
      check_counters("mixed rate");

      // Report the patterns and the mixes, then every run together
      run_count = 0;
      runs_slow = 0;
      total_gaps = 0;
      total_span = 0;
      foreach (group_runs[g]) begin
        note($sformatf("mixed rate: %s, %0.1f first beats per 1,000 cycles over %0d gaps of %0d runs, %s",
                       group_names[g], 1000.0 * group_gaps[g] / group_span[g], group_gaps[g], group_runs[g],
                       $sformatf("expected 500.0, longest gap %0d cycles, %0d runs slow", group_worst[g],
                                 group_slow[g])));
        run_count += group_runs[g];
        runs_slow += group_slow[g];
        total_gaps += group_gaps[g];
        total_span += group_span[g];
      end
      note($sformatf("mixed rate: %0.1f first beats per 1,000 cycles over %0d gaps of %0d runs, expected 500.0",
                     1000.0 * total_gaps / total_span, total_gaps, run_count));
      if (runs_slow > 0)
        fail($sformatf("%0d of %0d runs of small forwarded packets among drops took a first beat more than 2 %s%0d%s",
                       runs_slow, run_count, "cycles after the one before, from packet ", DROP_RUN_SETTLE + 1,
                       $sformatf(" of the run on (%0d of %0d patterns, %0d of %0d random mixes), first: %s",
                                 group_slow[0], group_runs[0], group_slow[1], group_runs[1], first_slow)));
    endtask

    static task test_commands();
      sent_packet packet;
      sent_packet pending[$];
      sent_packet later[$];
      tunnel entry;
      tunnel way_zero[$];
      bit [31:0] status;
      longint command_cycle;
      longint limit;
      longint longest;
      int ahead_packets;
      int ahead_beats;
      int percent;
      int hold;

      standard_tables(8, 12, 16, 9000);
      add_connection(12, random_range(0, 20), 300, 1200);
      add_context(1000, 3, 4, 12);
      add_tunnel(0, 1000, entry);
      add_tunnel(1, 1000, entry);
      set_icmp_config(8'h40, next_random(), {next_random(), next_random(), next_random(), next_random()});
      icmp_mode = READY_RANDOM;
      icmp_ready_percent = 50;

      // FENCE rounds under traffic, with the egress free, slowed or held
      longest = 0;
      for (int round = 0; round < 80; round++) begin
        wait_source_empty();
        case (random_range(0, 3))
          0: percent = 100;
          1: percent = 90;
          2: percent = 40;
          default: percent = 0;
        endcase
        egress_mode = (percent == 100) ? READY_ALWAYS : ((percent == 0) ? READY_LOW : READY_RANDOM);
        egress_ready_percent = percent;
        repeat (random_range(0, 24)) begin
          packet = random_packet(75);
          send(packet);
          pending.push_back(packet);
        end
        wait_cycles(random_range(0, 40));
        start_command(OP_FENCE, 0, 0);
        command_cycle = write_taken_cycle;
        repeat (random_range(0, 6)) begin
          packet = random_packet(75);
          send(packet);
          pending.push_back(packet);
        end

        // Count the forwarded packets ahead of the fence and the beats that they take
        ahead_packets = 0;
        ahead_beats = 0;
        foreach (pending[i])
          if (pending[i].admitted_cycle >= 0 && pending[i].admitted_cycle < command_cycle &&
              pending[i].expected.verdict == FORWARD && !pending[i].done) begin
            ahead_packets++;
            ahead_beats += beat_count(pending[i].expected.frame.size(), 32);
          end
        hold = 0;
        if (percent == 0) begin
          hold = random_range(20, 80);
          wait_cycles(hold);
          read_register(ADDRESS_STATUS, status);
          if (!status[0] && ahead_packets > 0)
            fail($sformatf("FENCE %0d finished with %0d packets held by m_axis_tready", round, ahead_packets));
          egress_mode = READY_RANDOM;
          percent = 50;
          egress_ready_percent = percent;
        end

        // Wait at most three times the beats ahead at the ready rate, plus the pipeline
        limit = hold + 200 + 300 * ahead_beats / percent;
        forever begin
          read_register(ADDRESS_STATUS, status);
          if (!status[0])
            break;
          if (cycle - command_cycle > limit)
            fail($sformatf("FENCE %0d busy for %0d cycles with %0d packets of %0d beats ahead", round,
                           cycle - command_cycle, ahead_packets, ahead_beats));
        end
        if (cycle - command_cycle > longest)
          longest = cycle - command_cycle;

        // Check that every forwarded packet admitted before the write has left
        later.delete();
        foreach (pending[i])
          if (pending[i].admitted_cycle >= 0 && pending[i].admitted_cycle < command_cycle) begin
            if (pending[i].expected.verdict == FORWARD &&
                (!pending[i].done || pending[i].completed_cycle >= read_response_cycle))
              fail($sformatf("FENCE %0d finished before packet %0d had left", round, pending[i].id));
          end else
            later.push_back(pending[i]);
        pending = later;
      end
      note($sformatf("80 FENCE rounds checked, longest %0d cycles", longest));
      drain("FENCE rounds");
      check_counters("FENCE rounds");

      // FENCE behind runs of short oversized packets, whose replies queue at the builder
      add_connection(13, 0, 26, 0);
      add_context(1001, 1, 1, 13);
      add_tunnel(0, 1001, entry);
      add_tunnel(1, 1001, entry);
      for (int round = 0; round < 24; round++) begin
        egress_mode = chance(50) ? READY_ALWAYS : READY_RANDOM;
        egress_ready_percent = 50;
        icmp_mode = (round % 3 == 0) ? READY_LOW : READY_RANDOM;
        pending.delete();
        repeat (random_range(4, 40)) begin
          entry = tunnels[tunnels.size() - 1 - random_range(0, 1)];
          packet = chance(85) ? tunnel_packet(entry, random_range(entry.is_v6 ? 40 : 20, 100)) : random_packet(90);
          send(packet);
          pending.push_back(packet);
        end
        wait_cycles(random_range(0, 30));
        start_command(OP_FENCE, 0, 0);
        command_cycle = write_taken_cycle;
        send(tunnel_packet(tunnels[random_range(0, 15)], 64));
        forever begin
          read_register(ADDRESS_STATUS, status);
          if (!status[0])
            break;
          if (cycle - command_cycle > 2000)
            fail($sformatf("FENCE behind oversized packets busy for %0d cycles", cycle - command_cycle));
        end
        foreach (pending[i])
          if (pending[i].admitted_cycle >= 0 && pending[i].admitted_cycle < command_cycle &&
              pending[i].expected.verdict == FORWARD &&
              (!pending[i].done || pending[i].completed_cycle >= read_response_cycle))
            fail($sformatf("FENCE behind oversized packets finished before packet %0d had left", pending[i].id));
        icmp_mode = READY_RANDOM;
        wait_source_empty();
      end
      drain("FENCE behind oversized packets");
      check_counters("FENCE behind oversized packets");

      // Way 0 written and read back beside a stream of malformed packets on its keys
      egress_mode = READY_ALWAYS;
      for (int round = 0; round < 40; round++) begin
        for (int i = 0; i < 100; i++) begin
          entry = (way_zero.size() > 0 && chance(70)) ? way_zero[random_range(0, way_zero.size() - 1)] :
                                                        tunnels[random_range(0, tunnels.size() - 1)];
          packet = tunnel_packet(entry, random_range(entry.is_v6 ? 40 : 20, 60));
          case (random_range(0, 2))
            0: packet.data[0][7:4] = 4'(chance(50) ? random_range(0, 3) : random_range(7, 15));
            1: packet.data[0] = entry.is_v6 ? 8'h50 : {4'h4, 4'(random_range(0, 4))};
            default: while (packet.data.size() > random_range(entry.is_v6 ? 24 : 12, entry.is_v6 ? 39 : 19))
              void'(packet.data.pop_back());
          endcase
          send(packet);
        end
        send(tunnel_packet(tunnels[random_range(0, 15)], 64));
        wait_cycles(random_range(0, 20));
        entry = new();
        entry.is_v6 = chance(50);
        entry.vrf = 16'(next_random());
        entry.address = {next_random(), next_random(), next_random(), next_random()};
        if (!entry.is_v6)
          entry.address[127:32] = 0;
        entry.key = entry.is_v6 ? entry.address : ipv4_key(entry.address[31:0]);
        entry.way = 0;
        entry.index = way_index(0, entry.key, entry.vrf);
        entry.context_index = tunnels[round % 16].context_index;
        entry.header_length = tunnels[round % 16].header_length;
        entry.connection = tunnels[round % 16].connection;
        if (!way_used[0][entry.index]) begin
          way_used[0][entry.index] = 1;
          way_zero.push_back(entry);
          write_way_entry(0, entry.index, entry.key,
                          {2'b00, 5'(entry.header_length - 10), 10'(entry.context_index), entry.vrf, 1'b1});
        end
        check_way_entry(0, way_zero[random_range(0, way_zero.size() - 1)].index);
        wait_source_empty();
        send(tunnel_packet(way_zero[random_range(0, way_zero.size() - 1)], 80));
      end
      note($sformatf("%0d way 0 keys written and read back beside malformed packets", way_zero.size()));

      // CLEAR beside the same stream, then every way 0 key reads zero and misses
      for (int i = 0; i < 200; i++) begin
        packet = tunnel_packet(way_zero[random_range(0, way_zero.size() - 1)], 40);
        packet.data[0][7:4] = 4'd9;
        send(packet);
      end
      wait_cycles(20);
      clear_ways();
      foreach (way_zero[t]) begin
        check_way_entry(0, way_zero[t].index);
        send(tunnel_packet(way_zero[t], 80));
      end
      drain("way 0 commands");
      check_counters("way 0 commands");
    endtask

    // Key of one tunnel, placed in the first way whose index is free
    static task add_fixed_tunnel(bit is_v6, bit [127:0] address, bit [15:0] vrf, int context_index,
                                 output tunnel result);
      tunnel entry;
      entry = new();
      entry.is_v6 = is_v6;
      entry.vrf = vrf;
      entry.address = address;
      entry.key = is_v6 ? address : ipv4_key(address[31:0]);
      entry.way = -1;
      for (int w = 0; w < WAYS && entry.way < 0; w++)
        if (!way_used[w][way_index(w, entry.key, vrf)])
          entry.way = w;
      if (entry.way < 0)
        fail("bench: no free way for a recorded key");
      entry.index = way_index(entry.way, entry.key, vrf);
      way_used[entry.way][entry.index] = 1;
      entry.context_index = context_index;
      entry.header_length = header_of_context(context_index);
      entry.connection = model.context_word(context_index, model.version) >> 56;
      write_way_entry(entry.way, entry.index, entry.key,
                      {2'b00, 5'(entry.header_length - 10), 10'(context_index), vrf, 1'b1});
      tunnels.push_back(entry);
      result = entry;
    endtask

    // Context whose header has the given length, on a connection of its own
    static task add_header_path(int header_length, int slot, int max_payload = 9000);
      int dcid_length;
      int qsid;
      dcid_length = (header_length <= 30) ? header_length - 10 : header_length - 16;
      qsid = (header_length <= 30) ? 5 : 70000;
      add_connection(slot, dcid_length, max_payload, 1360);
      add_context(slot, qsid, qsid + 1, slot);
    endtask

    // Packets recorded at s_axis, a line each: the idle cycles in front of the packet, its
    // length, its VRF, its header length when it is forwarded (0 when it is not) and its bytes.
    // A header length of -N puts the packet's key on a path with an N-byte header and a
    // max_payload of REPLAY_SMALL_PAYLOAD, on which the packet must be oversized.
    static task replay_file(string path, output int count);
      int file;
      string line;
      int gap;
      int length;
      int header_length;
      bit [15:0] vrf;
      string hex;
      bytes_t bytes;
      sent_packet packet;
      sent_packet recorded[$];
      int headers[$];
      int path_of_length[int];
      bit placed[bit [143:0]];
      bit [127:0] address;
      bit is_v6;
      tunnel entry;

      file = $fopen(path, "r");
      if (file == 0)
        fail({"cannot read ", path});

      // Read the packets
      while ($fgets(line, file)) begin
        if (line.len() < 8 || line.getc(0) == "#")
          continue;
        if ($sscanf(line, "%d %d %h %d %s", gap, length, vrf, header_length, hex) != 5 || hex.len() != 2 * length)
          fail({"bench: unreadable line in ", path, ": ", line});
        bytes = from_hex(hex);
        packet = new(bytes, vrf);
        packet.gap.push_back(gap);
        recorded.push_back(packet);
        headers.push_back(header_length);
      end
      $fclose(file);

      // Load a key for every forwarded packet, on a path with its header length
      foreach (recorded[p]) begin
        packet = recorded[p];
        if (headers[p] == 0)
          continue;
        is_v6 = packet.data[0][7:4] == 6;
        address = 0;
        for (int j = 0; j < (is_v6 ? 16 : 4); j++)
          address[8*j +: 8] = packet.data[(is_v6 ? 24 : 16) + j];
        if (!placed.exists({address, packet.vrf})) begin
          placed[{address, packet.vrf}] = 1;
          if (!path_of_length.exists(headers[p])) begin
            path_of_length[headers[p]] = 100 + path_of_length.num();
            if (headers[p] > 0)
              add_header_path(headers[p], path_of_length[headers[p]]);
            else
              add_header_path(-headers[p], path_of_length[headers[p]], REPLAY_SMALL_PAYLOAD);
          end
          add_fixed_tunnel(is_v6, address, packet.vrf, path_of_length[headers[p]], entry);
        end
        if (headers[p] > 0 && model.process(packet.data, packet.vrf).header_length != headers[p])
          fail($sformatf("bench: recorded packet %0d is not forwarded with a %0d-byte header", p, headers[p]));
        if (headers[p] < 0 && model.process(packet.data, packet.vrf).verdict != DROP_OVERSIZE)
          fail($sformatf("bench: recorded packet %0d is not oversized on a %0d-byte header", p, -headers[p]));
      end
      note($sformatf("%0d recorded packets read, %0d keys on %0d header lengths", recorded.size(), placed.num(),
                     path_of_length.num()));

      // Send them as recorded
      foreach (recorded[p])
        send(recorded[p]);
      count = recorded.size();
    endtask

    // Packets recorded in the coverage build, after which a 64-byte packet leaves late
    static task test_drop_run();
      string path;
      int count;
      longint span;
      sent_packet last;
      path = "tests/cases/drop_run_latency.txt";
      void'($value$plusargs("replay=%s", path));
      clear_ways();
      egress_mode = READY_ALWAYS;
      icmp_mode = READY_ALWAYS;
      replay_file(path, count);
      last = source_queue[source_queue.size() - 1];
      drain("recorded packets");
      note($sformatf("last recorded packet: admitted at %0d, first beat valid at %0d, %0d cycles", last.admitted_cycle,
                     last.first_valid_cycle, last.first_valid_cycle - last.admitted_cycle));
      check_counters("recorded packets");

      // Egress rate from the first admission to the last beat
      if (phase_beats[0] > 0) begin
        span = phase_last_beat[0] - phase_first_admit[0] + 1;
        $display("egress rate: %0d beats and %0d packets from cycle %0d to %0d, %0.1f beats and %0.1f %s",
                 phase_beats[0], frames_seen, phase_first_admit[0], phase_last_beat[0], 1000.0 * phase_beats[0] / span,
                 1000.0 * frames_seen / span, "packets per 1,000 cycles");
      end
    endtask

    // TCP options for one layout of a framing train, with fits low when they exceed room.
    // Layouts 0 to 36 put that many NOPs before the MSS option, 37 puts the MSS option
    // first, 38 last, and 39 leaves it out.
    static function bytes_t train_options(int layout, int room, bit [15:0] mss, output bit fits);
      bytes_t data;
      bytes_t others[3];
      others[0] = '{8'h03, 8'h03, 8'h07};
      others[1] = '{8'h04, 8'h02};
      others[2] = {8'h08, 8'h0a, random_bytes(8)};
      if (layout <= 36) begin
        data = repeat_byte(8'h01, layout);
        append(data, mss_option(mss));
      end else begin
        if (layout == 37)
          data = mss_option(mss);

        // Window scale, SACK permitted and timestamps, as many as leave room for the MSS option
        foreach (others[i])
          if (data.size() + others[i].size() + ((layout == 38) ? 4 : 0) <= room)
            append(data, others[i]);
        if (layout == 38)
          append(data, mss_option(mss));
      end
      while (data.size() % 4 != 0)
        data.push_back(8'h01);
      fits = data.size() <= room;
      return data;
    endfunction

    // SYN behind IPv4 options of the given length
    static function sent_packet options_syn(tunnel entry, int option_bytes, bytes_t options, int payload);
      bytes_t segment;
      bytes_t ip_options;
      bytes_t data;
      bit [127:0] source;
      sent_packet packet;
      source = random_source(0);
      segment = tcp_segment(address_bytes(source, 4), address_bytes(entry.address, 4), options,
                            chance(50) ? TCP_SYN : TCP_SYN_ACK, random_bytes(payload));

      // Record route when there is room for it, NOPs, and an END in the last byte
      ip_options = repeat_byte(8'h01, option_bytes);
      if (option_bytes >= 8) begin
        ip_options[0] = 8'h07;
        ip_options[1] = 8'(option_bytes - 1);
        ip_options[2] = 8'h04;
        for (int i = 3; i < option_bytes - 1; i++)
          ip_options[i] = 8'(next_random());
      end
      if (option_bytes > 0)
        ip_options[option_bytes - 1] = 8'h00;
      data = ipv4_packet(source[31:0], entry.address[31:0], PROTOCOL_TCP, segment, ip_options);
      packet = new(data, entry.vrf);
      return packet;
    endfunction

    static function string framing_name(bit is_v6, int chain[$], int option_bytes);
      string text;
      string kind;
      if (!is_v6)
        return $sformatf("%0d bytes of IPv4 options", option_bytes);
      if (chain.size() == 0)
        return "the IPv6 header alone";
      text = "";
      foreach (chain[h]) begin
        case (chain[h] / 16)
          HEADER_HOP_BY_HOP: kind = "hop-by-hop";
          HEADER_ROUTING: kind = "routing";
          HEADER_DESTINATION: kind = "destination";
          default: kind = "fragment";
        endcase
        text = {text, (h == 0) ? "" : ", ", $sformatf("%s %0d", kind, 8 * (chain[h] % 16))};
      end
      return text;
    endfunction

    // Send one train of SYNs with every option layout that fits, then short packets behind it
    static task send_train(tunnel entry, int chain[$], int option_bytes, int pass, tunnel short_entry,
                           ref int syns, ref int clamps, ref int syn_worst, ref int short_worst);
      bit fits;
      bytes_t options;
      int room;
      int tcp;
      int clamp;
      bit [15:0] mss;
      sent_packet packet;
      sent_packet train[$];
      sent_packet behind[$];
      outcome result;
      int train_syn_worst;
      int train_short_worst;
      tcp = entry.is_v6 ? chain_length(chain) : 20 + option_bytes;
      room = 160 - tcp - 20;
      if (room > 40)
        room = 40;
      clamp = 13'(model.parameter_word(entry.connection, model.version) >> 51);
      for (int layout = 0; layout < 40; layout++) begin
        mss = chance(50) ? 16'(random_range(clamp + 1, 65535)) : 16'(random_range(0, clamp));
        options = train_options(layout, room, mss, fits);
        if (!fits)
          continue;
        if (entry.is_v6)
          packet = chain_syn(entry, chain, options, chance(50) ? TCP_SYN : TCP_SYN_ACK,
                             random_range(0, 160 - tcp - 20 - options.size()));
        else
          packet = options_syn(entry, option_bytes, options, random_range(0, 40));
        result = model.process(packet.data, packet.vrf);
        if (result.ambiguous || result.verdict != FORWARD)
          fail($sformatf("bench: framing SYN with TCP at byte %0d is not a plain forward (%s)", tcp,
                         result.describe()));
        if (result.increments[MSS_TOO_DEEP] != 0)
          fail($sformatf("bench: framing SYN with TCP at byte %0d ends beyond byte 159", tcp));
        clamps += result.increments[MSS_CLAMPED];
        if (pass == 1 && chance(50))
          random_gaps(packet, 50, 3);
        send(packet);
        train.push_back(packet);
        syns++;
      end
      repeat (8) begin
        packet = tunnel_packet(short_entry, random_range(short_entry.is_v6 ? 40 : 28, 64));
        send(packet);
        behind.push_back(packet);
      end
      wait_source_empty();
      wait_frames_out();

      // Worst timed latency of the SYNs and of the packets behind them
      train_syn_worst = 0;
      train_short_worst = 0;
      foreach (train[i])
        if (train[i].timed && train[i].first_valid_cycle - train[i].admitted_cycle > train_syn_worst)
          train_syn_worst = int'(train[i].first_valid_cycle - train[i].admitted_cycle);
      foreach (behind[i])
        if (behind[i].timed && behind[i].first_valid_cycle - behind[i].admitted_cycle > train_short_worst)
          train_short_worst = int'(behind[i].first_valid_cycle - behind[i].admitted_cycle);
      if (train_syn_worst > syn_worst)
        syn_worst = train_syn_worst;
      if (train_short_worst > short_worst)
        short_worst = train_short_worst;
      if (train_syn_worst > LATENCY_LIMIT || train_short_worst > LATENCY_LIMIT)
        note($sformatf("late train: TCP at byte %0d behind %s, SYNs within %0d cycles, short packets within %0d",
                       tcp, framing_name(entry.is_v6, chain, option_bytes), train_syn_worst, train_short_worst));
    endtask

    static function string group_line(int pass, string label, int syn_worst, int short_worst, int late);
      return $sformatf("pass %0d, %s: SYNs within %0d cycles, short packets within %0d, %0d late", pass, label,
                       syn_worst, short_worst, late);
    endfunction

    static task test_framing();
      tunnel v4_paths[$];
      tunnel v6_paths[$];
      tunnel entry;
      tunnel short_v4;
      tunnel short_v6;
      int kinds[4] = '{HEADER_HOP_BY_HOP, HEADER_ROUTING, HEADER_DESTINATION, HEADER_FRAGMENT};
      string kind_names[4] = '{"hop-by-hop", "routing", "destination options", "fragment"};
      int clamps_of_path[4] = '{1360, 536, 1220, 8191};
      int chain[$];
      int units;
      int longest;
      int room;
      int syns;
      int clamps;
      int trains;
      int late_before;
      int syn_worst;
      int short_worst;

      // Clamping paths with headers of 10 to 32 bytes, and a 36-byte header for the short packets
      clear_ways();
      for (int c = 0; c < 4; c++) begin
        add_connection(c, 6 * c, 9000, clamps_of_path[c]);
        add_context(c, c * 200, c * 7000, c);
        add_tunnel(0, c, entry);
        v4_paths.push_back(entry);
        add_tunnel(1, c, entry);
        v6_paths.push_back(entry);
      end
      add_connection(4, 20, 9000, 0);
      add_context(4, 70000, 1 << 22, 4);
      add_tunnel(0, 4, short_v4);
      add_tunnel(1, 4, short_v6);
      egress_mode = READY_ALWAYS;
      syns = 0;
      clamps = 0;
      trains = 0;

      for (int pass = 0; pass < 2; pass++) begin
        // One to four extension headers of one kind, at every length that fits
        for (int count = 1; count <= 4; count++)
          for (int k = 0; k < 4; k++) begin
            late_before = late_packets;
            syn_worst = 0;
            short_worst = 0;
            longest = (kinds[k] == HEADER_FRAGMENT) ? 1 : (160 - 40 - 20 - 4) / (8 * count);
            for (units = 1; units <= longest; units++) begin
              chain.delete();
              repeat (count) chain.push_back(16 * kinds[k] + units);
              entry = v6_paths[random_range(0, v6_paths.size() - 1)];
              send_train(entry, chain, 0, pass, (units % 2 == 0) ? short_v4 : short_v6, syns, clamps, syn_worst,
                         short_worst);
              trains++;
            end
            note(group_line(pass, $sformatf("%0d %s headers of 8 to %0d bytes", count, kind_names[k], 8 * longest),
                            syn_worst, short_worst, late_packets - late_before));
          end

        // Mixed kinds and lengths
        late_before = late_packets;
        syn_worst = 0;
        short_worst = 0;
        for (int round = 0; round < 40; round++) begin
          chain.delete();
          room = 160 - 40 - 20 - 4;
          for (int h = 0; h < 2 + round % 3 && room >= 8; h++) begin
            int k;
            k = random_range(0, 3);
            units = (kinds[k] == HEADER_FRAGMENT) ? 1 : random_range(1, (room / 8 < 4) ? room / 8 : 4);
            chain.push_back(16 * kinds[k] + units);
            room -= 8 * units;
          end
          send_train(v6_paths[random_range(0, v6_paths.size() - 1)], chain, 0, pass,
                     (round % 2 == 0) ? short_v4 : short_v6, syns, clamps, syn_worst, short_worst);
          trains++;
        end
        note(group_line(pass, "40 chains of mixed kinds", syn_worst, short_worst, late_packets - late_before));

        // IPv4 options of 4 to 40 bytes
        late_before = late_packets;
        syn_worst = 0;
        short_worst = 0;
        chain.delete();
        for (int option_bytes = 4; option_bytes <= 40; option_bytes += 4) begin
          send_train(v4_paths[random_range(0, v4_paths.size() - 1)], chain, option_bytes, pass,
                     (option_bytes % 8 == 0) ? short_v4 : short_v6, syns, clamps, syn_worst, short_worst);
          trains++;
        end
        note(group_line(pass, "IPv4 options of 4 to 40 bytes", syn_worst, short_worst, late_packets - late_before));

        // No framing in front of the TCP header
        late_before = late_packets;
        syn_worst = 0;
        short_worst = 0;
        send_train(v4_paths[0], chain, 0, pass, short_v6, syns, clamps, syn_worst, short_worst);
        send_train(v6_paths[0], chain, 0, pass, short_v4, syns, clamps, syn_worst, short_worst);
        trains += 2;
        note(group_line(pass, "no IP options or extension headers", syn_worst, short_worst,
                        late_packets - late_before));
        drain($sformatf("framing trains, pass %0d", pass));
      end
      check_counters("framing trains");
      note($sformatf("%0d trains of %0d SYNs, %0d of them clamped", trains, syns, clamps));
    endtask

    // Expect the model to clamp a SYN, then send it
    static task send_clamped(sent_packet packet, string label);
      if (model.process(packet.data, packet.vrf).increments[MSS_CLAMPED] != 1)
        fail($sformatf("bench: %s is not clamped by the model", label));
      send(packet);
    endtask

    // Clamps of every bit, and option walks entering a beat at each offset
    static task test_clamp_layouts();
      tunnel v4_path;
      tunnel v6_path;
      tunnel entry;
      bytes_t options;
      int clamp;
      bit [15:0] mss;

      clear_ways();
      add_connection(13, 8, 9000, 1360);
      add_context(13, 300, 70000, 13);
      add_tunnel(0, 13, v4_path);
      add_tunnel(1, 13, v6_path);

      // Clamps of one bit and of every bit but one
      // Each bit of the 13-bit clamp is then written into the MSS option as one and as zero.
      for (int bit_index = 0; bit_index < 13; bit_index++)
        for (int inverted = 0; inverted < 2; inverted++) begin
          clamp = inverted ? 8191 ^ (1 << bit_index) : 1 << bit_index;
          wait_source_empty();
          wait_frames_out();
          add_connection(13, 8, 9000, clamp);
          send_clamped(syn_packet(v4_path, mss_option(16'(clamp + 1)), TCP_SYN, 0),
                       $sformatf("clamp %0d, MSS one above", clamp));
          send_clamped(syn_packet(v6_path, {8'h01, mss_option(16'hffff), 8'h01, 8'h01, 8'h01}, TCP_SYN_ACK, 0),
                       $sformatf("clamp %0d, MSS 65535", clamp));
          mss = 16'(random_range(clamp + 1, 65535));
          send_clamped(syn_packet(v4_path, {8'h01, 8'h01, 8'h01, mss_option(mss), 8'h01}, TCP_SYN, 3),
                       $sformatf("clamp %0d, MSS %0d", clamp, mss));
          send(syn_packet(v6_path, mss_option(16'(clamp)), TCP_SYN, 1));
        end
      drain("clamps of one bit and of all bits but one");
      check_counters("clamps of one bit and of all bits but one");

      // Walks that enter beat 2 at each offset and leave it on an option that ends at byte 0 of beat 3
      // The option in front ends at the entry offset and its data bytes are zero, so a walk that
      // steps to the landing's offset within beat 2 ends on kind 0 and misses the MSS option. Offset 0
      // is entered from the field step behind 24 bytes of IPv4 options, and the crossing option then
      // ends at byte 2 of beat 3.
      add_connection(13, 8, 9000, 1360);
      for (int offset = 1; offset <= 30; offset++)
        for (int family = 0; family < 2; family++) begin
          options = {8'hfd, 8'(4 + offset), repeat_byte(8'h00, 2 + offset), 8'hfe, 8'(32 - offset),
                     random_bytes(30 - offset), mss_option(16'(random_range(1361, 65535)))};
          entry = family ? v6_path : v4_path;
          send_clamped(syn_packet(entry, options, TCP_SYN, family ? 0 : 5, random_range(0, 40)),
                       $sformatf("walk entering beat 2 at byte %0d", offset));
        end
      for (int round = 0; round < 2; round++) begin
        options = {8'hfe, 8'd34, 8'h00, random_bytes(31), mss_option(16'(random_range(1361, 65535))), 8'h01, 8'h01};
        send_clamped(syn_packet(v4_path, options, round ? TCP_SYN_ACK : TCP_SYN, 6, random_range(0, 40)),
                     "walk entering beat 2 at byte 0");
      end
      drain("walks entering beat 2 at each offset");
      check_counters("walks entering beat 2 at each offset");
    endtask

    // Walks entering beat 2 at each offset, with beat 2 in each slot of the walk queue
    // Every SYN has five beats or more and queues beats 1 to 4, and the two-beat packet
    // behind it queues one more. Beat 2 therefore moves on by five slots from one SYN to
    // the next, and six SYNs of one layout place it once in each of the six slots.
    static task test_walk_slots();
      tunnel paths[2];
      bytes_t options;
      int payload;
      int syns;

      clear_ways();
      add_connection(13, 8, 9000, 1360);
      add_context(13, 300, 70000, 13);
      add_tunnel(0, 13, paths[0]);
      add_tunnel(1, 13, paths[1]);
      egress_mode = READY_ALWAYS;
      source_pause_percent = 0;
      syns = 0;

      // Layout 0 puts the MSS option at the entry offset, layout 1 an option that ends at byte 0 of beat 3
      for (int layout = 0; layout < 2; layout++) begin
        for (int offset = 0; offset <= 31 - layout; offset++)
          for (int family = 0; family < 2; family++)
            for (int round = 0; round < 6; round++) begin
              options = {8'hfd, 8'(4 + offset), repeat_byte(8'h00, 2 + offset)};
              if (layout == 1) begin
                options.push_back(8'hfe);
                options.push_back(8'(32 - offset));
                append(options, random_bytes(30 - offset));
              end
              append(options, mss_option(16'(random_range(1361, 65535))));
              while (options.size() % 4 != 0)
                options.push_back(8'h01);

              // Fill the SYN to 129 to 160 bytes, five beats
              payload = random_range(129 - 60 - options.size(), 160 - 60 - options.size());
              send_clamped(syn_packet(paths[family], options, round % 2 ? TCP_SYN_ACK : TCP_SYN, family ? 0 : 5,
                                      payload),
                           $sformatf("layout %0d walk entering beat 2 at byte %0d", layout, offset));
              send(tunnel_packet(paths[1 - family], random_range(40, 64)));
              syns++;
            end
        drain($sformatf("walk slots, layout %0d", layout));
      end
      check_counters("walks entering beat 2 in each slot");
      note($sformatf("%0d SYNs entering beat 2, each offset and layout in six slots", syns));
    endtask

    // Runs of SYNs with long option walks back to back, each run ahead of ten short packets
    // Filled SYNs carry payload up to byte 159, and bare ones end with their options.
    static task test_walk_backlog(bit filled);
      tunnel syn_path;
      tunnel short_path;
      int chains[3][$];
      bytes_t options;
      sent_packet train[$];
      int room;
      int worst;
      int latency;

      clear_ways();
      add_connection(20, 0, 9000, 1360);
      add_context(20, 5, 6, 20);
      add_tunnel(1, 20, syn_path);
      add_connection(21, 0, 9000, 0);
      add_context(21, 7, 8, 21);
      add_tunnel(0, 21, short_path);
      egress_mode = READY_ALWAYS;
      source_pause_percent = 0;

      // Place TCP at byte 96, 72 and 40, the last with no extension header
      chains[0] = '{16 * HEADER_HOP_BY_HOP + 2, 16 * HEADER_ROUTING + 2, 16 * HEADER_DESTINATION + 1,
                    16 * HEADER_DESTINATION + 2};
      chains[1] = '{16 * HEADER_HOP_BY_HOP + 1, 16 * HEADER_FRAGMENT + 1, 16 * HEADER_DESTINATION + 1,
                    16 * HEADER_DESTINATION + 1};
      worst = 0;

      foreach (chains[c])
        for (int layout = 0; layout < 4; layout++)
          for (int run = 1; run <= 6; run++) begin
            room = 160 - chain_length(chains[c]) - 20;
            if (room > 40)
              room = 40;

            // Build the options, the MSS option last
            case (layout)
              0: options = repeat_byte(8'h01, room - 4);
              1: options = unknown_option(room - 4);
              2: begin
                options = unknown_option(room / 2);
                append(options, unknown_option(room - 4 - room / 2));
              end
              default: begin
                options.delete();
                while (options.size() + 3 + 4 <= room)
                  append(options, unknown_option(3));
                while (options.size() + 4 < room)
                  options.push_back(8'h01);
              end
            endcase
            append(options, mss_option(16'(random_range(1361, 65535))));
            while (options.size() % 4 != 0)
              options.push_back(8'h01);
            train.delete();
            repeat (run)
              send_clamped(chain_syn(syn_path, chains[c], options, TCP_SYN,
                                     filled ? 160 - chain_length(chains[c]) - 20 - options.size() : 0),
                           "SYN of a walk backlog");
            repeat (10) begin
              train.push_back(tunnel_packet(short_path, 60));
              send(train[train.size() - 1]);
            end
            wait_source_empty();
            wait_frames_out();
            wait_cycles(4);
            foreach (train[k]) begin
              latency = int'(train[k].first_valid_cycle - train[k].admitted_cycle);
              if (latency > worst)
                worst = latency;
            end
          end
      note($sformatf("walk backlogs of %s SYNs: trains within %0d cycles", filled ? "filled" : "bare", worst));
      drain("walk backlogs");
      check_counters("walk backlogs");
    endtask

    // SYNs paused inside their TCP header, each ahead of a train of ten packets
    // The TCP header of each SYN ends in beat 4, and the source pauses before one of the
    // beats from first_beat to last_beat. The train comes back to back with m_axis_tready
    // high, so each of its packets must start within the limit.
    static task test_paused_syns(int first_beat, int last_beat);
      tunnel syn_path;
      tunnel wide_v4;
      tunnel wide_v6;
      int chains[2][$];
      int pauses[3] = '{1, 3, 8};
      bytes_t options;
      sent_packet syn;
      sent_packet train[$];
      int room;
      int latency;
      int worst;

      clear_ways();
      add_connection(14, 8, 9000, 1360);
      add_context(14, 5, 6, 14);
      add_tunnel(1, 14, syn_path);
      add_connection(15, 20, 9000, 1360);
      add_context(15, 1 << 20, 1 << 22, 15);
      add_tunnel(0, 15, wide_v4);
      add_tunnel(1, 15, wide_v6);
      chains[0] = '{16 * HEADER_HOP_BY_HOP + 2, 16 * HEADER_ROUTING + 2, 16 * HEADER_DESTINATION + 1,
                    16 * HEADER_DESTINATION + 2};
      chains[1] = '{16 * HEADER_HOP_BY_HOP + 2, 16 * HEADER_ROUTING + 2, 16 * HEADER_DESTINATION + 2,
                    16 * HEADER_DESTINATION + 2};
      egress_mode = READY_ALWAYS;
      source_pause_percent = 0;

      foreach (chains[c]) begin
        worst = 0;
        room = 160 - chain_length(chains[c]) - 20;
        if (room > 40)
          room = 40;
        for (int layout = 0; layout < 2; layout++)
          for (int beat = first_beat; beat <= last_beat; beat++)
            foreach (pauses[p])
              for (int fill = 0; fill < 2; fill++) begin
                if (layout == 0)
                  options = repeat_byte(8'h01, room - 4);
                else
                  options = unknown_option(room - 4);
                append(options, mss_option(16'(random_range(1361, 65535))));
                syn = chain_syn(syn_path, chains[c], options, fill ? TCP_SYN_ACK : TCP_SYN,
                                160 - chain_length(chains[c]) - 20 - options.size());
                syn.gap = '{0, 0, 0, 0, 0};
                syn.gap[beat] = pauses[p];
                send_clamped(syn, $sformatf("paused SYN behind chain %0d", c));

                // Send the train behind the SYN's last beat
                train.delete();
                repeat (10) begin
                  if (fill == 0)
                    train.push_back(tunnel_packet(wide_v6, 60));
                  else
                    train.push_back(tunnel_packet(chance(50) ? wide_v4 : wide_v6, random_range(40, 200)));
                end
                foreach (train[k])
                  send(train[k]);
                wait_source_empty();
                wait_frames_out();
                wait_cycles(4);

                // Hold each packet of the train to the limit
                foreach (train[k]) begin
                  latency = int'(train[k].first_valid_cycle - train[k].admitted_cycle);
                  if (latency > worst)
                    worst = latency;
                  if (latency > LATENCY_LIMIT)
                    fail($sformatf("packet %0d of a train took %0d cycles behind a SYN paused %0d cycles %s %0d",
                                   train[k].id, latency, pauses[p], "before beat", beat));
                end
              end
        note($sformatf("paused SYNs with TCP at byte %0d: trains within %0d cycles", chain_length(chains[c]), worst));
      end
      drain("paused SYNs");
      check_counters("paused SYNs");
    endtask

    // SYNs paused right after the beat that ends their TCP header
    // Every beat up to the end of the TCP header comes back to back, then the source pauses
    // and sends the rest. The readout needs no beat after the header, so each SYN is held
    // to the limit with nothing else in flight and m_axis_tready high.
    static task test_header_pause();
      tunnel paths[2];
      int framings[$];
      int offsets[$];
      int chains[$][$];
      int pauses[2] = '{1, 8};
      string layouts[9] = '{"MSS last", "MSS, END", "MSS, unknown option to the end", "unknown option to the end",
                            "two NOPs, unknown option to the end", "SACK-permitted last, MSS in the payload",
                            "kind 8 in the last byte", "MSS across the header end", "kind 8 landing past the end"};
      bit is_v6;
      int tcp;
      int option_bytes;
      int header_end;
      int beat;
      int kind_offset;
      int length;
      int latency;
      int worst;
      int sent;
      int late;
      string first_late;
      bytes_t options;
      bytes_t payload;
      sent_packet syn;

      clear_ways();
      add_connection(16, 8, 9000, 1000);
      add_context(16, 5, 6, 16);
      add_tunnel(0, 16, paths[0]);
      add_tunnel(1, 16, paths[1]);
      egress_mode = READY_ALWAYS;
      source_pause_percent = 0;

      // IPv4 options in words and data offsets, with headers ending in beats 1, 2 and 3
      framings = '{0, 3, 5, 4, 8, 10};
      offsets = '{8, 8, 10, 15, 13, 15};

      // IPv6 extension chains and data offsets, the same
      chains = '{'{}, '{}, '{16 * HEADER_HOP_BY_HOP + 1, 16 * HEADER_DESTINATION + 1},
                 '{16 * HEADER_HOP_BY_HOP + 2, 16 * HEADER_ROUTING + 1, 16 * HEADER_DESTINATION + 1},
                 '{16 * HEADER_HOP_BY_HOP + 1, 16 * HEADER_FRAGMENT + 1, 16 * HEADER_DESTINATION + 3}};
      offsets = {offsets, 6, 10, 10, 10, 12};

      worst = 0;
      sent = 0;
      late = 0;
      first_late = "";
      for (int shape = 0; shape < offsets.size(); shape++) begin
        for (int layout = 0; layout < 9; layout++)
          foreach (pauses[p]) begin
            is_v6 = shape >= framings.size();
            tcp = is_v6 ? chain_length(chains[shape - framings.size()]) : 20 + 4 * framings[shape];
            option_bytes = 4 * offsets[shape] - 20;
            header_end = tcp + 4 * offsets[shape] - 1;
            beat = header_end / 32;
            kind_offset = 32 * beat - 1 - tcp - 20;
            if ((layout == 1 && option_bytes < 8) || (layout == 2 && option_bytes < 6))
              continue;
            if ((layout == 5 && header_end % 32 > 28) || ((layout == 6 || layout == 7) && header_end % 32 != 31) ||
                (layout == 8 && kind_offset < 0))
              continue;

            // Fill the options as the layout gives
            // Layouts 3 and 4 hold no MSS option and make the walk cross options up to the
            // header end. Where that end is the last byte of a beat, the walk must not wait
            // for the next one. Layouts 5 to 8 end the walk on bytes that the TCP header
            // cannot hold, and none of them is clamped.
            case (layout)
              0: options = {repeat_byte(8'h01, option_bytes - 4), mss_option(16'hffff)};
              1: options = {mss_option(16'hffff), repeat_byte(8'h00, option_bytes - 4)};
              2: options = {mss_option(16'hffff), unknown_option(option_bytes - 4)};
              3: options = unknown_option(option_bytes);
              4: options = {8'h01, 8'h01, unknown_option(option_bytes - 2)};
              5: options = {repeat_byte(8'h01, option_bytes - 2), 8'h04, 8'h02};
              6: options = {repeat_byte(8'h01, option_bytes - 1), 8'h08};
              7: options = {repeat_byte(8'h01, option_bytes - 3), 8'h02, 8'h04, 8'h05};
              default: begin
                options = {repeat_byte(8'h01, kind_offset), 8'h08, 8'd40};
                append(options, random_bytes(option_bytes - kind_offset - 2));
              end
            endcase

            // Three beats follow the one that ends the header, the last with one byte
            length = 32 * (beat + 3) + 1;
            if (is_v6)
              syn = chain_syn(paths[1], chains[shape - framings.size()], options,
                              (layout + p) % 2 ? TCP_SYN_ACK : TCP_SYN, length - tcp - 4 * offsets[shape]);
            else
              syn = syn_packet(paths[0], options, (layout + p) % 2 ? TCP_SYN_ACK : TCP_SYN, framings[shape],
                               length - tcp - 4 * offsets[shape]);
            if (syn.data.size() != length || readout_beat(syn.data) != beat)
              fail($sformatf("bench: header pause SYN of %0d bytes ends its TCP header in beat %0d", syn.data.size(),
                             readout_beat(syn.data)));

            // Put NOPs and an MSS option of 1460 into the payload, the option from byte 29 of the beat
            if (layout == 5) begin
              payload = {repeat_byte(8'h01, 32 * beat + 28 - header_end), mss_option(16'd1460)};
              place_payload(syn, header_end + 1, payload);
            end

            repeat (beat + 1) syn.gap.push_back(0);
            syn.gap.push_back(pauses[p]);
            wait_frames_out();
            wait_cycles(4);
            if (layout < 3)
              send_clamped(syn, "header pause SYN");
            else if (model.process(syn.data, syn.vrf).increments[MSS_CLAMPED] != 0)
              fail($sformatf("bench: header pause SYN with %s is clamped by the model", layouts[layout]));
            else
              send(syn);
            wait_source_empty();
            wait_frames_out();
            sent++;

            // Hold the SYN to the limit
            latency = int'(syn.first_valid_cycle - syn.admitted_cycle);
            if (latency > worst)
              worst = latency;
            if (latency > LATENCY_LIMIT) begin
              late++;
              if (first_late == "")
                first_late = $sformatf("IPv%0d SYN of %0d bytes, TCP header at bytes %0d to %0d (beat %0d), %s, %s",
                                       is_v6 ? 6 : 4, length, tcp, header_end, beat, layouts[layout],
                                       $sformatf("paused %0d cycles before beat %0d, first beat valid %0d cycles %s",
                                                 pauses[p], beat + 1, latency, "after its handshake"));
            end
          end
        if (shape % 2 == 1 || shape == offsets.size() - 1)
          note($sformatf("header pause: %0d SYNs sent, worst latency %0d cycles, %0d over the limit", sent, worst,
                         late));
      end
      if (late > 0)
        fail($sformatf("%0d of %0d SYNs paused after the beat that ends their TCP header took more than %0d %s%s",
                       late, sent, LATENCY_LIMIT, "cycles, first: ", first_late));
      drain("header pause SYNs");
      check_counters("header pause SYNs");
    endtask

    // Key and VRF that way reads at index, from a random address and VRF high byte
    static function tunnel key_at(int way, int index, bit is_v6);
      int multiplier[MAX_WAYS] = '{1, 3, 5, 7, 2, 6};
      int turn;
      bit [7:0] rest;
      tunnel entry;
      entry = new();
      entry.is_v6 = is_v6;
      if (is_v6)
        entry.address = {next_random(), next_random(), next_random(), next_random()};
      else
        entry.address = {96'h0, 32'(next_random())};
      entry.key = is_v6 ? entry.address : ipv4_key(entry.address[31:0]);

      // Solve the hash for the VRF low byte, which enters it once, rotated
      entry.vrf = {8'(next_random()), 8'h00};
      rest = way_index(way, entry.key, entry.vrf);
      turn = (16 * multiplier[way] + way) % 8;
      entry.vrf[7:0] = rotl8(8'(index) ^ rest, 8 - turn);
      if (way_index(way, entry.key, entry.vrf) != index)
        fail($sformatf("bench: key for way %0d index %0d hashes to %0d", way, index,
                       way_index(way, entry.key, entry.vrf)));
      entry.way = way;
      entry.index = index;
      return entry;
    endfunction

    // WRITE_WAY with the high staging word left as it is, zero since the first write
    static task write_key(tunnel entry, int context_index);
      bit [31:0] words[6];
      bit [33:0] word;
      entry.context_index = context_index;
      entry.header_length = header_of_context(context_index);
      entry.connection = model.context_word(context_index, model.version) >> 56;
      word = {2'b00, 5'(entry.header_length - 10), 10'(context_index), entry.vrf, 1'b1};
      for (int i = 0; i < 4; i++)
        words[i] = entry.key[32*i +: 32];
      words[4] = word[31:0];
      stage_words(words, 5);
      void'(model.begin_write());
      model.write_way(entry.way, entry.index, entry.key, word);
      run_command(OP_WRITE_WAY, entry.way, entry.index);
      way_used[entry.way][entry.index] = 1;
    endtask

    static task test_lookup();
      tunnel table_keys[MAX_WAYS][256];
      tunnel entry;
      tunnel old_entry;
      bit [31:0] zero_words[6];
      bit seen[bit [143:0]];
      int hits_before;
      int misses_before;
      int hits;
      int misses;
      int index;
      int way;

      // Connections, then every context entry with its own stream and context IDs
      clear_ways();
      for (int c = 0; c < 16; c++)
        add_connection(c, (c * 7) % 21, 9000, 0);
      for (int x = 0; x < 1024; x++)
        add_context(x, 64 + x, chance(50) ? random_range(0, 63) : random_range(16384, 1 << 27), x % 16);
      note("1,024 contexts loaded");

      // A key at every index of every way, each pointing at a context of its own
      zero_words = '{0, 0, 0, 0, 0, 0};
      stage_words(zero_words, 6);
      for (way = 0; way < WAYS; way++)
        for (index = 0; index < 256; index++) begin
          do
            entry = key_at(way, index, (index + way) % 2 == 1);
          while (seen.exists({entry.key, entry.vrf}));
          seen[{entry.key, entry.vrf}] = 1;
          write_key(entry, 256 * ((way + index) % 4) + index);
          table_keys[way][index] = entry;
        end
      note($sformatf("%0d keys loaded, every set of every way full", WAYS * 256));

      // Look every key up with a packet
      misses_before = expected_counter[DROP_MISS_COUNT];
      hits_before = expected_counter[TX_PACKETS];
      for (way = 0; way < WAYS; way++)
        for (index = 0; index < 256; index++)
          send(tunnel_packet(table_keys[way][index], random_range(table_keys[way][index].is_v6 ? 40 : 28, 100)));
      drain("every key looked up");

      // Count from the start of the pass, since the counters also hold the tests run before it in the same run
      misses = expected_counter[DROP_MISS_COUNT] - misses_before;
      hits = expected_counter[TX_PACKETS] - hits_before;
      if (misses != 0 || hits != WAYS * 256)
        fail($sformatf("bench: the %0d loaded keys give %0d misses and %0d hits in the model", WAYS * 256, misses,
                       hits));
      check_counters("every key looked up");

      // Overwrite one way of a full set, in every way and across the indexes
      for (int round = 0; round < 64; round++) begin
        way = round % WAYS;
        index = (round * 53 + 11) % 256;
        old_entry = table_keys[way][index];
        do
          entry = key_at(way, index, chance(50));
        while (seen.exists({entry.key, entry.vrf}));
        seen[{entry.key, entry.vrf}] = 1;
        write_key(entry, (old_entry.context_index + 512 + round) % 1024);
        table_keys[way][index] = entry;

        // The set reads back with the new key in that way alone
        for (int w = 0; w < WAYS; w++)
          check_way_entry(w, index);

        // The old key misses, the new one and the other three ways hit
        misses_before = expected_counter[DROP_MISS_COUNT];
        hits_before = expected_counter[TX_PACKETS];
        send(tunnel_packet(old_entry, 64));
        for (int w = 0; w < WAYS; w++)
          send(tunnel_packet(table_keys[w][index], random_range(64, 160)));
        drain($sformatf("set %0d after way %0d was overwritten", index, way));
        misses = expected_counter[DROP_MISS_COUNT] - misses_before;
        hits = expected_counter[TX_PACKETS] - hits_before;
        if (misses != 1 || hits != WAYS)
          fail($sformatf("bench: set %0d after its overwrite gives %0d misses and %0d hits in the model", index,
                         misses, hits));
      end
      note("64 full sets overwritten in one way, the other ways unchanged");
      check_counters("overwritten sets");
    endtask

    static task test_egress_wait();
      sent_packet packet;
      egress_mode = READY_AFTER_VALID;
      standard_tables(8, 10, 16, 9000);
      note("egress ready follows valid");
      for (int i = 0; i < 300; i++) begin
        packet = random_packet(85);
        send(packet);
      end
      drain("egress ready after valid");
      check_counters("egress ready after valid");
    endtask

    // Source pauses in the cycle before a stall, each ahead of a train
    // A packet starts while the egress sends the last beats of the one before it, and the
    // source pauses before its second beat. The sink refuses a beat in that same cycle, so
    // the next one is a stall. A train of three-beat frames follows back to back, which
    // keeps the egress backlogged, and every packet of it is held to the limit in counted
    // cycles, stall cycles left out, and so is every admission offer.
    static task test_pause_stall();
      tunnel paths[2];
      sent_packet packet;
      sent_packet train[$];
      int late_before;
      int offers_before;
      int pairs_before;
      int worst;
      int latency;

      clear_ways();
      add_header_path(36, 110);
      add_tunnel(0, 110, paths[0]);
      add_tunnel(1, 110, paths[1]);
      source_pause_percent = 0;
      egress_mode = READY_PAIRED;
      late_before = late_packets;
      offers_before = offers_failed;
      pairs_before = pauses_before_stall;
      worst = 0;

      // Sweep the spacing with m_axis_tready high around the refusal, then random
      for (int spacing = 0; spacing < 2 * PAUSE_STALL_SPACINGS; spacing++) begin
        egress_ready_percent = (spacing < PAUSE_STALL_SPACINGS) ? 100 : 50;
        wait_frames_out();
        wait_cycles(8);
        send(tunnel_packet(paths[spacing % 2], PAUSE_STALL_AHEAD));
        packet = tunnel_packet(paths[spacing % 2], 56);
        packet.gap = '{spacing % PAUSE_STALL_SPACINGS, 1};
        send(packet);
        train.delete();
        repeat (PAUSE_STALL_TRAIN) train.push_back(tunnel_packet(paths[(spacing / 2) % 2], 60));
        foreach (train[k])
          send(train[k]);
        wait_source_empty();
        wait_frames_out();
        foreach (train[k]) begin
          latency = counted_latency(train[k]);
          if (latency > worst)
            worst = latency;
        end
        if (spacing % 5 == 4)
          note($sformatf("pause before stall: %0d trains sent, %0d pauses met a stall, %0d packets late", spacing + 1,
                         pauses_before_stall - pairs_before, late_packets - late_before));
      end
      egress_mode = READY_ALWAYS;
      egress_ready_percent = 100;
      drain("pause before stall");
      check_counters("pause before stall");
      note($sformatf("pause before stall: %0d pauses met a stall, trains within %0d counted cycles, %0d late, %0d %s",
                     pauses_before_stall - pairs_before, worst, late_packets - late_before,
                     offers_failed - offers_before, "late offers"));
      if (pauses_before_stall - pairs_before < PAUSE_STALL_SPACINGS / 4)
        fail($sformatf("bench: only %0d source pauses met a stall", pauses_before_stall - pairs_before));
      if (late_packets > late_before || offers_failed > offers_before)
        fail($sformatf("%0d packets over %0d counted cycles, worst %0d, and %0d %s %0d counted cycles %s, first: %s",
                       late_packets - late_before, LATENCY_LIMIT, worst, offers_failed - offers_before,
                       "admission offers not followed within", OFFER_LIMIT, "behind source pauses before stalls",
                       offer_first_failure));
    endtask

    static task test_counters();
      sent_packet packet;
      tunnel entry;
      bit [31:0] value;
      int admit_parity[2];
      int previous;
      longint start;

      standard_tables(6, 8, 10, 9000);
      add_connection(40, 0, 600, 0);
      add_context(700, 1, 1, 40);
      add_tunnel(0, 700, entry);
      egress_mode = READY_ALWAYS;
      admit_parity = '{0, 0};

      // Events on both core-cycle parities
      for (int i = 0; i < 48; i++) begin
        packet = (i % 6 == 5) ? tunnel_packet(entry, 900) : random_packet(60);
        packet.gap.push_back(random_range(1, 4));
        send(packet);
        wait_source_empty();
        admit_parity[packet.admitted_cycle % 2]++;
        egress_mode = chance(50) ? READY_RANDOM : READY_ALWAYS;
        egress_ready_percent = 50;
        wait_cycles(random_range(20, 40));
      end
      egress_mode = READY_ALWAYS;
      note($sformatf("first beats on even cycles %0d, odd cycles %0d", admit_parity[0], admit_parity[1]));
      if (admit_parity[0] == 0 || admit_parity[1] == 0)
        note("the block admitted first beats on one parity only");
      drain("parities");
      check_counters("parities");

      // A read that meets the increment sees the old or the new count
      for (int offset = 0; offset < 12; offset++) begin
        previous = expected_counter[RX_PACKETS];
        packet = tunnel_packet(tunnels[offset % tunnels.size()], 64);
        send(packet);
        wait_cycles(offset);
        read_register(ADDRESS_COUNTERS + 4 * RX_PACKETS, value);
        if (value != previous && value != previous + 1)
          fail($sformatf("RX_PACKETS read %0d near an increment from %0d", value, previous));
        wait_frames_out();
        read_register(ADDRESS_COUNTERS + 4 * RX_PACKETS, value);
        if (value != expected_counter[RX_PACKETS])
          fail($sformatf("RX_PACKETS %0d after the increment, expected %0d", value, expected_counter[RX_PACKETS]));
      end
      for (int offset = 0; offset < 12; offset++) begin
        previous = expected_counter[TX_PACKETS];
        packet = tunnel_packet(tunnels[offset % tunnels.size()], 64);
        send(packet);
        wait_source_empty();
        wait_cycles(6 + offset);
        read_register(ADDRESS_COUNTERS + 4 * TX_PACKETS, value);
        if (value != previous && value != previous + 1)
          fail($sformatf("TX_PACKETS read %0d near an increment from %0d", value, previous));
        wait_frames_out();
      end
      drain("counter reads");
      check_counters("counter reads");
    endtask

    static task test_axil();
      bit [31:0] value;
      bit [31:0] read_value;
      int response;
      int read_response;
      sent_packet packet;
      bit [11:0] unmapped[6] = '{12'h064, 12'h07c, 12'h0b0, 12'h100, 12'h7fc, 12'hffc};
      bit [11:0] read_only[4] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_COUNTERS, ADDRESS_COUNTERS + 12'h2c};
      bit [31:0] last_command;
      tunnel last;

      // Identity and reset values
      expect_register(ADDRESS_ID, 32'h4f45_0100 + WAYS, 32'hffff_ffff, "ID");
      expect_register(ADDRESS_STATUS, 0, 32'h3, "STATUS idle");
      expect_register(ADDRESS_ICMP_TTL, 64, 32'hff, "ICMP_TTL reset value");
      expect_register(ADDRESS_SOURCE_V4, 0, 32'hffff_ffff, "ICMP_SOURCE_V4 reset value");
      for (int i = 0; i < 16; i++)
        expect_register(ADDRESS_DATA + 12'(4 * i), 0, 32'hffff_ffff, "staging word reset value");
      note("reset values read");

      // Address and data in either order
      for (int order = 0; order < 3; order++)
        for (int skew = 0; skew < 4; skew++) begin
          value = next_random();
          lite_write(ADDRESS_DATA + 12'(4 * (order * 4 + skew)), value, response, 4'hf, order, skew);
          if (response != RESPONSE_OKAY)
            fail($sformatf("write with order %0d skew %0d answered %0d", order, skew, response));
          expect_register(ADDRESS_DATA + 12'(4 * (order * 4 + skew)), value, 32'hffff_ffff, "write order");
        end

      // Byte strobes
      write_register(ADDRESS_DATA + 12, 32'h1122_3344);
      lite_write(ADDRESS_DATA + 12, 32'haabb_ccdd, response, 4'b0101);
      expect_register(ADDRESS_DATA + 12, 32'h11bb_33dd, 32'hffff_ffff, "WSTRB 0101");
      lite_write(ADDRESS_DATA + 12, 32'h5566_7788, response, 4'b1000);
      expect_register(ADDRESS_DATA + 12, 32'h55bb_33dd, 32'hffff_ffff, "WSTRB 1000");
      lite_write(ADDRESS_DATA + 12, 32'hffff_ffff, response, 4'b0000);
      expect_register(ADDRESS_DATA + 12, 32'h55bb_33dd, 32'hffff_ffff, "WSTRB 0000");
      lite_write(ADDRESS_ICMP_TTL, 32'h0000_0011, response, 4'b0010);
      expect_register(ADDRESS_ICMP_TTL, 64, 32'hff, "ICMP_TTL strobe on byte 1");
      lite_write(ADDRESS_ICMP_TTL, 32'h0000_0021, response, 4'b0001);
      expect_register(ADDRESS_ICMP_TTL, 8'h21, 32'hff, "ICMP_TTL strobe on byte 0");
      lite_write(ADDRESS_SOURCE_V4, 32'hc633_6407, response, 4'b1100);
      expect_register(ADDRESS_SOURCE_V4, 32'hc633_0000, 32'hffff_ffff, "ICMP_SOURCE_V4 strobe");
      note("byte strobes honoured");

      // Address bits 1:0 are ignored
      lite_write(ADDRESS_DATA + 3, 32'hfeed_beef, response);
      expect_register(ADDRESS_DATA, 32'hfeed_beef, 32'hffff_ffff, "unaligned write");
      expect_register(ADDRESS_DATA + 2, 32'hfeed_beef, 32'hffff_ffff, "unaligned read");

      // Unmapped and read-only addresses
      foreach (unmapped[i]) begin
        lite_read(unmapped[i], value, response);
        if (response != RESPONSE_SLVERR || value != 0)
          fail($sformatf("read of unmapped %03x gives %08x with response %0d", unmapped[i], value, response));
        lite_write(unmapped[i], 32'hdead_beef, response);
        if (response != RESPONSE_SLVERR)
          fail($sformatf("write to unmapped %03x answered %0d", unmapped[i], response));
      end
      foreach (read_only[i]) begin
        bit [31:0] previous;
        read_register(read_only[i], previous);
        lite_write(read_only[i], 32'h0bad_0bad, response);
        if (response != RESPONSE_SLVERR)
          fail($sformatf("write to read-only %03x answered %0d", read_only[i], response));
        expect_register(read_only[i], previous, 32'hffff_ffff, "read-only register after a write");
      end
      note("unmapped and read-only addresses answered SLVERR");

      // Read and write of one register in the same cycle
      write_register(ADDRESS_DATA + 20, 32'h0000_0001);
      fork
        lite_write(ADDRESS_DATA + 20, 32'h0000_0002, response);
        lite_read(ADDRESS_DATA + 20, read_value, read_response);
      join
      if (response != RESPONSE_OKAY || read_response != RESPONSE_OKAY)
        fail("same-cycle read and write of a staging word refused");
      if (read_request_cycle <= write_taken_cycle && read_value != 1)
        fail($sformatf("read beside a write of one staging word gives %08x, expected the old value", read_value));
      note($sformatf("staging word: read taken at %0d, write at %0d, read gives %08x", read_request_cycle,
                     write_taken_cycle, read_value));
      expect_register(ADDRESS_DATA + 20, 2, 32'hffff_ffff, "staging word after the same-cycle write");
      standard_tables(2, 2, 2, 9000);
      last = tunnels[tunnels.size() - 1];
      last_command = {14'h0, 10'(last.index), 1'b0, 3'(last.way), 4'(OP_WRITE_WAY)};
      expect_register(ADDRESS_COMMAND, last_command, 32'h8003_ff7f, "COMMAND after the last write");
      fork
        lite_write(ADDRESS_COMMAND, {14'h0, 10'(context_slot(1)), 1'b0, 3'd0, 4'(OP_READ_CONTEXT)}, response);
        lite_read(ADDRESS_COMMAND, read_value, read_response);
      join
      if (read_request_cycle <= write_taken_cycle && (read_value & 32'h8003_ff7f) != last_command)
        fail($sformatf("COMMAND read beside a command write gives %08x, expected %08x", read_value, last_command));
      note($sformatf("COMMAND: read taken at %0d, write at %0d, read gives %08x", read_request_cycle, write_taken_cycle,
                     read_value));
      wait_not_busy();
      expect_register(ADDRESS_COMMAND, {14'h0, 10'(context_slot(1)), 1'b0, 3'd0, 4'(OP_READ_CONTEXT)}, 32'h8003_ff7f,
                      "COMMAND after it finished");
      check_context_entry(context_slot(1));
      note("same-cycle read and write served read first");

      // Commands and staging writes while busy
      egress_mode = READY_LOW;
      packet = tunnel_packet(tunnels[0], 200);
      send(packet);
      wait_source_empty();
      write_register(ADDRESS_DATA, 32'h1234_5678);
      start_command(OP_FENCE, 0, 0);
      expect_register(ADDRESS_STATUS, 1, 32'h1, "STATUS busy during a held FENCE");
      expect_register(ADDRESS_COMMAND, 32'h8000_0000 | OP_FENCE, 32'h8003_ff7f, "COMMAND busy during a held FENCE");
      lite_write(ADDRESS_COMMAND, {14'h0, 10'd1, 1'b0, 3'd0, 4'(OP_READ_CONTEXT)}, response);
      if (response != RESPONSE_SLVERR)
        fail("command while busy not refused");
      expected_counter[CMD_REJECTED]++;
      lite_write(ADDRESS_DATA, 32'h9999_9999, response);
      if (response != RESPONSE_SLVERR)
        fail("staging write while busy not refused");
      lite_write(ADDRESS_DATA + 40, 32'h9999_9999, response, 4'hf, 1, 2);
      if (response != RESPONSE_SLVERR)
        fail("staging write while busy not refused");
      expect_register(ADDRESS_DATA, 32'h1234_5678, 32'hffff_ffff, "staging word after a refused write");
      egress_mode = READY_ALWAYS;
      wait_not_busy();
      expect_register(ADDRESS_COMMAND, OP_FENCE, 32'h8003_ff7f, "COMMAND after a refused command");
      note("busy refusals checked");

      // Unknown ops and way numbers beyond WAYS finish with nothing done
      for (int op = 9; op < 16; op += 3)
        run_command(op, 0, 0);
      run_command(0, 0, 0);
      write_register(ADDRESS_DATA, 32'h0);
      write_register(ADDRESS_DATA + 16, 32'h0);
      run_command(OP_WRITE_WAY, 7, tunnels[0].index);
      run_command(OP_WRITE_WAY, WAYS, tunnels[0].index);
      check_way_entry(tunnels[0].way, tunnels[0].index);
      foreach (tunnels[t])
        send(tunnel_packet(tunnels[t], 100));
      drain("AXI4-Lite");
      check_counters("AXI4-Lite");
    endtask

    // Interrupt one access with a reset in a given lite cycle
    static task reset_during_access(bit core, bit lite, bit is_write, int delay);
      int response;
      bit [31:0] value;
      bit [31:0] words[6];
      bit [127:0] dcid;
      bit [63:0] parameters;
      int connection;
      connection = 50 + delay;
      for (int i = 0; i < 4; i++)
        dcid[32*i +: 32] = next_random();
      parameters = {13'd0, 14'd9000, 5'(random_range(0, 20)), 32'(next_random())};
      if (is_write) begin
        for (int i = 0; i < 4; i++)
          words[i] = dcid[32*i +: 32];
        words[4] = parameters[31:0];
        words[5] = parameters[63:32];
        stage_words(words, 6);
      end
      @(posedge lite_clock);
      fork
        if (is_write)
          lite_write(ADDRESS_COMMAND, {14'h0, 10'(connection), 1'b0, 3'd0, 4'(OP_WRITE_CONNECTION)}, response);
        else
          lite_read(ADDRESS_COUNTERS + 4 * RX_PACKETS, value, response);
        begin
          repeat (delay) @(posedge lite_clock);
          pulse_reset(core, lite);
        end
      join

      // Access in the first cycle after the reset
      lite_read(ADDRESS_ID, value, response);
      if (response != RESPONSE_OKAY || value != 32'h4f45_0100 + WAYS)
        fail($sformatf("first access after reset gives %08x, response %0d", value, response));
      wait_not_busy();

      // Repeat the interrupted access
      if (is_write) begin
        stage_words(words, 6);
        void'(model.begin_write());
        model.write_connection(connection, dcid, parameters);
        run_command(OP_WRITE_CONNECTION, 0, connection);
        check_connection_entry(connection);
      end else begin
        read_register(ADDRESS_COUNTERS + 4 * RX_PACKETS, value);
        if (value != expected_counter[RX_PACKETS])
          fail($sformatf("RX_PACKETS %0d after reset, expected %0d", value, expected_counter[RX_PACKETS]));
      end
    endtask

    static task test_resets();
      sent_packet packet;
      bit [31:0] value;
      string kinds[3] = '{"rst_n", "s_axil_aresetn", "both resets"};
      string accesses[2] = '{"counter read", "command write"};

      standard_tables(6, 8, 12, 9000);
      begin
        tunnel entry;
        add_connection(40, 0, 600, 0);
        add_context(700, 1, 1, 40);
        add_tunnel(0, 700, entry);
      end
      set_icmp_config(8'h21, ipv4_address(192, 0, 2, 33), ipv6_address(16'h2001, 16'h0db8, 16'h0000, 16'h0021));

      // rst_n alone in mid-traffic
      egress_mode = READY_RANDOM;
      egress_ready_percent = 70;
      for (int i = 0; i < 60; i++)
        send(random_packet(80));
      wait_cycles(150);
      pulse_reset(1, 0);
      note("rst_n pulsed in mid-traffic");
      if (model.icmp_ttl != 8'h21)
        fail("bench: configuration lost");
      expect_register(ADDRESS_ICMP_TTL, 8'h21, 32'hff, "ICMP_TTL after rst_n alone");
      check_counters("after rst_n");
      for (int i = 0; i < 40; i++)
        send(random_packet(80));
      send(tunnel_packet(tunnels[tunnels.size() - 1], 900));
      drain("traffic after rst_n");
      check_counters("traffic after rst_n");

      // s_axil_aresetn alone in mid-traffic, with the core forwarding on
      for (int i = 0; i < 60; i++)
        send(tunnel_packet(tunnels[random_range(0, 11)], random_range(40, 400)));
      wait_cycles(100);
      pulse_reset(0, 1);
      note("s_axil_aresetn pulsed in mid-traffic");
      expect_register(ADDRESS_ICMP_TTL, 64, 32'hff, "ICMP_TTL after s_axil_aresetn");
      expect_register(ADDRESS_SOURCE_V4, 0, 32'hffff_ffff, "ICMP_SOURCE_V4 after s_axil_aresetn");
      expect_register(ADDRESS_DATA, 0, 32'hffff_ffff, "DATA0 after s_axil_aresetn");
      drain("traffic across s_axil_aresetn");
      check_counters("after s_axil_aresetn alone");
      set_icmp_config(8'h21, ipv4_address(192, 0, 2, 33), ipv6_address(16'h2001, 16'h0db8, 16'h0000, 16'h0021));

      // Both together in mid-traffic
      for (int i = 0; i < 60; i++)
        send(random_packet(80));
      wait_cycles(120);
      pulse_reset(1, 1);
      note("both resets pulsed in mid-traffic");
      set_icmp_config(8'h22, ipv4_address(192, 0, 2, 34), ipv6_address(16'h2001, 16'h0db8, 16'h0000, 16'h0022));
      check_counters("after both resets");
      foreach (tunnels[t])
        send(tunnel_packet(tunnels[t], random_range(40, 200)));
      drain("tables after both resets");
      check_counters("tables after both resets");

      // rst_n under egress backpressure
      egress_mode = READY_LOW;
      icmp_mode = READY_LOW;
      for (int i = 0; i < 12; i++)
        send(tunnel_packet(tunnels[i], random_range(100, 600)));
      send(tunnel_packet(tunnels[tunnels.size() - 1], 900));
      wait_cycles(200);
      pulse_reset(1, 0);
      wait_cycles(10);
      if (m_valid_now || icmp_valid_now)
        fail("stream valid after rst_n under backpressure");
      egress_mode = READY_ALWAYS;
      icmp_mode = READY_ALWAYS;
      wait_cycles(60);
      check_counters("after rst_n under backpressure");
      egress_mode = READY_RANDOM;
      for (int i = 0; i < 30; i++)
        send(random_packet(80));
      drain("traffic after rst_n under backpressure");
      check_counters("traffic after rst_n under backpressure");
      note("rst_n under backpressure cleared the held packets");

      // Each reset in each cycle of a write and of a read
      egress_mode = READY_ALWAYS;
      for (int kind = 0; kind < 3; kind++)
        for (int is_write = 0; is_write < 2; is_write++) begin
          for (int delay = 0; delay < 7; delay++) begin
            send(tunnel_packet(tunnels[delay], 100));
            reset_during_access(kind != 1, kind != 0, is_write[0], delay);
            if (kind != 0)
              set_icmp_config(8'h21, ipv4_address(192, 0, 2, 33), ipv6_address(16'h2001, 16'h0db8, 16'h0000, 16'h0021));
          end
          note($sformatf("%s in each cycle of a %s", kinds[kind], accesses[is_write]));
        end
      foreach (tunnels[t])
        send(tunnel_packet(tunnels[t], random_range(40, 200)));
      drain("after access resets");
      check_counters("after access resets");
    endtask

  endclass

endpackage
