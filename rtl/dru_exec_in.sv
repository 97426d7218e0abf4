// ===========================================================================
// dru_exec_in.sv : execute redirect and commit port registers
// ===========================================================================

module dru_exec_in
  import dru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // South ports
  input  logic [3:0]             exec_valid,
  output logic                   exec_ready,
  input  logic [3:0][QIDX_W-1:0] exec_qidx,
  input  logic [3:0][2:0]        exec_slot,
  input  logic [3:0]             exec_taken,
  input  logic [3:0][PC_W-1:0]   exec_target,
  input  logic [3:0][1:0]        exec_kind,
  input  logic                   commit_valid,
  output logic                   commit_ready,
  input  logic [QIDX_W-1:0]      commit_qidx,

  // Registered candidates
  output logic [3:0]             port_valid,
  output logic [3:0][QIDX_W-1:0] port_qidx,
  output logic [3:0][2:0]        port_slot,
  output logic [3:0]             port_taken,
  output logic [3:0][PC_W-1:0]   port_target,
  output logic [3:0][1:0]        port_kind,

  // Commit pointer and age bases
  output logic [QIDX_W-1:0]      commit_ptr,
  output logic [QIDX_W-1:0]      age_base,
  output logic [QIDX_W-1:0]      age_base_prev
);

  assign exec_ready   = ~rst;
  assign commit_ready = ~rst;

  // Execute port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= '0;
    end else begin
      port_valid <= exec_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (exec_valid[port]) begin
        port_qidx[port]   <= exec_qidx[port];
        port_slot[port]   <= exec_slot[port];
        port_taken[port]  <= exec_taken[port];
        port_target[port] <= exec_target[port];
        port_kind[port]   <= exec_kind[port];
      end
    end
  end

  // Commit pointer
  // age_base_prev is the age base of the cycle in which the registered
  // candidates transferred, which tells a redirect on an already committed
  // block from one that met the commit in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ptr    <= '0;
      age_base      <= '1;
      age_base_prev <= '1;
    end else begin
      age_base_prev <= age_base;
      if (commit_valid) begin
        commit_ptr <= commit_qidx;
        age_base   <= commit_qidx - 1'b1;
      end
    end
  end

endmodule
