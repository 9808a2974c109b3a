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

  // CONJUGATE PRODUCTS
  logic product_valid;
  logic [SLOT_BITS-1:0] product_slot;
  logic signed [17:0] product_real [2];
  logic signed [17:0] product_imag [2];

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
      product_real[sample] <= 18'(real_a * real_b) + 18'(imag_a * imag_b);
      product_imag[sample] <= 18'(imag_a * real_b) - 18'(real_a * imag_b);
    end
  end

  // SUM OF THE TWO SAMPLES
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
    pair_real <= 19'(product_real[0]) + 19'(product_real[1]);
    pair_imag <= 19'(product_imag[0]) + 19'(product_imag[1]);
  end

  // ACCUMULATE
  // The first pair of a baseline loads its accumulator, so no sum survives from an earlier
  // baseline or a reset.
  logic [23:0] accumulator_real_q [LANE_SLOTS];
  logic [23:0] accumulator_imag_q [LANE_SLOTS];
  logic [5:0] count [LANE_SLOTS];
  logic [LANE_SLOTS-1:0] slot_write;
  logic first;
  logic [23:0] selected_real;
  logic [23:0] selected_imag;
  logic [23:0] sum_real;
  logic [23:0] sum_imag;

  always_comb begin
    first = 1'b0;
    selected_real = '0;
    selected_imag = '0;
    for (int slot = 0; slot < LANE_SLOTS; slot++) begin
      slot_write[slot] = sum_valid & (sum_slot == SLOT_BITS'(slot));
      if (sum_slot == SLOT_BITS'(slot)) begin
        first = count[slot] == 6'd0;
        selected_real = accumulator_real_q[slot];
        selected_imag = accumulator_imag_q[slot];
      end
    end
  end

  assign sum_real = first ? 24'(pair_real) : selected_real + 24'(pair_real);
  assign sum_imag = first ? 24'(pair_imag) : selected_imag + 24'(pair_imag);

  for (genvar slot = 0; slot < LANE_SLOTS; slot++) begin : g_slot
    logic write;
    logic accumulator_clk;
    logic [23:0] real_q;
    logic [23:0] imag_q;

    assign write = slot_write[slot];

    xeng_clock_gate u_gate (
        .clk        (clk),
        .enable     (write),
        .test_enable(scan_en),
        .gated_clk  (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      real_q <= sum_real;
      imag_q <= sum_imag;
    end

    assign accumulator_real_q[slot] = real_q;
    assign accumulator_imag_q[slot] = imag_q;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        count[slot] <= 6'd0;
      end else if (slot_free[slot]) begin
        count[slot] <= 6'd0;
      end else if (write) begin
        count[slot] <= count[slot] + 6'd1;
      end
    end

    assign slot_done[slot] = count[slot][5];
    assign accumulator_real[24*slot+:24] = accumulator_real_q[slot];
    assign accumulator_imag[24*slot+:24] = accumulator_imag_q[slot];
  end

endmodule
