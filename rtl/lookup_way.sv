// Lookup way: key and entry memories and compare

module lookup_way (
  input  logic         clk,
  input  logic         reset,
  input  logic         stall,
  input  logic         scan_en,

  input  logic         lookup_read,
  input  logic         probe_valid,
  input  logic [7:0]   hash,
  input  logic [127:0] probe_key,
  input  logic [15:0]  probe_vrf,
  input  logic [16:0]  probe_inner,

  input  logic         mgmt_req,
  input  logic         mgmt_we,
  input  logic [7:0]   mgmt_addr,
  input  logic [127:0] mgmt_key,
  input  logic [33:0]  mgmt_entry,
  output logic [127:0] mgmt_key_rdata,
  output logic [33:0]  mgmt_entry_rdata,

  output logic         match,
  output logic [9:0]   match_context,
  output logic [4:0]   match_hlen,
  output logic [1:0]   match_correction
);

  // Share the memories with management
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] key_rdata;
  logic [33:0]  entry_rdata;

  assign ram_ce = lookup_read || mgmt_req;
  assign ram_we = mgmt_req && mgmt_we && !lookup_read;
  assign ram_addr = lookup_read ? hash : mgmt_addr;

  sram_256x128 u_key_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (mgmt_key),
    .rdata (key_rdata)
  );

  sram_256x34 u_entry_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (mgmt_entry),
    .rdata (entry_rdata)
  );

  assign mgmt_key_rdata = key_rdata;
  assign mgmt_entry_rdata = entry_rdata;

  // Compare key, VRF and valid
  logic read_pending;
  logic live_match;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= lookup_read;
    end
  end

  assign live_match = read_pending && entry_rdata[0] && entry_rdata[16:1] == probe_vrf
                   && key_rdata == probe_key;

  // Capture the result during a stall
  // The macro output is unknown one cycle after an idle access, so a result
  // that arrives in a held cycle is kept here until the pipeline moves.
  logic       held_valid;
  logic       held_match;
  logic [9:0] held_context;
  logic [4:0] held_hlen;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (!stall) begin
      held_valid <= 1'b0;
    end else if (read_pending) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stall && read_pending) begin
      held_match <= live_match;
      held_context <= entry_rdata[26:17];
      held_hlen <= entry_rdata[31:27];
    end
  end

  // Register the compare result
  always_ff @(posedge clk) begin
    if (reset) begin
      match <= 1'b0;
    end else if (!stall) begin
      match <= held_valid ? held_match : live_match;
    end
  end

  logic match_clk;

  clock_gate u_gate_match (
    .clk       (clk),
    .enable    (probe_valid && !stall),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (match_clk)
  );

  // Count the credit correction of a hit in this way
  // The charge assumed a 36-byte header. The entry's header length is known here,
  // so the correction is ready with the compare result and the credit can take it
  // in the same cycle as that of a miss.
  function automatic logic [1:0] forward_correction(input logic [4:0] hlen, input logic [16:0] inner);
    logic [6:0] low_real;
    logic [1:0] beats_charged;
    logic [1:0] beats_real;

    low_real = {2'b00, inner[4:0]} + {2'b00, hlen} + 7'd41;
    beats_charged = inner[4:0] > 5'd28 ? 2'd3 : 2'd2;

    // Count every packet as at least two cycles, since the connection stage
    // takes a packet at most every second cycle, whatever its length.
    beats_real = inner[16:5] == 12'd0 && low_real < 7'd64 ? 2'd2 : 2'(low_real >> 5);
    return beats_charged > beats_real ? beats_charged - beats_real : 2'd0;
  endfunction

  logic [4:0] entry_hlen;

  assign entry_hlen = held_valid ? held_hlen : entry_rdata[31:27];

  always_ff @(posedge match_clk) begin
    match_context <= held_valid ? held_context : entry_rdata[26:17];
    match_hlen <= entry_hlen;
    match_correction <= forward_correction(entry_hlen, probe_inner);
  end

endmodule
