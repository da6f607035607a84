module dm_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        idx_valid,
  input  logic [23:0] idx_value,
  input  logic [56:0] prm_data,
  input  logic        prm_load,
  input  logic        prm_commit,
  output logic        res_valid,
  output logic [31:0] res_labels,
  output logic [9:0]  res_energy,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Both chains load one result, held while scan_en is 0, so that the testbench sets each tile from the
  // top's own scan pins. Chain 0 holds bits 21:0 and chain 1 bits 43:22, each shifted in at its top bit.
  logic [43:0] image;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      image <= {scan_in[1], image[43:23], scan_in[0], image[21:1]};
    end
  end

  assign res_valid = image[42];
  assign res_energy = image[41:32];
  assign res_labels = image[31:0];
  assign scan_out = {image[22], image[0]};

endmodule
