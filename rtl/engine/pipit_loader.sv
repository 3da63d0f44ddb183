module pipit_loader
  import pipit_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ld_valid,
  input  logic [255:0] ld_data,
  input  logic [7:0]   ld_tag,
  input  logic         ld_last,
  input  logic         ld_error,

  input  logic         parity,
  input  logic         take,
  output logic         waiting,
  output logic [1:0]   waiting_slot,
  output logic [7:0]   waiting_tag,
  output logic         waiting_error,

  output logic         write_valid,
  output logic         write_bank,
  output logic [7:0]   write_word,
  output logic [Z-1:0] write_hard,
  output logic [Z-1:0] write_reliability
);

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(CHANNEL_SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // beat register at the port
  logic         beat_clk;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [7:0]   beat_tag;
  logic         beat_last;
  logic         beat_error;

  pipit_icg u_icg_beat (
    .clk       (clk),
    .enable    (ld_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= ld_data;
    beat_tag <= ld_tag;
    beat_last <= ld_last;
    beat_error <= ld_error;
  end

  // a beat whose bank is in its read cycle waits one cycle in the holding register; the last beat
  // of a framing error is dropped, because after an odd length it would meet the next beat's write
  logic [1:0]   slot;
  logic [7:0]   column;
  logic [7:0]   word;
  logic         keep;
  logic         direct;
  logic         hold;
  logic         hold_clk;
  logic         hold_valid;
  logic [7:0]   hold_word;
  logic [255:0] hold_data;

  assign keep = beat_valid && !(beat_last && beat_error);
  assign direct = keep && (column[0] != parity);
  assign hold = keep && (column[0] == parity);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      hold_valid <= 1'b0;
      slot <= 2'd0;
      column <= 8'd0;
      word <= 8'd0;
    end else begin
      beat_valid <= ld_valid;
      hold_valid <= hold;
      if (beat_valid) begin
        if (beat_last) begin
          slot <= next_slot(slot);
          column <= 8'd0;
          word <= 8'(WORDS_PER_SLOT) * 8'(next_slot(slot));
        end else begin
          column <= column + 8'd1;
          word <= word + 8'(column[0]);
        end
      end
    end
  end

  pipit_icg u_icg_hold (
    .clk       (clk),
    .enable    (hold || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= word;
    hold_data <= beat_data;
  end

  assign write_valid = hold_valid || direct;
  assign write_bank = !parity;
  assign write_word = hold_valid ? hold_word : word;
  assign write_hard = hold_valid ? hold_data[Z-1:0] : beat_data[Z-1:0];
  assign write_reliability = hold_valid ? hold_data[2*Z-1:Z] : beat_data[2*Z-1:Z];

  // loaded codewords wait in load order
  logic [CHANNEL_SLOTS-1:0][7:0] slot_tag;
  logic [CHANNEL_SLOTS-1:0]      slot_error;
  logic [1:0]                    loaded;
  logic [1:0]                    head;

  for (genvar s = 0; s < CHANNEL_SLOTS; s++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (beat_valid && (slot == 2'(s))) begin
        if (column == 8'd0) begin
          slot_tag[s] <= beat_tag;
        end
        if (beat_last) begin
          slot_error[s] <= beat_error;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 2'd0;
      head <= 2'd0;
    end else begin
      loaded <= loaded + 2'(beat_valid && beat_last) - 2'(take);
      if (take) begin
        head <= next_slot(head);
      end
    end
  end

  assign waiting = loaded != 2'd0;
  assign waiting_slot = head;
  assign waiting_tag = slot_tag[head];
  assign waiting_error = slot_error[head];

endmodule
