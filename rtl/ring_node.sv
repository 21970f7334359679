// ------------------------------------------------------------------
// ring_node.sv   register ring node and configuration crossings
// ------------------------------------------------------------------

module ring_node #(
  parameter logic [3:0] NODE_ID = 4'h3
) (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_first,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_first,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,

  input  logic [15:0]  stat_dropped,
  input  logic [15:0]  stat_bursts,
  output logic [196:0] cfg
);

  // ------------------------------------------------------------------
  // Default configuration
  // ------------------------------------------------------------------
  // Taps are the principal Laurent pulses p0, p1 and p2 sampled at T/2,
  // scaled together so that the peak of p0 is 127. Both the ring staging
  // set and the core pending set reset to these values.
  //                                             t=7     t=6     t=5     t=4     t=3     t=2     t=1     t=0
  localparam logic [63:0] TAPS_C0_DEFAULT = {   8'sd0,   8'sd0,   8'sd2,  8'sd58, 8'sd127,  8'sd58,   8'sd2,   8'sd0};
  localparam logic [63:0] TAPS_C1_DEFAULT = {   8'sd0,   8'sd0,   8'sd0,   8'sd0,  8'sd18,  8'sd58,  8'sd14,   8'sd0};
  localparam logic [63:0] TAPS_C2_DEFAULT = {   8'sd0,   8'sd0,   8'sd0,   8'sd0,  8'sd14,  8'sd58,  8'sd18,   8'sd0};
  localparam logic [1:0]  REF_SHIFT_DEFAULT = 2'd2;
  localparam logic [2:0]  LLR_SHIFT_DEFAULT = 3'd2;

  localparam logic [196:0] CFG_DEFAULT = {
    LLR_SHIFT_DEFAULT,
    REF_SHIFT_DEFAULT,
    TAPS_C2_DEFAULT,
    TAPS_C1_DEFAULT,
    TAPS_C0_DEFAULT
  };

  // Frame fields
  localparam logic [1:0] OP_READ        = 2'd0;
  localparam logic [1:0] OP_WRITE       = 2'd1;
  localparam logic [1:0] OP_RESPONSE    = 2'd2;
  localparam logic [1:0] OP_UNAVAILABLE = 2'd3;

  // Register addresses
  localparam logic [7:0] ADDR_IDENT    = 8'h00;
  localparam logic [7:0] ADDR_CONTROL  = 8'h01;
  localparam logic [7:0] ADDR_STATUS   = 8'h02;
  localparam logic [7:0] ADDR_DETECTOR = 8'h03;
  localparam logic [7:0] ADDR_DROPPED  = 8'h04;
  localparam logic [7:0] ADDR_BURSTS   = 8'h05;
  localparam logic [15:0] IDENT_VALUE  = 16'h5D01;

  typedef enum logic [1:0] {
    FRAME_DROP,
    FRAME_FORWARD,
    FRAME_OWN
  } frame_state_t;

  // ------------------------------------------------------------------
  // Ring input and output buffers
  // ------------------------------------------------------------------
  logic        word_valid;
  logic        word_first;
  logic [15:0] word_data;
  logic        word_pop;
  logic        push_valid;
  logic        push_first;
  logic [15:0] push_data;
  logic        push_ready;

  ring_node_skid #(
    .WIDTH (17)
  ) u_in_skid (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .in_valid  (ring_in_valid),
    .in_data   ({ring_in_first, ring_in_data}),
    .in_ready  (ring_in_ready),
    .out_valid (word_valid),
    .out_data  ({word_first, word_data}),
    .out_ready (word_pop)
  );

  ring_node_skid #(
    .WIDTH (17)
  ) u_out_skid (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .in_valid  (push_valid),
    .in_data   ({push_first, push_data}),
    .in_ready  (push_ready),
    .out_valid (ring_out_valid),
    .out_data  ({ring_out_first, ring_out_data}),
    .out_ready (ring_out_ready)
  );

  // ------------------------------------------------------------------
  // Frame parser
  // ------------------------------------------------------------------
  frame_state_t frame_state;
  logic [1:0]   own_op;
  logic [7:0]   own_address;
  logic         response_pending;
  logic [15:0]  response_data;
  logic         header_own;
  logic         data_own;
  logic         register_write;
  logic         register_read;
  logic [15:0]  read_data;
  logic         read_available;

  assign header_own     = word_data[15:12] == NODE_ID;
  assign data_own       = word_valid & ~word_first & ~response_pending & (frame_state == FRAME_OWN);
  assign register_write = data_own & (own_op == OP_WRITE);
  assign register_read  = data_own & (own_op == OP_READ) & push_ready;

  // A read response leaves as two words, so the parser holds the next input
  // word for one cycle while the response data word is pushed.
  always_comb begin
    push_valid = 1'b0;
    push_first = 1'b0;
    push_data  = word_data;
    word_pop   = 1'b0;
    if (response_pending) begin
      push_valid = 1'b1;
      push_data  = response_data;
    end else if (word_valid) begin
      if (word_first) begin
        if (header_own) begin
          word_pop = 1'b1;
        end else begin
          push_valid = 1'b1;
          push_first = 1'b1;
          word_pop   = push_ready;
        end
      end else begin
        case (frame_state)
          FRAME_FORWARD: begin
            push_valid = 1'b1;
            word_pop   = push_ready;
          end
          FRAME_OWN: begin
            if (own_op == OP_READ) begin
              push_valid = 1'b1;
              push_first = 1'b1;
              push_data  = {NODE_ID, read_available ? OP_RESPONSE : OP_UNAVAILABLE, 2'b00, own_address};
              word_pop   = push_ready;
            end else begin
              word_pop = 1'b1;
            end
          end
          default: begin
            word_pop = 1'b1;
          end
        endcase
      end
    end
  end

  // A frame is two words: after reset and after the data word of every
  // frame, each word is dropped up to the next header.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_state      <= FRAME_DROP;
      own_op           <= OP_READ;
      own_address      <= 8'h00;
      response_pending <= 1'b0;
      response_data    <= 16'h0000;
    end else begin
      if (response_pending && push_ready) begin
        response_pending <= 1'b0;
      end
      if (word_pop) begin
        if (word_first) begin
          if (header_own) begin
            frame_state <= FRAME_OWN;
            own_op      <= word_data[11:10];
            own_address <= word_data[7:0];
          end else begin
            frame_state <= FRAME_FORWARD;
          end
        end else begin
          frame_state <= FRAME_DROP;
        end
      end
      if (register_read) begin
        response_pending <= 1'b1;
        response_data    <= read_data;
      end
    end
  end

  // ------------------------------------------------------------------
  // Staging set and commit request
  // ------------------------------------------------------------------
  logic [196:0] staging;
  logic         address_tap;
  logic [4:0]   tap_index;
  logic         commit_write;
  logic         commit_req;
  logic         commit_ack_sync;
  logic         commit_idle;
  logic         commit_send;
  logic         commit_pending;
  logic [1:0]   status_wait;
  logic         commit_busy;
  logic [196:0] commit_shadow;
  logic         commit_req_sync;
  logic         commit_ack;
  logic         commit_take;

  assign address_tap  = (own_address[7:5] == 3'b001) & (own_address[4:3] != 2'b11);
  assign tap_index    = own_address[4:0];
  assign commit_write = register_write & (own_address == ADDR_CONTROL) & word_data[0];
  assign commit_idle  = ~commit_req & ~commit_ack_sync;
  assign commit_send  = commit_idle & (commit_write | commit_pending);
  assign commit_busy  = commit_req | commit_ack_sync | (status_wait != 2'd0);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      staging <= CFG_DEFAULT;
    end else if (register_write) begin
      if (own_address == ADDR_DETECTOR) begin
        staging[193:192] <= word_data[1:0];
        staging[196:194] <= word_data[6:4];
      end
      // One constant-indexed write per tap. Yosys writes a variable-indexed
      // write out as a part-select at a negative offset, and the mutant
      // simulation built from that text reads it wrongly.
      for (int tap = 0; tap < 24; tap++) begin
        if (address_tap && (tap_index == 5'(tap))) begin
          staging[8*tap +: 8] <= word_data[7:0];
        end
      end
    end
  end

  // A COMMIT that finds the handshake busy is held as pending and sent, with
  // the staging set as it then stands, once both request and ack are low.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      commit_req     <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (commit_send) begin
        commit_req <= 1'b1;
      end else if (commit_ack_sync) begin
        commit_req <= 1'b0;
      end
      commit_pending <= (commit_pending | commit_write) & ~commit_send;
    end
  end

  // Shadow has no reset, so a ring reset cannot alter it during a copy.
  always_ff @(posedge ring_clk) begin
    if (commit_send) begin
      commit_shadow <= staging;
    end
  end

  synchronizer #(
    .WIDTH (1)
  ) u_commit_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (commit_ack),
    .q     (commit_ack_sync)
  );

  // ------------------------------------------------------------------
  // Core side of the commit crossing
  // ------------------------------------------------------------------
  synchronizer #(
    .WIDTH (1)
  ) u_commit_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (commit_req),
    .q     (commit_req_sync)
  );

  assign commit_take = commit_req_sync & ~commit_ack;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg        <= CFG_DEFAULT;
      commit_ack <= 1'b0;
    end else if (commit_take) begin
      cfg        <= commit_shadow;
      commit_ack <= 1'b1;
    end else if (!commit_req_sync) begin
      commit_ack <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Core side of the status crossing
  // ------------------------------------------------------------------
  logic         status_load;
  logic         status_req;
  logic         status_ack_sync;
  logic [228:0] status_shadow;
  logic         status_req_sync;
  logic         status_ack;
  logic         status_capture;
  logic         core_running;
  logic         core_alive;
  logic         core_valid;
  logic [228:0] status_copy;

  synchronizer #(
    .WIDTH (1)
  ) u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // The shadow load enable is a flop, so it is low throughout a core reset
  // and the shadow holds still while the ring side may still be copying it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_load <= 1'b0;
      status_req  <= 1'b0;
    end else begin
      status_load <= ~status_req & ~status_ack_sync & ~status_load;
      if (status_load) begin
        status_req <= 1'b1;
      end else if (status_ack_sync) begin
        status_req <= 1'b0;
      end
    end
  end

  // The ring side watches this flop rather than the reset net, which is
  // kept off every flop data input.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_load) begin
      status_shadow <= {cfg, stat_dropped, stat_bursts};
    end
  end

  // ------------------------------------------------------------------
  // Ring side of the status crossing
  // ------------------------------------------------------------------
  synchronizer #(
    .WIDTH (1)
  ) u_status_req_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_req),
    .q     (status_req_sync)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_running),
    .q     (core_alive)
  );

  assign status_capture = status_req_sync & ~status_ack;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
    end else if (status_capture) begin
      status_ack <= 1'b1;
    end else if (!status_req_sync) begin
      status_ack <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_valid <= 1'b0;
    end else if (!core_alive) begin
      core_valid <= 1'b0;
    end else if (status_capture) begin
      core_valid <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (status_capture) begin
      status_copy <= status_shadow;
    end
  end

  // The second status copy after the ack is seen was loaded after the core
  // took the commit, so COMMIT_BUSY stays high until then and readback
  // shows the committed set once it falls.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_wait <= 2'd0;
    end else if (commit_ack_sync) begin
      status_wait <= 2'd2;
    end else if (status_capture && (status_wait != 2'd0)) begin
      status_wait <= status_wait - 2'd1;
    end
  end

  // ------------------------------------------------------------------
  // Register readback
  // ------------------------------------------------------------------
  logic [196:0] copy_cfg;
  logic [15:0]  copy_dropped;
  logic [15:0]  copy_bursts;
  logic [7:0]   copy_tap;

  assign copy_cfg     = status_copy[228:32];
  assign copy_dropped = status_copy[31:16];
  assign copy_bursts  = status_copy[15:0];
  assign copy_tap     = copy_cfg[8*tap_index +: 8];

  always_comb begin
    read_data      = 16'h0000;
    read_available = 1'b1;
    if (address_tap) begin
      read_data      = {{8{copy_tap[7]}}, copy_tap};
      read_available = core_valid;
    end else begin
      case (own_address)
        ADDR_IDENT: begin
          read_data = IDENT_VALUE;
        end
        ADDR_STATUS: begin
          read_data = {13'h0000, core_valid, commit_pending, commit_busy};
        end
        ADDR_DETECTOR: begin
          read_data      = {9'h000, copy_cfg[196:194], 2'b00, copy_cfg[193:192]};
          read_available = core_valid;
        end
        ADDR_DROPPED: begin
          read_data      = copy_dropped;
          read_available = core_valid;
        end
        ADDR_BURSTS: begin
          read_data      = copy_bursts;
          read_available = core_valid;
        end
        default: begin
          read_data = 16'h0000;
        end
      endcase
    end
    if (!read_available) begin
      read_data = 16'h0000;
    end
  end

endmodule
