// ===========================================================================
// dru_reset_sync.sv : reset synchronizer for one clock domain
// ===========================================================================

module dru_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic release_n;
  logic settled_n;
  logic reset_stage;

  // Asynchronous assertion
  // The first cell clears and the second sets on the pin, so settled_n
  // falls at once and rises at the second edge after release without an
  // inverter between the QN outputs.
  DFFASRHQNx1_ASAP7_75t_R u_release (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (release_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_settle (
    .CLK    (clk),
    .D      (release_n),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (settled_n)
  );

  // Synchronous assertion
  always_ff @(posedge clk) begin
    reset_stage <= ~settled_n;
    rst         <= reset_stage;
  end

endmodule
