// Kit models for the proofs

// Clock gate as the kit cell behaves, a latch open while the clock is low
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// Macros with free read data. A proof ties the read data of its two copies
// together and checks that their macro pins agree, which is what makes the
// contents agree.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  (* anyseq *) logic [31:0] next_word;

  always_ff @(posedge clk) begin
    rd_out <= next_word;
  end

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  (* anyseq *) logic [63:0] next_word;

  always_ff @(posedge clk) begin
    rd_out <= next_word;
  end

endmodule
