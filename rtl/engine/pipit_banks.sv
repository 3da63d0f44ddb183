module pipit_banks
  import pipit_pkg::*;
(
  input  logic              clk,

  input  logic              issue_valid,
  input  logic              issue_bank,
  input  logic              issue_decisions,
  input  logic [7:0]        issue_channel_word,
  input  logic [7:0]        issue_decision_word,

  input  logic              writeback_valid,
  input  logic              writeback_bank,
  input  logic              writeback_decision,
  input  logic [7:0]        writeback_word,
  input  logic [Z-1:0]      writeback_d,
  input  logic [Z-1:0]      writeback_t0,
  input  logic [Z-1:0]      writeback_t1,

  input  logic              load_valid,
  input  logic              load_bank,
  input  logic [7:0]        load_word,
  input  logic [Z-1:0]      load_hard,
  input  logic [Z-1:0]      load_reliability,

  input  logic              unload_valid,
  input  logic              unload_bank,
  input  logic [7:0]        unload_word,

  output logic [1:0][Z-1:0] hard,
  output logic [1:0][Z-1:0] reliability,
  output logic [1:0][Z-1:0] decision,
  output logic [1:0][Z-1:0] stamp0,
  output logic [1:0][Z-1:0] stamp1
);

  // the sequencer, loader and unloader keep to their own cycles, so at most one of them uses a
  // single-port macro or the read port of the decision plane
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic       channel_read;
    logic       channel_write;
    logic [7:0] channel_word;
    logic       state_read;
    logic       decision_write;
    logic       stamp_write;
    logic       unload_read;
    logic [7:0] decision_read_word;
    logic [7:0] stamp_word;

    assign channel_read = issue_valid && (issue_bank == 1'(b));
    assign channel_write = load_valid && (load_bank == 1'(b));
    assign channel_word = channel_write ? load_word : issue_channel_word;

    assign state_read = channel_read && issue_decisions;
    assign decision_write = writeback_valid && writeback_decision && (writeback_bank == 1'(b));
    assign stamp_write = writeback_valid && (writeback_bank == 1'(b));
    assign unload_read = unload_valid && (unload_bank == 1'(b));

    assign decision_read_word = state_read ? issue_decision_word : unload_word;

    assign stamp_word = stamp_write ? writeback_word : issue_decision_word;

    pipit_bank_ram u_hard (
      .clk        (clk),
      .enable     (channel_read || channel_write),
      .write      (channel_write),
      .address    (channel_word),
      .write_data (load_hard),
      .read_data  (hard[b])
    );

    pipit_bank_ram u_reliability (
      .clk        (clk),
      .enable     (state_read || channel_write),
      .write      (channel_write),
      .address    (channel_word),
      .write_data (load_reliability),
      .read_data  (reliability[b])
    );

    pipit_decision_ram u_decision (
      .clk           (clk),
      .read_enable   (state_read || unload_read),
      .read_address  (decision_read_word),
      .read_data     (decision[b]),
      .write_enable  (decision_write),
      .write_address (writeback_word),
      .write_data    (writeback_d)
    );

    pipit_bank_ram u_stamp0 (
      .clk        (clk),
      .enable     (state_read || stamp_write),
      .write      (stamp_write),
      .address    (stamp_word),
      .write_data (writeback_t0),
      .read_data  (stamp0[b])
    );

    pipit_bank_ram u_stamp1 (
      .clk        (clk),
      .enable     (state_read || stamp_write),
      .write      (stamp_write),
      .address    (stamp_word),
      .write_data (writeback_t1),
      .read_data  (stamp1[b])
    );
  end

endmodule
