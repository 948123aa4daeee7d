// AHB-Lite register slave with the configuration, commit, status and result registers.
module ahb_regs (
  input  logic         clk,
  input  logic         reset,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic [235:0] config_word,     // cdc_config layout
  output logic         commit,
  input  logic         commit_refused,
  input  logic         commit_busy,
  input  logic         result_take,
  input  logic [348:0] result_word      // cdc_status layout
);

  localparam logic [31:0] ID_VALUE = 32'h4C42_5431;

  // Word offsets, haddr[6:2]
  localparam logic [4:0] WORD_ID         = 5'd0;
  localparam logic [4:0] WORD_COMMIT     = 5'd2;
  localparam logic [4:0] WORD_STATUS     = 5'd3;
  localparam logic [4:0] WORD_FRONT      = 5'd4;
  localparam logic [4:0] WORD_DMRS_ID    = 5'd5;
  localparam logic [4:0] WORD_SCRAMBLE   = 5'd6;
  localparam logic [4:0] WORD_DCI        = 5'd7;
  localparam logic [4:0] WORD_CANDIDATES = 5'd8;
  localparam logic [4:0] WORD_FIRST_RB   = 5'd9;
  localparam logic [4:0] WORD_SET_START  = 5'd10;
  localparam logic [4:0] WORD_SET_END    = 5'd11;
  localparam logic [4:0] WORD_SLOT       = 5'd12;
  localparam logic [4:0] WORD_RESULT     = 5'd16;

  // Implemented bits and reset values
  localparam logic [31:0] FRONT_MASK      = 32'hFFFF_1F07;
  localparam logic [31:0] DMRS_ID_MASK    = 32'h0000_FFFF;
  localparam logic [31:0] DCI_MASK        = 32'h7FFF_FFFF;
  localparam logic [31:0] SLOT_MASK       = 32'h0000_001F;
  localparam logic [31:0] FRONT_RESET     = 32'h1880_0A06;
  localparam logic [31:0] DCI_RESET       = 32'h0014_0000;
  localparam logic [31:0] SET_START_RESET = 32'hA66F_3800;
  localparam logic [31:0] SET_END_RESET   = 32'hD8A1_6A32;

  logic        transfer;
  logic [4:0]  address_word;
  logic        mapped;
  logic        access_ok;
  logic        bad_access;
  logic        write_pending;    // data phase of an accepted write
  logic [4:0]  write_word;

  logic [31:0] front;
  logic [31:0] dmrs_id;
  logic [31:0] scramble;
  logic [31:0] dci;
  logic [31:0] candidates;
  logic [31:0] first_rb;
  logic [31:0] set_start;
  logic [31:0] set_end;
  logic [31:0] slot;
  logic        result_ready;
  logic        commit_overrun;
  logic [348:0] result;

  logic [31:0] front_written;
  logic [31:0] dmrs_id_written;
  logic [31:0] scramble_written;
  logic [31:0] dci_written;
  logic [31:0] candidates_written;
  logic [31:0] first_rb_written;
  logic [31:0] set_start_written;
  logic [31:0] set_end_written;
  logic [31:0] slot_written;
  logic        result_ready_written;
  logic        commit_overrun_written;
  logic        clear_result_ready;
  logic        clear_overrun;
  logic [31:0] status_view;

  logic [31:0] result_view;
  logic [23:0] metric [4];
  logic [23:0] energy [4];
  logic [31:0] payload [4];
  logic [31:0] read_value;

  // ADDRESS PHASE

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign address_word = ahb_haddr[6:2];

  always_comb begin
    case (address_word)
      WORD_ID, WORD_COMMIT, WORD_STATUS: mapped = 1'b1;
      WORD_FRONT, WORD_DMRS_ID, WORD_SCRAMBLE, WORD_DCI: mapped = 1'b1;
      WORD_CANDIDATES, WORD_FIRST_RB, WORD_SET_START, WORD_SET_END, WORD_SLOT: mapped = 1'b1;
      WORD_RESULT: mapped = 1'b1;
      default: mapped = address_word[4] && (address_word[3:2] != 2'b00);
    endcase
  end

  assign access_ok = mapped && (ahb_haddr[11:7] == 5'd0) && (ahb_haddr[1:0] == 2'b00) && (ahb_hsize == 3'd2);
  assign bad_access = transfer && !access_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      write_word    <= '0;
    end else begin
      write_pending <= transfer && access_ok && ahb_hwrite;
      write_word    <= address_word;
    end
  end

  // ERROR RESPONSE

  // A bad access answers with one cycle of HREADYOUT low and HRESP high, then one with both high.
  always_ff @(posedge clk) begin
    if (reset) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b1;
    end else begin
      ahb_hreadyout <= !bad_access;
      ahb_hresp     <= bad_access;
    end
  end

  // DATA PHASE WRITES

  // A read in the data phase of a write sees the written value, so every
  // register is kept both as stored and as it stands after the pending write.
  always_comb begin
    front_written      = front;
    dmrs_id_written    = dmrs_id;
    scramble_written   = scramble;
    dci_written        = dci;
    candidates_written = candidates;
    first_rb_written   = first_rb;
    set_start_written  = set_start;
    set_end_written    = set_end;
    slot_written       = slot;
    if (write_pending) begin
      case (write_word)
        WORD_FRONT:      front_written      = ahb_hwdata & FRONT_MASK;
        WORD_DMRS_ID:    dmrs_id_written    = ahb_hwdata & DMRS_ID_MASK;
        WORD_SCRAMBLE:   scramble_written   = ahb_hwdata;
        WORD_DCI:        dci_written        = ahb_hwdata & DCI_MASK;
        WORD_CANDIDATES: candidates_written = ahb_hwdata;
        WORD_FIRST_RB:   first_rb_written   = ahb_hwdata;
        WORD_SET_START:  set_start_written  = ahb_hwdata;
        WORD_SET_END:    set_end_written    = ahb_hwdata;
        WORD_SLOT:       slot_written       = ahb_hwdata & SLOT_MASK;
        default:         ;
      endcase
    end
  end

  assign commit             = write_pending && (write_word == WORD_COMMIT) && ahb_hwdata[0];
  assign clear_result_ready = write_pending && (write_word == WORD_STATUS) && ahb_hwdata[1];
  assign clear_overrun      = write_pending && (write_word == WORD_STATUS) && ahb_hwdata[2];

  // A result arriving at the same edge as a W1C write wins.
  assign result_ready_written   = result_ready && !clear_result_ready;
  assign commit_overrun_written = (commit_overrun && !clear_overrun) || (commit && commit_refused);
  assign status_view = {29'd0, commit_overrun_written, result_ready_written, commit_busy || commit};

  always_ff @(posedge clk) begin
    if (reset) begin
      front      <= FRONT_RESET;
      dmrs_id    <= '0;
      scramble   <= '0;
      dci        <= DCI_RESET;
      candidates <= '0;
      first_rb   <= '0;
      set_start  <= SET_START_RESET;
      set_end    <= SET_END_RESET;
      slot       <= '0;
    end else begin
      front      <= front_written;
      dmrs_id    <= dmrs_id_written;
      scramble   <= scramble_written;
      dci        <= dci_written;
      candidates <= candidates_written;
      first_rb   <= first_rb_written;
      set_start  <= set_start_written;
      set_end    <= set_end_written;
      slot       <= slot_written;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_ready   <= 1'b0;
      commit_overrun <= 1'b0;
    end else begin
      result_ready   <= result_ready_written || result_take;
      commit_overrun <= commit_overrun_written;
    end
  end

  // Snapshot layout, see cdc_config
  assign config_word = {slot[4:0], set_end, set_start, first_rb, candidates, dci[30:0], scramble,
                        dmrs_id[15:0], front[31:16], front[12:8], front[2:0]};

  // RESULTS

  always_ff @(posedge clk) begin
    if (reset) begin
      result <= '0;
    end else if (result_take) begin
      result <= result_word;
    end
  end

  assign result_view = {result[28:13], 3'd0, result[12:0]};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      metric[s]  = result[29 + 24*s +: 24];
      energy[s]  = result[125 + 24*s +: 24];
      payload[s] = result[221 + 32*s +: 32];
    end
  end

  // READ DATA

  // Result reads at the edge of an update return the old result.
  always_comb begin
    case (address_word)
      WORD_ID:         read_value = ID_VALUE;
      WORD_STATUS:     read_value = status_view;
      WORD_FRONT:      read_value = front_written;
      WORD_DMRS_ID:    read_value = dmrs_id_written;
      WORD_SCRAMBLE:   read_value = scramble_written;
      WORD_DCI:        read_value = dci_written;
      WORD_CANDIDATES: read_value = candidates_written;
      WORD_FIRST_RB:   read_value = first_rb_written;
      WORD_SET_START:  read_value = set_start_written;
      WORD_SET_END:    read_value = set_end_written;
      WORD_SLOT:       read_value = slot_written;
      WORD_RESULT:     read_value = result_view;
      default: begin
        case (address_word[4:2])
          3'b101:  read_value = {{8{metric[address_word[1:0]][23]}}, metric[address_word[1:0]]};
          3'b110:  read_value = {8'd0, energy[address_word[1:0]]};
          3'b111:  read_value = payload[address_word[1:0]];
          default: read_value = 32'd0;
        endcase
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ahb_hrdata <= '0;
    end else if (transfer && access_ok && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= '0;
    end
  end

endmodule
