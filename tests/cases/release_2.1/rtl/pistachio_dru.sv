// ===========================================================================
// pistachio_dru.sv : decode redirect and fetch-queue repair unit
// ===========================================================================

module pistachio_dru
  import dru_pkg::*;
(
  // Clocks, resets and scan
  input  logic                  core_clk,
  input  logic                  axi_clk,
  input  logic                  core_rst_n,
  input  logic                  axi_rst_n,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]           scan_out,

  // North: fetch bundles
  input  logic                  fetch0_valid,
  output logic                  fetch0_ready,
  input  logic [255:0]          fetch0_instr,
  input  logic [PC_W-1:0]       fetch0_pc,
  input  logic [QIDX_W-1:0]     fetch0_qidx,
  input  logic                  fetch0_pred_taken,
  input  logic [2:0]            fetch0_pred_slot,
  input  logic [PC_W-1:0]       fetch0_pred_target,
`ifndef DRU_LANES_8
  input  logic                  fetch1_valid,
  output logic                  fetch1_ready,
  input  logic [255:0]          fetch1_instr,
  input  logic [PC_W-1:0]       fetch1_pc,
  input  logic [QIDX_W-1:0]     fetch1_qidx,
  input  logic                  fetch1_pred_taken,
  input  logic [2:0]            fetch1_pred_slot,
  input  logic [PC_W-1:0]       fetch1_pred_target,
`endif

  // West: predictor enqueue
  input  logic                  enq0_valid,
  output logic                  enq0_ready,
  input  logic [WORD_W-1:0]     enq0_startpc,
  input  logic [WORD_W-1:0]     enq0_target,
  input  logic [WORD_W-1:0]     enq0_snap,
  input  logic [WORD_W-1:0]     enq0_meta0,
  input  logic [WORD_W-1:0]     enq0_meta1,
`ifndef DRU_LANES_8
  input  logic                  enq1_valid,
  output logic                  enq1_ready,
  input  logic [WORD_W-1:0]     enq1_startpc,
  input  logic [WORD_W-1:0]     enq1_target,
  input  logic [WORD_W-1:0]     enq1_snap,
  input  logic [WORD_W-1:0]     enq1_meta0,
  input  logic [WORD_W-1:0]     enq1_meta1,
`endif

  // West: redirect and repair
  output logic                  redirect_valid,
  input  logic                  redirect_ready,
  output logic [PC_W-1:0]       redirect_target,
  output logic [QIDX_W-1:0]     redirect_qidx,
  output logic [2:0]            redirect_slot,
  output logic [2:0]            redirect_source,
  output logic                  repair_valid,
  input  logic                  repair_ready,
  output logic [QIDX_W-1:0]     repair_qidx,
  output logic [2:0]            repair_slot,
  output logic [HIST_PTR_W-1:0] repair_hist_ptr,
  output logic [HIST_OUT_W-1:0] repair_hist_bits,
  output logic [STACK_PTR_W-1:0] repair_stack_ptr,
  output logic [PC_W-1:0]       repair_stack_top,
  output logic [PC_W-1:0]       repair_pred_target,

  // West: predictor update
  output logic                  update0_valid,
  input  logic                  update0_ready,
  output logic [QIDX_W-1:0]     update0_qidx,
  output logic [WORD_W-1:0]     update0_startpc,
  output logic [WORD_W-1:0]     update0_target,
  output logic [WORD_W-1:0]     update0_snap,
  output logic [WORD_W-1:0]     update0_meta0,
  output logic [WORD_W-1:0]     update0_meta1,
  output logic                  update0_mispredict,
  output logic [2:0]            update0_exit_slot,
  output logic                  update0_exit_taken,
`ifndef DRU_LANES_8
  output logic                  update1_valid,
  input  logic                  update1_ready,
  output logic [QIDX_W-1:0]     update1_qidx,
  output logic [WORD_W-1:0]     update1_startpc,
  output logic [WORD_W-1:0]     update1_target,
  output logic [WORD_W-1:0]     update1_snap,
  output logic [WORD_W-1:0]     update1_meta0,
  output logic [WORD_W-1:0]     update1_meta1,
  output logic                  update1_mispredict,
  output logic [2:0]            update1_exit_slot,
  output logic                  update1_exit_taken,
`endif

  // South: execute redirects and commit
  input  logic                  exec0_valid,
  output logic                  exec0_ready,
  input  logic [QIDX_W-1:0]     exec0_qidx,
  input  logic [2:0]            exec0_slot,
  input  logic                  exec0_taken,
  input  logic [PC_W-1:0]       exec0_target,
  input  logic [1:0]            exec0_kind,
  input  logic                  exec1_valid,
  output logic                  exec1_ready,
  input  logic [QIDX_W-1:0]     exec1_qidx,
  input  logic [2:0]            exec1_slot,
  input  logic                  exec1_taken,
  input  logic [PC_W-1:0]       exec1_target,
  input  logic [1:0]            exec1_kind,
  input  logic                  exec2_valid,
  output logic                  exec2_ready,
  input  logic [QIDX_W-1:0]     exec2_qidx,
  input  logic [2:0]            exec2_slot,
  input  logic                  exec2_taken,
  input  logic [PC_W-1:0]       exec2_target,
  input  logic [1:0]            exec2_kind,
  input  logic                  exec3_valid,
  output logic                  exec3_ready,
  input  logic [QIDX_W-1:0]     exec3_qidx,
  input  logic [2:0]            exec3_slot,
  input  logic                  exec3_taken,
  input  logic [PC_W-1:0]       exec3_target,
  input  logic [1:0]            exec3_kind,
  input  logic                  commit_valid,
  output logic                  commit_ready,
  input  logic [QIDX_W-1:0]     commit_qidx,

  // South: AXI4-Lite
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  input  logic [11:0]           s_axi_araddr,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,

  // East: checked bundles to decode
  output logic                  decode0_valid,
  input  logic                  decode0_ready,
  output logic [255:0]          decode0_instr,
  output logic [SLOTS-1:0]      decode0_mask,
  output logic [PC_W-1:0]       decode0_pc,
  output logic [QIDX_W-1:0]     decode0_qidx,
`ifndef DRU_LANES_8
  output logic                  decode1_valid,
  input  logic                  decode1_ready,
  output logic [255:0]          decode1_instr,
  output logic [SLOTS-1:0]      decode1_mask,
  output logic [PC_W-1:0]       decode1_pc,
  output logic [QIDX_W-1:0]     decode1_qidx,
`endif
  output logic                  decode_flush_valid,
  output logic [QIDX_W-1:0]     decode_flush_qidx,
  output logic [2:0]            decode_flush_slot
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic rst;
  logic axi_rst;

  dru_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (rst)
  );

  dru_reset_sync u_axi_reset (
    .clk      (axi_clk),
    .rst_n_in (axi_rst_n),
    .rst      (axi_rst)
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

  // ===========================================================================
  // Port groups
  // ===========================================================================

  logic [BLOCKS-1:0]                 fetch_valid;
  logic [BLOCKS-1:0]                 fetch_ready;
  logic [BLOCKS-1:0][SLOTS*32-1:0]   fetch_instr;
  logic [BLOCKS-1:0][PC_W-1:0]       fetch_pc;
  logic [BLOCKS-1:0][QIDX_W-1:0]     fetch_qidx;
  logic [BLOCKS-1:0]                 fetch_pred_taken;
  logic [BLOCKS-1:0][2:0]            fetch_pred_slot;
  logic [BLOCKS-1:0][PC_W-1:0]       fetch_pred_target;

  logic [BLOCKS-1:0]                 enq_valid;
  logic [BLOCKS-1:0]                 enq_ready;
  logic [BLOCKS-1:0][WORD_W-1:0]     enq_startpc;
  logic [BLOCKS-1:0][WORD_W-1:0]     enq_target;
  logic [BLOCKS-1:0][WORD_W-1:0]     enq_snap;
  logic [BLOCKS-1:0][WORD_W-1:0]     enq_meta0;
  logic [BLOCKS-1:0][WORD_W-1:0]     enq_meta1;

  logic [BLOCKS-1:0]                 update_valid;
  logic [BLOCKS-1:0]                 update_ready;
  logic [BLOCKS-1:0][QIDX_W-1:0]     update_qidx;
  logic [BLOCKS-1:0][WORD_W-1:0]     update_startpc;
  logic [BLOCKS-1:0][WORD_W-1:0]     update_target;
  logic [BLOCKS-1:0][WORD_W-1:0]     update_snap;
  logic [BLOCKS-1:0][WORD_W-1:0]     update_meta0;
  logic [BLOCKS-1:0][WORD_W-1:0]     update_meta1;
  logic [BLOCKS-1:0]                 update_mispredict;
  logic [BLOCKS-1:0][2:0]            update_exit_slot;
  logic [BLOCKS-1:0]                 update_exit_taken;

  logic [BLOCKS-1:0]                 decode_valid;
  logic [BLOCKS-1:0]                 decode_ready;
  logic [BLOCKS-1:0][SLOTS*32-1:0]   decode_instr;
  logic [BLOCKS-1:0][SLOTS-1:0]      decode_mask;
  logic [BLOCKS-1:0][PC_W-1:0]       decode_pc;
  logic [BLOCKS-1:0][QIDX_W-1:0]     decode_qidx;

  logic [3:0]                        exec_valid;
  logic                              exec_ready;
  logic [3:0][QIDX_W-1:0]            exec_qidx;
  logic [3:0][2:0]                   exec_slot;
  logic [3:0]                        exec_taken;
  logic [3:0][PC_W-1:0]              exec_target;
  logic [3:0][1:0]                   exec_kind;

  // Block 0
  assign fetch_valid[0]       = fetch0_valid;
  assign fetch0_ready         = fetch_ready[0];
  assign fetch_instr[0]       = fetch0_instr;
  assign fetch_pc[0]          = fetch0_pc;
  assign fetch_qidx[0]        = fetch0_qidx;
  assign fetch_pred_taken[0]  = fetch0_pred_taken;
  assign fetch_pred_slot[0]   = fetch0_pred_slot;
  assign fetch_pred_target[0] = fetch0_pred_target;

  assign enq_valid[0]         = enq0_valid;
  assign enq0_ready           = enq_ready[0] & ~rst;
  assign enq_startpc[0]       = enq0_startpc;
  assign enq_target[0]        = enq0_target;
  assign enq_snap[0]          = enq0_snap;
  assign enq_meta0[0]         = enq0_meta0;
  assign enq_meta1[0]         = enq0_meta1;

  assign update0_valid        = update_valid[0] & ~rst;
  assign update_ready[0]      = update0_ready;
  assign update0_qidx         = update_qidx[0];
  assign update0_startpc      = update_startpc[0];
  assign update0_target       = update_target[0];
  assign update0_snap         = update_snap[0];
  assign update0_meta0        = update_meta0[0];
  assign update0_meta1        = update_meta1[0];
  assign update0_mispredict   = update_mispredict[0];
  assign update0_exit_slot    = update_exit_slot[0];
  assign update0_exit_taken   = update_exit_taken[0];

  assign decode0_valid        = decode_valid[0];
  assign decode_ready[0]      = decode0_ready;
  assign decode0_instr        = decode_instr[0];
  assign decode0_mask         = decode_mask[0];
  assign decode0_pc           = decode_pc[0];
  assign decode0_qidx         = decode_qidx[0];

`ifndef DRU_LANES_8
  // Block 1
  assign fetch_valid[1]       = fetch1_valid;
  assign fetch1_ready         = fetch_ready[1];
  assign fetch_instr[1]       = fetch1_instr;
  assign fetch_pc[1]          = fetch1_pc;
  assign fetch_qidx[1]        = fetch1_qidx;
  assign fetch_pred_taken[1]  = fetch1_pred_taken;
  assign fetch_pred_slot[1]   = fetch1_pred_slot;
  assign fetch_pred_target[1] = fetch1_pred_target;

  assign enq_valid[1]         = enq1_valid;
  assign enq1_ready           = enq_ready[1] & ~rst;
  assign enq_startpc[1]       = enq1_startpc;
  assign enq_target[1]        = enq1_target;
  assign enq_snap[1]          = enq1_snap;
  assign enq_meta0[1]         = enq1_meta0;
  assign enq_meta1[1]         = enq1_meta1;

  assign update1_valid        = update_valid[1] & ~rst;
  assign update_ready[1]      = update1_ready;
  assign update1_qidx         = update_qidx[1];
  assign update1_startpc      = update_startpc[1];
  assign update1_target       = update_target[1];
  assign update1_snap         = update_snap[1];
  assign update1_meta0        = update_meta0[1];
  assign update1_meta1        = update_meta1[1];
  assign update1_mispredict   = update_mispredict[1];
  assign update1_exit_slot    = update_exit_slot[1];
  assign update1_exit_taken   = update_exit_taken[1];

  assign decode1_valid        = decode_valid[1];
  assign decode_ready[1]      = decode1_ready;
  assign decode1_instr        = decode_instr[1];
  assign decode1_mask         = decode_mask[1];
  assign decode1_pc           = decode_pc[1];
  assign decode1_qidx         = decode_qidx[1];
`endif

  // Execute ports
  assign exec_valid  = {exec3_valid, exec2_valid, exec1_valid, exec0_valid};
  assign exec_qidx   = {exec3_qidx, exec2_qidx, exec1_qidx, exec0_qidx};
  assign exec_slot   = {exec3_slot, exec2_slot, exec1_slot, exec0_slot};
  assign exec_taken  = {exec3_taken, exec2_taken, exec1_taken, exec0_taken};
  assign exec_target = {exec3_target, exec2_target, exec1_target, exec0_target};
  assign exec_kind   = {exec3_kind, exec2_kind, exec1_kind, exec0_kind};
  assign exec0_ready = exec_ready;
  assign exec1_ready = exec_ready;
  assign exec2_ready = exec_ready;
  assign exec3_ready = exec_ready;

  // ===========================================================================
  // Nets between units
  // ===========================================================================

  // Control and redirect window
  logic [3:0]                         check_enable;
  logic                               path_hold;
  logic                               flush_valid;
  logic [QIDX_W-1:0]                  age_base;
  logic [QIDX_W-1:0]                  commit_ptr;

  // Registered winner
  logic                               winner_valid;
  logic [QIDX_W-1:0]                  winner_qidx;
  logic [2:0]                         winner_slot;
  logic [2:0]                         winner_source;
  logic [PC_W-1:0]                    winner_target;
  logic                               winner_taken;
  logic [1:0]                         winner_kind;
  logic                               winner_late;
  logic                               redirect_fire;
  logic                               redirect_from_exec;

  // Execute port registers and their entry state
  logic [3:0]                         port_valid;
  logic [3:0][QIDX_W-1:0]             port_qidx;
  logic [3:0][2:0]                    port_slot;
  logic [3:0]                         port_taken;
  logic [3:0][PC_W-1:0]               port_target;
  logic [3:0][1:0]                    port_kind;
  logic [3:0][QIDX_W-1:0]             port_distance;
  logic [3:0][QIDX_W-1:0]             port_distance_prev;
  logic [3:0]                         check_in_queue;
  logic [3:0]                         check_decoded;
  logic [3:0]                         check_recorded;
  logic [3:0][2:0]                    check_slot;
  logic [3:0]                         check_by_exec;

  // Front end pipeline
  logic [3:0]                         east_count_next;
  logic [BLOCKS-1:0]                  d1_valid;
  logic [BLOCKS-1:0][QIDX_W-1:0]      d1_qidx;
  logic [BLOCKS-1:0]                  d1_keep;
  logic [BLOCKS-1:0][SLOTS*32-1:0]    d1_instr;
  logic [BLOCKS-1:0][PC_W-1:0]        d1_pc;
  logic [BLOCKS-1:0]                  d1_pred_taken;
  logic [BLOCKS-1:0][2:0]             d1_pred_slot;
  logic [BLOCKS-1:0][PC_W-1:0]        d1_pred_target;
  logic [BLOCKS-1:0][PC_W-1:0]        block_top;
  logic [CHECK_LANES-1:0]             exit_stop;
  logic [CHECK_LANES-1:0]             exit_pop;
  logic [CHECK_LANES-1:0]             exit_push;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHECK_LANES-1:0]             early_error;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CHECK_LANES-1:0][PC_W-1:0]   link_address;
  logic [CHECK_LANES-1:0]             lane_valid;
  logic [CHECK_LANES-1:0]             lane_error;
  logic [CHECK_LANES-1:0]             lane_taken;
  logic [CHECK_LANES-1:0][1:0]        lane_kind;
  logic [CHECK_LANES-1:0][PC_W-1:0]   lane_target;
  logic [CHECK_LANES-1:0][31:0]       lane_instr;
  logic [BLOCKS-1:0]                  hist_valid;
  logic [BLOCKS-1:0]                  hist_taken;
  logic [BLOCKS-1:0][HIST_PTR_W-1:0]  hist_ptr;
  logic                               dcand_valid;
  logic [QIDX_W-1:0]                  dcand_qidx;
  logic [2:0]                         dcand_slot;
  logic [PC_W-1:0]                    dcand_target;
  logic                               dcand_taken;
  logic [1:0]                         dcand_kind;
  logic [BLOCKS-1:0]                  pair_valid;
  logic [BLOCKS-1:0][SLOTS*32-1:0]    pair_instr;
  logic [BLOCKS-1:0][SLOTS-1:0]       pair_mask;
  logic [BLOCKS-1:0][PC_W-1:0]        pair_pc;
  logic [BLOCKS-1:0][QIDX_W-1:0]      pair_qidx;

  // Repair
  logic [PC_W-4:0]                    block_start_base;
  logic [PC_W-1:0]                    block_pred_target;
  logic [61:0]                        block_snap;
  logic                               repair_start;
  logic                               repair_taken;
  logic [HIST_PTR_W-1:0]              repair_ptr;
  logic                               stack_restore_valid;
  logic [STACK_PTR_W-1:0]             stack_restore_ptr;
  logic [PC_W-1:0]                    stack_restore_top;
  logic [STACK_PTR_W-1:0]             stack_restore_base_ptr;
  logic [PC_W-1:0]                    stack_restore_base_top;
  logic [STACK_PTR_W-1:0]             stack_peek_ptr;
  logic [PC_W-1:0]                    stack_peek_data;

  // Counter events
  logic [1:0]                         event_count_decode;
  logic [1:0]                         event_count_exec;
  logic [3:0]                         event_count_dropped;

  // ===========================================================================
  // Front end
  // ===========================================================================

  dru_fetch_in u_fetch_in (
    .core_clk          (core_clk),
    .rst               (rst),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_instr       (fetch_instr),
    .fetch_pc          (fetch_pc),
    .fetch_qidx        (fetch_qidx),
    .fetch_pred_taken  (fetch_pred_taken),
    .fetch_pred_slot   (fetch_pred_slot),
    .fetch_pred_target (fetch_pred_target),
    .path_hold         (path_hold),
    .flush_valid       (flush_valid),
    .flush_qidx        (winner_qidx),
    .flush_slot        (winner_slot),
    .age_base          (age_base),
    .east_count_next   (east_count_next),
    .d1_valid          (d1_valid),
    .d1_qidx           (d1_qidx),
    .d1_keep           (d1_keep),
    .d1_instr          (d1_instr),
    .d1_pc             (d1_pc),
    .d1_pred_taken     (d1_pred_taken),
    .d1_pred_slot      (d1_pred_slot),
    .d1_pred_target    (d1_pred_target)
  );

  for (genvar lane = 0; lane < CHECK_LANES; lane++) begin : g_lane
    localparam int BLOCK = lane / SLOTS;
    localparam int SLOT  = lane % SLOTS;

    dru_check_lane #(
      .SLOT (3'(SLOT))
    ) u_check_lane (
      .core_clk     (core_clk),
      .check_enable (check_enable),
      .instr        (d1_instr[BLOCK][32*SLOT +: 32]),
      .pc           (d1_pc[BLOCK]),
      .pred_taken   (d1_pred_taken[BLOCK]),
      .pred_slot    (d1_pred_slot[BLOCK]),
      .pred_target  (d1_pred_target[BLOCK]),
      .stack_top    (block_top[BLOCK]),
      .exit_stop    (exit_stop[lane]),
      .exit_pop     (exit_pop[lane]),
      .exit_push    (exit_push[lane]),
      .early_error  (early_error[lane]),
      .link_address (link_address[lane]),
      .lane_valid   (lane_valid[lane]),
      .lane_error   (lane_error[lane]),
      .lane_taken   (lane_taken[lane]),
      .lane_kind    (lane_kind[lane]),
      .lane_target  (lane_target[lane]),
      .lane_instr   (lane_instr[lane])
    );
  end

  dru_return_stack u_return_stack (
    .core_clk            (core_clk),
    .rst                 (rst),
    .d1_keep             (d1_keep),
    .exit_stop           (exit_stop),
    .exit_pop            (exit_pop),
    .exit_push           (exit_push),
    .early_error         (early_error[SLOTS-1:0]),
    .link_address        (link_address),
    .block_top           (block_top),
    .stack_restore_valid (stack_restore_valid),
    .stack_restore_ptr   (stack_restore_ptr),
    .stack_restore_top   (stack_restore_top),
    .stack_restore_base_ptr (stack_restore_base_ptr),
    .stack_restore_base_top (stack_restore_base_top),
    .stack_peek_ptr      (stack_peek_ptr),
    .stack_peek_data     (stack_peek_data)
  );

  dru_slot_select u_slot_select (
    .core_clk      (core_clk),
    .rst           (rst),
    .flush_valid   (flush_valid),
    .flush_qidx    (winner_qidx),
    .flush_slot    (winner_slot),
    .age_base      (age_base),
    .d1_keep       (d1_keep),
    .d1_qidx       (d1_qidx),
    .d1_pc         (d1_pc),
    .d1_pred_taken (d1_pred_taken),
    .lane_valid    (lane_valid),
    .lane_error    (lane_error),
    .lane_taken    (lane_taken),
    .lane_kind     (lane_kind),
    .lane_target   (lane_target),
    .lane_instr    (lane_instr),
    .hist_valid    (hist_valid),
    .hist_taken    (hist_taken),
    .dcand_valid   (dcand_valid),
    .dcand_qidx    (dcand_qidx),
    .dcand_slot    (dcand_slot),
    .dcand_target  (dcand_target),
    .dcand_taken   (dcand_taken),
    .dcand_kind    (dcand_kind),
    .pair_valid    (pair_valid),
    .pair_instr    (pair_instr),
    .pair_mask     (pair_mask),
    .pair_pc       (pair_pc),
    .pair_qidx     (pair_qidx)
  );

  dru_decode_out u_decode_out (
    .core_clk        (core_clk),
    .rst             (rst),
    .flush_valid     (flush_valid),
    .flush_qidx      (winner_qidx),
    .flush_slot      (winner_slot),
    .age_base        (age_base),
    .pair_valid      (pair_valid),
    .pair_instr      (pair_instr),
    .pair_mask       (pair_mask),
    .pair_pc         (pair_pc),
    .pair_qidx       (pair_qidx),
    .east_count_next (east_count_next),
    .decode_valid    (decode_valid),
    .decode_ready    (decode_ready),
    .decode_instr    (decode_instr),
    .decode_mask     (decode_mask),
    .decode_pc       (decode_pc),
    .decode_qidx     (decode_qidx)
  );

  // ===========================================================================
  // Redirects
  // ===========================================================================

  dru_exec_in u_exec_in (
    .clk                (core_clk),
    .rst                (rst),
    .exec_valid         (exec_valid),
    .exec_ready         (exec_ready),
    .exec_qidx          (exec_qidx),
    .exec_slot          (exec_slot),
    .exec_taken         (exec_taken),
    .exec_target        (exec_target),
    .exec_kind          (exec_kind),
    .commit_valid       (commit_valid),
    .commit_ready       (commit_ready),
    .commit_qidx        (commit_qidx),
    .port_valid         (port_valid),
    .port_qidx          (port_qidx),
    .port_slot          (port_slot),
    .port_taken         (port_taken),
    .port_target        (port_target),
    .port_kind          (port_kind),
    .port_distance      (port_distance),
    .port_distance_prev (port_distance_prev),
    .commit_ptr         (commit_ptr),
    .age_base           (age_base)
  );

  dru_redirect_arb u_redirect_arb (
    .clk                 (core_clk),
    .rst                 (rst),
    .age_base            (age_base),
    .dcand_valid         (dcand_valid),
    .dcand_qidx          (dcand_qidx),
    .dcand_slot          (dcand_slot),
    .dcand_target        (dcand_target),
    .dcand_taken         (dcand_taken),
    .dcand_kind          (dcand_kind),
    .port_valid          (port_valid),
    .port_qidx           (port_qidx),
    .port_slot           (port_slot),
    .port_taken          (port_taken),
    .port_target         (port_target),
    .port_kind           (port_kind),
    .port_distance       (port_distance),
    .port_distance_prev  (port_distance_prev),
    .check_in_queue      (check_in_queue),
    .check_decoded       (check_decoded),
    .check_recorded      (check_recorded),
    .check_slot          (check_slot),
    .check_by_exec       (check_by_exec),
    .redirect_fire       (redirect_fire),
    .redirect_from_exec  (redirect_from_exec),
    .winner_valid        (winner_valid),
    .winner_qidx         (winner_qidx),
    .winner_slot         (winner_slot),
    .winner_source       (winner_source),
    .winner_target       (winner_target),
    .winner_taken        (winner_taken),
    .winner_kind         (winner_kind),
    .winner_late         (winner_late),
    .flush_valid         (flush_valid),
    .path_hold           (path_hold),
    .event_count_decode  (event_count_decode),
    .event_count_exec    (event_count_exec),
    .event_count_dropped (event_count_dropped)
  );

  assign decode_flush_valid = flush_valid & ~rst;
  assign decode_flush_qidx  = winner_qidx;
  assign decode_flush_slot  = winner_slot;

  dru_redirect_out u_redirect_out (
    .clk                 (core_clk),
    .rst                 (rst),
    .flush_valid         (flush_valid),
    .winner_qidx         (winner_qidx),
    .winner_slot         (winner_slot),
    .winner_source       (winner_source),
    .winner_target       (winner_target),
    .winner_taken        (winner_taken),
    .winner_kind         (winner_kind),
    .redirect_valid      (redirect_valid),
    .redirect_ready      (redirect_ready),
    .redirect_target     (redirect_target),
    .redirect_qidx       (redirect_qidx),
    .redirect_slot       (redirect_slot),
    .redirect_source     (redirect_source),
    .redirect_fire       (redirect_fire),
    .redirect_from_exec  (redirect_from_exec),
    .block_start_base    (block_start_base),
    .block_pred_target   (block_pred_target),
    .block_snap          (block_snap),
    .repair_start        (repair_start),
    .repair_taken        (repair_taken),
    .repair_ptr          (repair_ptr),
    .stack_restore_valid (stack_restore_valid),
    .stack_restore_ptr   (stack_restore_ptr),
    .stack_restore_top   (stack_restore_top),
    .stack_restore_base_ptr (stack_restore_base_ptr),
    .stack_restore_base_top (stack_restore_base_top),
    .stack_peek_ptr      (stack_peek_ptr),
    .stack_peek_data     (stack_peek_data),
    .repair_valid        (repair_valid),
    .repair_ready        (repair_ready),
    .repair_qidx         (repair_qidx),
    .repair_slot         (repair_slot),
    .repair_stack_ptr    (repair_stack_ptr),
    .repair_stack_top    (repair_stack_top),
    .repair_pred_target  (repair_pred_target)
  );

  // ===========================================================================
  // Fetch-target queue and history
  // ===========================================================================

  dru_ftq u_ftq (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .enq_valid          (enq_valid),
    .enq_ready          (enq_ready),
    .enq_startpc        (enq_startpc),
    .enq_target         (enq_target),
    .enq_snap           (enq_snap),
    .enq_meta0          (enq_meta0),
    .enq_meta1          (enq_meta1),
    .path_hold          (path_hold),
    .flush_valid        (flush_valid),
    .winner_valid       (winner_valid),
    .winner_qidx        (winner_qidx),
    .winner_slot        (winner_slot),
    .winner_taken       (winner_taken),
    .winner_from_exec   (winner_source != SOURCE_DECODE),
    .winner_late        (winner_late),
    .commit_ptr         (commit_ptr),
    .decode_fire        (decode_valid & decode_ready),
    .decode_qidx        (decode_qidx),
    .d1_valid           (d1_valid),
    .d1_qidx            (d1_qidx),
    .d2_hist_ptr        (hist_ptr),
    .check_qidx         (port_qidx),
    .check_in_queue     (check_in_queue),
    .check_decoded      (check_decoded),
    .check_recorded     (check_recorded),
    .check_slot         (check_slot),
    .check_by_exec      (check_by_exec),
    .redirect_fire      (redirect_fire),
    .redirect_bank      (redirect_qidx[0]),
    .repair_start_base  (block_start_base),
    .repair_pred_target (block_pred_target),
    .repair_snap        (block_snap),
    .update_valid       (update_valid),
    .update_ready       (update_ready),
    .update_qidx        (update_qidx),
    .update_startpc     (update_startpc),
    .update_target      (update_target),
    .update_snap        (update_snap),
    .update_meta0       (update_meta0),
    .update_meta1       (update_meta1),
    .update_mispredict  (update_mispredict),
    .update_exit_slot   (update_exit_slot),
    .update_exit_taken  (update_exit_taken)
  );

  dru_history u_history (
    .clk              (core_clk),
    .rst              (rst),
    .hist_valid       (hist_valid),
    .hist_taken       (hist_taken),
    .hist_ptr         (hist_ptr),
    .repair_start     (repair_start),
    .repair_taken     (repair_taken),
    .repair_ptr       (repair_ptr),
    .repair_hist_ptr  (repair_hist_ptr),
    .repair_hist_bits (repair_hist_bits)
  );

  // ===========================================================================
  // Registers
  // ===========================================================================

  dru_axi_regs u_axi_regs (
    .axi_clk             (axi_clk),
    .axi_rst             (axi_rst),
    .core_rst            (rst),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .event_count_decode  (event_count_decode),
    .event_count_exec    (event_count_exec),
    .event_count_dropped (event_count_dropped),
    .check_enable        (check_enable)
  );

endmodule
