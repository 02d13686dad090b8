module dddc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // the kit's gate is instantiated because synthesis maps a latch and an AND gate to
  // plain cells, which the tree builder and the gate-level simulation do not treat as a gate
  ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
