// ===========================================================================
// dru_check_lane.sv : predecode and error check of one slot
// ===========================================================================

module dru_check_lane
  import dru_pkg::*;
#(
  parameter logic [2:0] SLOT = 3'd0
)(
  input  logic                     core_clk,
  input  logic [3:0]               check_enable,

  // Block in its port registers (D1)
  input  logic [31:0]              instr,
  input  logic [PC_W-1:0]          pc,
  input  logic                     pred_taken,
  input  logic [2:0]               pred_slot,
  input  logic [PC_W-1:0]          pred_target,
  input  logic [PC_W-1:0]          stack_top,

  // Exit operation (D1, from predecode)
  output logic                     exit_stop,
  output logic                     exit_pop,
  output logic                     exit_push,
  output logic                     early_error,
  output logic [PC_W-1:0]          link_address,

  // Lane registers (D2)
  output logic                     lane_valid,
  output logic                     lane_error,
  output logic                     lane_taken,
  output logic [1:0]               lane_kind,
  output logic [PC_W-1:0]          lane_target,
  output logic [31:0]              lane_instr
);

  // ---------------------------------------------------------------------------
  // Slot position
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0]  from_entry;
  logic [SLOTS-1:0]  through_predicted;
  logic              slot_valid;
  logic              slot_predicted;
  logic [PC_W-1:0]   word_address;

  assign from_entry        = {SLOTS{1'b1}} << pc[2:0];
  assign through_predicted = {SLOTS{1'b1}} >> ~pred_slot;
  assign slot_valid        = from_entry[SLOT] && (!pred_taken || through_predicted[SLOT]);
  assign slot_predicted    = pred_taken && (SLOT == pred_slot);
  assign word_address      = {pc[PC_W-1:3], SLOT};

  // ---------------------------------------------------------------------------
  // Predecode
  // ---------------------------------------------------------------------------

  logic [5:0]  opcode;
  logic [9:0]  extended;
  logic        link_bit;
  logic        absolute;
  logic        bo_always;
  logic        is_b;
  logic        is_bc;
  logic        is_bclr;
  logic        is_bcctr;
  logic        is_bctar;
  logic        is_branch;
  logic        is_direct;
  logic        unconditional;

  assign opcode    = instr[31:26];
  assign extended  = instr[10:1];
  assign link_bit  = instr[0];
  assign absolute  = instr[1];
  assign bo_always = instr[25] && instr[23];

  assign is_b          = (opcode == 6'd18);
  assign is_bc         = (opcode == 6'd16);
  assign is_bclr       = (opcode == 6'd19) && (extended == 10'd16);
  assign is_bcctr      = (opcode == 6'd19) && (extended == 10'd528);
  assign is_bctar      = (opcode == 6'd19) && (extended == 10'd560);
  assign is_branch     = is_b || is_bc || is_bclr || is_bcctr || is_bctar;
  assign is_direct     = is_b || is_bc;
  assign unconditional = is_b || ((is_bc || is_bclr) && bo_always);

  // ---------------------------------------------------------------------------
  // Direct target and link address
  // ---------------------------------------------------------------------------

  logic [PC_W-1:0]  displacement;
  logic [PC_W-1:0]  target_base;
  logic [PC_W-1:0]  direct_target;

  assign displacement  = is_b ? {{(PC_W-24){instr[25]}}, instr[25:2]}
                              : {{(PC_W-14){instr[15]}}, instr[15:2]};
  assign target_base   = absolute ? '0 : word_address;
  assign direct_target = target_base + displacement;

  // The target error tests A + B == C without waiting for the carry chain.
  // The sum matches exactly when every bit of A ^ B ^ C equals the carry that
  // A, B and C imply from the bit below.
  logic [PC_W-1:0]  target_sum;
  logic [PC_W-1:0]  target_carry;
  logic             target_match;

  assign target_sum   = target_base ^ displacement ^ pred_target;
  assign target_carry = ((target_base & displacement)
                         | ((target_base | displacement) & ~pred_target)) << 1;
  assign target_match = (target_sum == target_carry);

  // The last slot carries into the block base; the others only set the slot bits.
  if (SLOT == 3'd7) begin : g_link_carry
    assign link_address = {pc[PC_W-1:3] + 1'b1, 3'd0};
  end else begin : g_link_slot
    assign link_address = {pc[PC_W-1:3], SLOT + 3'd1};
  end

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  logic  error_unconditional;
  logic  error_target;
  logic  error_return;
  logic  error_not_branch;

  assign error_unconditional = check_enable[ERR_UNCOND] && slot_valid && unconditional
                               && !slot_predicted;
  assign error_target        = check_enable[ERR_TARGET] && slot_predicted && is_direct
                               && !target_match;
  assign error_return        = check_enable[ERR_RETURN] && slot_predicted && is_bclr
                               && (stack_top != pred_target);
  assign error_not_branch    = check_enable[ERR_NONBRANCH] && slot_predicted && !is_branch;

  // ---------------------------------------------------------------------------
  // Exit operation
  // ---------------------------------------------------------------------------

  assign exit_stop   = slot_predicted || error_unconditional;
  assign exit_pop    = is_bclr;
  assign exit_push   = is_branch && link_bit;
  assign early_error = error_unconditional || error_not_branch;

  // ---------------------------------------------------------------------------
  // Lane registers
  // ---------------------------------------------------------------------------

  logic [1:0]       kind;
  logic [PC_W-1:0]  redirect_target;

  always_comb begin
    kind = KIND_OTHER;
    if (is_bclr && link_bit) begin
      kind = KIND_RETURN_CALL;
    end else if (is_bclr) begin
      kind = KIND_RETURN;
    end else if (is_branch && link_bit) begin
      kind = KIND_CALL;
    end
  end

  always_comb begin
    if (is_bclr) begin
      redirect_target = stack_top;
    end else if (is_direct) begin
      redirect_target = direct_target;
    end else begin
      redirect_target = link_address;
    end
  end

  always_ff @(posedge core_clk) begin
    lane_valid  <= slot_valid;
    lane_error  <= error_unconditional || error_target || error_return || error_not_branch;
    lane_taken  <= is_branch;
    lane_kind   <= kind;
    lane_target <= redirect_target;
    lane_instr  <= instr;
  end

endmodule
