// Way hashes and probe register

module lookup_hash #(
  parameter int WAYS = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 stall,
  input  logic                 scan_en,

  input  logic                 key_valid,
  input  logic [127:0]         key,
  input  logic [15:0]          key_vrf,
  input  logic                 key_v6,
  input  logic                 key_malformed,
  input  logic [16:0]          key_inner,

  output logic                 lookup_read,
  output logic [WAYS-1:0][7:0] hash,

  output logic                 probe_valid,
  output logic [127:0]         probe_key,
  output logic [15:0]          probe_vrf,
  output logic                 probe_v6,
  output logic                 probe_malformed,
  output logic [16:0]          probe_inner
);

  localparam int STEP [0:5] = '{1, 3, 5, 7, 2, 6};

  // Rotate one byte left
  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  // Split the key into bytes
  logic [7:0] key_byte [0:17];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      key_byte[i] = key[8 * i +: 8];
    end
    key_byte[16] = key_vrf[7:0];
    key_byte[17] = key_vrf[15:8];
  end

  // Hash one index per way
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      hash[w] = 8'd0;
      for (int i = 0; i < 18; i++) begin
        hash[w] = hash[w] ^ rotate_left(key_byte[i], (i * STEP[w] + w) % 8);
      end
    end
  end

  assign lookup_read = key_valid && !key_malformed && !stall;

  // Register the probe for the compare
  logic probe_load;
  logic probe_clk;

  assign probe_load = key_valid && !stall;

  for (genvar slice = 0; slice < 2; slice++) begin : g_probe_key
    logic        gated_clk;
    logic [63:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (probe_load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= key[64 * slice +: 64];
    end

    assign probe_key[64 * slice +: 64] = value;
  end

  clock_gate u_gate_probe (
    .clk       (clk),
    .enable    (probe_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe_vrf <= key_vrf;
    probe_v6 <= key_v6;
    probe_malformed <= key_malformed;
    probe_inner <= key_inner;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_valid <= 1'b0;
    end else if (!stall) begin
      probe_valid <= key_valid;
    end
  end

endmodule
