// Revision B's late flag from revision A's signals, as eco/top_late_convergence.patch
// writes it, one module a site. B's new registers are spare flops: the patch takes
// their state and gives their next state. A clock-gated bit of B becomes a spare
// flop on the free-running clock that holds its value while the bank's gate is shut.

// The status byte carries the outcome in bits 1:0 and the iteration count in 7:2.
module respin_collector (
  input  wire [1:0] outcome,
  input  wire [5:0] iterations,
  input  wire [5:0] limit,
  output wire       late_next
);

  assign late_next = (outcome == 2'd0) && ({iterations, 1'b0} > {1'b0, limit});

endmodule

module respin_core (
  input  wire rst_n,
  input  wire returned_q,
  input  wire clear_req_sync,
  input  wire clear_seen,
  input  wire clear_ack,
  input  wire status_enable,
  input  wire late,
  input  wire clear_mask,
  input  wire late_q,
  input  wire events,
  input  wire clear_mask_core,
  input  wire status,
  output wire late_q_next,
  output wire events_next,
  output wire clear_mask_core_next,
  output wire status_next
);

  wire clear_now = (clear_seen != clear_ack) && clear_mask_core;

  assign late_q_next = rst_n && late;
  assign events_next = rst_n && ((events && !clear_now) || (returned_q && late_q));
  assign clear_mask_core_next = (clear_req_sync != clear_seen) ? clear_mask : clear_mask_core;
  assign status_next = status_enable ? events : status;

endmodule

// The clear's start and the request are rebuilt here from their terms. Under the
// plan's random draw the word's decode is always low, so no net of the base can be
// told by it, and the base has no net of the request alone.
// A read of EVENTS is always ready, so ready_now drops out of the read's term.
// Revision A reads zero in bit 2 of EVENTS, so B's prdata[2] is A's with the
// flag ORed in.
module respin_apb (
  input  wire       rst_n,
  input  wire       crossing_rst_n,
  input  wire       status_enable,
  input  wire       status,
  input  wire       psel,
  input  wire       penable,
  input  wire       pready,
  input  wire       pwrite,
  input  wire       pwdata,
  input  wire [9:0] word,
  input  wire       core_ready,
  input  wire       clear_busy,
  input  wire       prdata_a,
  input  wire       mask,
  input  wire       events,
  output wire       mask_next,
  output wire       events_next,
  output wire       prdata
);

  wire request = psel && !(penable && pready);
  wire events_word = word == 10'd5;
  wire clear_start = request && pwrite && events_word && core_ready && !clear_busy;

  assign mask_next = crossing_rst_n && (clear_start ? pwdata : mask);
  assign events_next = status_enable ? (crossing_rst_n && status) : events;
  assign prdata = prdata_a || (rst_n && request && !pwrite && events_word && core_ready && events);

endmodule
