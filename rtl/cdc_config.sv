// Commit crossing: the configuration snapshot from fab_clk to core_clk by a four-phase handshake.
module cdc_config (
  input  logic         fab_clk,
  input  logic         fab_reset,
  input  logic         commit,
  input  logic [235:0] config_word,
  output logic         commit_refused,
  output logic         commit_busy,
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         may_adopt,
  output logic         adopted,
  output logic [2:0]   cfg_re_shift,
  output logic [4:0]   cfg_llr_shift,
  output logic [7:0]   cfg_alpha,
  output logic [3:0]   cfg_bundles,
  output logic [3:0]   cfg_symbol,
  output logic [15:0]  cfg_dmrs_id,
  output logic [15:0]  cfg_scramble_id,
  output logic [15:0]  cfg_scramble_rnti,
  output logic [15:0]  cfg_dci_rnti,
  output logic [7:0]   cfg_dci_size,
  output logic [6:0]   cfg_avail_pos,
  output logic [31:0]  cfg_candidates,
  output logic [31:0]  cfg_first_rb,
  output logic [31:0]  cfg_set_start,
  output logic [31:0]  cfg_set_end,
  output logic [4:0]   cfg_slot
);

  // Snapshot layout:
  //   [2:0]     RE_SHIFT         [87:72]   DCI_RNTI
  //   [7:3]     LLR_SHIFT        [95:88]   DCI_SIZE
  //   [15:8]    ALPHA            [102:96]  AVAIL_POS
  //   [19:16]   BUNDLES          [134:103] CANDIDATES
  //   [23:20]   SYMBOL           [166:135] FIRST_RB
  //   [39:24]   DMRS_ID          [198:167] SET_START
  //   [55:40]   SCRAMBLE_ID      [230:199] SET_END
  //   [71:56]   SCRAMBLE_RNTI    [235:231] SLOT

  logic [235:0] snapshot;            // crossing payload, no reset
  logic [3:0]   settle_count;
  logic         settled;
  logic         pending;             // snapshot taken, request not yet raised
  logic         request;
  logic         returning;           // request dropped, acknowledge not yet low
  logic         acknowledge_sync;
  logic         held_back;           // pending, and the request may not rise yet
  logic         accept;
  logic         raise;

  logic         request_sync;
  logic         acknowledge;
  logic         take;
  logic [235:0] held;

  // FABRIC HALF

  sync_2ff u_acknowledge_sync (
    .clk      (fab_clk),
    .reset    (fab_reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // A COMMIT replaces a waiting snapshot only while its request is held back
  // after a fabric reset (not yet settled, or the acknowledge still high).
  // Otherwise a COMMIT while a commit is in progress is refused.
  assign held_back      = pending && (!settled || acknowledge_sync);
  assign accept         = commit && !request && !returning && (!pending || held_back);
  assign commit_refused = commit && !accept;
  assign commit_busy    = pending || request || returning;

  // The request rises one cycle after the last snapshot write, so the data
  // is settled before the core can see it. accept and raise never coincide.
  assign raise = pending && !held_back;

  // After a fabric reset the snapshot is first written two cycles after the
  // request fell, later than the core can still see it high. The 16-cycle
  // settling time lets an acknowledge for a request cut by the reset come
  // back and fall before the next request.
  always_ff @(posedge fab_clk) begin
    if (accept) begin
      snapshot <= config_word;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      settle_count <= '0;
      settled      <= 1'b0;
      pending      <= 1'b0;
      request      <= 1'b0;
      returning    <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 4'd1;
      end
      if (settle_count == 4'd15) begin
        settled <= 1'b1;
      end

      if (accept) begin
        pending <= 1'b1;
      end else if (raise) begin
        pending <= 1'b0;
      end

      if (raise) begin
        request <= 1'b1;
      end else if (request && acknowledge_sync) begin
        request <= 1'b0;
      end

      if (request && acknowledge_sync) begin
        returning <= 1'b1;
      end else if (!acknowledge_sync) begin
        returning <= 1'b0;
      end
    end
  end

  // CORE HALF

  sync_2ff u_request_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The snapshot is taken only while the synchronised request is high, so a
  // request cut short by a fabric reset is either taken whole or not at all.
  assign take = request_sync && !acknowledge && may_adopt;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
      adopted     <= 1'b0;
    end else begin
      adopted <= take;
      if (take) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      held <= '0;
    end else if (take) begin
      held <= snapshot;
    end
  end

  assign cfg_re_shift      = held[2:0];
  assign cfg_llr_shift     = held[7:3];
  assign cfg_alpha         = held[15:8];
  assign cfg_bundles       = held[19:16];
  assign cfg_symbol        = held[23:20];
  assign cfg_dmrs_id       = held[39:24];
  assign cfg_scramble_id   = held[55:40];
  assign cfg_scramble_rnti = held[71:56];
  assign cfg_dci_rnti      = held[87:72];
  assign cfg_dci_size      = held[95:88];
  assign cfg_avail_pos     = held[102:96];
  assign cfg_candidates    = held[134:103];
  assign cfg_first_rb      = held[166:135];
  assign cfg_set_start     = held[198:167];
  assign cfg_set_end       = held[230:199];
  assign cfg_slot          = held[235:231];

endmodule
