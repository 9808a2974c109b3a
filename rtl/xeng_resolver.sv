// Conflict resolver that splits word pairs into bank reads and issues one read per bank a cycle.
module xeng_resolver #(
    parameter int QUEUE_DEPTH = 12,
    parameter int PAIR_ENTRIES = 12,
    localparam int ENTRY_BITS = $clog2(PAIR_ENTRIES),
    localparam int TAG_BITS = ENTRY_BITS + 4
) (
    input  logic                    clk,
    input  logic                    reset_n,
    input  logic                    scan_en,

    // OFFERS
    input  logic [3:0]              offer_valid,
    input  logic [31:0]             offer_bank_a,      // one-hot per lane
    input  logic [31:0]             offer_bank_b,      // one-hot per lane
    input  logic [31:0]             offer_address_a,
    input  logic [31:0]             offer_address_b,
    input  logic [3:0]              offer_auto,
    input  logic [3:0]              offer_double,      // A and B reads on one queue
    input  logic [4*ENTRY_BITS-1:0] offer_entry,
    output logic [3:0]              offer_accept,

    // ISSUE (E1)
    output logic [7:0]              bank_read_enable,
    output logic [63:0]             bank_read_address,
    output logic [8*TAG_BITS-1:0]   issue_tag          // {role B, role A, entry, lane}
);

  localparam int READ_BITS = TAG_BITS + 8;
  localparam int CLASS_DEPTH = QUEUE_DEPTH / 3;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // Each queue is split into three classes by position mod 3, so the up to three writes of a
  // cycle always land in different classes.
  if (QUEUE_DEPTH % 3 != 0 || QUEUE_DEPTH < 6) begin : g_depth_check
    $error("QUEUE_DEPTH must be a multiple of 3, at least 6");
  end

  // DEMAND OF EACH OFFER
  logic [7:0] demand_one [4];
  logic [7:0] demand_two [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_demand
    assign demand_one[lane] = offer_valid[lane] ? (offer_bank_a[8*lane+:8] | offer_bank_b[8*lane+:8]) : 8'h00;
    assign demand_two[lane] = offer_valid[lane] & offer_double[lane] ? offer_bank_a[8*lane+:8] : 8'h00;
  end

  // ACCEPT
  // Room is a three-level thermometer per queue, min(free places, 3), and each offer takes its
  // reads off the room that the offers before it left. All four starting lanes are evaluated at
  // once and the rotation only selects a result, so it is not on the chain.
  logic [3:0] rotate;                                // one-hot starting lane
  logic [7:0] room [3];
  logic [3:0] accept_from [4];
  logic [7:0] count_from [4][3];                     // reads taken per queue, as a thermometer

  for (genvar start = 0; start < 4; start++) begin : g_chain
    always_comb begin
      logic [7:0] left [3];
      logic [7:0] count [3];
      logic [7:0] used_one;
      logic [7:0] used_two;
      logic ok;
      logic [1:0] lane;

      left = room;
      count[0] = 8'h00;
      count[1] = 8'h00;
      count[2] = 8'h00;
      accept_from[start] = 4'b0000;
      for (int order = 0; order < 4; order++) begin
        lane = 2'(start + order);
        ok = offer_valid[lane] & ~(|(demand_one[lane] & ~left[0])) & ~(|(demand_two[lane] & ~left[1]));
        used_one = ok ? demand_one[lane] : 8'h00;
        used_two = ok ? demand_two[lane] : 8'h00;
        accept_from[start][lane] = ok;
        left[0] = (used_two & left[2]) | (used_one & ~used_two & left[1]) | (~used_one & left[0]);
        left[1] = (used_one & ~used_two & left[2]) | (~used_one & left[1]);
        left[2] = ~used_one & left[2];
        count[2] = (used_two & count[0]) | (used_one & ~used_two & count[1]) | (~used_one & count[2]);
        count[1] = used_two | (used_one & count[0]) | count[1];
        count[0] = used_one | count[0];
      end
      count_from[start] = count;
    end
  end

  logic [7:0] taken [3];

  always_comb begin
    offer_accept = 4'b0000;
    taken[0] = 8'h00;
    taken[1] = 8'h00;
    taken[2] = 8'h00;
    for (int start = 0; start < 4; start++) begin
      if (rotate[start]) begin
        offer_accept = offer_accept | accept_from[start];
        for (int level = 0; level < 3; level++) begin
          taken[level] = taken[level] | count_from[start][level];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rotate <= 4'b0001;
    end else begin
      rotate <= {rotate[2:0], rotate[3]};
    end
  end

  // ACCEPTED OFFERS
  // The queues are written one cycle after the accept, from a copy of the offers, so the accept
  // chain ends at the room flags and the generators.
  logic [3:0] written_rotate;
  logic [3:0] written_valid;
  logic [7:0] written_bank_a [4];
  logic [7:0] written_bank_b [4];
  logic [READ_BITS-1:0] written_read_a [4];
  logic [READ_BITS-1:0] written_read_b [4];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      written_valid <= 4'b0000;
    end else begin
      written_valid <= offer_accept;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_written
    logic [1:0] role_a;
    logic [1:0] role_b;
    logic [ENTRY_BITS-1:0] entry;

    // An autocorrelation word is one read that fills both halves of its pairing entry.
    assign role_a = offer_auto[lane] ? 2'b11 : 2'b01;
    assign role_b = offer_auto[lane] ? 2'b00 : 2'b10;
    assign entry = offer_entry[ENTRY_BITS*lane+:ENTRY_BITS];

    always_ff @(posedge clk) begin
      written_bank_a[lane] <= offer_bank_a[8*lane+:8];
      written_bank_b[lane] <= offer_auto[lane] ? 8'h00 : offer_bank_b[8*lane+:8];
      written_read_a[lane] <= {role_a, entry, 2'(lane), offer_address_a[8*lane+:8]};
      written_read_b[lane] <= {role_b, entry, 2'(lane), offer_address_b[8*lane+:8]};
    end
  end

  always_ff @(posedge clk) begin
    written_rotate <= rotate;
  end

  // BANK QUEUES
  for (genvar bank = 0; bank < 8; bank++) begin : g_queue
    logic [READ_BITS-1:0] bus [3];                   // first, second and third write of the cycle
    logic [2:0] write_count;                         // thermometer
    logic [READ_BITS-1:0] class_bus [3];
    logic [2:0] class_write;
    logic [2:0] tail_phase;                          // one-hot position mod 3
    logic [2:0] head_phase;
    logic [CLASS_DEPTH-1:0] class_tail [3];          // one-hot
    logic [CLASS_DEPTH-1:0] class_head [3];
    logic [READ_BITS-1:0] class_read [3];
    logic [READ_BITS-1:0] head_read;
    logic [COUNT_BITS-1:0] occupancy;
    logic [COUNT_BITS-1:0] base;
    logic pop;
    logic stored_empty;                              // every queued read is still in the write stage
    logic [2:0] fits [4];

    // Write buses in rotation order, A before B within a lane
    always_comb begin
      logic [2:0] position;
      logic [1:0] lane;
      bus[0] = '0;
      bus[1] = '0;
      bus[2] = '0;
      position = 3'b001;
      for (int start = 0; start < 4; start++) begin
        for (int order = 0; order < 4; order++) begin
          lane = 2'(start + order);
          if (written_rotate[start] && written_valid[lane] && written_bank_a[lane][bank]) begin
            for (int slot = 0; slot < 3; slot++) begin
              if (position[slot]) begin
                bus[slot] = written_read_a[lane];
              end
            end
            position = {position[1:0], 1'b0};
          end
          if (written_rotate[start] && written_valid[lane] && written_bank_b[lane][bank]) begin
            for (int slot = 0; slot < 3; slot++) begin
              if (position[slot]) begin
                bus[slot] = written_read_b[lane];
              end
            end
            position = {position[1:0], 1'b0};
          end
        end
      end
    end

    // The k-th write of the cycle goes to class (tail + k) mod 3.
    always_comb begin
      for (int class_index = 0; class_index < 3; class_index++) begin
        class_bus[class_index] = '0;
        class_write[class_index] = 1'b0;
        for (int slot = 0; slot < 3; slot++) begin
          if (tail_phase[(class_index + 3 - slot) % 3]) begin
            class_bus[class_index] = bus[slot];
            class_write[class_index] = write_count[slot];
          end
        end
      end
    end

    for (genvar class_index = 0; class_index < 3; class_index++) begin : g_class
      logic [READ_BITS-1:0] stored [CLASS_DEPTH];

      for (genvar position = 0; position < CLASS_DEPTH; position++) begin : g_entry
        logic entry_clk;
        logic [READ_BITS-1:0] stored_q;

        xeng_clock_gate u_gate (
            .clk        (clk),
            .enable     (class_write[class_index] & class_tail[class_index][position]),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          stored_q <= class_bus[class_index];
        end

        assign stored[position] = stored_q;
      end

      always_comb begin
        class_read[class_index] = '0;
        for (int position = 0; position < CLASS_DEPTH; position++) begin
          if (class_head[class_index][position]) begin
            class_read[class_index] = class_read[class_index] | stored[position];
          end
        end
      end

      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          class_tail[class_index] <= CLASS_DEPTH'(1);
          class_head[class_index] <= CLASS_DEPTH'(1);
        end else begin
          if (class_write[class_index]) begin
            class_tail[class_index] <= {class_tail[class_index][CLASS_DEPTH-2:0], class_tail[class_index][CLASS_DEPTH-1]};
          end
          if (pop && head_phase[class_index]) begin
            class_head[class_index] <= {class_head[class_index][CLASS_DEPTH-2:0], class_head[class_index][CLASS_DEPTH-1]};
          end
        end
      end
    end

    always_comb begin
      head_read = '0;
      for (int class_index = 0; class_index < 3; class_index++) begin
        if (head_phase[class_index]) begin
          head_read = head_read | class_read[class_index];
        end
      end
    end

    // Room flags for the next cycle, precomputed for zero to three accepted reads
    assign pop = occupancy != '0;
    assign base = occupancy - COUNT_BITS'(pop);
    for (genvar writes = 0; writes < 4; writes++) begin : g_fits
      for (genvar level = 0; level < 3; level++) begin : g_level
        assign fits[writes][level] = base <= COUNT_BITS'(QUEUE_DEPTH - 1 - level - writes);
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        occupancy <= '0;
        write_count <= 3'b000;
        stored_empty <= 1'b1;
        tail_phase <= 3'b001;
        head_phase <= 3'b001;
        room[0][bank] <= 1'b1;
        room[1][bank] <= 1'b1;
        room[2][bank] <= 1'b1;
        bank_read_enable[bank] <= 1'b0;
      end else begin
        occupancy <= base + COUNT_BITS'(taken[0][bank]) + COUNT_BITS'(taken[1][bank]) + COUNT_BITS'(taken[2][bank]);
        write_count <= {taken[2][bank], taken[1][bank], taken[0][bank]};
        stored_empty <= base == '0;
        if (write_count[2]) begin
          tail_phase <= tail_phase;
        end else if (write_count[1]) begin
          tail_phase <= {tail_phase[0], tail_phase[2:1]};
        end else if (write_count[0]) begin
          tail_phase <= {tail_phase[1:0], tail_phase[2]};
        end
        if (pop) begin
          head_phase <= {head_phase[1:0], head_phase[2]};
        end
        for (int level = 0; level < 3; level++) begin
          room[level][bank] <= taken[2][bank] ? fits[3][level] : (taken[1][bank] ? fits[2][level] : (taken[0][bank] ? fits[1][level] : fits[0][level]));
        end
        bank_read_enable[bank] <= pop;
      end
    end

    // ISSUE
    // A read whose queue held nothing else issues from the write stage in the cycle it is written.
    always_ff @(posedge clk) begin
      if (stored_empty) begin
        bank_read_address[8*bank+:8] <= bus[0][7:0];
        issue_tag[TAG_BITS*bank+:TAG_BITS] <= bus[0][READ_BITS-1:8];
      end else begin
        bank_read_address[8*bank+:8] <= head_read[7:0];
        issue_tag[TAG_BITS*bank+:TAG_BITS] <= head_read[READ_BITS-1:8];
      end
    end
  end

endmodule
