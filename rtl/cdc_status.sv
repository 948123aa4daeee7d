// Result crossing: each occasion's result from core_clk to fab_clk by a four-phase handshake.
module cdc_status (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         offer,
  input  logic [3:0]   offer_outcome,
  input  logic         offer_from_dci,
  input  logic         offer_dci_valid,
  input  logic [1:0]   offer_candidate,
  input  logic [3:0]   offer_saturated,
  input  logic         offer_framing_error,
  input  logic [15:0]  offer_cycles,
  input  logic [95:0]  offer_metric,    // lane s in [24s+23:24s]
  input  logic [95:0]  offer_energy,    // lane s in [24s+23:24s]
  input  logic [127:0] offer_payload,
  output logic         idle,
  input  logic         fab_clk,
  input  logic         fab_reset,
  output logic         take,
  output logic [348:0] result_word
);

  // Result layout:
  //   [3:0]     outcome          [12]      framing_error
  //   [4]       from_dci         [28:13]   decoder cycles
  //   [5]       dci_valid        [124:29]  metric, lane s at 29 + 24s
  //   [7:6]     candidate        [220:125] energy, lane s at 125 + 24s
  //   [11:8]    saturated        [348:221] payload

  logic [348:0] payload;             // crossing payload, no reset
  logic [3:0]   settle_count;
  logic         settled;
  logic         pending;             // result taken in, request not yet raised
  logic         request;
  logic         returning;           // request dropped, acknowledge not yet low
  logic         acknowledge_sync;
  logic         raise;

  logic         request_sync;
  logic         acknowledge;

  // CORE HALF

  sync_2ff u_acknowledge_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // core_control offers a result only while the handshake is idle.
  always_ff @(posedge core_clk) begin
    if (offer) begin
      payload <= {offer_payload, offer_energy, offer_metric, offer_cycles, offer_framing_error,
                  offer_saturated, offer_candidate, offer_dci_valid, offer_from_dci, offer_outcome};
    end
  end

  assign raise = pending && settled && !acknowledge_sync && !offer;
  assign idle  = settled && !pending && !request && !returning && !acknowledge_sync;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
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

      if (offer) begin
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

  // FABRIC HALF

  sync_2ff u_request_sync (
    .clk      (fab_clk),
    .reset    (fab_reset),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The result registers in ahb_regs load the payload with take.
  assign take        = request_sync && !acknowledge;
  assign result_word = payload;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
