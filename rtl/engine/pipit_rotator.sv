module pipit_rotator #(
  parameter bit INVERSE = 1'b0,
  parameter int FIRST_LEVEL = 0,
  parameter int LEVELS = 7
) (
  input  logic [pipit_pkg::Z-1:0] data_in,
  input  logic [LEVELS-1:0]       move,
  input  logic [LEVELS-1:0]       keep,
  output logic [pipit_pkg::Z-1:0] data_out
);

  localparam int Z = pipit_pkg::Z;

  logic [LEVELS:0][Z-1:0] level;

  assign level[0] = data_in;

  // keep comes from its own register as the complement of move, so a level maps to one and-or gate
  for (genvar i = 0; i < LEVELS; i++) begin : gen_level
    localparam int STEP = 1 << (FIRST_LEVEL + i);

    logic [Z-1:0] moved;

    if (INVERSE) begin : gen_inverse
      assign moved = {level[i][STEP-1:0], level[i][Z-1:STEP]};
    end else begin : gen_forward
      assign moved = {level[i][Z-1-STEP:0], level[i][Z-1:Z-STEP]};
    end

    assign level[i+1] = (moved & {Z{move[i]}}) | (level[i] & {Z{keep[i]}});
  end

  assign data_out = level[LEVELS];

endmodule
