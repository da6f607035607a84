// the top's scan chains: 16, or as many as the build gives
`ifndef DM_CHAINS
`define DM_CHAINS 16
`endif

`timescale 1ns/1ps

module shift_tb;

  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [`DM_CHAINS-1:0] scan_in = '0;
  logic [`DM_CHAINS-1:0] scan_out;
  logic out_valid;
  logic [31:0] out_labels;
  logic [2:0] out_cand;
  logic out_none;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  int fill_cycles;
  int measure_cycles;
`ifdef DM_WORD_LIBRARY
  logic [63:0] library_image [128];
`endif

  // the tester holds the functional ports still and runs both clocks at the shift rate
  gokarna_dm dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .hclk       (clk),
    .hresetn    (1'b1),
    .in_valid   (1'b0),
    .in_index   (24'd0),
    .out_valid  (out_valid),
    .out_labels (out_labels),
    .out_cand   (out_cand),
    .out_none   (out_none),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    // the fill must be longer than the longest chain, 2172 flops
    if (!$value$plusargs("fill_cycles=%d", fill_cycles))
      fill_cycles = 2400;
    if (!$value$plusargs("measure_cycles=%d", measure_cycles))
      measure_cycles = 2000;

    // The SRAMs are loaded with the library as after a bus load, so that the reads that the random state starts
    // return data. The names are those of the routed netlist. DM_WORD_LIBRARY is a top whose memories hold one
    // 32-bit word of an entry per address, the low word first.
`ifdef DM_WORD_LIBRARY
    $readmemh("tests/cases/library.hex", library_image);
    foreach (library_image[entry]) begin
      for (int half = 0; half < 2; half++) begin
        dut.\u_lib_0.u_ram .mem[2 * entry + half] = library_image[entry][32 * half +: 32];
        dut.\u_lib_1.u_ram .mem[2 * entry + half] = library_image[entry][32 * half +: 32];
      end
    end
`else
    $readmemh("tests/cases/library.hex", dut.\u_lib_0.u_ram .mem);
    $readmemh("tests/cases/library.hex", dut.\u_lib_1.u_ram .mem);
`endif

    $display("run shift, %0d fill and %0d measured cycles at %0.1f ns", fill_cycles, measure_cycles, PERIOD_NS);
    $display("FIGURE load_from_ns %0d", longint'(fill_cycles * PERIOD_NS));
    $display("FIGURE load_to_ns %0d", longint'((fill_cycles + measure_cycles) * PERIOD_NS));

    // scan_in changes at the falling edge. Every flop starts unknown, so a known scan_out after the fill shows
    // that the random fill has reached the end of every chain.
    for (int cycle = 1; cycle <= fill_cycles + measure_cycles; cycle++) begin
      @(negedge clk);
      if (cycle > fill_cycles && $isunknown(scan_out)) begin
        $display("scan_out %b unknown at cycle %0d", scan_out, cycle);
        $display("BENCH FAIL");
        $finish;
      end
      scan_in = `DM_CHAINS'($urandom);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
