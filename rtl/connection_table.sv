// Connection table and connection stage

module connection_table (
  input  logic         clk,
  input  logic         reset,
  input  logic         stall,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic         head_hit,
  input  logic         head_malformed,
  input  logic         head_v6,
  input  logic [16:0]  head_inner,
  input  logic [15:0]  head_vrf,
  input  logic [4:0]   head_hlen,
  input  logic [27:0]  head_qsid,
  input  logic [27:0]  head_cid,
  input  logic [7:0]   head_conn,
  output logic         pop,
  output logic         connection_free,

  input  logic         walk_valid,
  input  logic         decide_valid,
  input  logic         decide_free,
  output logic         connection_move,
  output logic         connection_loaded,
  output logic         connection_waiting,

  input  logic         mgmt_req,
  input  logic         mgmt_we,
  input  logic [7:0]   mgmt_index,
  input  logic [127:0] mgmt_dcid,
  input  logic [63:0]  mgmt_param,
  output logic         mgmt_grant,
  output logic [127:0] mgmt_dcid_rdata,
  output logic [63:0]  mgmt_param_rdata,

  output logic         connection_hit,
  output logic         connection_malformed,
  output logic         connection_v6,
  output logic [13:0]  connection_inner,
  output logic [15:0]  connection_vrf,
  output logic [4:0]   connection_hlen,
  output logic [27:0]  connection_qsid,
  output logic [27:0]  connection_cid,
  output logic [7:0]   connection_index,
  output logic [159:0] connection_dcid,
  output logic [4:0]   connection_dcid_len,
  output logic [13:0]  connection_max_payload,
  output logic [12:0]  connection_mss_clamp,
  output logic [2:0]   connection_qsid_len,
  output logic [2:0]   connection_cid_len,
  output logic [17:0]  connection_partial
);

  // Move packets through the stage
  logic connection_valid;
  logic connection_ready;

  // The pop looks only at whether the decide stage is empty, not at the
  // readout, to keep the readout start off the memory address path.
  assign connection_loaded = connection_valid && connection_ready;
  assign connection_move = connection_loaded && walk_valid && decide_free && !stall;
  assign connection_free = !connection_valid || (connection_ready && walk_valid && !decide_valid);
  assign connection_waiting = connection_valid && connection_ready && !walk_valid;
  assign pop = head_valid && connection_free && !stall;
  assign mgmt_grant = !(head_valid && connection_free && !stall);

  // Share the memories with management
  logic         lookup_read;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] dcid_rdata;
  logic [63:0]  param_rdata;

  assign lookup_read = pop && head_hit && !head_malformed;
  assign ram_ce = lookup_read || mgmt_req;
  assign ram_we = mgmt_req && mgmt_we && !lookup_read;
  assign ram_addr = lookup_read ? head_conn : mgmt_index;

  sram_256x128 u_dcid_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (mgmt_dcid),
    .rdata (dcid_rdata)
  );

  sram_256x64 u_param_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (mgmt_param),
    .rdata (param_rdata)
  );

  assign mgmt_dcid_rdata = dcid_rdata;
  assign mgmt_param_rdata = param_rdata;

  // Take the descriptor at the pop
  logic [16:0] packet_inner;

  assign connection_inner = packet_inner[13:0];

  logic [1:0] descriptor_clk;

  for (genvar slice = 0; slice < 2; slice++) begin : g_descriptor_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (head_valid && !stall),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (descriptor_clk[slice])
    );
  end

  always_ff @(posedge descriptor_clk[0]) begin
    if (connection_free) begin
      connection_qsid <= head_qsid;
      connection_cid <= head_cid;
      connection_index <= head_conn;
    end
  end

  always_ff @(posedge descriptor_clk[1]) begin
    if (connection_free) begin
      connection_hit <= head_hit;
      connection_malformed <= head_malformed;
      connection_v6 <= head_v6;
      packet_inner <= head_inner;
      connection_vrf <= head_vrf;
      connection_hlen <= head_hlen;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      connection_valid <= 1'b0;
    end else if (pop) begin
      connection_valid <= 1'b1;
    end else if (connection_move) begin
      connection_valid <= 1'b0;
    end
  end

  // Capture the entry in the cycle after the read
  // The capture ignores the stall, since the macro does not hold its output.
  logic read_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      connection_ready <= 1'b0;
    end else begin
      read_pending <= pop;
      if (pop) begin
        connection_ready <= 1'b0;
      end else if (read_pending) begin
        connection_ready <= 1'b1;
      end
    end
  end

  // Size the varints and the fixed part of the length sum
  logic [2:0] qsid_len;
  logic [2:0] cid_len;

  assign qsid_len = connection_qsid < 28'd64 ? 3'd1 : connection_qsid < 28'd16384 ? 3'd2 : 3'd4;
  assign cid_len = connection_cid < 28'd64 ? 3'd1 : connection_cid < 28'd16384 ? 3'd2 : 3'd4;

  always_ff @(posedge clk) begin
    if (read_pending) begin
      connection_dcid <= {param_rdata[31:0], dcid_rdata};
      connection_dcid_len <= param_rdata[36:32] > 5'd20 ? 5'd20 : param_rdata[36:32];
      connection_max_payload <= param_rdata[50:37];
      connection_mss_clamp <= param_rdata[63:51];
      connection_qsid_len <= qsid_len;
      connection_cid_len <= cid_len;
      connection_partial <= {1'b0, packet_inner} + {15'd0, qsid_len} + {15'd0, cid_len} + 18'd24;
    end
  end

endmodule
