// ===========================================================================
// dru_bench_cells.sv : bench model of the kit's set/reset flop
// ===========================================================================

`timescale 1ns/1ps

// The kit's model of this cell is a zero-delay UDP, which the simulator
// updates in the same step as the clock edge. The two cells chained in the
// reset synchronizer then race, and reset is released early. This model
// follows the cell's Liberty ff group with nonblocking updates. It takes the
// place of the kit's module of the same name, and every other cell still
// comes from the kit.
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  // Clear on !SETN and preset on !RESETN, with QN low when both are active
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN)        QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else              QN <= !D;
  end

endmodule
