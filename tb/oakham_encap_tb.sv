// oakham_encap top-level testbench

`timescale 1ns / 1ps

module oakham_encap_tb;

  import oakham_encap_model_pkg::*;
  import oakham_encap_packets_pkg::*;
  import oakham_encap_model_check_pkg::*;
  import oakham_encap_bench_pkg::*;

  // Clocks, lite_clk rising on every second clk rising edge
  logic clk = 1'b0;
  logic s_axil_aclk = 1'b0;

  initial begin
    period_ns = 0.980;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk)
        s_axil_aclk = ~s_axil_aclk;
      core_clock = clk;
      lite_clock = s_axil_aclk;
    end
  end

  // Ports
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [15:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire [31:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire [19:0] m_axis_tuser;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire [63:0] icmp_axis_tdata;
  wire [7:0] icmp_axis_tkeep;
  wire icmp_axis_tlast;
  wire [15:0] icmp_axis_tuser;
  wire icmp_axis_tvalid;
  logic icmp_axis_tready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  oakham_encap dut (
    .clk(clk),
    .s_axil_aclk(s_axil_aclk),
    .rst_n(rst_n),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .icmp_axis_tdata(icmp_axis_tdata),
    .icmp_axis_tkeep(icmp_axis_tkeep),
    .icmp_axis_tlast(icmp_axis_tlast),
    .icmp_axis_tuser(icmp_axis_tuser),
    .icmp_axis_tvalid(icmp_axis_tvalid),
    .icmp_axis_tready(icmp_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Watchdog
  always @(posedge clk)
    if (cycle > WATCHDOG_CYCLES)
      fail("watchdog: the test did not finish");

  // Cycle counts and port closure in reset
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (s_axil_aclk) begin
      lite_cycle <= lite_cycle + 1;
      if (s_axil_aresetn === 1'b0)
        lite_reset_edges++;
      else
        lite_reset_edges = 0;
    end
    m_valid_now = (m_axis_tvalid === 1'b1);
    icmp_valid_now = (icmp_axis_tvalid === 1'b1);
    if (checking) begin
      if (core_reset_edges >= 6 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || icmp_axis_tvalid !== 1'b0))
        fail($sformatf("stream port open %0d cycles into rst_n (tready %b, m valid %b, icmp valid %b)",
                       core_reset_edges, s_axis_tready, m_axis_tvalid, icmp_axis_tvalid));
      if (s_axil_aclk && (lite_reset_edges >= 4 || core_reset_edges >= 7) &&
          (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
        fail($sformatf("AXI4-Lite ready high in reset (core %0d cycles, lite %0d cycles)", core_reset_edges,
                       lite_reset_edges));
      if (s_axil_aclk && cycle - last_reset_cycle > 8) begin
        if (s_axil_bvalid === 1'b1 && !write_waiting && write_answer_cycle != cycle)
          fail("write response with no write waiting");
        if (s_axil_rvalid === 1'b1 && !read_waiting && read_answer_cycle != cycle)
          fail("read response with no read waiting");
      end
    end
  end

  // Port beat trace
  function automatic string wire_bytes(bit [255:0] data, int count);
    string text;
    text = "";
    for (int i = 0; i < count; i++)
      text = {text, $sformatf("%02x", data[8*i +: 8])};
    return text;
  endfunction

  always @(posedge clk)
    if (tracing(trace_beats) && rst_n === 1'b1) begin
      if (s_axis_tvalid === 1'b1)
        note($sformatf("s_axis %0s beat %0d of packet %0d, keep %08x, last %b, user %04x, data %s",
                       s_axis_tready === 1'b1 ? "taken" : "held", source_beat,
                       source_current == null ? -1 : source_current.id, s_axis_tkeep, s_axis_tlast, s_axis_tuser,
                       wire_bytes(s_axis_tdata, 32)));
      else if (s_axis_tready === 1'b1)
        note("s_axis ready, no beat offered");
      if (m_axis_tvalid === 1'b1)
        note($sformatf("m_axis %0s, keep %08x, last %b, user %05x, data %s",
                       m_axis_tready === 1'b1 ? "taken" : "refused", m_axis_tkeep, m_axis_tlast, m_axis_tuser,
                       wire_bytes(m_axis_tdata, 8)));
      if (icmp_axis_tvalid === 1'b1)
        note($sformatf("icmp_axis %0s, keep %02x, last %b", icmp_axis_tready === 1'b1 ? "taken" : "refused",
                       icmp_axis_tkeep, icmp_axis_tlast));
      if (s_axil_aclk && s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1)
        note($sformatf("s_axil write address %03x", s_axil_awaddr));
      if (s_axil_aclk && s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1)
        note($sformatf("s_axil write data %08x, strobe %x", s_axil_wdata, s_axil_wstrb));
      if (s_axil_aclk && s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1)
        note($sformatf("s_axil read address %03x", s_axil_araddr));
      if (s_axil_aclk && s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1)
        note($sformatf("s_axil read data %08x", s_axil_rdata));
    end

  // Ingress source
  task automatic drive_beat(sent_packet packet, int beat);
    bit [255:0] data;
    bit [31:0] keep;
    int base;
    base = 32 * beat;
    for (int i = 0; i < 32; i++) begin
      if (base + i < packet.data.size()) begin
        data[8*i +: 8] = packet.data[base + i];
        keep[i] = 1'b1;
      end else begin
        data[8*i +: 8] = 8'(driver_random());
        keep[i] = 1'b0;
      end
    end
    s_axis_tdata <= data;
    s_axis_tkeep <= keep;
    s_axis_tlast <= (base + 32 >= packet.data.size());
    s_axis_tuser <= (beat == 0) ? packet.vrf : 16'(driver_random());
    s_axis_tvalid <= 1'b1;
  endtask

  always @(posedge clk) begin : source_driver
    bit holding;
    bit paused;
    holding = 0;
    paused = 0;
    if (rst_n !== 1'b1) begin
      source_current = null;
      s_axis_tvalid <= 1'b0;
      end_admission_watch();
      end_offer_watch();
    end else begin
      if (checking) begin
        watch_admission(s_axis_tvalid === 1'b1, s_axis_tready === 1'b1, m_axis_tready === 1'b1, source_current,
                        source_beat);
        watch_offer(s_axis_tready === 1'b1, source_current, source_beat);
      end
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        if (source_beat == 0)
          admit(source_current);
        source_beat++;
        if (source_beat == beat_count(source_current.data.size(), 32))
          source_current = null;
        else
          source_wait = source_current.gap_before(source_beat);
      end else if (s_axis_tvalid === 1'b1)
        holding = 1;
      if (!holding) begin
        if (source_current == null && source_queue.size() > 0) begin
          source_current = source_queue.pop_front();
          source_beat = 0;
          source_wait = source_current.gap_before(0);
        end
        if (source_current == null)
          s_axis_tvalid <= 1'b0;
        else if (source_wait > 0) begin
          source_wait--;
          paused = 1;
        end else if (source_pause_percent > 0 && driver_chance(source_pause_percent))
          paused = 1;
        else
          drive_beat(source_current, source_beat);
        if (paused)
          s_axis_tvalid <= 1'b0;
        if (paused && source_beat > 0)
          exempt_paused(source_current, source_beat);
        pause_marks[(cycle + 1) % 2] = (paused && source_beat > 0) ? cycle + 1 : -1;
      end else
        pause_marks[(cycle + 1) % 2] = -1;
    end
  end

  // Egress sink and monitor
  always @(posedge clk) begin : egress_monitor
    string problem;
    bit first_taken;
    bit refuse_next;
    first_taken = 0;
    refuse_next = 0;
    if (checking && rst_n === 1'b1) begin
      if (beat_refused)
        stall_cycles++;
      beat_refused = (m_axis_tvalid === 1'b1) && (m_axis_tready !== 1'b1);
      if (beat_refused && pause_marks[cycle % 2] == cycle && s_axis_tready === 1'b1)
        pauses_before_stall++;
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        first_taken = first_expected;
        first_expected = (s_axis_tlast === 1'b1);
      end
      if (egress_holding &&
          (m_axis_tvalid !== 1'b1 || {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser} !== egress_held))
        fail("m_axis beat changed or withdrawn before it was taken");
      if (m_axis_tvalid === 1'b1 && !frame_valid_seen) begin
        frame_valid_seen = 1;
        frame_first_valid = cycle;
        frame_first_stalls = stall_cycles;
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        problem = keep_problem(m_axis_tkeep, m_axis_tlast, 32);
        if (problem != "")
          fail({"m_axis: ", problem});
        if (frame_users.size() == 0)
          frame_first_beat = cycle;
        for (int i = 0; i < 32; i++)
          if (m_axis_tkeep[i])
            frame_bytes.push_back(m_axis_tdata[8*i +: 8]);
        frame_users.push_back(m_axis_tuser);
        if (m_axis_tlast) begin
          match_frame(frame_bytes, frame_users, frame_first_valid, frame_first_beat, cycle);
          frame_bytes.delete();
          frame_users.delete();
          frame_valid_seen = 0;
        end
      end
      if (^{m_axis_tvalid, icmp_axis_tvalid, s_axis_tready} === 1'bx)
        fail("control output unknown after reset");
      egress_holding = (m_axis_tvalid === 1'b1) && (m_axis_tready !== 1'b1);
      egress_held = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser};
    end else begin
      frame_bytes.delete();
      frame_users.delete();
      frame_valid_seen = 0;
      egress_holding = 0;
      beat_refused = 0;
      first_expected = 1;
    end
    // Find a first beat whose packet pauses before its second
    // Test the handle in its own if, because the simulator may evaluate the call ahead of a null
    // test in the same expression.
    if (first_taken && s_axis_tlast !== 1'b1 && m_axis_tvalid === 1'b1 && source_current != null)
      if (source_current.gap_before(1) > 0)
        refuse_next = 1;

    case (egress_mode)
      READY_ALWAYS: m_axis_tready <= 1'b1;
      READY_LOW: m_axis_tready <= 1'b0;
      READY_RANDOM: m_axis_tready <= driver_chance(egress_ready_percent);
      // Refuse the beat in the cycle after that first beat
      READY_PAIRED: m_axis_tready <= !refuse_next &&
                                     (egress_ready_percent >= 100 || driver_chance(egress_ready_percent));
      default: m_axis_tready <= (m_axis_tvalid === 1'b1) && !(m_axis_tready === 1'b1 && m_axis_tlast === 1'b1) &&
                                driver_chance(70);
    endcase
  end

  // ICMP sink and monitor
  always @(posedge clk) begin : icmp_monitor
    string problem;
    if (checking && rst_n === 1'b1) begin
      if (icmp_holding &&
          (icmp_axis_tvalid !== 1'b1 || {icmp_axis_tdata, icmp_axis_tkeep, icmp_axis_tlast, icmp_axis_tuser} !== icmp_held))
        fail("icmp_axis beat changed or withdrawn before it was taken");
      if (icmp_axis_tvalid === 1'b1)
        icmp_last_valid = cycle;
      if (icmp_axis_tvalid === 1'b1 && icmp_axis_tready === 1'b1) begin
        problem = keep_problem({24'h0, icmp_axis_tkeep}, icmp_axis_tlast, 8);
        if (problem != "")
          fail({"icmp_axis: ", problem});
        if (message_beats > 0 && icmp_axis_tuser !== message_vrf)
          fail("icmp_axis_tuser changed within a message");
        message_vrf = icmp_axis_tuser;
        message_beats++;
        for (int i = 0; i < 8; i++)
          if (icmp_axis_tkeep[i])
            message_bytes.push_back(icmp_axis_tdata[8*i +: 8]);
        if (icmp_axis_tlast) begin
          match_message(message_bytes, message_vrf);
          message_bytes.delete();
          message_beats = 0;
        end
      end
      icmp_holding = (icmp_axis_tvalid === 1'b1) && (icmp_axis_tready !== 1'b1);
      icmp_held = {icmp_axis_tdata, icmp_axis_tkeep, icmp_axis_tlast, icmp_axis_tuser};
    end else begin
      message_bytes.delete();
      message_beats = 0;
      icmp_holding = 0;
    end
    case (icmp_mode)
      READY_ALWAYS: icmp_axis_tready <= 1'b1;
      READY_LOW: icmp_axis_tready <= 1'b0;
      default: icmp_axis_tready <= driver_chance(icmp_ready_percent);
    endcase
  end

  // AXI4-Lite master, one agent for writes and one for reads
  always begin : write_agent
    int epoch;
    bit address_done;
    bit data_done;
    int step;
    wait (write_requests != write_answers);
    epoch = lite_epoch;
    address_done = 0;
    data_done = 0;
    step = 0;
    write_response = RESPONSE_ABORTED;
    write_waiting = 1;
    if (write_order != 2 || write_skew == 0) begin
      s_axil_awaddr <= write_address;
      s_axil_awvalid <= 1'b1;
    end
    if (write_order != 1 || write_skew == 0) begin
      s_axil_wdata <= write_data;
      s_axil_wstrb <= write_strobe;
      s_axil_wvalid <= 1'b1;
    end
    while (!(address_done && data_done) && epoch == lite_epoch) begin
      @(posedge s_axil_aclk);
      if (epoch != lite_epoch)
        break;
      if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
        address_done = 1;
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
        data_done = 1;
        s_axil_wvalid <= 1'b0;
      end
      if (s_axil_bvalid === 1'b1)
        fail("write response before the write was taken");
      if (address_done && data_done)
        write_taken_cycle = cycle;
      step++;
      if (step == write_skew && write_order == 2) begin
        s_axil_awaddr <= write_address;
        s_axil_awvalid <= 1'b1;
      end
      if (step == write_skew && write_order == 1) begin
        s_axil_wdata <= write_data;
        s_axil_wstrb <= write_strobe;
        s_axil_wvalid <= 1'b1;
      end
      if (step > 2000)
        fail($sformatf("AXI4-Lite write to %03x not taken", write_address));
    end
    step = 0;
    while (epoch == lite_epoch) begin
      @(posedge s_axil_aclk);
      if (epoch != lite_epoch)
        break;
      if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) begin
        write_response = s_axil_bresp;
        break;
      end
      if (++step > 2000)
        fail($sformatf("no write response from %03x", write_address));
    end
    if (epoch != lite_epoch) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
    end
    write_waiting = 0;
    write_answer_cycle = cycle;
    write_answers++;
  end

  always begin : read_agent
    int epoch;
    int step;
    wait (read_requests != read_answers);
    epoch = lite_epoch;
    step = 0;
    read_response = RESPONSE_ABORTED;
    read_data = 0;
    read_waiting = 1;
    s_axil_araddr <= read_address;
    s_axil_arvalid <= 1'b1;
    while (epoch == lite_epoch) begin
      @(posedge s_axil_aclk);
      if (epoch != lite_epoch)
        break;
      if (s_axil_rvalid === 1'b1)
        fail("read response before the read was taken");
      if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
        s_axil_arvalid <= 1'b0;
        read_request_cycle = cycle;
        break;
      end
      if (++step > 2000)
        fail($sformatf("AXI4-Lite read of %03x not taken", read_address));
    end
    step = 0;
    while (epoch == lite_epoch) begin
      @(posedge s_axil_aclk);
      if (epoch != lite_epoch)
        break;
      if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1) begin
        read_data = s_axil_rdata;
        read_response = s_axil_rresp;
        read_response_cycle = cycle;
        break;
      end
      if (++step > 2000)
        fail($sformatf("no read response from %03x", read_address));
    end
    if (epoch != lite_epoch)
      s_axil_arvalid <= 1'b0;
    read_waiting = 0;
    read_answer_cycle = cycle;
    read_answers++;
  end

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace_packets = $test$plusargs("trace_packets");
    trace_beats = $test$plusargs("trace_beats");
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("late_notes=%d", late_notes));
    seed_random(seed);
    $display("test %s, seed %0d", test_name, seed);
    for (int p = 0; p < 8; p++) begin
      phase_admits[p] = 0;
      phase_beats[p] = 0;
      phase_drops[p] = 0;
    end
    if (test_name == "egress_wait")
      egress_mode = READY_AFTER_VALID;
    oakham_encap_tests::start_bench();
    // Run the clamp layout, paused SYN and header pause phases behind mss, the walk slots, backlogs and
    // framing trains behind tables, the cut-short packets, the drop rate and the mixed rate behind
    // counters, the length claims behind commands, the configuration changes behind icmp, the pauses
    // before stalls behind egress_wait and the true-length mixes behind random, since sign-off takes at
    // most twelve runs. Behind mss, the framing trains took that run close to the watchdog.
    case (test_name)
      "workload": oakham_encap_tests::test_workload();
      "random": begin
        oakham_encap_tests::test_random();
        oakham_encap_tests::test_true_length_mixes(TRUE_LENGTH_MIXES);
      end
      "true_length_mixes": oakham_encap_tests::test_true_length_mixes(TRUE_LENGTH_MIXES);
      "icmp": begin
        oakham_encap_tests::test_icmp();
        oakham_encap_tests::test_icmp_config();
      end
      "icmp_config": oakham_encap_tests::test_icmp_config();
      "mss": begin
        oakham_encap_tests::test_mss();
        oakham_encap_tests::test_clamp_layouts();
        oakham_encap_tests::test_paused_syns(2, 4);
        oakham_encap_tests::test_paused_syns(1, 1);
        oakham_encap_tests::test_header_pause();
      end
      "tables": begin
        oakham_encap_tests::test_tables();
        oakham_encap_tests::test_walk_slots();
        oakham_encap_tests::test_walk_backlog(1);
        oakham_encap_tests::test_walk_backlog(0);
        oakham_encap_tests::test_framing();
      end
      "commands": begin
        oakham_encap_tests::test_commands();
        oakham_encap_tests::test_length_claims();
      end
      "length_claims": oakham_encap_tests::test_length_claims();
      "drop_run": oakham_encap_tests::test_drop_run();
      "drop_rate": oakham_encap_tests::test_drop_rate();
      "mixed_rate": oakham_encap_tests::test_mixed_rate();
      "framing": oakham_encap_tests::test_framing();
      "clamp_layouts": oakham_encap_tests::test_clamp_layouts();
      "walk_slots": oakham_encap_tests::test_walk_slots();
      "walk_backlog": oakham_encap_tests::test_walk_backlog(1);
      "walk_backlog_bare": oakham_encap_tests::test_walk_backlog(0);
      "paused_syns": oakham_encap_tests::test_paused_syns(2, 4);
      "paused_first": oakham_encap_tests::test_paused_syns(1, 1);
      "header_pause": oakham_encap_tests::test_header_pause();
      "lookup": oakham_encap_tests::test_lookup();
      "cut_short": oakham_encap_tests::test_cut_short();
      "resets": oakham_encap_tests::test_resets();
      "egress_wait": begin
        oakham_encap_tests::test_egress_wait();
        oakham_encap_tests::test_pause_stall();
      end
      "pause_stall": oakham_encap_tests::test_pause_stall();
      "counters": begin
        oakham_encap_tests::test_counters();
        oakham_encap_tests::test_cut_short();
        oakham_encap_tests::test_drop_rate();
        oakham_encap_tests::test_mixed_rate();
      end
      // Run the full table behind axil, since behind tables it left that run within 3% of the watchdog
      "axil": begin
        oakham_encap_tests::test_axil();
        oakham_encap_tests::test_lookup();
      end
      default: fail({"unknown test ", test_name});
    endcase
    $display("%0d frames and %0d ICMP messages checked in %0d cycles", frames_seen, messages_seen, cycle);
    $display("worst latency %0d cycles over %0d timed packets, stall cycles left out", timed_worst,
             timed_packets);
    $display("%0d packets whose stream differs from their inner length, %0d windows checked for refusal, %0d %s",
             claim_packets, claim_windows_checked, claim_timed_beats, "first beats timed to cycle 7");
    for (int since = 1; since <= CLAIM_TAKEN_CYCLE; since++)
      $display("  taken in cycle %0d: %0d behind a stream over its inner length, %0d behind one under it", since,
               claim_taken_over[since], claim_taken_under[since]);
    $display("%0d packets over the latency limit of %0d cycles", late_packets, LATENCY_LIMIT);
    $display("%0d admission offers checked, %0d failed, %0d across stall cycles, %0d %s, %0d %s",
             offers_checked, offers_failed, offers_stalled, offers_empty, "with no forwarded packet ahead",
             offers_mismatch, "behind an hlen mismatch");
    if (offers_failed > 0)
      fail($sformatf("%0d admission offers not followed within %0d counted cycles, first %s", offers_failed,
                     OFFER_LIMIT, offer_first_failure));
    if (late_packets > 0)
      fail($sformatf("%0d packets over the latency limit of %0d cycles, worst %0d, first packet %0d", late_packets,
                     LATENCY_LIMIT, timed_worst, first_late));
    $display("BENCH PASS");
    $finish;
  end

endmodule
