`timescale 1ps / 1ps

// TAP_PS is the nominal step of the input delay line (about 25 ps), a
// parameter of this model only. MOVE acts on its rising edge.
module DELAYF #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0,
  parameter int    TAP_PS    = 25
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  int tap;

  initial tap = DEL_VALUE;

  always @(negedge LOADN or posedge MOVE) begin
    if (!LOADN)
      tap <= DEL_VALUE;
    else if (!DIRECTION && tap < 127)
      tap <= tap + 1;
    else if (DIRECTION && tap > 0)
      tap <= tap - 1;
  end

  assign CFLAG = DIRECTION ? tap == 0 : tap == 127;

  // one process per edge keeps every edge when the delay exceeds the bit
  // time, where an intra-assignment delay lost edges in Verilator
  initial Z = 1'b0;

  always @(A)
    fork
      automatic logic value = A;
      automatic int   delay = tap * TAP_PS;
      begin
        #(delay);
        Z = value;
      end
    join_none

endmodule
