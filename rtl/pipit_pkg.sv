package pipit_pkg;

  localparam int Z = 128;
  localparam int GROUPS = 4;
  localparam int RESIDUES = 5;
  localparam int COLUMNS = 150;
  localparam int DATA_COLUMNS = 130;
  localparam int CHANNEL_SLOTS = 3;
  localparam int DECISION_SLOTS = 2;
  localparam int WORDS_PER_SLOT = 75;
  localparam int ENGINE_SCAN_CHAINS = 21;
  localparam int TOP_SCAN_CHAINS = 11;

  // status outcomes
  localparam logic [1:0] OUTCOME_CONVERGED = 2'd0;
  localparam logic [1:0] OUTCOME_STALLED = 2'd1;
  localparam logic [1:0] OUTCOME_LIMIT = 2'd2;
  localparam logic [1:0] OUTCOME_FRAMING = 2'd3;

  // register reset values
  localparam logic [2:0] RESET_T_INIT = 3'd4;
  localparam logic [2:0] RESET_T_MIN = 3'd3;
  localparam logic [15:0] RESET_FLIPS = 16'd96;
  localparam logic [1:0] RESET_W_WEAK = 2'd1;
  localparam logic [1:0] RESET_W_STRONG = 2'd2;
  localparam logic [1:0] RESET_TENURE = 2'd0;
  localparam logic [5:0] RESET_LIMIT = 6'd20;

endpackage
