// Ingest stream slave that writes each fill across the eight channel-buffer banks.
module xeng_ingest (
    input  logic         clk,
    input  logic         reset_n,
    input  logic [127:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    input  logic         s_axis_tlast,
    output logic         s_axis_tready,
    output logic [7:0]   bank_write_enable,
    output logic [63:0]  bank_write_address,
    output logic [255:0] bank_write_data,
    output logic         fill_ready,
    input  logic         fill_take,
    input  logic         fill_release,
    output logic         drop_event,
    output logic         dropping
);

  localparam logic [1:0] HALF_FREE = 2'd0;
  localparam logic [1:0] HALF_FILLING = 2'd1;
  localparam logic [1:0] HALF_FULL = 2'd2;
  localparam logic [1:0] HALF_TAKEN = 2'd3;

  // INPUT SKID BUFFER

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         pin_take;
  logic         head_accept;
  logic         head_free;
  logic         skid_valid_next;

  assign pin_take = s_axis_tvalid & s_axis_tready;
  assign head_free = ~head_valid | head_accept;
  assign skid_valid_next = ~head_free & (skid_valid | pin_take);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | pin_take;
      end
      skid_valid <= skid_valid_next;
      s_axis_tready <= ~skid_valid_next;
    end
  end

  // The skid register loads whenever it is empty, so its enable is the tready flop itself.
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= skid_valid ? skid_data : s_axis_tdata;
      head_last <= skid_valid ? skid_last : s_axis_tlast;
    end
    if (s_axis_tready) begin
      skid_data <= s_axis_tdata;
      skid_last <= s_axis_tlast;
    end
  end

  // FRAMING

  logic [7:0] beat;
  logic       write_half;
  logic       take_half;
  logic       release_half;
  logic [1:0] half_state[2];
  logic       write_half_free;
  logic       beat_write;
  logic       beat_final;
  logic       fill_complete;
  logic       fill_discard;

  assign write_half_free = half_state[write_half] == HALF_FREE;
  assign head_accept = head_valid & (dropping | (beat != 8'd0) | write_half_free);
  assign beat_write = head_accept & ~dropping;
  assign beat_final = beat == 8'd255;
  assign fill_complete = beat_write & head_last & beat_final;
  assign fill_discard = beat_write & (head_last ^ beat_final);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat <= 8'd0;
      write_half <= 1'b0;
      dropping <= 1'b1;
      drop_event <= 1'b0;
    end else begin
      if (beat_write) begin
        beat <= head_last ? 8'd0 : beat + 8'd1;
      end
      if (fill_complete) begin
        write_half <= ~write_half;
      end

      // A beat 255 without TLAST starts a drop that ends at the next TLAST.
      if (dropping & head_accept & head_last) begin
        dropping <= 1'b0;
      end else if (beat_write & beat_final & ~head_last) begin
        dropping <= 1'b1;
      end

      drop_event <= (dropping & head_accept & head_last) | (beat_write & head_last & ~beat_final);
    end
  end

  // WRITE PIPELINE

  logic         stage_valid;
  logic         stage_last;
  logic [127:0] stage_data;
  logic [7:0]   stage_address;
  logic [2:0]   stage_first_bank;
  logic         written_last;
  logic         written_half;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
      written_last <= 1'b0;
    end else begin
      stage_valid <= beat_write;
      stage_last <= fill_complete;
      written_last <= stage_last;
    end
  end

  // Word j of beat k goes to bank (4m + j + p) mod 8 at {half, m div 2, p}, with m = k mod 8 and p = k div 8.
  always_ff @(posedge clk) begin
    stage_data <= head_data;
    stage_address <= {write_half, beat[2:1], beat[7:3]};
    stage_first_bank <= {beat[0] ^ beat[5], beat[4:3]};
    written_half <= stage_address[7];
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_write
    logic [2:0] word;

    assign word = 3'(bank) - stage_first_bank;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        bank_write_enable[bank] <= 1'b0;
      end else begin
        bank_write_enable[bank] <= stage_valid & ~word[2];
      end
    end

    always_ff @(posedge clk) begin
      bank_write_address[8*bank+:8] <= stage_address;
      bank_write_data[32*bank+:32] <= stage_data[32*word[1:0]+:32];
    end
  end

  // HALF STATES

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      half_state[0] <= HALF_FREE;
      half_state[1] <= HALF_FREE;
      take_half <= 1'b0;
      release_half <= 1'b0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (beat_write && write_half == 1'(half)) begin
          if (fill_discard) begin
            half_state[half] <= HALF_FREE;
          end else if (beat == 8'd0) begin
            half_state[half] <= HALF_FILLING;
          end
        end

        // Full only once the last write has reached the SRAM
        if (written_last && written_half == 1'(half)) begin
          half_state[half] <= HALF_FULL;
        end

        if (fill_take && take_half == 1'(half)) begin
          half_state[half] <= HALF_TAKEN;
        end

        if (fill_release && release_half == 1'(half)) begin
          half_state[half] <= HALF_FREE;
        end
      end

      if (fill_take) begin
        take_half <= ~take_half;
      end
      if (fill_release) begin
        release_half <= ~release_half;
      end
    end
  end

  assign fill_ready = half_state[take_half] == HALF_FULL;

endmodule
