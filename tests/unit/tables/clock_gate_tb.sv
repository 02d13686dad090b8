`timescale 1ps / 1ps

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic [7:0] source = '0;
  logic [7:0] sink = '0;
  logic [7:0] expected;
  int errors = 0;

  always #444 clk = ~clk;

  dddc_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge clk) begin
    source <= source + 8'd1;
  end

  // the gated flop must take the value from before the edge
  always_ff @(posedge gated_clk) begin
    sink <= source;
  end

  initial begin
    repeat (3) @(negedge clk);
    enable = 1'b1;
    for (int i = 0; i < 5; i++) begin
      @(negedge clk);
      if (sink != source - 8'd1) begin
        errors++;
        $display("enabled: sink %0d source %0d", sink, source);
      end
    end
    enable = 1'b0;
    @(negedge clk);
    expected = sink;
    repeat (4) @(negedge clk);
    if (sink != expected) begin
      errors++;
      $display("disabled: sink moved to %0d", sink);
    end
    test_enable = 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (sink != source - 8'd1) begin
      errors++;
      $display("test enable: sink %0d source %0d", sink, source);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
