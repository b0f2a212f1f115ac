module sram_512x64 (
  input clk,
  input read_enable,
  input write_enable,
  input [8:0] address,
  input [63:0] write_data,
  output [63:0] read_data
);

  wire [63:0] macro_read_data;
  reg read_pending_q;
  reg [63:0] read_data_q;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(read_enable | write_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_read_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR({9{1'b0}}),
    .A_BIST_DIN({64{1'b0}}),
    .A_BIST_BM({64{1'b0}})
  );

  // the read access leaves no time for logic, so the data is registered beside the pins
  always @(posedge clk) begin
    read_pending_q <= read_enable;
    if (read_pending_q)
      read_data_q <= macro_read_data;
  end

  assign read_data = read_data_q;

endmodule
