// Option and extension header scan of one beat

module beat_scan (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [255:0]     data,
  input  logic [31:0]      keep,

  output logic [7:0][10:0] header_table,
  output logic [6:0]       pend_landing,
  output logic             pend_bad,
  output logic             pend_four,

  output logic [31:0][8:0] option_table
);

  // Classify a next header value
  localparam logic [1:0] CLASS_GENERIC  = 2'd0;
  localparam logic [1:0] CLASS_FRAGMENT = 2'd1;
  localparam logic [1:0] CLASS_TCP      = 2'd2;
  localparam logic [1:0] CLASS_OTHER    = 2'd3;

  function automatic logic [1:0] header_class(input logic [7:0] value);
    if (value == 8'd6) begin
      return CLASS_TCP;
    end else if (value == 8'd44) begin
      return CLASS_FRAGMENT;
    end else if (value == 8'd0 || value == 8'd43 || value == 8'd60) begin
      return CLASS_GENERIC;
    end
    return CLASS_OTHER;
  endfunction

  // Walk the extension headers that start in the beat
  // Entry 2x + c holds the outcome of a walk that enters byte 8x with a header
  // of class c (0 generic, 1 fragment): {done, tcp, fragment, landing}. The
  // landing counts from byte 0 of the beat. For a TCP header it is the data
  // offset byte (TCP header + 12), so that the walk steps straight onto it.
  always_comb begin
    logic [7:0]  kind;
    logic [7:0]  length;
    logic [7:0]  third;
    logic [7:0]  fourth;
    logic [11:0] next;
    logic [11:0] field;
    logic [1:0]  next_class;
    logic        done;

    header_table = '0;
    for (int x = 3; x >= 0; x--) begin
      for (int c = 0; c < 2; c++) begin
        kind = data[64 * x +: 8];
        length = data[64 * x + 8 +: 8];
        third = data[64 * x + 16 +: 8];
        fourth = data[64 * x + 24 +: 8];
        next_class = header_class(kind);
        if (c == 0) begin
          done = !keep[8 * x + 1];
          next = 12'(8 * x + 8) + {1'b0, length, 3'b000};
        end else begin
          done = !keep[8 * x + 3] || third != 8'd0 || fourth[7:3] != 5'd0;
          next = 12'(8 * x + 8);
        end
        done = done || next_class == CLASS_OTHER;
        field = next + 12'd12;

        if (done) begin
          header_table[2 * x + c] = {1'b1, 10'd0};
        end else if (next_class == CLASS_TCP) begin
          header_table[2 * x + c] = {2'b01, 1'b0, field[11:8] != 4'd0 ? 8'd255 : field[7:0]};
        end else if (next < 12'd32) begin
          header_table[2 * x + c] = header_table[2 * next[4:3] + (next_class == CLASS_FRAGMENT ? 1 : 0)];
        end else begin
          header_table[2 * x + c] = {2'b00, next_class == CLASS_FRAGMENT, next[11:8] != 4'd0 ? 8'd255 : next[7:0]};
        end
      end
    end
  end

  // Read the length byte of an option whose kind ends the previous beat
  assign pend_landing = data[7:0] == 8'd0 ? 7'd0 : (data[7] ? 7'd127 : data[6:0] - 7'd1);
  assign pend_bad = data[7:0] < 8'd2;
  assign pend_four = data[7:0] == 8'd4;

  // Find the item after each offset
  // An entry is {stop, mss, landing}. A kind other than NOP and END in byte 31
  // has its length in the next beat, and its entry is left open with landing 31.
  logic [31:0][10:0] scan_first;

  always_comb begin
    logic [7:0] kind;
    logic [7:0] length;
    logic       stop;
    logic       mss;
    logic [8:0] landing;

    for (int p = 0; p < 32; p++) begin
      kind = data[8 * p +: 8];
      length = p < 31 ? data[8 * (p + 1) +: 8] : 8'd0;
      if (p < 31) begin
        mss = kind == 8'd2 && length == 8'd4 && keep[p + 1];
        stop = !keep[p] || kind == 8'd0
            || (kind != 8'd1 && (!keep[p + 1] || length < 8'd2 || mss));
        landing = kind == 8'd1 ? 9'(p + 1) : 9'(p) + {1'b0, length};
      end else begin
        mss = kind == 8'd2 && keep[p];
        stop = !keep[p] || kind == 8'd0;
        landing = kind == 8'd1 ? 9'd32 : 9'd31;
      end
      scan_first[p] = {stop, mss, stop ? 9'(p) : landing};
    end
  end

  // Join neighbouring spans, doubling the span at each level
  // An entry in the lower half that lands in the upper half takes the upper
  // entry where it lands.
  function automatic logic [31:0][10:0] join_spans(input int size, input logic [31:0][10:0] spans);
    logic [31:0][10:0] joined;
    int                base;
    joined = spans;
    for (int e = 0; e < 32; e++) begin
      base = e - e % size;
      if (e % size < size / 2 && !spans[e][10] && spans[e][8:0] >= 9'(base + size / 2)
          && spans[e][8:0] < 9'(base + size)) begin
        joined[e] = spans[spans[e][4:0]];
      end
    end
    return joined;
  endfunction

  // Register the half-joined scan and finish it in the next cycle
  logic [31:0][10:0] scan_half;
  logic [31:0][10:0] scan_held;
  logic [31:0][10:0] scan_whole;

  assign scan_half = join_spans(4, join_spans(2, scan_first));

  for (genvar slice = 0; slice < 4; slice++) begin : g_held
    logic             held_clk;
    logic [7:0][10:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      value <= scan_half[8 * slice +: 8];
    end

    assign scan_held[8 * slice +: 8] = value;
  end

  assign scan_whole = join_spans(32, join_spans(16, join_spans(8, scan_held)));

  // Cap landings at 127, which lies past the end of any option list that the walk enters
  always_comb begin
    for (int e = 0; e < 32; e++) begin
      option_table[e] = {scan_whole[e][10:9], scan_whole[e][8:7] != 2'd0 ? 7'd127 : scan_whole[e][6:0]};
    end
  end

endmodule
