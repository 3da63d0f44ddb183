module pipit_decision_ram (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data
);

  // three 64-word blocks hold words 0 to 191, each block a low and a high half
  localparam int BLOCKS = 3;

  logic [BLOCKS-1:0][127:0] block_data;
  logic [BLOCKS-1:0]        read_block;

  for (genvar b = 0; b < BLOCKS; b++) begin : gen_block
    logic block_read;
    logic block_write;

    assign block_read = read_enable && (read_address[7:6] == 2'(b));
    assign block_write = write_enable && (write_address[7:6] == 2'(b));

    // every write is a whole word, so the mask pins share the write enable's
    // net rather than take a tie cell each in the pin channel

    fakeregfile_64x64 u_low (
      .rclk      (clk),
      .ren_in    (block_read),
      .raddr_in  (read_address[5:0]),
      .rdata_out (block_data[b][63:0]),
      .wclk      (clk),
      .wen_in    (block_write),
      .waddr_in  (write_address[5:0]),
      .wdata_in  (write_data[63:0]),
      .wmask_in  ({64{block_write}})
    );

    fakeregfile_64x64 u_high (
      .rclk      (clk),
      .ren_in    (block_read),
      .raddr_in  (read_address[5:0]),
      .rdata_out (block_data[b][127:64]),
      .wclk      (clk),
      .wen_in    (block_write),
      .waddr_in  (write_address[5:0]),
      .wdata_in  (write_data[127:64]),
      .wmask_in  ({64{block_write}})
    );
  end

  // the block read last drives the output, as the blocks hold their data between reads
  always_ff @(posedge clk) begin
    if (read_enable) begin
      for (int b = 0; b < BLOCKS; b++) begin
        read_block[b] <= read_address[7:6] == 2'(b);
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      read_data = read_data | (block_data[b] & {128{read_block[b]}});
    end
  end

endmodule
