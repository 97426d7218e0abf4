// ===========================================================================
// xprop_reset_tb.sv : no unknown control output after reset
// ===========================================================================

`timescale 1ns/1ps

module xprop_reset_tb;

  `include "dru_ports.svh"

  pistachio_dru dut (.*);

  localparam logic [31:0] NOP    = 32'h6000_0000;
  localparam logic [31:0] BRANCH = 32'h4800_0010;

  // Blocks that one fetch or enqueue transfer carries
`ifdef DRU_LANES_8
  localparam int LANES  = 8;
`else
  localparam int LANES  = 16;
`endif
  localparam int BLOCKS = LANES / 8;

  int reset_edges = 2;
  int run_cycles  = 200;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // The core_clk period comes from the flow grade (+period_ns), as in the
  // testbench. axi_clk rises with every other core_clk rising edge.
  real period_ns;
  real high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $fatal(1, "XPROP FAIL: no +period_ns given");
    end
    high_ns  = period_ns / 2.0;
    core_clk = 0;
    axi_clk  = 0;
    forever begin
      #(period_ns - high_ns);
      core_clk = 1;
      axi_clk  = ~axi_clk;
      #(high_ns);
      core_clk = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset state of each domain
  // ---------------------------------------------------------------------------

  // A domain leaves reset on the fourth rising edge of its clock after its
  // pin rises, and its outputs are checked from that edge on.
  int   core_edges_since_release = -1;
  int   axi_edges_since_release  = -1;
  logic core_out_of_reset = 0;
  logic axi_out_of_reset  = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && core_edges_since_release >= 0) begin
      core_edges_since_release++;
    end
    core_out_of_reset = core_edges_since_release >= 4;
  end

  always @(posedge axi_clk) begin
    if (axi_rst_n === 1'b1 && axi_edges_since_release >= 0) begin
      axi_edges_since_release++;
    end
    axi_out_of_reset = axi_edges_since_release >= 4;
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------

  localparam int CORE = 0;
  localparam int AXI  = 1;

  int cycles   [2] = '{0, 0};
  int samples  [2] = '{0, 0};
  int unknowns [2] = '{0, 0};

  function automatic int outputs(int domain);
    return cycles[domain] == 0 ? 0 : samples[domain] / cycles[domain];
  endfunction

  function automatic void check(string name, logic value, int domain);
    samples[domain]++;
    if ($isunknown(value)) begin
      unknowns[domain]++;
      if (unknowns[CORE] + unknowns[AXI] <= 20) begin
        $display("FAIL: %s is %b at %t", name, value, $realtime);
      end
    end
  endfunction

  // Outputs are read a fifth of a core period after the falling edge, once
  // the inputs driven on that edge have settled.
  always @(negedge core_clk) begin
    #(period_ns / 5.0);
    if (core_out_of_reset) begin
      cycles[CORE]++;
      check("fetch0_ready",       fetch0_ready,       CORE);
      check("enq0_ready",         enq0_ready,         CORE);
      check("redirect_valid",     redirect_valid,     CORE);
      check("repair_valid",       repair_valid,       CORE);
      check("update0_valid",      update0_valid,      CORE);
      check("exec0_ready",        exec0_ready,        CORE);
      check("exec1_ready",        exec1_ready,        CORE);
      check("exec2_ready",        exec2_ready,        CORE);
      check("exec3_ready",        exec3_ready,        CORE);
      check("commit_ready",       commit_ready,       CORE);
      check("decode0_valid",      decode0_valid,      CORE);
      check("decode_flush_valid", decode_flush_valid, CORE);
`ifndef DRU_LANES_8
      check("fetch1_ready",       fetch1_ready,       CORE);
      check("enq1_ready",         enq1_ready,         CORE);
      check("update1_valid",      update1_valid,      CORE);
      check("decode1_valid",      decode1_valid,      CORE);
`endif
    end
    if (axi_out_of_reset) begin
      cycles[AXI]++;
      check("s_axi_awready", s_axi_awready, AXI);
      check("s_axi_wready",  s_axi_wready,  AXI);
      check("s_axi_bvalid",  s_axi_bvalid,  AXI);
      check("s_axi_arready", s_axi_arready, AXI);
      check("s_axi_rvalid",  s_axi_rvalid,  AXI);
    end
  end

  // A transfer that is never accepted would hold the run without a verdict,
  // so it ends after a bound of core cycles.
  localparam int TIME_OUT_CYCLES = 2000;

  initial begin
    #1;
    repeat (run_cycles + TIME_OUT_CYCLES) @(posedge core_clk);
    $display("XPROP FAIL: the run did not end within %0d core cycles", run_cycles + TIME_OUT_CYCLES);
    $error("four-state reset failed");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Falling core_clk edge just before a rising axi_clk edge
  task automatic before_axi_edge();
    do @(negedge core_clk); while (axi_clk !== 1'b0);
  endtask

  function automatic logic [46:0] block_pc(int index);
    return 47'({20'h00100 + index, 3'b000});
  endfunction

  // Block 1 holds an unconditional branch that was not predicted, which
  // decode must redirect.
  function automatic logic [255:0] block_instr(int index);
    logic [255:0] instr = {8{NOP}};
    if (index == 1) begin
      instr[32*3 +: 32] = BRANCH;
    end
    return instr;
  endfunction

`ifdef DRU_LANES_8
  wire enq_accepted   = enq0_ready === 1'b1;
  wire fetch_accepted = fetch0_ready === 1'b1;
`else
  wire enq_accepted   = enq0_ready === 1'b1 && enq1_ready === 1'b1;
  wire fetch_accepted = fetch0_ready === 1'b1 && fetch1_ready === 1'b1;
`endif

  // Blocks first to first + BLOCKS - 1, one on each enqueue port
  task automatic enqueue_blocks(int first);
    enq0_valid   = 1;
    enq0_startpc = 64'(block_pc(first));
    enq0_target  = 64'(block_pc(first + 1));
    enq0_snap    = 64'(first);
    enq0_meta0   = 64'(first);
    enq0_meta1   = 64'(first);
`ifndef DRU_LANES_8
    enq1_valid   = 1;
    enq1_startpc = 64'(block_pc(first + 1));
    enq1_target  = 64'(block_pc(first + 2));
    enq1_snap    = 64'(first + 1);
    enq1_meta0   = 64'(first + 1);
    enq1_meta1   = 64'(first + 1);
`endif
    #0.1;
    while (!enq_accepted) begin
      core_cycles(1);
      #0.1;
    end
    core_cycles(1);
    enq0_valid = 0;
`ifndef DRU_LANES_8
    enq1_valid = 0;
`endif
  endtask

  task automatic fetch_blocks(int first);
    fetch0_valid = 1;
    fetch0_qidx  = 8'(first);
    fetch0_pc    = block_pc(first);
    fetch0_instr = block_instr(first);
`ifndef DRU_LANES_8
    fetch1_valid = 1;
    fetch1_qidx  = 8'(first + 1);
    fetch1_pc    = block_pc(first + 1);
    fetch1_instr = block_instr(first + 1);
`endif
    #0.1;
    while (!fetch_accepted) begin
      core_cycles(1);
      #0.1;
    end
    core_cycles(1);
    fetch0_valid = 0;
`ifndef DRU_LANES_8
    fetch1_valid = 0;
`endif
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data);
    before_axi_edge();
    s_axi_awvalid = 1;
    s_axi_awaddr  = addr;
    s_axi_wvalid  = 1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    #0.1;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) begin
      before_axi_edge();
      #0.1;
    end
    @(posedge axi_clk);
    @(negedge core_clk);
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    repeat (3) before_axi_edge();
  endtask

  task automatic axi_read(logic [11:0] addr);
    before_axi_edge();
    s_axi_arvalid = 1;
    s_axi_araddr  = addr;
    #0.1;
    while (s_axi_arready !== 1'b1) begin
      before_axi_edge();
      #0.1;
    end
    @(posedge axi_clk);
    @(negedge core_clk);
    s_axi_arvalid = 0;
    repeat (3) before_axi_edge();
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("XPROP lanes %0d", LANES);
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("run_cycles=%d", run_cycles));

    // Known inputs, both resets asserted
    core_rst_n = 0;
    axi_rst_n  = 0;
    scan_en    = 0;
    scan_in    = '0;

    {fetch0_valid, fetch0_instr, fetch0_pc, fetch0_qidx} = '0;
    {fetch0_pred_taken, fetch0_pred_slot, fetch0_pred_target} = '0;
    {enq0_valid, enq0_startpc, enq0_target, enq0_snap, enq0_meta0, enq0_meta1} = '0;
    {exec0_valid, exec0_qidx, exec0_slot, exec0_taken, exec0_target, exec0_kind} = '0;
    {exec1_valid, exec1_qidx, exec1_slot, exec1_taken, exec1_target, exec1_kind} = '0;
    {exec2_valid, exec2_qidx, exec2_slot, exec2_taken, exec2_target, exec2_kind} = '0;
    {exec3_valid, exec3_qidx, exec3_slot, exec3_taken, exec3_target, exec3_kind} = '0;
    {commit_valid, commit_qidx} = '0;
    {s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb} = '0;
    {s_axi_arvalid, s_axi_araddr} = '0;
    {redirect_ready, repair_ready, update0_ready} = '1;
    {decode0_ready, s_axi_bready, s_axi_rready} = '1;
`ifndef DRU_LANES_8
    {fetch1_valid, fetch1_instr, fetch1_pc, fetch1_qidx} = '0;
    {fetch1_pred_taken, fetch1_pred_slot, fetch1_pred_target} = '0;
    {enq1_valid, enq1_startpc, enq1_target, enq1_snap, enq1_meta0, enq1_meta1} = '0;
    {update1_ready, decode1_ready} = '1;
`endif

    // Each pin is held low for the shortest time allowed, counted in edges
    // of its own clock, and rises in the low phase of core_clk.
    fork
      begin
        repeat (reset_edges) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1;
        core_edges_since_release = 0;
      end
      begin
        repeat (reset_edges) @(posedge axi_clk);
        @(negedge core_clk);
        axi_rst_n = 1;
        axi_edges_since_release = 0;
      end
    join
    wait (core_out_of_reset && axi_out_of_reset);
    core_cycles(1);

    // Traffic with known values
    fork
      begin
        for (int first = 0; first < 4; first += BLOCKS) begin
          enqueue_blocks(first);
        end
        for (int first = 0; first < 4; first += BLOCKS) begin
          fetch_blocks(first);
        end
        // The execute redirect cuts the queue after block 0, so the commit
        // pointer may then pass block 0 alone.
        core_cycles(4);
        exec0_valid  = 1;
        exec0_qidx   = 8'd0;
        exec0_slot   = 3'd5;
        exec0_taken  = 1;
        exec0_target = block_pc(40);
        core_cycles(1);
        exec0_valid  = 0;
        core_cycles(12);
        commit_valid = 1;
        commit_qidx  = 8'd1;
        core_cycles(1);
        commit_valid = 0;
      end
      begin
        axi_write(12'h004, 32'h0000_010F);
        axi_read(12'h004);
        axi_read(12'h014);
      end
    join
    core_cycles(run_cycles);

    $display("XPROP core outputs %0d samples %0d unknown %0d",
             outputs(CORE), samples[CORE], unknowns[CORE]);
    $display("XPROP axi outputs %0d samples %0d unknown %0d",
             outputs(AXI), samples[AXI], unknowns[AXI]);
    if (samples[CORE] == 0 || samples[AXI] == 0) begin
      $display("XPROP FAIL: a domain never left reset");
      $error("four-state reset failed");
    end else if (unknowns[CORE] + unknowns[AXI] != 0) begin
      $display("XPROP FAIL: %0d unknown control outputs", unknowns[CORE] + unknowns[AXI]);
      $error("four-state reset failed");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
