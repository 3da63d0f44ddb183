module pipit_distribution
  import pipit_pkg::*;
#(
  parameter int NUM_ENGINES = 8,
  parameter int STAGES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [NUM_ENGINES-1:0] beat_valid,
  input  logic [2*Z-1:0]         beat_data,
  input  logic [7:0]             beat_tag,
  input  logic                   beat_last,
  input  logic                   beat_error,
  output logic [NUM_ENGINES-1:0] ld_valid,
  output logic [2*Z-1:0]         ld_data,
  output logic [7:0]             ld_tag,
  output logic                   ld_last,
  output logic                   ld_error,
  input  logic [NUM_ENGINES-1:0] ld_credit,
  output logic [NUM_ENGINES-1:0] credit_return
);

  localparam int BEAT_BITS = 2*Z + 10;
  localparam int RETURN_STAGES = STAGES + 1;

  logic [NUM_ENGINES-1:0] valid_stage [STAGES];
  logic [BEAT_BITS-1:0]   beat_stage [STAGES];
  logic [NUM_ENGINES-1:0] credit_stage [RETURN_STAGES];

  // beat stages
  for (genvar s = 0; s < STAGES; s++) begin : gen_stage
    logic [NUM_ENGINES-1:0] valid_in;
    logic [BEAT_BITS-1:0]   beat_in;

    if (s == 0) begin : gen_first
      assign valid_in = beat_valid;
      assign beat_in = {beat_error, beat_last, beat_tag, beat_data};
    end else begin : gen_next
      assign valid_in = valid_stage[s-1];
      assign beat_in = beat_stage[s-1];
    end

    pipit_gated_bank #(
      .WIDTH      (BEAT_BITS),
      .RESET_MASK ({2'b11, {(BEAT_BITS - 2){1'b0}}})
    ) u_beat (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (valid_in != '0),
      .d       (beat_in),
      .q       (beat_stage[s])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        valid_stage[s] <= '0;
      end
    end else begin
      valid_stage[0] <= beat_valid;
      for (int s = 1; s < STAGES; s++) begin
        valid_stage[s] <= valid_stage[s-1];
      end
    end
  end

  assign ld_valid = valid_stage[STAGES-1];
  assign {ld_error, ld_last, ld_tag, ld_data} = beat_stage[STAGES-1];

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < RETURN_STAGES; s++) begin
        credit_stage[s] <= '0;
      end
    end else begin
      credit_stage[0] <= ld_credit;
      for (int s = 1; s < RETURN_STAGES; s++) begin
        credit_stage[s] <= credit_stage[s-1];
      end
    end
  end

  assign credit_return = credit_stage[RETURN_STAGES-1];

endmodule
