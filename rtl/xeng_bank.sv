// Channel-buffer bank with its read capture register beside the macro.
module xeng_bank (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data
);

  logic [31:0] sram_read_data;

  xeng_sram_2p u_sram (
      .clk          (clk),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (sram_read_data)
  );

  // E3 read capture. It has no reset or enable, so nothing sits between DOUT and the flop.
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

endmodule
