// the top's scan chains: 16, or as many as the build gives
`ifndef DM_CHAINS
`define DM_CHAINS 16
`endif

`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 6;
  localparam int SETTLE_CYCLES = 3;
  localparam int WATCH_CYCLES = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;

  logic        out_valid;
  logic [31:0] out_labels;
  logic [2:0]  out_cand;
  logic        out_none;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [`DM_CHAINS-1:0] scan_out;

  int          errors = 0;
  bit          watching = 1'b0;
  string       phase = "reset";

  always #0.5 clk = ~clk;
  always #1.0 hclk = ~hclk;

  // idle inputs, scan off
  gokarna_dm dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .in_valid   (1'b0),
    .in_index   (24'd0),
    .out_valid  (out_valid),
    .out_labels (out_labels),
    .out_cand   (out_cand),
    .out_none   (out_none),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'b010),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .scan_in    (`DM_CHAINS'(0)),
    .scan_out   (scan_out)
  );

  // compute outputs, sampled midway between clk edges
  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown({out_valid, out_none})) begin
        $error("%s: out_valid %b out_none %b at %t", phase, out_valid, out_none, $time);
        errors++;
      end
      if (out_valid !== 1'b1 && (out_labels !== 32'd0 || out_cand !== 3'd0)) begin
        $error("%s: out_labels %h out_cand %b while out_valid is %b at %t", phase, out_labels, out_cand,
               out_valid, $time);
        errors++;
      end
    end
  end

  // fabric outputs, sampled midway between hclk edges
  always @(negedge hclk) begin
    if (watching && $isunknown({hreadyout, hresp})) begin
      $error("%s: hreadyout %b hresp %b at %t", phase, hreadyout, hresp, $time);
      errors++;
    end
  end

  // both resets from power-up, released together away from either clock edge
  initial begin
    $timeformat(-9, 2, " ns", 0);
    repeat (SETTLE_CYCLES) @(posedge hclk);
    watching = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge hclk);
    @(negedge clk);
    #0.25;
    rst_n = 1'b1;
    hresetn = 1'b1;
    phase = "after release";
    repeat (WATCH_CYCLES) @(posedge clk);
    @(negedge hclk);
    #0.1;
    if (errors == 0) begin
      $display("PASS reset_x: no unknown control output from %0d edges into reset to %0d clk cycles after release",
               SETTLE_CYCLES, WATCH_CYCLES);
    end else begin
      $display("FAIL reset_x: %0d unknown or nonzero control outputs", errors);
    end
    $finish;
  end

endmodule
