// the frame and reference macros as their read port alone: a read returns the value on oracle,
// which the proof script ties to one free input for the same macro in both copies
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [8:0] A_ADDR,
  input [63:0] A_DIN,
  input A_DLY,
  output reg [63:0] A_DOUT,
  input [63:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [8:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM
);

  wire [63:0] oracle;

  always @(posedge A_CLK) begin
    if (A_MEN & A_REN) begin
      A_DOUT <= oracle;
    end
  end

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [63:0] A_DIN,
  input A_DLY,
  output reg [63:0] A_DOUT,
  input [63:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM
);

  wire [63:0] oracle;

  always @(posedge A_CLK) begin
    if (A_MEN & A_REN) begin
      A_DOUT <= oracle;
    end
  end

endmodule
