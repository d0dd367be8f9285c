// One 128 x 64 scoreboard SRAM with both ports on the core clock.
module ftc_sb_ram (
  input  logic        clk,
  input  logic [6:0]  read_addr,
  input  logic        read_en,
  output logic [63:0] read_data,
  input  logic [6:0]  write_addr,
  input  logic        write_en,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (write_addr),
    .raddr_in  (read_addr),
    .wen_in    (write_en),
    .ren_in    (read_en),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
