// Behavioural model of fakeram7_256x34

module fakeram7_256x34 (
  output reg [33:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [33:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [33:0] mem [0:255];

  integer index;

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      // Corrupt every word on an unknown write enable or address, as the kit's model does
      if (^{we_in, addr_in} === 1'bx) begin
        for (index = 0; index < 256; index = index + 1)
          mem[index] <= {34{1'bx}};
        rd_out <= {34{1'bx}};
      end
      else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end
    else begin
      // Lose the read data after an idle cycle, so no logic can rely on it holding
      rd_out <= {34{1'bx}};
    end
  end

endmodule
