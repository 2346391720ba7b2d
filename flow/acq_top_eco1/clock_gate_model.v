// Functional stand-in for the clock gate, for the register comparison only
module sky130_fd_sc_hd__sdlclkp_2 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  assign GCLK = CLK & (GATE | SCE);

endmodule
