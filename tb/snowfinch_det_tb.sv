// ------------------------------------------------------------------
// snowfinch_det_tb.sv   self-checking top-level testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

module snowfinch_det_tb;

  // ------------------------------------------------------------------
  // Constants of the specification
  // ------------------------------------------------------------------

  localparam logic [3:0]  NODE_ID        = 4'h3;
  localparam real         RING_PERIOD_NS = 40.0;
  localparam real         RESET_MIN_NS   = 200.0;
  localparam int          MAX_BURST      = 512;
  localparam int          PASS_EXTRA     = 13;
  localparam int          FILL_DELAY     = 2;
  localparam int          DRAIN_DELAY    = 4;
  localparam int          BANK_GRACE     = 2;
  localparam int          RING_LATENCY   = 8;
  localparam int          RELEASE_EDGES  = 3;
  localparam int          READ_STALL_WINDOW = 4;
  localparam int          SNAPSHOT_AGE   = 16;
  localparam int          IDLE_AFTER     = 16;
  localparam int          PASS_END_FIRST = 20;
  localparam int          PASS_END_LAST  = 23;

  // inputs change this long after a rising edge; outputs are sampled at the falling edge
  localparam real         DRIVE_NS       = 1.0;

  localparam logic [7:0]  REG_IDENT      = 8'h00;
  localparam logic [7:0]  REG_CONTROL    = 8'h01;
  localparam logic [7:0]  REG_STATUS     = 8'h02;
  localparam logic [7:0]  REG_DETECTOR   = 8'h03;
  localparam logic [7:0]  REG_DROPPED    = 8'h04;
  localparam logic [7:0]  REG_BURSTS     = 8'h05;
  localparam logic [7:0]  REG_TAP        = 8'h20;
  localparam logic [15:0] IDENT_VALUE    = 16'h5D01;

  localparam int          STATUS_BUSY    = 0;
  localparam int          STATUS_PENDING = 1;
  localparam int          STATUS_VALID   = 2;

  // bench sizes
  localparam int          MAX_SAMPLES    = 16384;
  localparam int          MAX_LLR        = 16384;
  localparam int          MAX_CASES      = 128;
  localparam int          MAX_CONFIGS    = 16;
  localparam int          CONFIG_WORDS   = 32;
  localparam int          MAX_EPOCH      = 1024;
  localparam int          RING_SLOTS     = 1024;
  localparam longint      NEVER          = -64'sd1000000000;
  localparam int          SMP_TIMEOUT    = 20000;
  localparam int          RING_TIMEOUT   = 400;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------

  logic        core_clk;
  logic        core_rst_n;
  logic        ring_clk;
  logic        ring_rst_n;

  logic [23:0] smp_data;
  logic [5:0]  smp_carrier;
  logic        smp_first;
  logic        smp_last;
  logic        smp_valid;
  logic        smp_ready;

  logic [11:0] llr_data;
  logic [5:0]  llr_carrier;
  logic        llr_first;
  logic        llr_last;
  logic        llr_valid;
  logic        llr_ready;

  logic [15:0] ring_in_data;
  logic        ring_in_first;
  logic        ring_in_valid;
  logic        ring_in_ready;
  logic [15:0] ring_out_data;
  logic        ring_out_first;
  logic        ring_out_valid;
  logic        ring_out_ready;

  logic [15:0] scan_in;
  logic        scan_en;
  logic        test_mode;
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
    .llr_data       (llr_data),
    .llr_carrier    (llr_carrier),
    .llr_first      (llr_first),
    .llr_last       (llr_last),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_first  (ring_in_first),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_first (ring_out_first),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .scan_in        (scan_in),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------
  // Run selection and clocks
  // ------------------------------------------------------------------

  string       test_name;
  logic [31:0] random_state [8];
  realtime     core_edge_time;
  realtime     ring_edge_time;
  int unsigned seed;
  real         period_ns;
  bit          core_clock_held;
  bit          ring_clock_held;

  initial begin
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_in    = '0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    core_clock_held = 1'b0;
    ring_clock_held = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    for (int i = 0; i < 8; i++)
      random_state[i] = 32'h9E3779B9 ^ (seed * 32'h01000193) ^ (i * 32'h2545F491) | 32'h1;
  end

  // a held clock stays low, and its rising edges resume on the same grid
  initial begin
    core_clk = 1'b0;
    #(1.0);
    forever begin
      #(period_ns / 2.0);
      if (core_clk || !core_clock_held) begin
        if (!core_clk)
          core_edge_time = $realtime;
        core_clk = ~core_clk;
      end
    end
  end

  // ring_clk starts at an odd offset so that the phases between clocks drift
  initial begin
    ring_clk = 1'b0;
    #(3.7);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      if (ring_clk || !ring_clock_held) begin
        if (!ring_clk)
          ring_edge_time = $realtime;
        ring_clk = ~ring_clk;
      end
    end
  end

  // ------------------------------------------------------------------
  // Output samples
  // ------------------------------------------------------------------

  // Flop outputs are stable at the falling edge. Sampling there, rather than
  // at the rising edge, keeps the bench free of races with gated-clock flops.
  logic        s_core_rst_n;
  logic        s_smp_ready;
  logic [11:0] s_llr_data;
  logic [5:0]  s_llr_carrier;
  logic        s_llr_first;
  logic        s_llr_last;
  logic        s_llr_valid;
  logic        s_ring_rst_n;
  logic        s_ring_in_ready;
  logic [15:0] s_ring_out_data;
  logic        s_ring_out_first;
  logic        s_ring_out_valid;

  always @(negedge core_clk) begin
    s_core_rst_n  = core_rst_n;
    s_smp_ready   = smp_ready;
    s_llr_data    = llr_data;
    s_llr_carrier = llr_carrier;
    s_llr_first   = llr_first;
    s_llr_last    = llr_last;
    s_llr_valid   = llr_valid;
  end

  always @(negedge ring_clk) begin
    s_ring_rst_n     = ring_rst_n;
    s_ring_in_ready  = ring_in_ready;
    s_ring_out_data  = ring_out_data;
    s_ring_out_first = ring_out_first;
    s_ring_out_valid = ring_out_valid;
  end

  // a driver that starts on a rising edge of its clock waits for the drive time
  // live branches of each fork, since the bench waits on them by count
  int fork_live_1 = 0;
  int fork_live_2 = 0;
  int fork_live_3 = 0;
  int fork_live_4 = 0;
  int fork_live_5 = 0;
  int fork_live_6 = 0;
  int fork_live_7 = 0;
  int fork_live_8 = 0;
  int fork_live_9 = 0;
  int fork_live_10 = 0;
  int fork_live_11 = 0;
  int fork_live_12 = 0;

  task automatic align_core();
    if (core_edge_time == $realtime)
      #(DRIVE_NS);
  endtask

  task automatic align_ring();
    if (ring_edge_time == $realtime)
      #(DRIVE_NS);
  endtask

  // ------------------------------------------------------------------
  // Failure, random numbers
  // ------------------------------------------------------------------

  longint core_cycle;
  longint ring_cycle;

  task automatic fail(input string text);
    $display("BENCH FAIL %s: %s (core cycle %0d, ring cycle %0d, time %0t)",
             test_name, text, core_cycle, ring_cycle, $time);
    $finish;
  endtask


  localparam int RANDOM_SMP   = 0;
  localparam int RANDOM_LLR   = 1;
  localparam int RANDOM_RING  = 2;
  localparam int RANDOM_ROUT  = 3;
  localparam int RANDOM_IDLE  = 4;
  localparam int RANDOM_TEST  = 5;

  function automatic logic [31:0] random_word(input int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return (random_word(stream) % 100) < percent;
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    return low + int'(random_word(stream) % (high - low + 1));
  endfunction


  // ------------------------------------------------------------------
  // Vector files
  // ------------------------------------------------------------------

  // The layouts are those written by tests/make_cases.py. A case is one burst
  // (or a stretch of words that yields none) decoded with one set; bursts
  // with two allowed outcomes are two cases that share their samples.

  logic [31:0]  sample_mem [MAX_SAMPLES];
  logic [31:0]  llr_mem    [MAX_LLR];
  logic [127:0] case_mem   [MAX_CASES];
  logic [31:0]  info_mem   [16];
  logic [15:0]  config_mem [MAX_CONFIGS * CONFIG_WORDS];
  int           case_count;

  task automatic load_vectors();
    string base;
    base = {"tests/cases/", test_name};
    $readmemh({base, "_samples.hex"}, sample_mem);
    $readmemh({base, "_llr.hex"}, llr_mem);
    $readmemh({base, "_cases.hex"}, case_mem);
    $readmemh({base, "_info.hex"}, info_mem);
    $readmemh("tests/cases/configs.hex", config_mem);
    case_count = int'(info_mem[0]);
    if (case_count <= 0 || case_count > MAX_CASES)
      fail($sformatf("no cases read for run %s", test_name));
  endtask

  function automatic int case_smp_start(input int c);  return int'(case_mem[c][15:0]);   endfunction
  function automatic int case_smp_count(input int c);  return int'(case_mem[c][31:16]);  endfunction
  function automatic int case_out_start(input int c);  return int'(case_mem[c][47:32]);  endfunction
  function automatic int case_out_count(input int c);  return int'(case_mem[c][63:48]);  endfunction
  function automatic int case_config(input int c);     return int'(case_mem[c][71:64]);  endfunction
  function automatic int case_errors(input int c);     return int'(case_mem[c][95:80]);  endfunction
  function automatic bit case_zero_claim(input int c); return case_mem[c][96];           endfunction

  function automatic logic [15:0] config_tap(input int cfg, input int index);
    return config_mem[cfg * CONFIG_WORDS + index];
  endfunction

  function automatic logic [15:0] config_detector(input int cfg);
    return config_mem[cfg * CONFIG_WORDS + 24];
  endfunction

  // ------------------------------------------------------------------
  // Counters for the summary
  // ------------------------------------------------------------------

  int count_samples;
  int count_bursts;
  int count_llr_words;
  int count_bound_checks;
  int count_ready_checks;
  int count_hold_checks;
  int count_ring_words;
  int count_ring_frames_forwarded;
  int count_ring_reads;
  int count_ring_writes;
  int count_readbacks;
  int count_commits;
  int count_core_resets;
  int count_ring_resets;
  int count_reset_cycles;
  int errors_rtl;
  int errors_model;
  int errors_model_file;
  int count_alternatives [3];

  // ------------------------------------------------------------------
  // Burst epoch: bursts accepted since the last core reset
  // ------------------------------------------------------------------

  // expectation and throughput bound of each burst k of the epoch
  int     epoch_pushed;
  int     epoch_filled;
  int     epoch_drained;
  int     burst_alts    [MAX_EPOCH];
  int     burst_alt     [MAX_EPOCH][3];
  int     burst_length  [MAX_EPOCH];
  int     burst_matched [MAX_EPOCH];
  longint burst_t       [MAX_EPOCH];
  longint burst_seen    [MAX_EPOCH];
  longint burst_stalls  [MAX_EPOCH];
  int     burst_carrier [MAX_EPOCH];
  longint bound_f       [MAX_EPOCH];
  longint bound_b       [MAX_EPOCH];
  longint bound_first   [MAX_EPOCH];
  longint bound_e       [MAX_EPOCH];
  int     f_next;
  int     b_next;
  int     d_next;
  int     e_next;

  function automatic longint max2(input longint a, input longint b);
    return a > b ? a : b;
  endfunction

  function automatic void new_epoch();
    epoch_pushed  = 0;
    epoch_filled  = 0;
    epoch_drained = 0;
    f_next = 0;
    b_next = 0;
    d_next = 0;
    e_next = 0;
  endfunction

  // recurrence of the throughput bound, as far as the observations allow
  function automatic void advance_bound();
    int k;
    while (f_next < epoch_filled && (f_next < 2 || b_next > f_next - 2)) begin
      k = f_next;
      bound_f[k] = burst_t[k] + FILL_DELAY;
      if (k >= 1)
        bound_f[k] = max2(bound_f[k], bound_f[k-1] + burst_length[k-1] + PASS_EXTRA);
      if (k >= 2)
        bound_f[k] = max2(bound_f[k], bound_b[k-2] + burst_length[k-2] + PASS_EXTRA);
      f_next++;
    end
    while (b_next < f_next && (b_next < 2 || e_next > b_next - 2)) begin
      k = b_next;
      bound_b[k] = bound_f[k] + burst_length[k] + PASS_EXTRA;
      if (k >= 1)
        bound_b[k] = max2(bound_b[k], bound_b[k-1] + burst_length[k-1] + PASS_EXTRA);
      if (k >= 2)
        bound_b[k] = max2(bound_b[k], bound_e[k-2]);
      b_next++;
    end
    while (d_next < b_next && (d_next < 1 || e_next > d_next - 1)) begin
      k = d_next;
      bound_first[k] = bound_b[k] + burst_length[k] + PASS_EXTRA;
      if (k >= 1)
        bound_first[k] = max2(bound_first[k], bound_e[k-1]);
      bound_first[k] = bound_first[k] + DRAIN_DELAY;
      d_next++;
    end
    while (e_next < d_next && e_next < epoch_drained) begin
      k = e_next;
      bound_e[k] = bound_first[k] + burst_length[k] + burst_stalls[k];
      e_next++;
    end
  endfunction

  // ------------------------------------------------------------------
  // Sample port agent
  // ------------------------------------------------------------------

  int smp_gap_percent;
  bit smp_abort;
  bit smp_driving;

  task automatic drive_sample(input logic [31:0] word);
    int waited;
    smp_driving = 1'b1;
    while (smp_gap_percent > 0 && chance(RANDOM_SMP, smp_gap_percent)) begin
      smp_valid = 1'b0;
      smp_data  = random_word(RANDOM_SMP);
      smp_first = random_word(RANDOM_SMP) & 1;
      smp_last  = random_word(RANDOM_SMP) & 1;
      @(posedge core_clk);
      #(DRIVE_NS);
    end
    smp_valid   = 1'b1;
    smp_data    = word[23:0];
    smp_carrier = word[29:24];
    smp_first   = word[30];
    smp_last    = word[31];
    waited      = 0;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > SMP_TIMEOUT)
        fail("sample word not accepted (smp_ready stays low)");
    end while (!(s_smp_ready && core_rst_n) && !smp_abort);
    #(DRIVE_NS);
  endtask

  task automatic end_samples();
    smp_valid   = 1'b0;
    smp_driving = 1'b0;
  endtask

  // words of case c from index first to index last - 1
  task automatic send_words(input int c, input int first, input int last);
    align_core();
    for (int i = first; i < last && !smp_abort; i++)
      drive_sample(sample_mem[case_smp_start(c) + i]);
    end_samples();
  endtask

  task automatic push_expect(input int c0, input int c1 = -1, input int c2 = -1);
    int k;
    k = epoch_pushed;
    if (k >= MAX_EPOCH)
      fail("too many bursts in one epoch");
    burst_alts[k]    = c2 >= 0 ? 3 : c1 >= 0 ? 2 : 1;
    burst_alt[k][0]  = c0;
    burst_alt[k][1]  = c1;
    burst_alt[k][2]  = c2;
    burst_length[k]  = case_out_count(c0);
    burst_matched[k] = -1;
    burst_t[k]       = NEVER;
    burst_seen[k]    = NEVER;
    burst_stalls[k]  = 0;
    burst_carrier[k] = -1;
    epoch_pushed++;
  endtask

  task automatic send_case(input int c);
    if (case_out_count(c) > 0)
      push_expect(c);
    send_words(c, 0, case_smp_count(c));
  endtask

  // case c with its smp_first word on another carrier
  task automatic send_case_carrier(input int c, input logic [5:0] carrier);
    logic [31:0] word;
    push_expect(c);
    burst_carrier[epoch_pushed - 1] = carrier;
    word = sample_mem[case_smp_start(c)];
    align_core();
    drive_sample({word[31:30], carrier, word[23:0]});
    send_words(c, 1, case_smp_count(c));
  endtask

  task automatic send_case_alt(input int c0, input int c1, input int c2 = -1);
    push_expect(c0, c1, c2);
    send_words(c0, 0, case_smp_count(c0));
  endtask

  // idle sample inputs carry noise
  always @(posedge core_clk) begin
    #(DRIVE_NS);
    if (!smp_driving) begin
      smp_data    = random_word(RANDOM_IDLE);
      smp_carrier = random_word(RANDOM_IDLE);
      smp_first   = random_word(RANDOM_IDLE) & 1;
      smp_last    = random_word(RANDOM_IDLE) & 1;
    end
  end

  initial begin
    smp_valid   = 1'b0;
    smp_data    = '0;
    smp_carrier = '0;
    smp_first   = 1'b0;
    smp_last    = 1'b0;
    smp_driving = 1'b0;
    smp_abort   = 1'b0;
  end

  // ------------------------------------------------------------------
  // LLR ready
  // ------------------------------------------------------------------

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  int llr_ready_mode;
  int llr_ready_percent;

  always @(posedge core_clk) begin
    #(DRIVE_NS);
    case (llr_ready_mode)
      READY_LOW:  llr_ready = 1'b0;
      READY_HIGH: llr_ready = 1'b1;
      default:    llr_ready = chance(RANDOM_LLR, llr_ready_percent);
    endcase
  end

  initial begin
    llr_ready         = 1'b0;
    llr_ready_mode    = READY_HIGH;
    llr_ready_percent = 50;
  end

  // ------------------------------------------------------------------
  // Core-side monitor
  // ------------------------------------------------------------------

  bit      core_checking;
  bit      core_in_reset;
  longint  core_release_edge;
  realtime core_release_time;
  bit      core_release_on_edge;
  bit      core_release_in_test;

  // sample framing as seen at the port
  bit     smp_in_burst;
  bit     smp_overrun;
  bit     smp_after_reset;
  int     smp_burst_words;
  longint smp_drop_edge;
  int     count_drops;
  logic   smp_ready_prev;

  // LLR port
  bit     llr_active;
  int     llr_index;
  logic [2:0] llr_alive;
  bit     llr_stalled_prev;
  logic [20:0] llr_word_prev;
  bit     llr_moved_prev;
  bit     llr_ready_run;
  int     llr_burst_errors;

  function automatic logic [20:0] llr_port_word();
    return {s_llr_first, s_llr_last, s_llr_carrier, s_llr_data, s_llr_valid};
  endfunction

  task automatic flush_core();
    new_epoch();
    llr_active       = 1'b0;
    llr_stalled_prev = 1'b0;
    llr_moved_prev   = 1'b0;
    smp_in_burst     = 1'b0;
    smp_overrun      = 1'b0;
    smp_after_reset  = 1'b1;
    smp_drop_edge    = NEVER;
  endtask

  function automatic int symbol_of(input logic [11:0] word);
    logic signed [5:0] bit0;
    logic signed [5:0] bit1;
    bit0 = word[5:0];
    bit1 = word[11:6];
    if (bit0 == 0 || bit1 == 0)
      return -1;
    case ({bit1 < 0, bit0 < 0})
      2'b00:   return 0;
      2'b01:   return 1;
      2'b11:   return 2;
      default: return 3;
    endcase
  endfunction

  // one received LLR word against the alternatives of burst k
  task automatic check_llr_word(input int k);
    logic [31:0] expected;
    logic [20:0] actual;
    string       text;
    int          symbol;
    actual = {s_llr_first, s_llr_last, s_llr_carrier, s_llr_data, 1'b1};
    text   = "";
    for (int a = 0; a < burst_alts[k]; a++) begin
      expected = llr_mem[case_out_start(burst_alt[k][a]) + llr_index];
      if (burst_carrier[k] >= 0)
        expected[17:12] = 6'(burst_carrier[k]);
      if (actual != {expected[18], expected[19], expected[17:12], expected[11:0], 1'b1}) begin
        if (llr_alive[a])
          text = {text, $sformatf(" [case %0d: first %0b last %0b carrier %02h data %03h]",
                                  burst_alt[k][a], expected[18], expected[19],
                                  expected[17:12], expected[11:0])};
        llr_alive[a] = 1'b0;
      end
    end
    if (llr_alive == 0)
      fail($sformatf("LLR word %0d of burst %0d: got first %0b last %0b carrier %02h data %03h, expected%s",
                     llr_index, k, s_llr_first, s_llr_last, s_llr_carrier, s_llr_data, text));

    // symbol errors over the counted symbols
    expected = llr_mem[case_out_start(burst_alt[k][0]) + llr_index];
    if (expected[22]) begin
      symbol = symbol_of(s_llr_data);
      if (symbol != int'(expected[21:20])) begin
        errors_rtl++;
        llr_burst_errors++;
      end
      if (burst_alts[k] == 1 && symbol_of(expected[11:0]) != int'(expected[21:20]))
        errors_model++;
    end
    count_llr_words++;
  endtask

  task automatic llr_monitor();
    int k;
    logic [20:0] word;
    word = llr_port_word();

    // a stalled word holds
    if (llr_stalled_prev) begin
      count_hold_checks++;
      if (word != llr_word_prev)
        fail($sformatf("LLR port changed while stalled: %06h became %06h", llr_word_prev, word));
    end

    // words of a burst are consecutive while llr_ready stays high
    if (llr_moved_prev && llr_ready_run && !s_llr_valid)
      fail("LLR words of a burst not consecutive with llr_ready high");

    // the next burst is not late
    k = epoch_drained;
    if (!llr_active && k < d_next && core_cycle > bound_first[k] && burst_seen[k] == NEVER)
      fail($sformatf("llr_first of burst %0d not presented by cycle %0d (bound)", k, bound_first[k]));

    if (s_llr_valid) begin
      if (!llr_active && burst_seen[k] == NEVER) begin
        if (k >= epoch_pushed)
          fail($sformatf("unexpected LLR word (first %0b data %03h)", s_llr_first, s_llr_data));
        if (!s_llr_first)
          fail("LLR burst does not begin with llr_first");
        advance_bound();
        if (k >= d_next)
          fail($sformatf("llr_first of burst %0d before its fill ended", k));
        burst_seen[k] = core_cycle;
        count_bound_checks++;
        if (core_cycle > bound_first[k])
          fail($sformatf("llr_first of burst %0d at cycle %0d, bound %0d", k, core_cycle, bound_first[k]));
        llr_active    = 1'b1;
        llr_index     = 0;
        llr_alive     = (3'b001 << burst_alts[k]) - 3'b001;
        llr_ready_run = 1'b1;
        llr_burst_errors = 0;
      end
      if (!llr_ready)
        burst_stalls[k]++;
    end
    if (!llr_ready)
      llr_ready_run = 1'b0;

    llr_moved_prev = 1'b0;
    if (s_llr_valid && llr_ready) begin
      check_llr_word(k);
      llr_index++;
      llr_moved_prev = llr_index < burst_length[k];
      if (llr_index == burst_length[k]) begin
        for (int a = 0; a < burst_alts[k]; a++)
          if (llr_alive[a] && burst_matched[k] < 0)
            burst_matched[k] = a;
        if (case_zero_claim(burst_alt[k][0]) && llr_burst_errors != 0)
          fail($sformatf("burst %0d: symbol errors where the specification claims none", k));
        count_alternatives[burst_matched[k]]++;
        llr_active    = 1'b0;
        epoch_drained++;
        count_bursts++;
        advance_bound();
      end
    end

    llr_stalled_prev = s_llr_valid && !llr_ready;
    llr_word_prev    = word;
  endtask

  // specification ready rules of the sample port
  task automatic smp_ready_rules();
    longint post;
    int     holders;
    int     sure;
    int     k;
    post = core_cycle - core_release_edge;

    // rule 1: smp_ready rises at the third edge after the release, and
    // rule 3 keeps it high from there while words are discarded. A release
    // in test mode bypasses the synchroniser, so it may rise earlier.
    if (post < RELEASE_EDGES && s_smp_ready && !core_release_in_test)
      fail($sformatf("smp_ready high after core_clk edge %0d of the reset release, before edge %0d",
                     post, RELEASE_EDGES));
    if (post == RELEASE_EDGES + core_release_on_edge && !s_smp_ready)
      fail($sformatf("smp_ready not high after core_clk edge %0d of the reset release", post));

    // rules 2 and 3
    if (smp_in_burst && !s_smp_ready)
      fail("smp_ready low while a burst is in progress");
    if (smp_overrun && !s_smp_ready)
      fail("smp_ready low while discarding after a 512th word without smp_last");
    if (smp_after_reset && !smp_in_burst && post >= RELEASE_EDGES + core_release_on_edge && !s_smp_ready)
      fail("smp_ready low while discarding after a reset");
    if (smp_in_burst || smp_overrun || (smp_after_reset && post >= RELEASE_EDGES))
      count_ready_checks++;

    if (!smp_in_burst && !smp_overrun && post >= 2 + BANK_GRACE) begin
      // rule 5: a bank is free once the forward bound of its burst has passed
      holders = 0;
      for (int j = (epoch_filled > 3 ? epoch_filled - 3 : 0); j < epoch_filled; j++)
        if (j >= f_next || core_cycle <= bound_f[j] + burst_length[j] + PASS_EXTRA + BANK_GRACE)
          holders++;
      if (core_cycle <= smp_drop_edge + BANK_GRACE)
        holders++;
      if (holders <= 1) begin
        count_ready_checks++;
        if (!s_smp_ready) begin
          k = epoch_filled - 1;
          fail($sformatf("smp_ready low with no burst in progress and a bank free (burst %0d: N %0d, t %0d, F %0d, bank free by %0d)",
                         k - 1, burst_length[k - 1], burst_t[k - 1], bound_f[k - 1],
                         bound_f[k - 1] + burst_length[k - 1] + PASS_EXTRA));
        end
      end

      // rule 4: a forward pass of burst k waits for the drain of burst k - 4
      sure = 0;
      for (int j = (epoch_filled > 3 ? epoch_filled - 3 : 0); j < epoch_filled; j++)
        if (j >= 4 && j - 4 >= epoch_drained)
          sure++;
      if (sure >= 2) begin
        count_ready_checks++;
        if (s_smp_ready && !smp_ready_prev)
          fail("smp_ready rose while both burst buffer banks hold waiting bursts");
      end
    end
  endtask

  // sample transfers, burst framing as the interface defines it
  task automatic smp_monitor();
    int k;
    if (!(smp_valid && s_smp_ready))
      return;
    count_samples++;
    if (smp_first) begin
      if (smp_in_burst) begin
        count_drops++;
        smp_drop_edge = core_cycle;
      end
      smp_in_burst    = 1'b1;
      smp_overrun     = 1'b0;
      smp_after_reset = 1'b0;
      smp_burst_words = 0;
    end
    if (!smp_in_burst)
      return;
    smp_burst_words++;
    if (smp_last) begin
      smp_in_burst = 1'b0;
      k = epoch_filled;
      if (k >= epoch_pushed || burst_length[k] != smp_burst_words)
        fail($sformatf("bench: burst of %0d words ended that was not expected", smp_burst_words));
      burst_t[k] = core_cycle;
      epoch_filled++;
      advance_bound();
    end else if (smp_burst_words == MAX_BURST) begin
      smp_in_burst  = 1'b0;
      smp_overrun   = 1'b1;
      smp_drop_edge = core_cycle;
      count_drops++;
    end
  endtask

  // A release in the same time step as a clock edge can count from that edge
  // or the next, so the exact edge checks then allow one edge more.
  always @(posedge core_rst_n) begin
    core_release_time    = $realtime;
    core_release_in_test = test_mode;
  end

  // a reset given while core_clk is held meets no clock edge
  always @(negedge core_rst_n)
    if (core_checking)
      core_in_reset = 1'b1;

  always @(posedge ring_rst_n)
    ring_release_time = $realtime;

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (core_checking) begin
      if (!core_rst_n) begin
        core_in_reset = 1'b1;
        if (!s_core_rst_n) begin
          count_reset_cycles++;
          if (s_smp_ready)
            fail("smp_ready high during core reset");
          if (s_llr_valid)
            fail("llr_valid high during core reset");
        end
      end else begin
        if (core_in_reset) begin
          core_in_reset        = 1'b0;
          core_release_edge    = core_cycle;
          core_release_on_edge = $realtime - core_release_time < 0.001;
          llr_stalled_prev     = 1'b0;
        end
        smp_ready_rules();
        llr_monitor();
        smp_monitor();
      end
      smp_ready_prev = s_smp_ready;
    end
  end

  // ------------------------------------------------------------------
  // Ring agent
  // ------------------------------------------------------------------

  localparam int RX_FORWARD  = 0;
  localparam int RX_RESPONSE = 1;
  localparam int RX_DATA     = 2;

  // expected words at ring_out
  int          rx_head;
  int          rx_tail;
  int          rx_kind  [RING_SLOTS];
  logic [15:0] rx_value [RING_SLOTS];
  logic        rx_first [RING_SLOTS];
  int          rx_id    [RING_SLOTS];
  longint      rx_seq   [RING_SLOTS];

  // read responses
  int          resp_next;
  bit          resp_done   [RING_SLOTS];
  logic [1:0]  resp_op     [RING_SLOTS];
  logic [15:0] resp_data   [RING_SLOTS];
  logic [1:0]  rx_last_op;

  // accepted input words, counted by the driver and by the monitor
  longint      ring_sent;
  longint      ring_in_count;
  longint      ring_in_edge [RING_SLOTS];
  longint      ror_low_edge;
  logic [1:0]  ror_history;

  bit          ring_lock;
  int          ring_gap_percent;
  int          ring_ready_mode;
  bit          ring_abort;

  task automatic rx_push(input int kind, input logic first, input logic [15:0] value,
                         input int id, input longint seq);
    rx_kind[rx_tail % RING_SLOTS]  = kind;
    rx_first[rx_tail % RING_SLOTS] = first;
    rx_value[rx_tail % RING_SLOTS] = value;
    rx_id[rx_tail % RING_SLOTS]    = id;
    rx_seq[rx_tail % RING_SLOTS]   = seq;
    rx_tail++;
  endtask

  task automatic ring_acquire();
    while (ring_lock) begin
      @(posedge ring_clk);
      #(DRIVE_NS);
    end
    ring_lock = 1'b1;
  endtask

  task automatic ring_release();
    ring_lock = 1'b0;
  endtask

  task automatic ring_word(input logic first, input logic [15:0] data);
    int waited;
    align_ring();
    while (ring_gap_percent > 0 && chance(RANDOM_RING, ring_gap_percent)) begin
      ring_in_valid = 1'b0;
      ring_in_data  = random_word(RANDOM_RING);
      ring_in_first = random_word(RANDOM_RING) & 1;
      @(posedge ring_clk);
      #(DRIVE_NS);
    end
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data  = data;
    waited        = 0;
    do begin
      @(posedge ring_clk);
      waited++;
      if (waited > RING_TIMEOUT)
        fail("ring word not accepted (ring_in_ready stays low)");
    end while (!(s_ring_in_ready && ring_rst_n) && !ring_abort);
    if (s_ring_in_ready && ring_rst_n)
      ring_sent++;
    #(DRIVE_NS);
    ring_in_valid = 1'b0;
    ring_in_data  = random_word(RANDOM_RING);
    ring_in_first = random_word(RANDOM_RING) & 1;
    count_ring_words++;
  endtask

  function automatic logic [15:0] header(input logic [3:0] node, input logic [1:0] op,
                                         input logic [7:0] address);
    return {node, op, 2'b00, address};
  endfunction

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    ring_acquire();
    ring_word(1'b1, header(NODE_ID, 2'd1, address));
    ring_word(1'b0, data);
    ring_release();
    count_ring_writes++;
  endtask

  // a frame for another node, expected unchanged at ring_out
  task automatic ring_forward(input logic [3:0] node, input logic [1:0] op,
                              input logic [7:0] address, input logic [15:0] data);
    ring_acquire();
    rx_push(RX_FORWARD, 1'b1, header(node, op, address), 0, ring_sent);
    rx_push(RX_FORWARD, 1'b0, data, 0, ring_sent + 1);
    ring_word(1'b1, header(node, op, address));
    ring_word(1'b0, data);
    ring_release();
    count_ring_frames_forwarded++;
  endtask

  // send the request; the response arrives in slot id
  task automatic ring_read_start(input logic [7:0] address, output int id);
    ring_acquire();
    id = resp_next;
    resp_next++;
    resp_done[id % RING_SLOTS] = 1'b0;
    rx_push(RX_RESPONSE, 1'b1, {8'h00, address}, id, ring_sent);
    rx_push(RX_DATA, 1'b0, 16'h0000, id, ring_sent + 1);
    ring_word(1'b1, header(NODE_ID, 2'd0, address));
    ring_word(1'b0, random_word(RANDOM_RING));
    ring_release();
  endtask

  task automatic ring_read_wait(input int id, output logic [1:0] op, output logic [15:0] data);
    int waited;
    waited = 0;
    while (!resp_done[id % RING_SLOTS] && !ring_abort) begin
      @(posedge ring_clk);
      #(DRIVE_NS);
      waited++;
      if (waited > 400)
        fail($sformatf("no response to ring read %0d", id));
    end
    if (!resp_done[id % RING_SLOTS]) begin
      op   = 2'd0;
      data = 16'h0000;
      return;
    end
    op   = resp_op[id % RING_SLOTS];
    data = resp_data[id % RING_SLOTS];
    count_ring_reads++;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [1:0] op, output logic [15:0] data);
    int id;
    ring_read_start(address, id);
    ring_read_wait(id, op, data);
  endtask

  // a read that must answer op 2 with one value
  task automatic ring_expect(input logic [7:0] address, input logic [15:0] value, input string what);
    logic [1:0]  op;
    logic [15:0] data;
    ring_read(address, op, data);
    if (op != 2'd2 || data != value)
      fail($sformatf("%s: read of %02h gave op %0d data %04h, expected op 2 data %04h",
                     what, address, op, data, value));
  endtask

  task automatic ring_expect_unavailable(input logic [7:0] address, input string what);
    logic [1:0]  op;
    logic [15:0] data;
    ring_read(address, op, data);
    if (op != 2'd3 || data != 16'h0000)
      fail($sformatf("%s: read of %02h gave op %0d data %04h, expected op 3 data 0000",
                     what, address, op, data));
  endtask

  always @(posedge ring_clk) begin
    #(DRIVE_NS);
    case (ring_ready_mode)
      READY_LOW:  ring_out_ready = 1'b0;
      READY_HIGH: ring_out_ready = 1'b1;
      default:    ring_out_ready = chance(RANDOM_ROUT, 60);
    endcase
  end

  initial begin
    ring_in_valid    = 1'b0;
    ring_in_data     = '0;
    ring_in_first    = 1'b0;
    ring_out_ready   = 1'b1;
    ring_lock        = 1'b0;
    ring_abort       = 1'b0;
    ring_gap_percent = 0;
    ring_ready_mode  = READY_HIGH;
  end

  // ------------------------------------------------------------------
  // Ring-side monitor
  // ------------------------------------------------------------------

  bit          ring_checking;
  bit          ring_in_reset;
  longint      ring_release_edge;
  realtime     ring_release_time;
  bit          ring_release_on_edge;
  bit          rout_stalled_prev;
  logic [17:0] rout_word_prev;
  bit          own_read_header;
  longint      read_stall_deadline[$];

  task automatic flush_ring();
    rx_head           = rx_tail;
    rout_stalled_prev = 1'b0;
    own_read_header   = 1'b0;
    read_stall_deadline.delete();
  endtask

  task automatic ring_monitor();
    logic [17:0] word;
    int          slot;
    longint      accepted;
    longint      post;
    word = {s_ring_out_valid, s_ring_out_first, s_ring_out_data};

    // ring_in_ready rises at the third edge after the release
    post = ring_cycle - ring_release_edge;
    if (post < RELEASE_EDGES && s_ring_in_ready)
      fail($sformatf("ring_in_ready high after ring_clk edge %0d of the reset release, before edge %0d",
                     post, RELEASE_EDGES));

    // ring_in_ready rule
    if (post >= RELEASE_EDGES + ring_release_on_edge && ror_history == 2'b11) begin
      count_ready_checks++;
      while (read_stall_deadline.size() > 0 && read_stall_deadline[0] < ring_cycle)
        void'(read_stall_deadline.pop_front());
      if (!s_ring_in_ready) begin
        // one low cycle is allowed for each own read request, while its response goes in
        if (read_stall_deadline.size() > 0)
          void'(read_stall_deadline.pop_front());
        else
          fail("ring_in_ready low although ring_out_ready was high for the previous 2 cycles");
      end
    end

    // a stalled word holds
    if (rout_stalled_prev) begin
      count_hold_checks++;
      if (word != rout_word_prev)
        fail($sformatf("ring_out changed while stalled: %05h became %05h", rout_word_prev, word));
    end

    // latency with ring_out_ready high
    if (rx_head != rx_tail) begin
      slot = rx_head % RING_SLOTS;
      if (ring_in_count > rx_seq[slot]) begin
        accepted = ring_in_edge[rx_seq[slot] % RING_SLOTS];
        if (ror_low_edge <= accepted && ring_cycle > accepted + RING_LATENCY)
          fail($sformatf("ring word accepted at ring cycle %0d has not left after %0d cycles",
                         accepted, RING_LATENCY));
      end
    end

    // output transfers
    if (s_ring_out_valid && ring_out_ready) begin
      if (rx_head == rx_tail)
        fail($sformatf("unexpected ring_out word first %0b data %04h", s_ring_out_first, s_ring_out_data));
      slot = rx_head % RING_SLOTS;
      if (s_ring_out_first != rx_first[slot])
        fail($sformatf("ring_out_first %0b where %0b was expected (data %04h)",
                       s_ring_out_first, rx_first[slot], s_ring_out_data));
      case (rx_kind[slot])
        RX_FORWARD: begin
          if (s_ring_out_data != rx_value[slot])
            fail($sformatf("forwarded ring word %04h, expected %04h", s_ring_out_data, rx_value[slot]));
        end
        RX_RESPONSE: begin
          if (s_ring_out_data[15:12] != NODE_ID || s_ring_out_data[11:10] < 2'd2 ||
              s_ring_out_data[9:8] != 2'b00 || s_ring_out_data[7:0] != rx_value[slot][7:0])
            fail($sformatf("response header %04h to a read of %02h", s_ring_out_data, rx_value[slot][7:0]));
          rx_last_op = s_ring_out_data[11:10];
        end
        default: begin
          if (rx_last_op == 2'd3 && s_ring_out_data != 16'h0000)
            fail($sformatf("op 3 response with data %04h", s_ring_out_data));
          resp_op[rx_id[slot] % RING_SLOTS]   = rx_last_op;
          resp_data[rx_id[slot] % RING_SLOTS] = s_ring_out_data;
          resp_done[rx_id[slot] % RING_SLOTS] = 1'b1;
        end
      endcase
      rx_head++;
    end

    // input transfers
    if (ring_in_valid && s_ring_in_ready) begin
      ring_in_edge[ring_in_count % RING_SLOTS] = ring_cycle;
      ring_in_count++;
      if (!ring_in_first && own_read_header)
        read_stall_deadline.push_back(ring_cycle + READ_STALL_WINDOW);
      own_read_header = ring_in_first && ring_in_data[15:12] == NODE_ID && ring_in_data[11:10] == 2'd0;
    end

    rout_stalled_prev = s_ring_out_valid && !ring_out_ready;
    rout_word_prev    = word;
  endtask

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (!ring_out_ready)
      ror_low_edge = ring_cycle;
    if (ring_checking) begin
      if (!ring_rst_n) begin
        ring_in_reset = 1'b1;
        if (!s_ring_rst_n) begin
          if (s_ring_in_ready)
            fail("ring_in_ready high during ring reset");
          if (s_ring_out_valid)
            fail("ring_out_valid high during ring reset");
        end
      end else begin
        if (ring_in_reset) begin
          ring_in_reset        = 1'b0;
          ring_release_edge    = ring_cycle;
          ring_release_on_edge = $realtime - ring_release_time < 0.001;
        end
        ring_monitor();
      end
    end
    ror_history = {ror_history[0], ring_out_ready};
  end

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  localparam int RESET_CORE = 0;
  localparam int RESET_RING = 1;
  localparam int RESET_BOTH = 2;

  // staging set as the ring side holds it
  logic [15:0] staging [25];
  int          core_set;

  task automatic staging_defaults();
    for (int i = 0; i < 25; i++)
      staging[i] = i < 24 ? config_tap(0, i) : config_detector(0);
  endtask

  // assert at the current time, hold for the minimum length, release
  task automatic reset_pulse(input int kind);
    if (kind != RESET_RING) begin
      core_rst_n = 1'b0;
      flush_core();
      count_core_resets++;
    end
    if (kind != RESET_CORE) begin
      ring_rst_n = 1'b0;
      flush_ring();
      staging_defaults();
      count_ring_resets++;
    end
    #(RESET_MIN_NS);
    if (kind != RESET_RING)
      core_rst_n = 1'b1;
    if (kind != RESET_CORE)
      ring_rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Configuration over the ring
  // ------------------------------------------------------------------

  longint commit_idle_edge;

  function automatic logic [7:0] register_of(input int index);
    return index < 24 ? REG_TAP + 8'(index) : REG_DETECTOR;
  endfunction

  // bits outside the fields must be ignored, so they carry noise
  function automatic logic [15:0] with_noise(input int index, input logic [15:0] value);
    logic [15:0] noise;
    noise = random_word(RANDOM_TEST);
    if (index < 24)
      return {noise[15:8], value[7:0]};
    return {noise[15:7], value[6:4], noise[3:2], value[1:0]};
  endfunction

  // write every register where staging differs from set cfg
  task automatic load_set(input int cfg);
    logic [15:0] value;
    for (int i = 0; i < 25; i++) begin
      value = i < 24 ? config_tap(cfg, i) : config_detector(cfg);
      if (staging[i] != value) begin
        ring_write(register_of(i), with_noise(i, value));
        staging[i] = value;
      end
    end
  endtask

  task automatic commit();
    ring_write(REG_CONTROL, 16'h0001 | (16'(random_word(RANDOM_TEST)) & 16'hFFF0));
    count_commits++;
  endtask

  task automatic read_status(output logic [15:0] status);
    logic [1:0] op;
    ring_read(REG_STATUS, op, status);
    if (op != 2'd2)
      fail($sformatf("STATUS read answered op %0d", op));
    if (status[15:3] != 0)
      fail($sformatf("STATUS %04h has bits outside its fields", status));
  endtask

  // poll STATUS until the handshake is idle and the core snapshot valid
  task automatic wait_commit_idle(input string what);
    logic [15:0] status;
    int          polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 40)
        fail($sformatf("%s: commit handshake not idle, STATUS %04h", what, status));
    end while (status[STATUS_BUSY] || status[STATUS_PENDING] || !status[STATUS_VALID]);
    commit_idle_edge = ring_cycle;
  endtask

  task automatic wait_core_valid(input string what);
    logic [15:0] status;
    int          polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 40)
        fail($sformatf("%s: CORE_VALID does not return, STATUS %04h", what, status));
    end while (!status[STATUS_VALID]);
  endtask

  // DETECTOR and TAP readback of set cfg, all registers or a few
  task automatic check_readback(input int cfg, input bit full, input string what);
    int          ids       [25];
    logic [7:0]  addresses [25];
    logic [15:0] values    [25];
    int          count;
    logic [1:0]  op;
    logic [15:0] data;
    while (ring_cycle <= commit_idle_edge + SNAPSHOT_AGE) begin
      @(posedge ring_clk);
      #(DRIVE_NS);
    end
    addresses[0] = REG_DETECTOR;
    values[0]    = config_detector(cfg);
    count        = 1;
    for (int i = 0; i < 24; i++)
      if (full || i == 3 || i == 6 || i == 10 || i == 17) begin
        addresses[count] = REG_TAP + 8'(i);
        values[count]    = config_tap(cfg, i);
        count++;
      end
    for (int j = 0; j < count; j++)
      ring_read_start(addresses[j], ids[j]);
    for (int j = 0; j < count; j++) begin
      ring_read_wait(ids[j], op, data);
      if (op != 2'd2 || data != values[j])
        fail($sformatf("%s: readback of %02h gave op %0d data %04h, expected op 2 data %04h (set %0d)",
                       what, addresses[j], op, data, values[j], cfg));
    end
    count_readbacks++;
  endtask

  // every address of the node against the register map, with the
  // snapshot of set cfg and the two counts
  task automatic check_register_map(input int cfg, input logic [15:0] dropped,
                                    input logic [15:0] bursts, input string what);
    int          ids    [256];
    logic [15:0] values [256];
    logic [1:0]  op;
    logic [15:0] data;
    for (int a = 0; a < 256; a++) begin
      case (8'(a))
        REG_IDENT:    values[a] = IDENT_VALUE;
        REG_STATUS:   values[a] = 16'h0001 << STATUS_VALID;
        REG_DETECTOR: values[a] = config_detector(cfg);
        REG_DROPPED:  values[a] = dropped;
        REG_BURSTS:   values[a] = bursts;
        default:      values[a] = a >= REG_TAP && a < REG_TAP + 24 ? config_tap(cfg, a - REG_TAP) : 16'h0000;
      endcase
    end
    for (int first = 0; first < 256; first += 32) begin
      for (int a = first; a < first + 32; a++)
        ring_read_start(8'(a), ids[a]);
      for (int a = first; a < first + 32; a++) begin
        ring_read_wait(ids[a], op, data);
        if (op != 2'd2 || data != values[a])
          fail($sformatf("%s: read of %02h gave op %0d data %04h, expected op 2 data %04h",
                         what, a, op, data, values[a]));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Waiting
  // ------------------------------------------------------------------

  task automatic wait_drained(input string what, input int limit = 30000);
    int waited;
    waited = 0;
    while (epoch_drained < epoch_pushed || llr_active) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: bursts not drained, %0d of %0d", what, epoch_drained, epoch_pushed));
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
    #(DRIVE_NS);
  endtask

  // a reset pulse started shortly after a core edge
  task automatic reset_after_core_edge(input int kind);
    @(posedge core_clk);
    #(1.0);
    reset_pulse(kind);
  endtask

  // the quiet end of a run: nothing more leaves the block
  task automatic finish_run();
    wait_drained("end of run");
    wait_core(200);
    wait_ring(12);
    if (rx_head != rx_tail)
      fail("ring words still expected at the end of the run");
    if (smp_in_burst)
      fail("bench: a burst is still in progress at the end of the run");
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  task automatic run_workload();
    longint spacing;
    longint worst;
    for (int c = 0; c < case_count; c++)
      send_case(c);
    wait_drained("workload");

    // steady state: every spacing after the first burst pair
    worst = 0;
    for (int k = 2; k < epoch_drained; k++) begin
      spacing = burst_seen[k] - burst_seen[k-1] - burst_length[k];
      $display("burst %0d: llr_first at cycle %0d, spacing less N %0d", k, burst_seen[k], spacing);
      if (spacing > worst)
        worst = spacing;
    end
    if (epoch_drained < 10)
      fail("workload needs ten bursts");
    $display("FIGURE overhead_cycles %0d", worst);
    if (worst > 16)
      fail($sformatf("overhead %0d cycles a burst exceeds 16", worst));
  endtask

  task automatic run_mixed();
    for (int c = 0; c < case_count; c++)
      send_case(c);
    wait_drained("mixed");
    for (int k = 1; k < epoch_drained; k++)
      $display("burst %0d: N %0d, llr_first at cycle %0d, bound %0d, spacing %0d",
               k, burst_length[k], burst_seen[k], bound_first[k], burst_seen[k] - burst_seen[k-1]);
  endtask

  task automatic ring_traffic(input int frames);
    logic [1:0]  op;
    logic [15:0] data;
    for (int i = 0; i < frames; i++) begin
      case (random_word(RANDOM_TEST) % 3)
        0:       ring_forward(4'(random_range(RANDOM_TEST, 4, 15)), 2'(random_word(RANDOM_TEST)),
                              8'(random_word(RANDOM_TEST)), 16'(random_word(RANDOM_TEST)));
        1:       ring_expect(REG_IDENT, IDENT_VALUE, "ring traffic");
        default: begin
          ring_read(REG_BURSTS, op, data);
          if (op == 2'd3)
            fail("BURSTS not available outside reset");
        end
      endcase
    end
  endtask

  task automatic run_stalls();
    int single;

    // four one-symbol bursts queued behind a stalled LLR port
    single = -1;
    for (int c = case_count - 1; c >= 0; c--)
      if (case_out_count(c) == 1)
        single = c;
    if (single < 0)
      fail("bench: no one-symbol case");
    llr_ready_mode = READY_LOW;
    for (int i = 0; i < 4; i++)
      send_case_carrier(single, 6'(10 + i));
    while (core_cycle < burst_t[0] + 2000)
      @(posedge core_clk);
    #(DRIVE_NS);
    if (epoch_filled != 4 || burst_seen[0] == NEVER || epoch_drained != 0)
      fail("bench: the one-symbol bursts are not all held behind llr_ready");
    llr_ready_mode = READY_HIGH;
    wait_drained("one-symbol bursts", 200);
    wait_ring(SNAPSHOT_AGE + 4);
    ring_expect(REG_BURSTS, 16'd4, "BURSTS after the one-symbol bursts");

    smp_gap_percent  = 35;
    llr_ready_mode   = READY_RANDOM;
    ring_gap_percent = 30;
    ring_ready_mode  = READY_RANDOM;
    fork_live_1 = 2;
    fork
      begin
        for (int c = 0; c < case_count; c++)
          send_case(c);
        fork_live_1--;
      end
      begin
        ring_traffic(40);
        fork_live_1--;
      end
    join_none
    wait (fork_live_1 == 0);
    wait_drained("stalls");
    llr_ready_mode = READY_HIGH;
    ring_ready_mode = READY_HIGH;
    wait_ring(40);
    ring_expect(REG_BURSTS, 16'(case_count + 4), "drained bursts");
    ring_expect(REG_DROPPED, 16'h0000, "dropped bursts");
  endtask

  task automatic run_error_counts();
    for (int c = 0; c < case_count; c++) begin
      send_case(c);
      errors_model_file += case_errors(c);
    end
    wait_drained(test_name);
    $display("symbol errors over the counted symbols: model %0d, RTL %0d", errors_model_file, errors_rtl);
    if (errors_model != errors_model_file)
      fail("bench: model error count differs from the count of the expected words");
    if (errors_rtl != errors_model_file)
      fail($sformatf("RTL makes %0d symbol errors, the model %0d", errors_rtl, errors_model_file));
  endtask

  task automatic run_constant();
    for (int c = 0; c < 4; c++) begin
      send_case(c);
      errors_model_file += case_errors(c);
    end
    load_set(case_config(4));
    commit();
    wait_commit_idle("ref_shift 3");
    for (int c = 4; c < case_count; c++) begin
      send_case(c);
      errors_model_file += case_errors(c);
    end
    wait_drained("constant");
    $display("metric wraps in the long full-scale burst (model): %0d", info_mem[1]);
    $display("symbol errors over the counted symbols: model %0d, RTL %0d", errors_model_file, errors_rtl);
    if (errors_rtl != errors_model_file)
      fail($sformatf("RTL makes %0d symbol errors, the model %0d", errors_rtl, errors_model_file));
    check_readback(case_config(4), 1'b0, "ref_shift 3 set");
  endtask

  task automatic run_framing();
    for (int c = 0; c < case_count; c++)
      send_case(c);
    wait_drained("framing");
    if (count_drops != int'(info_mem[1]))
      fail($sformatf("bench: %0d drops seen at the port, %0d planned", count_drops, info_mem[1]));
    wait_ring(SNAPSHOT_AGE + 4);
    ring_expect(REG_DROPPED, 16'(info_mem[1]), "DROPPED");
    ring_expect(REG_BURSTS, 16'(info_mem[2]), "BURSTS");
    check_register_map(0, 16'(info_mem[1]), 16'(info_mem[2]), "register map after drops");
  endtask

  // register map and frame rules
  task automatic ring_frame_rules();
    logic [15:0] status;
    ring_expect(REG_IDENT, IDENT_VALUE, "IDENT");
    ring_expect(REG_CONTROL, 16'h0000, "CONTROL");
    read_status(status);
    if (status != 16'h0004)
      fail($sformatf("STATUS %04h when idle, expected 0004", status));
    ring_expect(8'h06, 16'h0000, "unmapped");
    ring_expect(8'h1F, 16'h0000, "unmapped");
    ring_expect(8'h38, 16'h0000, "unmapped");
    ring_expect(8'hFF, 16'h0000, "unmapped");
    ring_write(REG_IDENT, 16'h1234);
    ring_write(REG_DROPPED, 16'h0055);
    ring_write(8'h07, 16'hFFFF);
    ring_expect(REG_IDENT, IDENT_VALUE, "IDENT after a write");
    ring_expect(8'h07, 16'h0000, "unmapped after a write");

    // frames for other nodes, and responses that went round
    ring_forward(4'h5, 2'd1, 8'h03, 16'hA5C3);
    ring_forward(4'h0, 2'd0, 8'h20, 16'h0F0F);
    ring_forward(4'hF, 2'd2, 8'h02, 16'h8001);
    ring_acquire();
    ring_word(1'b1, header(NODE_ID, 2'd2, REG_DETECTOR));
    ring_word(1'b0, 16'h1111);
    ring_word(1'b1, header(NODE_ID, 2'd3, REG_TAP));
    ring_word(1'b0, 16'h0000);
    ring_release();

    // a header for this node cut short by a new header
    ring_acquire();
    ring_word(1'b1, header(NODE_ID, 2'd0, REG_IDENT));
    rx_push(RX_FORWARD, 1'b1, header(4'h7, 2'd1, 8'h10), 0, ring_sent);
    rx_push(RX_FORWARD, 1'b0, 16'h7777, 0, ring_sent + 1);
    ring_word(1'b1, header(4'h7, 2'd1, 8'h10));
    ring_word(1'b0, 16'h7777);
    ring_release();

    // a header for another node cut short by a read of this node
    ring_acquire();
    rx_push(RX_FORWARD, 1'b1, header(4'h9, 2'd0, 8'h22), 0, ring_sent);
    ring_word(1'b1, header(4'h9, 2'd0, 8'h22));
    ring_release();
    ring_expect(REG_IDENT, IDENT_VALUE, "read after a cut header");

    // a cut write to this node does not write
    ring_acquire();
    ring_word(1'b1, header(NODE_ID, 2'd1, REG_DETECTOR));
    ring_release();
    commit();
    wait_commit_idle("after a cut write");
    check_readback(0, 1'b0, "after a cut write");

    // a data word after a frame for another node is discarded
    ring_acquire();
    rx_push(RX_FORWARD, 1'b1, header(4'h5, 2'd1, 8'h12), 0, ring_sent);
    rx_push(RX_FORWARD, 1'b0, 16'hA5A5, 0, ring_sent + 1);
    ring_word(1'b1, header(4'h5, 2'd1, 8'h12));
    ring_word(1'b0, 16'hA5A5);
    ring_word(1'b0, 16'h1234);
    rx_push(RX_FORWARD, 1'b1, header(4'h6, 2'd0, 8'h34), 0, ring_sent);
    rx_push(RX_FORWARD, 1'b0, 16'h5678, 0, ring_sent + 1);
    ring_word(1'b1, header(4'h6, 2'd0, 8'h34));
    ring_word(1'b0, 16'h5678);
    ring_release();
    count_ring_frames_forwarded += 2;

    // data words after a complete frame are discarded
    ring_acquire();
    ring_word(1'b0, 16'hBEEF);
    ring_word(1'b0, header(NODE_ID, 2'd1, REG_DETECTOR));
    ring_word(1'b0, 16'h0013);
    ring_release();
    ring_expect(REG_IDENT, IDENT_VALUE, "read after stray words");
    commit();
    wait_commit_idle("after stray words");
    check_readback(0, 1'b1, "defaults");
  endtask

  task automatic run_commit();
    logic [1:0]  op;
    logic [15:0] data;
    logic [15:0] status;
    bit          pending_seen;
    int          id_detector;
    int          id_tap;
    int          held;

    ring_frame_rules();

    // staged but not committed: CONTROL bit 0 at 0 does nothing
    load_set(case_config(0));
    ring_write(REG_CONTROL, 16'hFFFE);
    read_status(status);
    if (status[STATUS_BUSY] || status[STATUS_PENDING])
      fail($sformatf("a CONTROL write with bit 0 at 0 started a commit (STATUS %04h)", status));
    commit_idle_edge = ring_cycle;
    check_readback(0, 1'b0, "uncommitted write");

    // commit after one write, then after two
    commit();
    wait_commit_idle("one write");
    check_readback(case_config(0), 1'b0, "one write");
    send_case(0);
    load_set(case_config(1));
    commit();
    wait_commit_idle("two writes");
    check_readback(case_config(1), 1'b1, "two writes");
    send_case(1);
    wait_drained("before the held bursts");

    // four bursts held in the block by llr_ready, then a commit
    llr_ready_mode = READY_LOW;
    for (int c = 2; c < 6; c++)
      send_case(c);
    load_set(case_config(8));
    commit();
    fork_live_2 = 2;
    fork
      begin
        begin
          ring_read_start(REG_DETECTOR, id_detector);
          ring_read_start(REG_TAP + 8'd3, id_tap);
          ring_read_wait(id_detector, op, data);
          if (op != 2'd2 || (data != config_detector(case_config(1)) && data != config_detector(case_config(8))))
            fail($sformatf("DETECTOR read during a commit gave op %0d data %04h", op, data));
          ring_read_wait(id_tap, op, data);
          if (op != 2'd2 || (data != config_tap(case_config(1), 3) && data != config_tap(case_config(8), 3)))
            fail($sformatf("TAP read during a commit gave op %0d data %04h", op, data));
        end
        fork_live_2--;
      end
      begin
        send_case_alt(6, 7);
        fork_live_2--;
      end
    join_none
    wait (fork_live_2 == 0);
    wait_commit_idle("commit with bursts in flight");
    send_case(8);

    // six bursts fill every memory: a seventh must wait for llr_ready
    held = epoch_filled;
    fork_live_3 = 2;
    fork
      begin
        send_case(9);
        fork_live_3--;
      end
      begin
        begin
          wait_core(600);
          if (smp_in_burst || epoch_filled != held)
            fail("a burst was accepted with every memory full and llr_ready held low");
          llr_ready_mode = READY_HIGH;
        end
        fork_live_3--;
      end
    join_none
    wait (fork_live_3 == 0);
    wait_drained("held bursts");
    check_readback(case_config(8), 1'b1, "set committed with bursts in flight");

    // a second commit while the first crosses
    load_set(int'(info_mem[1]));
    commit();
    load_set(case_config(10));
    commit();
    read_status(status);
    pending_seen = status[STATUS_PENDING];
    $display("second commit: STATUS %04h right after it", status);
    wait_commit_idle("second commit");
    check_readback(case_config(10), 1'b1, "second commit");
    send_case(10);
    wait_drained("second commit");
    if (!pending_seen)
      fail("the second commit did not find the first one crossing (COMMIT_PENDING not seen)");

    wait_ring(SNAPSHOT_AGE + 4);
    ring_expect(REG_BURSTS, 16'(epoch_drained), "BURSTS");
    ring_expect(REG_DROPPED, 16'h0000, "DROPPED");
    check_register_map(case_config(10), 16'h0000, 16'(epoch_drained), "register map");
  endtask

  // each set committed before its bursts, and read back in full
  task automatic run_scaling();
    int cfg;
    cfg = 0;
    for (int c = 0; c < case_count; c++) begin
      if (case_config(c) != cfg) begin
        cfg = case_config(c);
        load_set(cfg);
        commit();
        wait_commit_idle($sformatf("set %0d", cfg));
        check_readback(cfg, 1'b1, $sformatf("set %0d", cfg));
      end
      send_case(c);
    end
    wait_drained("scaling");
    $display("terms beyond the clamp (model), forward bx+ bx- bu+ bu-: %0d %0d %0d %0d, backward: %0d %0d %0d %0d",
             info_mem[1], info_mem[2], info_mem[3], info_mem[4],
             info_mem[5], info_mem[6], info_mem[7], info_mem[8]);
  endtask

  // reads during a core reset: unavailable, or already the defaults
  task automatic reads_in_core_reset(input int old_cfg, output int unavailable);
    logic [1:0]  op;
    logic [15:0] data;
    unavailable = 0;
    while (core_rst_n)
      @(posedge core_clk);
    repeat (3) @(posedge ring_clk);
    for (int i = 0; i < 2; i++) begin
      ring_read(REG_DETECTOR, op, data);
      if (op == 2'd3 && data == 16'h0000)
        unavailable++;
      else if (!(op == 2'd2 && data == config_detector(0)))
        fail($sformatf("DETECTOR read in a core reset gave op %0d data %04h (set before %04h)",
                       op, data, config_detector(old_cfg)));
    end
    ring_expect(REG_IDENT, IDENT_VALUE, "IDENT in a core reset");
    ring_forward(4'h2, 2'd1, 8'h44, 16'h2468);
  endtask

  task automatic run_core_reset();
    int unavailable;
    int total_unavailable;
    int first_set;
    int second_set;

    // one commit
    load_set(case_config(0));
    commit();
    wait_commit_idle("one commit");
    check_readback(case_config(0), 1'b0, "one commit");

    // a burst on the LLR port in mid-drain, another in mid-fill
    llr_ready_mode = READY_LOW;
    send_case(0);
    while (burst_seen[0] == NEVER)
      @(posedge core_clk);
    llr_ready_mode = READY_HIGH;
    while (llr_index < 5)
      @(posedge core_clk);
    llr_ready_mode = READY_LOW;
    fork_live_4 = 3;
    fork
      begin
        send_words(1, 0, case_smp_count(1));
        fork_live_4--;
      end
      begin
        begin
          while (!(smp_in_burst && smp_burst_words >= 200))
            @(posedge core_clk);
          #(2.0);
          smp_abort = 1'b1;
          reset_pulse(RESET_CORE);

          // first access in the first cycle after the release
          smp_abort = 1'b0;
          llr_ready_mode = READY_HIGH;
          send_case(2);
        end
        fork_live_4--;
      end
      begin
        reads_in_core_reset(case_config(0), unavailable);
        fork_live_4--;
      end
    join_none
    wait (fork_live_4 == 0);
    total_unavailable = unavailable;
    wait_drained("after a core reset");
    wait_core_valid("after a core reset");
    commit_idle_edge = ring_cycle;
    check_readback(0, 1'b1, "after a core reset");
    ring_expect(REG_DROPPED, 16'h0000, "DROPPED after a core reset");
    ring_expect(REG_BURSTS, 16'h0001, "BURSTS after a core reset");

    // two commits, then a core reset with stray words first after it
    first_set  = int'(info_mem[1]);
    second_set = case_config(6);
    load_set(first_set);
    commit();
    wait_commit_idle("first of two commits");
    load_set(second_set);
    commit();
    wait_commit_idle("second of two commits");
    check_readback(second_set, 1'b0, "two commits");
    fork_live_5 = 2;
    fork
      begin
        begin
          reset_after_core_edge(RESET_CORE);
          send_case(4);
          send_case(3);
          send_case(5);
        end
        fork_live_5--;
      end
      begin
        reads_in_core_reset(second_set, unavailable);
        fork_live_5--;
      end
    join_none
    wait (fork_live_5 == 0);
    total_unavailable += unavailable;
    wait_drained("after the second core reset");
    wait_core_valid("after the second core reset");
    commit_idle_edge = ring_cycle;
    check_readback(0, 1'b1, "after the second core reset");
    ring_expect(REG_DROPPED, 16'h0000, "DROPPED after stray words");

    // the staging set survives: a new commit brings it back
    commit();
    wait_commit_idle("commit after a core reset");
    check_readback(second_set, 1'b1, "commit after a core reset");
    send_case(6);
    wait_drained("core reset run");
    $display("reads answered op 3 during core resets: %0d of 4", total_unavailable);
    if (total_unavailable == 0)
      fail("no read saw the core reset (CORE_VALID never cleared)");

    // a reset in the middle of each pass, then an exact burst
    reset_in_pass(7, 8, case_out_count(7) / 2, "reset in a forward pass");
    reset_in_pass(9, 10, case_out_count(9) * 3 / 2 + PASS_EXTRA, "reset in a backward pass");

    // commit, then a core reset 0 to 2 core cycles later with other writes in it
    for (int offset = 0; offset < 3; offset++)
      commit_then_core_reset(offset, 11 + offset, int'(info_mem[2]));

    // test mode
    commit_then_held_reset(int'(info_mem[3]), int'(info_mem[2]));
    reset_then_held_pass(int'(info_mem[3]) + 1, int'(info_mem[3]) + 2);
    memory_hold(int'(info_mem[3]) + 3);

    // a core reset in each cycle around the end of a backward pass
    for (int offset = PASS_END_FIRST; offset <= PASS_END_LAST; offset++)
      reset_at_pass_end(int'(info_mem[4]), offset);
    wait_core_valid("after the pass-end resets");
    ring_expect(REG_DROPPED, 16'h0000, "DROPPED after the pass-end resets");
    ring_expect(REG_BURSTS, 16'h0001, "BURSTS after the pass-end resets");
  endtask

  // Test mode passes the port reset straight to the core domain, so a reset
  // given while core_clk is held ends before any core edge. Here the core has
  // taken the commit and the request has fallen, but the core has not yet
  // seen it fall. The reset must still leave the defaults.
  task automatic commit_then_held_reset(input int c, input int committed);
    logic [15:0] status;
    longint      release_edge;
    string       what;
    what = "core reset in test mode with core_clk held";
    load_set(committed);
    core_clock_held = 1'b1;
    commit();
    read_status(status);
    if (!status[STATUS_BUSY])
      fail($sformatf("%s: STATUS %04h after a commit with core_clk held", what, status));

    // the core takes the set and acknowledges, then the request falls
    ring_clock_held = 1'b1;
    core_clock_held = 1'b0;
    wait_core(12);
    core_clock_held = 1'b1;
    ring_clock_held = 1'b0;
    wait_ring(6);

    test_mode = 1'b1;
    reset_pulse(RESET_CORE);
    release_edge    = ring_cycle;
    core_clock_held = 1'b0;
    wait_core(4);
    test_mode = 1'b0;

    while (ring_cycle <= release_edge + IDLE_AFTER)
      @(posedge ring_clk);
    #(DRIVE_NS);
    read_status(status);
    if (status[STATUS_BUSY] || status[STATUS_PENDING])
      fail($sformatf("%s: STATUS %04h, handshake not idle", what, status));
    wait_core_valid(what);
    commit_idle_edge = ring_cycle;
    check_readback(0, 1'b1, what);
    send_case(c);
    wait_drained(what);
  endtask

  // In test mode no SRAM is read or written. The burst before the victim
  // was the last on pair 0 when a core reset cut the victim's forward pass.
  // Burst c is the first after the reset, also on pair 0, and test mode
  // covers every write of its forward pass but no read of its backward
  // pass, so it decodes what that burst left there. The forward pass starts
  // 1 or 2 cycles after smp_last is accepted, writes from its cycle 9 to
  // N + 12 and the backward pass reads from cycle N + 14. Test mode from
  // edge t + 8 to edge t + N + 14 suits both start cycles.
  task automatic reset_then_held_pass(input int victim, input int c);
    int    k;
    string what;
    what = "first pass after a core reset, writes in test mode";
    k = epoch_pushed;
    send_case(victim);
    while (burst_t[k] == NEVER)
      @(posedge core_clk);
    while (core_cycle < burst_t[k] + case_out_count(victim) / 2)
      @(posedge core_clk);
    #(1.0);
    reset_pulse(RESET_CORE);

    k = epoch_pushed;
    send_case(c);
    while (burst_t[k] == NEVER)
      @(posedge core_clk);
    while (core_cycle < burst_t[k] + 8)
      @(posedge core_clk);
    #(DRIVE_NS);
    test_mode = 1'b1;
    while (core_cycle < burst_t[k] + burst_length[k] + 14)
      @(posedge core_clk);
    #(DRIVE_NS);
    test_mode = 1'b0;
    wait_drained(what);
  endtask

  // Bursts c and c + 1 are held by llr_ready after their backward passes.
  // Bursts c + 2 and c + 3 are filled and pass forward in test mode, on the
  // same pairs, and must decode as c and c + 1.
  task automatic memory_hold(input int c);
    int    k;
    string what;
    what = "forward passes in test mode";
    k = epoch_pushed;
    llr_ready_mode = READY_LOW;
    send_case(c);
    send_case(c + 1);
    while (b_next <= k + 1 || core_cycle <= bound_b[k + 1] + burst_length[k + 1] + PASS_EXTRA
           || burst_seen[k] == NEVER)
      @(posedge core_clk);
    wait_core(16);

    test_mode = 1'b1;
    send_case(c + 2);
    send_case(c + 3);
    while (f_next <= k + 3 || core_cycle <= bound_f[k + 3] + burst_length[k + 3] + PASS_EXTRA)
      @(posedge core_clk);
    #(DRIVE_NS);
    test_mode = 1'b0;
    llr_ready_mode = READY_HIGH;
    wait_drained(what);
  endtask

  // Burst c follows a core reset of an idle block, so it takes pair 0 and
  // reversing bank 0. Its forward pass starts after edge t + 1 or t + 2,
  // its backward pass N + 13 cycles later, and bwd_done follows in cycle
  // N + 8 of that pass. The LLR unit holds the last symbol's maxima in
  // the cycle before, after edge t + 2N + 21 or t + 2N + 22, which only a
  // reset in that one cycle meets, so the reset is swept over the edges
  // around it. Burst c + 1 then takes the same pair and bank, which still
  // hold words 2 to N - 1 of the lost burst.
  task automatic reset_at_pass_end(input int c, input int offset);
    int    k;
    string what;
    what = $sformatf("core reset after edge t + 2N + %0d", offset);
    reset_after_core_edge(RESET_CORE);
    k = epoch_pushed;
    send_case(c);
    while (burst_t[k] == NEVER)
      wait_core(1);
    while (core_cycle < burst_t[k] + 2 * burst_length[k] + offset)
      wait_core(1);
    reset_pulse(RESET_CORE);

    // no LLR word before the next burst
    wait_core(case_out_count(c) + PASS_EXTRA);
    send_case(c + 1);
    wait_drained(what);
  endtask

  // burst victim is lost to a core reset delay cycles after its smp_last
  // word, and burst next must then decode exactly
  task automatic reset_in_pass(input int victim, input int next, input int delay, input string what);
    int k;
    k = epoch_pushed;
    send_case(victim);
    while (burst_t[k] == NEVER)
      @(posedge core_clk);
    while (core_cycle < burst_t[k] + delay)
      @(posedge core_clk);
    #(1.0);
    reset_pulse(RESET_CORE);
    send_case(next);
    wait_drained(what);
  endtask

  // The request rises at a ring edge after the CONTROL data word, so this
  // reset starts before the core can acknowledge and ends with the request
  // still raised. The core must then take the committed set, not the writes
  // made meanwhile.
  task automatic commit_then_core_reset(input int offset, input int c, input int other);
    int          committed;
    logic [15:0] value;
    logic [15:0] status;
    longint      release_edge;
    string       what;
    committed = case_config(c);
    what = $sformatf("commit then a core reset %0d core cycles later", offset);
    load_set(committed);
    commit();
    repeat (offset) @(posedge core_clk);
    #(1.0);
    core_rst_n = 1'b0;
    flush_core();
    count_core_resets++;
    fork_live_12 = 2;
    fork
      begin
        #(RESET_MIN_NS);
        fork_live_12--;
      end
      begin
        for (int i = 0; i < 25; i++) begin
          value = i < 24 ? config_tap(other, i) : config_detector(other);
          if (staging[i] != value) begin
            ring_write(register_of(i), with_noise(i, value));
            staging[i] = value;
          end
        end
        fork_live_12--;
      end
    join_none
    wait (fork_live_12 == 0);
    if (core_rst_n)
      fail("bench: the core reset ended before the writes");
    core_rst_n = 1'b1;
    release_edge = ring_cycle;

    while (ring_cycle <= release_edge + IDLE_AFTER)
      @(posedge ring_clk);
    #(DRIVE_NS);
    read_status(status);
    if (status[STATUS_BUSY] || status[STATUS_PENDING])
      fail($sformatf("%s: STATUS %04h, handshake not idle", what, status));
    wait_core_valid(what);
    commit_idle_edge = ring_cycle;
    check_readback(committed, 1'b1, what);
    send_case(c);
    wait_drained(what);
  endtask

  // after a ring reset: STATUS 0 and op 3 until the first status copy
  task automatic reads_after_ring_reset(input int cfg);
    logic [1:0]  op;
    logic [15:0] data;
    logic [15:0] status;
    bit          valid;
    int          polls;
    valid = 1'b0;
    polls = 0;
    while (!valid) begin
      read_status(status);
      if (status[STATUS_VALID])
        valid = 1'b1;
      else if (status != 16'h0000)
        fail($sformatf("STATUS %04h after a ring reset before CORE_VALID", status));
      if (status[STATUS_BUSY] || status[STATUS_PENDING])
        fail($sformatf("STATUS %04h after a ring reset shows a commit", status));
      ring_read(REG_DETECTOR, op, data);
      if (!(op == 2'd3 && data == 16'h0000) && !(op == 2'd2 && data == config_detector(cfg)))
        fail($sformatf("DETECTOR after a ring reset gave op %0d data %04h", op, data));
      if (valid && op == 2'd3)
        fail("DETECTOR unavailable after CORE_VALID was seen");
      polls++;
      if (polls > 20)
        fail("CORE_VALID does not return after a ring reset");
    end
    commit_idle_edge = ring_cycle;
    check_readback(cfg, 1'b1, "after a ring reset");
  endtask

  task automatic run_ring_reset();
    // one commit, bursts flowing, a ring reset after a write header
    load_set(case_config(0));
    commit();
    wait_commit_idle("one commit");
    check_readback(case_config(0), 1'b0, "one commit");
    smp_gap_percent = 20;
    fork_live_6 = 2;
    fork
      begin
        for (int c = 0; c < 5; c++)
          send_case(c);
        fork_live_6--;
      end
      begin
        begin
          wait_ring(10);
          ring_acquire();
          ring_word(1'b1, header(NODE_ID, 2'd1, REG_TAP));
          #(7.0);
          fork
            reset_pulse(RESET_RING);
          join_none
          #(1.0);
          rx_push(RX_FORWARD, 1'b1, header(4'h9, 2'd1, 8'h31), 0, ring_sent);
          rx_push(RX_FORWARD, 1'b0, 16'hC0DE, 0, ring_sent + 1);
          ring_word(1'b1, header(4'h9, 2'd1, 8'h31));
          ring_word(1'b0, 16'hC0DE);
          ring_release();
          count_ring_frames_forwarded++;
          reads_after_ring_reset(case_config(0));
        end
        fork_live_6--;
      end
    join_none
    wait (fork_live_6 == 0);
    wait_drained("first ring reset");

    // second commit, a ring reset inside a forwarded frame
    load_set(case_config(5));
    commit();
    wait_commit_idle("second commit");
    check_readback(case_config(5), 1'b0, "second commit");
    fork_live_7 = 2;
    fork
      begin
        for (int c = 5; c < 10; c++)
          send_case(c);
        fork_live_7--;
      end
      begin
        begin
          wait_ring(10);
          ring_acquire();
          rx_push(RX_FORWARD, 1'b1, header(4'hB, 2'd0, 8'h12), 0, ring_sent);
          rx_push(RX_FORWARD, 1'b0, 16'h1357, 0, ring_sent + 1);
          ring_word(1'b1, header(4'hB, 2'd0, 8'h12));
          #(5.0);
          reset_pulse(RESET_RING);

          // first cycle after the release: the rest of the cut frame
          ring_word(1'b0, 16'h1357);
          ring_release();
          ring_expect(REG_IDENT, IDENT_VALUE, "first read after a ring reset");
          reads_after_ring_reset(case_config(5));
        end
        fork_live_7--;
      end
    join_none
    wait (fork_live_7 == 0);
    wait_drained("second ring reset");

    // the staging set is back at the defaults: one write commits it
    load_set(case_config(10));
    commit();
    wait_commit_idle("commit after a ring reset");
    check_readback(case_config(10), 1'b1, "commit after a ring reset");
    send_case(10);
    smp_gap_percent = 0;
  endtask

  // background traffic that a reset may cut
  task automatic random_traffic(input int bursts);
    fork_live_8 = 2;
    fork
      begin
        for (int c = 0; c < bursts && !smp_abort; c++)
          send_case(c);
        fork_live_8--;
      end
      begin
        for (int i = 0; i < 400 && !ring_abort; i++) begin
          logic [1:0]  op;
          logic [15:0] data;
          int          id;
          if (random_word(RANDOM_TEST) % 2 == 0) begin
            ring_acquire();
            if (!ring_abort) begin
              rx_push(RX_FORWARD, 1'b1, header(4'h8, 2'd1, 8'h01), 0, ring_sent);
              rx_push(RX_FORWARD, 1'b0, 16'(i), 0, ring_sent + 1);
              ring_word(1'b1, header(4'h8, 2'd1, 8'h01));
              ring_word(1'b0, 16'(i));
              count_ring_frames_forwarded++;
            end
            ring_release();
          end else begin
            ring_read_start(REG_IDENT, id);
            ring_read_wait(id, op, data);
            if (!ring_abort && (op != 2'd2 || data != IDENT_VALUE))
              fail("IDENT read in random traffic");
          end
        end
        fork_live_8--;
      end
    join_none
    wait (fork_live_8 == 0);
  endtask

  // index of a set among the sweep cases
  function automatic int sweep_case(input int base, input int cfg);
    for (int i = 0; i < 3; i++)
      if (case_config(base + i) == cfg)
        return base + i;
    return -1;
  endfunction

  task automatic run_both_resets();
    int          base;
    int          in_use;
    int          new_set;
    int          set_x;
    int          set_y;
    int          offsets;
    int          start;
    logic [15:0] status;
    logic [1:0]  op;
    logic [15:0] data;
    longint      release_edge;
    string       what;
    string       outcomes;

    // random start: traffic of every kind, cut by both resets at once
    load_set(case_config(0));
    commit();
    wait_commit_idle("before the random start");
    smp_gap_percent  = 20;
    ring_gap_percent = 20;
    start = random_range(RANDOM_TEST, 200, 1600);
    fork_live_9 = 2;
    fork
      begin
        random_traffic(4);
        fork_live_9--;
      end
      begin
        begin
          wait_core(start);
          #(3.0);
          smp_abort  = 1'b1;
          ring_abort = 1'b1;
          reset_pulse(RESET_BOTH);
          smp_abort  = 1'b0;
          ring_abort = 1'b0;
        end
        fork_live_9--;
      end
    join_none
    wait (fork_live_9 == 0);
    ring_lock        = 1'b0;
    smp_gap_percent  = 0;
    ring_gap_percent = 0;
    $display("both resets at core cycle %0d of the random traffic", start);

    // as after power-up
    fork_live_10 = 2;
    fork
      begin
        send_case(4);
        fork_live_10--;
      end
      begin
        ring_expect(REG_IDENT, IDENT_VALUE, "first read after both resets");
        fork_live_10--;
      end
    join_none
    wait (fork_live_10 == 0);
    wait_drained("after both resets");
    wait_core_valid("after both resets");
    commit_idle_edge = ring_cycle;
    check_readback(0, 1'b1, "after both resets");
    ring_expect(REG_DROPPED, 16'h0000, "DROPPED after both resets");
    ring_expect(REG_BURSTS, 16'h0001, "BURSTS after both resets");

    // resets in each core cycle of a commit crossing
    base    = int'(info_mem[1]);
    set_x   = case_config(base + 1);
    set_y   = case_config(base + 2);
    in_use  = 0;
    offsets = int'(info_mem[2]);
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      outcomes = "";
      for (int offset = 0; offset < offsets; offset++) begin
        new_set = in_use == set_x ? set_y : set_x;
        load_set(new_set);
        commit();
        repeat (offset) @(posedge core_clk);
        #(1.0);
        reset_pulse(kind);
        release_edge = ring_cycle;
        what = $sformatf("reset kind %0d at offset %0d", kind, offset);

        // the handshake is idle 16 cycles after the release
        while (ring_cycle <= release_edge + IDLE_AFTER)
          @(posedge ring_clk);
        read_status(status);
        if (status[STATUS_BUSY] || status[STATUS_PENDING])
          fail($sformatf("%s: STATUS %04h, handshake not idle", what, status));
        wait_core_valid(what);
        commit_idle_edge = ring_cycle;

        // the set in use, whole, is one that the specification allows
        case (kind)
          RESET_RING: send_case_alt(sweep_case(base, in_use), sweep_case(base, new_set));
          RESET_CORE: send_case_alt(sweep_case(base, 0), sweep_case(base, new_set));
          default:    send_case_alt(sweep_case(base, 0), -1);
        endcase
        wait_drained(what);
        in_use = case_config(burst_alt[epoch_drained - 1][burst_matched[epoch_drained - 1]]);
        outcomes = {outcomes, in_use == 0 ? "d" : in_use == new_set ? "n" : "o"};
        check_readback(in_use, offset % 8 == 0, what);
      end
      $display("set in use after a %s reset at core cycle 0..%0d of the crossing (o old, n new, d defaults): %s",
               kind == RESET_CORE ? "core" : kind == RESET_RING ? "ring" : "both", offsets - 1, outcomes);
    end
  endtask

  // ------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------

  real watchdog_ns;

  // checks start once both resets have acted
  task automatic start_checking();
    fork_live_11 = 2;
    fork
      begin
        begin
          repeat (2) @(posedge core_clk);
          core_checking = 1'b1;
        end
        fork_live_11--;
      end
      begin
        begin
          repeat (2) @(posedge ring_clk);
          ring_checking = 1'b1;
        end
        fork_live_11--;
      end
    join_none
    wait (fork_live_11 == 0);
  endtask

  initial begin
    core_cycle        = 0;
    ring_cycle        = 0;
    core_checking     = 1'b0;
    ring_checking     = 1'b0;
    core_in_reset     = 1'b0;
    ring_in_reset     = 1'b0;
    core_release_edge = 0;
    ring_release_edge = 0;
    core_release_time = 0.0;
    ring_release_time = 0.0;
    core_release_on_edge = 1'b0;
    core_release_in_test = 1'b0;
    ring_release_on_edge = 1'b0;
    rx_head           = 0;
    rx_tail           = 0;
    resp_next         = 0;
    ring_in_count     = 0;
    ring_sent         = 0;
    ror_low_edge      = 0;
    ror_history       = 2'b00;
    smp_gap_percent   = 0;
    flush_core();
    flush_ring();
    #0;
    load_vectors();
    staging_defaults();
    core_set = 0;

    // power-up from any state: both resets fall, checks start once they have acted
    #(0.5);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    start_checking();
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    #(13.0);
    ring_rst_n = 1'b1;
    wait_ring(4);
    wait_core_valid("power-up");

    case (test_name)
      "workload":    run_workload();
      "mixed":       run_mixed();
      "stalls":      run_stalls();
      "noisefree":   run_error_counts();
      "noisy":       run_error_counts();
      "constant":    run_constant();
      "framing":     run_framing();
      "commit":      run_commit();
      "core_reset":  run_core_reset();
      "ring_reset":  run_ring_reset();
      "both_resets": run_both_resets();
      "scaling":     run_scaling();
      default:       fail("unknown run");
    endcase
    finish_run();

    $display("checked: %0d samples, %0d bursts, %0d LLR words, %0d llr_first bounds",
             count_samples, count_bursts, count_llr_words, count_bound_checks);
    $display("checked: %0d ready-rule cycles, %0d stalled-word cycles, %0d core reset cycles",
             count_ready_checks, count_hold_checks, count_reset_cycles);
    $display("checked: %0d ring words sent, %0d frames forwarded, %0d reads, %0d writes, %0d commits, %0d readbacks",
             count_ring_words, count_ring_frames_forwarded, count_ring_reads, count_ring_writes,
             count_commits, count_readbacks);
    $display("checked: %0d core resets, %0d ring resets, bursts matching set alternatives %0d/%0d/%0d",
             count_core_resets, count_ring_resets, count_alternatives[0], count_alternatives[1],
             count_alternatives[2]);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #1;
    watchdog_ns = test_name == "both_resets" ? 1.5e6 : 4.0e5;
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
  end

endmodule
