bind dm_tile clock_probe u_clock_probe (.clk (clk), .hclk (1'b0));
