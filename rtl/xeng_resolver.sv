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
  // An offer is accepted when each queue that it targets has room for its reads after the reads
  // of every offer before it in this cycle's order, accepted or not. The four checks are then
  // independent, and all four starting lanes are evaluated at once, so the rotation only selects
  // a result.
  logic [3:0] rotate;                                // one-hot starting lane
  logic [7:0] room [3];                              // thermometer of min(free places, 3)
  logic [1:0] room_count [8];
  logic [1:0] need [4][8];                           // reads of each offer on each queue
  logic [3:0] accept_from [4];
  logic [2:0] taken_count [8];
  logic [7:0] taken [3];

  for (genvar bank = 0; bank < 8; bank++) begin : g_room
    assign room_count[bank] = {room[1][bank], (room[0][bank] & ~room[1][bank]) | room[2][bank]};
    for (genvar lane = 0; lane < 4; lane++) begin : g_need
      assign need[lane][bank] = demand_two[lane][bank] ? 2'd2 : {1'b0, demand_one[lane][bank]};
    end
  end

  for (genvar start = 0; start < 4; start++) begin : g_order
    always_comb begin
      logic [3:0] reads_needed;
      logic fits;
      logic [1:0] lane;
      logic [1:0] earlier;

      accept_from[start] = 4'b0000;
      for (int order = 0; order < 4; order++) begin
        lane = 2'(start + order);
        fits = offer_valid[lane];
        for (int bank = 0; bank < 8; bank++) begin
          reads_needed = 4'(need[lane][bank]);
          for (int step = 0; step < order; step++) begin
            earlier = 2'(start + step);
            reads_needed = reads_needed + 4'(need[earlier][bank]);
          end
          if (need[lane][bank] != 2'd0 && reads_needed > 4'(room_count[bank])) begin
            fits = 1'b0;
          end
        end
        accept_from[start][lane] = fits;
      end
    end
  end

  always_comb begin
    offer_accept = 4'b0000;
    for (int start = 0; start < 4; start++) begin
      if (rotate[start]) begin
        offer_accept = offer_accept | accept_from[start];
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      taken_count[bank] = 3'd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (offer_accept[lane]) begin
          taken_count[bank] = taken_count[bank] + 3'(need[lane][bank]);
        end
      end
      taken[0][bank] = taken_count[bank] >= 3'd1;
      taken[1][bank] = taken_count[bank] >= 3'd2;
      taken[2][bank] = taken_count[bank] >= 3'd3;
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
    logic [2:0] write_count;                         // thermometer
    logic [READ_BITS-1:0] class_bus [3];
    logic [2:0] class_write;
    logic [2:0] tail_phase;                          // one-hot position mod 3
    logic [2:0] head_phase;
    logic [CLASS_DEPTH-1:0] class_tail [3];          // one-hot
    logic [CLASS_DEPTH-1:0] class_head [3];
    logic [READ_BITS-1:0] class_read [3];
    logic [READ_BITS-1:0] head_read;
    logic [COUNT_BITS-1:0] stored;                   // reads written and not yet issued
    logic [COUNT_BITS-1:0] base;                     // reads written after this cycle's issue
    logic pop;
    logic stored_empty;

    // WRITE STAGE
    // Read r is the A (even r) or B (odd r) read of lane r / 2. Its rank among this cycle's
    // writes counts the valid reads ahead of it in rotation order, A ahead of B within a lane,
    // and the k-th write goes to class (tail + k) mod 3. Every rank is formed side by side from
    // the registered offers, so the write path is a few levels of AND-OR.
    logic [7:0] write_valid;
    logic [READ_BITS-1:0] write_read [8];
    logic [1:0] rank [8];
    logic [READ_BITS-1:0] first_read;

    for (genvar lane = 0; lane < 4; lane++) begin : g_read
      assign write_valid[2*lane] = written_valid[lane] & written_bank_a[lane][bank];
      assign write_valid[2*lane+1] = written_valid[lane] & written_bank_b[lane][bank];
      assign write_read[2*lane] = written_read_a[lane];
      assign write_read[2*lane+1] = written_read_b[lane];
    end

    always_comb begin
      logic [2:0] count;
      for (int read = 0; read < 8; read++) begin
        rank[read] = 2'd0;
      end
      for (int start = 0; start < 4; start++) begin
        for (int read = 0; read < 8; read++) begin
          count = 3'd0;
          for (int other = 0; other < 8; other++) begin
            if (((other / 2 - start + 4) % 4 < (read / 2 - start + 4) % 4) || (other / 2 == read / 2 && other < read)) begin
              count = count + 3'(write_valid[other]);
            end
          end
          if (written_rotate[start]) begin
            rank[read] = rank[read] | count[1:0];
          end
        end
      end
    end

    always_comb begin
      first_read = '0;
      for (int class_index = 0; class_index < 3; class_index++) begin
        class_bus[class_index] = '0;
        class_write[class_index] = 1'b0;
      end
      for (int read = 0; read < 8; read++) begin
        if (write_valid[read] && rank[read] == 2'd0) begin
          first_read = first_read | write_read[read];
        end
        for (int class_index = 0; class_index < 3; class_index++) begin
          if (write_valid[read] && ((rank[read] == 2'd0 && tail_phase[class_index])
                                    || (rank[read] == 2'd1 && tail_phase[(class_index + 2) % 3])
                                    || (rank[read] == 2'd2 && tail_phase[(class_index + 1) % 3]))) begin
            class_bus[class_index] = class_bus[class_index] | write_read[read];
            class_write[class_index] = 1'b1;
          end
        end
      end
    end

    for (genvar class_index = 0; class_index < 3; class_index++) begin : g_class
      logic [READ_BITS-1:0] class_entry [CLASS_DEPTH];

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

        assign class_entry[position] = stored_q;
      end

      always_comb begin
        class_read[class_index] = '0;
        for (int position = 0; position < CLASS_DEPTH; position++) begin
          if (class_head[class_index][position]) begin
            class_read[class_index] = class_read[class_index] | class_entry[position];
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

    // ROOM FOR THE NEXT CYCLE
    // Room is counted as if every offered read had been accepted, refused ones included, so it
    // follows from the offers and not from the accept. The refused reads leave the count in the
    // next cycle, because the write stage takes only the accepted ones. The queue holds the
    // stored reads and those in the write stage, and the accept reaches neither count.
    logic [3:0] demanded;
    logic [2:0] fits [5];

    assign stored_empty = stored == '0;
    assign pop = ~stored_empty | write_count[0];
    assign base = stored + COUNT_BITS'(write_count[0]) + COUNT_BITS'(write_count[1]) + COUNT_BITS'(write_count[2]) - COUNT_BITS'(pop);

    always_comb begin
      demanded = 4'd0;
      for (int lane = 0; lane < 4; lane++) begin
        demanded = demanded + 4'(need[lane][bank]);
      end
    end

    for (genvar writes = 0; writes < 5; writes++) begin : g_fits
      for (genvar level = 0; level < 3; level++) begin : g_level
        if (QUEUE_DEPTH - 1 - level - writes >= 0) begin : g_possible
          assign fits[writes][level] = base <= COUNT_BITS'(QUEUE_DEPTH - 1 - level - writes);
        end else begin : g_impossible
          assign fits[writes][level] = 1'b0;
        end
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        stored <= '0;
        write_count <= 3'b000;
        tail_phase <= 3'b001;
        head_phase <= 3'b001;
        room[0][bank] <= 1'b1;
        room[1][bank] <= 1'b1;
        room[2][bank] <= 1'b1;
        bank_read_enable[bank] <= 1'b0;
      end else begin
        stored <= base;
        write_count <= {taken[2][bank], taken[1][bank], taken[0][bank]};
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
          room[level][bank] <= demanded >= 4'd4 ? fits[4][level] : fits[{1'b0, demanded[1:0]}][level];
        end
        bank_read_enable[bank] <= pop;
      end
    end

    // ISSUE
    // A read whose queue held nothing else issues from the write stage in the cycle it is written.
    always_ff @(posedge clk) begin
      if (stored_empty) begin
        bank_read_address[8*bank+:8] <= first_read[7:0];
        issue_tag[TAG_BITS*bank+:TAG_BITS] <= first_read[READ_BITS-1:8];
      end else begin
        bank_read_address[8*bank+:8] <= head_read[7:0];
        issue_tag[TAG_BITS*bank+:TAG_BITS] <= head_read[READ_BITS-1:8];
      end
    end
  end

endmodule
