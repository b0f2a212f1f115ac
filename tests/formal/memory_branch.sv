// frame writer and the six frame and reference macros on one clock, with the macro pins and the
// capture registers brought out
module memory_branch (
  input clk,
  input rst_n,
  input word_write,
  input word_buffer,
  input word_odd,
  input [8:0] word_address,
  input [63:0] word_data,
  input live_read_b0,
  input live_read_b1,
  input [8:0] live_read_address,
  input reference_read,
  input reference_write_even,
  input reference_write_odd,
  input [7:0] reference_address,
  input [63:0] reference_write_data,
  output [63:0] live_b0_even_data,
  output live_b0_even_pending,
  output [63:0] live_b0_even_dout,
  output live_b0_even_enable,
  output live_b0_even_write,
  output live_b0_even_read,
  output [8:0] live_b0_even_address,
  output [63:0] live_b0_even_write_data,
  output [63:0] live_b0_odd_data,
  output live_b0_odd_pending,
  output [63:0] live_b0_odd_dout,
  output live_b0_odd_enable,
  output live_b0_odd_write,
  output live_b0_odd_read,
  output [8:0] live_b0_odd_address,
  output [63:0] live_b0_odd_write_data,
  output [63:0] live_b1_even_data,
  output live_b1_even_pending,
  output [63:0] live_b1_even_dout,
  output live_b1_even_enable,
  output live_b1_even_write,
  output live_b1_even_read,
  output [8:0] live_b1_even_address,
  output [63:0] live_b1_even_write_data,
  output [63:0] live_b1_odd_data,
  output live_b1_odd_pending,
  output [63:0] live_b1_odd_dout,
  output live_b1_odd_enable,
  output live_b1_odd_write,
  output live_b1_odd_read,
  output [8:0] live_b1_odd_address,
  output [63:0] live_b1_odd_write_data,
  output [63:0] ref_even_data,
  output ref_even_pending,
  output [63:0] ref_even_dout,
  output ref_even_enable,
  output ref_even_write,
  output ref_even_read,
  output [7:0] ref_even_address,
  output [63:0] ref_even_write_data,
  output [63:0] ref_odd_data,
  output ref_odd_pending,
  output [63:0] ref_odd_dout,
  output ref_odd_enable,
  output ref_odd_write,
  output ref_odd_read,
  output [7:0] ref_odd_address,
  output [63:0] ref_odd_write_data,
  output b0_even_write_q,
  output b0_odd_write_q,
  output b1_even_write_q,
  output b1_odd_write_q,
  output [8:0] write_address_q,
  output [63:0] write_data_q
);

  wire b0_even_write;
  wire b0_odd_write;
  wire b1_even_write;
  wire b1_odd_write;
  wire [8:0] b0_even_address;
  wire [8:0] b0_odd_address;
  wire [8:0] b1_even_address;
  wire [8:0] b1_odd_address;
  wire [63:0] live_write_data;

  // registers are ports here, added by expose in the script
  frame_writer u_frame_writer (
    .clk(clk), .rst_n(rst_n), .word_write(word_write), .word_buffer(word_buffer), .word_odd(word_odd),
    .word_address(word_address), .word_data(word_data), .read_address(live_read_address),
    .b0_even_write(b0_even_write), .b0_odd_write(b0_odd_write), .b1_even_write(b1_even_write),
    .b1_odd_write(b1_odd_write), .b0_even_address(b0_even_address), .b0_odd_address(b0_odd_address),
    .b1_even_address(b1_even_address), .b1_odd_address(b1_odd_address), .write_data(live_write_data),
    .b0_even_write_q(b0_even_write_q), .b0_odd_write_q(b0_odd_write_q), .b1_even_write_q(b1_even_write_q),
    .b1_odd_write_q(b1_odd_write_q), .write_address_q(write_address_q), .write_data_q(write_data_q)
  );

  sram_512x64 u_live_b0_even (
    .clk(clk), .read_enable(live_read_b0), .write_enable(b0_even_write), .address(b0_even_address), .write_data(live_write_data),
    .read_data(live_b0_even_data), .read_pending_q(live_b0_even_pending), .macro_read_data(live_b0_even_dout)
  );

  // the pins as the wrapper drives them
  assign live_b0_even_enable = live_read_b0 | b0_even_write;
  assign live_b0_even_write = b0_even_write;
  assign live_b0_even_read = live_read_b0;
  assign live_b0_even_address = b0_even_address;
  assign live_b0_even_write_data = live_write_data;

  sram_512x64 u_live_b0_odd (
    .clk(clk), .read_enable(live_read_b0), .write_enable(b0_odd_write), .address(b0_odd_address), .write_data(live_write_data),
    .read_data(live_b0_odd_data), .read_pending_q(live_b0_odd_pending), .macro_read_data(live_b0_odd_dout)
  );

  // the pins as the wrapper drives them
  assign live_b0_odd_enable = live_read_b0 | b0_odd_write;
  assign live_b0_odd_write = b0_odd_write;
  assign live_b0_odd_read = live_read_b0;
  assign live_b0_odd_address = b0_odd_address;
  assign live_b0_odd_write_data = live_write_data;

  sram_512x64 u_live_b1_even (
    .clk(clk), .read_enable(live_read_b1), .write_enable(b1_even_write), .address(b1_even_address), .write_data(live_write_data),
    .read_data(live_b1_even_data), .read_pending_q(live_b1_even_pending), .macro_read_data(live_b1_even_dout)
  );

  // the pins as the wrapper drives them
  assign live_b1_even_enable = live_read_b1 | b1_even_write;
  assign live_b1_even_write = b1_even_write;
  assign live_b1_even_read = live_read_b1;
  assign live_b1_even_address = b1_even_address;
  assign live_b1_even_write_data = live_write_data;

  sram_512x64 u_live_b1_odd (
    .clk(clk), .read_enable(live_read_b1), .write_enable(b1_odd_write), .address(b1_odd_address), .write_data(live_write_data),
    .read_data(live_b1_odd_data), .read_pending_q(live_b1_odd_pending), .macro_read_data(live_b1_odd_dout)
  );

  // the pins as the wrapper drives them
  assign live_b1_odd_enable = live_read_b1 | b1_odd_write;
  assign live_b1_odd_write = b1_odd_write;
  assign live_b1_odd_read = live_read_b1;
  assign live_b1_odd_address = b1_odd_address;
  assign live_b1_odd_write_data = live_write_data;

  sram_256x64 u_ref_even (
    .clk(clk), .read_enable(reference_read), .write_enable(reference_write_even), .address(reference_address), .write_data(reference_write_data),
    .read_data(ref_even_data), .read_pending_q(ref_even_pending), .macro_read_data(ref_even_dout)
  );

  // the pins as the wrapper drives them
  assign ref_even_enable = reference_read | reference_write_even;
  assign ref_even_write = reference_write_even;
  assign ref_even_read = reference_read;
  assign ref_even_address = reference_address;
  assign ref_even_write_data = reference_write_data;

  sram_256x64 u_ref_odd (
    .clk(clk), .read_enable(reference_read), .write_enable(reference_write_odd), .address(reference_address), .write_data(reference_write_data),
    .read_data(ref_odd_data), .read_pending_q(ref_odd_pending), .macro_read_data(ref_odd_dout)
  );

  // the pins as the wrapper drives them
  assign ref_odd_enable = reference_read | reference_write_odd;
  assign ref_odd_write = reference_write_odd;
  assign ref_odd_read = reference_read;
  assign ref_odd_address = reference_address;
  assign ref_odd_write_data = reference_write_data;

endmodule
