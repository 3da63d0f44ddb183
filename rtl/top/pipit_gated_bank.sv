module pipit_gated_bank #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_MASK  = '0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  pipit_icg u_icg (
    .clk       (clk),
    .enable    (load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (!rst_n && RESET_MASK[i]) begin
        q[i] <= RESET_VALUE[i];
      end else begin
        q[i] <= d[i];
      end
    end
  end

endmodule
