// Egress register, skid buffer and stall

module egress_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,

  input  logic         out_valid,
  input  logic [255:0] out_data,
  input  logic [31:0]  out_keep,
  input  logic         out_last,
  input  logic [19:0]  out_user,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [19:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic         stall,

  input  logic         leave_push,
  input  logic         leave_drop,
  input  logic         drop_done,
  output logic         pkt_leave,
  output logic         ev_tx_packet
);

  // Fill the output register and the skid buffer
  logic         output_valid;
  logic [255:0] output_data;
  logic [31:0]  output_keep;
  logic         output_last;
  logic [19:0]  output_user;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;
  logic [19:0]  skid_user;
  logic         take;
  logic         arrive;
  logic         output_free;

  assign m_axis_tvalid = output_valid && !reset_early;
  assign m_axis_tdata = output_data;
  assign m_axis_tkeep = output_keep;
  assign m_axis_tlast = output_last;
  assign m_axis_tuser = output_user;

  assign take = m_axis_tvalid && m_axis_tready;
  assign arrive = out_valid && !stall;
  assign output_free = !output_valid || take;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= skid_valid || arrive;
      skid_valid <= skid_valid && arrive;
    end else if (arrive) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        output_data <= skid_data;
        output_keep <= skid_keep;
        output_last <= skid_last;
        output_user <= skid_user;
      end else if (arrive) begin
        output_data <= out_data;
        output_keep <= out_keep;
        output_last <= out_last;
        output_user <= out_user;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive && (!output_free || skid_valid)) begin
      skid_data <= out_data;
      skid_keep <= out_keep;
      skid_last <= out_last;
      skid_user <= out_user;
    end
  end

  // Register the stall
  // It is set from the offered beat as well as the ready, because a slave
  // may wait for TVALID before it raises TREADY.
  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= m_axis_tvalid && !m_axis_tready;
    end
  end

  // Count sent packets from a register, since take follows the ready input
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_tx_packet <= 1'b0;
    end else begin
      ev_tx_packet <= take && output_last;
    end
  end

  // Release leaves in arrival order
  // Sent and dropped packets finish at different depths of the pipeline, so
  // each finish is counted and released in the order the packets started.
  logic [15:0] order_drop;
  logic [3:0]  order_read;
  logic [3:0]  order_write;
  logic [4:0]  order_fill;
  logic [4:0]  sent_count;
  logic [4:0]  dropped_count;
  logic        release_sent;
  logic        release_dropped;

  assign release_sent = order_fill != 5'd0 && !order_drop[order_read] && sent_count != 5'd0;
  assign release_dropped = order_fill != 5'd0 && order_drop[order_read] && dropped_count != 5'd0;

  always_ff @(posedge clk) begin
    if (leave_push) begin
      order_drop[order_write] <= leave_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_read <= '0;
      order_write <= '0;
      order_fill <= '0;
      sent_count <= '0;
      dropped_count <= '0;
      pkt_leave <= 1'b0;
    end else begin
      if (leave_push) begin
        order_write <= order_write + 4'd1;
      end
      if (release_sent || release_dropped) begin
        order_read <= order_read + 4'd1;
      end
      order_fill <= order_fill + 5'(leave_push) - 5'(release_sent || release_dropped);
      sent_count <= sent_count + 5'(ev_tx_packet) - 5'(release_sent);
      dropped_count <= dropped_count + 5'(drop_done) - 5'(release_dropped);
      pkt_leave <= release_sent || release_dropped;
    end
  end

endmodule
