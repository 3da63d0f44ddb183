module pipit_resets #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                   clk,
  input  logic                   pclk,
  input  logic                   rst_n,
  input  logic                   presetn,
  output logic                   clk_rst_n,
  output logic                   clk_presetn,
  output logic                   pclk_presetn,
  output logic                   pclk_rst_n,
  output logic [NUM_ENGINES-1:0] engine_rst_n
);

  logic engine_tree_root;

  // core domain
  pipit_reset_sync u_clk_rst_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (clk_rst_n)
  );

  pipit_reset_sync u_clk_presetn_sync (
    .clk         (clk),
    .async_rst_n (presetn),
    .sync_rst_n  (clk_presetn)
  );

  // apb domain
  pipit_reset_sync u_pclk_presetn_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (pclk_presetn)
  );

  pipit_reset_sync u_pclk_rst_sync (
    .clk         (pclk),
    .async_rst_n (rst_n),
    .sync_rst_n  (pclk_rst_n)
  );

  // engine reset tree
  always_ff @(posedge clk) begin
    engine_tree_root <= clk_rst_n;
    engine_rst_n <= {NUM_ENGINES{engine_tree_root}};
  end

endmodule
