// ------------------------------------------------------------------
// scan_flush_tb.sv   shift-mode flush of every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

  localparam real PERIOD_NS     = 40.0;
  localparam real RING_PHASE_NS = 13.0;
  localparam real DRIVE_NS      = 1.0;
  localparam int  MAX_REPORTS   = 10;

  // CHAINS, CHAIN_LENGTHS, CHAIN_STARTS, RING_CHAINS, LONGEST, TOTAL_FLOPS
  // and the flop outputs in chain order, and MEMORIES, DEPTH,
  // memory_word and memory_load for the SRAM models' arrays, written
  // from the chain report and the netlist
  `include "scan_chains.svh"

  // The checked pattern starts with runs of zeros and of ones, each of
  // which passes through every flop of its chain, the reset
  // synchroniser stages with it, then pairs, single toggles and a
  // section that differs from chain to chain. Past the pattern the
  // input goes on with unchecked bits of the same kind as the last
  // section, which fill the chain for the check of the flop order.
  localparam int RUN     = 64;
  localparam int TOGGLES = 64;
  localparam int MIXED   = 64;
  localparam int PATTERN = 2 * RUN + TOGGLES + MIXED;
  localparam int FINISH  = PATTERN + LONGEST;

  // Function mode before and after the flush. Two bursts take both
  // pairs of buffers, so that every SRAM is written through its port.
  localparam int RESET_CYCLES  = 8;
  localparam int BURSTS        = 2;
  localparam int BURST_LENGTH  = 16;
  localparam int DRAIN_TIMEOUT = 600;
  localparam int SETTLE_CYCLES = 8;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------

  logic        core_clk    = 1'b0;
  logic        ring_clk    = 1'b0;
  logic        core_rst_n  = 1'b1;
  logic        ring_rst_n  = 1'b1;
  logic [23:0] smp_data    = '0;
  logic [5:0]  smp_carrier = '0;
  logic        smp_first   = 1'b0;
  logic        smp_last    = 1'b0;
  logic        smp_valid   = 1'b0;
  logic        smp_ready;
  logic        llr_first;
  logic        llr_last;
  logic        llr_valid;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  logic [15:0] scan_in     = '0;
  logic [15:0] scan_out;

  snowfinch_det dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp_data       (smp_data),
    .smp_carrier    (smp_carrier),
    .smp_first      (smp_first),
    .smp_last       (smp_last),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .llr_data       (),
    .llr_carrier    (),
    .llr_first      (llr_first),
    .llr_last       (llr_last),
    .llr_valid      (llr_valid),
    .llr_ready      (1'b1),
    .ring_in_data   (16'd0),
    .ring_in_first  (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (),
    .ring_out_data  (),
    .ring_out_first (),
    .ring_out_valid (),
    .ring_out_ready (1'b1),
    .scan_in        (scan_in),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_out       (scan_out)
  );

  initial begin
    forever #(PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------------
  // Patterns
  // ------------------------------------------------------------------

  function automatic int chain_length(input int chain);
    return CHAIN_LENGTHS[32 * chain +: 32];
  endfunction

  function automatic int chain_start(input int chain);
    return CHAIN_STARTS[32 * chain +: 32];
  endfunction

  function automatic logic pattern_bit(input int chain, input int index);
    logic [31:0] mixed;
    if (index < RUN) begin
      return 1'b0;
    end
    if (index < 2 * RUN) begin
      return 1'b1;
    end
    if (index < 2 * RUN + TOGGLES / 2) begin
      return (index - 2 * RUN) % 4 >= 2;
    end
    if (index < 2 * RUN + TOGGLES) begin
      return index % 2;
    end
    // integer hash of chain and index
    mixed = 32'(index) * 32'h9E3779B1 ^ 32'(chain + 1) * 32'h85EBCA77;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    mixed = mixed ^ (mixed >> 13);
    return mixed[7];
  endfunction

  // ------------------------------------------------------------------
  // Shift and compare, each chain on its own clock
  // ------------------------------------------------------------------

  int compared   [CHAINS];
  int mismatched [CHAINS];
  int order_wrong   = 0;
  int order_reverse = 0;
  int reports       = 0;
  int core_edges    = 0;
  int ring_edges    = 0;
  bit shifting      = 1'b0;

  task automatic note(input string text);
    reports++;
    if (reports <= MAX_REPORTS) begin
      $display("%s", text);
    end
  endtask

  // At the falling edge after rising edge number e, scan_out shows the
  // bit driven e - length cycles before, and scan_in gets bit e.
  task automatic step(input bit ring, input int edges);
    int length;
    int index;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (RING_CHAINS[chain] != ring) begin
        continue;
      end
      length = chain_length(chain);
      index  = edges - length;
      if (index >= 0 && index < PATTERN) begin
        compared[chain]++;
        if (scan_out[chain] !== pattern_bit(chain, index)) begin
          mismatched[chain]++;
          note($sformatf("MISMATCH chain %0d bit %0d: scan_out %b, sent %b", chain, index,
                         scan_out[chain], pattern_bit(chain, index)));
        end
      end
      scan_in[chain] = pattern_bit(chain, edges);
    end
  endtask

  // At the end, the flop at position p holds input bit FINISH - 1 - p,
  // which checks the order that the report gives.
  task automatic snapshot(input bit ring);
    int start;
    int length;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (RING_CHAINS[chain] != ring) begin
        continue;
      end
      start  = chain_start(chain);
      length = chain_length(chain);
      for (int position = 0; position < length; position++) begin
        if (flop_outputs[start + position] !== pattern_bit(chain, FINISH - 1 - position)) begin
          order_wrong++;
          note($sformatf("ORDER chain %0d position %0d holds %b, not %b", chain, position,
                         flop_outputs[start + position], pattern_bit(chain, FINISH - 1 - position)));
        end
        if (flop_outputs[start + position] !== pattern_bit(chain, FINISH - length + position)) begin
          order_reverse++;
        end
      end
    end
  endtask

  always @(posedge core_clk) core_edges += shifting;
  always @(posedge ring_clk) ring_edges += shifting;

  bit core_done = 1'b0;
  bit ring_done = 1'b0;

  always @(negedge core_clk) begin
    if (shifting && !core_done) begin
      step(0, core_edges);
      if (core_edges == FINISH) begin
        snapshot(0);
        core_done = 1'b1;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (shifting && !ring_done) begin
      step(1, ring_edges);
      if (ring_edges == FINISH) begin
        snapshot(1);
        ring_done = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Function-mode traffic
  // ------------------------------------------------------------------

  bit traffic     = 1'b0;
  bit taken       = 1'b0;
  int symbols_in  = 0;
  int bursts_out  = 0;

  // Inputs change shortly after the edge at which the handshake is read.
  always @(posedge core_clk) begin
    taken      = smp_valid && smp_ready === 1'b1;
    symbols_in += taken;
    bursts_out += llr_valid === 1'b1 && llr_last === 1'b1;
    #(DRIVE_NS);
    if (taken || !smp_valid) begin
      smp_valid   = traffic && symbols_in < BURSTS * BURST_LENGTH;
      smp_first   = symbols_in % BURST_LENGTH == 0;
      smp_last    = symbols_in % BURST_LENGTH == BURST_LENGTH - 1;
      smp_carrier = 6'(symbols_in / BURST_LENGTH + 1);
      smp_data    = 24'($urandom);
    end
  end

  // ------------------------------------------------------------------
  // SRAM contents
  // ------------------------------------------------------------------

  function automatic logic [63:0] preload_word(input int memory, input int address);
    logic [63:0] mixed;
    mixed = 64'(address + 1) * 64'h9E3779B97F4A7C15 ^ 64'(memory + 1) * 64'hC2B2AE3D27D4EB4F;
    mixed = mixed ^ (mixed >> 29);
    mixed = mixed * 64'hBF58476D1CE4E5B9;
    return mixed ^ (mixed >> 32);
  endfunction

  logic [63:0] expected [MEMORIES][DEPTH];
  int written       [MEMORIES];
  int unknown       [MEMORIES];
  int shift_changed [MEMORIES];
  int final_changed [MEMORIES];

  function automatic logic [63:0] fitted(input int memory, input logic [63:0] word);
    return word & ((64'd1 << MEMORY_WIDTHS[32 * memory +: 32]) - 64'd1);
  endfunction

  task automatic compare(input bit returned);
    logic [63:0] word;
    int          changed;
    string       phase;
    phase = "shift";
    if (returned) begin
      phase = "function";
    end
    for (int memory = 0; memory < MEMORIES; memory++) begin
      changed = 0;
      for (int address = 0; address < DEPTH; address++) begin
        word = memory_word(memory, address);
        if (word !== expected[memory][address]) begin
          changed++;
          note($sformatf("CHANGED memory=%0d address=%0d phase=%s was=%h now=%h", memory, address,
                         phase, expected[memory][address], word));
        end
      end
      if (returned) begin
        final_changed[memory] = changed;
      end else begin
        shift_changed[memory] = changed;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  int drain_cycles   = 0;
  int symbols_taken  = 0;
  int bursts_drained = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain]   = 0;
      mismatched[chain] = 0;
    end

    // Every word starts known, so that a stray write anywhere shows.
    for (int memory = 0; memory < MEMORIES; memory++) begin
      for (int address = 0; address < DEPTH; address++) begin
        memory_load(memory, address, preload_word(memory, address));
      end
    end

    // Function mode: reset, two bursts through every unit
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    traffic    = 1'b1;
    while (bursts_out < BURSTS && drain_cycles < DRAIN_TIMEOUT) begin
      @(negedge core_clk);
      drain_cycles++;
    end
    traffic = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    symbols_taken  = symbols_in;
    bursts_drained = bursts_out;

    for (int memory = 0; memory < MEMORIES; memory++) begin
      written[memory] = 0;
      unknown[memory] = 0;
      for (int address = 0; address < DEPTH; address++) begin
        expected[memory][address] = memory_word(memory, address);
        written[memory] += expected[memory][address] !== fitted(memory, preload_word(memory, address));
        unknown[memory] += $isunknown(expected[memory][address]);
      end
    end

    // Shift mode: the flush
    @(negedge core_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
    end
    scan_en   = 1'b1;
    test_mode = 1'b1;
    shifting  = 1'b1;
    wait (core_done && ring_done);
    compare(1'b0);

    // Back to function mode. Both domains are held in reset across the
    // change, because the flops hold scan data that could start a write.
    @(negedge core_clk);
    shifting   = 1'b0;
    scan_en    = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(negedge core_clk);
    test_mode = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    compare(1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN_CHAIN chain=%0d length=%0d compared=%0d mismatched=%0d", chain,
               chain_length(chain), compared[chain], mismatched[chain]);
    end
    $display("SCAN_FLUSH pattern=%0d zeros=%0d ones=%0d order_wrong=%0d order_reverse=%0d flops=%0d",
             PATTERN, RUN, RUN, order_wrong, order_reverse, TOTAL_FLOPS);
    $display("SCAN_FUNCTION symbols=%0d bursts=%0d cycles=%0d", symbols_taken, bursts_drained, drain_cycles);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      $display("SCAN_MEMORY memory=%0d words=%0d written=%0d unknown=%0d shift_changed=%0d final_changed=%0d",
               memory, DEPTH, written[memory], unknown[memory], shift_changed[memory],
               final_changed[memory]);
    end
    $display("SCAN_CYCLES %0d", FINISH);
    $finish;
  end

endmodule
