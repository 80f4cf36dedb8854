// Formal only: the clock changes at every step of the solver, so no state can stand still.
module allier_clock_steps (
  input clk
);

  reg clk_before = 1'b1;

  always @($global_clock) clk_before <= clk;

  always @* assume (clk != clk_before);

endmodule
