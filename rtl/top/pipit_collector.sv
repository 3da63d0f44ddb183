module pipit_collector
  import pipit_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [NUM_ENGINES-1:0]        ul_valid,
  output logic [NUM_ENGINES-1:0]        ul_ready,
  input  logic [NUM_ENGINES-1:0][Z-1:0] ul_data,
  input  logic [NUM_ENGINES-1:0][7:0]   ul_tag,
  input  logic [NUM_ENGINES-1:0][7:0]   ul_status,
  input  logic [NUM_ENGINES-1:0]        ul_last,
  input  logic [NUM_ENGINES-1:0]        ul_done,
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [Z-1:0]                  out_data,
  output logic [7:0]                    out_tag,
  output logic [7:0]                    out_status,
  output logic                          out_last,
  output logic                          returned,
  output logic [1:0]                    returned_outcome
);

  localparam int BEAT_BITS = Z + 17;
  localparam logic [BEAT_BITS-1:0] LAST_MASK = {1'b1, {(BEAT_BITS - 1){1'b0}}};

  logic [NUM_ENGINES-1:0] accept;
  logic [NUM_ENGINES-1:0] head_select;
  logic [NUM_ENGINES-1:0] head_select_next;
  logic                   head_release;
  logic [BEAT_BITS-1:0]   slice_beat [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] slice_last;
  logic [NUM_ENGINES-1:0] slice_valid;
  logic [NUM_ENGINES-1:0] slice_valid_next;
  logic [NUM_ENGINES-1:0] slice_pop;
  logic [BEAT_BITS-1:0]   selected_beat;
  logic [BEAT_BITS-1:0]   merge_beat;
  logic                   merge_valid;
  logic                   merge_valid_next;
  logic                   merge_room;
  logic                   merge_room_next;
  logic                   merge_load;
  logic                   take;
  logic                   main_ready;
  logic                   main_load;
  logic                   out_valid_next;
  logic [BEAT_BITS-1:0]   skid_beat;
  logic                   skid_valid;
  logic                   skid_valid_next;

  assign accept = ul_valid & ul_ready;

  // register slices
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : gen_slice
    pipit_gated_bank #(
      .WIDTH (BEAT_BITS)
    ) u_beat (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (accept[e]),
      .d       ({ul_last[e], ul_status[e], ul_tag[e], ul_data[e]}),
      .q       (slice_beat[e])
    );

    assign slice_last[e] = slice_beat[e][BEAT_BITS-1];
  end

  // finish order
  pipit_finish_queue #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_finish_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .ul_done          (ul_done),
    .head_release     (head_release),
    .head_select      (head_select),
    .head_select_next (head_select_next)
  );

  // merge
  assign take = merge_valid && !skid_valid;
  assign merge_room = !merge_valid || !skid_valid;
  assign slice_pop = head_select & slice_valid & {NUM_ENGINES{merge_room}};
  assign merge_load = slice_pop != '0;
  assign head_release = (slice_pop & slice_last) != '0;

  always_comb begin
    selected_beat = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      selected_beat = selected_beat | ({BEAT_BITS{head_select[e]}} & slice_beat[e]);
    end
  end

  pipit_gated_bank #(
    .WIDTH (BEAT_BITS)
  ) u_merge (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (merge_load),
    .d       (selected_beat),
    .q       (merge_beat)
  );

  // output register and skid
  assign main_ready = !out_valid || out_ready;
  assign main_load = main_ready && (skid_valid || take);
  assign out_valid_next = main_ready ? (skid_valid || take) : 1'b1;
  assign skid_valid_next = main_ready ? 1'b0 : (skid_valid || take);

  pipit_gated_bank #(
    .WIDTH      (BEAT_BITS),
    .RESET_MASK (LAST_MASK)
  ) u_main (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (main_load),
    .d       (skid_valid ? skid_beat : merge_beat),
    .q       ({out_last, out_status, out_tag, out_data})
  );

  pipit_gated_bank #(
    .WIDTH (BEAT_BITS)
  ) u_skid (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (take && !main_ready),
    .d       (merge_beat),
    .q       (skid_beat)
  );

  // ul_ready is raised only for the head engine and only when its slice is sure to have room,
  // so the slices need a single entry
  assign merge_valid_next = merge_load || (merge_valid && skid_valid);
  assign merge_room_next = !merge_valid_next || !skid_valid_next;
  assign slice_valid_next = accept | (slice_valid & ~slice_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
      merge_valid <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      ul_ready <= '0;
    end else begin
      slice_valid <= slice_valid_next;
      merge_valid <= merge_valid_next;
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      ul_ready <= head_select_next & (~slice_valid_next | {NUM_ENGINES{merge_room_next}});
    end
  end

  assign returned = out_valid && out_ready && out_last;
  assign returned_outcome = out_status[1:0];

endmodule
