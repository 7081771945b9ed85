// Latch-based model of an integrated clock gate of the kit, named ICG_CELL_NAME by the generator.
module ICG_CELL_NAME (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg enable_latch;

  // Transparent while CLK is low, as latch_posedge_precontrol in the Liberty.
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
