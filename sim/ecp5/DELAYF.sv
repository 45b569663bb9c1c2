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

  // Edges wait in a queue with their due times, so every edge is kept when
  // the delay exceeds the bit time, where an intra-assignment delay lost
  // edges under Verilator.
  realtime due[$];
  logic    level[$];
  event    queued;

  initial Z = 1'b0;

  always @(A) begin
    due.push_back($realtime + tap * TAP_PS);
    level.push_back(A);
    -> queued;
  end

  always begin
    if (due.size() == 0)
      @(queued);
    if (due[0] > $realtime)
      #(due[0] - $realtime);
    Z = level[0];
    void'(due.pop_front());
    void'(level.pop_front());
  end

endmodule
