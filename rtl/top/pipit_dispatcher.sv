module pipit_dispatcher
  import pipit_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   first_sent,
  input  logic [NUM_ENGINES-1:0] credit_return,
  output logic                   credit_available,
  output logic [NUM_ENGINES-1:0] engine_choice
);

  localparam int CREDIT_BITS = $clog2(CHANNEL_SLOTS + 1);

  logic [CREDIT_BITS-1:0] credits [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] at_level;
  logic [NUM_ENGINES-1:0] most;

  // engines with the most credits
  always_comb begin
    at_level = '0;
    most = '0;
    for (int level = 1; level <= CHANNEL_SLOTS; level++) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        at_level[e] = credits[e] == CREDIT_BITS'(level);
      end
      if (at_level != '0) begin
        most = at_level;
      end
    end
  end

  assign credit_available = most != '0;
  assign engine_choice = most & (~most + 1'b1);

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (!rst_n) begin
        credits[e] <= CREDIT_BITS'(CHANNEL_SLOTS);
      end else begin
        credits[e] <= credits[e] + CREDIT_BITS'(credit_return[e]) - CREDIT_BITS'(first_sent && engine_choice[e]);
      end
    end
  end

endmodule
