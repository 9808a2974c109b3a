// Gather registers and pairing buffer between the eight bank read ports and the four lanes.
module xeng_gather #(
    parameter int BASELINES_IN_FLIGHT = 12,
    parameter int PAIR_ENTRIES = 12,
    localparam int SLOT_BITS = $clog2(BASELINES_IN_FLIGHT / 4),
    localparam int ENTRY_BITS = $clog2(PAIR_ENTRIES),
    localparam int TAG_BITS = ENTRY_BITS + 4
) (
    input  logic                    clk,
    input  logic                    reset_n,
    input  logic                    scan_en,

    // READ PATH
    input  logic [7:0]              issue_valid,
    input  logic [8*TAG_BITS-1:0]   issue_tag,
    input  logic [255:0]            bank_read_data,

    // RESERVATION
    input  logic [3:0]              reserve_valid,
    input  logic [4*ENTRY_BITS-1:0] reserve_entry,
    input  logic [4*SLOT_BITS-1:0]  reserve_slot,
    output logic [3:0]              release_valid,
    output logic [4*ENTRY_BITS-1:0] release_entry,

    // LANES
    output logic [3:0]              pair_valid,
    output logic [4*SLOT_BITS-1:0]  pair_slot,
    output logic [127:0]            pair_word_a,
    output logic [127:0]            pair_word_b
);

  // TAG PIPELINE (E2, E3)
  logic [7:0] tag_valid_e2;
  logic [7:0] tag_valid_e3;
  logic [8*TAG_BITS-1:0] tag_e2;
  logic [8*TAG_BITS-1:0] tag_e3;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_valid_e2 <= 8'h00;
      tag_valid_e3 <= 8'h00;
    end else begin
      tag_valid_e2 <= issue_valid;
      tag_valid_e3 <= tag_valid_e2;
    end
  end

  always_ff @(posedge clk) begin
    tag_e2 <= issue_tag;
    tag_e3 <= tag_e2;
  end

  // GATHER INPUT REGISTER (E4)
  // The tag is registered decoded, so each pairing-entry half matches with one AND gate.
  logic [31:0] input_data [8];
  logic [3:0] input_lane [8];                        // one-hot, zero when no read
  logic [PAIR_ENTRIES-1:0] input_entry [8];          // one-hot
  logic [1:0] input_role [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_input
    logic [1:0] tag_lane;
    logic [ENTRY_BITS-1:0] tag_entry;
    logic [1:0] tag_role;

    assign {tag_role, tag_entry, tag_lane} = tag_e3[TAG_BITS*bank+:TAG_BITS];

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        input_lane[bank] <= 4'h0;
      end else begin
        input_lane[bank] <= tag_valid_e3[bank] ? (4'(1) << tag_lane) : 4'h0;
      end
    end

    always_ff @(posedge clk) begin
      input_data[bank] <= bank_read_data[32*bank+:32];
      input_entry[bank] <= PAIR_ENTRIES'(1) << tag_entry;
      input_role[bank] <= tag_role;
    end
  end

  // PAIRING BUFFER (E5)
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [31:0] word [PAIR_ENTRIES][2];
    logic [1:0] written [PAIR_ENTRIES];
    logic [SLOT_BITS-1:0] entry_slot [PAIR_ENTRIES];
    logic [PAIR_ENTRIES-1:0] complete;
    logic [PAIR_ENTRIES-1:0] taken;
    logic [ENTRY_BITS-1:0] choice;
    logic take_valid;
    logic [ENTRY_BITS-1:0] take_entry;

    for (genvar entry = 0; entry < PAIR_ENTRIES; entry++) begin : g_entry
      for (genvar role = 0; role < 2; role++) begin : g_half
        logic [7:0] match;
        logic [31:0] selected;
        logic half_clk;
        logic [31:0] word_q;

        for (genvar bank = 0; bank < 8; bank++) begin : g_match
          assign match[bank] = input_lane[bank][lane] & input_entry[bank][entry] & input_role[bank][role];
        end

        // At most one bank carries a given half, so the match bits select the bus directly
        // as an AND-OR, which maps to fewer cells than an encoded 8-to-1 multiplexer.
        always_comb begin
          selected = '0;
          for (int bank = 0; bank < 8; bank++) begin
            selected = selected | (match[bank] ? input_data[bank] : 32'h0);
          end
        end

        xeng_clock_gate u_gate (
            .clk        (clk),
            .enable     (|match),
            .test_enable(scan_en),
            .gated_clk  (half_clk)
        );

        always_ff @(posedge half_clk) begin
          word_q <= selected;
        end

        assign word[entry][role] = word_q;

        always_ff @(posedge clk or negedge reset_n) begin
          if (!reset_n) begin
            written[entry][role] <= 1'b0;
          end else if (|match) begin
            written[entry][role] <= 1'b1;
          end else if (taken[entry]) begin
            written[entry][role] <= 1'b0;
          end
        end
      end

      assign complete[entry] = &written[entry];

      always_ff @(posedge clk) begin
        if (reserve_valid[lane] && reserve_entry[ENTRY_BITS*lane+:ENTRY_BITS] == ENTRY_BITS'(entry)) begin
          entry_slot[entry] <= reserve_slot[SLOT_BITS*lane+:SLOT_BITS];
        end
      end
    end

    // TAKE
    // Complete entries are taken in turn: the lowest complete entry above the last one taken,
    // else the lowest. Each lowest entry is isolated as x & -x, which is shallower than a
    // priority chain.
    logic [PAIR_ENTRIES-1:0] above_last;             // entries above the last one taken
    logic [PAIR_ENTRIES-1:0] complete_above;
    logic [PAIR_ENTRIES-1:0] lowest_above;
    logic [PAIR_ENTRIES-1:0] lowest;

    assign complete_above = complete & above_last;
    assign lowest_above = complete_above & (~complete_above + 1'b1);
    assign lowest = complete & (~complete + 1'b1);
    assign taken = (|complete_above) ? lowest_above : lowest;

    always_comb begin
      choice = '0;
      for (int entry = 0; entry < PAIR_ENTRIES; entry++) begin
        if (taken[entry]) begin
          choice = choice | ENTRY_BITS'(entry);
        end
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        take_valid <= 1'b0;
        above_last <= '1;
      end else begin
        take_valid <= |complete;
        if (|complete) begin
          for (int entry = 0; entry < PAIR_ENTRIES; entry++) begin
            above_last[entry] <= |(taken & PAIR_ENTRIES'((1 << entry) - 1));
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      take_entry <= choice;
    end

    assign release_valid[lane] = take_valid;
    assign release_entry[ENTRY_BITS*lane+:ENTRY_BITS] = take_entry;
    assign pair_valid[lane] = take_valid;
    assign pair_slot[SLOT_BITS*lane+:SLOT_BITS] = entry_slot[take_entry];
    assign pair_word_a[32*lane+:32] = word[take_entry][0];
    assign pair_word_b[32*lane+:32] = word[take_entry][1];
  end

endmodule
