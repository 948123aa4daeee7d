// Occasion sequencer: adoption, lanes, demapper, decoder, mask and the result hand-off.
module core_control (
  input  logic         clk,
  input  logic         reset,
  input  logic [4:0]   gate_reset,   // copies of reset for the enables of lane gates 0 to 3 and the decoder gate
  output logic         may_adopt,
  input  logic         adopted,
  input  logic         status_idle,
  output logic         lane_start,
  output logic [3:0]   lane_clock_enable,
  input  logic [3:0]   lane_ready,
  input  logic [3:0]   lane_outcome_valid,
  input  logic [3:0]   lane_outcome,
  output logic         admit,
  input  logic         symbol_end,
  input  logic         framing_error,
  output logic         demapper_start,
  input  logic         demapper_done,
  input  logic [3:0]   candidate_usable,
  output logic         decoder_start,
  output logic         decoder_clock_enable,
  input  logic         decoder_done,
  input  logic         decoder_pass,
  input  logic [1:0]   decoder_candidate,
  input  logic [127:0] decoder_payload,
  input  logic [15:0]  decoder_cycles,
  output logic         mapper_start,
  output logic         mapper_use_dci,
  input  logic         mapper_done,
  input  logic [216:0] mapper_mask,
  output logic         mask_outcome_valid,
  output logic [3:0]   mask_outcome,
  output logic         mask_valid,
  output logic         mask_from_dci,
  output logic [216:0] mask_rb,
  output logic         dci_valid,
  output logic [1:0]   dci_candidate,
  output logic [127:0] dci_payload,
  output logic         result_offer,
  output logic         result_dci_valid,
  output logic [1:0]   result_candidate,
  output logic         result_framing_error,
  output logic [15:0]  result_cycles,
  output logic [127:0] result_payload
);

  typedef enum logic [2:0] {
    IDLE,
    WARMUP,
    RECEIVE,
    OUTCOME,
    DEMAP,
    DECODE,
    MAP,
    HANDOFF
  } state_t;

  // Edges the gated units keep after their last pulse
  localparam logic [2:0] CLOCK_TAIL = 3'd4;

  state_t      state;
  logic [1:0]  warmup_guard;      // lane ready is stale just after start
  logic [3:0]  outcome_seen;
  logic [3:0]  outcome_arrived;
  logic        outcome_complete;
  logic        symbol_framing_error;
  logic        decoded;
  logic        found;
  logic        lane_clock_on;
  logic [2:0]  lane_tail;
  logic        decoder_clock_on;
  logic [2:0]  decoder_tail;

  assign may_adopt = (state == IDLE) && status_idle;

  assign outcome_arrived  = outcome_seen | lane_outcome_valid;
  assign outcome_complete = (state == OUTCOME) && (outcome_arrived == 4'hF);

  // SEQUENCE

  always_ff @(posedge clk) begin
    if (reset) begin
      state                <= IDLE;
      warmup_guard         <= '0;
      outcome_seen         <= '0;
      symbol_framing_error <= 1'b0;
      decoded              <= 1'b0;
      found                <= 1'b0;
      lane_start           <= 1'b0;
      admit                <= 1'b0;
      demapper_start       <= 1'b0;
      decoder_start        <= 1'b0;
      mapper_start         <= 1'b0;
      mapper_use_dci       <= 1'b0;
      result_offer         <= 1'b0;
    end else begin
      lane_start     <= 1'b0;
      demapper_start <= 1'b0;
      decoder_start  <= 1'b0;
      mapper_start   <= 1'b0;
      result_offer   <= 1'b0;

      if (state == RECEIVE || state == OUTCOME) begin
        outcome_seen <= outcome_arrived;
      end

      case (state)
        IDLE: begin
          if (adopted) begin
            lane_start           <= 1'b1;
            warmup_guard         <= 2'd3;
            outcome_seen         <= '0;
            symbol_framing_error <= 1'b0;
            decoded              <= 1'b0;
            found                <= 1'b0;
            mapper_use_dci       <= 1'b0;
            state                <= WARMUP;
          end
        end

        WARMUP: begin
          if (warmup_guard != 2'd0) begin
            warmup_guard <= warmup_guard - 2'd1;
          end else if (lane_ready == 4'hF) begin
            admit <= 1'b1;
            state <= RECEIVE;
          end
        end

        RECEIVE: begin
          if (symbol_end) begin
            admit <= 1'b0;
            state <= OUTCOME;
          end
        end

        // The demapper and the decoder are skipped after a framing error.
        OUTCOME: begin
          if (outcome_complete) begin
            symbol_framing_error <= framing_error;
            if (framing_error) begin
              mapper_start <= 1'b1;
              state        <= MAP;
            end else begin
              demapper_start <= 1'b1;
              state          <= DEMAP;
            end
          end
        end

        DEMAP: begin
          if (demapper_done) begin
            if (candidate_usable != 4'd0) begin
              decoder_start <= 1'b1;
              decoded       <= 1'b1;
              state         <= DECODE;
            end else begin
              mapper_start <= 1'b1;
              state        <= MAP;
            end
          end
        end

        DECODE: begin
          if (decoder_done) begin
            found          <= decoder_pass;
            mapper_use_dci <= decoder_pass;
            mapper_start   <= 1'b1;
            state          <= MAP;
          end
        end

        MAP: begin
          if (mapper_done) begin
            result_offer <= 1'b1;
            state        <= HANDOFF;
          end
        end

        // cdc_status takes the result in this cycle, so no commit is adopted in it.
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CLOCK GATES

  // Reset opens the gates, so the flops behind them see it at power-up.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_clock_on <= 1'b0;
      lane_tail     <= '0;
    end else begin
      if (state == IDLE && adopted) begin
        lane_clock_on <= 1'b1;
      end else if (lane_tail == 3'd1) begin
        lane_clock_on <= 1'b0;
      end
      if (outcome_complete) begin
        lane_tail <= CLOCK_TAIL;
      end else if (lane_tail != 3'd0) begin
        lane_tail <= lane_tail - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decoder_clock_on <= 1'b0;
      decoder_tail     <= '0;
    end else begin
      if (state == DEMAP && demapper_done && candidate_usable != 4'd0) begin
        decoder_clock_on <= 1'b1;
      end else if (decoder_tail == 3'd1) begin
        decoder_clock_on <= 1'b0;
      end
      if (state == DECODE && decoder_done) begin
        decoder_tail <= CLOCK_TAIL;
      end else if (decoder_tail != 3'd0) begin
        decoder_tail <= decoder_tail - 3'd1;
      end
    end
  end

  // Each enable takes its own copy of the reset, so that the gate's enable
  // path is one register and one OR gate long.
  assign lane_clock_enable    = {4{lane_clock_on}} | gate_reset[3:0];
  assign decoder_clock_enable = decoder_clock_on || gate_reset[4];

  // OUTPUT PORT REGISTERS

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_outcome_valid <= 1'b0;
      mask_outcome       <= '0;
    end else begin
      mask_outcome_valid <= outcome_complete;
      if (outcome_complete) begin
        mask_outcome <= lane_outcome;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_valid    <= 1'b0;
      mask_from_dci <= 1'b0;
      mask_rb       <= '0;
      dci_valid     <= 1'b0;
      dci_candidate <= '0;
      dci_payload   <= '0;
    end else begin
      mask_valid <= (state == MAP) && mapper_done;
      dci_valid  <= (state == MAP) && mapper_done && found;
      if (mapper_done) begin
        mask_from_dci <= found;
        mask_rb       <= mapper_mask;
      end
      if (mapper_done && found) begin
        dci_candidate <= decoder_candidate;
        dci_payload   <= decoder_payload;
      end
    end
  end

  // RESULT

  // Candidate, payload and cycles read 0 for a symbol that did not give them.
  assign result_dci_valid     = found;
  assign result_candidate     = found ? decoder_candidate : 2'd0;
  assign result_framing_error = symbol_framing_error;
  assign result_cycles        = decoded ? decoder_cycles : 16'd0;
  assign result_payload       = found ? decoder_payload : 128'd0;

endmodule
