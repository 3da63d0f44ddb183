module pipit_engine
  import pipit_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          ld_valid,
  input  logic [255:0]                  ld_data,
  input  logic [7:0]                    ld_tag,
  input  logic                          ld_last,
  input  logic                          ld_error,
  output logic                          ld_credit,

  input  logic [6:0]                    cfg_thresh,
  input  logic [15:0]                   cfg_flips,
  input  logic [5:0]                    cfg_weights,
  input  logic [5:0]                    cfg_limit,

  output logic                          ul_valid,
  input  logic                          ul_ready,
  output logic [127:0]                  ul_data,
  output logic [7:0]                    ul_tag,
  output logic [7:0]                    ul_status,
  output logic                          ul_last,
  output logic                          ul_done,

  input  logic                          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out
);

  // the flow stitches the scan chains
  assign scan_out = '0;

  logic               parity;
  logic               take;
  logic               waiting;
  logic [1:0]         waiting_slot;
  logic [7:0]         waiting_tag;
  logic               waiting_error;
  logic               load_valid;
  logic               load_bank;
  logic [7:0]         load_word;
  logic [Z-1:0]       load_hard;
  logic [Z-1:0]       load_reliability;

  pipit_loader u_loader (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ld_valid          (ld_valid),
    .ld_data           (ld_data),
    .ld_tag            (ld_tag),
    .ld_last           (ld_last),
    .ld_error          (ld_error),
    .parity            (parity),
    .take              (take),
    .waiting           (waiting),
    .waiting_slot      (waiting_slot),
    .waiting_tag       (waiting_tag),
    .waiting_error     (waiting_error),
    .write_valid       (load_valid),
    .write_bank        (load_bank),
    .write_word        (load_word),
    .write_hard        (load_hard),
    .write_reliability (load_reliability)
  );

  logic               issue_valid;
  logic               issue_syndrome;
  logic [7:0]         issue_column;
  logic [2:0]         issue_row;
  logic [7:0]         issue_channel_word;
  logic [7:0]         issue_decision_word;
  logic               kill;
  logic               pass_end;
  logic               syndrome_zero;
  logic               flipped;
  logic [2:0]         threshold_init;
  logic [2:0]         threshold_min;
  logic [15:0]        flips;
  logic [1:0]         weight_weak;
  logic [1:0]         weight_strong;
  logic [1:0]         tenure;
  logic               finish;
  logic [7:0]         finish_tag;
  logic [7:0]         finish_status;
  logic               finish_slot;
  logic [1:0]         queue_used;
  logic               release_valid;
  logic               release_slot;

  pipit_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_thresh          (cfg_thresh),
    .cfg_flips           (cfg_flips),
    .cfg_weights         (cfg_weights),
    .cfg_limit           (cfg_limit),
    .waiting             (waiting),
    .waiting_slot        (waiting_slot),
    .waiting_tag         (waiting_tag),
    .waiting_error       (waiting_error),
    .take                (take),
    .queue_used          (queue_used),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .parity              (parity),
    .issue_valid         (issue_valid),
    .issue_syndrome      (issue_syndrome),
    .issue_column        (issue_column),
    .issue_row           (issue_row),
    .issue_channel_word  (issue_channel_word),
    .issue_decision_word (issue_decision_word),
    .kill                (kill),
    .pass_end            (pass_end),
    .syndrome_zero       (syndrome_zero),
    .flipped             (flipped),
    .threshold_init      (threshold_init),
    .threshold_min       (threshold_min),
    .flips               (flips),
    .weight_weak         (weight_weak),
    .weight_strong       (weight_strong),
    .tenure              (tenure),
    .finish              (finish),
    .finish_tag          (finish_tag),
    .finish_status       (finish_status),
    .finish_slot         (finish_slot)
  );

  // a finished codeword frees its channel slot
  assign ld_credit = finish;
  assign ul_done = finish;

  logic [1:0][Z-1:0]  hard;
  logic [1:0][Z-1:0]  reliability;
  logic [1:0][Z-1:0]  decision;
  logic [1:0][Z-1:0]  stamp0;
  logic [1:0][Z-1:0]  stamp1;
  logic               writeback_valid;
  logic               writeback_bank;
  logic               writeback_decision;
  logic [7:0]         writeback_word;
  logic [Z-1:0]       writeback_d;
  logic [Z-1:0]       writeback_t0;
  logic [Z-1:0]       writeback_t1;

  pipit_column_pipeline u_pipeline (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .issue_valid         (issue_valid),
    .issue_syndrome      (issue_syndrome),
    .issue_column        (issue_column),
    .issue_row           (issue_row),
    .issue_decision_word (issue_decision_word),
    .kill                (kill),
    .weight_weak         (weight_weak),
    .weight_strong       (weight_strong),
    .tenure              (tenure),
    .threshold_init      (threshold_init),
    .threshold_min       (threshold_min),
    .flips               (flips),
    .hard                (hard),
    .reliability         (reliability),
    .decision            (decision),
    .stamp0              (stamp0),
    .stamp1              (stamp1),
    .writeback_valid     (writeback_valid),
    .writeback_bank      (writeback_bank),
    .writeback_decision  (writeback_decision),
    .writeback_word      (writeback_word),
    .writeback_d         (writeback_d),
    .writeback_t0        (writeback_t0),
    .writeback_t1        (writeback_t1),
    .pass_end            (pass_end),
    .syndrome_zero       (syndrome_zero),
    .flipped             (flipped)
  );

  logic               unload_valid;
  logic               unload_bank;
  logic [7:0]         unload_word;

  pipit_banks u_banks (
    .clk                 (clk),
    .issue_valid         (issue_valid),
    .issue_bank          (issue_column[0]),
    .issue_decisions     (!issue_syndrome),
    .issue_channel_word  (issue_channel_word),
    .issue_decision_word (issue_decision_word),
    .writeback_valid     (writeback_valid),
    .writeback_bank      (writeback_bank),
    .writeback_decision  (writeback_decision),
    .writeback_word      (writeback_word),
    .writeback_d         (writeback_d),
    .writeback_t0        (writeback_t0),
    .writeback_t1        (writeback_t1),
    .load_valid          (load_valid),
    .load_bank           (load_bank),
    .load_word           (load_word),
    .load_hard           (load_hard),
    .load_reliability    (load_reliability),
    .unload_valid        (unload_valid),
    .unload_bank         (unload_bank),
    .unload_word         (unload_word),
    .hard                (hard),
    .reliability         (reliability),
    .decision            (decision),
    .stamp0              (stamp0),
    .stamp1              (stamp1)
  );

  pipit_unloader u_unloader (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .finish         (finish),
    .finish_tag     (finish_tag),
    .finish_status  (finish_status),
    .finish_slot    (finish_slot),
    .queue_used     (queue_used),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .parity         (parity),
    .decoder_reads  (issue_valid && !issue_syndrome),
    .read_valid     (unload_valid),
    .read_bank      (unload_bank),
    .read_word      (unload_word),
    .decision       (decision),
    .ul_valid       (ul_valid),
    .ul_ready       (ul_ready),
    .ul_data        (ul_data),
    .ul_tag         (ul_tag),
    .ul_status      (ul_status),
    .ul_last        (ul_last)
  );

endmodule
