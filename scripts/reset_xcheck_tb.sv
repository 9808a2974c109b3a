`timescale 1ns/1ps
// Four-state reset testbench that watches the control outputs for X and Z.
module reset_xcheck_tb;

  localparam real PERIOD = 7.58;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 600;
  localparam int STALL_CYCLES = 40;

  logic         core_clk = 1'b0;
  logic         axil_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;

  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  wire          s_axis_tready;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  logic         m_axis_tready = 1'b0;

  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = 4'hf;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b0;

  wire  [7:0]   scan_out;

  xeng dut (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .axil_clk      (axil_clk),
      .axil_rst_n    (axil_rst_n),
      .s_axis_tdata  (s_axis_tdata),
      .s_axis_tvalid (s_axis_tvalid),
      .s_axis_tlast  (s_axis_tlast),
      .s_axis_tready (s_axis_tready),
      .m_axis_tdata  (m_axis_tdata),
      .m_axis_tvalid (m_axis_tvalid),
      .m_axis_tlast  (m_axis_tlast),
      .m_axis_tready (m_axis_tready),
      .s_axil_awaddr (s_axil_awaddr),
      .s_axil_awvalid(s_axil_awvalid),
      .s_axil_awready(s_axil_awready),
      .s_axil_wdata  (s_axil_wdata),
      .s_axil_wstrb  (s_axil_wstrb),
      .s_axil_wvalid (s_axil_wvalid),
      .s_axil_wready (s_axil_wready),
      .s_axil_bresp  (s_axil_bresp),
      .s_axil_bvalid (s_axil_bvalid),
      .s_axil_bready (s_axil_bready),
      .s_axil_araddr (s_axil_araddr),
      .s_axil_arvalid(s_axil_arvalid),
      .s_axil_arready(s_axil_arready),
      .s_axil_rdata  (s_axil_rdata),
      .s_axil_rresp  (s_axil_rresp),
      .s_axil_rvalid (s_axil_rvalid),
      .s_axil_rready (s_axil_rready),
      .scan_en       (1'b0),
      .scan_mode     (1'b0),
      .scan_in       (8'h00),
      .scan_out      (scan_out)
  );

  // CLOCKS
  // axil_clk toggles on every rising edge of core_clk, so the two rise together.
  always begin
    #(PERIOD / 2.0);
    core_clk = 1'b1;
    axil_clk = ~axil_clk;
    #(PERIOD / 2.0);
    core_clk = 1'b0;
  end

  // CONTROL OUTPUT CHECK
  logic released = 1'b0;
  int checked = 0;
  int failures = 0;
  int cycle = 0;

  // One-bit outputs are passed with a known 0 above them.
  task automatic judge(input string name, input logic [1:0] value, input int bits);
    if (^value === 1'bx) begin
      failures++;
      if (failures <= 10 && bits == 1) begin
        $display("XCHECK FAIL %s is %b in cycle %0d after release", name, value[0], cycle);
      end else if (failures <= 10) begin
        $display("XCHECK FAIL %s is %b in cycle %0d after release", name, value, cycle);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (released) begin
      judge("s_axis_tready", {1'b0, s_axis_tready}, 1);
      judge("m_axis_tvalid", {1'b0, m_axis_tvalid}, 1);
      judge("m_axis_tlast", {1'b0, m_axis_tlast}, 1);
      judge("s_axil_awready", {1'b0, s_axil_awready}, 1);
      judge("s_axil_wready", {1'b0, s_axil_wready}, 1);
      judge("s_axil_bvalid", {1'b0, s_axil_bvalid}, 1);
      judge("s_axil_arready", {1'b0, s_axil_arready}, 1);
      judge("s_axil_rvalid", {1'b0, s_axil_rvalid}, 1);
      if (s_axil_bvalid === 1'b1) begin
        judge("s_axil_bresp", s_axil_bresp, 2);
      end
      if (s_axil_rvalid === 1'b1) begin
        judge("s_axil_rresp", s_axil_rresp, 2);
      end
      checked++;
      cycle++;
    end
  end

  // AXI4-LITE ACCESSES
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    @(posedge axil_clk);
    #(PERIOD / 4.0);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do @(posedge axil_clk); while (s_axil_awready !== 1'b1);
    #(PERIOD / 4.0);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (s_axil_bvalid !== 1'b1) @(posedge axil_clk);
    $display("write 0x%03h: bresp %b", address, s_axil_bresp);
  endtask

  task automatic read_register(input logic [11:0] address);
    @(posedge axil_clk);
    #(PERIOD / 4.0);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do @(posedge axil_clk); while (s_axil_arready !== 1'b1);
    #(PERIOD / 4.0);
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1) @(posedge axil_clk);
    $display("read 0x%03h: rresp %b", address, s_axil_rresp);
  endtask

  // SEQUENCE
  // The READY inputs stay low through the reset and a stall after it, so that an output
  // flop that only a READY would load keeps any X that its reset left.
  initial begin
    repeat (RESET_CYCLES) @(posedge axil_clk);
    #(PERIOD / 4.0);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    released = 1'b1;

    repeat (STALL_CYCLES) @(posedge core_clk);
    #(PERIOD / 4.0);
    m_axis_tready = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;

    write_register(12'h000, 32'h0000_0000);
    read_register(12'h008);
    read_register(12'hff0);
    write_register(12'h004, 32'd300);
    read_register(12'h400);

    // Eight beats with TLAST on the last end the drop that follows a core reset.
    for (int beat = 0; beat < 8; beat++) begin
      @(posedge core_clk);
      #(PERIOD / 4.0);
      s_axis_tdata = {4{beat[31:0]}};
      s_axis_tvalid = 1'b1;
      s_axis_tlast = (beat == 7);
      do @(posedge core_clk); while (s_axis_tready !== 1'b1);
      #(PERIOD / 4.0);
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end

    wait (cycle >= CHECK_CYCLES);
    if (failures == 0) begin
      $display("XCHECK PASS %0d cycles checked", checked);
    end else begin
      $display("XCHECK FAIL %0d unknown values in %0d cycles", failures, checked);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * (RESET_CYCLES * 2 + CHECK_CYCLES + 2000));
    $display("XCHECK FAIL watchdog, an access did not complete");
    $finish;
  end

endmodule
