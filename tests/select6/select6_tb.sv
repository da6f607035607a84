`timescale 1ns/1ps

module select6_tb;

  localparam int CANDIDATES = 6;
  localparam int CHAINS = 2 * CANDIDATES;
  localparam int IMAGE_BITS = 44;
  localparam int SHIFTS = IMAGE_BITS / 2;
  localparam int LATENCY = 49;
  localparam int WAIT_LIMIT = LATENCY + 16;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_CASES = 4096;
  localparam int SHOWN_FAILURES = 12;
  localparam int KINDS = 5;
  localparam logic [3:0] END_KIND = 4'hf;

  typedef struct packed {
    logic [3:0]                             kind;
    logic [CANDIDATES-1:0][IMAGE_BITS-1:0] tiles;
    logic                                   none;
    logic [2:0]                             cand;
    logic [31:0]                            labels;
  } case_t;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;

  logic        in_valid = 1'b0;
  logic        out_valid;
  logic [31:0] out_labels;
  logic [2:0]  out_cand;
  logic        out_none;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

  case_t       cases [MAX_CASES];
  string       kind_names [KINDS] = '{"ties of two", "single winners", "all equal", "none valid", "random"};
  int          kind_cases [KINDS];
  int          kind_failures [KINDS];
  int          moved [8][8];
  int          failures = 0;
  int          other_failures = 0;
  int          count = 0;

  always #0.5 clk = ~clk;
  always #1.0 hclk = ~hclk;

  // The chains past tile 5 and every scan output are left open, so the same testbench takes the top with
  // 16 chains and release 1.5 with 12.
  gokarna_dm #(
    .CANDIDATES (CANDIDATES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .in_valid   (in_valid),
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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   ()
  );

  function automatic string outputs(logic none, logic [2:0] cand, logic [31:0] labels);
    return $sformatf("out_cand %0d out_labels %h out_none %b", cand, labels, none);
  endfunction

  // each tile through its two chains, chain 2k at bit 0 and chain 2k + 1 at bit 22 of tile k
  task automatic load(input logic [CANDIDATES-1:0][IMAGE_BITS-1:0] tiles);
    scan_en = 1'b1;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int tile = 0; tile < CANDIDATES; tile++) begin
        scan_in[2 * tile] = tiles[tile][shift];
        scan_in[2 * tile + 1] = tiles[tile][SHIFTS + shift];
      end
      @(negedge clk);
    end
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  task automatic fail_case(int number, case_t expected, string message);
    failures++;
    if (failures <= SHOWN_FAILURES) begin
      $display("check failed in select6: case %0d (%s): %s", number, kind_names[expected.kind], message);
    end
  endtask

  // one block, its result at the latency and nothing in the cycle after
  task automatic run_case(int number, case_t expected);
    int waited;
    load(expected.tiles);
    in_valid = 1'b1;
    @(negedge clk);
    in_valid = 1'b0;
    waited = 1;
    while (out_valid !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end

    kind_cases[expected.kind]++;
    if (out_valid !== 1'b1) begin
      kind_failures[expected.kind]++;
      other_failures++;
      fail_case(number, expected, $sformatf("no out_valid within %0d cycles", WAIT_LIMIT));
      return;
    end
    if (waited != LATENCY || $isunknown({out_none, out_cand, out_labels}) || out_none !== expected.none ||
        out_cand !== expected.cand || out_labels !== expected.labels) begin
      kind_failures[expected.kind]++;
      if (out_cand !== expected.cand && !$isunknown(out_cand)) begin
        moved[expected.cand][out_cand]++;
      end else begin
        other_failures++;
      end
      fail_case(number, expected, $sformatf("%s after %0d cycles, expected %s after %0d",
                                            outputs(out_none, out_cand, out_labels), waited,
                                            outputs(expected.none, expected.cand, expected.labels), LATENCY));
    end

    @(negedge clk);
    if (out_valid !== 1'b0 || out_labels !== 32'd0 || out_cand !== 3'd0 || out_none !== 1'b0) begin
      kind_failures[expected.kind]++;
      other_failures++;
      fail_case(number, expected, $sformatf("out_valid %b %s in the cycle after the result", out_valid,
                                            outputs(out_none, out_cand, out_labels)));
    end
  endtask

  initial begin
    string path;
    string summary;
    bit ended;

    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("cases=%s", path)) begin
      $display("FAIL select6: no +cases= file given");
      $finish;
    end
    $readmemh(path, cases);
    ended = 1'b0;
    while (count < MAX_CASES && !ended) begin
      if ($isunknown(cases[count])) begin
        $display("FAIL select6: record %0d of %s is missing or unreadable", count, path);
        $finish;
      end
      if (cases[count].kind == END_KIND) begin
        ended = 1'b1;
      end else if (cases[count].kind >= KINDS) begin
        $display("FAIL select6: record %0d of %s has kind %0d", count, path, cases[count].kind);
        $finish;
      end else begin
        count++;
      end
    end
    if (!ended || count == 0) begin
      $display("FAIL select6: %s holds no end record or no case", path);
      $finish;
    end

    // both resets, released midway between clk edges
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);

    for (int number = 0; number < count; number++) begin
      run_case(number, cases[number]);
    end

    summary = "";
    for (int kind = 0; kind < KINDS; kind++) begin
      summary = {summary, (kind == 0) ? "" : ", ", $sformatf("%0d %s", kind_cases[kind], kind_names[kind])};
    end
    if (failures == 0) begin
      $display("PASS select6: %0d cases (%s) matched the model at a latency of %0d cycles", count, summary,
               LATENCY);
    end else begin
      for (int kind = 0; kind < KINDS; kind++) begin
        if (kind_failures[kind] != 0) begin
          $display("select6: %0d of %0d %s failed", kind_failures[kind], kind_cases[kind], kind_names[kind]);
        end
      end
      for (int expected = 0; expected < 8; expected++) begin
        for (int got = 0; got < 8; got++) begin
          if (moved[expected][got] != 0) begin
            $display("select6: candidate %0d left as %0d in %0d cases", expected, got, moved[expected][got]);
          end
        end
      end
      if (other_failures != 0) begin
        $display("select6: %0d failures with the right candidate or none, late, unknown or repeated",
                 other_failures);
      end
      $display("FAIL select6: %0d failures in %0d cases (%s)", failures, count, summary);
    end
    $finish;
  end

endmodule
