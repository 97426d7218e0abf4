// ===========================================================================
// dru_slot_select.sv : oldest error, decode candidate and bundle mask
// ===========================================================================

module dru_slot_select
  import dru_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  rst,

  // Flush
  input  logic                                  flush_valid,
  input  logic [QIDX_W-1:0]                     flush_qidx,
  input  logic [2:0]                            flush_slot,
  input  logic [QIDX_W-1:0]                     age_base,

  // Blocks in D1
  input  logic [BLOCKS-1:0]                     d1_keep,
  input  logic [BLOCKS-1:0][QIDX_W-1:0]         d1_qidx,
  input  logic [BLOCKS-1:0][PC_W-1:0]           d1_pc,
  input  logic [BLOCKS-1:0]                     d1_pred_taken,

  // Lane registers (D2)
  input  logic [CHECK_LANES-1:0]                lane_valid,
  input  logic [CHECK_LANES-1:0]                lane_error,
  input  logic [CHECK_LANES-1:0]                lane_taken,
  input  logic [CHECK_LANES-1:0][1:0]           lane_kind,
  input  logic [CHECK_LANES-1:0][PC_W-1:0]      lane_target,
  input  logic [CHECK_LANES-1:0][31:0]          lane_instr,

  // History bit per block (D2)
  output logic [BLOCKS-1:0]                     hist_valid,
  output logic [BLOCKS-1:0]                     hist_taken,

  // Decode candidate (registered)
  output logic                                  dcand_valid,
  output logic [QIDX_W-1:0]                     dcand_qidx,
  output logic [2:0]                            dcand_slot,
  output logic [PC_W-1:0]                       dcand_target,
  output logic                                  dcand_taken,
  output logic [1:0]                            dcand_kind,

  // Masked pair into the east buffer (D2)
  output logic [BLOCKS-1:0]                     pair_valid,
  output logic [BLOCKS-1:0][SLOTS*32-1:0]       pair_instr,
  output logic [BLOCKS-1:0][SLOTS-1:0]          pair_mask,
  output logic [BLOCKS-1:0][PC_W-1:0]           pair_pc,
  output logic [BLOCKS-1:0][QIDX_W-1:0]         pair_qidx
);

  // ---------------------------------------------------------------------------
  // Block registers beside the lanes
  // ---------------------------------------------------------------------------

  logic [BLOCKS-1:0]              block_valid;
  logic [BLOCKS-1:0]              block_pred_taken;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      block_valid <= '0;
    end else begin
      block_valid <= d1_keep;
    end
  end

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    always_ff @(posedge core_clk) begin
      if (d1_keep[b]) begin
        pair_qidx[b]        <= d1_qidx[b];
        pair_pc[b]          <= d1_pc[b];
        block_pred_taken[b] <= d1_pred_taken[b];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Flush drop
  // ---------------------------------------------------------------------------

  // Ages are compared on the ring cut at the age base, without subtracting
  // the base, which keeps the flush drop to a single compare.
  logic               flush_wrapped;
  logic [BLOCKS-1:0]  block_keep;

  assign flush_wrapped = flush_qidx < age_base;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_keep
    logic  wrapped;
    logic  later;
    logic  younger;

    assign wrapped       = pair_qidx[b] < age_base;
    assign later         = (wrapped == flush_wrapped) ? (pair_qidx[b] > flush_qidx) : wrapped;
    assign younger       = later || (pair_qidx[b] == flush_qidx && pair_pc[b][2:0] > flush_slot);
    assign block_keep[b] = block_valid[b] && !(flush_valid && younger);
  end

  // ---------------------------------------------------------------------------
  // Oldest error and mask per block
  // ---------------------------------------------------------------------------

  logic [BLOCKS-1:0]                  has_error;
  logic [BLOCKS-1:0][SLOTS-1:0]       first_error;
  logic [BLOCKS-1:0][2:0]             error_slot;
  logic [BLOCKS-1:0][PC_W-1:0]        error_target;
  logic [BLOCKS-1:0]                  error_taken;
  logic [BLOCKS-1:0][1:0]             error_kind;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_select
    logic [SLOTS-1:0]  error;
    logic [SLOTS-1:0]  through_exit;

    assign error          = lane_error[b*SLOTS +: SLOTS];
    assign first_error[b] = error & (~error + 1'b1);
    assign has_error[b]   = |error;

    // With no error this is all ones, so the mask runs through the valid slots.
    assign through_exit   = first_error[b] | (first_error[b] - 1'b1);
    assign pair_mask[b]   = lane_valid[b*SLOTS +: SLOTS] & through_exit;

    always_comb begin
      error_slot[b]   = '0;
      error_target[b] = '0;
      error_taken[b]  = 1'b0;
      error_kind[b]   = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (first_error[b][s]) begin
          error_slot[b]   = error_slot[b] | 3'(s);
          error_target[b] = error_target[b] | lane_target[b*SLOTS+s];
          error_taken[b]  = error_taken[b] | lane_taken[b*SLOTS+s];
          error_kind[b]   = error_kind[b] | lane_kind[b*SLOTS+s];
        end
      end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign pair_instr[b][32*s +: 32] = lane_instr[b*SLOTS+s] & {32{pair_mask[b][s]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Pair and history
  // ---------------------------------------------------------------------------

  logic [BLOCKS-1:0]  older_error;

  always_comb begin
    older_error = '0;
    for (int b = 1; b < BLOCKS; b++) begin
      older_error[b] = older_error[b-1] || (block_valid[b-1] && has_error[b-1]);
    end
  end

  assign pair_valid = block_keep & ~older_error;
  assign hist_valid = pair_valid;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_history
    assign hist_taken[b] = has_error[b] ? error_taken[b] : block_pred_taken[b];
  end

  // ---------------------------------------------------------------------------
  // Decode candidate
  // ---------------------------------------------------------------------------

  logic [BLOCKS-1:0]  candidate;
  logic [BLOCKS-1:0]  winner;

  assign candidate = pair_valid & has_error;
  assign winner    = candidate & (~candidate + 1'b1);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      dcand_valid <= 1'b0;
    end else begin
      dcand_valid <= |candidate;
    end
  end

  logic [QIDX_W-1:0]  chosen_qidx;
  logic [2:0]         chosen_slot;
  logic [PC_W-1:0]    chosen_target;
  logic               chosen_taken;
  logic [1:0]         chosen_kind;

  always_comb begin
    chosen_qidx   = '0;
    chosen_slot   = '0;
    chosen_target = '0;
    chosen_taken  = 1'b0;
    chosen_kind   = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      if (winner[b]) begin
        chosen_qidx   = chosen_qidx | pair_qidx[b];
        chosen_slot   = chosen_slot | error_slot[b];
        chosen_target = chosen_target | error_target[b];
        chosen_taken  = chosen_taken | error_taken[b];
        chosen_kind   = chosen_kind | error_kind[b];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (|candidate) begin
      dcand_qidx   <= chosen_qidx;
      dcand_slot   <= chosen_slot;
      dcand_target <= chosen_target;
      dcand_taken  <= chosen_taken;
      dcand_kind   <= chosen_kind;
    end
  end

endmodule
