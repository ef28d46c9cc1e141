// Clock gate wrapper

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // Open the gate during reset, because the synchronous reset of a gated register needs a clock edge.
  logic cell_enable;

  assign cell_enable = enable | reset;

  ICGx2_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
