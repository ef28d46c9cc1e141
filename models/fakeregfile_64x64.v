// Behavioural model of fakeregfile_64x64

module fakeregfile_64x64 (
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:63];

  integer index;

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      if (^waddr_in === 1'bx) begin
        for (index = 0; index < 64; index = index + 1)
          mem[index] <= {64{1'bx}};
      end
      else begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

  // Read, with bits being written in the same cycle unknown
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (^raddr_in === 1'bx)
        rdata_out <= {64{1'bx}};
      else if (wen_in === 1'b1 && waddr_in == raddr_in)
        rdata_out <= (mem[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      else
        rdata_out <= mem[raddr_in];
    end
    else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
