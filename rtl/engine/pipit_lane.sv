module pipit_lane (
  input  logic [3:0] syndrome,
  input  logic       decision,
  input  logic [1:0] stamp,
  input  logic [1:0] weight,
  input  logic [2:0] threshold,
  input  logic [1:0] tenure,
  input  logic       syndrome_pass,
  output logic [3:0] syndrome_next,
  output logic       decision_next,
  output logic [1:0] stamp_next,
  output logic [2:0] energy,
  output logic       flip
);

  logic [2:0] unsatisfied;
  logic [2:0] total;
  logic       candidate;
  logic       toggle;

  assign unsatisfied = 3'(syndrome[0]) + 3'(syndrome[1]) + 3'(syndrome[2]) + 3'(syndrome[3]);
  assign total = unsatisfied + 3'(weight);
  assign candidate = (|syndrome) && (stamp == 2'd0);
  assign flip = candidate && (total >= threshold);

  // the syndrome pass adds the hard bits, which arrive as decisions
  assign toggle = flip || (syndrome_pass && decision);
  assign syndrome_next = syndrome ^ {4{toggle}};

  assign decision_next = decision ^ flip;
  assign stamp_next = flip ? tenure : {stamp[1] & stamp[0], stamp[1] & ~stamp[0]};
  assign energy = candidate ? total : 3'd0;

endmodule
