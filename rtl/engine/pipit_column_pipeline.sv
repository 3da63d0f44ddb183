module pipit_column_pipeline
  import pipit_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                issue_valid,
  input  logic                issue_syndrome,
  input  logic [7:0]          issue_column,
  input  logic [2:0]          issue_row,
  input  logic [7:0]          issue_decision_word,
  input  logic                kill,

  input  logic [1:0]          weight_weak,
  input  logic [1:0]          weight_strong,
  input  logic [1:0]          tenure,
  input  logic [2:0]          threshold_init,
  input  logic [2:0]          threshold_min,
  input  logic [15:0]         flips,

  input  logic [1:0][Z-1:0]   hard,
  input  logic [1:0][Z-1:0]   reliability,
  input  logic [1:0][Z-1:0]   decision,
  input  logic [1:0][Z-1:0]   stamp0,
  input  logic [1:0][Z-1:0]   stamp1,

  output logic                writeback_valid,
  output logic                writeback_bank,
  output logic                writeback_decision,
  output logic [7:0]          writeback_word,
  output logic [Z-1:0]        writeback_d,
  output logic [Z-1:0]        writeback_t0,
  output logic [Z-1:0]        writeback_t1,

  output logic                pass_end,
  output logic                syndrome_zero,
  output logic                flipped
);

  localparam int COPIES = 16;
  localparam int COPY_LANES = Z / COPIES;
  localparam int FLIP_GROUPS = 16;
  localparam int FLIP_GROUP_LANES = Z / FLIP_GROUPS;

  typedef struct packed {
    logic        syndrome;
    logic        last;
    logic        pass_start;
    logic        bank;
    logic [2:0]  row;
    logic [7:0]  word;
    logic [27:0] move;
    logic [27:0] keep;
  } column_t;

  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;
  logic valid5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid1 <= issue_valid && !kill;
      valid2 <= valid1 && !kill;
      valid3 <= valid2 && !kill;
      valid4 <= valid3 && !kill;
      valid5 <= valid4 && !kill;
    end
  end

  // issue
  column_t issue_tag;

  assign issue_tag.syndrome = issue_syndrome;
  assign issue_tag.last = issue_column == 8'(COLUMNS - 1);
  assign issue_tag.pass_start = issue_column == 8'd0;
  assign issue_tag.bank = issue_column[0];
  assign issue_tag.row = issue_row;
  assign issue_tag.word = issue_decision_word;
  assign issue_tag.move = pipit_shift_pkg::column_shifts(issue_column);
  assign issue_tag.keep = ~issue_tag.move;

  // read: syndrome rows from the macros, first rotator levels, bank select
  logic           stage1_clk;
  column_t        tag1;
  logic           first1;
  logic           window_start1;
  logic           window_end1;

  pipit_icg u_icg_stage1 (
    .clk       (clk),
    .enable    (issue_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    tag1 <= issue_tag;
    first1 <= issue_syndrome && (issue_column < 8'(RESIDUES));
    window_start1 <= issue_column == 8'(COLUMNS - 4);
    window_end1 <= issue_column == 8'(COLUMNS - 5);
  end

  logic [GROUPS-1:0][Z-1:0] syndrome_read;
  logic [GROUPS-1:0][Z-1:0] syndrome_write_data;
  logic                     syndrome_write;
  logic [GROUPS-1:0][Z-1:0] rotated_low;
  column_t                  tag4;

  assign syndrome_write = valid4 && !kill;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    for (genvar h = 0; h < 2; h++) begin : gen_half
      pipit_synd_ram u_synd (
        .clk          (clk),
        .read_enable  (issue_valid),
        .read_row     (issue_row),
        .read_data    (syndrome_read[g][h*64 +: 64]),
        .write_enable (syndrome_write),
        .write_row    (tag4.row),
        .write_data   (syndrome_write_data[g][h*64 +: 64])
      );
    end

    pipit_rotator #(
      .INVERSE     (1'b0),
      .FIRST_LEVEL (0),
      .LEVELS      (3)
    ) u_rotate_low (
      .data_in  (syndrome_read[g]),
      .move     (tag1.move[7*g +: 3]),
      .keep     (tag1.keep[7*g +: 3]),
      .data_out (rotated_low[g])
    );
  end

  // the syndrome pass reads no decisions or stamps: hard bits stand in as decisions and a
  // stamp of one keeps every lane out of the candidates while it counts down to zero
  logic [Z-1:0] hard1;
  logic [Z-1:0] reliability1;
  logic [Z-1:0] decision1;
  logic [Z-1:0] stamp0_1;
  logic [Z-1:0] stamp1_1;

  assign hard1 = tag1.bank ? hard[1] : hard[0];
  assign reliability1 = tag1.bank ? reliability[1] : reliability[0];
  assign decision1 = tag1.syndrome ? hard1 : (tag1.bank ? decision[1] : decision[0]);
  assign stamp0_1 = tag1.syndrome ? {Z{1'b1}} : (tag1.bank ? stamp0[1] : stamp0[0]);
  assign stamp1_1 = tag1.syndrome ? {Z{1'b0}} : (tag1.bank ? stamp1[1] : stamp1[0]);

  // rotate: last rotator levels, weighted terms
  logic                     stage2_clk;
  column_t                  tag2;
  logic                     first2;
  logic                     window_start2;
  logic                     window_end2;
  logic [GROUPS-1:0][Z-1:0] rotated_low2;
  logic [Z-1:0]             hard2;
  logic [Z-1:0]             reliability2;
  logic [Z-1:0]             decision2;
  logic [Z-1:0]             stamp0_2;
  logic [Z-1:0]             stamp1_2;

  pipit_icg u_icg_stage2 (
    .clk       (clk),
    .enable    (valid1 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    tag2 <= tag1;
    first2 <= first1;
    window_start2 <= window_start1;
    window_end2 <= window_end1;
    rotated_low2 <= rotated_low;
    hard2 <= hard1;
    reliability2 <= reliability1;
    decision2 <= decision1;
    stamp0_2 <= stamp0_1;
    stamp1_2 <= stamp1_1;
  end

  logic [GROUPS-1:0][Z-1:0] rotated;
  logic [GROUPS-1:0][Z-1:0] lane_syndrome;
  logic [Z-1:0]             disagree;
  logic [Z-1:0]             weight0_2;
  logic [Z-1:0]             weight1_2;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_rotate_high
    pipit_rotator #(
      .INVERSE     (1'b0),
      .FIRST_LEVEL (3),
      .LEVELS      (4)
    ) u_rotate_high (
      .data_in  (rotated_low2[g]),
      .move     (tag2.move[7*g+3 +: 4]),
      .keep     (tag2.keep[7*g+3 +: 4]),
      .data_out (rotated[g])
    );

    // rows seen for the first time start from zero
    assign lane_syndrome[g] = first2 ? {Z{1'b0}} : rotated[g];
  end

  assign disagree = decision2 ^ hard2;
  assign weight0_2 = disagree & ((reliability2 & {Z{weight_strong[0]}}) | (~reliability2 & {Z{weight_weak[0]}}));
  assign weight1_2 = disagree & ((reliability2 & {Z{weight_strong[1]}}) | (~reliability2 & {Z{weight_weak[1]}}));

  // decide
  logic                     stage3_clk;
  column_t                  tag3;
  logic                     window_start3;
  logic                     window_end3;
  logic [GROUPS-1:0][Z-1:0] syndrome3;
  logic [Z-1:0]             decision3;
  logic [Z-1:0]             stamp0_3;
  logic [Z-1:0]             stamp1_3;
  logic [Z-1:0]             weight0_3;
  logic [Z-1:0]             weight1_3;

  pipit_icg u_icg_stage3 (
    .clk       (clk),
    .enable    (valid2 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    tag3 <= tag2;
    window_start3 <= window_start2;
    window_end3 <= window_end2;
    syndrome3 <= lane_syndrome;
    decision3 <= decision2;
    stamp0_3 <= stamp0_2;
    stamp1_3 <= stamp1_2;
    weight0_3 <= weight0_2;
    weight1_3 <= weight1_2;
  end

  logic [COPIES-1:0][2:0]   threshold;
  logic [GROUPS-1:0][Z-1:0] syndrome_next;
  logic [Z-1:0]             decision_next;
  logic [Z-1:0]             stamp0_next;
  logic [Z-1:0]             stamp1_next;
  logic [Z*3-1:0]           energy;
  logic [Z-1:0]             flip;
  logic [FLIP_GROUPS-1:0]   flip_group;

  for (genvar k = 0; k < Z; k++) begin : gen_lane
    pipit_lane u_lane (
      .syndrome      ({syndrome3[3][k], syndrome3[2][k], syndrome3[1][k], syndrome3[0][k]}),
      .decision      (decision3[k]),
      .stamp         ({stamp1_3[k], stamp0_3[k]}),
      .weight        ({weight1_3[k], weight0_3[k]}),
      .threshold     (threshold[k / COPY_LANES]),
      .tenure        (tenure),
      .syndrome_pass (tag3.syndrome),
      .syndrome_next ({syndrome_next[3][k], syndrome_next[2][k], syndrome_next[1][k], syndrome_next[0][k]}),
      .decision_next (decision_next[k]),
      .stamp_next    ({stamp1_next[k], stamp0_next[k]}),
      .energy        (energy[3*k +: 3]),
      .flip          (flip[k])
    );
  end

  for (genvar i = 0; i < FLIP_GROUPS; i++) begin : gen_flip_group
    assign flip_group[i] = |flip[i*FLIP_GROUP_LANES +: FLIP_GROUP_LANES];
  end

  pipit_histogram #(
    .COPIES (COPIES)
  ) u_histogram (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .valid          (valid3),
    .window_start   (window_start3),
    .window_end     (window_end3),
    .syndrome_pass  (tag3.syndrome),
    .energy         (energy),
    .threshold_init (threshold_init),
    .threshold_min  (threshold_min),
    .flips          (flips),
    .threshold      (threshold)
  );

  // syndrome write: flips rotated back, row zero flags, iteration flip flag
  logic                     stage4_clk;
  logic [GROUPS-1:0][Z-1:0] syndrome4;
  logic [Z-1:0]             decision4;
  logic [Z-1:0]             stamp0_4;
  logic [Z-1:0]             stamp1_4;
  logic [FLIP_GROUPS-1:0]   flip_group4;
  logic                     any_flip4;

  pipit_icg u_icg_stage4 (
    .clk       (clk),
    .enable    (valid3 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    tag4 <= tag3;
    syndrome4 <= syndrome_next;
    decision4 <= decision_next;
    stamp0_4 <= stamp0_next;
    stamp1_4 <= stamp1_next;
    flip_group4 <= flip_group;
  end

  assign any_flip4 = |flip_group4;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_rotate_back
    pipit_rotator #(
      .INVERSE     (1'b1),
      .FIRST_LEVEL (0),
      .LEVELS      (7)
    ) u_rotate_back (
      .data_in  (syndrome4[g]),
      .move     (tag4.move[7*g +: 7]),
      .keep     (tag4.keep[7*g +: 7]),
      .data_out (syndrome_write_data[g])
    );
  end

  // a rotation keeps a word's zero test, so the flags are taken before the inverse rotators
  logic [GROUPS-1:0][RESIDUES-1:0] row_zero;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_row_zero
    for (genvar m = 0; m < RESIDUES; m++) begin : gen_residue
      always_ff @(posedge clk) begin
        if (valid4 && (tag4.row == 3'(m))) begin
          row_zero[g][m] <= ~|syndrome4[g];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid4) begin
      flipped <= (flipped && !tag4.pass_start) || any_flip4;
    end
  end

  assign syndrome_zero = &row_zero;

  // decision write
  logic         stage5_clk;
  logic         last5;

  pipit_icg u_icg_stage5 (
    .clk       (clk),
    .enable    (valid4 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    last5 <= tag4.last;
    writeback_bank <= tag4.bank;
    writeback_word <= tag4.word;
    writeback_decision <= tag4.syndrome || any_flip4;
    writeback_d <= decision4;
    writeback_t0 <= stamp0_4;
    writeback_t1 <= stamp1_4;
  end

  assign writeback_valid = valid5;
  assign pass_end = valid5 && last5;

endmodule
