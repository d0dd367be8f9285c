// Ingress FIFO storage of 64 beats of 128 bits in two register file macros.
module ftc_fifo_ram (
  input  logic         write_clk,
  input  logic [5:0]   write_addr,
  input  logic         write_en,
  input  logic [127:0] write_data,
  input  logic         read_clk,
  input  logic [5:0]   read_addr,
  input  logic         read_en,
  output logic [127:0] read_data
);

  // LOW HALF
  fakeregfile_64x64 u_macro_low (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .waddr_in  (write_addr),
    .raddr_in  (read_addr),
    .wen_in    (write_en),
    .ren_in    (read_en),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data[63:0])
  );

  // HIGH HALF
  fakeregfile_64x64 u_macro_high (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .waddr_in  (write_addr),
    .raddr_in  (read_addr),
    .wen_in    (write_en),
    .ren_in    (read_en),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data[127:64])
  );

endmodule
