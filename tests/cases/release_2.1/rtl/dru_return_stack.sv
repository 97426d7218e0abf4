// ===========================================================================
// dru_return_stack.sv : speculative return stack in flops
// ===========================================================================

module dru_return_stack
  import dru_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 rst,

  // Exit operations of the blocks in D1
  input  logic [BLOCKS-1:0]                    d1_keep,
  input  logic [CHECK_LANES-1:0]               exit_stop,
  input  logic [CHECK_LANES-1:0]               exit_pop,
  input  logic [CHECK_LANES-1:0]               exit_push,
  input  logic [SLOTS-1:0]                     early_error,
  input  logic [CHECK_LANES-1:0][PC_W-1:0]     link_address,
  output logic [BLOCKS-1:0][PC_W-1:0]          block_top,

  // Restore after a redirect
  input  logic                                 stack_restore_valid,
  input  logic [STACK_PTR_W-1:0]               stack_restore_ptr,
  input  logic [PC_W-1:0]                      stack_restore_top,
  input  logic [STACK_PTR_W-1:0]               stack_restore_base_ptr,
  input  logic [PC_W-1:0]                      stack_restore_base_top,

  // Peek for repair
  input  logic [STACK_PTR_W-1:0]               stack_peek_ptr,
  output logic [PC_W-1:0]                      stack_peek_data
);

  logic [STACK_DEPTH-1:0][PC_W-1:0]  entry;
  logic [STACK_PTR_W-1:0]            pointer;

  // ---------------------------------------------------------------------------
  // Exit of each block
  // ---------------------------------------------------------------------------

  logic [BLOCKS-1:0]             exit_pops;
  logic [BLOCKS-1:0]             exit_pushes;
  logic [BLOCKS-1:0][PC_W-1:0]   exit_link;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_exit
    logic [SLOTS-1:0]  stop;
    logic [SLOTS-1:0]  first;

    assign stop           = exit_stop[b*SLOTS +: SLOTS];
    assign first          = stop & (~stop + 1'b1);
    assign exit_pops[b]   = |(first & exit_pop[b*SLOTS +: SLOTS]);
    assign exit_pushes[b] = |(first & exit_push[b*SLOTS +: SLOTS]);

    always_comb begin
      exit_link[b] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (first[s]) begin
          exit_link[b] = exit_link[b] | link_address[b*SLOTS+s];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Top seen by each block
  // ---------------------------------------------------------------------------

  assign block_top[0] = entry[pointer - 1'b1];

  // Block 1 sees block 0's exit, whether or not block 0 turns out to have an error.
  if (BLOCKS > 1) begin : g_second_top
    always_comb begin
      if (exit_pushes[0]) begin
        block_top[1] = exit_link[0];
      end else if (exit_pops[0]) begin
        block_top[1] = entry[pointer - STACK_PTR_W'(2)];
      end else begin
        block_top[1] = block_top[0];
      end
    end
  end

  assign stack_peek_data = entry[stack_peek_ptr];

  // ---------------------------------------------------------------------------
  // Update at the end of D1
  // ---------------------------------------------------------------------------

  // Block 1 is dropped when block 0 has an error. Only the errors known from
  // predecode are used here, to keep the adders off the update path; after a
  // target or return error the stack is restored before any younger block
  // that survives is checked.
  logic [BLOCKS-1:0]                 apply;
  logic [BLOCKS-1:0]                 push;
  logic [BLOCKS-1:0][STACK_PTR_W-1:0] push_index;
  logic [STACK_PTR_W-1:0]            pointer_next;
  logic [STACK_PTR_W-1:0]            restore_index;
  logic [STACK_PTR_W-1:0]            base_index;
  logic [PC_W-1:0]                   shared_data;

  always_comb begin
    apply = d1_keep;
    for (int b = 1; b < BLOCKS; b++) begin
      apply[b] = d1_keep[b] && !(|early_error);
    end
  end

  always_comb begin
    pointer_next = pointer;
    for (int b = 0; b < BLOCKS; b++) begin
      push[b]       = apply[b] && exit_pushes[b];
      push_index[b] = pointer_next - STACK_PTR_W'(apply[b] && exit_pops[b]);
      pointer_next  = push_index[b] + STACK_PTR_W'(push[b]);
    end
    if (stack_restore_valid) begin
      pointer_next = stack_restore_ptr;
    end
  end

  // Block 1's push is the only writer that differs per entry from the shared
  // value, so each entry needs a single 2:1 data mux.
  // A restore also puts back the snapshot's own top, which a wrong-path pop
  // and push may have overwritten; the repaired top wins where both land.
  assign restore_index = stack_restore_ptr - 1'b1;
  assign base_index    = stack_restore_base_ptr - 1'b1;
  assign shared_data   = stack_restore_valid ? stack_restore_top : exit_link[0];

  always_ff @(posedge core_clk) begin
    if (rst) begin
      pointer <= '0;
    end else begin
      pointer <= pointer_next;
    end
  end

  for (genvar i = 0; i < STACK_DEPTH; i++) begin : g_entry
    logic  restore_hit;
    logic  base_hit;
    logic  later_hit;
    logic  load;

    assign restore_hit = stack_restore_valid && (restore_index == STACK_PTR_W'(i));
    assign base_hit    = stack_restore_valid && (base_index == STACK_PTR_W'(i));
    assign later_hit   = !stack_restore_valid && (BLOCKS > 1) && push[BLOCKS-1]
                         && (push_index[BLOCKS-1] == STACK_PTR_W'(i));
    assign load        = stack_restore_valid ? (restore_hit || base_hit)
                         : (later_hit || (push[0] && push_index[0] == STACK_PTR_W'(i)));

    always_ff @(posedge core_clk) begin
      if (rst) begin
        entry[i] <= '0;
      end else if (load) begin
        entry[i] <= later_hit ? exit_link[BLOCKS-1]
                    : (base_hit && !restore_hit) ? stack_restore_base_top
                    : shared_data;
      end
    end
  end

endmodule
