// Fill sequencing, the slot table and one word-pair generator for each lane.
module xeng_slots #(
    parameter int BASELINES_IN_FLIGHT = 12,
    parameter int QUEUE_DEPTH = 12,
    parameter int PAIR_ENTRIES = 12,
    localparam int SLOTS = BASELINES_IN_FLIGHT,
    localparam int LANE_SLOTS = BASELINES_IN_FLIGHT / 4,
    localparam int SLOT_BITS = $clog2(LANE_SLOTS),
    localparam int ENTRY_BITS = $clog2(PAIR_ENTRIES)
) (
    input  logic                      clk,
    input  logic                      reset_n,
    input  logic                      clear,
    input  logic                      scan_en,

    // CONTROL
    input  logic                      run,
    input  logic [8:0]                list_length,
    output logic                      idle,
    output logic                      fill_done,

    // BUFFER HALVES
    input  logic                      fill_ready,
    output logic                      fill_take,
    output logic                      fill_release,

    // FETCH
    output logic                      fetch_start,
    output logic [8:0]                fetch_length,
    input  logic                      entry_valid,
    output logic                      entry_ready,
    input  logic [7:0]                entry_index,
    input  logic [4:0]                entry_station_a,
    input  logic [4:0]                entry_station_b,

    // OFFERS
    output logic [3:0]                offer_valid,
    output logic [31:0]               offer_bank_a,      // one-hot per lane
    output logic [31:0]               offer_bank_b,      // one-hot per lane
    output logic [31:0]               offer_address_a,
    output logic [31:0]               offer_address_b,
    output logic [3:0]                offer_auto,
    output logic [3:0]                offer_double,      // A and B reads on one queue
    output logic [4*ENTRY_BITS-1:0]   offer_entry,
    input  logic [3:0]                offer_accept,

    // PAIRING ENTRIES
    output logic [3:0]                reserve_valid,
    output logic [4*ENTRY_BITS-1:0]   reserve_entry,
    output logic [4*SLOT_BITS-1:0]    reserve_slot,
    input  logic [3:0]                release_valid,
    input  logic [4*ENTRY_BITS-1:0]   release_entry,

    // DUMP
    output logic [SLOTS-1:0]          slot_busy,
    output logic [8*SLOTS-1:0]        slot_fill,
    output logic [8*SLOTS-1:0]        slot_index,
    output logic                      fetch_busy,
    output logic [7:0]                fetch_fill,
    output logic [7:0]                next_fill,
    input  logic [SLOTS-1:0]          slot_free,
    input  logic                      dump_empty,
    input  logic                      last_taken
);

  // A half is released this many cycles after the last read of its fill entered a queue: up to
  // QUEUE_DEPTH - 1 reads ahead of it, then issue, SRAM access and read capture.
  localparam int RELEASE_DELAY = QUEUE_DEPTH + 2;
  localparam int TIMER_BITS = $clog2(RELEASE_DELAY + 1);

  // FILL SEQUENCING
  logic [8:0] fetch_remaining;
  logic       fetch_half;
  logic       take_half;
  logic       release_half;
  logic [1:0] taken;
  logic [1:0] reads_pending;
  logic [1:0] timer_zero;
  logic       start;
  logic       release_now;
  logic [1:0] done_count;
  logic [2:0] done_total;
  logic       empty_start;

  assign start = run & fill_ready & (fetch_remaining == 9'd0) & ~fill_take;
  assign release_now = taken[release_half] & ~reads_pending[release_half] & timer_zero[release_half];
  assign empty_start = start & (list_length == 9'd0);
  assign done_total = {1'b0, done_count} + {2'b00, last_taken} + {2'b00, empty_start};

  logic take_entry;

  // Fetch sequencing, the busy slots and IDLE are cleared at clock edges, because they feed the
  // list unit and the list write decision.
  always_ff @(posedge clk) begin
    if (clear) begin
      fill_take <= 1'b0;
      fetch_start <= 1'b0;
      fetch_length <= 9'd0;
      fetch_remaining <= 9'd0;
      fetch_fill <= 8'd0;
      fetch_half <= 1'b0;
      next_fill <= 8'd0;
      take_half <= 1'b0;
      release_half <= 1'b0;
      taken <= 2'b00;
      fill_release <= 1'b0;
      done_count <= 2'd0;
      fill_done <= 1'b0;
    end else begin
      fill_take <= start;
      fetch_start <= start;
      fill_release <= release_now;

      if (start) begin
        fetch_length <= list_length;
        fetch_remaining <= list_length;
        fetch_fill <= next_fill;
        fetch_half <= take_half;
        next_fill <= next_fill + 8'd1;
        take_half <= ~take_half;
      end else if (take_entry) begin
        fetch_remaining <= fetch_remaining - 9'd1;
      end

      if (release_now) begin
        release_half <= ~release_half;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (start && take_half == buffer[0]) begin
          taken[buffer] <= 1'b1;
        end else if (release_now && release_half == buffer[0]) begin
          taken[buffer] <= 1'b0;
        end
      end

      fill_done <= done_total != 3'd0;
      done_count <= 2'(done_total - {2'b00, done_total != 3'd0});
    end
  end

  assign fetch_busy = fetch_remaining != 9'd0;

  // SLOT TABLE
  logic [4:0] station_a [SLOTS];
  logic [4:0] station_b [SLOTS];
  logic [7:0] index [SLOTS];
  logic [7:0] fill [SLOTS];
  logic       half [SLOTS];
  logic [4:0] pointer [SLOTS];
  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] assign_slot;
  logic [SLOTS-1:0] advance;
  logic [SLOTS-1:0] active;
  logic [7:0] slot_bank_a [SLOTS];
  logic [7:0] slot_bank_b [SLOTS];
  logic [SLOTS-1:0] slot_auto;
  logic [SLOTS-1:0] slot_double;

  always_comb begin
    assign_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!busy[slot]) begin
        assign_slot = '0;
        assign_slot[slot] = 1'b1;
      end
    end
  end

  assign entry_ready = ~(&busy) & fetch_busy;
  assign take_entry = entry_valid & entry_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      busy <= '0;
    end else begin
      busy <= (busy | (take_entry ? assign_slot : '0)) & ~slot_free;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic load;
    logic step;
    logic load_clk;
    logic step_clk;
    logic [4:0] station_a_q;
    logic [4:0] station_b_q;
    logic [7:0] index_q;
    logic [7:0] fill_q;
    logic half_q;
    logic [4:0] pointer_q;
    logic [5:0] pairs_left_q;
    logic more_q;
    logic [7:0] bank_a_q;
    logic [7:0] bank_b_q;
    logic auto_q;
    logic double_q;

    assign load = take_entry & assign_slot[slot];
    assign step = load | advance[slot];

    xeng_clock_gate u_load_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (load_clk)
    );

    xeng_clock_gate u_step_gate (
        .clk        (clk),
        .enable     (step),
        .test_enable(scan_en),
        .gated_clk  (step_clk)
    );

    always_ff @(posedge load_clk) begin
      station_a_q <= entry_station_a;
      station_b_q <= entry_station_b;
      index_q <= entry_index;
      fill_q <= fetch_fill;
      half_q <= fetch_half;
      auto_q <= entry_station_a == entry_station_b;
      double_q <= (entry_station_a[2:0] == entry_station_b[2:0]) & (entry_station_a[4:3] != entry_station_b[4:3]);
    end

    // A baseline starts at word index mod 8 so that slots filled together read different banks.
    // The banks of the next word pair are kept one-hot and turn by one bank a step, so the
    // generator only selects them.
    always_ff @(posedge step_clk) begin
      if (load) begin
        pointer_q <= {2'b00, entry_index[2:0]};
        pairs_left_q <= 6'd32;
        more_q <= 1'b1;
        bank_a_q <= 8'(1) << (entry_station_a[2:0] + entry_index[2:0]);
        bank_b_q <= 8'(1) << (entry_station_b[2:0] + entry_index[2:0]);
      end else begin
        pointer_q <= pointer_q + 5'd1;
        pairs_left_q <= pairs_left_q - 6'd1;
        more_q <= pairs_left_q != 6'd1;
        bank_a_q <= {bank_a_q[6:0], bank_a_q[7]};
        bank_b_q <= {bank_b_q[6:0], bank_b_q[7]};
      end
    end

    assign station_a[slot] = station_a_q;
    assign station_b[slot] = station_b_q;
    assign index[slot] = index_q;
    assign fill[slot] = fill_q;
    assign half[slot] = half_q;
    assign pointer[slot] = pointer_q;

    assign slot_bank_a[slot] = bank_a_q;
    assign slot_bank_b[slot] = bank_b_q;
    assign slot_auto[slot] = auto_q;
    assign slot_double[slot] = double_q;
    assign active[slot] = busy[slot] & more_q;
    assign slot_fill[8*slot+:8] = fill[slot];
    assign slot_index[8*slot+:8] = index[slot];
  end

  assign slot_busy = busy;

  // GENERATORS
  logic [3:0] load_offer;
  logic [3:0] offer_half;
  logic [PAIR_ENTRIES-1:0] entry_free [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_generator
    logic [LANE_SLOTS-1:0] lane_active;
    logic [SLOT_BITS-1:0] last_slot;
    logic [SLOT_BITS-1:0] choice;
    logic [PAIR_ENTRIES-1:0] released;
    logic [PAIR_ENTRIES-1:0] available;
    logic [ENTRY_BITS-1:0] new_entry;
    logic [1:0] new_group_a;
    logic [1:0] new_group_b;
    logic [4:0] new_pointer;
    logic new_half;
    logic [7:0] new_bank_a;
    logic [7:0] new_bank_b;
    logic new_auto;
    logic new_double;
    logic offer_clk;
    logic [7:0] bank_a_q;
    logic [7:0] bank_b_q;
    logic [7:0] address_a_q;
    logic [7:0] address_b_q;
    logic auto_q;
    logic double_q;
    logic [ENTRY_BITS-1:0] entry_q;
    logic [SLOT_BITS-1:0] slot_q;

    for (genvar local_slot = 0; local_slot < LANE_SLOTS; local_slot++) begin : g_active
      assign lane_active[local_slot] = active[4*local_slot+lane];
      assign advance[4*local_slot+lane] = load_offer[lane] & (choice == local_slot);
    end

    // Round robin over the lane's slots, starting after the last one served
    always_comb begin
      choice = last_slot;
      for (int last = 0; last < LANE_SLOTS; last++) begin
        if (last_slot == SLOT_BITS'(last)) begin
          for (int step = LANE_SLOTS; step >= 1; step--) begin
            if (lane_active[(last + step) % LANE_SLOTS]) begin
              choice = SLOT_BITS'((last + step) % LANE_SLOTS);
            end
          end
        end
      end
    end

    // An entry released by the lane this cycle can be reserved again at once.
    always_comb begin
      released = '0;
      released[release_entry[ENTRY_BITS*lane+:ENTRY_BITS]] = release_valid[lane];
    end
    assign available = entry_free[lane] | released;

    always_comb begin
      new_entry = '0;
      for (int entry = PAIR_ENTRIES - 1; entry >= 0; entry--) begin
        if (available[entry]) begin
          new_entry = ENTRY_BITS'(entry);
        end
      end
    end

    assign load_offer[lane] = (|lane_active) & (|available) & (~offer_valid[lane] | offer_accept[lane]);

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        entry_free[lane] <= '1;
        last_slot <= '0;
        offer_valid[lane] <= 1'b0;
        reserve_valid[lane] <= 1'b0;
      end else begin
        entry_free[lane] <= available & ~(load_offer[lane] ? (PAIR_ENTRIES'(1) << new_entry) : '0);
        if (load_offer[lane]) begin
          last_slot <= choice;
        end
        offer_valid[lane] <= load_offer[lane] | (offer_valid[lane] & ~offer_accept[lane]);
        reserve_valid[lane] <= load_offer[lane];
      end
    end

    assign new_group_a = station_a[4*int'(choice)+lane][4:3];
    assign new_group_b = station_b[4*int'(choice)+lane][4:3];
    assign new_pointer = pointer[4*int'(choice)+lane];
    assign new_half = half[4*int'(choice)+lane];
    assign new_bank_a = slot_bank_a[4*int'(choice)+lane];
    assign new_bank_b = slot_bank_b[4*int'(choice)+lane];
    assign new_auto = slot_auto[4*int'(choice)+lane];
    assign new_double = slot_double[4*int'(choice)+lane];

    xeng_clock_gate u_offer_gate (
        .clk        (clk),
        .enable     (load_offer[lane]),
        .test_enable(scan_en),
        .gated_clk  (offer_clk)
    );

    always_ff @(posedge offer_clk) begin
      bank_a_q <= new_bank_a;
      bank_b_q <= new_bank_b;
      address_a_q <= {new_half, new_group_a, new_pointer};
      address_b_q <= {new_half, new_group_b, new_pointer};
      auto_q <= new_auto;
      double_q <= new_double;
      entry_q <= new_entry;
      slot_q <= choice;
    end

    assign offer_bank_a[8*lane+:8] = bank_a_q;
    assign offer_bank_b[8*lane+:8] = bank_b_q;
    assign offer_address_a[8*lane+:8] = address_a_q;
    assign offer_address_b[8*lane+:8] = address_b_q;
    assign offer_auto[lane] = auto_q;
    assign offer_double[lane] = double_q;
    assign offer_entry[ENTRY_BITS*lane+:ENTRY_BITS] = entry_q;
    assign reserve_entry[ENTRY_BITS*lane+:ENTRY_BITS] = entry_q;
    assign reserve_slot[SLOT_BITS*lane+:SLOT_BITS] = slot_q;
    assign offer_half[lane] = address_a_q[7];
  end

  // HALF RELEASE
  for (genvar buffer_half = 0; buffer_half < 2; buffer_half++) begin : g_half
    logic [TIMER_BITS-1:0] timer;
    logic [SLOTS-1:0] slot_pending;
    logic fetch_pending;
    logic offer_pending;
    logic accepted;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_pending
      assign slot_pending[slot] = active[slot] & (half[slot] == buffer_half[0]);
    end
    assign fetch_pending = fetch_busy & (fetch_half == buffer_half[0]);
    assign offer_pending = |(offer_valid & (offer_half ^ {4{~buffer_half[0]}}));
    assign accepted = |(offer_valid & offer_accept & (offer_half ^ {4{~buffer_half[0]}}));
    assign reads_pending[buffer_half] = fetch_pending | offer_pending | (|slot_pending);
    assign timer_zero[buffer_half] = timer == '0;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        timer <= '0;
      end else if (accepted) begin
        timer <= TIMER_BITS'(RELEASE_DELAY);
      end else if (timer != '0) begin
        timer <= timer - 1'b1;
      end
    end
  end

  // IDLE
  always_ff @(posedge clk) begin
    if (clear) begin
      idle <= 1'b1;
    end else begin
      idle <= ~run & ~fetch_busy & ~(|busy) & (taken == 2'b00) & dump_empty & (done_count == 2'd0) & ~fill_done & ~fill_take;
    end
  end

endmodule
