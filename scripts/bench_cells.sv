`timescale 1ns/1ps

// the kit's clock gate is written with a UDP latch, which Verilator cannot build
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic open;

  always_latch if (!CLK) open = ENA | SE;

  assign GCLK = CLK & open;

endmodule
