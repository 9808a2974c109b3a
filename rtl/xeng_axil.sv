// AXI4-Lite slave front end that passes one access at a time to the core domain.
module xeng_axil (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        ready_reset_n,
    input  logic        axil_clear,
    input  logic        core_clear,
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  s_axil_wstrb,  // every write writes the whole register
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic        request_toggle,
    output logic        request_write,
    output logic [11:0] request_address,
    output logic [31:0] request_data,
    input  logic        ack_toggle,
    input  logic        ack_error,
    input  logic [31:0] ack_data
);

  // ACCEPT

  logic write_ready;
  logic read_ready;
  logic port_write_ready;
  logic port_read_ready;
  logic write_offer;
  logic read_offer;
  logic write_take;
  logic read_take;
  logic busy;
  logic idle;
  logic ready_next;
  logic handshake_clear;
  logic ack_copy;
  logic ack_arrived;
  logic finish;
  logic respond_write;
  logic respond_read;
  logic response_error;

  assign handshake_clear = axil_clear | core_clear;
  assign idle = ~write_ready & ~read_ready & ~write_take & ~read_take & ~busy & ~s_axil_bvalid & ~s_axil_rvalid;
  assign ready_next = idle & ~handshake_clear;
  assign write_offer = write_ready & s_axil_awvalid & s_axil_wvalid;
  assign read_offer = read_ready & s_axil_arvalid;
  assign ack_arrived = busy & (ack_copy == request_toggle);

  // The READY ports are cleared at once by either reset, so that none is high at an edge after the
  // assertion. Copies cleared at clock edges load the request, and the edge's outcome is taken from
  // the ports by one flop each, so that the master and every request flop see the same handshake.
  always_ff @(posedge clk or negedge ready_reset_n) begin
    if (!ready_reset_n) begin
      port_write_ready <= 1'b0;
      port_read_ready <= 1'b0;
    end else begin
      port_write_ready <= ready_next & s_axil_awvalid & s_axil_wvalid;
      port_read_ready <= ready_next & s_axil_arvalid & ~(s_axil_awvalid & s_axil_wvalid);
    end
  end

  always_ff @(posedge clk) begin
    write_ready <= ready_next & s_axil_awvalid & s_axil_wvalid;
    read_ready <= ready_next & s_axil_arvalid & ~(s_axil_awvalid & s_axil_wvalid);
    write_take <= port_write_ready & s_axil_awvalid & s_axil_wvalid;
    read_take <= port_read_ready & s_axil_arvalid;
  end

  assign s_axil_awready = port_write_ready;
  assign s_axil_wready = port_write_ready;
  assign s_axil_arready = port_read_ready;

  // A core reset answers the access in flight here, whether it was just taken or already passed on.
  assign finish = busy & (core_clear | ack_arrived);
  assign respond_write = (write_take & core_clear) | (finish & request_write);
  assign respond_read = (read_take & core_clear) | (finish & ~request_write);
  assign response_error = core_clear | ack_error;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else if (write_take | read_take) begin
      busy <= ~core_clear;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  // REQUEST TO CORE

  always_ff @(posedge clk) begin
    if (write_offer | read_offer) begin
      request_write <= write_offer;
      request_address <= write_offer ? s_axil_awaddr : s_axil_araddr;
    end
    if (write_offer) begin
      request_data <= s_axil_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      request_toggle <= 1'b0;
      ack_copy <= 1'b0;
    end else begin
      if (write_take | read_take) begin
        request_toggle <= ~request_toggle;
      end
      ack_copy <= ack_toggle;
    end
  end

  // RESPONSE

  logic bresp_error;
  logic rresp_error;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      bresp_error <= 1'b0;
      rresp_error <= 1'b0;
    end else begin
      if (respond_write) begin
        s_axil_bvalid <= 1'b1;
        bresp_error <= response_error;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end

      if (respond_read) begin
        s_axil_rvalid <= 1'b1;
        rresp_error <= response_error;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (respond_read) begin
      s_axil_rdata <= core_clear ? 32'h0000_0000 : ack_data;
    end
  end

  assign s_axil_bresp = {bresp_error, 1'b0};
  assign s_axil_rresp = {rresp_error, 1'b0};

endmodule
