// ===========================================================================
// dru_fetch_in.sv : north port registers and fetch ready
// ===========================================================================

module dru_fetch_in
  import dru_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst,

  // North ports
  input  logic [BLOCKS-1:0]                   fetch_valid,
  output logic [BLOCKS-1:0]                   fetch_ready,
  input  logic [BLOCKS-1:0][SLOTS*32-1:0]     fetch_instr,
  input  logic [BLOCKS-1:0][PC_W-1:0]         fetch_pc,
  input  logic [BLOCKS-1:0][QIDX_W-1:0]       fetch_qidx,
  input  logic [BLOCKS-1:0]                   fetch_pred_taken,
  input  logic [BLOCKS-1:0][2:0]              fetch_pred_slot,
  input  logic [BLOCKS-1:0][PC_W-1:0]         fetch_pred_target,

  // Redirect window and flush
  input  logic                                path_hold,
  input  logic                                flush_valid,
  input  logic [QIDX_W-1:0]                   flush_qidx,
  input  logic [2:0]                          flush_slot,
  input  logic [QIDX_W-1:0]                   age_base,

  // East occupancy after this cycle
  input  logic [3:0]                          east_count_next,

  // Port registers (D1)
  output logic [BLOCKS-1:0]                   d1_valid,
  output logic [BLOCKS-1:0][QIDX_W-1:0]       d1_qidx,
  output logic [BLOCKS-1:0]                   d1_keep,
  output logic [BLOCKS-1:0][SLOTS*32-1:0]     d1_instr,
  output logic [BLOCKS-1:0][PC_W-1:0]         d1_pc,
  output logic [BLOCKS-1:0]                   d1_pred_taken,
  output logic [BLOCKS-1:0][2:0]              d1_pred_slot,
  output logic [BLOCKS-1:0][PC_W-1:0]         d1_pred_target
);

  // ---------------------------------------------------------------------------
  // Transfer
  // ---------------------------------------------------------------------------

  logic               ready;
  logic [BLOCKS-1:0]  load;

  // Ready is held low through every cycle of reset, including the first one,
  // in which the port registers have not yet been cleared.
  assign fetch_ready = {BLOCKS{ready && !rst}};
  assign load        = fetch_valid & fetch_ready & {BLOCKS{!path_hold}};

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (rst) begin
      d1_valid <= '0;
    end else begin
      d1_valid <= load;
    end
  end

  for (genvar b = 0; b < BLOCKS; b++) begin : g_port
    always_ff @(posedge core_clk) begin
      if (load[b]) begin
        d1_instr[b]       <= fetch_instr[b];
        d1_pc[b]          <= fetch_pc[b];
        d1_qidx[b]        <= fetch_qidx[b];
        d1_pred_taken[b]  <= fetch_pred_taken[b];
        d1_pred_slot[b]   <= fetch_pred_slot[b];
        d1_pred_target[b] <= fetch_pred_target[b];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Flush drop
  // ---------------------------------------------------------------------------

  // Ages are compared on the ring cut at the age base, without subtracting
  // the base, which keeps the flush drop to a single compare.
  logic  flush_wrapped;

  assign flush_wrapped = flush_qidx < age_base;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_keep
    logic  wrapped;
    logic  later;
    logic  younger;

    assign wrapped    = d1_qidx[b] < age_base;
    assign later      = (wrapped == flush_wrapped) ? (d1_qidx[b] > flush_qidx) : wrapped;
    assign younger    = later || (d1_qidx[b] == flush_qidx && d1_pc[b][2:0] > flush_slot);
    assign d1_keep[b] = d1_valid[b] && !(flush_valid && younger);
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // A block accepted now reaches the east buffer two cycles after the blocks in
  // the port registers, and D0 to D2 never stall, so ready for the next cycle
  // counts every block that can still arrive there with no decode transfer.
  logic [4:0]  committed;

  always_comb begin
    committed = 5'(east_count_next) + 5'(BLOCKS);
    for (int b = 0; b < BLOCKS; b++) begin
      committed = committed + 5'(d1_keep[b]) + 5'(load[b]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      ready <= 1'b1;
    end else begin
      ready <= (committed <= 5'(5 * BLOCKS));
    end
  end

endmodule
