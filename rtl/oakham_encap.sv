// MASQUE encapsulation engine

module oakham_encap #(
  parameter int WAYS = 4
) (
  input  logic         clk,
  input  logic         s_axil_aclk,
  input  logic         rst_n,
  input  logic         s_axil_aresetn,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [15:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [19:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic [63:0]  icmp_axis_tdata,
  output logic [7:0]   icmp_axis_tkeep,
  output logic         icmp_axis_tlast,
  output logic [15:0]  icmp_axis_tuser,
  output logic         icmp_axis_tvalid,
  input  logic         icmp_axis_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched in layout, which rewires this feedthrough.
  assign scan_out = scan_in;

  // Synchronize the resets
  logic core_reset_early;
  logic core_reset;
  logic lite_reset_early;
  logic lite_reset;

  reset_sync u_core_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset_early   (core_reset_early),
    .reset         (core_reset)
  );

  reset_sync u_lite_reset (
    .clk           (s_axil_aclk),
    .reset_n_async (s_axil_aresetn),
    .reset_early   (lite_reset_early),
    .reset         (lite_reset)
  );

  // Hold every stage on the egress stall
  logic stall;

  // Parse the ingress
  logic         first_allow;
  logic [3:0]   threshold_slack;
  logic [1:0]   threshold_gain;
  logic [6:0]   buffer_count;
  logic         pkt_admit;
  logic         admit_event;
  logic         source_pause;
  logic         write_valid;
  logic [255:0] write_data;
  logic [31:0]  write_keep;
  logic         write_last;
  logic         end_valid;
  logic [5:0]   end_count;
  logic         end_bad;
  logic         charge_valid;
  logic         charge_pending;
  logic [11:0]  charge;
  logic         key_valid;
  logic [127:0] key;
  logic [15:0]  key_vrf;
  logic         key_v6;
  logic         key_malformed;
  logic [16:0]  key_inner;
  logic         walk_valid;
  logic         walk_syn;
  logic         walk_found;
  logic         walk_too_deep;
  logic [7:0]   walk_mss_offset;
  logic [7:0]   walk_csum_offset;
  logic [15:0]  walk_old_mss;
  logic [15:0]  walk_old_csum;
  logic         walk_pop;

  ingress_parser u_ingress (
    .clk               (clk),
    .reset             (core_reset),
    .reset_early       (core_reset_early),
    .stall             (stall),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .first_allow       (first_allow),
    .threshold_slack   (threshold_slack),
    .threshold_gain    (threshold_gain),
    .buffer_count      (buffer_count),
    .pkt_admit         (pkt_admit),
    .admit_event       (admit_event),
    .source_pause      (source_pause),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_keep        (write_keep),
    .write_last        (write_last),
    .end_valid         (end_valid),
    .end_count         (end_count),
    .end_bad           (end_bad),
    .charge_valid      (charge_valid),
    .charge_pending    (charge_pending),
    .charge            (charge),
    .key_valid         (key_valid),
    .key               (key),
    .key_vrf           (key_vrf),
    .key_v6            (key_v6),
    .key_malformed     (key_malformed),
    .key_inner         (key_inner),
    .walk_valid        (walk_valid),
    .walk_syn          (walk_syn),
    .walk_found        (walk_found),
    .walk_too_deep     (walk_too_deep),
    .walk_mss_offset   (walk_mss_offset),
    .walk_csum_offset  (walk_csum_offset),
    .walk_old_mss      (walk_old_mss),
    .walk_old_csum     (walk_old_csum),
    .walk_pop          (walk_pop)
  );

  // Hash the key
  logic                 lookup_read;
  logic [WAYS-1:0][7:0] hash;
  logic                 probe_valid;
  logic [127:0]         probe_key;
  logic [15:0]          probe_vrf;
  logic                 probe_v6;
  logic                 probe_malformed;
  logic [16:0]          probe_inner;

  lookup_hash #(
    .WAYS (WAYS)
  ) u_hash (
    .clk             (clk),
    .reset           (core_reset),
    .stall           (stall),
    .scan_en         (scan_en),
    .key_valid       (key_valid),
    .key             (key),
    .key_vrf         (key_vrf),
    .key_v6          (key_v6),
    .key_malformed   (key_malformed),
    .key_inner       (key_inner),
    .lookup_read     (lookup_read),
    .hash            (hash),
    .probe_valid     (probe_valid),
    .probe_key       (probe_key),
    .probe_vrf       (probe_vrf),
    .probe_v6        (probe_v6),
    .probe_malformed (probe_malformed),
    .probe_inner     (probe_inner)
  );

  // Look up every way
  logic [WAYS-1:0]        way_mgmt_req;
  logic                   way_mgmt_we;
  logic [7:0]             way_mgmt_addr;
  logic [127:0]           way_mgmt_key;
  logic [33:0]            way_mgmt_entry;
  logic                   way_mgmt_grant;
  logic [WAYS-1:0][127:0] way_mgmt_key_rdata;
  logic [WAYS-1:0][33:0]  way_mgmt_entry_rdata;
  logic [WAYS-1:0]        match;
  logic [WAYS-1:0][9:0]   match_context;
  logic [WAYS-1:0][4:0]   match_hlen;
  logic [WAYS-1:0][1:0]   match_correction;

  assign way_mgmt_grant = !(key_valid && !key_malformed && !stall);

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    lookup_way u_way (
      .clk              (clk),
      .reset            (core_reset),
      .stall            (stall),
      .scan_en          (scan_en),
      .lookup_read      (lookup_read),
      .probe_valid      (probe_valid),
      .hash             (hash[w]),
      .probe_key        (probe_key),
      .probe_vrf        (probe_vrf),
      .probe_inner      (probe_inner),
      .mgmt_req         (way_mgmt_req[w]),
      .mgmt_we          (way_mgmt_we),
      .mgmt_addr        (way_mgmt_addr),
      .mgmt_key         (way_mgmt_key),
      .mgmt_entry       (way_mgmt_entry),
      .mgmt_key_rdata   (way_mgmt_key_rdata[w]),
      .mgmt_entry_rdata (way_mgmt_entry_rdata[w]),
      .match            (match[w]),
      .match_context    (match_context[w]),
      .match_hlen       (match_hlen[w]),
      .match_correction (match_correction[w])
    );
  end

  // Select the hit
  logic        context_read;
  logic [7:0]  context_addr;
  logic        correction_valid;
  logic [1:0]  correction_cycles;
  logic        select_valid;
  logic        select_hit;
  logic [1:0]  select_bank;
  logic [4:0]  select_hlen;
  logic [15:0] select_vrf;
  logic        select_v6;
  logic        select_malformed;
  logic [16:0] select_inner;

  hit_select #(
    .WAYS (WAYS)
  ) u_hit (
    .clk               (clk),
    .reset             (core_reset),
    .stall             (stall),
    .scan_en           (scan_en),
    .probe_valid       (probe_valid),
    .probe_vrf         (probe_vrf),
    .probe_v6          (probe_v6),
    .probe_malformed   (probe_malformed),
    .probe_inner       (probe_inner),
    .match             (match),
    .match_context     (match_context),
    .match_hlen        (match_hlen),
    .match_correction  (match_correction),
    .context_read      (context_read),
    .context_addr      (context_addr),
    .correction_valid  (correction_valid),
    .correction_cycles (correction_cycles),
    .select_valid      (select_valid),
    .select_hit        (select_hit),
    .select_bank       (select_bank),
    .select_hlen       (select_hlen),
    .select_vrf        (select_vrf),
    .select_v6         (select_v6),
    .select_malformed  (select_malformed),
    .select_inner      (select_inner)
  );

  // Read the context
  logic        ctx_mgmt_req;
  logic        ctx_mgmt_we;
  logic [9:0]  ctx_mgmt_index;
  logic [63:0] ctx_mgmt_wdata;
  logic        ctx_mgmt_grant;
  logic [63:0] ctx_mgmt_rdata;
  logic [63:0] context_word;

  assign ctx_mgmt_grant = !context_read;

  context_table u_context (
    .clk          (clk),
    .reset        (core_reset),
    .stall        (stall),
    .context_read (context_read),
    .context_addr (context_addr),
    .select_bank  (select_bank),
    .mgmt_req     (ctx_mgmt_req),
    .mgmt_we      (ctx_mgmt_we),
    .mgmt_index   (ctx_mgmt_index),
    .mgmt_wdata   (ctx_mgmt_wdata),
    .mgmt_rdata   (ctx_mgmt_rdata),
    .context_word (context_word)
  );

  // Queue descriptors and admit by credit
  logic        pop;
  logic        connection_free;
  logic        head_valid;
  logic        head_hit;
  logic        head_malformed;
  logic        head_v6;
  logic [16:0] head_inner;
  logic [15:0] head_vrf;
  logic [4:0]  head_hlen;
  logic [27:0] head_qsid;
  logic [27:0] head_cid;
  logic [7:0]  head_conn;
  logic        packet_done;
  logic        slip;

  descriptor_queue u_desc_queue (
    .clk               (clk),
    .reset             (core_reset),
    .stall             (stall),
    .scan_en           (scan_en),
    .correction_valid  (correction_valid),
    .correction_cycles (correction_cycles),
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
    .head_valid        (head_valid),
    .head_hit          (head_hit),
    .head_malformed    (head_malformed),
    .head_v6           (head_v6),
    .head_inner        (head_inner),
    .head_vrf          (head_vrf),
    .head_hlen         (head_hlen),
    .head_qsid         (head_qsid),
    .head_cid          (head_cid),
    .head_conn         (head_conn),
    .pkt_admit         (pkt_admit),
    .charge_valid      (charge_valid),
    .charge            (charge),
    .packet_done       (packet_done),
    .slip              (slip),
    .charge_pending    (charge_pending),
    .pause             (source_pause),
    .length_mismatch   (end_valid && end_bad),
    .first_allow       (first_allow),
    .threshold_slack   (threshold_slack),
    .threshold_gain    (threshold_gain)
  );

  // Read the connection
  logic         conn_mgmt_req;
  logic         conn_mgmt_we;
  logic [7:0]   conn_mgmt_index;
  logic [127:0] conn_mgmt_dcid;
  logic [63:0]  conn_mgmt_param;
  logic         conn_mgmt_grant;
  logic [127:0] conn_mgmt_dcid_rdata;
  logic [63:0]  conn_mgmt_param_rdata;
  logic         decide_valid;
  logic         decide_free;
  logic         connection_move;
  logic         connection_loaded;
  logic         connection_waiting;
  logic         connection_hit;
  logic         connection_malformed;
  logic         connection_v6;
  logic [13:0]  connection_inner;
  logic [15:0]  connection_vrf;
  logic [4:0]   connection_hlen;
  logic [27:0]  connection_qsid;
  logic [27:0]  connection_cid;
  logic [7:0]   connection_index;
  logic [159:0] connection_dcid;
  logic [4:0]   connection_dcid_len;
  logic [13:0]  connection_max_payload;
  logic [12:0]  connection_mss_clamp;
  logic [2:0]   connection_qsid_len;
  logic [2:0]   connection_cid_len;
  logic [17:0]  connection_partial;

  assign walk_pop = connection_move;

  connection_table u_connection (
    .clk                    (clk),
    .reset                  (core_reset),
    .stall                  (stall),
    .scan_en                (scan_en),
    .head_valid             (head_valid),
    .head_hit               (head_hit),
    .head_malformed         (head_malformed),
    .head_v6                (head_v6),
    .head_inner             (head_inner),
    .head_vrf               (head_vrf),
    .head_hlen              (head_hlen),
    .head_qsid              (head_qsid),
    .head_cid               (head_cid),
    .head_conn              (head_conn),
    .pop                    (pop),
    .connection_free        (connection_free),
    .walk_valid             (walk_valid),
    .decide_valid           (decide_valid),
    .decide_free            (decide_free),
    .connection_move        (connection_move),
    .connection_loaded      (connection_loaded),
    .connection_waiting     (connection_waiting),
    .mgmt_req               (conn_mgmt_req),
    .mgmt_we                (conn_mgmt_we),
    .mgmt_index             (conn_mgmt_index),
    .mgmt_dcid              (conn_mgmt_dcid),
    .mgmt_param             (conn_mgmt_param),
    .mgmt_grant             (conn_mgmt_grant),
    .mgmt_dcid_rdata        (conn_mgmt_dcid_rdata),
    .mgmt_param_rdata       (conn_mgmt_param_rdata),
    .connection_hit         (connection_hit),
    .connection_malformed   (connection_malformed),
    .connection_v6          (connection_v6),
    .connection_inner       (connection_inner),
    .connection_vrf         (connection_vrf),
    .connection_hlen        (connection_hlen),
    .connection_qsid        (connection_qsid),
    .connection_cid         (connection_cid),
    .connection_index       (connection_index),
    .connection_dcid        (connection_dcid),
    .connection_dcid_len    (connection_dcid_len),
    .connection_max_payload (connection_max_payload),
    .connection_mss_clamp   (connection_mss_clamp),
    .connection_qsid_len    (connection_qsid_len),
    .connection_cid_len     (connection_cid_len),
    .connection_partial     (connection_partial)
  );

  // Build the header
  logic         decide_drop;
  logic         decide_oversize;
  logic [5:0]   decide_header_len;
  logic         decide_move;
  logic         decide_ready;
  logic         readout_idle;
  logic         edit_enable;
  logic [2:0]   mss_high_beat;
  logic [31:0]  mss_high_lanes;
  logic [3:0]   mss_low_beat;
  logic [31:0]  mss_low_lanes;
  logic [2:0]   csum_beat;
  logic [15:0]  csum_words;
  logic [15:0]  new_mss;
  logic [17:0]  csum_sum;
  logic         icmp_v6;
  logic [15:0]  icmp_mtu;
  logic [15:0]  icmp_vrf;
  logic [287:0] header;
  logic [5:0]   header_len;
  logic [18:0]  header_user;
  logic         ev_drop_miss;
  logic         ev_drop_oversize;
  logic         ev_drop_malformed;
  logic         ev_mss_clamped;
  logic         ev_mss_too_deep;
  logic         ev_hlen_mismatch;

  header_builder u_header (
    .clk                    (clk),
    .reset                  (core_reset),
    .stall                  (stall),
    .scan_en                (scan_en),
    .connection_move        (connection_move),
    .connection_loaded      (connection_loaded),
    .walk_valid             (walk_valid),
    .connection_hit         (connection_hit),
    .connection_malformed   (connection_malformed),
    .connection_v6          (connection_v6),
    .connection_inner       (connection_inner),
    .connection_vrf         (connection_vrf),
    .connection_hlen        (connection_hlen),
    .connection_qsid        (connection_qsid),
    .connection_cid         (connection_cid),
    .connection_index       (connection_index),
    .connection_dcid        (connection_dcid),
    .connection_dcid_len    (connection_dcid_len),
    .connection_max_payload (connection_max_payload),
    .connection_mss_clamp   (connection_mss_clamp),
    .connection_qsid_len    (connection_qsid_len),
    .connection_cid_len     (connection_cid_len),
    .connection_partial     (connection_partial),
    .walk_syn               (walk_syn),
    .walk_found             (walk_found),
    .walk_too_deep          (walk_too_deep),
    .walk_mss_offset        (walk_mss_offset),
    .walk_csum_offset       (walk_csum_offset),
    .walk_old_mss           (walk_old_mss),
    .walk_old_csum          (walk_old_csum),
    .decide_valid           (decide_valid),
    .decide_free            (decide_free),
    .decide_drop            (decide_drop),
    .decide_oversize        (decide_oversize),
    .decide_header_len      (decide_header_len),
    .decide_move            (decide_move),
    .decide_ready           (decide_ready),
    .edit_enable            (edit_enable),
    .mss_high_beat          (mss_high_beat),
    .mss_high_lanes         (mss_high_lanes),
    .mss_low_beat           (mss_low_beat),
    .mss_low_lanes          (mss_low_lanes),
    .csum_beat              (csum_beat),
    .csum_words             (csum_words),
    .new_mss                (new_mss),
    .csum_sum               (csum_sum),
    .icmp_v6                (icmp_v6),
    .icmp_mtu               (icmp_mtu),
    .icmp_vrf               (icmp_vrf),
    .header                 (header),
    .header_len             (header_len),
    .header_user            (header_user),
    .ev_drop_miss           (ev_drop_miss),
    .ev_drop_oversize       (ev_drop_oversize),
    .ev_drop_malformed      (ev_drop_malformed),
    .ev_mss_clamped         (ev_mss_clamped),
    .ev_mss_too_deep        (ev_mss_too_deep),
    .ev_hlen_mismatch       (ev_hlen_mismatch)
  );

  // Buffer and read out the payload
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic         beat_bad;
  logic         icmp_beat_valid;
  logic         icmp_beat_first;
  logic         icmp_beat_last;
  logic         leave_push;
  logic         leave_drop;
  logic         drop_done;
  logic         ev_bad_length;

  payload_buffer u_payload (
    .clk               (clk),
    .reset             (core_reset),
    .stall             (stall),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_keep        (write_keep),
    .write_last        (write_last),
    .buffer_count      (buffer_count),
    .end_valid         (end_valid),
    .end_count         (end_count),
    .end_bad           (end_bad),
    .decide_valid      (decide_valid),
    .decide_drop       (decide_drop),
    .decide_oversize   (decide_oversize),
    .decide_header_len (decide_header_len),
    .decide_move       (decide_move),
    .decide_ready      (decide_ready),
    .readout_idle      (readout_idle),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_data         (beat_data),
    .beat_keep         (beat_keep),
    .beat_bad          (beat_bad),
    .icmp_beat_valid   (icmp_beat_valid),
    .icmp_beat_first   (icmp_beat_first),
    .icmp_beat_last    (icmp_beat_last),
    .packet_done       (packet_done),
    .leave_push        (leave_push),
    .leave_drop        (leave_drop),
    .drop_done         (drop_done),
    .ev_bad_length     (ev_bad_length)
  );

  // Note a wait for the option walk while the readout was busy
  // A walk that ends after the readout has gone idle still costs the cycle in which
  // its packet moves to the decide stage, so that cycle is counted too.
  logic walk_wait_busy;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      walk_wait_busy <= 1'b0;
    end else if (!stall) begin
      walk_wait_busy <= connection_waiting && !(readout_idle && !decide_valid);
    end
  end

  // Count egress time lost to a late option walk or to a source pause
  assign slip = ((readout_idle && !decide_valid && (connection_waiting || walk_wait_busy)) || source_pause) && !stall;

  // Edit the MSS option
  logic         edit_valid;
  logic         edit_first;
  logic         edit_last;
  logic [255:0] edit_data;
  logic [31:0]  edit_keep;
  logic         edit_bad;

  mss_editor u_mss (
    .clk            (clk),
    .reset          (core_reset),
    .stall          (stall),
    .scan_en        (scan_en),
    .in_valid       (beat_valid),
    .in_first       (beat_first),
    .in_last        (beat_last),
    .in_data        (beat_data),
    .in_keep        (beat_keep),
    .in_bad         (beat_bad),
    .edit_enable    (edit_enable),
    .mss_high_beat  (mss_high_beat),
    .mss_high_lanes (mss_high_lanes),
    .mss_low_beat   (mss_low_beat),
    .mss_low_lanes  (mss_low_lanes),
    .csum_beat      (csum_beat),
    .csum_words     (csum_words),
    .new_mss        (new_mss),
    .csum_sum       (csum_sum),
    .out_valid      (edit_valid),
    .out_first      (edit_first),
    .out_last       (edit_last),
    .out_data       (edit_data),
    .out_keep       (edit_keep),
    .out_bad        (edit_bad)
  );

  // Merge header and payload
  logic         aligned_valid;
  logic [255:0] aligned_data;
  logic [31:0]  aligned_keep;
  logic         aligned_last;
  logic [19:0]  aligned_user;

  payload_aligner u_aligner (
    .clk           (clk),
    .reset         (core_reset),
    .stall         (stall),
    .scan_en       (scan_en),
    .in_valid      (edit_valid),
    .in_first      (edit_first),
    .in_last       (edit_last),
    .in_data       (edit_data),
    .in_keep       (edit_keep),
    .in_bad        (edit_bad),
    .in_header     (header),
    .in_header_len (header_len),
    .in_user       (header_user),
    .out_valid     (aligned_valid),
    .out_data      (aligned_data),
    .out_keep      (aligned_keep),
    .out_last      (aligned_last),
    .out_user      (aligned_user)
  );

  // Drive the egress
  logic pkt_leave;
  logic ev_tx_packet;

  egress_output u_egress (
    .clk           (clk),
    .reset         (core_reset),
    .reset_early   (core_reset_early),
    .out_valid     (aligned_valid),
    .out_data      (aligned_data),
    .out_keep      (aligned_keep),
    .out_last      (aligned_last),
    .out_user      (aligned_user),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .stall         (stall),
    .leave_push    (leave_push),
    .leave_drop    (leave_drop),
    .drop_done     (drop_done),
    .pkt_leave     (pkt_leave),
    .ev_tx_packet  (ev_tx_packet)
  );

  // Build ICMP replies
  logic [7:0]   icmp_ttl;
  logic [31:0]  icmp_source_v4;
  logic [127:0] icmp_source_v6;
  logic         ev_icmp_sent;
  logic         ev_icmp_no_room;

  icmp_builder u_icmp (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .icmp_beat_valid  (icmp_beat_valid),
    .icmp_beat_first  (icmp_beat_first),
    .icmp_beat_last   (icmp_beat_last),
    .icmp_beat_data   (beat_data),
    .icmp_beat_keep   (beat_keep),
    .icmp_v6          (icmp_v6),
    .icmp_mtu         (icmp_mtu),
    .icmp_vrf         (icmp_vrf),
    .icmp_ttl         (icmp_ttl),
    .icmp_source_v4   (icmp_source_v4),
    .icmp_source_v6   (icmp_source_v6),
    .icmp_axis_tdata  (icmp_axis_tdata),
    .icmp_axis_tkeep  (icmp_axis_tkeep),
    .icmp_axis_tlast  (icmp_axis_tlast),
    .icmp_axis_tuser  (icmp_axis_tuser),
    .icmp_axis_tvalid (icmp_axis_tvalid),
    .icmp_axis_tready (icmp_axis_tready),
    .ev_icmp_sent     (ev_icmp_sent),
    .ev_icmp_no_room  (ev_icmp_no_room)
  );

  // Arbitrate table access
  logic         command_request;
  logic [3:0]   command_op;
  logic [2:0]   command_way;
  logic [9:0]   command_index;
  logic [191:0] command_data;
  logic         command_done;
  logic [191:0] result_data;
  logic [5:0]   result_words;

  table_access #(
    .WAYS (WAYS)
  ) u_table_access (
    .clk                   (clk),
    .reset                 (core_reset),
    .command_request       (command_request),
    .command_op            (command_op),
    .command_way           (command_way),
    .command_index         (command_index),
    .command_data          (command_data),
    .command_done          (command_done),
    .result_data           (result_data),
    .result_words          (result_words),
    .way_mgmt_req          (way_mgmt_req),
    .way_mgmt_we           (way_mgmt_we),
    .way_mgmt_addr         (way_mgmt_addr),
    .way_mgmt_key          (way_mgmt_key),
    .way_mgmt_entry        (way_mgmt_entry),
    .way_mgmt_grant        (way_mgmt_grant),
    .way_mgmt_key_rdata    (way_mgmt_key_rdata),
    .way_mgmt_entry_rdata  (way_mgmt_entry_rdata),
    .ctx_mgmt_req          (ctx_mgmt_req),
    .ctx_mgmt_we           (ctx_mgmt_we),
    .ctx_mgmt_index        (ctx_mgmt_index),
    .ctx_mgmt_wdata        (ctx_mgmt_wdata),
    .ctx_mgmt_grant        (ctx_mgmt_grant),
    .ctx_mgmt_rdata        (ctx_mgmt_rdata),
    .conn_mgmt_req         (conn_mgmt_req),
    .conn_mgmt_we          (conn_mgmt_we),
    .conn_mgmt_index       (conn_mgmt_index),
    .conn_mgmt_dcid        (conn_mgmt_dcid),
    .conn_mgmt_param       (conn_mgmt_param),
    .conn_mgmt_grant       (conn_mgmt_grant),
    .conn_mgmt_dcid_rdata  (conn_mgmt_dcid_rdata),
    .conn_mgmt_param_rdata (conn_mgmt_param_rdata),
    .pkt_admit             (admit_event),
    .pkt_leave             (pkt_leave)
  );

  // Serve the registers
  axil_regs #(
    .WAYS (WAYS)
  ) u_axil (
    .clk               (clk),
    .core_reset_early  (core_reset_early),
    .core_reset        (core_reset),
    .s_axil_aclk       (s_axil_aclk),
    .lite_reset_early  (lite_reset_early),
    .lite_reset        (lite_reset),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .command_request   (command_request),
    .command_op        (command_op),
    .command_way       (command_way),
    .command_index     (command_index),
    .command_data      (command_data),
    .command_done      (command_done),
    .result_data       (result_data),
    .result_words      (result_words),
    .icmp_ttl          (icmp_ttl),
    .icmp_source_v4    (icmp_source_v4),
    .icmp_source_v6    (icmp_source_v6),
    .ev_rx_packet      (admit_event),
    .ev_tx_packet      (ev_tx_packet),
    .ev_drop_miss      (ev_drop_miss),
    .ev_drop_oversize  (ev_drop_oversize),
    .ev_drop_malformed (ev_drop_malformed),
    .ev_icmp_sent      (ev_icmp_sent),
    .ev_icmp_no_room   (ev_icmp_no_room),
    .ev_mss_clamped    (ev_mss_clamped),
    .ev_mss_too_deep   (ev_mss_too_deep),
    .ev_bad_length     (ev_bad_length),
    .ev_hlen_mismatch  (ev_hlen_mismatch)
  );

endmodule
