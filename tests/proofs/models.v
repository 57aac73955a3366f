// Proof stand-ins for kit cells and macros

// Clock gate, a latch open while the clock is low and an AND
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg enable;

  always @*
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

// Macros with free read data, which a harness ties together between copies
module fakeram7_256x32 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input clk, ce_in, we_in;
  input [7:0] addr_in;
  input [31:0] wd_in;
  output [31:0] rd_out;

  assign rd_out = $anyseq;
endmodule

module fakeram_256x64 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input clk, ce_in, we_in;
  input [7:0] addr_in;
  input [63:0] wd_in;
  output [63:0] rd_out;

  assign rd_out = $anyseq;
endmodule

// Clock that toggles at every step of the global clock
module proof_clock (clk);
  output reg clk;

  always @($global_clock)
    clk <= !clk;
endmodule
