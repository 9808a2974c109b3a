// Self-checking top-level testbench of the correlator, one scenario per +test=NAME.
`timescale 1ns / 1ps

module xeng_tb;

  // REGISTER MAP
  localparam logic [11:0] CTRL          = 12'h000;
  localparam logic [11:0] LIST_LENGTH   = 12'h004;
  localparam logic [11:0] STATUS        = 12'h008;
  localparam logic [11:0] FILL_COUNT    = 12'h00C;
  localparam logic [11:0] DROPPED_FILLS = 12'h010;
  localparam logic [11:0] CONFIG        = 12'h014;
  localparam logic [11:0] LIST_BASE     = 12'h400;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [31:0] IDLE     = 32'd1;
  localparam logic [31:0] DROPPING = 32'd2;

  // BENCH LIMITS
  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_NEVER  = 3;

  localparam int CASE_SLOTS     = 2;
  localparam int MAX_FILLS      = 6;
  localparam int SLOT_BEATS     = MAX_FILLS * 256;
  localparam int RING           = 16;
  localparam int AXIL_TIMEOUT   = 2000;  // axil cycles
  localparam int RESET_GRACE    = 4;     // axil cycles
  localparam int FILL_LIMIT     = 2360;
  localparam longint WATCHDOG   = 400000;  // core cycles
  localparam int ERROR_LIMIT    = 20;

  // PORTS
  logic         core_clk       = 1'b0;
  logic         core_rst_n     = 1'b1;
  logic         axil_clk       = 1'b0;
  logic         axil_rst_n     = 1'b1;
  logic [127:0] s_axis_tdata   = '0;
  logic         s_axis_tvalid  = 1'b0;
  logic         s_axis_tlast   = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready  = 1'b0;
  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  logic         scan_en        = 1'b0;
  logic         scan_mode      = 1'b0;
  logic [7:0]   scan_in        = '0;
  logic [7:0]   scan_out;

  xeng dut (.*);

  // CLOCKS
  // axil_clk toggles on every rising edge of core_clk, so its rising edges are aligned to core_clk.
  real period_ns   = 7.58;
  real drive_delay = 1.895;
  real reset_delay = 2.8425;

  // EDGE-ALIGNED RESET PULSES
  // The clock process drives these itself, so that their order against the edge is fixed. The reset
  // falls in the instant of a rising edge, after it, so the synchronizers see the fall at that edge
  // while the flops behind them still take it, as when the fall leads the edge by less than the reset
  // tree delay. It rises exactly edge_pulse_hold cycles later, before that edge, which is the
  // earliest release of a pulse of minimum width that the synchronizers can see.
  bit edge_pulse_armed = 1'b0;
  bit edge_pulse_core  = 1'b0;  // core_rst_n, else axil_rst_n
  int edge_pulse_skip  = 0;     // rising edges to let pass before the fall
  int edge_pulse_hold  = 4;     // core cycles
  int edge_pulse_left  = 0;     // rising edges until the release

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 4.0;
    reset_delay = period_ns * 0.375;
    forever begin
      #(period_ns / 2.0);
      if (!axil_clk)
        axil_edge_sample();
      if (edge_pulse_left > 0) begin
        edge_pulse_left--;
        if (edge_pulse_left == 0) begin
          if (edge_pulse_core)
            core_rst_n = 1'b1;
          else
            axil_rst_n = 1'b1;
        end
      end
      core_clk = 1'b1;
      axil_clk = !axil_clk;
      if (edge_pulse_armed) begin
        if (edge_pulse_skip > 0) begin
          edge_pulse_skip--;
        end else begin
          edge_pulse_armed = 1'b0;
          edge_pulse_left = edge_pulse_hold;
          if (edge_pulse_core)
            core_reset_assert();
          else
            axil_rst_n = 1'b0;
        end
      end
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  task automatic at_core_drive();
    @(posedge core_clk);
    #(drive_delay);
  endtask

  task automatic at_axil_drive();
    @(posedge axil_clk);
    #(drive_delay);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) at_core_drive();
  endtask

  // ERRORS
  int     error_count = 0;
  longint cycle       = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  int words_checked = 0;
  int fills_checked = 0;

  task automatic finish_run();
    $display("checked %0d fills, %0d visibility words, %0d write and %0d read responses",
             fills_checked, words_checked, b_count, r_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (cycle > WATCHDOG) begin
      fail("watchdog expired");
      finish_run();
    end
  end

  // TEST VECTORS
  string       cases_root = "tests/cases";
  int          case_fills   [CASE_SLOTS];
  string       case_names   [CASE_SLOTS];
  logic [15:0] case_list    [CASE_SLOTS * 256];
  logic [127:0] case_samples [CASE_SLOTS * SLOT_BEATS];
  logic [47:0] case_expect  [CASE_SLOTS * SLOT_BEATS];
  logic [47:0] pair_value   [CASE_SLOTS * MAX_FILLS * 1024];  // every station pair of every fill

  initial begin
    foreach (case_fills[i]) case_fills[i] = 0;
    foreach (case_list[i]) case_list[i] = '0;
    foreach (case_samples[i]) case_samples[i] = '0;
    foreach (case_expect[i]) case_expect[i] = '0;
    foreach (pair_value[i]) pair_value[i] = '0;
    foreach (sample_real[i]) sample_real[i] = 0;
    foreach (sample_imag[i]) sample_imag[i] = 0;
  end

  function automatic int pair_index(input int slot, input int fill, input int station_a, input int station_b);
    return ((slot * MAX_FILLS + fill) * 32 + station_a) * 32 + station_b;
  endfunction

  // Samples of every station, decoded from the beats once, as (slot, fill, station, time).
  int sample_real [CASE_SLOTS * MAX_FILLS * 2048];
  int sample_imag [CASE_SLOTS * MAX_FILLS * 2048];

  function automatic int sample_index(input int slot, input int fill, input int station, input int time_index);
    return ((slot * MAX_FILLS + fill) * 32 + station) * 64 + time_index;
  endfunction

  function automatic void decode_samples(input int slot, input int fills);
    logic [127:0] beat;
    logic [31:0]  word;
    int           station;
    int           pair;
    for (int k = 0; k < fills * 256; k++) begin
      beat = case_samples[slot * SLOT_BEATS + k];
      pair = (k % 256) / 8;
      for (int j = 0; j < 4; j++) begin
        word = beat[32 * j +: 32];
        station = 4 * (k % 8) + j;
        sample_real[sample_index(slot, k / 256, station, 2 * pair)] = $signed(word[7:0]);
        sample_imag[sample_index(slot, k / 256, station, 2 * pair)] = $signed(word[15:8]);
        sample_real[sample_index(slot, k / 256, station, 2 * pair + 1)] = $signed(word[23:16]);
        sample_imag[sample_index(slot, k / 256, station, 2 * pair + 1)] = $signed(word[31:24]);
      end
    end
  endfunction

  function automatic logic [47:0] visibility(input int slot, input int fill, input int station_a, input int station_b);
    int real_sum;
    int imag_sum;
    int first_a;
    int first_b;
    real_sum = 0;
    imag_sum = 0;
    first_a = sample_index(slot, fill, station_a, 0);
    first_b = sample_index(slot, fill, station_b, 0);
    for (int t = 0; t < 64; t++) begin
      real_sum += sample_real[first_a + t] * sample_real[first_b + t] + sample_imag[first_a + t] * sample_imag[first_b + t];
      imag_sum += sample_imag[first_a + t] * sample_real[first_b + t] - sample_real[first_a + t] * sample_imag[first_b + t];
    end
    return {imag_sum[23:0], real_sum[23:0]};
  endfunction

  // The bench computes every visibility itself and requires expect.hex to agree, so a word that
  // matches the bench's value also matches the committed vectors.
  task automatic load_case(input int slot, input string name);
    string directory;
    int    handle;
    int    fills;
    int    mismatches;
    logic [15:0] entry;
    logic [47:0] value;

    directory = {cases_root, "/", name};
    handle = $fopen({directory, "/fills.txt"}, "r");
    if (handle == 0) begin
      fail({"cannot open ", directory, "/fills.txt"});
      finish_run();
      return;
    end
    fills = 0;
    void'($fscanf(handle, "%d", fills));
    $fclose(handle);
    if (fills < 1 || fills > MAX_FILLS) begin
      fail($sformatf("%s has %0d fills, the bench takes 1 to %0d", name, fills, MAX_FILLS));
      finish_run();
      return;
    end
    case_fills[slot] = fills;
    case_names[slot] = name;

    $readmemh({directory, "/list.hex"}, case_list, slot * 256, slot * 256 + 255);
    $readmemh({directory, "/samples.hex"}, case_samples, slot * SLOT_BEATS, slot * SLOT_BEATS + fills * 256 - 1);
    $readmemh({directory, "/expect.hex"}, case_expect, slot * SLOT_BEATS, slot * SLOT_BEATS + fills * 256 - 1);

    // one flat loop, since Verilator unrolls short loops with constant bounds
    decode_samples(slot, fills);
    for (int n = 0; n < fills * 1024; n++)
      pair_value[pair_index(slot, n / 1024, (n / 32) % 32, n % 32)] = visibility(slot, n / 1024, (n / 32) % 32, n % 32);

    mismatches = 0;
    for (int f = 0; f < fills; f++) begin
      for (int i = 0; i < 256; i++) begin
        entry = case_list[slot * 256 + i];
        value = pair_value[pair_index(slot, f, int'(entry[4:0]), int'(entry[9:5]))];
        if (value !== case_expect[slot * SLOT_BEATS + f * 256 + i]) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("%s expect.hex fill %0d index %0d is %h, the samples give %h",
                           name, f, i, case_expect[slot * SLOT_BEATS + f * 256 + i], value));
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("%s: %0d expected values disagree with the samples", name, mismatches));
      finish_run();
    end
    $display("case %s: %0d fills", name, fills);
  endtask

  // LIST SHADOW
  // An entry whose write was cut by a reset may hold either value, so two values are kept.
  logic [15:0] list_shadow [256];
  logic [15:0] list_other  [256];
  bit          list_known  [256];

  initial begin
    foreach (list_shadow[i]) list_shadow[i] = '0;
    foreach (list_other[i]) list_other[i] = '0;
    foreach (list_known[i]) list_known[i] = 1'b0;
  end

  // SAMPLING
  // Every check samples at the falling edge of core_clk, where inputs and outputs hold the values
  // that the next rising edge takes. Inputs change a quarter period after a rising edge.
  bit          checking        = 1'b0;
  int          core_reset_age  = 0;
  int          axil_reset_age  = 0;
  bit          s_fire          = 1'b0;
  bit          m_fire          = 1'b0;
  bit          m_stalled       = 1'b0;
  logic [64:0] m_stalled_word  = '0;
  int          beats_accepted  = 0;
  bit          drop_window     = 1'b0;
  int          drop_window_age = 0;
  longint      tlast_log        [$];
  longint      ingest_tlast_log [$];

  always @(negedge core_clk) begin
    cycle++;
    core_reset_age = core_rst_n ? 0 : core_reset_age + 1;
    drop_window_age = drop_window ? drop_window_age + 1 : 0;
    s_fire = s_axis_tvalid && s_axis_tready;
    m_fire = m_axis_tvalid && m_axis_tready;

    if (checking) begin
      if (!core_rst_n && s_axis_tready)
        fail("s_axis_tready high during core reset");
      if (!core_rst_n && m_axis_tvalid)
        fail("m_axis_tvalid high during core reset");
      if (m_stalled && core_rst_n) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before the word was taken");
        else if ({m_axis_tlast, m_axis_tdata} !== m_stalled_word)
          fail($sformatf("m_axis word changed while stalled, %h to %h", m_stalled_word, {m_axis_tlast, m_axis_tdata}));
      end
      if (drop_window && drop_window_age > 2 && core_rst_n && !s_axis_tready)
        fail("s_axis_tready low while beats are dropped");
      if (m_fire)
        scoreboard_take(m_axis_tdata, m_axis_tlast);
    end

    if (s_fire) begin
      beats_accepted++;
      if (s_axis_tlast)
        ingest_tlast_log.push_back(cycle);
    end
    m_stalled = m_axis_tvalid && !m_axis_tready && core_rst_n;
    m_stalled_word = {m_axis_tlast, m_axis_tdata};
  end

  // AXI4-LITE SAMPLING
  // The slave may see an axil reset only through its clear synchronizer, so BVALID and RVALID are
  // judged once the reset has been held for RESET_GRACE axil cycles. READY is judged at the edge below.
  bit          aw_fire        = 1'b0;
  bit          w_fire         = 1'b0;
  bit          ar_fire        = 1'b0;
  bit          b_fire         = 1'b0;
  bit          r_fire         = 1'b0;
  int          write_accepts  = 0;
  int          read_accepts   = 0;
  int          b_count        = 0;
  int          r_count        = 0;
  int          writes_pending = 0;
  int          accepts_since_clear = 0;  // since either reset last cleared the handshake
  int          reads_pending  = 0;
  logic [1:0]  last_bresp     = '0;
  logic [1:0]  last_rresp     = '0;
  logic [31:0] last_rdata     = '0;
  bit          b_stalled      = 1'b0;
  logic [1:0]  b_stalled_resp = '0;
  bit          r_stalled      = 1'b0;
  logic [33:0] r_stalled_data = '0;
  bit          write_counted  = 1'b0;  // counted as accepted at this sample
  bit          read_counted   = 1'b0;

  always @(negedge core_clk) begin
    if (!axil_clk) begin
      axil_reset_age = axil_rst_n ? 0 : axil_reset_age + 1;
      aw_fire = s_axil_awvalid && s_axil_awready;
      w_fire  = s_axil_wvalid && s_axil_wready;
      ar_fire = s_axil_arvalid && s_axil_arready;
      b_fire  = s_axil_bvalid && s_axil_bready;
      r_fire  = s_axil_rvalid && s_axil_rready;
      write_counted = 1'b0;
      read_counted = 1'b0;

      if (checking) begin
        if (axil_reset_age > RESET_GRACE && (s_axil_bvalid || s_axil_rvalid))
          fail("AXI4-Lite response valid during axil reset");
        if (b_stalled && axil_rst_n) begin
          if (!s_axil_bvalid)
            fail("BVALID fell before the response was taken");
          else if (s_axil_bresp !== b_stalled_resp)
            fail("BRESP changed while stalled");
        end
        if (r_stalled && axil_rst_n) begin
          if (!s_axil_rvalid)
            fail("RVALID fell before the response was taken");
          else if ({s_axil_rresp, s_axil_rdata} !== r_stalled_data)
            fail("RDATA or RRESP changed while stalled");
        end

        if (axil_rst_n) begin
          if (b_fire) begin
            if (writes_pending == 0)
              fail("write response without a write");
            else
              writes_pending--;
            if (s_axil_bresp != OKAY && s_axil_bresp != SLVERR)
              fail($sformatf("BRESP %0d is neither OKAY nor SLVERR", s_axil_bresp));
            last_bresp = s_axil_bresp;
            b_count++;
          end
          if (r_fire) begin
            if (reads_pending == 0)
              fail("read response without a read");
            else
              reads_pending--;
            if (s_axil_rresp != OKAY && s_axil_rresp != SLVERR)
              fail($sformatf("RRESP %0d is neither OKAY nor SLVERR", s_axil_rresp));
            if (s_axil_rresp == SLVERR && s_axil_rdata != 0)
              fail($sformatf("read data %h with SLVERR", s_axil_rdata));
            last_rresp = s_axil_rresp;
            last_rdata = s_axil_rdata;
            r_count++;
          end
          if (aw_fire != w_fire)
            fail("write address and write data accepted in different cycles");
          if (aw_fire && ar_fire)
            fail("read and write accepted in the same cycle");
          if ((aw_fire || w_fire || ar_fire) && writes_pending + reads_pending > 0)
            fail("access accepted while a response is pending");
          if (aw_fire || w_fire) begin
            writes_pending++;
            write_accepts++;
            write_counted = 1'b1;
          end
          if (ar_fire) begin
            reads_pending++;
            read_accepts++;
            read_counted = 1'b1;
          end
        end
      end

      if (!axil_rst_n) begin
        writes_pending = 0;
        reads_pending = 0;
      end
      if (!axil_rst_n || !core_rst_n)
        accepts_since_clear = 0;
      else if (aw_fire || ar_fire)
        accepts_since_clear++;
      b_stalled = s_axil_bvalid && !s_axil_bready && axil_rst_n;
      b_stalled_resp = s_axil_bresp;
      r_stalled = s_axil_rvalid && !s_axil_rready && axil_rst_n;
      r_stalled_data = {s_axil_rresp, s_axil_rdata};
    end
  end

  // AXI4-LITE AT THE EDGE
  // A reset can fall between the sample above and the axil_clk edge, and the slave must then clear
  // READY before the edge. The clock process therefore calls this in the instant before every
  // axil_clk rising edge. A transfer that the fall withdrew is taken out of the counts again.
  bit  ready_watch    = 1'b0;  // count the edges of the core reset
  int  ready_edges    = 0;
  int  reset_accepts  = 0;     // transfers at those edges
  real core_fall_time = 0.0;

  function automatic void axil_edge_sample();
    if (write_counted && !(s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready)) begin
      write_counted = 1'b0;
      writes_pending--;
      write_accepts--;
    end
    if (read_counted && !(s_axil_arvalid && s_axil_arready)) begin
      read_counted = 1'b0;
      reads_pending--;
      read_accepts--;
    end
    if (ready_watch && !core_rst_n) begin
      ready_edges++;
      if (write_counted || read_counted)
        reset_accepts++;
    end

    // READY low at every edge of either reset
    if (checking && (!core_rst_n || !axil_rst_n) && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail($sformatf("AXI4-Lite READY high (AWREADY %b, WREADY %b, ARREADY %b) at an axil_clk edge with core_rst_n %b, axil_rst_n %b%s",
                     s_axil_awready, s_axil_wready, s_axil_arready, core_rst_n, axil_rst_n,
                     core_rst_n ? "" : $sformatf(", %0.3f ns after the core reset assertion", $realtime - core_fall_time)));
  endfunction

  // READY PATTERNS
  int output_ready_mode     = READY_ALWAYS;
  int output_ready_percent  = 50;
  int response_ready_mode   = READY_ALWAYS;
  int response_ready_percent = 50;

  function automatic logic ready_pattern(input int mode, input logic current, input int percent);
    case (mode)
      READY_TOGGLE: return !current;
      READY_RANDOM: return $urandom_range(99) < percent;
      READY_NEVER:  return 1'b0;
      default:      return 1'b1;
    endcase
  endfunction

  always begin
    at_core_drive();
    m_axis_tready = ready_pattern(output_ready_mode, m_axis_tready, output_ready_percent);
  end

  always begin
    at_axil_drive();
    s_axil_bready = ready_pattern(response_ready_mode, s_axil_bready, response_ready_percent);
    s_axil_rready = ready_pattern(response_ready_mode, s_axil_rready, response_ready_percent);
  end

  // INGEST DRIVER
  // A beat stays valid until it is taken, through a core reset too, as the channelizer would hold it.
  logic [128:0] beat_queue [$];
  int           ingest_mode    = READY_ALWAYS;
  int           ingest_percent = 70;
  logic         ingest_phase   = 1'b0;

  always begin
    at_core_drive();
    if (s_fire && beat_queue.size() > 0)
      void'(beat_queue.pop_front());
    ingest_phase = ready_pattern(ingest_mode, ingest_phase, ingest_percent);
    if (s_axis_tvalid && !s_fire) begin
      s_axis_tvalid = 1'b1;
    end else if (beat_queue.size() > 0 && ingest_phase) begin
      {s_axis_tlast, s_axis_tdata} = beat_queue[0];
      s_axis_tvalid = 1'b1;
    end else begin
      s_axis_tvalid = 1'b0;
    end
  end

  // Beats first to first+count-1 of a fill, with TLAST on beat last_beat (none if negative).
  task automatic push_beats(input int slot, input int fill, input int first, input int count, input int last_beat = 255);
    logic [127:0] data;
    for (int k = first; k < first + count; k++) begin
      data = case_samples[slot * SLOT_BEATS + fill * 256 + k];
      beat_queue.push_back({k == last_beat, data});
    end
  endtask

  task automatic push_fill(input int slot, input int fill);
    push_beats(slot, fill, 0, 256);
  endtask

  task automatic wait_ingest_idle(input int timeout_cycles = 20000);
    int waited;
    waited = 0;
    while (beat_queue.size() > 0 || s_axis_tvalid) begin
      at_core_drive();
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("ingest stalled with %0d beats left", beat_queue.size()));
        finish_run();
      end
    end
  endtask

  // SCOREBOARD
  // One entry per expected fill, in fill order. The entry holds the length latched for the fill and
  // the expected value of every list index below it.
  logic [47:0] expected_value  [RING][256];
  int          expected_length [RING];
  int          expected_head   = 0;
  int          expected_tail   = 0;
  int          fills_completed = 0;
  bit          fill_open       = 1'b0;
  int          open_slot       = 0;
  int          open_words      = 0;
  bit          index_seen      [256];
  int          dropped_expected = 0;

  initial begin
    foreach (expected_length[i]) expected_length[i] = 0;
    foreach (index_seen[i]) index_seen[i] = 1'b0;
  end

  function automatic string complex_text(input logic [47:0] value);
    return $sformatf("(%0d, %0d)", $signed(value[23:0]), $signed(value[47:24]));
  endfunction

  function automatic void scoreboard_take(input logic [63:0] word, input logic last);
    int index;
    int length;
    index = int'(word[55:48]);

    if (!fill_open) begin
      while (expected_head != expected_tail && expected_length[expected_head % RING] == 0) begin
        expected_head++;
        fills_completed++;
      end
      if (expected_head == expected_tail) begin
        fail($sformatf("visibility %h with no fill expected", word));
        return;
      end
      fill_open = 1'b1;
      open_slot = expected_head % RING;
      open_words = 0;
      foreach (index_seen[i]) index_seen[i] = 1'b0;
    end

    length = expected_length[open_slot];
    if (word[63:56] != fills_completed[7:0])
      fail($sformatf("word %h carries fill %0d, expected fill %0d", word, word[63:56], fills_completed % 256));
    if (index >= length)
      fail($sformatf("fill %0d: index %0d beyond its length %0d", fills_completed, index, length));
    else if (index_seen[index])
      fail($sformatf("fill %0d: index %0d repeated", fills_completed, index));
    else begin
      index_seen[index] = 1'b1;
      if (word[47:0] !== expected_value[open_slot][index])
        fail($sformatf("fill %0d index %0d: got %s, expected %s", fills_completed, index,
                       complex_text(word[47:0]), complex_text(expected_value[open_slot][index])));
    end

    open_words++;
    words_checked++;
    if (open_words == length) begin
      if (!last)
        fail($sformatf("fill %0d: TLAST missing on word %0d of %0d", fills_completed, open_words, length));
      fill_open = 1'b0;
      expected_head++;
      fills_completed++;
      fills_checked++;
      tlast_log.push_back(cycle);
    end else if (last) begin
      fail($sformatf("fill %0d: TLAST on word %0d of %0d", fills_completed, open_words, length));
    end
  endfunction

  function automatic void scoreboard_reset();
    fill_open = 1'b0;
    expected_head = expected_tail;
    fills_completed = 0;
    dropped_expected = 0;
  endfunction

  // The number that the next expected fill will carry.
  function automatic int next_sequence();
    return fills_completed + (expected_tail - expected_head);
  endfunction

  function automatic void expect_fill(input int slot, input int fill, input int length);
    int ring;
    logic [15:0] entry;
    ring = expected_tail % RING;
    if (expected_tail - expected_head >= RING)
      fail("bench: too many fills expected at once");
    for (int i = 0; i < length; i++) begin
      entry = list_shadow[i];
      if (!list_known[i] || entry != list_other[i])
        fail($sformatf("bench: list entry %0d is not known", i));
      expected_value[ring][i] = pair_value[pair_index(slot, fill, int'(entry[4:0]), int'(entry[9:5]))];
    end
    expected_length[ring] = length;
    expected_tail++;
  endfunction

  function automatic bit words_pending();
    for (int n = expected_head; n < expected_tail; n++)
      if (expected_length[n % RING] > 0)
        return 1'b1;
    return fill_open;
  endfunction

  // AXI4-LITE MASTER
  // One process for each direction presents the accesses and checks their responses, so a read and a
  // write can be presented in the same cycle without fork. The tasks below only post a request and
  // wait for it, which keeps the code that Verilator inlines at every call small.
  localparam int CHECK_NONE     = 0;
  localparam int CHECK_RESPONSE = 1;
  localparam int CHECK_DATA     = 2;

  int          write_requests    = 0;
  int          writes_served     = 0;
  logic [11:0] write_address     = '0;
  logic [31:0] write_data        = '0;
  logic [3:0]  write_strobe      = '0;
  int          write_check       = CHECK_NONE;
  logic [1:0]  write_expected    = OKAY;
  logic [1:0]  write_response    = '0;
  bit          write_aborted     = 1'b0;  // cut by an axil reset, no response
  int          read_requests     = 0;
  int          reads_served      = 0;
  logic [11:0] read_address      = '0;
  int          read_check        = CHECK_NONE;
  logic [1:0]  read_expected     = OKAY;
  logic [31:0] read_expected_data  = '0;
  logic [31:0] read_other_data   = '0;  // a second value that is also accepted
  logic [31:0] read_data         = '0;
  logic [1:0]  read_response     = '0;
  bit          read_aborted      = 1'b0;

  function automatic string response_text(input logic [1:0] response);
    return response == OKAY ? "OKAY" : (response == SLVERR ? "SLVERR" : $sformatf("%0d", response));
  endfunction

  always begin
    int accepts;
    int responses;
    int waited;
    wait (write_requests != writes_served);
    at_axil_drive();
    accepts = write_accepts;
    responses = b_count;
    write_aborted = 1'b0;
    s_axil_awaddr = write_address;
    s_axil_wdata = write_data;
    s_axil_wstrb = write_strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    while (write_accepts == accepts && !write_aborted) begin
      at_axil_drive();
      waited++;
      write_aborted = !axil_rst_n;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("write to %h never accepted", write_address));
        finish_run();
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    waited = 0;
    while (b_count == responses && !write_aborted) begin
      at_axil_drive();
      waited++;
      write_aborted = !axil_rst_n;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("write to %h got no response", write_address));
        finish_run();
      end
    end
    write_response = write_aborted ? SLVERR : last_bresp;
    if (write_check != CHECK_NONE && write_response !== write_expected)
      fail($sformatf("write %h to %h: %s, expected %s", write_data, write_address, response_text(write_response),
                     response_text(write_expected)));
    writes_served++;
  end

  always begin
    int accepts;
    int responses;
    int waited;
    wait (read_requests != reads_served);
    at_axil_drive();
    accepts = read_accepts;
    responses = r_count;
    read_aborted = 1'b0;
    s_axil_araddr = read_address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (read_accepts == accepts && !read_aborted) begin
      at_axil_drive();
      waited++;
      read_aborted = !axil_rst_n;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("read of %h never accepted", read_address));
        finish_run();
      end
    end
    s_axil_arvalid = 1'b0;
    waited = 0;
    while (r_count == responses && !read_aborted) begin
      at_axil_drive();
      waited++;
      read_aborted = !axil_rst_n;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("read of %h got no response", read_address));
        finish_run();
      end
    end
    read_response = read_aborted ? SLVERR : last_rresp;
    read_data = read_aborted ? '0 : last_rdata;
    if (read_check != CHECK_NONE && read_response !== read_expected)
      fail($sformatf("read of %h: %s, expected %s", read_address, response_text(read_response),
                     response_text(read_expected)));
    else if (read_check == CHECK_DATA && read_data !== read_expected_data && read_data !== read_other_data)
      fail($sformatf("read of %h: %h, expected %h", read_address, read_data, read_expected_data));
    reads_served++;
  end

  task automatic start_write(input logic [11:0] address, input logic [31:0] data, input int check = CHECK_RESPONSE,
                             input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hF);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_check = check;
    write_expected = expected;
    write_requests++;
  endtask

  task automatic end_write();
    wait (writes_served == write_requests);
  endtask

  task automatic start_read(input logic [11:0] address, input int check = CHECK_RESPONSE,
                            input logic [31:0] expected_data = '0, input logic [1:0] expected = OKAY);
    read_address = address;
    read_check = check;
    read_expected = expected;
    read_expected_data = expected_data;
    read_other_data = expected_data;
    read_requests++;
  endtask

  task automatic end_read();
    wait (reads_served == read_requests);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hF);
    start_write(address, data, CHECK_RESPONSE, expected, strobe);
    end_write();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    start_read(address);
    end_read();
    data = read_data;
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input logic [1:0] expected_response = OKAY);
    start_read(address, CHECK_DATA, expected, expected_response);
    end_read();
  endtask

  // Registers that follow an event in the core are polled, since the update reaches them a few cycles later.
  task automatic wait_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input int attempts = 400);
    logic [31:0] data;
    for (int n = 0; n < attempts; n++) begin
      read_register(address, data);
      if ((data & mask) === expected)
        return;
    end
    fail($sformatf("register %h stays %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic write_list(input int index, input logic [15:0] entry, input logic [1:0] expected = OKAY);
    write_register(LIST_BASE + 12'(4 * index), {16'h0, entry}, expected);
    if (expected == OKAY) begin
      list_shadow[index] = entry;
      list_other[index] = entry;
      list_known[index] = 1'b1;
    end
  endtask

  task automatic check_list(input int index);
    if (list_known[index]) begin
      start_read(LIST_BASE + 12'(4 * index), CHECK_DATA, {16'h0, list_shadow[index]});
      read_other_data = {16'h0, list_other[index]};
    end else begin
      start_read(LIST_BASE + 12'(4 * index));
    end
    end_read();
  endtask

  task automatic load_list(input int slot, input int count);
    for (int i = 0; i < count; i++)
      write_list(i, case_list[slot * 256 + i]);
  endtask

  // FILL_COUNT read while fills complete can lag the scoreboard by one fill.
  task automatic check_fill_count_running();
    int lowest;
    int highest;
    logic [31:0] data;
    lowest = fills_completed - 1;
    read_register(FILL_COUNT, data);
    highest = fills_completed + (expected_tail - expected_head);
    if (int'(data) < lowest || int'(data) > highest)
      fail($sformatf("FILL_COUNT %0d outside %0d to %0d", data, lowest, highest));
  endtask

  task automatic check_config();
    logic [31:0] data;
    read_register(CONFIG, data);
    if (data[31:16] != 0 || data[7:0] < 8 || data[7:0] > 24 || data[1:0] != 0 || data[15:8] == 0)
      fail($sformatf("CONFIG %h: N must be a multiple of 4 from 8 to 24 and the pairing entries above 0", data));
  endtask

  // RESETS
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    scoreboard_reset();
  endtask

  task automatic axil_reset_assert();
    axil_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
  endtask

  // Releases the core reset at an axil drive point, where an access can start in the same cycle.
  task automatic core_reset_release();
    at_axil_drive();
    core_rst_n = 1'b1;
  endtask

  task automatic axil_reset_release();
    at_axil_drive();
    axil_rst_n = 1'b1;
  endtask

  // RESET AGENT
  // Asserts one reset at a set distance from an AXI4-Lite event while the run goes on with the access.
  localparam int CORE_RESET = 0;
  localparam int AXIL_RESET = 1;

  localparam int AT_AXIL_EDGE = 0;
  localparam int AFTER_WRITE  = 1;
  localparam int AFTER_READ   = 2;
  localparam int AFTER_BVALID = 3;
  localparam int AT_BEAT      = 4;  // ingest beat number reset_mark of the run is taken
  localparam int AT_WORD      = 5;  // visibility word number reset_mark of the run is taken

  int reset_requests = 0;
  int resets_served  = 0;
  int reset_domain   = CORE_RESET;
  int reset_trigger  = AT_AXIL_EDGE;
  int reset_offset   = 0;   // core cycles after the edge of the event
  int reset_hold     = 12;  // core cycles, negative to leave the reset asserted
  int reset_mark     = 0;
  int reset_style    = 0;
  real reset_fall    = -1.0;  // ns after the edge, negative for 0.375 of a period

  // PULSE_RELEASE_AT_DRIVE releases at the next axil drive point after the hold. PULSE_EXACT falls
  // 0.375 of a period after an edge and lasts exactly the hold. PULSE_AT_EDGE is edge-aligned.
  localparam int PULSE_RELEASE_AT_DRIVE = 0;
  localparam int PULSE_EXACT            = 1;
  localparam int PULSE_AT_EDGE          = 2;

  task automatic arm_reset(input int domain, input int trigger, input int offset, input int hold,
                           input int style = PULSE_RELEASE_AT_DRIVE, input int mark = 0,
                           input real fall = -1.0);
    reset_domain = domain;
    reset_trigger = trigger;
    reset_offset = offset;
    reset_hold = hold;
    reset_style = style;
    reset_fall = fall;
    if (trigger == AT_BEAT || trigger == AT_WORD)
      reset_mark = mark;
    else
      reset_mark = trigger == AFTER_READ ? read_accepts : write_accepts;
    reset_requests++;
  endtask

  task automatic wait_reset_done();
    wait (resets_served == reset_requests);
  endtask

  // Returns at a point where an access posted now is presented at the first axil drive point after
  // the armed reset ends.
  task automatic wait_release_point();
    if (reset_style == PULSE_AT_EDGE) begin
      wait (edge_pulse_left > 0);
      do
        at_axil_drive();
      while (edge_pulse_left > 2);
    end else begin
      wait_reset_done();
    end
  endtask

  // Event counters are sampled half a cycle before the edge that makes the transfer, so an
  // edge-aligned pulse armed here falls at that edge when the offset is 0.
  always begin
    wait (reset_requests != resets_served);
    if (reset_trigger == AFTER_WRITE)
      wait (write_accepts != reset_mark);
    else if (reset_trigger == AFTER_READ)
      wait (read_accepts != reset_mark);
    else if (reset_trigger == AT_BEAT)
      wait (beats_accepted >= reset_mark);
    else if (reset_trigger == AT_WORD)
      wait (words_checked >= reset_mark);
    if (reset_style == PULSE_AT_EDGE) begin
      edge_pulse_core = reset_domain == CORE_RESET;
      edge_pulse_skip = reset_offset;
      edge_pulse_hold = reset_hold;
      edge_pulse_armed = 1'b1;
      wait (!edge_pulse_armed);
      wait (edge_pulse_left == 0);
      resets_served++;
    end else begin
      agent_reset();
    end
  end

  // A pulse that falls and rises between edges
  task automatic agent_reset();
    if (reset_trigger == AT_AXIL_EDGE) begin
      @(posedge axil_clk);
    end else begin
      if (reset_trigger == AFTER_BVALID)
        wait (s_axil_bvalid === 1'b1);
      @(posedge core_clk);
    end
    repeat (reset_offset) @(posedge core_clk);
    #(reset_fall < 0.0 ? reset_delay : reset_fall);
    if (reset_domain == CORE_RESET)
      core_reset_assert();
    else
      axil_reset_assert();
    if (reset_style == PULSE_EXACT) begin
      #(reset_hold * period_ns);
      if (reset_domain == CORE_RESET)
        core_rst_n = 1'b1;
      else
        axil_rst_n = 1'b1;
    end else if (reset_hold >= 0) begin
      wait_core_cycles(reset_hold);
      if (reset_domain == CORE_RESET)
        core_reset_release();
      else
        axil_reset_release();
    end
    resets_served++;
  endtask

  // After a core reset ingest drops beats through the next TLAST, so a single TLAST beat resynchronizes it.
  task automatic resync_ingest();
    beat_queue.push_back({1'b1, 128'h0});
    wait_ingest_idle();
    dropped_expected++;
    wait_register(DROPPED_FILLS, 32'hFFFF_FFFF, dropped_expected);
    wait_register(STATUS, DROPPING, 0);
  endtask

  task automatic check_reset_values();
    check_register(CTRL, 0);
    check_register(LIST_LENGTH, 0);
    check_register(STATUS, IDLE | DROPPING);
    check_register(FILL_COUNT, 0);
    check_register(DROPPED_FILLS, 0);
    check_config();
  endtask

  task automatic wait_fills_done(input int timeout_cycles = 40000);
    int waited;
    int empty_fills;
    waited = 0;
    while (words_pending()) begin
      at_core_drive();
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("fill %0d incomplete: %0d words taken, %0d fills expected", fills_completed, open_words,
                       expected_tail - expected_head));
        finish_run();
      end
    end
    // Empty fills emit nothing and are seen only in FILL_COUNT.
    empty_fills = expected_tail - expected_head;
    if (empty_fills > 0) begin
      wait_register(FILL_COUNT, 32'hFFFF_FFFF, 32'(fills_completed + empty_fills));
      expected_head = expected_tail;
      fills_completed += empty_fills;
    end
  endtask

  task automatic wait_idle();
    wait_register(STATUS, IDLE, IDLE);
  endtask

  task automatic check_counters();
    check_register(FILL_COUNT, 32'(fills_completed % 65536));
    check_register(DROPPED_FILLS, 32'(dropped_expected % 65536));
  endtask

  task automatic wait_fill_started(input int fill_number, input int length);
    int waited;
    logic [31:0] data;
    waited = 0;
    if (length == 0) begin
      wait_register(FILL_COUNT, 32'hFFFF_FFFF, 32'(fill_number + 1), 2000);
      return;
    end
    while (!(fill_open && fills_completed == fill_number) && fills_completed <= fill_number) begin
      at_core_drive();
      waited++;
      if (waited > 40000) begin
        fail($sformatf("fill %0d never started", fill_number));
        finish_run();
      end
    end
  endtask

  // Runs a sequence of fills whose lengths differ. Beat 255 of each fill is held back until the
  // fill before it has started and the new length is written, so every fill latches its own length
  // while the next one is already being loaded.
  int plan_fill   [16];
  int plan_length [16];

  task automatic run_plan(input int slot, input int count);
    int fill_number;
    write_register(LIST_LENGTH, 32'(plan_length[0]));
    write_register(CTRL, 1);
    fill_number = next_sequence();
    expect_fill(slot, plan_fill[0], plan_length[0]);
    push_fill(slot, plan_fill[0]);
    for (int n = 1; n < count; n++) begin
      push_beats(slot, plan_fill[n], 0, 255);
      wait_fill_started(fill_number, plan_length[n - 1]);
      write_register(LIST_LENGTH, 32'(plan_length[n]));
      fill_number = next_sequence();
      expect_fill(slot, plan_fill[n], plan_length[n]);
      push_beats(slot, plan_fill[n], 255, 1);
    end
    wait_fills_done();
  endtask

  // START OF EVERY RUN
  task automatic bench_start();
    at_core_drive();
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    wait_core_cycles(4);
    checking = 1'b1;
    wait_core_cycles(12);
    at_axil_drive();
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_core_cycles(4);
  endtask

  // RUN: DIRECTED
  task automatic run_directed();
    check_reset_values();
    resync_ingest();
    load_list(0, 256);
    write_register(LIST_LENGTH, 256);
    write_register(CTRL, 1);
    check_register(STATUS, 0);
    for (int f = 0; f < 4; f++) begin
      expect_fill(0, f, 256);
      push_fill(0, f);
    end
    wait_fills_done();
    write_register(CTRL, 0);
    wait_idle();
    check_counters();
    check_register(STATUS, IDLE);
  endtask

  // RUN: RANDOM
  task automatic run_random();
    resync_ingest();
    load_list(0, 256);
    ingest_mode = READY_RANDOM;
    ingest_percent = 60;
    output_ready_mode = READY_RANDOM;
    output_ready_percent = 85;
    for (int n = 0; n < case_fills[0]; n++) begin
      plan_fill[n] = n;
      plan_length[n] = $urandom_range(256, 1);
    end
    plan_length[$urandom_range(case_fills[0] - 1)] = 256;
    run_plan(0, case_fills[0]);
    check_counters();
  endtask

  // RUN: BACKPRESSURE
  // Register and list accesses with known outcomes while the core runs with RUN set.
  bit traffic_on     = 1'b0;
  bit traffic_busy   = 1'b0;
  int traffic_length = 1;

  always begin
    int index;
    wait (traffic_on);
    traffic_busy = 1'b1;
    index = $urandom_range(traffic_length - 1);
    case ($urandom_range(5))
      0: check_list(index);
      1: check_register(LIST_LENGTH, 32'(traffic_length));
      2: check_register(CTRL, 1);
      3: write_register(LIST_LENGTH, 32'(traffic_length));
      4: write_list(index, ~list_shadow[index], SLVERR);
      default: check_fill_count_running();
    endcase
    traffic_busy = 1'b0;
  end

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait (!traffic_busy);
  endtask

  task automatic run_backpressure();
    localparam int LENGTH = 96;
    resync_ingest();
    load_list(0, LENGTH);
    write_register(LIST_LENGTH, LENGTH);
    write_register(CTRL, 1);
    traffic_length = LENGTH;

    // every-cycle toggling
    ingest_mode = READY_TOGGLE;
    output_ready_mode = READY_TOGGLE;
    response_ready_mode = READY_TOGGLE;
    for (int f = 0; f < 2; f++) begin
      expect_fill(0, f, LENGTH);
      push_fill(0, f);
    end
    traffic_on = 1'b1;
    wait_fills_done();
    stop_traffic();

    // random, with the output mostly stalled so that the whole pipeline backs up
    ingest_mode = READY_RANDOM;
    output_ready_mode = READY_RANDOM;
    output_ready_percent = 15;
    response_ready_mode = READY_RANDOM;
    for (int f = 2; f < 4; f++) begin
      expect_fill(0, f, LENGTH);
      push_fill(0, f);
    end
    traffic_on = 1'b1;
    wait_fills_done();
    stop_traffic();

    // long stall, then release
    ingest_mode = READY_ALWAYS;
    output_ready_mode = READY_NEVER;
    response_ready_mode = READY_ALWAYS;
    expect_fill(0, 4, LENGTH);
    push_fill(0, 4);
    wait_core_cycles(1500);
    if (!m_axis_tvalid)
      fail("m_axis_tvalid low after a long stall with a fill pending");
    output_ready_mode = READY_ALWAYS;
    wait_fills_done();
    check_counters();
    for (int i = 0; i < LENGTH; i++)
      check_list(i);
  endtask

  // RUN: LENGTHS
  task automatic run_lengths();
    resync_ingest();
    load_list(0, 256);
    plan_fill[0] = 0;
    plan_length[0] = 0;
    plan_fill[1] = 1;
    plan_length[1] = 0;
    plan_fill[2] = 2;
    plan_length[2] = 256;
    plan_fill[3] = 3;
    plan_length[3] = 1;
    plan_fill[4] = 4;
    plan_length[4] = 5;
    plan_fill[5] = 5;
    plan_length[5] = 16;
    run_plan(0, 6);
    check_counters();
    write_register(CTRL, 0);
    wait_idle();
  endtask

  // RUN: FRAMING
  task automatic run_framing();
    localparam int LENGTH = 40;
    resync_ingest();
    load_list(0, LENGTH);
    write_register(LIST_LENGTH, LENGTH);
    write_register(CTRL, 1);

    // TLAST early on beats 99, 200 and 0, each followed at once by a good fill
    push_beats(0, 0, 0, 100, 99);
    expect_fill(0, 1, LENGTH);
    push_fill(0, 1);
    push_beats(0, 2, 0, 201, 200);
    expect_fill(0, 3, LENGTH);
    push_fill(0, 3);
    push_beats(0, 4, 0, 1, 0);
    expect_fill(0, 5, LENGTH);
    push_fill(0, 5);
    dropped_expected += 3;
    wait_ingest_idle();
    wait_fills_done();
    wait_register(DROPPED_FILLS, 32'hFFFF_FFFF, dropped_expected);
    check_register(STATUS, 0);

    // beat 255 without TLAST drops through the TLAST of the next fill
    push_beats(0, 4, 0, 256, -1);
    wait_ingest_idle();
    wait_register(STATUS, DROPPING, DROPPING);
    check_register(DROPPED_FILLS, dropped_expected);
    drop_window = 1'b1;
    push_fill(0, 5);
    wait_ingest_idle();
    drop_window = 1'b0;
    dropped_expected++;
    wait_register(DROPPED_FILLS, 32'hFFFF_FFFF, dropped_expected);
    check_register(STATUS, 0);

    expect_fill(0, 0, LENGTH);
    push_fill(0, 0);
    wait_fills_done();
    check_counters();
  endtask

  // RUN: CORE RESET DURING INGEST
  task automatic run_core_reset_ingest();
    localparam int LENGTH = 64;
    int target;
    resync_ingest();
    load_list(0, LENGTH);
    write_register(LIST_LENGTH, LENGTH);
    write_register(CTRL, 1);

    expect_fill(0, 0, LENGTH);
    push_fill(0, 0);
    target = beats_accepted + 256 + 101;
    push_fill(0, 1);

    // reset right after beat 100 of fill 1 is taken, while fill 0 is being correlated
    wait (beats_accepted == target);
    @(posedge core_clk);
    #(reset_delay);
    core_reset_assert();
    ingest_mode = READY_TOGGLE;
    wait_core_cycles(12);

    // beat 101 and a register write in the first cycle after release
    start_write(LIST_LENGTH, LENGTH);
    core_reset_release();
    end_write();
    check_register(STATUS, IDLE | DROPPING);
    check_register(LIST_LENGTH, LENGTH);
    check_register(CTRL, 0);
    check_register(FILL_COUNT, 0);
    write_register(CTRL, 1);

    // beats 101 to 255 are dropped through the TLAST
    wait_ingest_idle();
    dropped_expected++;
    wait_register(DROPPED_FILLS, 32'hFFFF_FFFF, dropped_expected);
    check_register(STATUS, 0);

    expect_fill(0, 2, LENGTH);
    push_fill(0, 2);
    expect_fill(0, 3, LENGTH);
    push_fill(0, 3);
    wait_fills_done();
    check_counters();
  endtask

  // RUN: CORE RESET DURING CORRELATION
  task automatic run_core_reset_correlate();
    resync_ingest();
    load_list(0, 256);
    write_register(LIST_LENGTH, 256);
    write_register(CTRL, 1);
    expect_fill(0, 0, 256);
    push_fill(0, 0);
    expect_fill(0, 1, 256);
    push_fill(0, 1);
    wait_ingest_idle();

    // stall the output mid-fill and reset with a word held
    wait (fill_open && open_words >= 40);
    output_ready_mode = READY_NEVER;
    wait_core_cycles(300);
    if (!m_axis_tvalid)
      fail("no word held on m_axis before the reset");
    #(reset_delay - drive_delay);
    core_reset_assert();
    wait_core_cycles(12);

    // a register read in the first cycle after release, then no word until new fills are loaded
    start_read(CTRL, CHECK_DATA, 0);
    core_reset_release();
    output_ready_mode = READY_ALWAYS;
    end_read();
    wait_core_cycles(200);
    write_register(LIST_LENGTH, 256);
    write_register(CTRL, 1);
    resync_ingest();
    expect_fill(0, 2, 256);
    push_fill(0, 2);
    expect_fill(0, 3, 256);
    push_fill(0, 3);
    wait_fills_done();
    check_counters();
    check_register(STATUS, 0);
  endtask

  // RUN: CORE RESET DURING AXI4-LITE ACCESSES
  // Waits for a write presented by hand to be accepted and answered OKAY.
  task automatic wait_write_handshake();
    int accepts;
    int responses;
    int waited;
    accepts = write_accepts;
    responses = b_count;
    waited = 0;
    while (write_accepts == accepts) begin
      at_axil_drive();
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        fail("write presented by hand never accepted");
        finish_run();
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (b_count == responses) at_axil_drive();
    if (last_bresp !== OKAY)
      fail($sformatf("write presented by hand: %s", response_text(last_bresp)));
  endtask

  // Waits for a read presented by hand to be accepted and answered OKAY with the expected data.
  task automatic wait_read_handshake(input logic [31:0] expected);
    int accepts;
    int responses;
    int waited;
    accepts = read_accepts;
    responses = r_count;
    waited = 0;
    while (read_accepts == accepts) begin
      at_axil_drive();
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("read of %h presented by hand never accepted", s_axil_araddr));
        finish_run();
      end
    end
    s_axil_arvalid = 1'b0;
    waited = 0;
    while (r_count == responses) begin
      at_axil_drive();
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("read of %h presented by hand got no response", s_axil_araddr));
        finish_run();
      end
    end
    if (last_rresp !== OKAY || last_rdata !== expected)
      fail($sformatf("read of %h presented by hand: %s %h, expected OKAY %h", s_axil_araddr,
                     response_text(last_rresp), last_rdata, expected));
  endtask

  // An access is cut d core cycles after the edge that accepted it. At d = 0 the core cannot have
  // served it yet, so SLVERR is required. Later it may have completed, and then OKAY is allowed.
  task automatic run_core_reset_axil();
    int index;
    logic [15:0] entry;
    load_list(0, 256);

    // list writes cut at different distances from their acceptance
    for (int d = 0; d < 6; d++) begin
      index = 17 + 37 * d;
      entry = ~list_shadow[index];
      arm_reset(CORE_RESET, AFTER_WRITE, d, 12);
      start_write(LIST_BASE + 12'(4 * index), {16'h0, entry}, CHECK_NONE);
      end_write();
      wait_reset_done();
      if (d == 0 && write_response !== SLVERR)
        fail($sformatf("list write cut by a core reset: %s, expected SLVERR", response_text(write_response)));
      list_other[index] = entry;
      if (write_response == OKAY)
        list_shadow[index] = entry;
      check_list(index);
    end

    // register write, register read and list read cut
    arm_reset(CORE_RESET, AFTER_WRITE, 0, 12);
    start_write(LIST_LENGTH, 77, CHECK_RESPONSE, SLVERR);
    end_write();
    wait_reset_done();
    arm_reset(CORE_RESET, AFTER_WRITE, 0, 12);
    start_write(CTRL, 1, CHECK_RESPONSE, SLVERR);
    end_write();
    wait_reset_done();
    arm_reset(CORE_RESET, AFTER_READ, 0, 12);
    start_read(CONFIG, CHECK_DATA, 0, SLVERR);
    end_read();
    wait_reset_done();
    arm_reset(CORE_RESET, AFTER_READ, 0, 12);
    start_read(LIST_BASE + 12'(4 * 9), CHECK_DATA, 0, SLVERR);
    end_read();
    wait_reset_done();

    // list read presented during a core reset, then one in the first cycle after release
    core_reset_assert();
    wait_core_cycles(10);
    start_read(LIST_BASE + 12'(4 * 5), CHECK_DATA, {16'h0, list_shadow[5]});
    wait_core_cycles(6);
    core_reset_release();
    end_read();
    core_reset_assert();
    wait_core_cycles(12);
    start_read(LIST_BASE + 12'(4 * 6), CHECK_DATA, {16'h0, list_shadow[6]});
    core_reset_release();
    end_read();
    check_reset_values();

    // write address alone across a core reset, data in the first cycle after release
    index = 200;
    entry = 16'h5A5A ^ list_shadow[index];
    at_axil_drive();
    s_axil_awaddr = LIST_BASE + 12'(4 * index);
    s_axil_awvalid = 1'b1;
    s_axil_wdata = {16'hFFFF, entry};
    s_axil_wstrb = 4'hF;
    wait_core_cycles(8);
    core_reset_assert();
    wait_core_cycles(12);
    core_reset_release();
    s_axil_wvalid = 1'b1;
    wait_write_handshake();
    list_shadow[index] = entry;
    list_other[index] = entry;
    write_list(index + 1, 16'h3C3C);
    check_list(index);
    check_list(index + 1);

    // every entry survived
    for (int i = 0; i < 256; i++)
      check_list(i);
    check_reset_values();
  endtask

  // RUN: CORE RESET AGAINST A PRESENTED ACCESS
  // With RUN 0 and the slave idle, a list access is presented at the drive point after axil edge A0,
  // so that it would be accepted at A2, and a core reset of eight core cycles falls fall ns after A0.
  // The access is held like a master would hold it, until it is accepted.
  localparam int PRESENTED_RESET_HOLD = 8;  // core cycles

  task automatic present_across_core_reset(input bit write, input int index, input real fall);
    logic [15:0] entry;
    logic [11:0] address;
    string       kind;

    address = LIST_BASE + 12'(4 * index);
    kind = write ? "write" : "read";
    // differs from both values that a cut write may have left
    entry = list_shadow[index] ^ 16'h0421;

    at_axil_drive();
    if (writes_pending + reads_pending != 0)
      fail("bench: slave not idle before a presented access");
    arm_reset(CORE_RESET, AT_AXIL_EDGE, 0, PRESENTED_RESET_HOLD, PULSE_EXACT, 0, fall);
    ready_edges = 0;
    reset_accepts = 0;
    ready_watch = 1'b1;

    // access presented after A0
    at_axil_drive();
    if (write) begin
      s_axil_awaddr = address;
      s_axil_wdata = {16'h0, entry};
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      wait_write_handshake();
    end else begin
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      wait_read_handshake({16'h0, list_shadow[index]});
    end

    // READY judged at every axil edge of the reset
    wait_reset_done();
    ready_watch = 1'b0;
    if (ready_edges != PRESENTED_RESET_HOLD / 2)
      fail($sformatf("bench: READY judged at %0d axil edges of the core reset, expected %0d", ready_edges,
                     PRESENTED_RESET_HOLD / 2));
    if (reset_accepts != 0)
      fail($sformatf("LIST[%0d] %s accepted during a core reset that fell %0.3f ns after A0", index, kind, fall));

    // the written entry changed, its neighbours did not
    if (write) begin
      list_shadow[index] = entry;
      list_other[index] = entry;
      check_list(index);
      check_list((index + 255) % 256);
      check_list((index + 1) % 256);
    end
  endtask

  // Falls lie on odd multiples of a 32nd of the core period, so none meets a clock edge, and step
  // through the two axil cycles from A0 to A2 by a 16th of the period.
  task automatic run_presented_access_sweep();
    int  index;
    real fall;
    for (int step = 0; step < 64; step++) begin
      fall = real'(2 * step + 1) * period_ns / 32.0;
      index = (29 * step + 7) % 256;
      present_across_core_reset(1'b1, index, fall);
      present_across_core_reset(1'b0, index, fall);
    end
    for (int i = 0; i < 256; i++)
      check_list(i);
    check_reset_values();
  endtask

  // RUN: AXIL RESET
  task automatic run_axil_reset();
    localparam int LENGTH = 48;
    resync_ingest();
    load_list(0, LENGTH);
    write_register(LIST_LENGTH, LENGTH);
    write_register(CTRL, 1);
    for (int f = 0; f < 5; f++) begin
      expect_fill(0, f, LENGTH);
      push_fill(0, f);
    end
    wait_core_cycles(300);

    // write in flight, then a read in the first cycle after release
    arm_reset(AXIL_RESET, AFTER_WRITE, 0, -1);
    start_write(CTRL, 1, CHECK_NONE);
    end_write();
    wait_reset_done();
    if (!write_aborted)
      fail("write cut by an axil reset was answered");
    wait_core_cycles(16);
    start_read(LIST_LENGTH, CHECK_DATA, LENGTH);
    axil_reset_release();
    end_read();
    check_register(CTRL, 1);
    check_fill_count_running();

    // write response held by BREADY low, dropped by the reset
    response_ready_mode = READY_NEVER;
    arm_reset(AXIL_RESET, AFTER_BVALID, 6, -1);
    start_write(LIST_LENGTH, LENGTH, CHECK_NONE);
    end_write();
    wait_reset_done();
    if (!write_aborted)
      fail("held write response survived an axil reset");
    wait_core_cycles(16);
    axil_reset_release();
    response_ready_mode = READY_ALWAYS;
    wait_core_cycles(40);

    // read in flight
    arm_reset(AXIL_RESET, AFTER_READ, 1, 16);
    start_read(CONFIG, CHECK_NONE);
    end_read();
    wait_reset_done();
    if (!read_aborted)
      fail("read cut by an axil reset was answered");

    // a reset that meets a write as it is presented, then a write in the first cycle after release
    arm_reset(AXIL_RESET, AT_AXIL_EDGE, 0, -1);
    start_write(CTRL, 1, CHECK_NONE);
    end_write();
    wait_reset_done();
    wait_core_cycles(16);
    start_write(LIST_LENGTH, LENGTH);
    axil_reset_release();
    end_write();

    // a reset that falls while READY is high for a presented write
    arm_reset(AXIL_RESET, AT_AXIL_EDGE, 2, 8);
    start_write(CTRL, 1, CHECK_NONE);
    end_write();
    wait_reset_done();
    if (!write_aborted)
      fail("write presented as an axil reset fell was accepted");

    // the core kept running and kept its registers
    check_register(CTRL, 1);
    check_register(LIST_LENGTH, LENGTH);
    for (int i = 0; i < 8; i++)
      check_list(i);
    wait_fills_done();
    check_counters();
    check_register(STATUS, 0);

    // A list write refused while not IDLE is the last request before an axil reset, and the core is
    // IDLE when the reset comes. The count of accesses is made odd, so that a core side that kept its
    // handshake state would see a new request and write the entry.
    write_register(CTRL, 0);
    wait_idle();
    write_list(40, 16'h0A0A);
    write_register(CTRL, 1);
    expect_fill(0, 5, LENGTH);
    push_fill(0, 5);
    output_ready_mode = READY_NEVER;
    wait (m_axis_tvalid === 1'b1);
    write_register(CTRL, 0);
    if (accepts_since_clear % 2 == 1)
      check_register(CTRL, 0);
    write_list(40, 16'h5555, SLVERR);
    output_ready_mode = READY_ALWAYS;
    wait_fills_done();
    wait_core_cycles(100);
    axil_reset_assert();
    wait_core_cycles(16);
    axil_reset_release();
    wait_core_cycles(20);
    check_list(40);
    check_register(STATUS, IDLE);
  endtask

  // RUN: AXIL RESET SWEEP
  localparam int CUT_REGISTER_WRITE = 0;
  localparam int CUT_REGISTER_READ  = 1;
  localparam int CUT_LIST_WRITE     = 2;
  localparam int CUT_LIST_READ      = 3;

  localparam int NEXT_READ_CTRL   = 0;
  localparam int NEXT_BAD_LENGTH  = 1;
  localparam int NEXT_READ_LIST   = 2;
  localparam int NEXT_WRITE_LIST  = 3;

  localparam int SWEEP_LENGTH = 48;

  logic [31:0] sweep_length = 32'(SWEEP_LENGTH);  // LIST_LENGTH as the bench knows it
  bit          sweep_running = 1'b0;              // RUN is set

  function automatic string axil_cut_text(input int style, input int offset, input real fall);
    if (style == PULSE_AT_EDGE)
      return $sformatf("edge-aligned axil reset %0.3f ns after the accepting edge", offset * period_ns);
    return $sformatf("axil reset falling %0.3f ns after the accepting edge",
                     offset * period_ns + (fall < 0.0 ? reset_delay : fall));
  endfunction

  // Cuts one access with an axil reset of exactly four core cycles and presents the next access at
  // the first axil drive point after the release, or next_delay axil cycles later. A cut write must
  // have taken effect after the reset, a cut read may or may not be answered before it, and the next
  // access must be served exactly.
  task automatic cut_by_axil_reset(input int kind, input int style, input int offset, input int index,
                                   input int next, input real fall = -1.0, input int next_delay = 0);
    int          b_mark;
    int          r_mark;
    bit          answered;
    bit          carried;
    int          other;
    logic [15:0] entry;
    logic [15:0] old_entry;
    logic [31:0] length;

    b_mark = b_count;
    r_mark = r_count;
    entry = ~list_shadow[index];
    old_entry = list_shadow[index];
    length = sweep_length == 32'(SWEEP_LENGTH) ? 32'(SWEEP_LENGTH - 1) : 32'(SWEEP_LENGTH);
    other = (index + 1) % SWEEP_LENGTH;

    // An edge-aligned pulse at offset 0 reaches the synchronizers at the accepting edge itself, so it
    // does not come after the acceptance and the write may be dropped.
    carried = !(style == PULSE_AT_EDGE && offset == 0);

    // cut access
    if (kind == CUT_REGISTER_WRITE || kind == CUT_LIST_WRITE) begin
      arm_reset(AXIL_RESET, AFTER_WRITE, offset, 4, style, 0, fall);
      if (kind == CUT_REGISTER_WRITE)
        start_write(LIST_LENGTH, length, CHECK_NONE);
      else
        start_write(LIST_BASE + 12'(4 * index), {16'h0, entry}, CHECK_NONE);
      end_write();
      answered = b_count != b_mark;
      if (answered && last_bresp !== OKAY)
        fail($sformatf("write cut by an %s answered %s", axil_cut_text(style, offset, fall),
                       response_text(last_bresp)));
    end else begin
      arm_reset(AXIL_RESET, AFTER_READ, offset, 4, style, 0, fall);
      if (kind == CUT_REGISTER_READ)
        start_read(LIST_LENGTH, CHECK_NONE);
      else
        start_read(LIST_BASE + 12'(4 * index), CHECK_NONE);
      end_read();
      answered = r_count != r_mark;
      if (answered && kind == CUT_REGISTER_READ && (last_rresp !== OKAY || last_rdata !== sweep_length))
        fail($sformatf("LIST_LENGTH read cut by an %s: %s %h", axil_cut_text(style, offset, fall),
                       response_text(last_rresp), last_rdata));
      if (answered && kind == CUT_LIST_READ && (last_rresp !== OKAY || last_rdata !== {16'h0, list_shadow[index]}))
        fail($sformatf("LIST[%0d] read cut by an %s: %s %h, expected %h", index, axil_cut_text(style, offset, fall),
                       response_text(last_rresp), last_rdata, list_shadow[index]));
    end

    // the next access, in the first cycle after the release or later
    wait_release_point();
    repeat (next_delay) at_axil_drive();
    case (next)
      NEXT_READ_CTRL: begin
        start_read(CTRL, CHECK_DATA, 32'(sweep_running));
        end_read();
      end
      NEXT_BAD_LENGTH: begin
        start_write(LIST_LENGTH, 32'd300, CHECK_RESPONSE, SLVERR);
        end_write();
      end
      NEXT_READ_LIST: begin
        start_read(LIST_BASE + 12'(4 * other), CHECK_DATA, {16'h0, list_shadow[other]});
        end_read();
      end
      default: begin
        write_list(other, list_shadow[other] ^ 16'h0421, sweep_running ? SLVERR : OKAY);
      end
    endcase
    wait_reset_done();

    // what the cut access left
    if (kind == CUT_REGISTER_WRITE) begin
      start_read(LIST_LENGTH, CHECK_RESPONSE);
      end_read();
      if (carried && read_data !== length)
        fail($sformatf("LIST_LENGTH write of %0d accepted before an %s was not carried out, LIST_LENGTH is %0d",
                       length, axil_cut_text(style, offset, fall), read_data));
      else if (read_data !== length && read_data !== sweep_length)
        fail($sformatf("LIST_LENGTH is %0d after a write of %0d cut by an %s, expected %0d or %0d", read_data,
                       length, axil_cut_text(style, offset, fall), sweep_length, length));
      sweep_length = read_data;
    end else if (kind == CUT_LIST_WRITE) begin
      start_read(LIST_BASE + 12'(4 * index), CHECK_RESPONSE);
      end_read();
      if (carried && read_data[15:0] === old_entry)
        fail($sformatf("LIST[%0d] kept its old value %h after a write of %h accepted before an %s", index,
                       old_entry, entry, axil_cut_text(style, offset, fall)));
      else if (read_data !== {16'h0, entry} && (carried || read_data !== {16'h0, old_entry}))
        fail($sformatf("LIST[%0d] is %h after a write of %h cut by an %s, old value %h", index, read_data, entry,
                       axil_cut_text(style, offset, fall), old_entry));
      list_shadow[index] = read_data[15:0];
      list_other[index] = read_data[15:0];
      check_list((index + 255) % 256);
      check_list((index + 1) % 256);
    end
  endtask

  // The sweep covers every offset at which the axil synchronizers can see the fall, with the
  // release seen by them exactly two axil edges later, edge-aligned, shortly after an edge and
  // between edges.
  task automatic run_axil_reset_sweep();
    int  count;
    int  fill;
    int  style;
    real fall;
    resync_ingest();
    load_list(0, 256);
    write_register(LIST_LENGTH, SWEEP_LENGTH);

    // every access kind, idle
    count = 0;
    for (int kind = CUT_REGISTER_WRITE; kind <= CUT_LIST_READ; kind++) begin
      for (int form = 0; form < 3; form++) begin
        style = form == 2 ? PULSE_AT_EDGE : PULSE_EXACT;
        fall = form == 0 ? period_ns / 16.0 : -1.0;
        for (int offset = 0; offset < 12; offset++) begin
          cut_by_axil_reset(kind, style, offset, (5 * count) % SWEEP_LENGTH, count % 4, fall);
          count++;
        end
      end
    end
    check_register(STATUS, IDLE);
    write_register(LIST_LENGTH, SWEEP_LENGTH);
    sweep_length = 32'(SWEEP_LENGTH);

    // List reads cut at the edge that accepts them while a fill starts. A list read waits for up to
    // three cycles that fetch leaves free, and fetch reads the list in every cycle for about 17
    // cycles from a fill start, so the delay between the TLAST beat, which starts the fill, and the
    // list read moves the cut read across that wait. The next access is presented in the first cycle
    // after the release or one axil cycle later. The later one is passed to the core at the edge at
    // which the core answers the slowest cut read, so a handshake that the reset left uncleared
    // would answer it with the cut read's data.
    write_register(CTRL, 1);
    sweep_running = 1'b1;
    for (int round = 0; round < 48; round++) begin
      fill = round % case_fills[0];
      expect_fill(0, fill, SWEEP_LENGTH);
      push_beats(0, fill, 0, 255);
      wait_ingest_idle();
      push_beats(0, fill, 255, 1);
      wait_core_cycles(round / 2);
      cut_by_axil_reset(CUT_LIST_READ, PULSE_AT_EDGE, 0, (3 * round + 1) % SWEEP_LENGTH,
                        ((round / 2) % 2) * NEXT_BAD_LENGTH, -1.0, round % 2);
      wait_fills_done();
    end
    write_register(CTRL, 0);
    sweep_running = 1'b0;
    wait_idle();
    check_counters();
    for (int i = 0; i < 256; i++)
      check_list(i);
  endtask

  // RUN: CORE RESET SWEEP
  // Cuts the core with a reset of exactly four cycles at an offset from an ingest beat of the second
  // of two fills, or from a visibility word of one fill (beat < 0), then presents an access in the
  // first cycle after the release and checks the reset state, the resynchronization of ingest and a
  // complete fill against the model.
  task automatic cut_by_core_reset(input int beat, input int style, input int offset, input int round);
    int          base;
    int          first;
    bit          length_written;
    logic [31:0] length;

    first = round % case_fills[0];
    write_register(LIST_LENGTH, SWEEP_LENGTH);
    write_register(CTRL, 1);
    output_ready_mode = round % 3 == 2 ? READY_TOGGLE : READY_ALWAYS;
    base = beats_accepted;
    expect_fill(0, first, SWEEP_LENGTH);
    push_fill(0, first);
    if (beat < 0) begin
      arm_reset(CORE_RESET, AT_WORD, offset, 4, style, words_checked + 1 + 3 * (round % 4));
    end else begin
      push_fill(0, (first + 1) % case_fills[0]);
      arm_reset(CORE_RESET, AT_BEAT, offset, 4, style, base + 256 + beat + 1);
    end

    // the first access after the release
    wait_release_point();
    length_written = round % 2 == 1;
    if (length_written)
      write_register(LIST_LENGTH, SWEEP_LENGTH);
    else
      check_register(CTRL, 0);
    wait_reset_done();
    output_ready_mode = READY_ALWAYS;

    // reset state
    length = length_written ? 32'(SWEEP_LENGTH) : 0;
    check_register(CTRL, 0);
    check_register(LIST_LENGTH, length);
    check_register(FILL_COUNT, 0);
    wait_ingest_idle();
    if (beat < 0 || beat == 255) begin
      check_register(STATUS, IDLE | DROPPING);
      check_register(DROPPED_FILLS, 0);
      resync_ingest();
    end else begin
      // the rest of the cut fill is dropped through its TLAST
      dropped_expected++;
      wait_register(DROPPED_FILLS, 32'hFFFF_FFFF, dropped_expected);
      check_register(STATUS, IDLE);
    end

    // a complete fill
    write_register(LIST_LENGTH, SWEEP_LENGTH);
    write_register(CTRL, 1);
    expect_fill(0, (first + 2) % case_fills[0], SWEEP_LENGTH);
    push_fill(0, (first + 2) % case_fills[0]);
    wait_fills_done();
    check_counters();
  endtask

  // The ingest part cuts fills as they are loaded, the other part the output of a fill.
  task automatic run_core_reset_sweep(input bit ingest_part);
    int round;
    write_register(CTRL, 0);
    wait_idle();
    resync_ingest();
    load_list(0, SWEEP_LENGTH);
    round = 0;
    for (int style = PULSE_EXACT; style <= PULSE_AT_EDGE; style++) begin
      if (ingest_part) begin
        // from the TLAST of a fill loaded while the fill before it is correlated
        for (int offset = 0; offset < 16; offset++) begin
          cut_by_core_reset(255, style, offset, round);
          round++;
        end
        // from beat 100, with beat 101 held across the reset
        for (int offset = 0; offset < 4; offset++) begin
          cut_by_core_reset(100, style, offset, round);
          round++;
        end
      end else begin
        // from a visibility word in the middle of a fill
        for (int offset = 0; offset < 8; offset++) begin
          cut_by_core_reset(-1, style, offset, round);
          round++;
        end
      end
    end
    for (int i = 0; i < SWEEP_LENGTH; i++)
      check_list(i);
  endtask

  // RUN: REGISTERS
  task automatic run_registers();
    localparam int LENGTH = 64;
    check_reset_values();

    // CTRL, and a list write while not IDLE
    write_list(3, 16'h0F0F);
    write_register(CTRL, 32'hFFFF_FFFE);
    check_register(CTRL, 0);
    write_register(CTRL, 32'hFFFF_FFFF);
    check_register(CTRL, 1);
    check_register(STATUS, DROPPING);
    write_list(3, 16'h1234, SLVERR);
    check_list(3);
    write_register(CTRL, 0, OKAY, 4'h0);
    check_register(CTRL, 0);
    wait_idle();

    // LIST_LENGTH compares all 32 bits with 256
    write_register(LIST_LENGTH, 256);
    check_register(LIST_LENGTH, 256);
    write_register(LIST_LENGTH, 257, SLVERR);
    write_register(LIST_LENGTH, 32'h1FF, SLVERR);
    write_register(LIST_LENGTH, 32'h0001_0000, SLVERR);
    check_register(LIST_LENGTH, 256);
    write_register(LIST_LENGTH, 255, OKAY, 4'h0);
    check_register(LIST_LENGTH, 255);
    write_register(LIST_LENGTH, 0);
    check_register(LIST_LENGTH, 0);

    // read-only registers
    write_register(STATUS, 0, SLVERR);
    write_register(FILL_COUNT, 32'h1234, SLVERR);
    write_register(DROPPED_FILLS, 32'h1234, SLVERR);
    write_register(CONFIG, 0, SLVERR);
    check_reset_values();

    // unmapped addresses
    check_register(12'h018, 0, SLVERR);
    check_register(12'h01C, 0, SLVERR);
    check_register(12'h200, 0, SLVERR);
    check_register(12'h3FC, 0, SLVERR);
    check_register(12'h800, 0, SLVERR);
    check_register(12'hFFC, 0, SLVERR);
    check_register(12'h002, 0, SLVERR);
    check_register(12'h402, 0, SLVERR);
    write_register(12'h018, 1, SLVERR);
    write_register(12'h800, 1, SLVERR);
    write_register(12'h001, 1, SLVERR);
    write_register(12'h405, 1, SLVERR);
    check_register(CTRL, 0);
    check_register(LIST_LENGTH, 0);

    // list entries, unused bits and strobes
    write_register(LIST_BASE, 32'hFFFF_ABCD);
    check_register(LIST_BASE, 32'h0000_ABCD);
    write_register(LIST_BASE + 12'h3FC, 32'h0000_8421, OKAY, 4'h1);
    check_register(LIST_BASE + 12'h3FC, 32'h0000_8421);
    write_register(LIST_BASE + 12'h004, 32'h0000_7E3F, OKAY, 4'h0);
    check_register(LIST_BASE + 12'h004, 32'h0000_7E3F);

    // address before data, then data before address
    at_axil_drive();
    s_axil_awaddr = LIST_BASE + 12'h008;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h0000_1111;
    s_axil_wstrb = 4'hF;
    wait_core_cycles(10);
    at_axil_drive();
    s_axil_wvalid = 1'b1;
    wait_write_handshake();
    at_axil_drive();
    s_axil_wdata = 32'h0000_2222;
    s_axil_wvalid = 1'b1;
    s_axil_awaddr = LIST_BASE + 12'h00C;
    wait_core_cycles(10);
    at_axil_drive();
    s_axil_awvalid = 1'b1;
    wait_write_handshake();
    check_register(LIST_BASE + 12'h008, 32'h0000_1111);
    check_register(LIST_BASE + 12'h00C, 32'h0000_2222);

    // read and write presented together: the write goes first
    start_write(LIST_LENGTH, 33);
    start_read(LIST_LENGTH, CHECK_DATA, 33);
    end_write();
    end_read();
    start_write(LIST_BASE + 12'h010, 32'h0000_0C63);
    start_read(LIST_BASE + 12'h010, CHECK_DATA, 32'h0000_0C63);
    end_write();
    end_read();

    // RUN cleared during a fill: the fill finishes, IDLE rises after its last word, no further fill starts
    load_list(0, LENGTH);
    resync_ingest();
    write_register(LIST_LENGTH, LENGTH);
    write_register(CTRL, 1);
    expect_fill(0, 0, LENGTH);
    push_fill(0, 0);
    push_beats(0, 1, 0, 255);
    wait (fill_open);
    write_register(CTRL, 0);
    push_beats(0, 1, 255, 1);
    wait_ingest_idle();
    wait (open_words >= LENGTH - 1 || !fill_open);
    if (!fill_open)
      fail("bench: the fill ended before its output could be stalled");
    output_ready_mode = READY_NEVER;
    wait_core_cycles(100);
    if (!m_axis_tvalid)
      fail("last word of the fill is not presented");
    check_register(STATUS, 0);
    output_ready_mode = READY_ALWAYS;
    wait_fills_done();
    wait_idle();
    wait_core_cycles(600);
    check_register(STATUS, IDLE);
    check_counters();

    // RUN set again: the waiting fill runs with the next number
    expect_fill(0, 1, LENGTH);
    write_register(CTRL, 1);
    wait_fills_done();
    write_register(CTRL, 0);
    wait_idle();
    check_counters();
    check_config();
  endtask

  // RUN: SAME BANK
  // Every pair needs two reads of one queue, and every baseline starts on bank 4, so that queue
  // fills to its room limit while the first slots of a fill are loaded.
  task automatic run_same_bank();
    resync_ingest();
    load_list(0, 256);
    write_register(LIST_LENGTH, 256);
    write_register(CTRL, 1);
    for (int f = 0; f < case_fills[0]; f++) begin
      expect_fill(0, f, 256);
      push_fill(0, f);
    end
    wait_fills_done();
    write_register(CTRL, 0);
    wait_idle();
    check_counters();
  endtask

  // RUN: WORKLOAD
  // Every fill of a case is queued at once, so ingest always has the next fill ready.
  longint worst_fill_cycles = 0;

  task automatic measure_fills(input int slot);
    int tlast_mark;
    int beat_mark;
    longint gap;
    string gaps;
    tlast_mark = tlast_log.size();
    beat_mark = ingest_tlast_log.size();
    for (int f = 0; f < case_fills[slot]; f++) begin
      expect_fill(slot, f, 256);
      push_fill(slot, f);
    end
    wait_fills_done();
    gap = tlast_log[tlast_mark] - ingest_tlast_log[beat_mark];
    gaps = $sformatf("%0d", gap);
    for (int n = tlast_mark + 1; n < tlast_log.size(); n++) begin
      gaps = {gaps, $sformatf(" %0d", tlast_log[n] - tlast_log[n - 1])};
      if (tlast_log[n] - tlast_log[n - 1] > gap)
        gap = tlast_log[n] - tlast_log[n - 1];
    end
    $display("fill cycles with %s: %s", case_names[slot], gaps);
    if (gap > worst_fill_cycles)
      worst_fill_cycles = gap;
  endtask

  task automatic run_workload();
    resync_ingest();
    load_list(0, 256);
    write_register(LIST_LENGTH, 256);
    write_register(CTRL, 1);
    measure_fills(0);
    write_register(CTRL, 0);
    wait_idle();

    load_list(1, 256);
    write_register(CTRL, 1);
    measure_fills(1);
    write_register(CTRL, 0);
    wait_idle();
    check_counters();

    $display("FIGURE fill_cycles %0d", worst_fill_cycles);
    if (worst_fill_cycles > FILL_LIMIT)
      fail($sformatf("fill_cycles %0d exceeds %0d", worst_fill_cycles, FILL_LIMIT));
  endtask

  // MAIN
  // Each run has its own process, so that no generated function holds more than one run.
  string run_names [12] = '{"directed", "random", "backpressure", "lengths", "framing", "core_reset_ingest", "core_reset_correlate", "core_reset_axil", "axil_reset", "registers", "workload", "same_bank"};
  int    run_number = -1;
  bit    run_done   = 1'b0;

  initial begin
    wait (run_number == 0);
    run_directed();
    run_done = 1'b1;
  end

  initial begin
    wait (run_number == 1);
    run_random();
    run_done = 1'b1;
  end

  initial begin
    wait (run_number == 2);
    run_backpressure();
    run_done = 1'b1;
  end

  initial begin
    wait (run_number == 3);
    run_lengths();
    run_done = 1'b1;
  end

  initial begin
    wait (run_number == 4);
    run_framing();
    run_done = 1'b1;
  end

  // The reset runs go on with their sweeps, each from a process of its own.
  bit sweep_start = 1'b0;

  initial begin
    wait (run_number == 5);
    run_core_reset_ingest();
    sweep_start = 1'b1;
  end

  initial begin
    wait (run_number == 5 && sweep_start);
    run_core_reset_sweep(1'b1);
    run_done = 1'b1;
  end

  initial begin
    wait (run_number == 6);
    run_core_reset_correlate();
    sweep_start = 1'b1;
  end

  initial begin
    wait (run_number == 6 && sweep_start);
    run_core_reset_sweep(1'b0);
    run_done = 1'b1;
  end

  initial begin
    wait (run_number == 7);
    run_core_reset_axil();
    sweep_start = 1'b1;
  end

  initial begin
    wait (run_number == 7 && sweep_start);
    run_presented_access_sweep();
    run_done = 1'b1;
  end

  initial begin
    wait (run_number == 8);
    run_axil_reset();
    sweep_start = 1'b1;
  end

  initial begin
    wait (run_number == 8 && sweep_start);
    run_axil_reset_sweep();
    run_done = 1'b1;
  end

  initial begin
    wait (run_number == 9);
    run_registers();
    run_done = 1'b1;
  end

  initial begin
    wait (run_number == 10);
    run_workload();
    run_done = 1'b1;
  end

  initial begin
    wait (run_number == 11);
    run_same_bank();
    run_done = 1'b1;
  end


  initial begin
    string test_name;
    string run_cases [$];
    int    test_number;
    test_name = "";
    test_number = -1;
    void'($value$plusargs("test=%s", test_name));
    foreach (run_names[n])
      if (run_names[n] == test_name)
        test_number = n;
    if (test_number < 0) begin
      fail({"missing or unknown +test=NAME: ", test_name});
      finish_run();
    end else begin
      case (test_name)
        "directed": run_cases.push_back("directed");
        "same_bank": run_cases.push_back("same_bank");
        "workload": begin
          run_cases.push_back("balanced_shuffled");
          run_cases.push_back("balanced_sorted");
        end
        default:    run_cases.push_back("random");
      endcase
      foreach (run_cases[slot])
        load_case(slot, run_cases[slot]);

      bench_start();
      run_number = test_number;
      wait (run_done);
      wait_core_cycles(20);
      finish_run();
    end
  end

endmodule
