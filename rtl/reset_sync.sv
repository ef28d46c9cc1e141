// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_early,
  output logic reset
);

  logic [1:0] sync_stage;
  logic [1:0] delay_stage;

  // Synchronize the input, stored active high
  always_ff @(posedge clk) begin
    sync_stage[0] <= ~reset_n_async;
    sync_stage[1] <= sync_stage[0];
  end

  assign reset_early = sync_stage[1];

  // Delay the logic reset so that the ports close two cycles ahead of it
  always_ff @(posedge clk) begin
    delay_stage[0] <= reset_early;
    delay_stage[1] <= delay_stage[0];
  end

  assign reset = delay_stage[1];

endmodule
