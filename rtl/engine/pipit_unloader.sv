module pipit_unloader
  import pipit_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              finish,
  input  logic [7:0]        finish_tag,
  input  logic [7:0]        finish_status,
  input  logic              finish_slot,
  output logic [1:0]        queue_used,
  output logic              release_valid,
  output logic              release_slot,

  input  logic              parity,
  input  logic              decoder_reads,
  output logic              read_valid,
  output logic              read_bank,
  output logic [7:0]        read_word,
  input  logic [1:0][Z-1:0] decision,

  output logic              ul_valid,
  input  logic              ul_ready,
  output logic [Z-1:0]      ul_data,
  output logic [7:0]        ul_tag,
  output logic [7:0]        ul_status,
  output logic              ul_last
);

  localparam int QUEUE = DECISION_SLOTS;
  localparam int ENTRIES = 3;

  // finished codewords in finish order
  logic [QUEUE-1:0][7:0] queue_tag;
  logic [QUEUE-1:0][7:0] queue_status;
  logic [QUEUE-1:0]      queue_slot;
  logic                  busy;
  logic                  start;
  logic [1:0]            queue_kept;

  assign start = !busy && (queue_used != 2'd0);
  assign queue_kept = queue_used - 2'(start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_used <= 2'd0;
    end else begin
      queue_used <= queue_kept + 2'(finish);
    end
  end

  for (genvar i = 0; i < QUEUE; i++) begin : gen_queue
    always_ff @(posedge clk) begin
      if (finish && (queue_kept == 2'(i))) begin
        queue_tag[i] <= finish_tag;
        queue_status[i] <= finish_status;
        queue_slot[i] <= finish_slot;
      end else if (start && (i + 1 < QUEUE)) begin
        queue_tag[i] <= queue_tag[(i + 1) % QUEUE];
        queue_status[i] <= queue_status[(i + 1) % QUEUE];
        queue_slot[i] <= queue_slot[(i + 1) % QUEUE];
      end
    end
  end

  // decision reads in column order, zero beats for framing errors
  logic       framing;
  logic       slot;
  logic [7:0] column;
  logic [1:0] used;
  logic       inflight;
  logic       inflight_bank;
  logic       inflight_zero;
  logic       inflight_last;
  logic       free;
  logic       issue;
  logic       beat_taken;

  assign free = !decoder_reads || (parity != column[0]);
  assign issue = busy && (column != 8'(DATA_COLUMNS)) && ((3'(used) + 3'(inflight)) < 3'(ENTRIES))
                 && (framing || free);
  assign read_valid = issue && !framing;
  assign read_bank = column[0];
  assign release_valid = issue && !framing && (column == 8'(DATA_COLUMNS - 1));
  assign release_slot = slot;
  assign beat_taken = ul_valid && ul_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      inflight <= 1'b0;
      ul_tag <= 8'd0;
      ul_status <= 8'd0;
    end else begin
      inflight <= issue;

      if (start) begin
        busy <= 1'b1;
        ul_tag <= queue_tag[0];
        ul_status <= queue_status[0];
      end else if (beat_taken && ul_last) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      framing <= queue_status[0][1:0] == OUTCOME_FRAMING;
      slot <= queue_slot[0];
      column <= 8'd0;
      read_word <= queue_slot[0] ? 8'(WORDS_PER_SLOT) : 8'd0;
    end else if (issue) begin
      column <= column + 8'd1;
      read_word <= read_word + 8'(column[0]);
    end

    if (issue) begin
      inflight_bank <= column[0];
      inflight_zero <= framing;
      inflight_last <= column == 8'(DATA_COLUMNS - 1);
    end
  end

  // output fifo, entry 0 drives the port
  logic [Z-1:0]               arriving;
  logic [ENTRIES-1:0]         entry_valid;
  logic [ENTRIES-1:0]         entry_last;
  logic [ENTRIES-1:0][Z-1:0]  entry_data;
  logic [1:0]                 open_entry;

  assign arriving = inflight_zero ? {Z{1'b0}} : decision[inflight_bank];
  assign used = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(entry_valid[2]);
  assign open_entry = used - 2'(beat_taken);

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic         fill;
    logic         shift;
    logic         next_valid;
    logic         next_last;
    logic [Z-1:0] next_data;
    logic         entry_clk;

    assign fill = inflight && (open_entry == 2'(i));

    if (i + 1 < ENTRIES) begin : gen_follow
      assign shift = beat_taken && entry_valid[i+1];
      assign next_valid = beat_taken ? entry_valid[i+1] : entry_valid[i];
      assign next_last = entry_last[i+1];
      assign next_data = entry_data[i+1];
    end else begin : gen_tail
      assign shift = 1'b0;
      assign next_valid = !beat_taken && entry_valid[i];
      assign next_last = 1'b0;
      assign next_data = {Z{1'b0}};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_last[i] <= 1'b0;
      end else begin
        entry_valid[i] <= fill || next_valid;
        if (fill) begin
          entry_last[i] <= inflight_last;
        end else if (shift) begin
          entry_last[i] <= next_last;
        end
      end
    end

    pipit_icg u_icg_entry (
      .clk       (clk),
      .enable    (fill || shift || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (fill) begin
        entry_data[i] <= arriving;
      end else begin
        entry_data[i] <= next_data;
      end
    end
  end

  assign ul_valid = entry_valid[0];
  assign ul_last = entry_last[0];
  assign ul_data = entry_data[0];

endmodule
