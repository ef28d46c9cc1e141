// Context table, four banks

module context_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        stall,

  input  logic        context_read,
  input  logic [7:0]  context_addr,
  input  logic [1:0]  select_bank,

  input  logic        mgmt_req,
  input  logic        mgmt_we,
  input  logic [9:0]  mgmt_index,
  input  logic [63:0] mgmt_wdata,
  output logic [63:0] mgmt_rdata,

  output logic [63:0] context_word
);

  // Read all four banks
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [7:0]       bank_addr;
  logic [3:0][63:0] bank_rdata;

  assign bank_addr = context_read ? context_addr : mgmt_index[7:0];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_ce[b] = context_read || (mgmt_req && mgmt_index[9:8] == 2'(b));
    assign bank_we[b] = !context_read && mgmt_req && mgmt_we && mgmt_index[9:8] == 2'(b);

    sram_256x64 u_bank_ram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr),
      .wdata (mgmt_wdata),
      .rdata (bank_rdata[b])
    );
  end

  // Return the addressed bank to management
  logic [1:0] mgmt_bank;

  always_ff @(posedge clk) begin
    if (mgmt_req) begin
      mgmt_bank <= mgmt_index[9:8];
    end
  end

  assign mgmt_rdata = bank_rdata[mgmt_bank];

  // Select the bank, capturing it during a stall
  logic        read_pending;
  logic        held_valid;
  logic [63:0] held_word;
  logic [63:0] live_word;

  assign live_word = bank_rdata[select_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      read_pending <= context_read;
      if (!stall) begin
        held_valid <= 1'b0;
      end else if (read_pending) begin
        held_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stall && read_pending) begin
      held_word <= live_word;
    end
  end

  assign context_word = held_valid ? held_word : live_word;

endmodule
