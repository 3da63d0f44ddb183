module pipit_sequencer
  import pipit_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [6:0]  cfg_thresh,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0] cfg_flips,
  input  logic [5:0]  cfg_weights,
  input  logic [5:0]  cfg_limit,

  input  logic        waiting,
  input  logic [1:0]  waiting_slot,
  input  logic [7:0]  waiting_tag,
  input  logic        waiting_error,
  output logic        take,

  input  logic [1:0]  queue_used,
  input  logic        release_valid,
  input  logic        release_slot,

  output logic        parity,
  output logic        issue_valid,
  output logic        issue_syndrome,
  output logic [7:0]  issue_column,
  output logic [2:0]  issue_row,
  output logic [7:0]  issue_channel_word,
  output logic [7:0]  issue_decision_word,
  output logic        kill,

  input  logic        pass_end,
  input  logic        syndrome_zero,
  input  logic        flipped,

  output logic [2:0]  threshold_init,
  output logic [2:0]  threshold_min,
  output logic [15:0] flips,
  output logic [1:0]  weight_weak,
  output logic [1:0]  weight_strong,
  output logic [1:0]  tenure,

  output logic        finish,
  output logic [7:0]  finish_tag,
  output logic [7:0]  finish_status,
  output logic        finish_slot
);

  function automatic logic [7:0] channel_base(input logic [1:0] slot);
    return 8'(WORDS_PER_SLOT) * 8'(slot);
  endfunction

  function automatic logic [7:0] decision_base(input logic slot);
    return slot ? 8'(WORDS_PER_SLOT) : 8'd0;
  endfunction

  logic       active;
  logic [5:0] iterations;
  logic [5:0] limit;
  logic [1:0] channel_slot;
  logic       decision_slot;
  logic       next_decision_slot;
  logic [1:0] decision_busy;
  logic [7:0] tag;

  // start: framing codewords finish at once, others wait for an odd cycle and a free decision slot
  logic room;
  logic begin_framing;
  logic begin_decode;

  assign room = (3'(queue_used) + 3'(finish)) < 3'(DECISION_SLOTS);
  assign begin_framing = !active && waiting && waiting_error && room;
  assign begin_decode = !active && waiting && !waiting_error && room && parity && !decision_busy[next_decision_slot];
  assign take = begin_framing || begin_decode;

  // stop decision after column 149's syndrome write
  logic       converged;
  logic       stalled;
  logic       limited;
  logic [1:0] outcome;

  assign converged = syndrome_zero;
  assign stalled = (iterations != 6'd0) && !flipped;
  assign limited = iterations == limit;
  assign kill = pass_end && (converged || stalled || limited);

  always_comb begin
    if (converged) begin
      outcome = OUTCOME_CONVERGED;
    end else if (stalled) begin
      outcome = OUTCOME_STALLED;
    end else begin
      outcome = OUTCOME_LIMIT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
      active <= 1'b0;
      issue_valid <= 1'b0;
      next_decision_slot <= 1'b0;
      decision_busy <= 2'b00;
      finish <= 1'b0;
    end else begin
      parity <= !parity;
      finish <= kill || begin_framing;

      if (begin_decode) begin
        active <= 1'b1;
        issue_valid <= 1'b1;
        next_decision_slot <= !next_decision_slot;
      end else if (kill) begin
        active <= 1'b0;
        issue_valid <= 1'b0;
      end

      for (int d = 0; d < DECISION_SLOTS; d++) begin
        if (begin_decode && (next_decision_slot == 1'(d))) begin
          decision_busy[d] <= 1'b1;
        end else if (release_valid && (release_slot == 1'(d))) begin
          decision_busy[d] <= 1'b0;
        end
      end
    end
  end

  // column and iteration counters, addresses
  always_ff @(posedge clk) begin
    if (begin_decode) begin
      issue_syndrome <= 1'b1;
      issue_column <= 8'd0;
      issue_row <= 3'd0;
      issue_channel_word <= channel_base(waiting_slot);
      issue_decision_word <= decision_base(next_decision_slot);
      iterations <= 6'd0;
      channel_slot <= waiting_slot;
      decision_slot <= next_decision_slot;
      tag <= waiting_tag;
    end else begin
      if (issue_valid) begin
        if (issue_column == 8'(COLUMNS - 1)) begin
          issue_syndrome <= 1'b0;
          issue_column <= 8'd0;
          issue_row <= 3'd0;
          issue_channel_word <= channel_base(channel_slot);
          issue_decision_word <= decision_base(decision_slot);
        end else begin
          issue_column <= issue_column + 8'd1;
          issue_row <= (issue_row == 3'(RESIDUES - 1)) ? 3'd0 : issue_row + 3'd1;
          issue_channel_word <= issue_channel_word + 8'(issue_column[0]);
          issue_decision_word <= issue_decision_word + 8'(issue_column[0]);
        end
      end

      if (pass_end && !kill) begin
        iterations <= iterations + 6'd1;
      end
    end
  end

  // codeword configuration
  always_ff @(posedge clk) begin
    if (begin_decode) begin
      threshold_init <= cfg_thresh[2:0];
      threshold_min <= cfg_thresh[6:4];
      flips <= cfg_flips;
      weight_weak <= cfg_weights[1:0];
      weight_strong <= cfg_weights[3:2];
      tenure <= cfg_weights[5:4];
      limit <= cfg_limit;
    end
  end

  // finished codeword for the unloader
  always_ff @(posedge clk) begin
    if (kill) begin
      finish_tag <= tag;
      finish_status <= {iterations, outcome};
      finish_slot <= decision_slot;
    end else if (begin_framing) begin
      finish_tag <= waiting_tag;
      finish_status <= {6'd0, OUTCOME_FRAMING};
    end
  end

endmodule
