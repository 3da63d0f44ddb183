module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // both clocks are one net in use, so a high wclk at the read edge marks a write on the same edge
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wclk && wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
