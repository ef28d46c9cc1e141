// Four-state run from an unknown start

`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CORE_CYCLES = 8;
  localparam int IDLE_CORE_CYCLES = 400;
  localparam int HANDSHAKE_LIMIT = 64;

  // Ports
  logic clk;
  logic s_axil_aclk;
  logic rst_n;
  logic s_axil_aresetn;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  logic [255:0] s_axis_tdata;
  logic [31:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic [15:0] s_axis_tuser;
  logic s_axis_tvalid;
  wire s_axis_tready;

  wire [255:0] m_axis_tdata;
  wire [31:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire [19:0] m_axis_tuser;
  wire m_axis_tvalid;
  logic m_axis_tready;

  wire [63:0] icmp_axis_tdata;
  wire [7:0] icmp_axis_tkeep;
  wire icmp_axis_tlast;
  wire [15:0] icmp_axis_tuser;
  wire icmp_axis_tvalid;
  logic icmp_axis_tready;

  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;

  oakham_encap dut (
    .clk(clk),
    .s_axil_aclk(s_axil_aclk),
    .rst_n(rst_n),
    .s_axil_aresetn(s_axil_aresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .icmp_axis_tdata(icmp_axis_tdata),
    .icmp_axis_tkeep(icmp_axis_tkeep),
    .icmp_axis_tlast(icmp_axis_tlast),
    .icmp_axis_tuser(icmp_axis_tuser),
    .icmp_axis_tvalid(icmp_axis_tvalid),
    .icmp_axis_tready(icmp_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready)
  );

  // Core clock at 980 ps, lite clock at twice that, rising edges aligned
  initial begin
    clk = 1'b0;
    s_axil_aclk = 1'b0;
    #0.49;
    forever begin
      clk = 1'b1;
      s_axil_aclk = ~s_axil_aclk;
      #0.49;
      clk = 1'b0;
      #0.49;
    end
  end

  int misses;
  int unknown_count[string];

  // Record a control output that is unknown, reporting the first time only
  task automatic check_known(string name, logic value);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        $error("four-state: %s is %b at %0.2f ns", name, value, $realtime);
      end
      unknown_count[name]++;
      misses++;
    end
  endtask

  task automatic check_controls();
    check_known("s_axis_tready", s_axis_tready);
    check_known("m_axis_tvalid", m_axis_tvalid);
    check_known("icmp_axis_tvalid", icmp_axis_tvalid);
    check_known("s_axil_awready", s_axil_awready);
    check_known("s_axil_wready", s_axil_wready);
    check_known("s_axil_bvalid", s_axil_bvalid);
    check_known("s_axil_arready", s_axil_arready);
    check_known("s_axil_rvalid", s_axil_rvalid);
    if (m_axis_tvalid === 1'b1)
      check_known("m_axis_tlast", m_axis_tlast);
    if (icmp_axis_tvalid === 1'b1)
      check_known("icmp_axis_tlast", icmp_axis_tlast);
  endtask

  // Read one register over AXI4-Lite and compare it
  // Inputs change and outputs are sampled on the falling lite edge, half a cycle
  // away from the rising edge on which the handshake takes place.
  task automatic read_register(string name, logic [11:0] address, logic [31:0] expected);
    int waited;
    @(negedge s_axil_aclk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge s_axil_aclk);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (s_axil_arready !== 1'b1) begin
      misses++;
      $error("four-state: read of %s not accepted in %0d lite cycles", name, HANDSHAKE_LIMIT);
      s_axil_arvalid = 1'b0;
      return;
    end
    @(negedge s_axil_aclk);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    waited = 0;
    while (s_axil_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge s_axil_aclk);
      waited++;
    end
    if (s_axil_rvalid !== 1'b1) begin
      misses++;
      $error("four-state: no response to the read of %s in %0d lite cycles", name, HANDSHAKE_LIMIT);
    end
    else if (s_axil_rdata !== expected || s_axil_rresp !== 2'b00) begin
      misses++;
      $error("four-state: %s read %h with response %b, %h and OKAY expected", name, s_axil_rdata, s_axil_rresp, expected);
    end
    else
      $display("four-state: %s read %h", name, s_axil_rdata);
    @(negedge s_axil_aclk);
  endtask

  initial begin
    int ways;

    if (!$value$plusargs("ways=%d", ways))
      ways = 4;
    misses = 0;

    // Idle inputs, with both resets asserted from time zero
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    icmp_axis_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;

    // Release both resets after the minimum length, between clock edges
    repeat (RESET_CORE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    $display("four-state: resets released at %0.2f ns after %0d core cycles", $realtime, RESET_CORE_CYCLES);

    // Check the control outputs in every core cycle while the inputs stay idle
    for (int cycle = 0; cycle < IDLE_CORE_CYCLES; cycle++) begin
      @(negedge clk);
      check_controls();
      if (m_axis_tvalid === 1'b1 || icmp_axis_tvalid === 1'b1 || s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1) begin
        misses++;
        $error("four-state: output valid with idle inputs at %0t", $time);
      end
      if ((cycle + 1) % 100 == 0)
        $display("four-state: %0d idle core cycles checked", cycle + 1);
    end
    if (s_axis_tready !== 1'b1) begin
      misses++;
      $error("four-state: s_axis_tready is %b after %0d idle core cycles, high expected", s_axis_tready, IDLE_CORE_CYCLES);
    end

    // Read two registers of known value, still checking the control outputs
    fork
      begin
        read_register("ID", 12'h000, 32'h4F45_0100 + ways);
        read_register("ICMP_TTL", 12'h00C, 32'd64);
      end
      forever begin
        @(negedge clk);
        check_controls();
      end
    join_any
    disable fork;

    foreach (unknown_count[name])
      $display("four-state: %s unknown in %0d sampled cycles", name, unknown_count[name]);
    if (misses == 0)
      $display("FOUR STATE PASS: no control output unknown in %0d core cycles after reset", IDLE_CORE_CYCLES);
    else
      $fatal(1, "FOUR STATE FAIL: %0d misses", misses);
    $finish;
  end

endmodule
