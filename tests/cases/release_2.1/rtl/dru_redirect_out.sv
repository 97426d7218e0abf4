// ===========================================================================
// dru_redirect_out.sv : west redirect port and repair pipeline
// ===========================================================================

module dru_redirect_out
  import dru_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // Registered winner, new in the cycle of the flush
  input  logic                    flush_valid,
  input  logic [QIDX_W-1:0]       winner_qidx,
  input  logic [2:0]              winner_slot,
  input  logic [2:0]              winner_source,
  input  logic [PC_W-1:0]         winner_target,
  input  logic                    winner_taken,
  input  logic [1:0]              winner_kind,

  // West: redirect
  output logic                    redirect_valid,
  input  logic                    redirect_ready,
  output logic [PC_W-1:0]         redirect_target,
  output logic [QIDX_W-1:0]       redirect_qidx,
  output logic [2:0]              redirect_slot,
  output logic [2:0]              redirect_source,
  output logic                    redirect_fire,
  output logic                    redirect_from_exec,

  // Execute reader words of the redirecting block
  input  logic [PC_W-4:0]         block_start_base,
  input  logic [PC_W-1:0]         block_pred_target,
  input  logic [61:0]             block_snap,

  // History repair
  output logic                    repair_start,
  output logic                    repair_taken,
  output logic [HIST_PTR_W-1:0]   repair_ptr,

  // Return stack restore
  output logic                    stack_restore_valid,
  output logic [STACK_PTR_W-1:0]  stack_restore_ptr,
  output logic [PC_W-1:0]         stack_restore_top,
  output logic [STACK_PTR_W-1:0]  stack_restore_base_ptr,
  output logic [PC_W-1:0]         stack_restore_base_top,
  output logic [STACK_PTR_W-1:0]  stack_peek_ptr,
  input  logic [PC_W-1:0]         stack_peek_data,

  // West: repair
  output logic                    repair_valid,
  input  logic                    repair_ready,
  output logic [QIDX_W-1:0]       repair_qidx,
  output logic [2:0]              repair_slot,
  output logic [STACK_PTR_W-1:0]  repair_stack_ptr,
  output logic [PC_W-1:0]         repair_stack_top,
  output logic [PC_W-1:0]         repair_pred_target
);

  // ---------------------------------------------------------------------------
  // West redirect register
  // ---------------------------------------------------------------------------

  logic        redirect_taken;
  logic [1:0]  redirect_kind;
  logic        redirect_held;

  // A replacing winner withdraws the held offer for the one cycle before
  // the register takes it, so the replaced redirect can never transfer.
  assign redirect_valid     = redirect_held & ~flush_valid & ~rst;
  assign redirect_fire      = redirect_valid & redirect_ready;
  assign redirect_from_exec = redirect_source != SOURCE_DECODE;

  always_ff @(posedge clk) begin
    if (rst) begin
      redirect_held <= 1'b0;
    end else begin
      redirect_held <= flush_valid | (redirect_held & ~redirect_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (flush_valid) begin
      redirect_target <= winner_target;
      redirect_qidx   <= winner_qidx;
      redirect_slot   <= winner_slot;
      redirect_source <= winner_source;
      redirect_taken  <= winner_taken;
      redirect_kind   <= winner_kind;
    end
  end

  // ---------------------------------------------------------------------------
  // Repair stage (H+1)
  // ---------------------------------------------------------------------------

  logic [QIDX_W-1:0]       stage_qidx;
  logic [2:0]              stage_slot;
  logic [1:0]              stage_kind;
  logic [STACK_PTR_W-1:0]  snap_ptr;
  logic [PC_W-1:0]         snap_top;
  logic [PC_W-1:0]         link_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      repair_start <= 1'b0;
    end else begin
      repair_start <= redirect_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (redirect_fire) begin
      stage_qidx   <= redirect_qidx;
      stage_slot   <= redirect_slot;
      stage_kind   <= redirect_kind;
      repair_taken <= redirect_taken;
    end
  end

  assign repair_ptr   = block_snap[SNAP_HIST_LSB +: HIST_PTR_W];
  assign snap_ptr     = block_snap[SNAP_STACK_LSB +: STACK_PTR_W];
  assign snap_top     = block_snap[SNAP_TOP_LSB +: PC_W];
  assign link_address = {block_start_base, stage_slot} + 1'b1;

  // A repaired return pops, so its new top is the entry below the snapshot
  // top, read from the stack itself.
  assign stack_peek_ptr = snap_ptr - STACK_PTR_W'(2);

  always_comb begin
    stack_restore_ptr = snap_ptr;
    stack_restore_top = snap_top;
    if (repair_taken) begin
      case (stage_kind)
        KIND_CALL: begin
          stack_restore_ptr = snap_ptr + 1'b1;
          stack_restore_top = link_address;
        end
        KIND_RETURN: begin
          stack_restore_ptr = snap_ptr - 1'b1;
          stack_restore_top = stack_peek_data;
        end
        KIND_RETURN_CALL: begin
          stack_restore_top = link_address;
        end
        default: begin
        end
      endcase
    end
  end

  assign stack_restore_valid    = repair_start;
  assign stack_restore_base_ptr = snap_ptr;
  assign stack_restore_base_top = snap_top;

  // ---------------------------------------------------------------------------
  // West repair register
  // ---------------------------------------------------------------------------

  logic  repair_held;

  assign repair_valid = repair_held & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      repair_held <= 1'b0;
    end else begin
      repair_held <= repair_start | (repair_held & ~repair_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (repair_start) begin
      repair_qidx        <= stage_qidx;
      repair_slot        <= stage_slot;
      repair_stack_ptr   <= stack_restore_ptr;
      repair_stack_top   <= stack_restore_top;
      repair_pred_target <= block_pred_target;
    end
  end

endmodule
