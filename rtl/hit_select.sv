// Hit way select

module hit_select #(
  parameter int WAYS = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 stall,
  input  logic                 scan_en,

  input  logic                 probe_valid,
  input  logic [15:0]          probe_vrf,
  input  logic                 probe_v6,
  input  logic                 probe_malformed,
  input  logic [16:0]          probe_inner,

  input  logic [WAYS-1:0]      match,
  input  logic [WAYS-1:0][9:0] match_context,
  input  logic [WAYS-1:0][4:0] match_hlen,
  input  logic [WAYS-1:0][1:0] match_correction,

  output logic                 context_read,
  output logic [7:0]           context_addr,

  output logic                 correction_valid,
  output logic [1:0]           correction_cycles,

  output logic                 select_valid,
  output logic                 select_hit,
  output logic [1:0]           select_bank,
  output logic [4:0]           select_hlen,
  output logic [15:0]          select_vrf,
  output logic                 select_v6,
  output logic                 select_malformed,
  output logic [16:0]          select_inner
);

  // Carry the packet past the compare
  logic        compare_valid;
  logic [15:0] compare_vrf;
  logic        compare_v6;
  logic        compare_malformed;
  logic [16:0] compare_inner;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else if (!stall) begin
      compare_valid <= probe_valid;
    end
  end

  logic compare_clk;

  clock_gate u_gate_compare (
    .clk       (clk),
    .enable    (probe_valid && !stall),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_vrf <= probe_vrf;
    compare_v6 <= probe_v6;
    compare_malformed <= probe_malformed;
    compare_inner <= probe_inner;
  end

  // Pick the lowest hitting way
  logic       any_hit;
  logic [9:0] hit_context;
  logic [4:0] hit_hlen;
  logic [1:0] hit_correction;

  always_comb begin
    any_hit = 1'b0;
    hit_context = match_context[0];
    hit_hlen = match_hlen[0];
    hit_correction = match_correction[0];
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (match[w]) begin
        any_hit = 1'b1;
        hit_context = match_context[w];
        hit_hlen = match_hlen[w];
        hit_correction = match_correction[w];
      end
    end
  end

  assign context_read = compare_valid && any_hit && !stall;
  assign context_addr = hit_context[7:0];

  // Count the credit correction of a drop
  // A miss or a malformed packet holds the egress only for its readout beats.
  function automatic logic [1:0] drop_correction(input logic [16:0] inner);
    logic [6:0] low_real;
    logic [1:0] beats_charged;
    logic [1:0] beats_real;

    low_real = {2'b00, inner[4:0]} + 7'd31;
    beats_charged = inner[4:0] > 5'd28 ? 2'd3 : 2'd2;

    // Count every packet as at least two cycles, since the connection stage
    // takes a packet at most every second cycle, whatever its length. A dropped
    // packet of exactly one beat is counted as one beat more than its own.
    beats_real = inner[16:5] == 12'd0 && low_real < 7'd64 ? 2'd2
               : inner[16:5] == 12'd1 && low_real < 7'd32 ? 2'd1
               : 2'(low_real >> 5);
    return beats_charged > beats_real ? beats_charged - beats_real : 2'd0;
  endfunction

  // Tell the credit about every packet a cycle before its descriptor
  // The next first beat is decided on the credit of the cycle before it, so a
  // correction taken from the descriptor would come a cycle too late for it.
  assign correction_valid = compare_valid;
  assign correction_cycles = compare_malformed || !any_hit ? drop_correction(compare_inner) : hit_correction;

  // Register the selection
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else if (!stall) begin
      select_valid <= compare_valid;
    end
  end

  // Hold the selection fields between packets, since they are read only with select_valid
  logic select_clk;

  clock_gate u_gate_select (
    .clk       (clk),
    .enable    (compare_valid && !stall),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_hit <= any_hit;
    select_bank <= hit_context[9:8];
    select_hlen <= hit_hlen;
    select_vrf <= compare_vrf;
    select_v6 <= compare_v6;
    select_malformed <= compare_malformed;
    select_inner <= compare_inner;
  end

endmodule
