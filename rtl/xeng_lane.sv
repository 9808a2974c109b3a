// MAC lane with the conjugate products of a word pair and an accumulator for each slot it owns.
module xeng_lane #(
    parameter int BASELINES_IN_FLIGHT = 12,
    localparam int LANE_SLOTS = BASELINES_IN_FLIGHT / 4,
    localparam int SLOT_BITS = $clog2(LANE_SLOTS)
) (
    input  logic                     clk,
    input  logic                     reset_n,
    input  logic                     scan_en,

    // PAIRS
    input  logic                     pair_valid,
    input  logic [SLOT_BITS-1:0]     pair_slot,
    input  logic [31:0]              pair_word_a,
    input  logic [31:0]              pair_word_b,

    // SLOTS
    input  logic [LANE_SLOTS-1:0]    slot_free,
    output logic [LANE_SLOTS-1:0]    slot_done,
    output logic [24*LANE_SLOTS-1:0] accumulator_real,
    output logic [24*LANE_SLOTS-1:0] accumulator_imag
);

  // OPERAND REGISTER
  logic operand_valid;
  logic [SLOT_BITS-1:0] operand_slot;
  logic [31:0] word_a;
  logic [31:0] word_b;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_slot <= pair_slot;
    word_a <= pair_word_a;
    word_b <= pair_word_b;
  end

  // PRODUCTS
  logic product_valid;
  logic [SLOT_BITS-1:0] product_slot;
  logic signed [15:0] real_real [2];
  logic signed [15:0] imag_imag [2];
  logic signed [15:0] imag_real [2];
  logic signed [15:0] real_imag [2];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_slot <= operand_slot;
  end

  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    logic signed [7:0] real_a;
    logic signed [7:0] imag_a;
    logic signed [7:0] real_b;
    logic signed [7:0] imag_b;

    assign real_a = word_a[16*sample+:8];
    assign imag_a = word_a[16*sample+8+:8];
    assign real_b = word_b[16*sample+:8];
    assign imag_b = word_b[16*sample+8+:8];

    always_ff @(posedge clk) begin
      real_real[sample] <= real_a * real_b;
      imag_imag[sample] <= imag_a * imag_b;
      imag_real[sample] <= imag_a * real_b;
      real_imag[sample] <= real_a * imag_b;
    end
  end

  // CONJUGATE PRODUCT OF THE PAIR
  logic sum_valid;
  logic [SLOT_BITS-1:0] sum_slot;
  logic signed [18:0] pair_real;
  logic signed [18:0] pair_imag;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_slot <= product_slot;
    pair_real <= 19'(real_real[0]) + 19'(imag_imag[0]) + 19'(real_real[1]) + 19'(imag_imag[1]);
    pair_imag <= 19'(imag_real[0]) - 19'(real_imag[0]) + 19'(imag_real[1]) - 19'(real_imag[1]);
  end

  // ACCUMULATE
  // Each accumulator is kept as a low half, a high half and the carry out of the low half's
  // last add, which the high half takes in at the slot's next add. Its value is
  // {high + carry, low}, so the single-cycle add is 12 bits long and consecutive pairs of one
  // slot need no bypass. The first pair of a baseline loads the accumulator, so no sum survives
  // from an earlier baseline or a reset.
  logic [11:0] low_real [LANE_SLOTS];
  logic [11:0] low_imag [LANE_SLOTS];
  logic [11:0] high_real [LANE_SLOTS];
  logic [11:0] high_imag [LANE_SLOTS];
  logic carry_real [LANE_SLOTS];
  logic carry_imag [LANE_SLOTS];
  logic [5:0] count [LANE_SLOTS];
  logic [LANE_SLOTS-1:0] slot_write;
  logic first;
  logic [23:0] addend_real;
  logic [23:0] addend_imag;
  logic [11:0] selected_low_real;
  logic [11:0] selected_low_imag;
  logic [11:0] selected_high_real;
  logic [11:0] selected_high_imag;
  logic selected_carry_real;
  logic selected_carry_imag;
  logic [12:0] next_low_real;
  logic [12:0] next_low_imag;
  logic [11:0] next_high_real;
  logic [11:0] next_high_imag;

  assign addend_real = 24'(pair_real);
  assign addend_imag = 24'(pair_imag);

  always_comb begin
    first = 1'b0;
    selected_low_real = '0;
    selected_low_imag = '0;
    selected_high_real = '0;
    selected_high_imag = '0;
    selected_carry_real = 1'b0;
    selected_carry_imag = 1'b0;
    for (int slot = 0; slot < LANE_SLOTS; slot++) begin
      slot_write[slot] = sum_valid & (sum_slot == SLOT_BITS'(slot));
      if (sum_slot == SLOT_BITS'(slot)) begin
        first = count[slot] == 6'd0;
        selected_low_real = low_real[slot];
        selected_low_imag = low_imag[slot];
        selected_high_real = high_real[slot];
        selected_high_imag = high_imag[slot];
        selected_carry_real = carry_real[slot];
        selected_carry_imag = carry_imag[slot];
      end
    end
  end

  assign next_low_real = first ? {1'b0, addend_real[11:0]} : 13'(selected_low_real) + 13'(addend_real[11:0]);
  assign next_low_imag = first ? {1'b0, addend_imag[11:0]} : 13'(selected_low_imag) + 13'(addend_imag[11:0]);
  assign next_high_real = first ? addend_real[23:12] : selected_high_real + addend_real[23:12] + 12'(selected_carry_real);
  assign next_high_imag = first ? addend_imag[23:12] : selected_high_imag + addend_imag[23:12] + 12'(selected_carry_imag);

  for (genvar slot = 0; slot < LANE_SLOTS; slot++) begin : g_slot
    logic accumulator_clk;
    logic [12:0] low_real_q;
    logic [12:0] low_imag_q;
    logic [11:0] high_real_q;
    logic [11:0] high_imag_q;

    xeng_clock_gate u_gate (
        .clk        (clk),
        .enable     (slot_write[slot]),
        .test_enable(scan_en),
        .gated_clk  (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      low_real_q <= next_low_real;
      low_imag_q <= next_low_imag;
      high_real_q <= next_high_real;
      high_imag_q <= next_high_imag;
    end

    assign low_real[slot] = low_real_q[11:0];
    assign low_imag[slot] = low_imag_q[11:0];
    assign carry_real[slot] = low_real_q[12];
    assign carry_imag[slot] = low_imag_q[12];
    assign high_real[slot] = high_real_q;
    assign high_imag[slot] = high_imag_q;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        count[slot] <= 6'd0;
      end else if (slot_free[slot]) begin
        count[slot] <= 6'd0;
      end else if (slot_write[slot]) begin
        count[slot] <= count[slot] + 6'd1;
      end
    end

    assign slot_done[slot] = count[slot][5];
    assign accumulator_real[24*slot+:24] = {high_real_q + 12'(low_real_q[12]), low_real_q[11:0]};
    assign accumulator_imag[24*slot+:24] = {high_imag_q + 12'(low_imag_q[12]), low_imag_q[11:0]};
  end

endmodule
