`timescale 1ns/1ps

module clock_probe (
  input logic clk,
  input logic hclk
);

  realtime clk_last;
  realtime clk_least;
  realtime hclk_last;
  realtime hclk_least;

  initial begin
    clk_last = -1.0;
    clk_least = 0.0;
    hclk_last = -1.0;
    hclk_least = 0.0;
  end

  // shortest period seen, since the scan run slows both clocks down for its shift
  always @(posedge clk) begin
    if (clk_last >= 0.0 && (clk_least == 0.0 || $realtime - clk_last < clk_least))
      clk_least = $realtime - clk_last;
    clk_last = $realtime;
  end

  always @(posedge hclk) begin
    if (hclk_last >= 0.0 && (hclk_least == 0.0 || $realtime - hclk_last < hclk_least))
      hclk_least = $realtime - hclk_last;
    hclk_last = $realtime;
  end

  final
    $display("CLOCKS %m: clk period %0.3f ns, hclk period %0.3f ns", clk_least, hclk_least);

endmodule
