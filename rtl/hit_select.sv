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

  output logic                 context_read,
  output logic [7:0]           context_addr,

  output logic                 drop_valid,
  output logic [16:0]          drop_inner,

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

  always_comb begin
    any_hit = 1'b0;
    hit_context = match_context[0];
    hit_hlen = match_hlen[0];
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (match[w]) begin
        any_hit = 1'b1;
        hit_context = match_context[w];
        hit_hlen = match_hlen[w];
      end
    end
  end

  assign context_read = compare_valid && any_hit && !stall;
  assign context_addr = hit_context[7:0];

  // Tell the credit about a drop a cycle before the descriptor
  // A miss or a malformed packet holds the egress only for its readout, and the
  // credit takes that in the cycle that the compare shows it.
  assign drop_valid = compare_valid && (compare_malformed || !any_hit);
  assign drop_inner = compare_inner;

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
