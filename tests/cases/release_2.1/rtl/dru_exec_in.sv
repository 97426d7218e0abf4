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
  output logic [3:0][QIDX_W-1:0] port_distance,
  output logic [3:0][QIDX_W-1:0] port_distance_prev,

  // Commit pointer and age base
  output logic [QIDX_W-1:0]      commit_ptr,
  output logic [QIDX_W-1:0]      age_base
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

  // Candidate distances
  // Each block is aged here from the base of the cycle in which it is a
  // candidate and from the base of its transfer cycle, so the arbiter needs
  // no subtractor. The second distance tells a redirect on an already
  // committed block from one that met the commit in the same cycle.
  //
  // Both distances from the new base are formed in parallel, one from the
  // commit pointer of this cycle and one from the held base, and
  // commit_valid only selects between them. The commit port thus meets one
  // multiplexer ahead of the register instead of the whole subtractor.
  logic [QIDX_W-1:0]  age_base_next;

  assign age_base_next = commit_valid ? commit_qidx - 1'b1 : age_base;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (exec_valid[port]) begin
        // exec_qidx - (commit_qidx - 1) when a commit transfers
        port_distance[port]      <= commit_valid ? exec_qidx[port] - commit_qidx + 1'b1
                                                 : exec_qidx[port] - age_base;
        port_distance_prev[port] <= exec_qidx[port] - age_base;
      end
    end
  end

  // Commit pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ptr <= '0;
      age_base   <= '1;
    end else begin
      if (commit_valid) begin
        commit_ptr <= commit_qidx;
        age_base   <= age_base_next;
      end
    end
  end

endmodule
