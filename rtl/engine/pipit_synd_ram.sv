module pipit_synd_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [2:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [2:0]  write_row,
  input  logic [63:0] write_data
);

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  ({3'd0, read_row}),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  ({3'd0, write_row}),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
