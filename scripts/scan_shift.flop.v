`timescale 1ns / 1ps

// Q follows 1 ns after the edge, so that a flop behind a clock gate or a tree buffer never takes its
// chain neighbour's new value, whatever order the simulator gives the edge's events.
module sg13g2_sdfrbp_1 (
  input  CLK,
  input  D,
  input  RESET_B,
  input  SCD,
  input  SCE,
  output Q,
  output Q_N
);

  reg state;

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= SCE ? SCD : D;
  end

  assign #1 Q = state;
  assign #1 Q_N = ~state;

endmodule
