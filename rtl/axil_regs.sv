// AXI4-Lite registers and event counters

module axil_regs #(
  parameter int WAYS = 4
) (
  // Core domain
  input  logic         clk,
  input  logic         core_reset_early,
  input  logic         core_reset,

  // Management domain
  input  logic         s_axil_aclk,
  input  logic         lite_reset_early,
  input  logic         lite_reset,

  // AXI4-Lite slave
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // Command to table_access (lite_clk registers)
  output logic         command_request,
  output logic [3:0]   command_op,
  output logic [2:0]   command_way,
  output logic [9:0]   command_index,
  output logic [191:0] command_data,

  // Result from table_access (core_clk registers, held until the request drops)
  input  logic         command_done,
  input  logic [191:0] result_data,
  input  logic [5:0]   result_words,

  // ICMP configuration (lite_clk registers)
  output logic [7:0]   icmp_ttl,
  output logic [31:0]  icmp_source_v4,
  output logic [127:0] icmp_source_v6,

  // Event pulses (core_clk)
  input  logic         ev_rx_packet,
  input  logic         ev_tx_packet,
  input  logic         ev_drop_miss,
  input  logic         ev_drop_oversize,
  input  logic         ev_drop_malformed,
  input  logic         ev_icmp_sent,
  input  logic         ev_icmp_no_room,
  input  logic         ev_mss_clamped,
  input  logic         ev_mss_too_deep,
  input  logic         ev_bad_length,
  input  logic         ev_hlen_mismatch
);

  localparam logic [31:0] ID_VALUE = 32'h4F45_0100 + 32'(WAYS);

  localparam logic [9:0] WORD_ID        = 10'h000;
  localparam logic [9:0] WORD_STATUS    = 10'h001;
  localparam logic [9:0] WORD_COMMAND   = 10'h002;
  localparam logic [9:0] WORD_ICMP_TTL  = 10'h003;
  localparam logic [9:0] WORD_DATA0     = 10'h004;
  localparam logic [9:0] WORD_SOURCE_V4 = 10'h014;
  localparam logic [9:0] WORD_SOURCE_V6 = 10'h015;
  localparam logic [9:0] WORD_COUNTER0  = 10'h020;

  localparam int COUNTERS = 12;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Core domain: event counters

  logic [31:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] event_pulse;
  logic                reject_toggle;
  logic                reject_seen;
  logic                lite_down;

  assign lite_down = lite_reset_early | lite_reset;

  // Track the reject toggle without a reset and ignore it during a management reset, so that neither reset alone is counted
  always_ff @(posedge clk) begin
    reject_seen <= reject_toggle;
  end

  assign event_pulse[0]  = ev_rx_packet;
  assign event_pulse[1]  = ev_tx_packet;
  assign event_pulse[2]  = ev_drop_miss;
  assign event_pulse[3]  = ev_drop_oversize;
  assign event_pulse[4]  = ev_drop_malformed;
  assign event_pulse[5]  = ev_icmp_sent;
  assign event_pulse[6]  = ev_icmp_no_room;
  assign event_pulse[7]  = ev_mss_clamped;
  assign event_pulse[8]  = ev_mss_too_deep;
  assign event_pulse[9]  = ev_bad_length;
  assign event_pulse[10] = ev_hlen_mismatch;
  assign event_pulse[11] = (reject_toggle != reject_seen) & ~lite_down;

  // Count every event
  always_ff @(posedge clk) begin
    for (int n = 0; n < COUNTERS; n++) begin
      if (core_reset)
        counter[n] <= 32'd0;
      else if (event_pulse[n])
        counter[n] <= counter[n] + 32'd1;
    end
  end

  // Management domain: AXI4-Lite port

  logic        port_reset;
  logic        core_down;
  logic        port_open;

  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [9:0]  ar_word;

  logic        aw_taken;
  logic        w_taken;
  logic        ar_taken;
  logic        perform_write;
  logic        perform_read;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        bvalid_next;
  logic        rvalid_next;

  // Close the port from the first synchronizer stage of either domain until its logic reset ends
  assign port_reset = lite_reset_early | lite_reset;
  assign core_down  = core_reset_early | core_reset;
  assign port_open  = ~port_reset & ~core_down;

  assign aw_taken = s_axil_awvalid & s_axil_awready;
  assign w_taken  = s_axil_wvalid & s_axil_wready;
  assign ar_taken = s_axil_arvalid & s_axil_arready;

  assign perform_write = aw_full & w_full & ~s_axil_bvalid;
  assign perform_read  = ar_full & ~s_axil_rvalid;

  assign aw_full_next = aw_taken | (aw_full & ~perform_write);
  assign w_full_next  = w_taken | (w_full & ~perform_write);
  assign ar_full_next = ar_taken | (ar_full & ~perform_read);
  assign bvalid_next  = perform_write | (s_axil_bvalid & ~s_axil_bready);
  assign rvalid_next  = perform_read | (s_axil_rvalid & ~s_axil_rready);

  // Hold the address and data of one write and one read
  always_ff @(posedge s_axil_aclk) begin
    if (port_reset) begin
      aw_full        <= 1'b0;
      w_full         <= 1'b0;
      ar_full        <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_rvalid  <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
    end
    else begin
      aw_full        <= aw_full_next;
      w_full         <= w_full_next;
      ar_full        <= ar_full_next;
      s_axil_bvalid  <= bvalid_next;
      s_axil_rvalid  <= rvalid_next;
      s_axil_awready <= port_open & ~aw_full_next & ~bvalid_next;
      s_axil_wready  <= port_open & ~w_full_next & ~bvalid_next;
      s_axil_arready <= port_open & ~ar_full_next & ~rvalid_next;
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (aw_taken)
      aw_word <= s_axil_awaddr[11:2];
    if (w_taken) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
    if (ar_taken)
      ar_word <= s_axil_araddr[11:2];
  end

  // Management domain: registers

  logic        pending;
  logic [31:0] data_word [16];
  logic [31:0] source_v6_word [4];
  logic [31:0] command_word;
  logic [31:0] write_mask;
  logic [7:0]  ttl_merged;
  logic [3:0]  op_merged;
  logic [2:0]  way_merged;
  logic [9:0]  index_merged;
  logic [31:0] source_v4_merged;
  logic [31:0] data_merged;
  logic [31:0] source_v6_merged;
  logic [3:0]  data_select;
  logic [1:0]  source_v6_select;
  logic        hit_command;
  logic        hit_ttl;
  logic        hit_data;
  logic        hit_source_v4;
  logic        hit_source_v6;
  logic        write_refused;
  logic        write_okay;

  assign command_word = {pending, 13'd0, command_index, 1'b0, command_way, command_op};

  assign command_data = {data_word[5], data_word[4], data_word[3], data_word[2], data_word[1], data_word[0]};

  assign icmp_source_v6 = {source_v6_word[3], source_v6_word[2], source_v6_word[1], source_v6_word[0]};

  assign command_request = pending;

  // Decode the held write
  assign write_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

  assign data_select      = 4'(aw_word - WORD_DATA0);
  assign source_v6_select = 2'(aw_word - WORD_SOURCE_V6);

  assign hit_command   = (aw_word == WORD_COMMAND);
  assign hit_ttl       = (aw_word == WORD_ICMP_TTL);
  assign hit_data      = (aw_word >= WORD_DATA0) & (aw_word < WORD_DATA0 + 10'd16);
  assign hit_source_v4 = (aw_word == WORD_SOURCE_V4);
  assign hit_source_v6 = (aw_word >= WORD_SOURCE_V6) & (aw_word < WORD_SOURCE_V6 + 10'd4);

  assign ttl_merged       = (icmp_ttl & ~write_mask[7:0]) | (w_data[7:0] & write_mask[7:0]);
  assign op_merged        = (command_op & ~write_mask[3:0]) | (w_data[3:0] & write_mask[3:0]);
  assign way_merged       = (command_way & ~write_mask[6:4]) | (w_data[6:4] & write_mask[6:4]);
  assign index_merged     = (command_index & ~write_mask[17:8]) | (w_data[17:8] & write_mask[17:8]);
  assign source_v4_merged = (icmp_source_v4 & ~write_mask) | (w_data & write_mask);
  assign data_merged      = (data_word[data_select] & ~write_mask) | (w_data & write_mask);
  assign source_v6_merged = (source_v6_word[source_v6_select] & ~write_mask) | (w_data & write_mask);

  assign write_refused = pending & (hit_command | hit_data);
  assign write_okay    = (hit_command | hit_ttl | hit_data | hit_source_v4 | hit_source_v6) & ~write_refused;

  // Write response
  always_ff @(posedge s_axil_aclk) begin
    if (port_reset)
      s_axil_bresp <= RESP_OKAY;
    else if (perform_write)
      s_axil_bresp <= write_okay ? RESP_OKAY : RESP_SLVERR;
  end

  // Apply writes, start commands and take results
  always_ff @(posedge s_axil_aclk) begin
    if (lite_reset) begin
      pending        <= 1'b0;
      reject_toggle  <= 1'b0;
      command_op     <= 4'd0;
      command_way    <= 3'd0;
      command_index  <= 10'd0;
      icmp_ttl       <= 8'd64;
      icmp_source_v4 <= 32'd0;
      for (int n = 0; n < 16; n++)
        data_word[n] <= 32'd0;
      for (int n = 0; n < 4; n++)
        source_v6_word[n] <= 32'd0;
    end
    else begin
      if (perform_write & write_okay) begin
        if (hit_command) begin
          command_op    <= op_merged;
          command_way   <= way_merged;
          command_index <= index_merged;
        end
        if (hit_ttl)
          icmp_ttl <= ttl_merged;
        if (hit_data)
          data_word[data_select] <= data_merged;
        if (hit_source_v4)
          icmp_source_v4 <= source_v4_merged;
        if (hit_source_v6)
          source_v6_word[source_v6_select] <= source_v6_merged;
      end

      if (perform_write & pending & hit_command)
        reject_toggle <= ~reject_toggle;

      // Writes to the staging words are refused while pending, so a result never meets one
      if (pending & command_done) begin
        for (int n = 0; n < 6; n++) begin
          if (result_words[n])
            data_word[n] <= result_data[32*n +: 32];
        end
      end

      // Abandon the command while the core domain is in reset
      if (core_down)
        pending <= 1'b0;
      else if (perform_write & write_okay & hit_command)
        pending <= 1'b1;
      else if (command_done)
        pending <= 1'b0;
    end
  end

  // Management domain: read data

  logic [31:0] read_value;
  logic        read_mapped;
  logic [3:0]  read_data_select;
  logic [1:0]  read_source_select;
  logic [3:0]  read_counter_select;
  logic [31:0] counter_value;

  assign read_data_select    = 4'(ar_word - WORD_DATA0);
  assign read_source_select  = 2'(ar_word - WORD_SOURCE_V6);
  assign read_counter_select = 4'(ar_word - WORD_COUNTER0);

  always_comb begin
    counter_value = counter[0];
    for (int n = 1; n < COUNTERS; n++) begin
      if (read_counter_select == 4'(n))
        counter_value = counter[n];
    end
  end

  // Counters are sampled from core_clk registers; a read that meets an increment may see either value
  always_comb begin
    read_value  = 32'd0;
    read_mapped = 1'b1;
    if (ar_word == WORD_ID)
      read_value = ID_VALUE;
    else if (ar_word == WORD_STATUS)
      read_value = {30'd0, core_down, pending};
    else if (ar_word == WORD_COMMAND)
      read_value = command_word;
    else if (ar_word == WORD_ICMP_TTL)
      read_value = {24'd0, icmp_ttl};
    else if ((ar_word >= WORD_DATA0) & (ar_word < WORD_DATA0 + 10'd16))
      read_value = data_word[read_data_select];
    else if (ar_word == WORD_SOURCE_V4)
      read_value = icmp_source_v4;
    else if ((ar_word >= WORD_SOURCE_V6) & (ar_word < WORD_SOURCE_V6 + 10'd4))
      read_value = source_v6_word[read_source_select];
    else if ((ar_word >= WORD_COUNTER0) & (ar_word < WORD_COUNTER0 + 10'(COUNTERS)))
      read_value = counter_value;
    else
      read_mapped = 1'b0;
  end

  always_ff @(posedge s_axil_aclk) begin
    if (port_reset)
      s_axil_rresp <= RESP_OKAY;
    else if (perform_read)
      s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
  end

  always_ff @(posedge s_axil_aclk) begin
    if (perform_read)
      s_axil_rdata <= read_value;
  end

endmodule
