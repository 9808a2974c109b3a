// Conflict resolver that splits word pairs into bank reads and issues one read per bank a cycle.
module xeng_resolver #(
    parameter int QUEUE_DEPTH = 16,
    parameter int PAIR_ENTRIES = 12,
    localparam int ENTRY_BITS = $clog2(PAIR_ENTRIES),
    localparam int TAG_BITS = ENTRY_BITS + 4
) (
    input  logic                    clk,
    input  logic                    reset_n,
    input  logic                    scan_en,

    // OFFERS
    input  logic [3:0]              offer_valid,
    input  logic [31:0]             offer_bank_a,
    input  logic [31:0]             offer_bank_b,
    input  logic [31:0]             offer_address_a,
    input  logic [31:0]             offer_address_b,
    input  logic [3:0]              offer_auto,
    input  logic [4*ENTRY_BITS-1:0] offer_entry,
    output logic [3:0]              offer_accept,

    // ISSUE (E1)
    output logic [7:0]              bank_read_enable,
    output logic [63:0]             bank_read_address,
    output logic [8*TAG_BITS-1:0]   issue_tag          // {role B, role A, entry, lane}
);

  localparam int READ_BITS = TAG_BITS + 8;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // READS OF EACH OFFER
  logic [READ_BITS-1:0] read_a [4];
  logic [READ_BITS-1:0] read_b [4];
  logic [7:0] bank_a [4];
  logic [7:0] demand_one [4];
  logic [7:0] demand_two [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_offer
    logic [1:0] role_a;
    logic [ENTRY_BITS-1:0] entry;

    // An autocorrelation word is one read that fills both halves of its pairing entry.
    assign role_a = offer_auto[lane] ? 2'b11 : 2'b01;
    assign entry = offer_entry[ENTRY_BITS*lane+:ENTRY_BITS];
    assign read_a[lane] = {role_a, entry, 2'(lane), offer_address_a[8*lane+:8]};
    assign read_b[lane] = {2'b10, entry, 2'(lane), offer_address_b[8*lane+:8]};
    assign bank_a[lane] = offer_bank_a[8*lane+:8];
    assign demand_one[lane] = offer_valid[lane] ? (offer_bank_a[8*lane+:8] | offer_bank_b[8*lane+:8]) : 8'h00;
    assign demand_two[lane] = (offer_valid[lane] & ~offer_auto[lane]) ? (offer_bank_a[8*lane+:8] & offer_bank_b[8*lane+:8]) : 8'h00;
  end

  // ACCEPT
  // Room is kept as a two-bit thermometer per queue, min(free places, 2) less the reads already
  // accepted this cycle, so each lane's check is one AND-OR level over the eight queues.
  logic [1:0] rotate;
  logic [7:0] room_one;
  logic [7:0] room_two;
  logic [7:0] first_to_port_zero [4];
  logic [7:0] first_to_port_one [4];
  logic [7:0] second_to_port_one [4];
  logic [7:0] write_one;
  logic [7:0] write_two;

  always_comb begin
    logic [7:0] left_one;
    logic [7:0] left_two;
    logic [7:0] taken_one;
    logic [7:0] taken_two;
    logic [1:0] lane;
    logic [7:0] used;
    logic [7:0] used_two;
    logic ok;

    left_one = room_one;
    left_two = room_two;
    taken_one = 8'h00;
    taken_two = 8'h00;
    offer_accept = 4'b0000;
    for (int lane_index = 0; lane_index < 4; lane_index++) begin
      first_to_port_zero[lane_index] = 8'h00;
      first_to_port_one[lane_index] = 8'h00;
      second_to_port_one[lane_index] = 8'h00;
    end

    for (int order = 0; order < 4; order++) begin
      lane = rotate + 2'(order);
      ok = offer_valid[lane] & ~(|((demand_one[lane] & ~left_one) | (demand_two[lane] & ~left_two)));
      used = ok ? demand_one[lane] : 8'h00;
      used_two = ok ? demand_two[lane] : 8'h00;
      offer_accept[lane] = ok;
      first_to_port_zero[lane] = used & ~taken_one;
      first_to_port_one[lane] = used & taken_one;
      second_to_port_one[lane] = used_two;
      taken_two = taken_two | (used & taken_one) | used_two;
      taken_one = taken_one | used;
      left_one = (left_one & ~used) | (used & ~demand_two[lane] & left_two);
      left_two = left_two & ~used;
    end

    write_one = taken_one;
    write_two = taken_two;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rotate <= 2'd0;
    end else begin
      rotate <= rotate + 2'd1;
    end
  end

  // BANK QUEUES
  // Each queue is split by position parity, so the first and second write of a cycle always land
  // in different halves and every entry has one data bus and its own clock gate.
  for (genvar bank = 0; bank < 8; bank++) begin : g_queue
    logic [COUNT_BITS-1:0] occupancy;
    logic [POINTER_BITS-1:0] head;
    logic [POINTER_BITS-1:0] tail;
    logic [POINTER_BITS-1:0] tail_plus_one;
    logic [POINTER_BITS-1:0] tail_plus_two;
    logic [POINTER_BITS-1:0] head_plus_one;
    logic [READ_BITS-1:0] bus [2];
    logic [READ_BITS-1:0] storage [QUEUE_DEPTH];
    logic [COUNT_BITS-1:0] base;
    logic pop;
    logic [2:0] fits_one;
    logic [2:0] fits_two;

    assign tail_plus_one = (tail == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : tail + 1'b1;
    assign tail_plus_two = (tail_plus_one == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : tail_plus_one + 1'b1;
    assign head_plus_one = (head == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : head + 1'b1;

    // Write buses, selected per parity
    always_comb begin
      bus[0] = '0;
      bus[1] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        logic [1:0] select_a;
        logic [1:0] select_b;
        select_a[0] = first_to_port_zero[lane][bank] & bank_a[lane][bank];
        select_b[0] = first_to_port_zero[lane][bank] & ~bank_a[lane][bank];
        select_a[1] = first_to_port_one[lane][bank] & bank_a[lane][bank];
        select_b[1] = (first_to_port_one[lane][bank] & ~bank_a[lane][bank]) | second_to_port_one[lane][bank];
        for (int parity = 0; parity < 2; parity++) begin
          if (select_a[parity ^ int'(tail[0])]) begin
            bus[parity] = bus[parity] | read_a[lane];
          end
          if (select_b[parity ^ int'(tail[0])]) begin
            bus[parity] = bus[parity] | read_b[lane];
          end
        end
      end
    end

    for (genvar position = 0; position < QUEUE_DEPTH; position++) begin : g_entry
      logic write;
      logic entry_clk;
      logic [READ_BITS-1:0] stored;

      assign write = (write_one[bank] & (tail == POINTER_BITS'(position))) | (write_two[bank] & (tail_plus_one == POINTER_BITS'(position)));

      xeng_clock_gate u_gate (
          .clk        (clk),
          .enable     (write),
          .test_enable(scan_en),
          .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= bus[position % 2];
      end

      assign storage[position] = stored;
    end

    // Room flags for the next cycle, precomputed for zero, one and two writes
    assign pop = occupancy != '0;
    assign base = occupancy - COUNT_BITS'(pop);
    for (genvar writes = 0; writes < 3; writes++) begin : g_fits
      assign fits_one[writes] = base <= COUNT_BITS'(QUEUE_DEPTH - 1 - writes);
      assign fits_two[writes] = base <= COUNT_BITS'(QUEUE_DEPTH - 2 - writes);
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        occupancy <= '0;
        head <= '0;
        tail <= '0;
        room_one[bank] <= 1'b1;
        room_two[bank] <= 1'b1;
        bank_read_enable[bank] <= 1'b0;
      end else begin
        occupancy <= base + COUNT_BITS'(write_one[bank]) + COUNT_BITS'(write_two[bank]);
        if (pop) begin
          head <= head_plus_one;
        end
        if (write_two[bank]) begin
          tail <= tail_plus_two;
        end else if (write_one[bank]) begin
          tail <= tail_plus_one;
        end
        room_one[bank] <= write_two[bank] ? fits_one[2] : (write_one[bank] ? fits_one[1] : fits_one[0]);
        room_two[bank] <= write_two[bank] ? fits_two[2] : (write_one[bank] ? fits_two[1] : fits_two[0]);
        bank_read_enable[bank] <= pop;
      end
    end

    // ISSUE
    always_ff @(posedge clk) begin
      bank_read_address[8*bank+:8] <= storage[head][7:0];
      issue_tag[TAG_BITS*bank+:TAG_BITS] <= storage[head][READ_BITS-1:8];
    end
  end

endmodule
