module pipit_core_regs
  import pipit_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_rst_n,
  input  logic        scan_en,
  input  logic        config_req,
  input  logic [6:0]  config_thresh,
  input  logic [15:0] config_flips,
  input  logic [5:0]  config_weights,
  input  logic [5:0]  config_limit,
  output logic        config_ack,
  output logic        status_req,
  output logic        status_ready,
  output logic        status_clear_ack,
  output logic [1:0]  status_events,
  output logic [31:0] status_count,
  input  logic        status_ack,
  input  logic        clear_req,
  input  logic [1:0]  clear_mask,
  input  logic        returned,
  input  logic [1:0]  returned_outcome,
  output logic        config_held,
  output logic [6:0]  cfg_thresh,
  output logic [15:0] cfg_flips,
  output logic [5:0]  cfg_weights,
  output logic [5:0]  cfg_limit
);

  localparam int CONFIG_BITS = 35;
  localparam int STATUS_BITS = 36;
  localparam logic [CONFIG_BITS-1:0] RESET_CONFIG = {
    RESET_LIMIT, RESET_TENURE, RESET_W_STRONG, RESET_W_WEAK, RESET_FLIPS, RESET_T_MIN, 1'b0, RESET_T_INIT
  };

  logic                   crossing_rst_n;
  logic                   config_req_sync;
  logic                   config_capture;
  logic [CONFIG_BITS-1:0] config_core;
  logic                   returned_q;
  logic [1:0]             outcome_q;
  logic [1:0]             events;
  logic [1:0]             event_now;
  logic [1:0]             clear_now;
  logic [15:0]            done_count;
  logic [15:0]            failed_count;
  logic                   clear_req_sync;
  logic                   clear_seen;
  logic                   clear_ack;
  logic [1:0]             clear_mask_core;
  logic                   status_ack_sync;
  logic                   status_send;

  // the handshakes restart whenever either domain is in reset
  assign crossing_rst_n = rst_n && apb_rst_n;

  // configuration transfer
  pipit_sync u_config_req_sync (
    .clk      (clk),
    .rst_n    (crossing_rst_n),
    .async_in (config_req),
    .sync_out (config_req_sync)
  );

  assign config_capture = config_req_sync != config_ack;

  pipit_gated_bank #(
    .WIDTH       (CONFIG_BITS),
    .RESET_MASK  ('1),
    .RESET_VALUE (RESET_CONFIG)
  ) u_config (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (config_capture),
    .d       ({config_limit, config_weights, config_flips, config_thresh}),
    .q       (config_core)
  );

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= config_req_sync;
    end
  end

  // an apb reset leaves the configuration in use, so only the core reset clears this
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_held <= 1'b0;
    end else if (config_capture) begin
      config_held <= 1'b1;
    end
  end

  // engine configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {cfg_limit, cfg_weights, cfg_flips, cfg_thresh} <= RESET_CONFIG;
    end else begin
      {cfg_limit, cfg_weights, cfg_flips, cfg_thresh} <= config_core;
    end
  end

  // event flags and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_q <= 1'b0;
      outcome_q <= OUTCOME_CONVERGED;
    end else begin
      returned_q <= returned;
      outcome_q <= returned_outcome;
    end
  end

  assign event_now[0] = returned_q && (outcome_q == OUTCOME_STALLED || outcome_q == OUTCOME_LIMIT);
  assign event_now[1] = returned_q && outcome_q == OUTCOME_FRAMING;
  assign clear_now = (clear_seen != clear_ack) ? clear_mask_core : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
      done_count <= '0;
      failed_count <= '0;
    end else begin
      events <= (events & ~clear_now) | event_now;
      done_count <= done_count + 16'(returned_q);
      failed_count <= failed_count + 16'(returned_q && outcome_q != OUTCOME_CONVERGED);
    end
  end

  // event clear
  pipit_sync u_clear_req_sync (
    .clk      (clk),
    .rst_n    (crossing_rst_n),
    .async_in (clear_req),
    .sync_out (clear_req_sync)
  );

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      clear_seen <= 1'b0;
      clear_ack <= 1'b0;
    end else begin
      clear_seen <= clear_req_sync;
      clear_ack <= clear_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_req_sync != clear_seen) begin
      clear_mask_core <= clear_mask;
    end
  end

  // status transfer
  pipit_sync u_status_ack_sync (
    .clk      (clk),
    .rst_n    (crossing_rst_n),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  assign status_send = status_req == status_ack_sync;

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      status_req <= 1'b0;
    end else begin
      status_req <= status_req ^ status_send;
    end
  end

  // the clear acknowledge travels in the status word, so the apb side sees it only
  // together with flags sampled after the clear
  pipit_gated_bank #(
    .WIDTH (STATUS_BITS)
  ) u_status (
    .clk     (clk),
    .rst_n   (crossing_rst_n),
    .scan_en (scan_en),
    .load    (status_send),
    .d       ({clear_ack, config_held, events, failed_count, done_count}),
    .q       ({status_clear_ack, status_ready, status_events, status_count})
  );

endmodule
