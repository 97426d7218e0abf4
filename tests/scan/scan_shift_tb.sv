// ===========================================================================
// scan_shift_tb.sv : load and unload every scan chain
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "dru_ports.svh"

  pistachio_dru dut (.*);

  localparam int CHAINS     = 16;
  localparam int MAX_CYCLES = 4096;
  localparam realtime PERIOD = 10.0;

  int cycles = 1600;

  // ---------------------------------------------------------------------------
  // Shift mode
  // ---------------------------------------------------------------------------

  // Both clock ports carry the one shift clock, as the clock controller
  // bypasses the AXI divider while scan_en is high.
  logic shift_clk = 0;
  always #(PERIOD / 2) shift_clk = ~shift_clk;
  assign core_clk = shift_clk;
  assign axi_clk  = shift_clk;

  initial begin
    scan_en    = 1;
    scan_in    = 'x;
    core_rst_n = 1;
    axi_rst_n  = 1;

    {fetch0_valid, fetch0_instr, fetch0_pc, fetch0_qidx} = '0;
    {fetch0_pred_taken, fetch0_pred_slot, fetch0_pred_target} = '0;
    {enq0_valid, enq0_startpc, enq0_target, enq0_snap, enq0_meta0, enq0_meta1} = '0;
    {redirect_ready, repair_ready, update0_ready} = '0;
    {exec0_valid, exec0_qidx, exec0_slot, exec0_taken, exec0_target, exec0_kind} = '0;
    {exec1_valid, exec1_qidx, exec1_slot, exec1_taken, exec1_target, exec1_kind} = '0;
    {exec2_valid, exec2_qidx, exec2_slot, exec2_taken, exec2_target, exec2_kind} = '0;
    {exec3_valid, exec3_qidx, exec3_slot, exec3_taken, exec3_target, exec3_kind} = '0;
    {commit_valid, commit_qidx} = '0;
    {s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb} = '0;
    {s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_rready} = '0;
    decode0_ready = 0;
`ifndef DRU_LANES_8
    {fetch1_valid, fetch1_instr, fetch1_pc, fetch1_qidx} = '0;
    {fetch1_pred_taken, fetch1_pred_slot, fetch1_pred_target} = '0;
    {enq1_valid, enq1_startpc, enq1_target, enq1_snap, enq1_meta0, enq1_meta1} = '0;
    {update1_ready, decode1_ready} = '0;
`endif
  end

  // ---------------------------------------------------------------------------
  // Stimulus and response
  // ---------------------------------------------------------------------------

  // Each chain gets its own maximal-length 31-bit LFSR stream. No shifted
  // copy of such a stream matches it, so a wrong length shows as mismatches.
  logic [CHAINS-1:0] sent     [MAX_CYCLES];
  logic [CHAINS-1:0] received [MAX_CYCLES];
  logic [30:0]       lfsr     [CHAINS];

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    if (cycles > MAX_CYCLES - 1) begin
      $display("FAIL: +cycles=%0d is over %0d", cycles, MAX_CYCLES - 1);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1234_5678 ^ (31'h0135_79BD * (chain + 1));
    end

    // Inputs change on the falling edge, half a period from either rising
    // edge. Bit k goes in at rising edge k and scan_out is read in the low
    // phase after it. The rising edge before the first bit shifts in an
    // unknown, so the first known output still marks the chain's length.
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge shift_clk);
      if (edge_count > 1) begin
        received[edge_count - 1] = scan_out;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain]    = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        scan_in[chain] = lfsr[chain][0];
      end
      sent[edge_count] = scan_in;
    end
    @(negedge shift_clk);
    received[cycles] = scan_out;

    check_chains();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------

  // A chain of L stages shows bit k at scan_out after edge k + L - 1. Every
  // flop starts unknown, so the first known output gives L. Every output
  // from then on is compared with its bit, both as sent and inverted, which
  // covers the whole load and its unload when the run is over twice as long
  // as the chain. Exactly one of the two must match throughout.
  task automatic check_chains();
    int failed = 0;
    int flops  = 0;
    int bits   = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length   = 0;
      int    plain    = 0;
      int    inverted = 0;
      int    mismatches;
      string polarity;
      for (int edge_count = 1; edge_count <= cycles && length == 0; edge_count++) begin
        if (!$isunknown(received[edge_count][chain])) begin
          length = edge_count;
        end
      end
      if (length == 0 || 2 * length > cycles) begin
        $display("chain %2d  no known output in %0d edges, or the chain is too long  FAIL", chain, cycles);
        failed++;
        continue;
      end
      for (int edge_count = length; edge_count <= cycles; edge_count++) begin
        logic bit_in = sent[edge_count - length + 1][chain];
        if (received[edge_count][chain] !== bit_in) begin
          plain++;
        end
        if (received[edge_count][chain] !== ~bit_in) begin
          inverted++;
        end
      end
      polarity   = inverted == 0 ? "yes" : plain == 0 ? "no" : "mixed";
      mismatches = plain < inverted ? plain : inverted;
      $display("chain %2d  length %4d  inverting %-5s  bits %5d  mismatches %5d  %s",
               chain, length, polarity, cycles - length + 1, mismatches,
               mismatches == 0 ? "PASS" : "FAIL");
      if (mismatches != 0) begin
        failed++;
      end
      flops += length;
      bits  += cycles - length + 1;
    end
    $display("SCAN flops %0d", flops);
    $display("SCAN bits %0d", bits);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains", failed);
      $error("scan shift failed");
    end
  endtask

endmodule
