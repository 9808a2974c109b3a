// XENG sparse-baseline cross-correlator block.
module xeng #(
    parameter int BASELINES_IN_FLIGHT = 12,
    parameter int QUEUE_DEPTH = 3 * ((BASELINES_IN_FLIGHT + 2) / 3),
    parameter int PAIR_ENTRIES = 12
) (
    // CLOCKS AND RESETS
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         axil_clk,
    input  logic         axil_rst_n,

    // INGEST STREAM
    input  logic [127:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    input  logic         s_axis_tlast,
    output logic         s_axis_tready,

    // VISIBILITY STREAM
    output logic [63:0]  m_axis_tdata,
    output logic         m_axis_tvalid,
    output logic         m_axis_tlast,
    input  logic         m_axis_tready,

    // AXI4-LITE
    input  logic [11:0]  s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [11:0]  s_axil_araddr,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,

    // SCAN
    input  logic         scan_en,
    input  logic         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,        // connected when the chains are stitched
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

  localparam int LANE_SLOTS = BASELINES_IN_FLIGHT / 4;
  localparam int SLOT_BITS = $clog2(LANE_SLOTS);
  localparam int ENTRY_BITS = $clog2(PAIR_ENTRIES);
  localparam int TAG_BITS = ENTRY_BITS + 4;

  // Slot s belongs to lane s mod 4, and every lane must own the same number of slots.
  if (BASELINES_IN_FLIGHT % 4 != 0 || BASELINES_IN_FLIGHT < 8 || BASELINES_IN_FLIGHT > 24) begin : g_size_check
    $error("BASELINES_IN_FLIGHT must be a multiple of 4 from 8 to 24");
  end

  if (PAIR_ENTRIES < 2 || PAIR_ENTRIES > 255) begin : g_entry_check
    $error("PAIR_ENTRIES must be from 2 to 255");
  end

  assign scan_out = 8'h00;

  // RESETS
  logic core_reset_n;
  logic core_clear;
  logic axil_reset_n;
  logic axil_clear;
  logic ready_reset_n;
  logic ready_reset_in_n;
  logic ready_unused_clear;

  xeng_reset_sync u_core_reset (
      .clk       (core_clk),
      .reset_in_n(core_rst_n),
      .scan_mode (scan_mode),
      .reset_n   (core_reset_n),
      .clear     (core_clear)
  );

  xeng_reset_sync u_axil_reset (
      .clk       (axil_clk),
      .reset_in_n(axil_rst_n),
      .scan_mode (scan_mode),
      .reset_n   (axil_reset_n),
      .clear     (axil_clear)
  );

  // The AXI4-Lite READY ports fall at the assertion of either reset and rise after both are
  // released, through a synchronizer of their own in the axil domain.
  assign ready_reset_in_n = core_rst_n & axil_rst_n;

  xeng_reset_sync u_ready_reset (
      .clk       (axil_clk),
      .reset_in_n(ready_reset_in_n),
      .scan_mode (scan_mode),
      .reset_n   (ready_reset_n),
      .clear     (ready_unused_clear)
  );

  // INGEST AND BANKS
  logic [7:0] bank_write_enable;
  logic [63:0] bank_write_address;
  logic [255:0] bank_write_data;
  logic [7:0] bank_read_enable;
  logic [63:0] bank_read_address;
  logic [255:0] bank_read_data;
  logic fill_ready;
  logic fill_take;
  logic fill_release;
  logic drop_event;
  logic dropping;

  xeng_ingest u_ingest (
      .clk               (core_clk),
      .reset_n           (core_reset_n),
      .s_axis_tdata      (s_axis_tdata),
      .s_axis_tvalid     (s_axis_tvalid),
      .s_axis_tlast      (s_axis_tlast),
      .s_axis_tready     (s_axis_tready),
      .bank_write_enable (bank_write_enable),
      .bank_write_address(bank_write_address),
      .bank_write_data   (bank_write_data),
      .fill_ready        (fill_ready),
      .fill_take         (fill_take),
      .fill_release      (fill_release),
      .drop_event        (drop_event),
      .dropping          (dropping)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    xeng_bank u_bank (
        .clk          (core_clk),
        .write_enable (bank_write_enable[bank]),
        .write_address(bank_write_address[8*bank+:8]),
        .write_data   (bank_write_data[32*bank+:32]),
        .read_enable  (bank_read_enable[bank]),
        .read_address (bank_read_address[8*bank+:8]),
        .read_data    (bank_read_data[32*bank+:32])
    );
  end

  // REGISTER ACCESS
  logic request_toggle;
  logic request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic ack_toggle;
  logic ack_error;
  logic [31:0] ack_data;
  logic run;
  logic [8:0] list_length;
  logic idle;
  logic fill_done;
  logic list_request;
  logic list_write;
  logic [7:0] list_index;
  logic [15:0] list_write_data;
  logic list_done;
  logic [15:0] list_read_data;

  xeng_axil u_axil (
      .clk            (axil_clk),
      .reset_n        (axil_reset_n),
      .ready_reset_n  (ready_reset_n),
      .axil_clear     (axil_clear),
      .core_clear     (core_clear),
      .s_axil_awaddr  (s_axil_awaddr),
      .s_axil_awvalid (s_axil_awvalid),
      .s_axil_awready (s_axil_awready),
      .s_axil_wdata   (s_axil_wdata),
      .s_axil_wstrb   (s_axil_wstrb),
      .s_axil_wvalid  (s_axil_wvalid),
      .s_axil_wready  (s_axil_wready),
      .s_axil_bresp   (s_axil_bresp),
      .s_axil_bvalid  (s_axil_bvalid),
      .s_axil_bready  (s_axil_bready),
      .s_axil_araddr  (s_axil_araddr),
      .s_axil_arvalid (s_axil_arvalid),
      .s_axil_arready (s_axil_arready),
      .s_axil_rdata   (s_axil_rdata),
      .s_axil_rresp   (s_axil_rresp),
      .s_axil_rvalid  (s_axil_rvalid),
      .s_axil_rready  (s_axil_rready),
      .request_toggle (request_toggle),
      .request_write  (request_write),
      .request_address(request_address),
      .request_data   (request_data),
      .ack_toggle     (ack_toggle),
      .ack_error      (ack_error),
      .ack_data       (ack_data)
  );

  xeng_regs #(
      .BASELINES_IN_FLIGHT(BASELINES_IN_FLIGHT),
      .PAIR_ENTRIES       (PAIR_ENTRIES)
  ) u_regs (
      .clk            (core_clk),
      .core_clear     (core_clear),
      .axil_clear     (axil_clear),
      .request_toggle (request_toggle),
      .request_write  (request_write),
      .request_address(request_address),
      .request_data   (request_data),
      .ack_toggle     (ack_toggle),
      .ack_error      (ack_error),
      .ack_data       (ack_data),
      .run            (run),
      .list_length    (list_length),
      .idle           (idle),
      .fill_done      (fill_done),
      .drop_event     (drop_event),
      .dropping       (dropping),
      .list_request   (list_request),
      .list_write     (list_write),
      .list_index     (list_index),
      .list_write_data(list_write_data),
      .list_done      (list_done),
      .list_read_data (list_read_data)
  );

  // LIST AND SLOTS
  logic fetch_start;
  logic [8:0] fetch_length;
  logic entry_valid;
  logic entry_ready;
  logic [7:0] entry_index;
  logic [4:0] entry_station_a;
  logic [4:0] entry_station_b;

  xeng_list u_list (
      .clk            (core_clk),
      .clear          (core_clear),
      .fetch_start    (fetch_start),
      .fetch_length   (fetch_length),
      .entry_valid    (entry_valid),
      .entry_ready    (entry_ready),
      .entry_index    (entry_index),
      .entry_station_a(entry_station_a),
      .entry_station_b(entry_station_b),
      .list_request   (list_request),
      .list_write     (list_write),
      .list_index     (list_index),
      .list_write_data(list_write_data),
      .list_done      (list_done),
      .list_read_data (list_read_data)
  );

  logic [3:0] offer_valid;
  logic [31:0] offer_bank_a;
  logic [31:0] offer_bank_b;
  logic [31:0] offer_address_a;
  logic [31:0] offer_address_b;
  logic [3:0] offer_auto;
  logic [3:0] offer_double;
  logic [4*ENTRY_BITS-1:0] offer_entry;
  logic [3:0] offer_accept;
  logic [3:0] reserve_valid;
  logic [4*ENTRY_BITS-1:0] reserve_entry;
  logic [4*SLOT_BITS-1:0] reserve_slot;
  logic [3:0] release_valid;
  logic [4*ENTRY_BITS-1:0] release_entry;
  logic [BASELINES_IN_FLIGHT-1:0] slot_busy;
  logic [BASELINES_IN_FLIGHT-1:0] slot_done;
  logic [BASELINES_IN_FLIGHT-1:0] slot_free;
  logic [8*BASELINES_IN_FLIGHT-1:0] slot_fill;
  logic [8*BASELINES_IN_FLIGHT-1:0] slot_index;
  logic [24*BASELINES_IN_FLIGHT-1:0] accumulator_real;
  logic [24*BASELINES_IN_FLIGHT-1:0] accumulator_imag;
  logic fetch_busy;
  logic [7:0] fetch_fill;
  logic [7:0] next_fill;
  logic dump_empty;
  logic last_taken;

  xeng_slots #(
      .BASELINES_IN_FLIGHT(BASELINES_IN_FLIGHT),
      .QUEUE_DEPTH        (QUEUE_DEPTH),
      .PAIR_ENTRIES       (PAIR_ENTRIES)
  ) u_slots (
      .clk            (core_clk),
      .reset_n        (core_reset_n),
      .clear          (core_clear),
      .scan_en        (scan_en),
      .run            (run),
      .list_length    (list_length),
      .idle           (idle),
      .fill_done      (fill_done),
      .fill_ready     (fill_ready),
      .fill_take      (fill_take),
      .fill_release   (fill_release),
      .fetch_start    (fetch_start),
      .fetch_length   (fetch_length),
      .entry_valid    (entry_valid),
      .entry_ready    (entry_ready),
      .entry_index    (entry_index),
      .entry_station_a(entry_station_a),
      .entry_station_b(entry_station_b),
      .offer_valid    (offer_valid),
      .offer_bank_a   (offer_bank_a),
      .offer_bank_b   (offer_bank_b),
      .offer_address_a(offer_address_a),
      .offer_address_b(offer_address_b),
      .offer_auto     (offer_auto),
      .offer_double   (offer_double),
      .offer_entry    (offer_entry),
      .offer_accept   (offer_accept),
      .reserve_valid  (reserve_valid),
      .reserve_entry  (reserve_entry),
      .reserve_slot   (reserve_slot),
      .release_valid  (release_valid),
      .release_entry  (release_entry),
      .slot_busy      (slot_busy),
      .slot_fill      (slot_fill),
      .slot_index     (slot_index),
      .fetch_busy     (fetch_busy),
      .fetch_fill     (fetch_fill),
      .next_fill      (next_fill),
      .slot_free      (slot_free),
      .dump_empty     (dump_empty),
      .last_taken     (last_taken)
  );

  // READ PATH
  logic [8*TAG_BITS-1:0] issue_tag;

  xeng_resolver #(
      .QUEUE_DEPTH (QUEUE_DEPTH),
      .PAIR_ENTRIES(PAIR_ENTRIES)
  ) u_resolver (
      .clk              (core_clk),
      .reset_n          (core_reset_n),
      .scan_en          (scan_en),
      .offer_valid      (offer_valid),
      .offer_bank_a     (offer_bank_a),
      .offer_bank_b     (offer_bank_b),
      .offer_address_a  (offer_address_a),
      .offer_address_b  (offer_address_b),
      .offer_auto       (offer_auto),
      .offer_double     (offer_double),
      .offer_entry      (offer_entry),
      .offer_accept     (offer_accept),
      .bank_read_enable (bank_read_enable),
      .bank_read_address(bank_read_address),
      .issue_tag        (issue_tag)
  );

  logic [3:0] pair_valid;
  logic [4*SLOT_BITS-1:0] pair_slot;
  logic [127:0] pair_word_a;
  logic [127:0] pair_word_b;

  xeng_gather #(
      .BASELINES_IN_FLIGHT(BASELINES_IN_FLIGHT),
      .PAIR_ENTRIES       (PAIR_ENTRIES)
  ) u_gather (
      .clk           (core_clk),
      .reset_n       (core_reset_n),
      .scan_en       (scan_en),
      .issue_valid   (bank_read_enable),
      .issue_tag     (issue_tag),
      .bank_read_data(bank_read_data),
      .reserve_valid (reserve_valid),
      .reserve_entry (reserve_entry),
      .reserve_slot  (reserve_slot),
      .release_valid (release_valid),
      .release_entry (release_entry),
      .pair_valid    (pair_valid),
      .pair_slot     (pair_slot),
      .pair_word_a   (pair_word_a),
      .pair_word_b   (pair_word_b)
  );

  // LANES
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [LANE_SLOTS-1:0] lane_free;
    logic [LANE_SLOTS-1:0] lane_done;
    logic [24*LANE_SLOTS-1:0] lane_real;
    logic [24*LANE_SLOTS-1:0] lane_imag;

    xeng_lane #(
        .BASELINES_IN_FLIGHT(BASELINES_IN_FLIGHT)
    ) u_lane (
        .clk             (core_clk),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .pair_valid      (pair_valid[lane]),
        .pair_slot       (pair_slot[SLOT_BITS*lane+:SLOT_BITS]),
        .pair_word_a     (pair_word_a[32*lane+:32]),
        .pair_word_b     (pair_word_b[32*lane+:32]),
        .slot_free       (lane_free),
        .slot_done       (lane_done),
        .accumulator_real(lane_real),
        .accumulator_imag(lane_imag)
    );

    for (genvar local_slot = 0; local_slot < LANE_SLOTS; local_slot++) begin : g_slot
      assign lane_free[local_slot] = slot_free[4*local_slot+lane];
      assign slot_done[4*local_slot+lane] = lane_done[local_slot];
      assign accumulator_real[24*(4*local_slot+lane)+:24] = lane_real[24*local_slot+:24];
      assign accumulator_imag[24*(4*local_slot+lane)+:24] = lane_imag[24*local_slot+:24];
    end
  end

  // DUMP
  xeng_dump #(
      .BASELINES_IN_FLIGHT(BASELINES_IN_FLIGHT)
  ) u_dump (
      .clk             (core_clk),
      .reset_n         (core_reset_n),
      .scan_en         (scan_en),
      .slot_busy       (slot_busy),
      .slot_done       (slot_done),
      .slot_fill       (slot_fill),
      .slot_index      (slot_index),
      .accumulator_real(accumulator_real),
      .accumulator_imag(accumulator_imag),
      .fetch_busy      (fetch_busy),
      .fetch_fill      (fetch_fill),
      .next_fill       (next_fill),
      .slot_free       (slot_free),
      .empty           (dump_empty),
      .last_taken      (last_taken),
      .m_axis_tdata    (m_axis_tdata),
      .m_axis_tvalid   (m_axis_tvalid),
      .m_axis_tlast    (m_axis_tlast),
      .m_axis_tready   (m_axis_tready)
  );

endmodule
