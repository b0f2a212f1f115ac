// the score macro as a fixed table: a read returns oracle mixed with the address, and the proof
// script ties oracle to one free constant for both copies
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [31:0] A_DIN,
  input A_DLY,
  output reg [31:0] A_DOUT,
  input [31:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN,
  input [31:0] A_BIST_BM
);

  wire [31:0] oracle;

  always @(posedge A_CLK) begin
    if (A_MEN & A_REN) begin
      A_DOUT <= oracle ^ {4{A_ADDR}};
    end
  end

endmodule
