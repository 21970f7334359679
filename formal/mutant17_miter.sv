// ------------------------------------------------------------------
// mutant17_miter.sv   SRAM wrapper against its mutant, same inputs
// ------------------------------------------------------------------

module mutant17_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr
);

  logic [31:0] rd_data_orig;
  logic [31:0] rd_data_mutant;

  sram_512x32 orig (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data_orig)
  );

  sram_512x32_mutant mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data_mutant)
  );

  // ------------------------------------------------------------------
  // Reads cut by a core reset
  // ------------------------------------------------------------------
  // A macro read whose edge or following cycle sees rst_n low loses its
  // capture in the unchanged wrapper but not in the mutant. The window
  // stays open until a later read is captured with rst_n high in both
  // cycles.

  logic macro_read_last = 1'b0;
  logic rd_en_last      = 1'b0;
  logic reset_last      = 1'b0;
  logic stale           = 1'b0;
  logic read_cut;
  logic capture;

  assign read_cut = macro_read_last && (reset_last || !rst_n);
  assign capture  = rd_en_last && !reset_last && rst_n;

  always_ff @(posedge clk) begin
    macro_read_last <= rd_en && !test_mode;
    rd_en_last      <= rd_en;
    reset_last      <= !rst_n;
    stale           <= read_cut || (stale && !capture);
  end

  // ------------------------------------------------------------------
  // Equal outputs
  // ------------------------------------------------------------------

  always_comb begin
`ifdef EVERY_CYCLE
    a_equal : assert (rd_data_orig == rd_data_mutant);
`else
    if (!stale) begin
      a_equal : assert (rd_data_orig == rd_data_mutant);
    end
`endif
  end

  // Induction invariants: the two macros see the same pins, so they
  // hold the same array and DOUT.
  always_comb begin
    a_same_array : assert (orig.sram.memory == mutant.sram.memory);
    a_same_dout  : assert (orig.macro_dout == mutant.macro_dout);
  end

endmodule
