module pipit_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // the flops have no asynchronous reset, so assertion is also seen two edges late
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign sync_rst_n = stage2;

endmodule
