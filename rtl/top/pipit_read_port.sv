module pipit_read_port
  import pipit_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   config_held,
  input  logic                   credit_available,
  input  logic [NUM_ENGINES-1:0] engine_choice,
  output logic                   first_sent,
  input  logic                   rd_valid,
  output logic                   rd_ready,
  input  logic [2*Z-1:0]         rd_data,
  input  logic [7:0]             rd_tag,
  input  logic                   rd_last,
  output logic [NUM_ENGINES-1:0] beat_valid,
  output logic [2*Z-1:0]         beat_data,
  output logic [7:0]             beat_tag,
  output logic                   beat_last,
  output logic                   beat_error
);

  localparam int COUNT_BITS = $clog2(COLUMNS);
  localparam int BEAT_BITS = 2*Z + 10;

  logic                   accept;
  logic                   send;
  logic                   first_beat;
  logic                   final_column;
  logic                   next_first;
  logic [COUNT_BITS-1:0]  beat_count;
  logic                   dropping;
  logic [NUM_ENGINES-1:0] codeword_engine;
  logic [7:0]             codeword_tag;

  assign accept = rd_valid && rd_ready;
  assign send = accept && !dropping;
  assign first_beat = (beat_count == '0) && !dropping;
  assign final_column = beat_count == COUNT_BITS'(COLUMNS - 1);
  assign first_sent = send && first_beat;
  assign next_first = accept ? rd_last : first_beat;

  // input register
  pipit_gated_bank #(
    .WIDTH      (BEAT_BITS),
    .RESET_MASK ({2'b11, {(BEAT_BITS - 2){1'b0}}})
  ) u_input (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (send),
    .d       ({rd_last ^ final_column, rd_last || final_column, first_beat ? rd_tag : codeword_tag, rd_data}),
    .q       ({beat_error, beat_last, beat_tag, beat_data})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= send ? (first_beat ? engine_choice : codeword_engine) : '0;
    end
  end

  // framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      dropping <= 1'b0;
      codeword_engine <= '0;
    end else begin
      if (send) begin
        beat_count <= (rd_last || final_column) ? '0 : beat_count + 1'b1;
        dropping <= final_column && !rd_last;
      end else if (accept) begin
        dropping <= !rd_last;
      end
      if (first_sent) begin
        codeword_engine <= engine_choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_sent) begin
      codeword_tag <= rd_tag;
    end
  end

  // a first beat is taken only while an engine has a credit, so accepted beats never stall;
  // after a first beat that is also a last one the credits are rechecked a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ready <= 1'b0;
    end else begin
      rd_ready <= config_held && (!next_first || (credit_available && !first_sent));
    end
  end

endmodule
