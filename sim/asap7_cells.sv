module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module DLLx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  logic state;

  always_latch begin
    if (!CLK) begin
      state = D;
    end
  end

  assign Q = state;

endmodule

module AO21x1_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B,
  output logic Y
);

  assign Y = (A1 & A2) | B;

endmodule

module TIEHIx1_ASAP7_75t_L (
  output logic H
);

  assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_L (
  output logic L
);

  assign L = 1'b0;

endmodule
