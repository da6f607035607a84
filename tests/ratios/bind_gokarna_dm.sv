bind gokarna_dm clock_probe u_clock_probe (.clk (clk), .hclk (hclk));
