// ===========================================================================
// dru_history.sv : global history ring and its repair
// ===========================================================================

module dru_history
  import dru_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // One bit per block in D2
  input  logic [BLOCKS-1:0]                  hist_valid,
  input  logic [BLOCKS-1:0]                  hist_taken,
  input  logic [BLOCKS-1:0][HIST_PTR_W-1:0]  hist_ptr,

  // Repair of the redirecting block (H+1)
  input  logic                               repair_start,
  input  logic                               repair_taken,
  input  logic [HIST_PTR_W-1:0]              repair_ptr,
  output logic [HIST_PTR_W-1:0]              repair_hist_ptr,
  output logic [HIST_OUT_W-1:0]              repair_hist_bits
);

  localparam int WORDS      = HIST_W / HIST_OUT_W;
  localparam int WORD_SEL_W = $clog2(WORDS);
  localparam int BIT_SEL_W  = $clog2(HIST_OUT_W);

  logic [WORDS-1:0][HIST_OUT_W-1:0]  ring;
  logic [WORD_SEL_W-1:0]                 word;
  logic [BIT_SEL_W-1:0]                  offset;
  logic [2*HIST_OUT_W-1:0]           pair;
  logic [2*HIST_OUT_W-1:0]           shifted;
  logic [HIST_OUT_W-1:0]             window;

  // ---------------------------------------------------------------------------
  // Ring
  // ---------------------------------------------------------------------------

  // The repair write comes last and wins over a D2 write to the same bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring <= '0;
    end else begin
      for (int b = 0; b < BLOCKS; b++) begin
        if (hist_valid[b]) begin
          ring[hist_ptr[b][HIST_PTR_W-1:BIT_SEL_W]][hist_ptr[b][BIT_SEL_W-1:0]] <= hist_taken[b];
        end
      end
      if (repair_start) begin
        ring[word][offset] <= repair_taken;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Newest 64 bits ending at the repaired block
  // ---------------------------------------------------------------------------

  // The window spans the word holding the block and the word before it.
  // Bit i of the result is ring position ptr - i, with the new bit as bit 0.
  assign word    = repair_ptr[HIST_PTR_W-1:BIT_SEL_W];
  assign offset  = repair_ptr[BIT_SEL_W-1:0];
  assign pair    = {ring[word], ring[word - 1'b1]};
  assign shifted = pair >> offset;

  always_comb begin
    for (int i = 1; i < HIST_OUT_W; i++) begin
      window[i] = shifted[HIST_OUT_W - i];
    end
    window[0] = repair_taken;
  end

  always_ff @(posedge clk) begin
    if (repair_start) begin
      repair_hist_ptr  <= repair_ptr + 1'b1;
      repair_hist_bits <= window;
    end
  end

endmodule
