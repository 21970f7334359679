// ------------------------------------------------------------------
// burst_ctrl.sv   bank ownership, pass sequencing, burst descriptors
// ------------------------------------------------------------------

module burst_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [196:0] cfg,

  input  logic         fill_start,
  input  logic [5:0]   fill_carrier,
  input  logic         fill_done,
  input  logic [9:0]   fill_length,
  input  logic         fill_drop,
  output logic         fill_ready,
  output logic         fill_next_ready,
  output logic         fill_bank,

  output logic         fwd_start,
  output logic         fwd_bank,
  output logic         fwd_pair,
  output logic [9:0]   fwd_length,
  output logic [191:0] fwd_taps,
  output logic [1:0]   fwd_ref_shift,
  input  logic         fwd_done,

  output logic         bwd_start,
  output logic         bwd_pair,
  output logic         bwd_rev,
  output logic [9:0]   bwd_length,
  output logic [1:0]   bwd_ref_shift,
  output logic [2:0]   bwd_llr_shift,
  input  logic         bwd_done,

  output logic         drain_start,
  output logic         drain_rev,
  output logic [9:0]   drain_length,
  output logic [5:0]   drain_carrier,
  input  logic         drain_read_done,
  input  logic         drain_done,

  output logic         fwd_active,
  output logic         bwd_active,
  output logic         drain_active,

  output logic [15:0]  stat_bursts
);

  // Every bank of every memory goes round the same four states: its
  // writer owns it in WRITING, its reader in READING.
  typedef enum logic [1:0] {
    EMPTY   = 2'd0,
    WRITING = 2'd1,
    FULL    = 2'd2,
    READING = 2'd3
  } bank_state_t;

  bank_state_t bb_state   [2];
  bank_state_t pair_state [2];
  bank_state_t rev_state  [2];

  // ------------------------------------------------------------------
  // Fill side
  // ------------------------------------------------------------------
  // The fill events come straight from the input register of smp_in.
  // Banks are filled in turn, and a dropped burst leaves fill_ptr on its
  // bank so that the next burst takes it again.

  logic fill_ptr;

  assign fill_bank       = fill_ptr;
  assign fill_ready      = bb_state[fill_ptr] == EMPTY;
  assign fill_next_ready = bb_state[!fill_ptr] == EMPTY;

  // ------------------------------------------------------------------
  // Burst buffer descriptors
  // ------------------------------------------------------------------
  // The view holds the values after this edge, so that a forward pass
  // can start in the cycle in which its fill ends.

  logic [9:0]   bb_length        [2];
  logic [5:0]   bb_carrier       [2];
  logic [196:0] bb_cfg           [2];
  logic [9:0]   bb_length_view   [2];
  logic [5:0]   bb_carrier_view  [2];
  logic [196:0] bb_cfg_view      [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      bb_length_view[j]  = bb_length[j];
      bb_carrier_view[j] = bb_carrier[j];
      bb_cfg_view[j]     = bb_cfg[j];
    end
    if (fill_start) begin
      bb_carrier_view[fill_ptr] = fill_carrier;
      bb_cfg_view[fill_ptr]     = cfg;
    end
    if (fill_done) begin
      bb_length_view[fill_ptr] = fill_length;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 2; j++) begin
        bb_length[j]  <= 10'd0;
        bb_carrier[j] <= 6'd0;
        bb_cfg[j]     <= 197'd0;
      end
    end else begin
      for (int j = 0; j < 2; j++) begin
        bb_length[j]  <= bb_length_view[j];
        bb_carrier[j] <= bb_carrier_view[j];
        bb_cfg[j]     <= bb_cfg_view[j];
      end
    end
  end

  // ------------------------------------------------------------------
  // Pass completions and starts
  // ------------------------------------------------------------------
  // Bursts keep their order through every stage, so each unit takes the
  // other bank from the one of its last pass. The bank registers reset
  // to 1 for the first pass to take bank 0. A reversing buffer bank is
  // free once its last word is read, while that word may still wait in
  // the output queue of llr_out, and the next drain can start then.

  bank_state_t bb_view   [2];
  bank_state_t pair_view [2];
  bank_state_t rev_view  [2];
  logic        drain_reading;
  logic        fwd_go;
  logic        bwd_go;
  logic        drain_go;

  always_comb begin
    bb_view   = bb_state;
    pair_view = pair_state;
    rev_view  = rev_state;
    if (fill_drop) begin
      bb_view[fill_ptr] = EMPTY;
    end
    if (fill_start) begin
      bb_view[fill_ptr] = WRITING;
    end
    if (fill_done) begin
      bb_view[fill_ptr] = FULL;
    end
    if (fwd_done) begin
      bb_view[fwd_bank]   = EMPTY;
      pair_view[fwd_pair] = FULL;
    end
    if (bwd_done) begin
      pair_view[bwd_pair] = EMPTY;
      rev_view[bwd_rev]   = FULL;
    end
    if (drain_read_done) begin
      rev_view[drain_rev] = EMPTY;
    end
  end

  assign fwd_go   = (!fwd_active || fwd_done)
                    && bb_view[!fwd_bank] == FULL
                    && pair_view[!fwd_pair] == EMPTY;
  assign bwd_go   = (!bwd_active || bwd_done)
                    && pair_view[!bwd_pair] == FULL
                    && rev_view[!bwd_rev] == EMPTY;
  assign drain_go = !drain_reading && rev_view[!drain_rev] == FULL;

  // ------------------------------------------------------------------
  // Bank states
  // ------------------------------------------------------------------

  logic [1:0] bb_read_go;
  logic [1:0] pair_write_go;
  logic [1:0] pair_read_go;
  logic [1:0] rev_write_go;
  logic [1:0] rev_read_go;

  assign bb_read_go    = fwd_go   ? {!fwd_bank, fwd_bank}   : 2'b00;
  assign pair_write_go = fwd_go   ? {!fwd_pair, fwd_pair}   : 2'b00;
  assign pair_read_go  = bwd_go   ? {!bwd_pair, bwd_pair}   : 2'b00;
  assign rev_write_go  = bwd_go   ? {!bwd_rev, bwd_rev}     : 2'b00;
  assign rev_read_go   = drain_go ? {!drain_rev, drain_rev} : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_ptr <= 1'b0;
      for (int j = 0; j < 2; j++) begin
        bb_state[j]   <= EMPTY;
        pair_state[j] <= EMPTY;
        rev_state[j]  <= EMPTY;
      end
    end else begin
      if (fill_done) begin
        fill_ptr <= !fill_ptr;
      end
      for (int j = 0; j < 2; j++) begin
        if (bb_read_go[j]) begin
          bb_state[j] <= READING;
        end else begin
          bb_state[j] <= bb_view[j];
        end
        if (pair_write_go[j]) begin
          pair_state[j] <= WRITING;
        end else if (pair_read_go[j]) begin
          pair_state[j] <= READING;
        end else begin
          pair_state[j] <= pair_view[j];
        end
        if (rev_write_go[j]) begin
          rev_state[j] <= WRITING;
        end else if (rev_read_go[j]) begin
          rev_state[j] <= READING;
        end else begin
          rev_state[j] <= rev_view[j];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Forward pass
  // ------------------------------------------------------------------

  logic [9:0] pair_length  [2];
  logic [5:0] pair_carrier [2];
  logic [1:0] pair_ref     [2];
  logic [2:0] pair_llr     [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_start     <= 1'b0;
      fwd_active    <= 1'b0;
      fwd_bank      <= 1'b1;
      fwd_pair      <= 1'b1;
      fwd_length    <= 10'd0;
      fwd_ref_shift <= 2'd0;
      for (int j = 0; j < 2; j++) begin
        pair_length[j]  <= 10'd0;
        pair_carrier[j] <= 6'd0;
        pair_ref[j]     <= 2'd0;
        pair_llr[j]     <= 3'd0;
      end
    end else begin
      fwd_start  <= fwd_go;
      fwd_active <= fwd_go || (fwd_active && !fwd_done);
      if (fwd_go) begin
        fwd_bank                <= !fwd_bank;
        fwd_pair                <= !fwd_pair;
        fwd_length              <= bb_length_view[!fwd_bank];
        fwd_ref_shift           <= bb_cfg_view[!fwd_bank][193:192];
        pair_length[!fwd_pair]  <= bb_length_view[!fwd_bank];
        pair_carrier[!fwd_pair] <= bb_carrier_view[!fwd_bank];
        pair_ref[!fwd_pair]     <= bb_cfg_view[!fwd_bank][193:192];
        pair_llr[!fwd_pair]     <= bb_cfg_view[!fwd_bank][196:194];
      end
    end
  end

  assign fwd_taps = bb_cfg[fwd_bank][191:0];

  // ------------------------------------------------------------------
  // Backward pass
  // ------------------------------------------------------------------

  logic [9:0] rev_length  [2];
  logic [5:0] rev_carrier [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bwd_start     <= 1'b0;
      bwd_active    <= 1'b0;
      bwd_pair      <= 1'b1;
      bwd_rev       <= 1'b1;
      bwd_length    <= 10'd0;
      bwd_ref_shift <= 2'd0;
      bwd_llr_shift <= 3'd0;
      for (int j = 0; j < 2; j++) begin
        rev_length[j]  <= 10'd0;
        rev_carrier[j] <= 6'd0;
      end
    end else begin
      bwd_start  <= bwd_go;
      bwd_active <= bwd_go || (bwd_active && !bwd_done);
      if (bwd_go) begin
        bwd_pair              <= !bwd_pair;
        bwd_rev               <= !bwd_rev;
        bwd_length            <= pair_length[!bwd_pair];
        bwd_ref_shift         <= pair_ref[!bwd_pair];
        bwd_llr_shift         <= pair_llr[!bwd_pair];
        rev_length[!bwd_rev]  <= pair_length[!bwd_pair];
        rev_carrier[!bwd_rev] <= pair_carrier[!bwd_pair];
      end
    end
  end

  // ------------------------------------------------------------------
  // Drain
  // ------------------------------------------------------------------
  // A drain starts once the previous one has read its last word, so
  // with the port stalled up to five drains are outstanding: the last
  // words of four bursts in the four entries of llr_out's queue and one
  // drain waiting to read. drains counts them, and drain_active, the
  // enable of llr_out's clock gate, stays high until the drain_done of
  // the last of them.

  logic [2:0] drains;
  logic [2:0] drains_next;

  assign drains_next = drains + {2'b0, drain_go} - {2'b0, drain_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_start   <= 1'b0;
      drain_reading <= 1'b0;
      drain_active  <= 1'b0;
      drains        <= 3'd0;
      drain_rev     <= 1'b1;
      drain_length  <= 10'd0;
      drain_carrier <= 6'd0;
      stat_bursts   <= 16'd0;
    end else begin
      drain_start   <= drain_go;
      drain_reading <= drain_go || (drain_reading && !drain_read_done);
      drains        <= drains_next;
      drain_active  <= drains_next != 3'd0;
      if (drain_go) begin
        drain_rev     <= !drain_rev;
        drain_length  <= rev_length[!drain_rev];
        drain_carrier <= rev_carrier[!drain_rev];
      end
      if (drain_done) begin
        stat_bursts <= stat_bursts + 16'd1;
      end
    end
  end

endmodule
