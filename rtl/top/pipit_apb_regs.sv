module pipit_apb_regs
  import pipit_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        config_req,
  output logic [6:0]  config_thresh,
  output logic [15:0] config_flips,
  output logic [5:0]  config_weights,
  output logic [5:0]  config_limit,
  input  logic        config_ack,
  input  logic        status_req,
  input  logic        status_ready,
  input  logic        status_clear_ack,
  input  logic [1:0]  status_events,
  input  logic [31:0] status_count,
  output logic        status_ack,
  output logic        clear_req,
  output logic [1:0]  clear_mask
);

  localparam logic [9:0] WORD_THRESH = 10'd0;
  localparam logic [9:0] WORD_FLIPS = 10'd1;
  localparam logic [9:0] WORD_WEIGHTS = 10'd2;
  localparam logic [9:0] WORD_LIMIT = 10'd3;
  localparam logic [9:0] WORD_STATUS = 10'd4;
  localparam logic [9:0] WORD_EVENTS = 10'd5;
  localparam logic [9:0] WORD_COUNT = 10'd6;
  localparam int STATUS_BITS = 36;

  logic        crossing_rst_n;
  logic [9:0]  word;
  logic        request;
  logic        complete;
  logic        write_done;
  logic [5:0]  thresh_q;
  logic [5:0]  weights_q;
  logic        config_ack_sync;
  logic        config_wanted;
  logic        config_written;
  logic        config_pending;
  logic        config_active;
  logic        status_req_sync;
  logic        status_capture;
  logic        clear_ack_q;
  logic        core_ready;
  logic [1:0]  events_q;
  logic [31:0] count_q;
  logic        clear_busy;
  logic        clear_start;
  logic        clear_done;
  logic        ready_now;
  logic        error_now;
  logic [31:0] read_value;

  // the handshakes restart whenever either domain is in reset
  assign crossing_rst_n = rst_n && core_rst_n;

  assign word = paddr[11:2];
  assign request = psel && !(penable && pready);
  assign complete = psel && penable && pready;
  assign write_done = complete && pwrite && !pslverr;

  // configuration registers
  pipit_gated_bank #(
    .WIDTH       (6),
    .RESET_MASK  ('1),
    .RESET_VALUE ({RESET_T_MIN, RESET_T_INIT})
  ) u_thresh (
    .clk     (pclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_done && word == WORD_THRESH),
    .d       ({pwdata[6:4], pwdata[2:0]}),
    .q       (thresh_q)
  );

  pipit_gated_bank #(
    .WIDTH       (16),
    .RESET_MASK  ('1),
    .RESET_VALUE (RESET_FLIPS)
  ) u_flips (
    .clk     (pclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_done && word == WORD_FLIPS),
    .d       (pwdata[15:0]),
    .q       (config_flips)
  );

  pipit_gated_bank #(
    .WIDTH       (6),
    .RESET_MASK  ('1),
    .RESET_VALUE ({RESET_TENURE, RESET_W_STRONG, RESET_W_WEAK})
  ) u_weights (
    .clk     (pclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_done && word == WORD_WEIGHTS),
    .d       ({pwdata[9:8], pwdata[5:4], pwdata[1:0]}),
    .q       (weights_q)
  );

  pipit_gated_bank #(
    .WIDTH       (6),
    .RESET_MASK  ('1),
    .RESET_VALUE (RESET_LIMIT)
  ) u_limit (
    .clk     (pclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_done && word == WORD_LIMIT),
    .d       (pwdata[5:0]),
    .q       (config_limit)
  );

  assign config_thresh = {thresh_q[5:3], 1'b0, thresh_q[2:0]};
  assign config_weights = weights_q;

  // configuration transfer
  pipit_sync u_config_ack_sync (
    .clk      (pclk),
    .rst_n    (crossing_rst_n),
    .async_in (config_ack),
    .sync_out (config_ack_sync)
  );

  assign config_written = write_done && word <= WORD_LIMIT;
  assign config_pending = crossing_rst_n && (config_wanted || config_req != config_ack_sync);
  assign config_active = crossing_rst_n && !config_wanted && config_req == config_ack_sync;

  // a reset of either side leaves a transfer wanted, which starts once both are out of reset
  always_ff @(posedge pclk) begin
    if (!crossing_rst_n) begin
      config_req <= 1'b0;
      config_wanted <= 1'b1;
    end else begin
      if (config_wanted && config_req == config_ack_sync) begin
        config_req <= !config_req;
      end
      config_wanted <= config_written || (config_wanted && config_req != config_ack_sync);
    end
  end

  // status transfer
  pipit_sync u_status_req_sync (
    .clk      (pclk),
    .rst_n    (crossing_rst_n),
    .async_in (status_req),
    .sync_out (status_req_sync)
  );

  assign status_capture = status_req_sync != status_ack;

  always_ff @(posedge pclk) begin
    if (!crossing_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_sync;
    end
  end

  pipit_gated_bank #(
    .WIDTH      (STATUS_BITS),
    .RESET_MASK ('1)
  ) u_status (
    .clk     (pclk),
    .rst_n   (crossing_rst_n),
    .scan_en (scan_en),
    .load    (status_capture),
    .d       ({status_clear_ack, status_ready, status_events, status_count}),
    .q       ({clear_ack_q, core_ready, events_q, count_q})
  );

  // event clear
  assign clear_start = request && pwrite && word == WORD_EVENTS && core_ready && !clear_busy;
  assign clear_done = clear_ack_q == clear_req;

  always_ff @(posedge pclk) begin
    if (!crossing_rst_n) begin
      clear_req <= 1'b0;
      clear_mask <= 2'b00;
    end else if (clear_start) begin
      clear_req <= !clear_req;
      clear_mask <= pwdata[1:0];
    end
  end

  // a clear abandoned by a core reset completes without error, as the reset cleared the flags
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
    end else if (complete) begin
      clear_busy <= 1'b0;
    end
  end

  // response
  always_comb begin
    ready_now = 1'b1;
    error_now = 1'b0;
    read_value = '0;
    case (word)
      WORD_THRESH: begin
        read_value = {25'd0, config_thresh};
        ready_now = !(pwrite && config_pending);
      end
      WORD_FLIPS: begin
        read_value = {16'd0, config_flips};
        ready_now = !(pwrite && config_pending);
      end
      WORD_WEIGHTS: begin
        read_value = {22'd0, weights_q[5:4], 2'd0, weights_q[3:2], 2'd0, weights_q[1:0]};
        ready_now = !(pwrite && config_pending);
      end
      WORD_LIMIT: begin
        read_value = {26'd0, config_limit};
        ready_now = !(pwrite && config_pending);
      end
      WORD_STATUS: begin
        read_value = {30'd0, core_ready, config_active};
        error_now = pwrite;
      end
      WORD_EVENTS: begin
        if (pwrite) begin
          ready_now = clear_busy ? clear_done : !core_ready;
          error_now = !clear_busy && !core_ready;
        end else begin
          read_value = core_ready ? {30'd0, events_q} : '0;
          error_now = !core_ready;
        end
      end
      WORD_COUNT: begin
        read_value = core_ready ? count_q : '0;
        error_now = pwrite || !core_ready;
      end
      default: begin
        error_now = 1'b1;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= request && ready_now;
      pslverr <= request && ready_now && error_now;
      prdata <= (request && ready_now && !pwrite) ? read_value : '0;
    end
  end

endmodule
