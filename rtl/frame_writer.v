module frame_writer (
  input clk,
  input rst_n,
  input word_write,
  input word_buffer,
  input word_odd,
  input [8:0] word_address,
  input [63:0] word_data,
  input [8:0] read_address,
  output b0_even_write,
  output b0_odd_write,
  output b1_even_write,
  output b1_odd_write,
  output [8:0] b0_even_address,
  output [8:0] b0_odd_address,
  output [8:0] b1_even_address,
  output [8:0] b1_odd_address,
  output [63:0] write_data
);

  reg b0_even_write_q;
  reg b0_odd_write_q;
  reg b1_even_write_q;
  reg b1_odd_write_q;
  reg [8:0] write_address_q;
  reg [63:0] write_data_q;

  // write enables
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b0_even_write_q <= 1'b0;
      b0_odd_write_q <= 1'b0;
      b1_even_write_q <= 1'b0;
      b1_odd_write_q <= 1'b0;
    end else begin
      b0_even_write_q <= word_write & ~word_buffer & ~word_odd;
      b0_odd_write_q <= word_write & ~word_buffer & word_odd;
      b1_even_write_q <= word_write & word_buffer & ~word_odd;
      b1_odd_write_q <= word_write & word_buffer & word_odd;
    end
  end

  // write address and data
  always @(posedge clk) begin
    if (word_write) begin
      write_address_q <= word_address;
      write_data_q <= word_data;
    end
  end

  // a buffer is never read while it is written, so each macro takes one of the two addresses
  assign b0_even_address = b0_even_write_q ? write_address_q : read_address;
  assign b0_odd_address = b0_odd_write_q ? write_address_q : read_address;
  assign b1_even_address = b1_even_write_q ? write_address_q : read_address;
  assign b1_odd_address = b1_odd_write_q ? write_address_q : read_address;

  assign b0_even_write = b0_even_write_q;
  assign b0_odd_write = b0_odd_write_q;
  assign b1_even_write = b1_even_write_q;
  assign b1_odd_write = b1_odd_write_q;
  assign write_data = write_data_q;

endmodule
