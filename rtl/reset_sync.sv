module reset_sync #(
  parameter int STAGES = 3,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              request,
  output logic [COPIES-1:0] rst
);

  // starts in reset after configuration, so the domain needs no power-on pulse
  (* async_reg = "true" *) logic [STAGES-2:0] chain;

  initial chain = '1;

  always_ff @(posedge clk)
    chain <= {chain[STAGES-3:0], request};

  // the last stage is copied for loads spread over the die
  copy_ff #(
    .COPIES (COPIES),
    .INIT   (1'b1)
  ) last (
    .clk (clk),
    .d   (chain[STAGES-2]),
    .q   (rst)
  );

endmodule
