// Revision B's logic from revision A's signals, as eco/engine_threshold_step.patch
// writes it. A's stalled is B's unchanged, and A's kill, read once its stalled is
// replaced, is B's kill.

module respin_sequencer (
  input  wire       unchanged,
  input  wire       pass_end,
  input  wire       kill,
  input  wire       begin_decode,
  input  wire [1:0] steps,
  output wire       stalled,
  output wire       step,
  output wire [1:0] steps_next
);

  assign stalled = unchanged && (steps == 2'd2);
  assign step = pass_end && unchanged && !kill;
  assign steps_next = begin_decode ? 2'd0 : (step ? steps + 2'd1 : steps);

endmodule

// The step joins the clock gate's enable (pick || !rst_n) on the pick side,
// so the reset's path to the gate, which leaves the pin 625 ps after the
// clock, keeps its one gate and its wires.
module respin_histogram (
  input  wire       pick,
  input  wire       step,
  input  wire [2:0] threshold,
  input  wire [2:0] next_threshold_a,
  output wire [2:0] next_threshold,
  output wire       pick_or_step
);

  wire [2:0] lowered_threshold;

  assign lowered_threshold = (threshold == 3'd0) ? 3'd0 : threshold - 3'd1;
  assign next_threshold = step ? lowered_threshold : next_threshold_a;
  assign pick_or_step = pick || step;

endmodule
