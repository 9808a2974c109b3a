// Baseline list memory with in-order fetch and AXI4-Lite access in the cycles fetch leaves free.
module xeng_list (
    input  logic        clk,
    input  logic        clear,
    input  logic        fetch_start,
    input  logic [8:0]  fetch_length,
    output logic        entry_valid,
    input  logic        entry_ready,
    output logic [7:0]  entry_index,
    output logic [4:0]  entry_station_a,
    output logic [4:0]  entry_station_b,
    input  logic        list_request,
    input  logic        list_write,
    input  logic [7:0]  list_index,
    input  logic [15:0] list_write_data,
    output logic        list_done,
    output logic [15:0] list_read_data
);

  // A fetch read takes four cycles from issue to the buffer, so five entries keep one a cycle.
  localparam int BUFFER_DEPTH = 5;

  logic entry_take;

  assign entry_take = entry_valid & entry_ready;

  // ISSUE

  logic [8:0] fetch_remaining;
  logic [7:0] fetch_address;
  logic [2:0] reads_outstanding;  // issued and not yet taken
  logic       access_pending;
  logic       access_write;   // kept from the request, which an axil clear can cut
  logic [1:0] access_wait;
  logic       fetch_wants;
  logic       access_turn;
  logic       fetch_issue;

  // A waiting list access takes the SRAM after three refused cycles, so fetch cannot starve it.
  assign fetch_wants = (fetch_remaining != 9'd0) & (reads_outstanding < 3'(BUFFER_DEPTH));
  assign access_turn = access_pending & (~fetch_wants | (access_wait == 2'd3));
  assign fetch_issue = fetch_wants & ~access_turn;

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_remaining <= 9'd0;
      fetch_address <= 8'd0;
      reads_outstanding <= 3'd0;
      access_pending <= 1'b0;
      access_write <= 1'b0;
      access_wait <= 2'd0;
    end else begin
      if (fetch_start) begin
        fetch_remaining <= fetch_length;
        fetch_address <= 8'd0;
      end else if (fetch_issue) begin
        fetch_remaining <= fetch_remaining - 9'd1;
        fetch_address <= fetch_address + 8'd1;
      end

      reads_outstanding <= reads_outstanding + 3'(fetch_issue) - 3'(entry_take);

      if (list_request) begin
        access_pending <= 1'b1;
        access_write <= list_write;
      end else if (access_turn) begin
        access_pending <= 1'b0;
      end

      if (access_pending & ~access_turn) begin
        access_wait <= access_wait + 2'd1;
      end else begin
        access_wait <= 2'd0;
      end
    end
  end

  // SRAM

  logic        sram_enable;
  logic        sram_write_enable;
  logic [7:0]  sram_address;
  logic [15:0] sram_write_data;
  logic [15:0] sram_read_data;

  always_ff @(posedge clk) begin
    if (clear) begin
      sram_enable <= 1'b0;
      sram_write_enable <= 1'b0;
    end else begin
      sram_enable <= fetch_issue | access_turn;
      sram_write_enable <= access_turn & access_write;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= access_turn ? list_index : fetch_address;
    sram_write_data <= list_write_data;
  end

  xeng_sram_1p u_sram (
      .clk         (clk),
      .enable      (sram_enable),
      .write_enable(sram_write_enable),
      .address     (sram_address),
      .write_data  (sram_write_data),
      .read_data   (sram_read_data)
  );

  // READ CAPTURE

  logic        issued_fetch;
  logic        issued_access;
  logic        reading_fetch;
  logic        reading_access;
  logic        captured_fetch;
  logic [15:0] read_capture;

  always_ff @(posedge clk) begin
    if (clear) begin
      issued_fetch <= 1'b0;
      issued_access <= 1'b0;
      reading_fetch <= 1'b0;
      reading_access <= 1'b0;
      captured_fetch <= 1'b0;
      list_done <= 1'b0;
    end else begin
      issued_fetch <= fetch_issue;
      issued_access <= access_turn;
      reading_fetch <= issued_fetch;
      reading_access <= issued_access;
      captured_fetch <= reading_fetch;
      list_done <= reading_access;
    end
  end

  always_ff @(posedge clk) begin
    read_capture <= sram_read_data;
  end

  assign list_read_data = read_capture;

  // ENTRY BUFFER

  logic [BUFFER_DEPTH-1:0] buffer_valid;
  logic [BUFFER_DEPTH-1:0] kept_valid;
  logic [BUFFER_DEPTH-1:0] push_here;
  logic [9:0]              buffer_stations[BUFFER_DEPTH];

  assign kept_valid = entry_take ? (buffer_valid >> 1) : buffer_valid;
  assign push_here = {BUFFER_DEPTH{captured_fetch}} & ~kept_valid & {kept_valid[BUFFER_DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (clear) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= kept_valid | push_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
      if (push_here[slot]) begin
        buffer_stations[slot] <= read_capture[9:0];
      end else if (entry_take && slot < BUFFER_DEPTH - 1) begin
        buffer_stations[slot] <= buffer_stations[slot+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear | fetch_start) begin
      entry_index <= 8'd0;
    end else if (entry_take) begin
      entry_index <= entry_index + 8'd1;
    end
  end

  assign entry_valid = buffer_valid[0];
  assign entry_station_a = buffer_stations[0][4:0];
  assign entry_station_b = buffer_stations[0][9:5];

endmodule
