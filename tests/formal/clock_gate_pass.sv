// Clock gate for the credit proof

// Pass the clock straight through, since the descriptor entries behind the gates
// are outside the proof and a gated clock would need a proof with several clocks.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
