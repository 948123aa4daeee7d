`timescale 1ns/1ps

module gossamer_lbt_tb;

  // CONSTANTS
  localparam real FAB_PERIOD_NS = 2.5;
  localparam real FAB_PHASE_NS  = 0.37;
  localparam real CORE_SKEW_NS  = 0.1;   // core inputs change this long after the edge
  localparam real FAB_SKEW_NS   = 0.3;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_COMMIT     = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_FRONT      = 12'h010;
  localparam logic [11:0] ADDR_DMRS_ID    = 12'h014;
  localparam logic [11:0] ADDR_SCRAMBLE   = 12'h018;
  localparam logic [11:0] ADDR_DCI        = 12'h01C;
  localparam logic [11:0] ADDR_CANDIDATES = 12'h020;
  localparam logic [11:0] ADDR_FIRST_RB   = 12'h024;
  localparam logic [11:0] ADDR_SET_START  = 12'h028;
  localparam logic [11:0] ADDR_SET_END    = 12'h02C;
  localparam logic [11:0] ADDR_SLOT       = 12'h030;
  localparam logic [11:0] ADDR_RESULT     = 12'h040;
  localparam logic [11:0] ADDR_METRIC     = 12'h050;
  localparam logic [11:0] ADDR_ENERGY     = 12'h060;
  localparam logic [11:0] ADDR_PAYLOAD    = 12'h070;

  localparam logic [31:0] ID_VALUE        = 32'h4C42_5431;
  localparam logic [31:0] FRONT_RESET     = 32'h1880_0A06;
  localparam logic [31:0] DCI_RESET       = 32'h0014_0000;
  localparam logic [31:0] SET_START_RESET = 32'hA66F_3800;
  localparam logic [31:0] SET_END_RESET   = 32'hD8A1_6A32;

  localparam int OUTCOME_LATENCY_LIMIT = 12;
  localparam int EVENT_TIMEOUT_CYCLES  = 40000;
  localparam int SYMBOL_TIMEOUT_CYCLES = 40000;
  localparam int POLL_LIMIT            = 4000;
  localparam int WARMUP_LIMIT_CYCLES   = 400;

  localparam int GAP_NONE   = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_LONG   = 2;

  localparam int SYMBOL_IDLE     = 0;
  localparam int SYMBOL_OPEN     = 1;
  localparam int SYMBOL_ENDED    = 2;
  localparam int SYMBOL_DECODING = 3;

  // CLOCKS AND RESETS
  real  core_period_ns = 0.9042;
  logic core_clk       = 1'b0;
  logic fab_clk        = 1'b0;
  logic core_rst_n     = 1'b0;
  logic fab_rst_n      = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.9042;
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(FAB_PHASE_NS);
    forever begin
      fab_clk = ~fab_clk;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  // DUT
  logic         re_valid      = 1'b0;
  logic         re_ready;
  logic         re_first      = 1'b0;
  logic         re_last       = 1'b0;
  logic [127:0] re_data       = '0;
  logic         mask_outcome_valid;
  logic [3:0]   mask_outcome;
  logic         mask_valid;
  logic         mask_from_dci;
  logic [216:0] mask_rb;
  logic         dci_valid;
  logic [1:0]   dci_candidate;
  logic [127:0] dci_payload;
  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'd2;
  logic [31:0]  ahb_hwdata    = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [7:0]   scan_in       = '0;
  logic [7:0]   scan_out;

  // Single slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  gossamer_lbt dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_rst_n),
    .re_valid           (re_valid),
    .re_ready           (re_ready),
    .re_first           (re_first),
    .re_last            (re_last),
    .re_data            (re_data),
    .mask_outcome_valid (mask_outcome_valid),
    .mask_outcome       (mask_outcome),
    .mask_valid         (mask_valid),
    .mask_from_dci      (mask_from_dci),
    .mask_rb            (mask_rb),
    .dci_valid          (dci_valid),
    .dci_candidate      (dci_candidate),
    .dci_payload        (dci_payload),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // FAILURES
  int    fail_count    = 0;
  string first_failure = "";

  function automatic void fail(string message);
    fail_count++;
    if (fail_count == 1) begin
      first_failure = message;
    end
    if (fail_count <= 300) begin
      $display("[%0.1f ns] MISMATCH %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // CONFIGURATION SHADOW
  typedef struct packed {
    logic [31:0] front;
    logic [31:0] dci;
    logic [31:0] candidates;
    logic [31:0] set_start;
    logic [31:0] set_end;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    front:      FRONT_RESET,
    dci:        DCI_RESET,
    candidates: 32'h0,
    set_start:  SET_START_RESET,
    set_end:    SET_END_RESET
  };

  config_t written_config   = CONFIG_RESET;  // as software last wrote it
  config_t committed_config = CONFIG_RESET;  // at the last COMMIT
  config_t symbol_config    = CONFIG_RESET;  // of the symbol in flight
  int      commit_credit    = 0;             // commits written and not yet admitted
  int      commits_written  = 0;

  function automatic int config_bundles(config_t cfg);
    return int'(cfg.front[27:24]);
  endfunction

  function automatic int config_payload_size(config_t cfg);
    return int'(cfg.dci[23:16]);
  endfunction

  function automatic bit candidate_decodable(config_t cfg, int candidate);
    logic [7:0] field;
    int level;
    int payload_size;
    field = cfg.candidates[8*candidate +: 8];
    level = 1 << field[7:6];
    payload_size = config_payload_size(cfg);
    if (!field[0] || payload_size < 1 || payload_size > 128) begin
      return 1'b0;
    end
    if (int'(field[5:3]) + level > config_bundles(cfg)) begin
      return 1'b0;
    end
    if (payload_size + 24 > 108 * level) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Only BUNDLES has values that the block leaves open; a DCI_SIZE outside 1 to 128 skips every candidate
  function automatic bit config_in_range(config_t cfg);
    return config_bundles(cfg) >= 1 && config_bundles(cfg) <= 8;
  endfunction

  // RB mask from the four availability bits
  function automatic logic [216:0] mask_from_sets(config_t cfg, logic [3:0] available);
    logic [216:0] mask;
    int first_rb;
    int last_rb;
    int next_first_rb;
    mask = '0;
    for (int s = 0; s < 4; s++) begin
      first_rb = int'(cfg.set_start[8*s +: 8]);
      last_rb = int'(cfg.set_end[8*s +: 8]);
      for (int r = 0; r < 217; r++) begin
        if (available[s] && r >= first_rb && r <= last_rb) begin
          mask[r] = 1'b1;
        end
      end
      if (s < 3 && available[s] && available[s+1]) begin
        next_first_rb = int'(cfg.set_start[8*(s+1) +: 8]);
        for (int r = 0; r < 217; r++) begin
          if (r > last_rb && r < next_first_rb) begin
            mask[r] = 1'b1;
          end
        end
      end
    end
    return mask;
  endfunction

  // CORE RESET TRACKING
  longint core_cycle           = 0;  // core_clk rising edges so far
  longint core_rst_changed_at  = 0;  // core_cycle when core_rst_n last changed

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    check_test_mode_edge();
  end

  // TEST MODE PROTOCOL
  // The flow's own constraints give paths from test_mode four core_clk cycles. That holds
  // because test_mode changes only while core_rst_n has held the core in reset for at least
  // TEST_MODE_RESET_BEFORE edges, and the reset stays asserted for TEST_MODE_RESET_AFTER edges
  // after the change. Two edges after core_rst_n falls, every reset copy is asserted on both
  // inputs of its test multiplexer (the port and the synchronised reset), and the reset enables
  // every clock gate, so no register that captures in the four edges depends on test_mode.
  // The bench checks this at every change and at every core_clk edge that follows it.
  // +test_mode_outside_reset makes the powerup test change test_mode with the core running, a
  // run that must fail (make bench-test-mode-bad).
  localparam int TEST_MODE_RESET_BEFORE = 2;
  localparam int TEST_MODE_RESET_AFTER  = 4;
  longint test_mode_changed_at    = -1;  // core_cycle of the last change of test_mode
  bit     test_mode_outside_reset = 1'b0;

  always @(test_mode) begin
    if ($time > 0) begin
      if (core_rst_n !== 1'b0 || core_cycle - core_rst_changed_at < TEST_MODE_RESET_BEFORE) begin
        fail($sformatf("test_mode changed to %b at core cycle %0d without the core held in reset for %0d edges",
                       test_mode, core_cycle, TEST_MODE_RESET_BEFORE));
      end
      test_mode_changed_at = core_cycle;
    end
  end

  function automatic void check_test_mode_edge();
    if (test_mode_changed_at >= 0 && core_cycle - test_mode_changed_at <= TEST_MODE_RESET_AFTER
        && core_rst_n !== 1'b0) begin
      fail($sformatf("core not held in reset at core cycle %0d, %0d edges after test_mode changed, within %0d",
                     core_cycle, core_cycle - test_mode_changed_at, TEST_MODE_RESET_AFTER));
    end
  endfunction

  // Changes test_mode with the core held in reset, as the protocol above requires, and releases
  // the reset again.
  task automatic change_test_mode(input logic value);
    if (test_mode_outside_reset) begin
      test_mode = value;
      idle_core(20);
      return;
    end
    #(core_period_ns * 0.4);
    core_rst_n = 1'b0;
    core_rst_changed_at = core_cycle;
    idle_core(TEST_MODE_RESET_BEFORE + 2);
    test_mode = value;
    idle_core(TEST_MODE_RESET_AFTER + 2);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
    core_rst_changed_at = core_cycle;
    idle_core(20);
  endtask

  // RE DRIVER
  logic [129:0] drive_beats[$];      // {first, last, data}
  bit           drive_block_end[$];  // last beat of an S block
  bit           drive_presenting  = 1'b0;
  bit           drive_ready_seen  = 1'b0;
  bit           drive_flush       = 1'b0;
  int           drive_block_taken = 0;
  int           gap_mode          = GAP_NONE;
  int           gap_percent       = 0;
  int           gap_remaining     = 0;
  bit           junk_when_idle    = 1'b0;
  longint       beats_taken_total = 0;
  int           symbol_beat_limit = 0;  // 12 N_RB of the admitted symbol, 0 when unknown

  initial begin
    logic [129:0] beat;
    bit           block_end;
    int           dropped;
    forever begin
      @(posedge core_clk);
      #(CORE_SKEW_NS);

      // beat taken at this edge
      if (drive_presenting && re_valid && drive_ready_seen) begin
        beat = drive_beats.pop_front();
        block_end = drive_block_end.pop_front();
        beats_taken_total++;
        drive_block_taken++;
        drive_presenting = 1'b0;
        if (block_end) begin
          drive_block_taken = 0;
        end else if (beat[128] || (symbol_beat_limit != 0 && drive_block_taken >= symbol_beat_limit)) begin
          // The symbol ended inside the block, so the block's remaining beats would open the next one.
          dropped = 0;
          while (drive_beats.size() != 0) begin
            dropped++;
            block_end = drive_block_end.pop_front();
            void'(drive_beats.pop_front());
            if (block_end) begin
              break;
            end
          end
          note($sformatf("symbol ended after %0d beats, %0d beats of its block not sent", drive_block_taken, dropped));
          drive_block_taken = 0;
        end
        if (gap_mode == GAP_LONG && random_below(100) < 2) begin
          gap_remaining = 20 + random_below(180);
        end
      end
      drive_ready_seen = re_ready;

      if (drive_flush) begin
        drive_beats.delete();
        drive_block_end.delete();
        drive_presenting = 1'b0;
        drive_block_taken = 0;
        drive_flush = 1'b0;
      end

      // next beat or gap
      if (!drive_presenting && drive_beats.size() != 0) begin
        if (gap_remaining > 0) begin
          gap_remaining--;
        end else if (!(gap_mode == GAP_RANDOM && random_below(100) < gap_percent)) begin
          drive_presenting = 1'b1;
        end
      end

      if (drive_presenting) begin
        {re_first, re_last, re_data} = drive_beats[0];
        re_valid = 1'b1;
      end else if (junk_when_idle && !re_ready) begin
        re_valid = 1'b1;
        re_first = random_word() % 2 == 1;
        re_last = random_word() % 2 == 1;
        re_data = {random_word(), random_word(), random_word(), random_word()};
      end else begin
        re_valid = 1'b0;
        re_first = 1'b0;
        re_last = 1'b0;
      end
    end
  end

  // CORE PORT MONITOR
  typedef struct packed {
    logic [7:0]   kind;
    logic [3:0]   outcome;
    logic         from_dci;
    logic [216:0] rb;
    logic [1:0]   candidate;
    logic [127:0] payload;
    longint       cycle;
  } port_event_t;

  port_event_t port_events[$];

  int           symbol_state          = SYMBOL_IDLE;
  int           symbol_beats          = 0;
  bit           symbol_framing_error  = 1'b0;
  longint       last_beat_edge        = 0;
  longint       outcome_edge          = 0;
  bit           outcome_late_reported = 1'b0;
  bit           mask_late_reported    = 1'b0;
  int           outcome_latency_max   = -1;
  int           outcome_count         = 0;
  int           mask_count            = 0;
  int           admitted_count        = 0;
  bit           monitor_armed         = 1'b0;
  logic         previous_ready        = 1'b0;
  logic         previous_outcome_valid = 1'b0;
  logic         previous_mask_valid   = 1'b0;
  logic         previous_dci_valid    = 1'b0;
  logic [3:0]   previous_outcome      = '0;
  logic         previous_from_dci     = 1'b0;
  logic [216:0] previous_rb           = '0;
  logic [1:0]   previous_candidate    = '0;
  logic [127:0] previous_payload      = '0;

  // last completed symbol, for the register cross-checks
  config_t      last_config           = CONFIG_RESET;
  logic [3:0]   last_outcome          = '0;
  bit           last_from_dci         = 1'b0;
  bit           last_dci              = 1'b0;
  logic [1:0]   last_candidate        = '0;
  logic [127:0] last_payload          = '0;
  bit           last_framing_error    = 1'b0;
  bit           last_framing_known    = 1'b0;
  longint       last_decode_window    = 0;

  bit           symbol_limit_known    = 1'b0;
  longint       last_mask_edge        = -1;
  int           mask_to_ready_max     = -1;   // idle time between occasions

  always @(negedge core_clk) begin
    longint edges;
    bit     held;
    bit     window;
    bit     take;
    bit     ends;
    int     index;
    port_event_t record;
    logic [216:0] expected_rb;
    logic [3:0]   available;
    int     avail_position;
    int     payload_size;

    edges = core_cycle - core_rst_changed_at;
    held = !core_rst_n && edges >= 3;
    window = !core_rst_n || edges < 6;

    // Outputs are judged only once the reset has acted
    if (held) begin
      monitor_armed = 1'b1;
    end

    if (monitor_armed) begin
      // scan_out is not judged. The RTL ties it low, but the laid-out netlist drives it
      // from the last flop of each chain, which holds functional data while scan_en is low.

      // core held in reset
      if (held) begin
        if (re_ready || mask_outcome_valid || mask_valid || dci_valid) begin
          fail($sformatf("core in reset: re_ready %0d mask_outcome_valid %0d mask_valid %0d dci_valid %0d, expected all 0",
                         re_ready, mask_outcome_valid, mask_valid, dci_valid));
        end
        if (mask_outcome != 0 || mask_from_dci || mask_rb != 0 || dci_candidate != 0 || dci_payload != 0) begin
          fail("core in reset: mask_ and dci_ outputs not 0");
        end
        symbol_state = SYMBOL_IDLE;
        symbol_beat_limit = 0;
      end

      // one-cycle strobes
      if (mask_outcome_valid && previous_outcome_valid) begin
        fail("mask_outcome_valid high for two cycles");
      end
      if (mask_valid && previous_mask_valid) begin
        fail("mask_valid high for two cycles");
      end
      if (dci_valid && previous_dci_valid) begin
        fail("dci_valid high for two cycles");
      end
      if (dci_valid && !mask_valid) begin
        fail("dci_valid high outside the mask_valid cycle");
      end

      // outputs hold between strobes
      if (!mask_outcome_valid && mask_outcome != previous_outcome && !(window && mask_outcome == 0)) begin
        fail($sformatf("mask_outcome changed from %h to %h without mask_outcome_valid", previous_outcome, mask_outcome));
      end
      if (!mask_valid && (mask_from_dci != previous_from_dci || mask_rb != previous_rb)
          && !(window && !mask_from_dci && mask_rb == 0)) begin
        fail("mask_from_dci or mask_rb changed without mask_valid");
      end
      if (!dci_valid && (dci_candidate != previous_candidate || dci_payload != previous_payload)
          && !(window && dci_candidate == 0 && dci_payload == 0)) begin
        fail("dci_candidate or dci_payload changed without dci_valid");
      end

      // outcome strobe
      if (mask_outcome_valid) begin
        outcome_count++;
        if (symbol_state != SYMBOL_ENDED) begin
          fail($sformatf("mask_outcome_valid with no symbol waiting for its outcome (state %0d)", symbol_state));
        end else begin
          if (int'(core_cycle - last_beat_edge) > outcome_latency_max) begin
            outcome_latency_max = int'(core_cycle - last_beat_edge);
          end
          if (core_cycle - last_beat_edge > OUTCOME_LATENCY_LIMIT) begin
            fail($sformatf("mask_outcome_valid %0d cycles after the last beat, limit %0d",
                           core_cycle - last_beat_edge, OUTCOME_LATENCY_LIMIT));
          end
        end
        record = '0;
        record.kind = "O";
        record.outcome = mask_outcome;
        record.cycle = core_cycle;
        port_events.push_back(record);
        symbol_state = SYMBOL_DECODING;
        outcome_edge = core_cycle;
        mask_late_reported = 1'b0;
        last_outcome = mask_outcome;
      end

      // mask strobe, with the DCI in the same cycle
      if (mask_valid) begin
        mask_count++;
        if (symbol_state != SYMBOL_DECODING) begin
          fail($sformatf("mask_valid with no outcome before it (state %0d)", symbol_state));
        end
        if (mask_from_dci != dci_valid) begin
          fail($sformatf("mask_from_dci %0d with dci_valid %0d in the mask_valid cycle", mask_from_dci, dci_valid));
        end
        if (dci_valid) begin
          record = '0;
          record.kind = "D";
          record.candidate = dci_candidate;
          record.payload = dci_payload;
          record.cycle = core_cycle;
          port_events.push_back(record);
          if (symbol_limit_known && symbol_framing_error) begin
            fail("dci_valid for a symbol with a framing error");
          end
          if (config_in_range(symbol_config)) begin
            payload_size = config_payload_size(symbol_config);
            if (!candidate_decodable(symbol_config, int'(dci_candidate))) begin
              fail($sformatf("dci_candidate %0d is not an enabled candidate that fits (CANDIDATES %h)",
                             dci_candidate, symbol_config.candidates));
            end
            if (payload_size < 128 && (dci_payload >> payload_size) != 0) begin
              fail($sformatf("dci_payload has bits set above A = %0d: %h", payload_size, dci_payload));
            end
          end
        end
        record = '0;
        record.kind = "M";
        record.from_dci = mask_from_dci;
        record.rb = mask_rb;
        record.cycle = core_cycle;
        port_events.push_back(record);

        // mask against the RB sets of the committed configuration
        if (dci_valid) begin
          avail_position = int'(symbol_config.dci[30:24]);
          for (int s = 0; s < 4; s++) begin
            available[s] = (avail_position + s < 128) ? dci_payload[avail_position + s] : 1'b0;
          end
        end else begin
          available = last_outcome;
        end
        expected_rb = mask_from_sets(symbol_config, available);
        if (mask_rb != expected_rb) begin
          fail($sformatf("mask_rb from sets %b of SET_START %h SET_END %h: expected %h, seen %h",
                         available, symbol_config.set_start, symbol_config.set_end, expected_rb, mask_rb));
        end

        last_config = symbol_config;
        last_from_dci = mask_from_dci;
        last_dci = dci_valid;
        last_candidate = dci_candidate;
        last_payload = dci_payload;
        last_framing_error = symbol_framing_error;
        last_framing_known = symbol_limit_known;
        last_decode_window = core_cycle - outcome_edge;
        last_mask_edge = core_cycle;
        symbol_state = SYMBOL_IDLE;
        symbol_beat_limit = 0;
      end

      // late strobes
      if (symbol_state == SYMBOL_ENDED && !outcome_late_reported
          && core_cycle - last_beat_edge >= OUTCOME_LATENCY_LIMIT) begin
        fail($sformatf("no mask_outcome_valid within %0d cycles of the last beat", OUTCOME_LATENCY_LIMIT));
        outcome_late_reported = 1'b1;
      end
      if (symbol_state == SYMBOL_DECODING && !mask_late_reported
          && core_cycle - outcome_edge > EVENT_TIMEOUT_CYCLES) begin
        fail($sformatf("no mask_valid within %0d cycles of mask_outcome_valid", EVENT_TIMEOUT_CYCLES));
        mask_late_reported = 1'b1;
      end

      // re_ready only while a committed symbol is admitted
      if (re_ready) begin
        if (symbol_state == SYMBOL_ENDED || symbol_state == SYMBOL_DECODING) begin
          fail("re_ready high after the symbol's last beat, before its result");
        end else if (symbol_state == SYMBOL_IDLE) begin
          if (commit_credit <= 0) begin
            fail("re_ready high with no commit written");
          end else begin
            commit_credit--;
          end
          admitted_count++;
          if (last_mask_edge >= 0 && int'(core_cycle - last_mask_edge) > mask_to_ready_max) begin
            mask_to_ready_max = int'(core_cycle - last_mask_edge);
          end
          symbol_state = SYMBOL_OPEN;
          symbol_beats = 0;
          symbol_framing_error = 1'b0;
          symbol_config = committed_config;
          symbol_limit_known = config_bundles(symbol_config) >= 1 && config_bundles(symbol_config) <= 8;
          symbol_beat_limit = symbol_limit_known ? 72 * config_bundles(symbol_config) : 0;
        end
      end else if (previous_ready && symbol_state == SYMBOL_OPEN && !window) begin
        fail($sformatf("re_ready fell after %0d beats, before the symbol's last beat", symbol_beats));
      end

      // beat taken at the next edge
      take = re_valid && re_ready;
      if (take && symbol_state == SYMBOL_OPEN) begin
        index = symbol_beats;
        symbol_beats++;
        if ((index == 0) != re_first) begin
          symbol_framing_error = 1'b1;
        end
        ends = re_last || (symbol_beat_limit != 0 && index == symbol_beat_limit - 1);
        if (symbol_beat_limit != 0 && re_last != (index == symbol_beat_limit - 1)) begin
          symbol_framing_error = 1'b1;
        end
        if (ends) begin
          symbol_state = SYMBOL_ENDED;
          last_beat_edge = core_cycle + 1;
          outcome_late_reported = 1'b0;
        end
      end
    end

    previous_ready = re_ready;
    previous_outcome_valid = mask_outcome_valid;
    previous_mask_valid = mask_valid;
    previous_dci_valid = dci_valid;
    previous_outcome = mask_outcome;
    previous_from_dci = mask_from_dci;
    previous_rb = mask_rb;
    previous_candidate = dci_candidate;
    previous_payload = dci_payload;
  end

  // FABRIC PORT MONITOR
  int   fab_reset_edges     = 0;   // fab_clk edges that sampled fab_rst_n low
  logic fab_rst_n_seen      = 1'b0;
  bit   fab_armed           = 1'b0;
  logic previous_hreadyout  = 1'b1;
  logic previous_hresp      = 1'b0;
  logic previous_transfer   = 1'b0;  // the last edge took an address phase

  always @(negedge fab_clk) begin
    // fab_rst_n changes after an edge, so the level seen at the last negedge is the one that edge sampled
    if (!fab_rst_n_seen) begin
      fab_reset_edges++;
      fab_armed = 1'b1;
    end else begin
      fab_reset_edges = 0;
    end

    if (fab_armed) begin
      if (fab_reset_edges >= 1 && (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 0)) begin
        fail($sformatf("fabric reset: hreadyout %0d hresp %0d hrdata %h, expected 1, 0, 0",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
      if (!ahb_hreadyout && !previous_transfer) begin
        fail("ERROR response with no transfer taken at the edge before");
      end
      if (!ahb_hreadyout && !ahb_hresp) begin
        fail("ahb_hreadyout low without an ERROR response");
      end
      if (!ahb_hreadyout && !previous_hreadyout) begin
        fail("ahb_hreadyout low for two cycles");
      end
      if (ahb_hresp && ahb_hreadyout && !(previous_hresp && !previous_hreadyout)) begin
        fail("ERROR response without its first cycle");
      end
      if (!ahb_hreadyout && previous_hresp && !previous_hreadyout) begin
        fail("ERROR response longer than two cycles");
      end
      if (previous_hresp && !previous_hreadyout && !(ahb_hresp && ahb_hreadyout)) begin
        fail("ERROR response not completed in its second cycle");
      end
    end

    fab_rst_n_seen = fab_rst_n;
    previous_transfer = fab_rst_n && ahb_hsel && ahb_htrans[1] && ahb_hready;
    previous_hreadyout = ahb_hreadyout;
    previous_hresp = ahb_hresp;
  end

  // AHB-LITE MASTER
  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  logic [31:0]  ahb_read_data[$];
  bit           ahb_errors[$];
  bit           ahb_locked       = 1'b0;
  int           ahb_idle_percent = 0;
  longint       ahb_transfers    = 0;

  function automatic ahb_request_t ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata,
                                                logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10,
                                                logic select = 1'b1);
    ahb_request_t request;
    request.select = select;
    request.trans = trans;
    request.write = write;
    request.address = address;
    request.size = size;
    request.wdata = wdata;
    return request;
  endfunction

  task automatic ahb_lock();
    while (ahb_locked) begin
      @(posedge fab_clk);
    end
    ahb_locked = 1'b1;
  endtask

  task automatic ahb_unlock();
    ahb_locked = 1'b0;
  endtask

  task automatic ahb_drive_address(ahb_request_t request, bit active);
    if (active) begin
      ahb_hsel = request.select;
      ahb_htrans = request.trans;
      ahb_hwrite = request.write;
      ahb_haddr = request.address;
      ahb_hsize = request.size;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
    end
  endtask

  // Shadow of what a completed transfer changed
  function automatic void ahb_completed(ahb_request_t request, bit error);
    if (error || !request.select || !request.trans[1] || !request.write || request.size != 3'd2) begin
      return;
    end
    case (request.address)
      ADDR_FRONT:      written_config.front = request.wdata;
      ADDR_DCI:        written_config.dci = request.wdata;
      ADDR_CANDIDATES: written_config.candidates = request.wdata;
      ADDR_SET_START:  written_config.set_start = request.wdata;
      ADDR_SET_END:    written_config.set_end = request.wdata;
      ADDR_COMMIT: begin
        if (request.wdata[0]) begin
          committed_config = written_config;
          commits_written++;
          commit_credit = (commit_credit < 2) ? commit_credit + 1 : 2;
        end
      end
      default: ;
    endcase
  endfunction

  // Runs ahb_requests back to back. With aligned set the caller stands just after a fab_clk edge.
  task automatic ahb_run(input bit aligned);
    int          total;
    int          address_index;  // request in its address phase, -1 for none
    int          data_index;     // request in its data phase, -1 for none
    bit          ready;
    bit          response;
    bit          waited;
    logic [31:0] rdata;

    total = ahb_requests.size();
    ahb_read_data.delete();
    ahb_errors.delete();
    if (total == 0) begin
      return;
    end
    if (!aligned) begin
      @(posedge fab_clk);
      #(FAB_SKEW_NS);
      while (ahb_idle_percent > 0 && random_below(100) < ahb_idle_percent) begin
        @(posedge fab_clk);
        #(FAB_SKEW_NS);
      end
    end
    address_index = 0;
    data_index = -1;
    waited = 1'b0;
    ahb_drive_address(ahb_requests[0], 1'b1);

    while (address_index >= 0 || data_index >= 0) begin
      @(negedge fab_clk);
      ready = ahb_hready;
      response = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge fab_clk);
      #(FAB_SKEW_NS);

      // first cycle of an ERROR: the address phase is held
      if (!ready) begin
        if (data_index < 0 || !response) begin
          fail($sformatf("wait state without an ERROR response (hresp %0d)", response));
        end
        waited = 1'b1;
        continue;
      end

      if (data_index >= 0) begin
        ahb_read_data.push_back(rdata);
        ahb_errors.push_back(response);
        if (response && !waited) begin
          fail($sformatf("one-cycle ERROR response to %h", ahb_requests[data_index].address));
        end
        ahb_completed(ahb_requests[data_index], response);
        ahb_transfers++;
      end
      waited = 1'b0;

      data_index = address_index;
      address_index = (address_index >= 0 && address_index + 1 < total) ? address_index + 1 : -1;
      ahb_drive_address(ahb_requests[(address_index >= 0) ? address_index : 0], address_index >= 0);
      ahb_hwdata = (data_index >= 0 && ahb_requests[data_index].write) ? ahb_requests[data_index].wdata : 32'h0;
    end
  endtask

  // One process drives the bus, so the sequencer above is built once
  bit ahb_job_pending = 1'b0;
  bit ahb_job_aligned = 1'b0;

  initial begin
    forever begin
      wait (ahb_job_pending);
      ahb_run(ahb_job_aligned);
      ahb_job_pending = 1'b0;
    end
  end

  task automatic ahb_execute(input bit aligned);
    ahb_job_aligned = aligned;
    ahb_job_pending = 1'b1;
    wait (!ahb_job_pending);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    ahb_lock();
    ahb_requests.delete();
    ahb_requests.push_back(ahb_transfer(1'b1, address, data));
    ahb_execute(1'b0);
    error = ahb_errors[0];
    ahb_unlock();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    ahb_lock();
    ahb_requests.delete();
    ahb_requests.push_back(ahb_transfer(1'b0, address, 32'h0));
    ahb_execute(1'b0);
    data = ahb_read_data[0];
    error = ahb_errors[0];
    ahb_unlock();
  endtask

  task automatic write_checked(input logic [11:0] address, input logic [31:0] data, input string where);
    bit error;
    ahb_write(address, data, error);
    if (error) begin
      fail($sformatf("%s: write %h to %h: expected OKAY, seen ERROR", where, data, address));
    end
  endtask

  task automatic read_checked(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] care,
                              input string where);
    bit          error;
    logic [31:0] data;
    ahb_read(address, data, error);
    if (error) begin
      fail($sformatf("%s: read %h: expected OKAY, seen ERROR", where, address));
    end else if ((data & care) != (expected & care)) begin
      fail($sformatf("%s: read %h: expected %h, seen %h (compared bits %h)", where, address, expected, data, care));
    end
  endtask

  // RESETS
  task automatic core_reset_pulse(input int cycles);
    #(core_period_ns * 0.37);
    core_rst_n = 1'b0;
    core_rst_changed_at = core_cycle;
    drive_flush = 1'b1;
    repeat (cycles) begin
      @(posedge core_clk);
    end
    #(core_period_ns * 0.61);
    core_rst_n = 1'b1;
    core_rst_changed_at = core_cycle;
  endtask

  // Holds the bus, pulses fab_rst_n and returns just after the release edge with the bus still locked
  task automatic fabric_reset_locked(input int cycles);
    ahb_lock();
    @(posedge fab_clk);
    #(FAB_SKEW_NS);
    fab_rst_n = 1'b0;
    written_config = CONFIG_RESET;
    // A commit that the core has not taken is dropped, which is certain while a symbol is in flight
    if (symbol_state != SYMBOL_IDLE) begin
      commit_credit = 0;
    end
    repeat (cycles) begin
      @(posedge fab_clk);
    end
    #(FAB_SKEW_NS);
    fab_rst_n = 1'b1;
  endtask

  // VECTORS
  typedef struct packed {
    logic [7:0]   kind;
    logic [11:0]  address;
    logic [31:0]  data;
    logic [3:0]   outcome;
    logic [1:0]   candidate;
    logic [127:0] payload;
    logic         from_dci;
    logic [216:0] rb;
    int           beat_first;
    int           beat_count;
    int           file_index;
    int           line_number;
  } vec_line_t;

  vec_line_t    vec_lines[$];
  logic [129:0] vec_beats[$];
  string        vec_files[$];
  string        vec_note_names[$];
  string        vec_note_values[$];

  bit     vec_abort          = 1'b0;
  bit     worst_marked       = 1'b0;   // next symbol is the worst-case codeword
  bit     worst_in_flight    = 1'b0;
  int     worst_decode       = -1;
  int     decode_cycles_max  = -1;
  int     results_polled     = 0;
  int     checked_masks      = 0;      // mask_count at the last register cross-check
  bit     skip_config_reads  = 1'b0;   // after a fabric reset the configuration reads back its defaults
  string  cases_folder       = "tests/cases/";

  function automatic string vec_where(int index);
    return $sformatf("%s:%0d", vec_files[vec_lines[index].file_index], vec_lines[index].line_number);
  endfunction

  task automatic vec_load(input string name, output int first, output int last);
    string     path;
    string     text;
    string     beat_text;
    string     name_text;
    string     value_text;
    int        fd;
    int        line_number;
    int        count;
    int        items;
    int        flag_first;
    int        flag_last;
    int        from_value;
    int        candidate_value;
    logic [11:0]  address_value;
    logic [31:0]  word_value;
    logic [3:0]   outcome_value;
    logic [216:0] rb_value;
    logic [127:0] data_value;
    vec_line_t line;

    path = {cases_folder, name};
    first = vec_lines.size();
    last = first - 1;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    vec_files.push_back(name);
    line_number = 0;
    while ($fgets(text, fd) > 0) begin
      line_number++;
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n" || text[0] == " " || text[0] == "\r") begin
        continue;
      end
      line = '0;
      line.kind = text[0];
      line.file_index = vec_files.size() - 1;
      line.line_number = line_number;
      items = 0;
      case (text[0])
        "W", "R": begin
          items = $sscanf(text.substr(1, text.len() - 1), "%h %h", address_value, word_value);
          line.address = address_value;
          line.data = word_value;
          items = (items == 2) ? 1 : 0;
        end
        "P": items = 1;
        "S": begin
          items = $sscanf(text.substr(1, text.len() - 1), "%d", count);
          line.beat_first = vec_beats.size();
          line.beat_count = count;
          for (int b = 0; b < count && items == 1; b++) begin
            if ($fgets(beat_text, fd) <= 0) begin
              items = 0;
              break;
            end
            line_number++;
            if ($sscanf(beat_text, "%d %d %h", flag_first, flag_last, data_value) != 3) begin
              items = 0;
              break;
            end
            vec_beats.push_back({flag_first[0], flag_last[0], data_value});
          end
        end
        "O": begin
          items = $sscanf(text.substr(1, text.len() - 1), "%h", outcome_value);
          line.outcome = outcome_value;
        end
        "D": begin
          items = $sscanf(text.substr(1, text.len() - 1), "%d %h", candidate_value, data_value);
          line.payload = data_value;
          line.candidate = candidate_value[1:0];
          items = (items == 2) ? 1 : 0;
        end
        "M": begin
          items = $sscanf(text.substr(1, text.len() - 1), "%d %h", from_value, rb_value);
          line.rb = rb_value;
          line.from_dci = from_value[0];
          items = (items == 2) ? 1 : 0;
        end
        "C": begin
          name_text = "";
          value_text = "";
          items = $sscanf(text.substr(1, text.len() - 1), "%s %s", name_text, value_text);
          line.data = vec_note_names.size();
          vec_note_names.push_back(name_text);
          vec_note_values.push_back(value_text);
          items = (items >= 1) ? 1 : 0;
        end
        default: items = 0;
      endcase
      if (items != 1) begin
        fail($sformatf("%s:%0d: cannot parse \"%s\"", name, line_number, text));
        continue;
      end
      vec_lines.push_back(line);
    end
    $fclose(fd);
    last = vec_lines.size() - 1;
    note($sformatf("loaded %s: %0d lines", name, last - first + 1));
  endtask

  // Queues a symbol at the driver
  task automatic queue_symbol(input int index);
    for (int b = 0; b < vec_lines[index].beat_count; b++) begin
      drive_beats.push_back(vec_beats[vec_lines[index].beat_first + b]);
      drive_block_end.push_back(b == vec_lines[index].beat_count - 1);
    end
  endtask

  task automatic wait_symbol_sent(input string where);
    int waited;
    waited = 0;
    while ((drive_beats.size() != 0 || drive_presenting) && !vec_abort) begin
      @(negedge core_clk);
      waited++;
      if (waited > SYMBOL_TIMEOUT_CYCLES) begin
        fail($sformatf("%s: %0d beats not taken after %0d cycles (re_ready %0d)", where, drive_beats.size(),
                       SYMBOL_TIMEOUT_CYCLES, re_ready));
        drive_flush = 1'b1;
        @(negedge core_clk);
        @(negedge core_clk);
        break;
      end
    end
  endtask

  function automatic string strobe_name(logic [7:0] kind);
    return (kind == "O") ? "mask_outcome_valid" : (kind == "D") ? "dci_valid" : "mask_valid";
  endfunction

  function automatic int event_rank(logic [7:0] kind);
    return (kind == "O") ? 0 : (kind == "D") ? 1 : 2;
  endfunction

  task automatic expect_event(input vec_line_t line, input string where);
    port_event_t seen;
    int          waited;
    bit          matched;
    matched = 1'b0;
    while (!matched && !vec_abort) begin
      waited = 0;
      while (port_events.size() == 0 && !vec_abort && waited <= EVENT_TIMEOUT_CYCLES) begin
        @(negedge core_clk);
        waited++;
      end
      if (vec_abort) begin
        return;
      end
      if (port_events.size() == 0) begin
        fail($sformatf("%s: no %s strobe within %0d cycles", where, strobe_name(line.kind), EVENT_TIMEOUT_CYCLES));
        return;
      end
      seen = port_events.pop_front();
      if (seen.kind != line.kind) begin
        if (event_rank(seen.kind) > event_rank(line.kind)) begin
          // the expected strobe is missing; the one seen belongs to a later line
          fail($sformatf("%s: expected %s strobe, seen %s strobe first", where, strobe_name(line.kind), strobe_name(seen.kind)));
          port_events.push_front(seen);
          return;
        end
        if (seen.kind == "D") begin
          fail($sformatf("%s: dci_valid pulsed (candidate %0d payload %h) where no DCI is expected", where,
                         seen.candidate, seen.payload));
        end else begin
          fail($sformatf("%s: expected %s strobe, seen extra %s strobe", where, strobe_name(line.kind), strobe_name(seen.kind)));
        end
        continue;
      end
      matched = 1'b1;
      case (line.kind)
        "O": begin
          if (seen.outcome != line.outcome) begin
            fail($sformatf("%s: mask_outcome expected %h, seen %h", where, line.outcome, seen.outcome));
          end
        end
        "D": begin
          if (seen.candidate != line.candidate || seen.payload != line.payload) begin
            fail($sformatf("%s: dci expected candidate %0d payload %h, seen candidate %0d payload %h", where,
                           line.candidate, line.payload, seen.candidate, seen.payload));
          end
        end
        default: begin
          if (seen.from_dci != line.from_dci || seen.rb != line.rb) begin
            fail($sformatf("%s: mask expected from_dci %0d rb %h, seen from_dci %0d rb %h", where,
                           line.from_dci, line.rb, seen.from_dci, seen.rb));
          end
        end
      endcase
    end
  endtask

  // Checks the result registers against the strobes of the symbol that produced them
  task automatic cross_check_result(input logic [31:0] result, input string where);
    logic [31:0]        data;
    bit                 error;
    logic signed [23:0] metric;
    logic        [23:0] energy;
    logic signed [40:0] lhs;
    logic signed [40:0] rhs;
    int                 decode;
    int                 alpha;
    bit                 any_decodable;

    decode = int'(result[31:16]);
    if (result[3:0] != last_outcome || result[4] != last_from_dci || result[5] != last_dci) begin
      fail($sformatf("%s: RESULT %h disagrees with the ports: outcome %h from_dci %0d dci_valid %0d", where, result,
                     last_outcome, last_from_dci, last_dci));
    end
    if (last_dci && result[7:6] != last_candidate) begin
      fail($sformatf("%s: RESULT candidate %0d, dci_candidate was %0d", where, result[7:6], last_candidate));
    end
    if (last_framing_known && result[12] != last_framing_error) begin
      fail($sformatf("%s: RESULT framing_error %0d, the beats sent give %0d", where, result[12], last_framing_error));
    end
    if (decode > last_decode_window) begin
      fail($sformatf("%s: RESULT decoder cycles %0d exceed the %0d cycles from mask_outcome_valid to mask_valid",
                     where, decode, last_decode_window));
    end
    any_decodable = 1'b0;
    for (int c = 0; c < 4; c++) begin
      any_decodable = any_decodable | candidate_decodable(last_config, c);
    end
    if (((last_framing_known && last_framing_error) || (config_in_range(last_config) && !any_decodable)) && decode != 0) begin
      fail($sformatf("%s: RESULT decoder cycles %0d for a symbol with no codeword decoded", where, decode));
    end

    // threshold test on the reported metric and energy
    alpha = int'(last_config.front[23:16]);
    for (int s = 0; s < 4; s++) begin
      ahb_read(ADDR_METRIC + 12'(4 * s), data, error);
      metric = data[23:0];
      if (error || data[31:24] != {8{data[23]}}) begin
        fail($sformatf("%s: METRIC%0d %h not a sign-extended 24-bit value", where, s, data));
      end
      ahb_read(ADDR_ENERGY + 12'(4 * s), data, error);
      energy = data[23:0];
      if (error || data[31:24] != 0) begin
        fail($sformatf("%s: ENERGY%0d %h above 24 bits", where, s, data));
      end
      lhs = 41'(metric) * 41'sd256;
      rhs = $signed({17'b0, energy}) * $signed(41'(alpha));
      if ((lhs > rhs) != last_outcome[s]) begin
        fail($sformatf("%s: outcome bit %0d is %0d but 256 * M %0d > ALPHA %0d * E %0d is %0d", where, s,
                       last_outcome[s], metric, alpha, energy, lhs > rhs));
      end
    end
    if (last_dci) begin
      for (int w = 0; w < 4; w++) begin
        ahb_read(ADDR_PAYLOAD + 12'(4 * w), data, error);
        if (error || data != last_payload[32*w +: 32]) begin
          fail($sformatf("%s: PAYLOAD%0d expected %h from dci_payload, seen %h", where, w, last_payload[32*w +: 32], data));
        end
      end
    end
  endtask

  task automatic poll_result(input string where);
    logic [31:0] data;
    bit          error;
    int          polls;
    polls = 0;
    forever begin
      if (vec_abort) begin
        return;
      end
      ahb_read(ADDR_STATUS, data, error);
      if (error) begin
        fail($sformatf("%s: STATUS read got ERROR", where));
      end
      if (data[1]) begin
        break;
      end
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("%s: STATUS.result_ready not set after %0d polls (STATUS %h)", where, polls, data));
        return;
      end
    end
    write_checked(ADDR_STATUS, 32'h2, where);
    results_polled++;

    ahb_read(ADDR_RESULT, data, error);
    if (decode_cycles_max < int'(data[31:16])) begin
      decode_cycles_max = int'(data[31:16]);
    end
    if (worst_in_flight) begin
      worst_decode = int'(data[31:16]);
      worst_in_flight = 1'b0;
      note($sformatf("%s: worst-case codeword decoded in %0d cycles (mask_valid %0d cycles after mask_outcome_valid)",
                     where, worst_decode, last_decode_window));
    end
    if (mask_count != checked_masks) begin
      checked_masks = mask_count;
      cross_check_result(data, where);
    end
  endtask

  function automatic bit is_commit(vec_line_t line);
    return line.kind == "W" && line.address == ADDR_COMMIT && line.data[0];
  endfunction

  task automatic queue_after_commit(input int commit_line, input int last, inout int queued_line);
    for (int j = commit_line + 1; j <= last; j++) begin
      if (vec_lines[j].kind == "S") begin
        queue_symbol(j);
        queued_line = j;
        break;
      end
      if (vec_lines[j].kind == "W" && vec_lines[j].address == ADDR_COMMIT) begin
        break;
      end
    end
  endtask

  // BURSTS
  // Lines first to last run back to back, each address phase in the data phase of the line before.
  task automatic vec_burst(input int first, input int last);
    vec_line_t line;
    int        k;

    ahb_lock();
    ahb_requests.delete();
    for (int i = first; i <= last; i++) begin
      line = vec_lines[i];
      if (line.kind != "W" && line.kind != "R") begin
        fail($sformatf("%s: only W and R lines go in a burst", vec_where(i)));
      end
      ahb_requests.push_back(ahb_transfer(line.kind == "W", line.address, line.data));
    end
    ahb_execute(1'b0);
    ahb_unlock();

    for (int i = first; i <= last; i++) begin
      k = i - first;
      line = vec_lines[i];
      if (ahb_errors[k]) begin
        fail($sformatf("%s: %s %h in a burst: expected OKAY, seen ERROR", vec_where(i),
                       (line.kind == "W") ? "write to" : "read", line.address));
      end else if (line.kind == "R" && ahb_read_data[k] != line.data) begin
        fail($sformatf("%s: read %h in a burst: expected %h, seen %h", vec_where(i), line.address, line.data,
                       ahb_read_data[k]));
      end

      // A COMMIT in the data phase of another finds commit_busy set and is refused, so it admits nothing
      if (k > 0 && is_commit(line) && is_commit(vec_lines[i - 1]) && !ahb_errors[k] && !ahb_errors[k - 1]) begin
        commit_credit--;
      end
    end
  endtask

  // After a COMMIT the symbol that it admits is offered at once, so that occasions run back to back
  task automatic vec_exec(input int first, input int last);
    vec_line_t   line;
    string       where;
    int          queued_line;
    int          burst_last;
    queued_line = -1;
    for (int i = first; i <= last && !vec_abort; i++) begin
      line = vec_lines[i];
      where = vec_where(i);
      case (line.kind)
        "W": begin
          write_checked(line.address, line.data, where);
          if (line.address == ADDR_COMMIT && line.data[0]) begin
            queue_after_commit(i, last, queued_line);
          end
        end
        "R": begin
          if (!(skip_config_reads && line.address < ADDR_RESULT)) begin
            read_checked(line.address, line.data, 32'hFFFF_FFFF, where);
          end
        end
        "P": poll_result(where);
        "S": begin
          if (worst_marked) begin
            worst_marked = 1'b0;
            worst_in_flight = 1'b1;
          end
          if (queued_line != i) begin
            queue_symbol(i);
          end
          queued_line = -1;
          wait_symbol_sent(where);
        end
        "O", "D", "M": expect_event(line, where);
        "C": begin
          if (vec_note_names[line.data] == "worst_decode" && vec_note_values[line.data] != "0") begin
            worst_marked = 1'b1;
          end
          if (vec_note_names[line.data] == "burst") begin
            burst_last = i + vec_note_values[line.data].atoi();
            if (burst_last > last) begin
              fail($sformatf("%s: burst runs past the last line", where));
              burst_last = last;
            end
            vec_burst(i + 1, burst_last);
            if (is_commit(vec_lines[burst_last])) begin
              queue_after_commit(burst_last, last, queued_line);
            end
            i = burst_last;
          end
          if (vec_note_names[line.data] == "wait") begin
            idle_core(vec_note_values[line.data].atoi());
          end
        end
        default: ;
      endcase
    end
  endtask

  // Fails on strobes that no vector line asked for
  task automatic check_no_events(input string where);
    port_event_t seen;
    while (port_events.size() != 0) begin
      seen = port_events.pop_front();
      fail($sformatf("%s: unexpected %s strobe at core cycle %0d", where, strobe_name(seen.kind), seen.cycle));
    end
  endtask

  task automatic run_file(input string name);
    int first;
    int last;
    load_lines(name, first, last);
    if (last >= first) begin
      run_lines(first, last);
    end
    repeat (20) begin
      @(negedge core_clk);
    end
    check_no_events(name);
  endtask

  // OCCASIONS
  // An occasion runs from its first configuration write to the reads after its result.
  int occasion_first[$];
  int occasion_last[$];
  int occasion_symbol[$];
  int occasion_poll[$];     // first P after the symbol, -1 for none
  bit occasion_decodes[$];

  function automatic void vec_split(int first, int last);
    int  start;
    int  symbol;
    int  poll;
    bit  seen_symbol;
    bit  seen_after;
    bit  decodes;
    logic [7:0] kind;
    occasion_first.delete();
    occasion_last.delete();
    occasion_symbol.delete();
    occasion_poll.delete();
    occasion_decodes.delete();
    start = first;
    symbol = -1;
    poll = -1;
    seen_symbol = 1'b0;
    seen_after = 1'b0;
    decodes = 1'b0;
    for (int i = first; i <= last + 1; i++) begin
      kind = (i <= last) ? vec_lines[i].kind : "W";
      if (seen_symbol && seen_after && (kind == "W" || kind == "C" || kind == "S")) begin
        occasion_first.push_back(start);
        occasion_last.push_back(i - 1);
        occasion_symbol.push_back(symbol);
        occasion_poll.push_back(poll);
        occasion_decodes.push_back(decodes);
        start = i;
        poll = -1;
        seen_symbol = 1'b0;
        seen_after = 1'b0;
        decodes = 1'b0;
      end
      if (i > last) begin
        break;
      end
      if (kind == "S") begin
        seen_symbol = 1'b1;
        symbol = i;
      end else if (seen_symbol && (kind == "O" || kind == "D" || kind == "M" || kind == "P" || kind == "R")) begin
        seen_after = 1'b1;
        if (kind == "D") begin
          decodes = 1'b1;
        end
        if (kind == "P" && poll < 0) begin
          poll = i;
        end
      end
    end
  endfunction

  // Result registers: RESULT, METRIC0..3, ENERGY0..3, PAYLOAD0..3
  function automatic logic [11:0] result_address(int index);
    if (index == 0) begin
      return ADDR_RESULT;
    end
    return ADDR_METRIC + 12'(((index - 1) / 4) * 16 + ((index - 1) % 4) * 4);
  endfunction

  task automatic read_result_registers(output logic [31:0] values[13]);
    bit error;
    for (int r = 0; r < 13; r++) begin
      ahb_read(result_address(r), values[r], error);
      if (error) begin
        fail($sformatf("read %h got ERROR", result_address(r)));
      end
    end
  endtask

  // Compares the registers with the reads that follow an occasion's poll
  function automatic bit matches_occasion(int occasion, logic [31:0] values[13], output string difference);
    int after;
    after = occasion_symbol[occasion];
    difference = "";
    for (int i = after; i <= occasion_last[occasion]; i++) begin
      if (vec_lines[i].kind != "R" || vec_lines[i].address < ADDR_RESULT) begin
        continue;
      end
      for (int r = 0; r < 13; r++) begin
        if (result_address(r) == vec_lines[i].address) begin
          if (values[r] != vec_lines[i].data) begin
            difference = $sformatf("%s: %h expected %h, seen %h", vec_where(i), vec_lines[i].address,
                                   vec_lines[i].data, values[r]);
            return 1'b0;
          end
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic bit matches_values(logic [31:0] values[13], logic [31:0] reference[13], output string difference);
    difference = "";
    for (int r = 0; r < 13; r++) begin
      if (values[r] != reference[r]) begin
        difference = $sformatf("%h expected %h, seen %h", result_address(r), reference[r], values[r]);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ZERO OCCASION
  // A default-configuration symbol of zeros gives outcome 0, no candidate, an empty mask and zero registers.
  // It is kept as built-in vector lines so that it runs through the one engine.
  int zero_config_first = 0;
  int zero_symbol_line  = 0;
  int zero_strobe_first = 0;
  int zero_strobe_last  = 0;
  int zero_result_last  = 0;

  function automatic void add_zero_line(logic [7:0] kind, logic [11:0] address, logic [31:0] data);
    vec_line_t line;
    line = '0;
    line.kind = kind;
    line.address = address;
    line.data = data;
    line.file_index = vec_files.size() - 1;
    line.line_number = vec_lines.size() - zero_config_first + 1;
    if (kind == "S") begin
      line.beat_first = vec_beats.size();
      line.beat_count = 576;
      for (int b = 0; b < 576; b++) begin
        vec_beats.push_back({b == 0, b == 575, 128'h0});
      end
    end
    vec_lines.push_back(line);
  endfunction

  function automatic void build_zero_lines();
    vec_files.push_back("zero occasion");
    zero_config_first = vec_lines.size();
    add_zero_line("W", ADDR_CANDIDATES, 32'h0);
    add_zero_line("W", ADDR_FRONT, FRONT_RESET);
    add_zero_line("W", ADDR_COMMIT, 32'h1);
    zero_symbol_line = vec_lines.size();
    add_zero_line("S", 12'h0, 32'h0);
    zero_strobe_first = vec_lines.size();
    add_zero_line("O", 12'h0, 32'h0);
    zero_strobe_last = vec_lines.size();
    add_zero_line("M", 12'h0, 32'h0);
    add_zero_line("P", 12'h0, 32'h0);
    add_zero_line("R", ADDR_RESULT, 32'h0);
    for (int s = 0; s < 4; s++) begin
      add_zero_line("R", ADDR_METRIC + 12'(4 * s), 32'h0);
      add_zero_line("R", ADDR_ENERGY + 12'(4 * s), 32'h0);
    end
    zero_result_last = vec_lines.size() - 1;
  endfunction

  task automatic zero_occasion(input string where);
    note($sformatf("%s: zero occasion", where));
    run_lines(zero_config_first, zero_result_last);
  endtask

  task automatic zero_symbol_and_result();
    run_lines(zero_symbol_line, zero_result_last);
  endtask

  // ENGINE
  // One process loads and executes vector lines, so the engine is built once
  localparam int ENGINE_EXECUTE = 1;
  localparam int ENGINE_LOAD    = 2;

  int    engine_command = 0;
  int    engine_first   = 0;
  int    engine_last    = -1;
  string engine_file    = "";

  initial begin
    forever begin
      wait (engine_command != 0);
      if (engine_command == ENGINE_LOAD) begin
        vec_load(engine_file, engine_first, engine_last);
      end else begin
        vec_exec(engine_first, engine_last);
      end
      engine_command = 0;
    end
  end

  task automatic wait_engine();
    wait (engine_command == 0);
  endtask

  task automatic start_lines(input int first, input int last);
    wait_engine();
    vec_abort = 1'b0;
    engine_first = first;
    engine_last = last;
    engine_command = ENGINE_EXECUTE;
  endtask

  task automatic run_lines(input int first, input int last);
    start_lines(first, last);
    wait_engine();
  endtask

  task automatic load_lines(input string name, output int first, output int last);
    wait_engine();
    engine_file = name;
    engine_command = ENGINE_LOAD;
    wait_engine();
    first = engine_first;
    last = engine_last;
  endtask

  task automatic wait_outcomes(input int mark, input int limit, output bit reached);
    reached = 1'b0;
    for (int t = 0; t < limit; t++) begin
      if (outcome_count >= mark) begin
        reached = 1'b1;
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic wait_masks(input int mark, input int limit, output bit reached);
    reached = 1'b0;
    for (int t = 0; t < limit; t++) begin
      if (mask_count >= mark) begin
        reached = 1'b1;
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic wait_beats(input longint mark, input int limit, output bit reached);
    reached = 1'b0;
    for (int t = 0; t < limit; t++) begin
      if (beats_taken_total >= mark) begin
        reached = 1'b1;
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic wait_ready(input int limit, output bit reached);
    reached = 1'b0;
    for (int t = 0; t < limit; t++) begin
      if (re_ready) begin
        reached = 1'b1;
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic idle_core(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
    end
  endtask

  // Aborted occasion: the symbol is dropped and the fabric keeps its old result
  task automatic check_no_new_result(input logic [31:0] old_values[13], input string where);
    logic [31:0] data;
    logic [31:0] after[13];
    bit          error;
    string       difference;
    idle_core(300);
    ahb_read(ADDR_STATUS, data, error);
    if (data[1]) begin
      fail($sformatf("%s: STATUS.result_ready set by a symbol dropped in reset (STATUS %h)", where, data));
      write_checked(ADDR_STATUS, 32'h2, where);
    end
    read_result_registers(after);
    if (!matches_values(after, old_values, difference)) begin
      fail($sformatf("%s: result registers changed by a dropped symbol: %s", where, difference));
    end
    check_no_events(where);
  endtask

  // TESTS
  string test_name  = "basic";
  int    test_seed  = 1;

  task automatic startup();
    repeat (20) begin
      @(posedge core_clk);
    end
    @(posedge fab_clk);
    #(FAB_SKEW_NS);
    fab_rst_n = 1'b1;
    #(core_period_ns * 3.3);
    core_rst_n = 1'b1;
    core_rst_changed_at = core_cycle;
    idle_core(10);
  endtask

  task automatic test_worst_decode();
    run_file("worst_decode.vec");
    if (worst_decode < 0) begin
      fail("worst_decode.vec: no result polled after the symbol marked worst_decode");
    end else begin
      $display("FIGURE decode_cycles %0d", worst_decode);
    end
  endtask

  task automatic test_workload();
    real start_ns;
    start_ns = $realtime;
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    run_file("workload.vec");
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    if (decode_cycles_max >= 0) begin
      $display("FIGURE decode_cycles %0d", decode_cycles_max);
    end
  endtask

  task automatic test_framing_registers();
    logic [31:0] data;
    bit          error;
    int          bad_addresses[$];
    string       where;

    run_file("framing.vec");
    // registers.vec starts from the reset values, results included
    fabric_reset_locked(4);
    ahb_unlock();
    idle_core(20);
    run_file("registers.vec");
    where = "framing_registers";

    // ERROR on bad size, unmapped and misaligned addresses, with no effect
    write_checked(ADDR_FRONT, 32'h2475_0C03, where);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      ahb_lock();
      ahb_requests.delete();
      ahb_requests.push_back(ahb_transfer(1'b1, ADDR_FRONT, 32'h1FFF_FFFF, 3'(size)));
      ahb_requests.push_back(ahb_transfer(1'b0, ADDR_FRONT, 32'h0, 3'(size)));
      ahb_execute(1'b0);
      if (!ahb_errors[0] || !ahb_errors[1]) begin
        fail($sformatf("%s: size %0d transfers to FRONT: expected ERROR, seen write %0d read %0d", where, size,
                       ahb_errors[0], ahb_errors[1]));
      end
      ahb_unlock();
    end
    bad_addresses = '{12'h004, 12'h034, 12'h038, 12'h03C, 12'h044, 12'h048, 12'h04C, 12'h080, 12'h100,
                      12'h7F0, 12'hFFC, 12'h011, 12'h012, 12'h013, 12'h042, 12'h00E};
    foreach (bad_addresses[i]) begin
      ahb_lock();
      ahb_requests.delete();
      ahb_requests.push_back(ahb_transfer(1'b1, 12'(bad_addresses[i]), 32'h1FFF_FFFF));
      ahb_requests.push_back(ahb_transfer(1'b0, 12'(bad_addresses[i]), 32'h0));
      ahb_execute(1'b0);
      if (!ahb_errors[0] || !ahb_errors[1]) begin
        fail($sformatf("%s: transfers to %h: expected ERROR, seen write %0d read %0d", where, bad_addresses[i],
                       ahb_errors[0], ahb_errors[1]));
      end
      ahb_unlock();
    end
    read_checked(ADDR_FRONT, 32'h2475_0C03, 32'hFFFF_FFFF, {where, " after bad writes"});
    read_checked(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, {where, " after bad writes"});

    // a transfer held behind an ERROR is taken once the response ends
    ahb_lock();
    ahb_requests.delete();
    ahb_requests.push_back(ahb_transfer(1'b1, 12'h044, 32'h0));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_FRONT, 32'h3560_0F05));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_FRONT, 32'h0));
    ahb_requests.push_back(ahb_transfer(1'b0, 12'h013, 32'h0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_ID, 32'h0));
    ahb_execute(1'b0);
    if (!ahb_errors[0] || ahb_errors[1] || ahb_errors[2] || !ahb_errors[3] || ahb_errors[4]
        || ahb_read_data[2] != 32'h3560_0F05 || ahb_read_data[4] != ID_VALUE) begin
      fail($sformatf("%s: pipelined ERROR, write, read, ERROR, read: responses %0d%0d%0d%0d%0d, FRONT %h, ID %h",
                     where, ahb_errors[0], ahb_errors[1], ahb_errors[2], ahb_errors[3], ahb_errors[4],
                     ahb_read_data[2], ahb_read_data[4]));
    end
    ahb_unlock();

    // IDLE, BUSY and unselected transfers get OKAY and do nothing
    ahb_lock();
    ahb_requests.delete();
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_FRONT, 32'h1111_0101, 3'd2, 2'b00));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_FRONT, 32'h1111_0101, 3'd2, 2'b01));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_FRONT, 32'h1111_0101, 3'd2, 2'b10, 1'b0));
    ahb_requests.push_back(ahb_transfer(1'b1, 12'h004, 32'h1111_0101, 3'd0, 2'b01));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_FRONT, 32'h0));
    ahb_execute(1'b0);
    for (int i = 0; i < 4; i++) begin
      if (ahb_errors[i]) begin
        fail($sformatf("%s: IDLE, BUSY or unselected transfer %0d got ERROR", where, i));
      end
    end
    if (ahb_read_data[4] != 32'h3560_0F05) begin
      fail($sformatf("%s: FRONT changed by an IDLE, BUSY or unselected write: %h", where, ahb_read_data[4]));
    end
    ahb_unlock();

    // read-only and write-only registers
    write_checked(ADDR_ID, 32'h0, where);
    read_checked(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {where, " ID after write"});
    write_checked(ADDR_COMMIT, 32'h0, where);
    read_checked(ADDR_COMMIT, 32'h0, 32'hFFFF_FFFF, {where, " COMMIT reads 0"});
    read_checked(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, {where, " COMMIT of 0 does not commit"});
    ahb_read(ADDR_RESULT, data, error);
    write_checked(ADDR_RESULT, ~data, where);
    read_checked(ADDR_RESULT, data, 32'hFFFF_FFFF, {where, " RESULT after write"});
    ahb_read(ADDR_ENERGY, data, error);
    write_checked(ADDR_ENERGY, ~data, where);
    read_checked(ADDR_ENERGY, data, 32'hFFFF_FFFF, {where, " ENERGY0 after write"});

    // unused bits read 0
    write_checked(ADDR_DMRS_ID, 32'hFFFF_FFFF, where);
    read_checked(ADDR_DMRS_ID, 32'h0000_FFFF, 32'hFFFF_FFFF, {where, " DMRS_ID"});
    write_checked(ADDR_SLOT, 32'hFFFF_FFE3, where);
    read_checked(ADDR_SLOT, 32'h0000_0003, 32'hFFFF_FFFF, {where, " SLOT"});
    write_checked(ADDR_FRONT, 32'h537F_FFFF, where);
    read_checked(ADDR_FRONT, 32'h537F_1F07, 32'hFFFF_FFFF, {where, " FRONT"});
    write_checked(ADDR_DCI, 32'hFF80_FFFF, where);
    read_checked(ADDR_DCI, 32'h7F80_FFFF, 32'hFFFF_FFFF, {where, " DCI"});
    write_checked(ADDR_SCRAMBLE, 32'hA5A5_5A5A, where);
    read_checked(ADDR_SCRAMBLE, 32'hA5A5_5A5A, 32'hFFFF_FFFF, {where, " SCRAMBLE"});
    write_checked(ADDR_STATUS, 32'hFFFF_FFF8, where);
    read_checked(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, {where, " STATUS unused bits"});
    write_checked(ADDR_DMRS_ID, 32'h0, where);
    write_checked(ADDR_SLOT, 32'h0, where);
    write_checked(ADDR_DCI, DCI_RESET, where);
    write_checked(ADDR_SCRAMBLE, 32'h0, where);
    write_checked(ADDR_SET_START, SET_START_RESET, where);
    write_checked(ADDR_SET_END, SET_END_RESET, where);

    // result_ready is write-one-to-clear
    run_lines(zero_config_first, zero_symbol_line);
    data = 32'h0;
    for (int polls = 0; polls < POLL_LIMIT && !data[1]; polls++) begin
      ahb_read(ADDR_STATUS, data, error);
    end
    if (data != 32'h2) begin
      fail($sformatf("%s: STATUS after a result: expected 00000002, seen %h", where, data));
    end
    write_checked(ADDR_STATUS, 32'h0, where);
    read_checked(ADDR_STATUS, 32'h2, 32'hFFFF_FFFF, {where, " W1C write of 0"});
    write_checked(ADDR_STATUS, 32'h5, where);
    read_checked(ADDR_STATUS, 32'h2, 32'hFFFF_FFFF, {where, " W1C write of 5"});
    write_checked(ADDR_STATUS, 32'h2, where);
    read_checked(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, {where, " W1C write of 2"});
    run_lines(zero_strobe_first, zero_strobe_last);

    // commit_overrun: a third COMMIT while the second waits behind a symbol in flight
    write_checked(ADDR_COMMIT, 32'h1, where);
    wait_ready(2000, error);
    if (!error) begin
      fail($sformatf("%s: re_ready not high within 2000 cycles of COMMIT", where));
    end
    write_checked(ADDR_COMMIT, 32'h1, where);
    idle_core(20);
    read_checked(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, {where, " second COMMIT waits"});
    write_checked(ADDR_COMMIT, 32'h1, where);
    read_checked(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, {where, " third COMMIT overruns"});
    zero_symbol_and_result();
    zero_symbol_and_result();
    // the overrun COMMIT must not admit a third symbol
    commit_credit = 0;
    idle_core(1500);
    read_checked(ADDR_STATUS, 32'h4, 32'hFFFF_FFFF, {where, " after the overrun"});
    write_checked(ADDR_STATUS, 32'h4, where);
    read_checked(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, {where, " commit_overrun cleared"});
  endtask

  // Runs occasion X with a core reset at a trigger, then checks what the fabric holds
  localparam int TRIGGER_BEATS   = 0;
  localparam int TRIGGER_OUTCOME = 1;
  localparam int TRIGGER_MASK    = 2;

  task automatic core_reset_during(input int occasion, input int trigger, input int offset, input string where);
    logic [31:0] old_values[13];
    logic [31:0] after[13];
    logic [31:0] data;
    bit          error;
    bit          reached;
    int          outcome_mark;
    int          mask_mark;
    longint      beat_mark;
    string       difference_new;
    string       difference_old;

    read_result_registers(old_values);
    note($sformatf("%s: commits so far %0d, results so far %0d", where, commits_written, results_polled));
    beat_mark = beats_taken_total;
    outcome_mark = outcome_count;
    mask_mark = mask_count;
    // With the mask trigger the engine stops before the poll, which would clear result_ready itself
    if (trigger == TRIGGER_MASK && occasion_poll[occasion] >= 0) begin
      start_lines(occasion_first[occasion], occasion_poll[occasion] - 1);
    end else begin
      start_lines(occasion_first[occasion], occasion_last[occasion]);
    end
    case (trigger)
      TRIGGER_BEATS: wait_beats(beat_mark + offset, 20000, reached);
      TRIGGER_OUTCOME: begin
        wait_outcomes(outcome_mark + 1, 20000, reached);
        idle_core(offset);
      end
      default: begin
        wait_masks(mask_mark + 1, 40000, reached);
        repeat (offset) begin
          @(posedge core_clk);
        end
      end
    endcase
    if (!reached) begin
      fail($sformatf("%s: trigger not reached", where));
    end
    vec_abort = 1'b1;
    core_reset_pulse(6 + random_below(10));
    wait_engine();
    vec_abort = 1'b0;
    idle_core(10);
    port_events.delete();
    worst_in_flight = 1'b0;

    if (mask_count > mask_mark) begin
      // the offered result is either taken whole or not at all
      idle_core(400);
      ahb_read(ADDR_STATUS, data, error);
      read_result_registers(after);
      if (data[1]) begin
        write_checked(ADDR_STATUS, 32'h2, where);
        if (!matches_occasion(occasion, after, difference_new)) begin
          fail($sformatf("%s: result taken across the core reset is not the computed one: %s", where, difference_new));
        end
        note($sformatf("%s: the fabric took the result offered before the reset", where));
      end else begin
        if (!matches_values(after, old_values, difference_old)) begin
          fail($sformatf("%s: result registers changed without result_ready: %s", where, difference_old));
        end
        note($sformatf("%s: the result offered before the reset was dropped", where));
      end
    end else begin
      check_no_new_result(old_values, where);
    end
  endtask

  // COMMIT, then a core reset while the commit is in its handshake; the symbol is offered from the release on
  task automatic core_reset_in_commit(input int occasion, input int delay, input string where);
    bit reached;
    note($sformatf("%s: commits so far %0d, results so far %0d", where, commits_written, results_polled));
    start_lines(occasion_first[occasion], occasion_symbol[occasion] - 1);
    wait_engine();
    idle_core(delay);
    core_reset_pulse(8);
    queue_symbol(occasion_symbol[occasion]);
    wait_ready(WARMUP_LIMIT_CYCLES + 300, reached);
    if (!reached) begin
      note($sformatf("%s: the commit was lost with the reset; committing again", where));
      write_checked(ADDR_COMMIT, 32'h1, where);
    end else begin
      note($sformatf("%s: the commit survived the reset", where));
    end
    wait_symbol_sent(where);
    start_lines(occasion_symbol[occasion] + 1, occasion_last[occasion]);
    wait_engine();
  endtask

  task automatic test_reset_core();
    int first;
    int last;
    int x;
    int decode_window;
    int offsets[4];
    string where;

    load_lines("basic.vec", first, last);
    vec_split(first, last);
    if (occasion_first.size() == 0) begin
      fail("basic.vec: no occasion found");
      return;
    end
    x = 0;
    for (int k = occasion_first.size() - 1; k >= 0; k--) begin
      if (occasion_decodes[k]) begin
        x = k;
      end
    end
    note($sformatf("reset_core: occasion %0d of basic.vec, lines %0d to %0d", x, occasion_first[x], occasion_last[x]));
    junk_when_idle = 1'b1;

    run_lines(occasion_first[x], occasion_last[x]);
    decode_window = int'(last_decode_window);
    for (int round = 0; round < 2; round++) begin
      where = $sformatf("reset_core round %0d mid-symbol", round);
      core_reset_during(x, TRIGGER_BEATS, vec_lines[occasion_symbol[x]].beat_count / 2, where);
      run_lines(occasion_first[x], occasion_last[x]);
      if (occasion_decodes[x]) begin
        where = $sformatf("reset_core round %0d mid-decode", round);
        core_reset_during(x, TRIGGER_OUTCOME, 40, where);
        run_lines(occasion_first[x], occasion_last[x]);
      end
      zero_occasion($sformatf("reset_core round %0d zero symbol", round));
    end

    offsets = '{0, 3, 6, 14};
    foreach (offsets[i]) begin
      where = $sformatf("reset_core %0d cycles after mask_valid", offsets[i]);
      core_reset_during(x, TRIGGER_MASK, offsets[i], where);
      zero_occasion({where, ", zero symbol"});
    end

    // reset falling a few cycles before mask_valid, timed from the decode of the first run
    if (occasion_decodes[x]) begin
      offsets = '{1, 2, 3, 5};
      foreach (offsets[i]) begin
        where = $sformatf("reset_core %0d cycles before mask_valid", offsets[i]);
        core_reset_during(x, TRIGGER_OUTCOME, decode_window - offsets[i], where);
        zero_occasion({where, ", zero symbol"});
      end
    end

    offsets = '{1, 3, 6, 12};
    foreach (offsets[i]) begin
      core_reset_in_commit(x, offsets[i], $sformatf("reset_core %0d cycles after COMMIT", offsets[i]));
    end
    run_lines(occasion_first[x], occasion_last[x]);
    check_no_events("reset_core");
  endtask

  // Fabric reset, then a write and a read-back in the first two cycles after release
  task automatic fabric_reset_with_checks(input int cycles, input string where);
    fabric_reset_locked(cycles);
    ahb_requests.delete();
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_DMRS_ID, 32'h0000_A5C3));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_DMRS_ID, 32'h0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_FRONT, 32'h0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_DCI, 32'h0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_SET_START, 32'h0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_SET_END, 32'h0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_CANDIDATES, 32'h0));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_DMRS_ID, 32'h0));
    ahb_execute(1'b1);
    if (ahb_errors[0] || ahb_errors[1] || ahb_read_data[1] != 32'h0000_A5C3) begin
      fail($sformatf("%s: write and read-back of DMRS_ID in the first cycles after fab_rst_n: responses %0d %0d, read %h",
                     where, ahb_errors[0], ahb_errors[1], ahb_read_data[1]));
    end
    if (ahb_read_data[2] != FRONT_RESET || ahb_read_data[3] != DCI_RESET || ahb_read_data[4] != SET_START_RESET
        || ahb_read_data[5] != SET_END_RESET || ahb_read_data[6] != 32'h0) begin
      fail($sformatf("%s: registers after fabric reset: FRONT %h DCI %h SET_START %h SET_END %h CANDIDATES %h",
                     where, ahb_read_data[2], ahb_read_data[3], ahb_read_data[4], ahb_read_data[5], ahb_read_data[6]));
    end
    ahb_unlock();
  endtask

  task automatic test_reset_fabric();
    int     first;
    int     last;
    int     x;
    bit     reached;
    longint beat_mark;
    string  where;

    load_lines("basic.vec", first, last);
    vec_split(first, last);
    if (occasion_first.size() == 0) begin
      fail("basic.vec: no occasion found");
      return;
    end
    x = 0;
    for (int k = occasion_first.size() - 1; k >= 0; k--) begin
      if (occasion_decodes[k]) begin
        x = k;
      end
    end
    note($sformatf("reset_fabric: occasion %0d of basic.vec, lines %0d to %0d", x, occasion_first[x], occasion_last[x]));

    run_lines(occasion_first[x], occasion_last[x]);
    for (int round = 0; round < 2; round++) begin
      // mid-symbol: the core finishes with its configuration and hands the result over afterwards
      where = $sformatf("reset_fabric round %0d mid-symbol", round);
      note($sformatf("%s: commits so far %0d, results so far %0d", where, commits_written, results_polled));
      beat_mark = beats_taken_total;
      start_lines(occasion_first[x], occasion_last[x]);
      wait_beats(beat_mark + vec_lines[occasion_symbol[x]].beat_count / 2, 20000, reached);
      if (!reached) begin
        fail($sformatf("%s: symbol did not start", where));
      end
      skip_config_reads = 1'b1;
      fabric_reset_with_checks(4 + round * 7, where);
      wait_engine();
      skip_config_reads = 1'b0;
      if (round == 0) begin
        zero_occasion({where, ", zero symbol"});
      end
    end

    // COMMIT in the first cycle after release, with the reset configuration
    where = "reset_fabric COMMIT after release";
    fabric_reset_locked(5);
    ahb_requests.delete();
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_COMMIT, 32'h1));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_ID, 32'h0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_STATUS, 32'h0));
    ahb_execute(1'b1);
    if (ahb_errors[0] || ahb_read_data[2] != 32'h1) begin
      fail($sformatf("%s: COMMIT response %0d, then STATUS %h (expected OKAY and commit_busy)", where, ahb_errors[0],
                     ahb_read_data[2]));
    end
    ahb_unlock();
    zero_symbol_and_result();

    // a commit waiting behind the symbol in flight is dropped by the fabric reset
    where = "reset_fabric waiting commit";
    beat_mark = beats_taken_total;
    start_lines(occasion_first[x], occasion_symbol[x] - 1);
    wait_engine();
    queue_symbol(occasion_symbol[x]);
    wait_beats(beat_mark + 100, 20000, reached);
    write_checked(ADDR_COMMIT, 32'h1, where);
    idle_core(30);
    fabric_reset_with_checks(6, where);
    wait_symbol_sent(where);
    skip_config_reads = 1'b1;
    start_lines(occasion_symbol[x] + 1, occasion_last[x]);
    wait_engine();
    skip_config_reads = 1'b0;
    idle_core(1500);
    if (re_ready) begin
      fail($sformatf("%s: re_ready high after the waiting commit was dropped", where));
    end
    read_checked(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, {where, ": STATUS after the dropped commit"});

    // fabric reset while a commit is in its handshake: the core either holds the whole snapshot or none
    for (int delay = 1; delay <= 4; delay += 3) begin
      where = $sformatf("reset_fabric %0d cycles after COMMIT", delay);
      start_lines(occasion_first[x], occasion_symbol[x] - 1);
      wait_engine();
      repeat (delay) begin
        @(posedge fab_clk);
      end
      fabric_reset_locked(3);
      ahb_unlock();
      wait_ready(WARMUP_LIMIT_CYCLES + 300, reached);
      if (reached) begin
        note($sformatf("%s: the core had taken the commit", where));
        queue_symbol(occasion_symbol[x]);
        wait_symbol_sent(where);
        skip_config_reads = 1'b1;
        start_lines(occasion_symbol[x] + 1, occasion_last[x]);
        wait_engine();
        skip_config_reads = 1'b0;
      end else begin
        note($sformatf("%s: the commit was dropped; committing again", where));
        run_lines(occasion_first[x], occasion_last[x]);
      end
    end
    check_no_events("reset_fabric");
  endtask

  task automatic test_powerup();
    int     first;
    int     last;
    int     x;
    logic [31:0] data;
    bit     error;
    bit     reached;
    string  where;
    logic [11:0] addresses[$];
    logic [31:0] resets[$];

    where = "powerup";
    // both resets low from time 0 with the clocks running
    idle_core(60);
    @(posedge fab_clk);
    #(FAB_SKEW_NS);
    fab_rst_n = 1'b1;

    // reset values, read while the core is still in reset
    addresses = '{ADDR_ID, ADDR_COMMIT, ADDR_STATUS, ADDR_FRONT, ADDR_DMRS_ID, ADDR_SCRAMBLE, ADDR_DCI,
                   ADDR_CANDIDATES, ADDR_FIRST_RB, ADDR_SET_START, ADDR_SET_END, ADDR_SLOT, ADDR_RESULT};
    resets = '{ID_VALUE, 32'h0, 32'h0, FRONT_RESET, 32'h0, 32'h0, DCI_RESET, 32'h0, 32'h0, SET_START_RESET,
               SET_END_RESET, 32'h0, 32'h0};
    foreach (addresses[i]) begin
      read_checked(addresses[i], resets[i], 32'hFFFF_FFFF, {where, " reset value"});
    end
    for (int r = 1; r < 13; r++) begin
      read_checked(result_address(r), 32'h0, 32'hFFFF_FFFF, {where, " reset value"});
    end

    idle_core(100);
    core_rst_n = 1'b1;
    core_rst_changed_at = core_cycle;

    // no traffic: no strobe, re_ready low without a commit
    idle_core(2000);
    check_no_events(where);
    if (admitted_count != 0) begin
      fail($sformatf("%s: re_ready rose with no commit", where));
    end
    read_checked(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, {where, " STATUS idle"});

    // commit written during a core reset is taken at release; the first beat is offered from the release on
    load_lines("basic.vec", first, last);
    vec_split(first, last);
    if (occasion_first.size() == 0) begin
      fail("basic.vec: no occasion found");
      return;
    end
    x = 0;
    #(core_period_ns * 0.4);
    core_rst_n = 1'b0;
    core_rst_changed_at = core_cycle;
    idle_core(10);
    run_lines(occasion_first[x], occasion_symbol[x] - 1);
    idle_core(200);
    read_checked(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, {where, " commit waits for the core"});
    queue_symbol(occasion_symbol[x]);
    idle_core(20);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
    core_rst_changed_at = core_cycle;
    wait_ready(WARMUP_LIMIT_CYCLES + 300, reached);
    if (!reached) begin
      fail($sformatf("%s: re_ready not high within %0d cycles of the core reset release with a commit waiting", where,
                     WARMUP_LIMIT_CYCLES + 300));
    end
    wait_symbol_sent(where);
    run_lines(occasion_symbol[x] + 1, occasion_last[x]);

    // then normal operation
    run_file("basic.vec");

    // scan mode: core_rst_n drives the core reset and the clock gates are open
    where = "powerup test_mode";
    change_test_mode(1'b1);
    load_lines("basic.vec", first, last);
    vec_split(first, last);
    run_lines(occasion_first[0], occasion_last[0]);
    idle_core(20);
    check_no_events(where);

    #(core_period_ns * 0.4);
    core_rst_n = 1'b0;
    core_rst_changed_at = core_cycle;
    repeat (200) begin
      @(negedge core_clk);
      if (re_ready) begin
        fail($sformatf("%s: re_ready high with the core in reset", where));
        break;
      end
    end
    check_no_events({where, " core in reset"});
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
    core_rst_changed_at = core_cycle;
    idle_core(20);
    run_lines(occasion_first[1], occasion_last[1]);
    idle_core(20);
    check_no_events(where);
    change_test_mode(1'b0);
    check_no_events({where, " exit"});
  endtask

  task automatic test_stalls();
    junk_when_idle = 1'b1;
    gap_mode = GAP_RANDOM;
    gap_percent = 10 + random_below(50);
    ahb_idle_percent = 30;
    note($sformatf("stalls: seed %0d, gaps on %0d%% of cycles", test_seed, gap_percent));
    run_file("back_to_back.vec");
    gap_mode = GAP_LONG;
    run_file("basic.vec");
    gap_mode = GAP_RANDOM;
    gap_percent = 70;
    run_file("phases.vec");
  endtask

  // MAIN
  real watchdog_us = 2000.0;

  task automatic finish_run(input string reason);
    if (outcome_latency_max >= 0) begin
      $display("FIGURE outcome_latency_cycles %0d", outcome_latency_max);
    end
    $display("summary: %0d commits, %0d symbols admitted, %0d outcomes, %0d masks, %0d results polled, %0d AHB transfers",
             commits_written, admitted_count, outcome_count, mask_count, results_polled, ahb_transfers);
    if (mask_to_ready_max >= 0) begin
      $display("summary: at most %0d cycles from a mask_valid to re_ready of the next symbol", mask_to_ready_max);
    end
    if (reason != "") begin
      $display("BENCH FAIL %s", reason);
    end else if (fail_count != 0) begin
      $display("BENCH FAIL %0d mismatches, first: %s", fail_count, first_failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", test_seed));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("cases=%s", cases_folder));
    test_mode_outside_reset = $test$plusargs("test_mode_outside_reset");
    random_state = 32'h2545_F491 ^ (32'(test_seed) * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    note($sformatf("test %s, seed %0d, core_clk %0.4f ns", test_name, test_seed, core_period_ns));
    build_zero_lines();

    fork
      begin
        #(watchdog_us * 1000.0);
        finish_run($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
      end
    join_none

    if (test_name != "powerup") begin
      startup();
    end
    case (test_name)
      "basic":             run_file("basic.vec");
      "phases":            run_file("phases.vec");
      "back_to_back":      run_file("back_to_back.vec");
      "worst_decode":      test_worst_decode();
      "crc_fail_guard": begin
        run_file("crc_fail.vec");
        run_file("rnti.vec");
        run_file("guard_bands.vec");
      end
      "threshold_edge":    run_file("threshold_edge.vec");
      "saturation_threshold_rate": begin
        run_file("saturation.vec");
        run_file("threshold_edge.vec");
        run_file("rate_match.vec");
        run_file("dci_coding.vec");
      end
      "framing_registers": begin
        test_framing_registers();
        run_file("commit_pair.vec");
      end
      "commit_pair":       run_file("commit_pair.vec");
      "workload":          test_workload();
      "reset_core":        test_reset_core();
      "reset_fabric":      test_reset_fabric();
      "powerup":           test_powerup();
      "stalls":            test_stalls();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase
    idle_core(50);
    check_no_events(test_name);
    finish_run("");
  end

endmodule
