// ===========================================================================
// dru_ports.svh : every port of the block as a signal
// ===========================================================================

// Clocks, resets and scan
logic          core_clk;
logic          axi_clk;
logic          core_rst_n;
logic          axi_rst_n;
logic          scan_en;
logic [15:0]   scan_in;
logic [15:0]   scan_out;

// North: fetch bundles
logic          fetch0_valid;
logic          fetch0_ready;
logic [255:0]  fetch0_instr;
logic [46:0]   fetch0_pc;
logic [7:0]    fetch0_qidx;
logic          fetch0_pred_taken;
logic [2:0]    fetch0_pred_slot;
logic [46:0]   fetch0_pred_target;

// West: predictor enqueue
logic          enq0_valid;
logic          enq0_ready;
logic [63:0]   enq0_startpc;
logic [63:0]   enq0_target;
logic [63:0]   enq0_snap;
logic [63:0]   enq0_meta0;
logic [63:0]   enq0_meta1;

// West: redirect and repair
logic          redirect_valid;
logic          redirect_ready;
logic [46:0]   redirect_target;
logic [7:0]    redirect_qidx;
logic [2:0]    redirect_slot;
logic [2:0]    redirect_source;
logic          repair_valid;
logic          repair_ready;
logic [7:0]    repair_qidx;
logic [2:0]    repair_slot;
logic [9:0]    repair_hist_ptr;
logic [63:0]   repair_hist_bits;
logic [4:0]    repair_stack_ptr;
logic [46:0]   repair_stack_top;
logic [46:0]   repair_pred_target;

// West: predictor update
logic          update0_valid;
logic          update0_ready;
logic [7:0]    update0_qidx;
logic [63:0]   update0_startpc;
logic [63:0]   update0_target;
logic [63:0]   update0_snap;
logic [63:0]   update0_meta0;
logic [63:0]   update0_meta1;
logic          update0_mispredict;
logic [2:0]    update0_exit_slot;
logic          update0_exit_taken;

// South: execute redirects and commit
logic          exec0_valid,  exec1_valid,  exec2_valid,  exec3_valid;
logic          exec0_ready,  exec1_ready,  exec2_ready,  exec3_ready;
logic [7:0]    exec0_qidx,   exec1_qidx,   exec2_qidx,   exec3_qidx;
logic [2:0]    exec0_slot,   exec1_slot,   exec2_slot,   exec3_slot;
logic          exec0_taken,  exec1_taken,  exec2_taken,  exec3_taken;
logic [46:0]   exec0_target, exec1_target, exec2_target, exec3_target;
logic [1:0]    exec0_kind,   exec1_kind,   exec2_kind,   exec3_kind;
logic          commit_valid;
logic          commit_ready;
logic [7:0]    commit_qidx;

// South: AXI4-Lite
logic          s_axi_awvalid;
logic          s_axi_awready;
logic [11:0]   s_axi_awaddr;
logic          s_axi_wvalid;
logic          s_axi_wready;
logic [31:0]   s_axi_wdata;
logic [3:0]    s_axi_wstrb;
logic          s_axi_bvalid;
logic          s_axi_bready;
logic [1:0]    s_axi_bresp;
logic          s_axi_arvalid;
logic          s_axi_arready;
logic [11:0]   s_axi_araddr;
logic          s_axi_rvalid;
logic          s_axi_rready;
logic [31:0]   s_axi_rdata;
logic [1:0]    s_axi_rresp;

// East: checked bundles to decode
logic          decode0_valid;
logic          decode0_ready;
logic [255:0]  decode0_instr;
logic [7:0]    decode0_mask;
logic [46:0]   decode0_pc;
logic [7:0]    decode0_qidx;
logic          decode_flush_valid;
logic [7:0]    decode_flush_qidx;
logic [2:0]    decode_flush_slot;

// Port 1 of each pair, which the 8-lane build does not have
`ifndef DRU_LANES_8
logic          fetch1_valid;
logic          fetch1_ready;
logic [255:0]  fetch1_instr;
logic [46:0]   fetch1_pc;
logic [7:0]    fetch1_qidx;
logic          fetch1_pred_taken;
logic [2:0]    fetch1_pred_slot;
logic [46:0]   fetch1_pred_target;

logic          enq1_valid;
logic          enq1_ready;
logic [63:0]   enq1_startpc;
logic [63:0]   enq1_target;
logic [63:0]   enq1_snap;
logic [63:0]   enq1_meta0;
logic [63:0]   enq1_meta1;

logic          update1_valid;
logic          update1_ready;
logic [7:0]    update1_qidx;
logic [63:0]   update1_startpc;
logic [63:0]   update1_target;
logic [63:0]   update1_snap;
logic [63:0]   update1_meta0;
logic [63:0]   update1_meta1;
logic          update1_mispredict;
logic [2:0]    update1_exit_slot;
logic          update1_exit_taken;

logic          decode1_valid;
logic          decode1_ready;
logic [255:0]  decode1_instr;
logic [7:0]    decode1_mask;
logic [46:0]   decode1_pc;
logic [7:0]    decode1_qidx;
`endif
