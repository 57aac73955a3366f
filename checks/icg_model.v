// Clock gate model

// Liberty gives no function for the clock gate, and the kit's model comes in
// one file with every other sequential cell, so a latch and an AND stand in.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg enable;

  // Open the latch while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;
endmodule
