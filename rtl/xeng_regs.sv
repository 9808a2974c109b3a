// Control and status registers behind the core side of the AXI4-Lite handshake.
module xeng_regs #(
    parameter int BASELINES_IN_FLIGHT = 12,
    parameter int PAIR_ENTRIES = 12
) (
    input  logic        clk,
    input  logic        core_clear,
    input  logic        axil_clear,
    input  logic        request_toggle,
    input  logic        request_write,
    input  logic [11:0] request_address,
    input  logic [31:0] request_data,
    output logic        ack_toggle,
    output logic        ack_error,
    output logic [31:0] ack_data,
    output logic        run,
    output logic [8:0]  list_length,
    input  logic        idle,
    input  logic        fill_done,
    input  logic        drop_event,
    input  logic        dropping,
    output logic        list_request,
    output logic        list_write,
    output logic [7:0]  list_index,
    output logic [15:0] list_write_data,
    input  logic        list_done,
    input  logic [15:0] list_read_data
);

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_LIST_LENGTH = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_FILL_COUNT = 12'h00C;
  localparam logic [11:0] ADDRESS_DROPPED_FILLS = 12'h010;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h014;
  localparam logic [31:0] LIST_LENGTH_MAX = 32'd256;

  logic [15:0] fill_count;
  logic [15:0] dropped_fills;
  logic        status_dropping;

  // HANDSHAKE

  logic handshake_clear;
  logic request_copy;
  logic list_busy;
  logic request_new;
  logic list_finish;

  assign handshake_clear = core_clear | axil_clear;
  assign request_new = (request_copy ^ ack_toggle) & ~list_busy & ~handshake_clear;
  assign list_finish = list_busy & list_done;

  // DECODE

  logic        select_list;
  logic        list_start;
  logic        register_error;
  logic [31:0] register_read_data;

  assign select_list = (request_address[11:10] == 2'b01) & (request_address[1:0] == 2'b00);
  assign list_start = request_new & select_list & (~request_write | idle);

  always_comb begin
    register_read_data = 32'h0000_0000;
    register_error = 1'b0;
    case (request_address)
      ADDRESS_CTRL: begin
        register_read_data = {31'h0, run};
      end
      ADDRESS_LIST_LENGTH: begin
        register_read_data = {23'h0, list_length};
        register_error = request_write & (request_data > LIST_LENGTH_MAX);
      end
      ADDRESS_STATUS: begin
        register_read_data = {30'h0, status_dropping, idle};
        register_error = request_write;
      end
      ADDRESS_FILL_COUNT: begin
        register_read_data = {16'h0, fill_count};
        register_error = request_write;
      end
      ADDRESS_DROPPED_FILLS: begin
        register_read_data = {16'h0, dropped_fills};
        register_error = request_write;
      end
      ADDRESS_CONFIG: begin
        register_read_data = {16'h0, 8'(PAIR_ENTRIES), 8'(BASELINES_IN_FLIGHT)};
        register_error = request_write;
      end
      default: begin
        register_error = 1'b1;
      end
    endcase
  end

  // HANDSHAKE AND LIST REQUEST FLOPS

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      request_copy <= 1'b0;
      ack_toggle <= 1'b0;
      list_busy <= 1'b0;
      list_request <= 1'b0;
      list_write <= 1'b0;
    end else begin
      request_copy <= request_toggle;
      list_request <= list_start;
      if (list_start) begin
        list_busy <= 1'b1;
        list_write <= request_write;
      end else if (list_finish) begin
        list_busy <= 1'b0;
      end
      if ((request_new & ~list_start) | list_finish) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // A list write outside IDLE falls through here with register_error set, so it is answered at once.
  always_ff @(posedge clk) begin
    if (list_start) begin
      list_index <= request_address[9:2];
      list_write_data <= request_data[15:0];
    end
    if (list_finish) begin
      ack_error <= 1'b0;
      ack_data <= {16'h0000, list_read_data};
    end else if (request_new) begin
      ack_error <= register_error;
      ack_data <= register_error ? 32'h0000_0000 : register_read_data;
    end
  end

  // REGISTERS
  // The registers and the status copy are cleared at clock edges, because they feed the read data
  // that crosses back to the slave.
  always_ff @(posedge clk) begin
    status_dropping <= dropping;
    if (core_clear) begin
      run <= 1'b0;
      list_length <= 9'd0;
      fill_count <= 16'd0;
      dropped_fills <= 16'd0;
    end else begin
      if (request_new & request_write & ~register_error & (request_address == ADDRESS_CTRL)) begin
        run <= request_data[0];
      end
      if (request_new & request_write & ~register_error & (request_address == ADDRESS_LIST_LENGTH)) begin
        list_length <= request_data[8:0];
      end
      if (fill_done) begin
        fill_count <= fill_count + 16'd1;
      end
      if (drop_event) begin
        dropped_fills <= dropped_fills + 16'd1;
      end
    end
  end

endmodule
