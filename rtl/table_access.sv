// Table management access

module table_access #(
  parameter int WAYS = 4
) (
  input  logic                   clk,
  input  logic                   reset,

  // Command from axil_regs
  input  logic                   command_request,
  input  logic [3:0]             command_op,
  input  logic [2:0]             command_way,
  input  logic [9:0]             command_index,
  input  logic [191:0]           command_data,
  output logic                   command_done,
  output logic [191:0]           result_data,
  output logic [5:0]             result_words,

  // Lookup ways
  output logic [WAYS-1:0]        way_mgmt_req,
  output logic                   way_mgmt_we,
  output logic [7:0]             way_mgmt_addr,
  output logic [127:0]           way_mgmt_key,
  output logic [33:0]            way_mgmt_entry,
  input  logic                   way_mgmt_grant,
  input  logic [WAYS-1:0][127:0] way_mgmt_key_rdata,
  input  logic [WAYS-1:0][33:0]  way_mgmt_entry_rdata,

  // Context table
  output logic                   ctx_mgmt_req,
  output logic                   ctx_mgmt_we,
  output logic [9:0]             ctx_mgmt_index,
  output logic [63:0]            ctx_mgmt_wdata,
  input  logic                   ctx_mgmt_grant,
  input  logic [63:0]            ctx_mgmt_rdata,

  // Connection table
  output logic                   conn_mgmt_req,
  output logic                   conn_mgmt_we,
  output logic [7:0]             conn_mgmt_index,
  output logic [127:0]           conn_mgmt_dcid,
  output logic [63:0]            conn_mgmt_param,
  input  logic                   conn_mgmt_grant,
  input  logic [127:0]           conn_mgmt_dcid_rdata,
  input  logic [63:0]            conn_mgmt_param_rdata,

  // Packet accounting
  input  logic                   pkt_admit,
  input  logic                   pkt_leave
);

  localparam logic [3:0] OP_WRITE_WAY        = 4'd1;
  localparam logic [3:0] OP_READ_WAY         = 4'd2;
  localparam logic [3:0] OP_WRITE_CONTEXT    = 4'd3;
  localparam logic [3:0] OP_READ_CONTEXT     = 4'd4;
  localparam logic [3:0] OP_WRITE_CONNECTION = 4'd5;
  localparam logic [3:0] OP_READ_CONNECTION  = 4'd6;
  localparam logic [3:0] OP_CLEAR            = 4'd7;
  localparam logic [3:0] OP_FENCE            = 4'd8;

  logic            active;
  logic            abandoned;
  logic            clearing;
  logic            fencing;
  logic            want_way;
  logic            want_context;
  logic            want_connection;
  logic            write_access;
  logic            capture_way;
  logic            capture_context;
  logic            capture_connection;
  logic [WAYS-1:0] way_mask;
  logic [2:0]      way_number;
  logic [9:0]      index;
  logic [191:0]    data;
  logic [7:0]      in_flight;
  logic [7:0]      fence_remaining;

  logic            take;
  logic            way_valid;
  logic            way_granted;
  logic            context_granted;
  logic            connection_granted;
  logic            finish;
  logic [127:0]    key_read;
  logic [33:0]     entry_read;

  // Drive the table ports from registers, gated by the grant
  assign way_granted        = want_way & way_mgmt_grant;
  assign context_granted    = want_context & ctx_mgmt_grant;
  assign connection_granted = want_connection & conn_mgmt_grant;

  assign way_mgmt_req    = way_mask & {WAYS{way_granted}};
  assign way_mgmt_we     = write_access;
  assign way_mgmt_addr   = index[7:0];
  assign way_mgmt_key    = data[127:0];
  assign way_mgmt_entry  = data[161:128];

  assign ctx_mgmt_req    = context_granted;
  assign ctx_mgmt_we     = write_access;
  assign ctx_mgmt_index  = index;
  assign ctx_mgmt_wdata  = data[63:0];

  assign conn_mgmt_req   = connection_granted;
  assign conn_mgmt_we    = write_access;
  assign conn_mgmt_index = index[7:0];
  assign conn_mgmt_dcid  = data[127:0];
  assign conn_mgmt_param = data[191:128];

  assign result_data = data;

  // Select the read data of the addressed way
  always_comb begin
    key_read   = way_mgmt_key_rdata[0];
    entry_read = way_mgmt_entry_rdata[0];
    for (int w = 1; w < WAYS; w++) begin
      if (way_number == 3'(w)) begin
        key_read   = way_mgmt_key_rdata[w];
        entry_read = way_mgmt_entry_rdata[w];
      end
    end
  end

  // Decode the command
  assign take      = command_request & ~active & ~command_done;
  assign way_valid = ({1'b0, command_way} < 4'(WAYS));

  assign finish = active
                & ~want_way
                & ~want_context
                & ~want_connection
                & ~capture_way
                & ~capture_context
                & ~capture_connection
                & ~clearing
                & ~(fencing & (fence_remaining != 8'd0));

  // Count packets between admission and leaving
  always_ff @(posedge clk) begin
    if (reset)
      in_flight <= 8'd0;
    else if (pkt_admit & ~pkt_leave)
      in_flight <= in_flight + 8'd1;
    else if (pkt_leave & ~pkt_admit)
      in_flight <= in_flight - 8'd1;
  end

  // Command state
  always_ff @(posedge clk) begin
    if (reset) begin
      active          <= 1'b0;
      abandoned       <= 1'b0;
      command_done    <= 1'b0;
      want_way        <= 1'b0;
      want_context    <= 1'b0;
      want_connection <= 1'b0;
      clearing        <= 1'b0;
      fencing         <= 1'b0;
      result_words    <= 6'd0;
    end
    else begin
      if (take) begin
        active          <= 1'b1;
        abandoned       <= 1'b0;
        want_way        <= (way_valid & ((command_op == OP_WRITE_WAY) | (command_op == OP_READ_WAY))) | (command_op == OP_CLEAR);
        want_context    <= (command_op == OP_WRITE_CONTEXT) | (command_op == OP_READ_CONTEXT);
        want_connection <= (command_op == OP_WRITE_CONNECTION) | (command_op == OP_READ_CONNECTION);
        clearing        <= (command_op == OP_CLEAR);
        fencing         <= (command_op == OP_FENCE);
        case (command_op)
          OP_READ_WAY:        result_words <= way_valid ? 6'b111111 : 6'd0;
          OP_READ_CONTEXT:    result_words <= 6'b000011;
          OP_READ_CONNECTION: result_words <= 6'b111111;
          default:            result_words <= 6'd0;
        endcase
      end

      // Note a request withdrawn by a management reset, so that its end raises no done
      if (active & ~command_request)
        abandoned <= 1'b1;

      if (way_granted & ~clearing)
        want_way <= 1'b0;
      if (way_granted & clearing & (index[7:0] == 8'hff)) begin
        want_way <= 1'b0;
        clearing <= 1'b0;
      end
      if (context_granted)
        want_context <= 1'b0;
      if (connection_granted)
        want_connection <= 1'b0;

      if (finish) begin
        active       <= 1'b0;
        fencing      <= 1'b0;
        command_done <= command_request & ~abandoned;
      end
      else if (~command_request) begin
        command_done <= 1'b0;
      end
    end
  end

  // Read captures one cycle after the granted access
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_way        <= 1'b0;
      capture_context    <= 1'b0;
      capture_connection <= 1'b0;
    end
    else begin
      capture_way        <= way_granted & ~write_access;
      capture_context    <= context_granted & ~write_access;
      capture_connection <= connection_granted & ~write_access;
    end
  end

  // Fence counts down the packets admitted before it
  always_ff @(posedge clk) begin
    if (take)
      fence_remaining <= in_flight - {7'd0, pkt_leave & (in_flight != 8'd0)};
    else if (fencing & pkt_leave & (fence_remaining != 8'd0))
      fence_remaining <= fence_remaining - 8'd1;
  end

  // Address, way mask and write data
  always_ff @(posedge clk) begin
    if (take) begin
      way_number   <= command_way;
      write_access <= (command_op == OP_WRITE_WAY)
                    | (command_op == OP_WRITE_CONTEXT)
                    | (command_op == OP_WRITE_CONNECTION)
                    | (command_op == OP_CLEAR);
      for (int w = 0; w < WAYS; w++)
        way_mask[w] <= (command_op == OP_CLEAR) | (command_way == 3'(w));
      if (command_op == OP_CLEAR) begin
        index <= 10'd0;
        data  <= 192'd0;
      end
      else begin
        index <= command_index;
        data  <= command_data;
      end
    end
    else begin
      if (way_granted & clearing)
        index <= index + 10'd1;

      if (capture_way) begin
        data[127:0]   <= key_read;
        data[161:128] <= entry_read;
        data[191:162] <= 30'd0;
      end
      if (capture_context)
        data[63:0] <= ctx_mgmt_rdata;
      if (capture_connection) begin
        data[127:0]   <= conn_mgmt_dcid_rdata;
        data[191:128] <= conn_mgmt_param_rdata;
      end
    end
  end

endmodule
