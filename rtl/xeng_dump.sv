// Visibility dump in fill order onto the m_axis master.
module xeng_dump #(
    parameter int BASELINES_IN_FLIGHT = 12,
    localparam int SLOTS = BASELINES_IN_FLIGHT,
    localparam int SLOT_BITS = $clog2(BASELINES_IN_FLIGHT)
) (
    input  logic                clk,
    input  logic                reset_n,
    input  logic                scan_en,

    // SLOTS
    input  logic [SLOTS-1:0]    slot_busy,
    input  logic [SLOTS-1:0]    slot_done,
    input  logic [8*SLOTS-1:0]  slot_fill,
    input  logic [8*SLOTS-1:0]  slot_index,
    input  logic [24*SLOTS-1:0] accumulator_real,
    input  logic [24*SLOTS-1:0] accumulator_imag,
    input  logic                fetch_busy,
    input  logic [7:0]          fetch_fill,
    input  logic [7:0]          next_fill,
    output logic [SLOTS-1:0]    slot_free,
    output logic                empty,
    output logic                last_taken,

    // VISIBILITY STREAM
    output logic [63:0]         m_axis_tdata,
    output logic                m_axis_tvalid,
    output logic                m_axis_tlast,
    input  logic                m_axis_tready
);

  // FILL ORDER
  // Only slots of the fill being emitted are dumped. That fill is over once it has started, its
  // fetch is done and none of its slots is left, which also steps over fills with L = 0.
  logic [7:0] emit_fill;
  logic [SLOTS-1:0] match;
  logic fill_open;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_match
    assign match[slot] = slot_busy[slot] & (slot_fill[8*slot+:8] == emit_fill);
  end

  assign fill_open = fetch_busy & (fetch_fill == emit_fill);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      emit_fill <= 8'd0;
    end else if (!(|match) && !fill_open && emit_fill != next_fill) begin
      emit_fill <= emit_fill + 8'd1;
    end
  end

  // PICK
  // The slot in the pick register is kept one-hot as well, and the lowest candidate is
  // isolated as x & -x, so the pick does not wait for an encoded slot to fan out.
  logic pick_valid;
  logic [SLOT_BITS-1:0] pick_slot;
  logic [SLOTS-1:0] pick_onehot;
  logic pick_last;
  logic [SLOTS-1:0] held;
  logic [SLOTS-1:0] candidates;
  logic [SLOTS-1:0] chosen;
  logic [SLOT_BITS-1:0] choice;
  logic choice_last;
  logic can_pick;
  logic consume;
  logic skid_valid;

  assign held = pick_valid ? pick_onehot : '0;
  assign candidates = match & slot_done & ~held;
  assign chosen = candidates & (~candidates + 1'b1);

  always_comb begin
    choice = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (chosen[slot]) begin
        choice = choice | SLOT_BITS'(slot);
      end
    end
  end

  // The slot in the pick register is still busy, and it leaves before this one.
  assign choice_last = ~(|(match & ~held & ~chosen)) & ~fill_open;
  assign consume = pick_valid & ~skid_valid;
  assign can_pick = ~pick_valid | consume;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
    end else if (can_pick) begin
      pick_valid <= |candidates;
    end
  end

  always_ff @(posedge clk) begin
    if (can_pick) begin
      pick_slot <= choice;
      pick_onehot <= chosen;
      pick_last <= choice_last;
    end
  end

  assign slot_free = consume ? held : '0;

  // WORD
  logic [63:0] word;
  assign word = {slot_fill[8*pick_slot+:8], slot_index[8*pick_slot+:8], accumulator_imag[24*pick_slot+:24], accumulator_real[24*pick_slot+:24]};

  // OUTPUT STAGE AND SKID BUFFER
  // m_axis_tready goes straight to the output stage's load enable, and the pick stage only waits
  // on the registered skid state.
  logic load_output;
  logic [63:0] skid_data;
  logic skid_last;
  logic skid_clk;
  logic output_clk;

  assign load_output = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      last_taken <= 1'b0;
    end else begin
      if (load_output) begin
        m_axis_tvalid <= skid_valid | pick_valid;
        m_axis_tlast <= skid_valid ? skid_last : (pick_valid & pick_last);
        skid_valid <= 1'b0;
      end else if (consume) begin
        skid_valid <= 1'b1;
      end
      if (consume) begin
        skid_last <= pick_last;
      end
      last_taken <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end
  end

  xeng_clock_gate u_skid_gate (
      .clk        (clk),
      .enable     (consume),
      .test_enable(scan_en),
      .gated_clk  (skid_clk)
  );

  xeng_clock_gate u_output_gate (
      .clk        (clk),
      .enable     (load_output),
      .test_enable(scan_en),
      .gated_clk  (output_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= word;
  end

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= skid_valid ? skid_data : word;
  end

  assign empty = ~pick_valid & ~skid_valid & ~m_axis_tvalid;

endmodule
