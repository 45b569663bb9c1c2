`ifdef SYNTHESIS
// the flip-flop of the cell library, declared for the register copies
(* blackbox *)
module TRELLIS_FF #(
  parameter GSR    = "ENABLED",
  parameter CEMUX  = "1",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter SRMODE = "LSR_OVER_CE",
  parameter REGSET = "RESET"
) (
  input  logic CLK,
  input  logic LSR,
  input  logic CE,
  input  logic DI,
  input  logic M,
  output logic Q
);
endmodule
`endif

// Copies of one register, each for one group of loads. Synthesis merges
// identical inferred flip-flops, so the copies are library cells.
module copy_ff #(
  parameter int   COPIES = 2,
  parameter logic INIT   = 1'b0
) (
  input  logic              clk,
  input  logic              d,
  output logic [COPIES-1:0] q
);

  for (genvar i = 0; i < COPIES; i++) begin : copy
`ifdef SYNTHESIS
    TRELLIS_FF #(
      .GSR    ("DISABLED"),
      .CEMUX  ("1"),
      .CLKMUX ("CLK"),
      .LSRMUX ("LSR"),
      .SRMODE ("LSR_OVER_CE"),
      .REGSET (INIT ? "SET" : "RESET")
    ) register (
      .CLK (clk),
      .LSR (1'b0),
      .CE  (1'b1),
      .DI  (d),
      .Q   (q[i])
    );
`else
    initial q[i] = INIT;

    always_ff @(posedge clk)
      q[i] <= d;
`endif
  end

endmodule
