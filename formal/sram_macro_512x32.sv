// ------------------------------------------------------------------
// sram_macro_512x32.sv   formal model of the 512x32 SRAM macro
// ------------------------------------------------------------------

// The kit's behavioural core (SRAM_1P_behavioral_bm_bist) restated for
// the prover. The bench simulates that core, because the sign-off
// configuration gives the macro no model of its own. DOUT changes only at
// an edge with MEN and REN: a read gives the stored word, and a read with
// WEN gives the word just written (write-through). A write merges DIN
// under BM. Timing checks and delays are left out, as in the bench.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  // The array is packed so that the miter can compare two copies whole.
  logic [511:0][31:0] memory;
  logic [31:0]        merged;

  assign merged = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= merged;
      if (A_REN) begin
        A_DOUT <= merged;
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= memory[A_ADDR];
    end
  end

  // The BIST port is not modelled, so it must stay disabled.
  always_comb begin
    a_bist_off : assert (!A_BIST_EN);
  end

endmodule
