`timescale 1ns/1ps

module pipit_tb #(
  parameter int ENGINES = 8
);

  import pipit_pkg::*;

  localparam int BEATS = COLUMNS;
  localparam int OUT_BEATS = DATA_COLUMNS;
  localparam int EXPECT_LINES = DATA_COLUMNS + 1;
  localparam int SLOTS = 24;
  localparam int MAX_SETS = 16;
  localparam int MAX_SET_CODEWORDS = 320;
  localparam int MAX_SEQUENCE = 4096;
  localparam int MAX_CANDIDATES = 8;
  localparam int MAX_PENDING = 8;
  localparam int APB_TIMEOUT = 600;
  localparam int UNLOAD_CYCLES = OUT_BEATS + 4;
  localparam int WORKLOAD_CODEWORDS = 150;

  localparam logic [11:0] ADDR_THRESH = 12'h000;
  localparam logic [11:0] ADDR_FLIPS = 12'h004;
  localparam logic [11:0] ADDR_WEIGHTS = 12'h008;
  localparam logic [11:0] ADDR_LIMIT = 12'h00c;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_EVENTS = 12'h014;
  localparam logic [11:0] ADDR_COUNT = 12'h018;

  localparam logic [31:0] MASK_THRESH = 32'h0000_0077;
  localparam logic [31:0] MASK_FLIPS = 32'h0000_ffff;
  localparam logic [31:0] MASK_WEIGHTS = 32'h0000_0333;
  localparam logic [31:0] MASK_LIMIT = 32'h0000_003f;

  localparam logic [31:0] CFG_ACTIVE = 32'h1;
  localparam logic [31:0] CORE_READY = 32'h2;
  localparam logic [31:0] EVENT_FAILED = 32'h1;
  localparam logic [31:0] EVENT_FRAMING = 32'h2;

  localparam int NO_WAIT = 0;
  localparam int MAY_WAIT = 1;
  localparam int MUST_WAIT = 2;

  // reference decoder with one threshold fault, to pick codewords that expose it
  localparam int VARIANT_EXACT = 0;
  localparam int VARIANT_STRICT = 1;
  localparam int VARIANT_LOWER = 2;
  localparam int VARIANT_SHORT = 3;
  localparam int VARIANT_LONG = 4;
  localparam int VARIANT_NO_TAIL = 5;

  localparam int KIND_SET = 0;
  localparam int KIND_MODEL = 1;
  localparam int KIND_FRAMING = 2;

  // THRESH, FLIPS, WEIGHTS, LIMIT
  typedef logic [3:0][31:0] regs_t;

  localparam regs_t DEFAULT_REGS = {
    32'(RESET_LIMIT),
    32'({RESET_TENURE, 2'b00, RESET_W_STRONG, 2'b00, RESET_W_WEAK}),
    32'(RESET_FLIPS),
    32'({1'b0, RESET_T_MIN, 1'b0, RESET_T_INIT})
  };

  localparam logic [11:0] CONFIG_ADDR [4] = '{ADDR_THRESH, ADDR_FLIPS, ADDR_WEIGHTS, ADDR_LIMIT};
  localparam logic [31:0] CONFIG_MASK [4] = '{MASK_THRESH, MASK_FLIPS, MASK_WEIGHTS, MASK_LIMIT};

  typedef struct {
    logic [255:0] data;
    logic [7:0] tag;
    logic last;
    int gap;
    int position;
    int owner;
    bit final_beat;
  } beat_t;

  // clocks and resets
  real clk_period = 1.25;
  real pclk_period = 9.95;
  bit clocks_started = 1'b0;
  real watchdog_ns = 100000.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic rd_valid = 1'b0;
  logic rd_ready;
  logic [255:0] rd_data = '0;
  logic [7:0] rd_tag = '0;
  logic rd_last = 1'b0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [127:0] out_data;
  logic [7:0] out_tag;
  logic [7:0] out_status;
  logic out_last;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS + ENGINE_SCAN_CHAINS*ENGINES-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS + ENGINE_SCAN_CHAINS*ENGINES-1:0] scan_out;

  pipit_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_data   (rd_data),
    .rd_tag    (rd_tag),
    .rd_last   (rd_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_tag   (out_tag),
    .out_status(out_status),
    .out_last  (out_last),
    .pclk      (pclk),
    .presetn   (presetn),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // pins take their values from these through one process, because Verilator does not
  // wake the design's combinational logic on writes made inside class methods
  logic drive_rst_n = 1'b0;
  logic drive_presetn = 1'b0;
  logic drive_rd_valid = 1'b0;
  logic [255:0] drive_rd_data = '0;
  logic [7:0] drive_rd_tag = '0;
  logic drive_rd_last = 1'b0;
  logic drive_psel = 1'b0;
  logic drive_penable = 1'b0;
  logic [11:0] drive_paddr = '0;
  logic drive_pwrite = 1'b0;
  logic [31:0] drive_pwdata = '0;
  int drive_commit = 0;

  string test_name = "workload";
  int unsigned seed = 1;
  longint cycle = 0;
  int failures = 0;

  // reference decoder
  int shift_table [BEATS][4];
  logic [127:0] model_hard [BEATS];
  logic [127:0] model_rel [BEATS];
  logic [127:0] model_dec [BEATS];
  logic [1:0] model_stamp [BEATS][128];
  logic [7:0] model_status = '0;
  longint model_calls = 0;
  logic [127:0] model_last_hard [BEATS];
  logic [127:0] model_last_rel [BEATS];
  regs_t model_last_regs = '0;
  int model_last_variant = -1;
  int model_variant = 0;
  int model_force_iteration = -1;
  int model_force_threshold = 0;
  int model_last_force = -1;
  int model_first_counts [BEATS][8];
  int model_window [4][8];
  int model_thresholds [4];

  // vector sets
  string set_name [MAX_SETS];
  int set_base [MAX_SETS];
  int set_count [MAX_SETS];
  regs_t set_regs [MAX_SETS];
  int sets_loaded = 0;
  int set_codewords_used = 0;
  logic [255:0] set_input [MAX_SET_CODEWORDS * BEATS];
  logic [127:0] set_expect [MAX_SET_CODEWORDS * EXPECT_LINES];

  // scoreboard
  bit outstanding [256];
  bit optional_entry [256];
  bit started [256];
  int entry_sequence [256];
  int entry_set [256];
  int entry_codeword [256];
  int candidate_count [256];
  int candidate_kind [256][MAX_CANDIDATES];
  regs_t candidate_regs [256][MAX_CANDIDATES];
  logic [255:0] tag_input [256][BEATS];

  longint sequence_first_accept [MAX_SEQUENCE];
  longint sequence_last_accept [MAX_SEQUENCE];
  longint sequence_first_return [MAX_SEQUENCE];
  longint sequence_last_return [MAX_SEQUENCE];
  int sequence_return_rank [MAX_SEQUENCE];
  logic [7:0] sequence_status [MAX_SEQUENCE];
  int sequences = 0;
  int next_tag = 0;
  int returned_total = 0;
  int matched_total = 0;
  int lost_total = 0;
  int return_rank = 0;

  // config history for codewords in flight
  regs_t apb_regs;
  regs_t pending_regs [MAX_PENDING];
  int pending_count = 1;

  // event view of the core, cleared by rst_n
  int count_done = 0;
  int count_failed = 0;
  logic [31:0] event_flags = '0;
  int in_flight = 0;
  bit core_configured = 1'b0;

  // single-row syndrome words
  logic [511:0] solve_rows [384];
  logic [127:0] base_codeword [BEATS];

  // source
  logic [255:0] stage_input [BEATS];
  beat_t source_queue [$];
  bit source_abort = 1'b0;
  int source_gap_count = 0;
  int source_idle_edges = 0;
  int source_gap_percent = 0;
  int source_gap_max = 0;
  bit randomize_tags = 1'b0;
  int input_stalls = 0;
  int tracker_beats = 0;
  bit tracker_dropping = 1'b0;

  // output monitor
  int out_ready_percent = 100;
  int out_beat = 0;
  logic [7:0] out_codeword_tag;
  logic [7:0] out_codeword_status;
  logic [127:0] out_codeword_data [OUT_BEATS];
  longint out_codeword_start = 0;
  bit monitor_on = 1'b0;
  int core_reset_edges = 0;
  int core_release_edges = 100;
  bit stall_seen = 1'b0;
  logic [127:0] stall_data;
  logic [7:0] stall_tag;
  logic [7:0] stall_status;
  logic stall_last;

  // apb master
  realtime apb_edge_time = -1.0;
  realtime apb_release_time = -100.0;


  // trial handshake
  logic [31:0] trial_rdata;
  bit trial_error;
  bit trial_aborted;
  bit trial_done;

  class bench;

    static function automatic void commit();
      drive_commit++;
    endfunction

    static function automatic void set_core_reset_pin(logic level);
      drive_rst_n = level;
      commit();
    endfunction

    static function automatic void set_apb_reset_pin(logic level);
      if (level && !drive_presetn) apb_release_time = $realtime;
      drive_presetn = level;
      commit();
    endfunction

    static function automatic void fail(string message);
      failures++;
      if (failures <= 40) $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    endfunction

    static function automatic logic [255:0] random_wide();
      return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    endfunction

    static function automatic logic [127:0] rotate_forward(logic [127:0] word, int shift);
      if (shift == 0) return word;
      return (word << shift) | (word >> (128 - shift));
    endfunction

    static function automatic logic [127:0] rotate_back(logic [127:0] word, int shift);
      if (shift == 0) return word;
      return (word >> shift) | (word << (128 - shift));
    endfunction

    static function automatic void build_shift_table();
      logic [27:0] shifts;
      for (int j = 0; j < BEATS; j++) begin
        shifts = pipit_shift_pkg::column_shifts(8'(j));
        for (int g = 0; g < 4; g++) shift_table[j][g] = int'(shifts[7*g +: 7]);
      end
    endfunction

    static function automatic void model_decode(regs_t regs);
      logic [127:0] syndrome [20];
      logic [127:0] rotated [4];
      logic [127:0] flip_word;
      int head [8];
      int tail [8];
      int window_tail [8];
      int weight [2];
      int t_init;
      int t_min;
      int flips;
      int tenure;
      int limit;
      int threshold;
      int histogram_threshold;
      int n;
      int code;
      int residue;
      int unsatisfied;
      int energy;
      int window_end;
      int force_key;
      bit flipped;
      bit all_zero;

      // copies of one codeword need the decode only once
      force_key = model_force_iteration < 0 ? -1 : 8 * model_force_iteration + model_force_threshold;
      if (regs == model_last_regs && model_variant == model_last_variant && force_key == model_last_force &&
          model_hard == model_last_hard && model_rel == model_last_rel) return;
      model_last_hard = model_hard;
      model_last_rel = model_rel;
      model_last_regs = regs;
      model_last_variant = model_variant;
      model_last_force = force_key;
      model_calls++;
      window_end = model_variant == VARIANT_SHORT ? 145 : (model_variant == VARIANT_LONG ? 147 : 146);
      for (int j = 0; j < BEATS; j++) for (int v = 0; v < 8; v++) model_first_counts[j][v] = 0;
      for (int m = 0; m < 4; m++) begin
        model_thresholds[m] = -1;
        for (int v = 0; v < 8; v++) model_window[m][v] = 0;
      end
      t_init = int'(regs[0][2:0]);
      t_min = int'(regs[0][6:4]);
      flips = int'(regs[1][15:0]);
      weight[0] = int'(regs[2][1:0]);
      weight[1] = int'(regs[2][5:4]);
      tenure = int'(regs[2][9:8]);
      limit = int'(regs[3][5:0]);

      // syndrome pass
      for (int r = 0; r < 20; r++) syndrome[r] = '0;
      for (int j = 0; j < BEATS; j++) begin
        model_dec[j] = model_hard[j];
        for (int k = 0; k < 128; k++) model_stamp[j][k] = 2'd0;
        for (int g = 0; g < 4; g++) syndrome[5 * g + j % 5] ^= rotate_back(model_hard[j], shift_table[j][g]);
      end

      for (int v = 0; v < 8; v++) begin
        head[v] = 0;
        tail[v] = 0;
        window_tail[v] = 0;
      end
      n = 0;
      code = 0;
      flipped = 1'b0;
      threshold = t_init;

      forever begin
        // stop decision
        all_zero = 1'b1;
        for (int r = 0; r < 20; r++) if (syndrome[r] != '0) all_zero = 1'b0;
        if (all_zero) begin
          code = 0;
          break;
        end
        if (n >= 1 && !flipped) begin
          code = 1;
          break;
        end
        if (n == limit) begin
          code = 2;
          break;
        end

        // threshold from the window ending at column 145
        if (n > 0) begin
          histogram_threshold = 0;
          for (int v = 1; v < 8; v++) begin
            case (model_variant)
              VARIANT_STRICT: if (window_tail[v] + head[v] > flips) histogram_threshold = v;
              VARIANT_LOWER: if (window_tail[v] + head[v] >= flips - 1) histogram_threshold = v;
              VARIANT_NO_TAIL: if (head[v] >= flips) histogram_threshold = v;
              default: if (window_tail[v] + head[v] >= flips) histogram_threshold = v;
            endcase
          end
          threshold = histogram_threshold > t_min ? histogram_threshold : t_min;
          if (n < 4) begin
            for (int v = 0; v < 8; v++) model_window[n][v] = window_tail[v] + head[v];
            model_thresholds[n] = threshold;
          end
        end
        if (n == model_force_iteration) threshold = model_force_threshold;
        for (int v = 0; v < 8; v++) begin
          window_tail[v] = tail[v];
          head[v] = 0;
          tail[v] = 0;
        end

        // column visits
        flipped = 1'b0;
        for (int j = 0; j < BEATS; j++) begin
          residue = j % 5;
          for (int g = 0; g < 4; g++) rotated[g] = rotate_forward(syndrome[5 * g + residue], shift_table[j][g]);
          flip_word = '0;
          for (int k = 0; k < 128; k++) begin
            unsatisfied = int'(rotated[0][k]) + int'(rotated[1][k]) + int'(rotated[2][k]) + int'(rotated[3][k]);
            if (unsatisfied != 0 && model_stamp[j][k] == 2'd0) begin
              energy = unsatisfied;
              if (model_dec[j][k] != model_hard[j][k]) energy += weight[model_rel[j][k]];
              for (int v = 1; v <= energy; v++) begin
                if (n == 0) model_first_counts[j][v]++;
                if (j < window_end) head[v]++;
                else tail[v]++;
              end
              if (energy >= threshold) begin
                flip_word[k] = 1'b1;
                model_stamp[j][k] = 2'(tenure);
              end
            end else if (model_stamp[j][k] != 2'd0) begin
              model_stamp[j][k] = model_stamp[j][k] - 2'd1;
            end
          end
          if (flip_word != '0) begin
            flipped = 1'b1;
            model_dec[j] ^= flip_word;
            for (int g = 0; g < 4; g++) syndrome[5 * g + residue] ^= rotate_back(flip_word, shift_table[j][g]);
          end
        end
        n++;
      end

      model_status = {6'(n), 2'(code)};
    endfunction

    static function automatic logic [7:0] set_status(int codeword);
      return set_expect[codeword * EXPECT_LINES][7:0];
    endfunction

    static function automatic int set_iterations(int codeword);
      return int'(set_expect[codeword * EXPECT_LINES][7:2]);
    endfunction

    static task automatic load_set(input string name, output int id);
      string path;
      int fd;
      int code;
      int count;
      logic [31:0] word;
      regs_t regs;

      id = -1;
      for (int s = 0; s < sets_loaded; s++) if (set_name[s] == name) id = s;
      if (id >= 0) return;

      path = {"tests/cases/", name, "/"};
      fd = $fopen({path, "meta.hex"}, "r");
      if (fd == 0) return;
      code = $fscanf(fd, "%h", word);
      $fclose(fd);
      count = int'(word);
      if (code != 1 || count < 1 || set_codewords_used + count > MAX_SET_CODEWORDS || sets_loaded == MAX_SETS) begin
        fail($sformatf("set %s: unusable meta.hex (count %0d)", name, count));
        return;
      end

      fd = $fopen({path, "config.hex"}, "r");
      if (fd == 0) begin
        fail($sformatf("set %s: no config.hex", name));
        return;
      end
      for (int i = 0; i < 4; i++) begin
        code = $fscanf(fd, "%h", word);
        if (code != 1) fail($sformatf("set %s: short config.hex", name));
        regs[i] = word;
      end
      $fclose(fd);

      // sentinels catch files that are short
      for (int c = 0; c < count; c++) set_expect[(set_codewords_used + c) * EXPECT_LINES] = '1;
      set_input[(set_codewords_used + count) * BEATS - 1] = '1;
      $readmemh({path, "input.hex"}, set_input, set_codewords_used * BEATS, (set_codewords_used + count) * BEATS - 1);
      $readmemh({path, "expect.hex"}, set_expect, set_codewords_used * EXPECT_LINES,
                (set_codewords_used + count) * EXPECT_LINES - 1);
      if (set_input[(set_codewords_used + count) * BEATS - 1] == '1) fail($sformatf("set %s: input.hex is short", name));
      for (int c = 0; c < count; c++) begin
        if (set_expect[(set_codewords_used + c) * EXPECT_LINES][127:8] != '0) begin
          fail($sformatf("set %s: expect.hex is short or malformed at codeword %0d", name, c));
          break;
        end
      end

      id = sets_loaded;
      set_name[id] = name;
      set_base[id] = set_codewords_used;
      set_count[id] = count;
      for (int i = 0; i < 4; i++) set_regs[id][i] = regs[i] & CONFIG_MASK[i];
      sets_loaded++;
      set_codewords_used += count;
      $display("set %s: %0d codewords, config %h %h %h %h", name, count, regs[0], regs[1], regs[2], regs[3]);
    endtask

    static task automatic require_set(input string name, output int id);
      load_set(name, id);
      if (id < 0) begin
        fail($sformatf("vector set %s is missing", name));
        $display("BENCH FAIL cannot run without tests/cases/%s", name);
        $finish;
      end
    endtask

    static function automatic void model_load_set(int codeword);
      for (int j = 0; j < BEATS; j++) begin
        model_hard[j] = set_input[codeword * BEATS + j][127:0];
        model_rel[j] = set_input[codeword * BEATS + j][255:128];
      end
    endfunction

    static function automatic int allocate_tag();
      int tag;
      for (int i = 0; i < 256; i++) begin
        tag = (next_tag + i) % 256;
        if (!outstanding[tag]) begin
          next_tag = (tag + 1) % 256;
          return tag;
        end
      end
      fail("no free tag");
      return 0;
    endfunction

    static function automatic void add_candidate(int tag, int kind, regs_t regs);
      if (kind != KIND_FRAMING && entry_set[tag] >= 0 && regs == set_regs[entry_set[tag]]) kind = KIND_SET;
      for (int c = 0; c < candidate_count[tag]; c++) begin
        if (candidate_kind[tag][c] == kind && (kind == KIND_FRAMING || candidate_regs[tag][c] == regs)) return;
      end
      if (candidate_count[tag] == MAX_CANDIDATES) begin
        fail($sformatf("tag %0d: too many candidate configurations", tag));
        return;
      end
      candidate_kind[tag][candidate_count[tag]] = kind;
      candidate_regs[tag][candidate_count[tag]] = regs;
      candidate_count[tag]++;
    endfunction

    // an entry for a codeword that is about to be queued
    static function automatic int open_entry(int set_id, int codeword, bit framing);
      int tag;
      tag = allocate_tag();
      if (sequences == MAX_SEQUENCE) begin
        fail("too many codewords");
        return tag;
      end
      outstanding[tag] = 1'b1;
      optional_entry[tag] = 1'b0;
      started[tag] = 1'b0;
      entry_sequence[tag] = sequences;
      entry_set[tag] = set_id;
      entry_codeword[tag] = codeword;
      candidate_count[tag] = 0;
      sequence_first_accept[sequences] = -1;
      sequence_last_accept[sequences] = -1;
      sequence_return_rank[sequences] = -1;
      sequence_first_return[sequences] = -1;
      sequence_last_return[sequences] = -1;
      sequence_status[sequences] = '0;
      sequences++;
      if (framing) begin
        add_candidate(tag, KIND_FRAMING, '0);
      end else begin
        for (int p = 0; p < pending_count; p++) add_candidate(tag, KIND_MODEL, pending_regs[p]);
      end
      return tag;
    endfunction

    static function automatic void queue_beats(int tag, int length, int last_position, int first_gap);
      beat_t beat;
      for (int p = 0; p < length; p++) begin
        beat.data = p < BEATS ? tag_input[tag][p] : random_wide();
        beat.tag = (p == 0 || !randomize_tags) ? 8'(tag) : 8'($urandom);
        beat.last = (p == last_position);
        beat.gap = p == 0 ? first_gap : 0;
        if (source_gap_percent > 0 && $urandom_range(99) < source_gap_percent) beat.gap += $urandom_range(1, source_gap_max);
        beat.position = p;
        beat.owner = tag;
        beat.final_beat = (p == length - 1);
        source_queue.push_back(beat);
      end
    endfunction

    static function automatic int send_set(int set_id, int index, int first_gap);
      int codeword;
      int tag;
      codeword = set_base[set_id] + index;
      tag = open_entry(set_id, codeword, 1'b0);
      for (int j = 0; j < BEATS; j++) tag_input[tag][j] = set_input[codeword * BEATS + j];
      queue_beats(tag, BEATS, BEATS - 1, first_gap);
      return tag;
    endfunction

    // length beats, rd_last on last_position (or none when negative)
    static function automatic int send_misframed(int set_id, int index, int length, int last_position, int first_gap);
      int codeword;
      int tag;
      codeword = set_base[set_id] + index;
      tag = open_entry(-1, codeword, 1'b1);
      for (int j = 0; j < BEATS; j++) tag_input[tag][j] = set_input[codeword * BEATS + j];
      queue_beats(tag, length, last_position, first_gap);
      return tag;
    endfunction

    static function automatic int send_short(int set_id, int index, int length, int first_gap);
      return send_misframed(set_id, index, length, length - 1, first_gap);
    endfunction

    static function automatic int send_long(int set_id, int index, int extra, int first_gap);
      return send_misframed(set_id, index, BEATS + extra, BEATS + extra - 1, first_gap);
    endfunction

    static function automatic void note_accepted(beat_t beat);
      int number;
      number = entry_sequence[beat.owner];
      if (beat.position == 0) begin
        started[beat.owner] = 1'b1;
        sequence_first_accept[number] = cycle;
      end
      if (beat.final_beat) sequence_last_accept[number] = cycle;

      // framing as the read port sees it
      if (rst_n) begin
        if (tracker_dropping) begin
          if (beat.last) tracker_dropping = 1'b0;
        end else begin
          if (tracker_beats == 0) in_flight++;
          tracker_beats++;
          if (beat.last) begin
            tracker_beats = 0;
          end else if (tracker_beats == BEATS) begin
            tracker_beats = 0;
            tracker_dropping = 1'b1;
          end
        end
      end
    endfunction

    static task automatic offer_head();
      drive_rd_valid = 1'b1;
      drive_rd_data = source_queue[0].data;
      drive_rd_tag = source_queue[0].tag;
      drive_rd_last = source_queue[0].last;
      commit();
    endtask

    static task automatic offer_nothing();
      drive_rd_valid = 1'b0;
      drive_rd_data = random_wide();
      drive_rd_tag = 8'($urandom);
      drive_rd_last = 1'($urandom);
      commit();
    endtask

    static function automatic bit candidate_matches(int tag, int c, bit report);
      logic [7:0] status;
      logic [127:0] expected;
      int wrong;
      int first_wrong;

      if (candidate_kind[tag][c] == KIND_FRAMING) begin
        status = 8'h03;
      end else if (candidate_kind[tag][c] == KIND_SET) begin
        status = set_status(entry_codeword[tag]);
      end else begin
        for (int j = 0; j < BEATS; j++) begin
          model_hard[j] = tag_input[tag][j][127:0];
          model_rel[j] = tag_input[tag][j][255:128];
        end
        model_decode(candidate_regs[tag][c]);
        status = model_status;
      end

      wrong = 0;
      first_wrong = -1;
      for (int j = 0; j < OUT_BEATS; j++) begin
        if (candidate_kind[tag][c] == KIND_FRAMING) expected = '0;
        else if (candidate_kind[tag][c] == KIND_SET) expected = set_expect[entry_codeword[tag] * EXPECT_LINES + 1 + j];
        else expected = model_dec[j];
        if (expected != out_codeword_data[j]) begin
          wrong++;
          if (first_wrong < 0) first_wrong = j;
        end
      end
      if (report) begin
        fail($sformatf("tag %0d (codeword %0d of %s): status %h expected %h, %0d of 130 columns differ (first %0d), %0d candidates",
                       tag, entry_codeword[tag] - (entry_set[tag] >= 0 ? set_base[entry_set[tag]] : 0),
                       entry_set[tag] >= 0 ? set_name[entry_set[tag]] : "bench words", out_codeword_status, status,
                       wrong, first_wrong, candidate_count[tag]));
      end
      return status == out_codeword_status && wrong == 0;
    endfunction

    static function automatic void codeword_returned();
      int tag;
      bit matched;
      tag = int'(out_codeword_tag);
      returned_total++;
      count_done++;
      if (out_codeword_status[1:0] != 2'd0) count_failed++;
      if (out_codeword_status[1:0] == 2'd1 || out_codeword_status[1:0] == 2'd2) event_flags |= EVENT_FAILED;
      if (out_codeword_status[1:0] == 2'd3) event_flags |= EVENT_FRAMING;
      if (in_flight > 0) in_flight--;

      if (!outstanding[tag]) begin
        fail($sformatf("codeword with tag %0d status %h returned but none is outstanding", tag, out_codeword_status));
        return;
      end
      if (out_codeword_status[7:2] != 6'd0 && out_codeword_status[1:0] == 2'd3) fail($sformatf("tag %0d: framing status with iterations", tag));

      matched = 1'b0;
      for (int c = 0; c < candidate_count[tag] && !matched; c++) matched = candidate_matches(tag, c, 1'b0);
      if (!matched) begin
        if (candidate_count[tag] == 0) fail($sformatf("tag %0d has no expectation", tag));
        else void'(candidate_matches(tag, 0, 1'b1));
      end else begin
        matched_total++;
      end
      outstanding[tag] = 1'b0;
      sequence_return_rank[entry_sequence[tag]] = return_rank++;
      sequence_first_return[entry_sequence[tag]] = out_codeword_start;
      sequence_last_return[entry_sequence[tag]] = cycle;
      sequence_status[entry_sequence[tag]] = out_codeword_status;
    endfunction

    static task automatic apb_idle();
      drive_psel = 1'b0;
      drive_penable = 1'b0;
      drive_paddr = 12'($urandom);
      drive_pwrite = 1'($urandom);
      drive_pwdata = $urandom;
      commit();
    endtask

    static task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                       input int wait_mode, output logic [31:0] rdata, output bit error, output bit aborted);
      int waits;
      string kind;
      kind = write ? "write" : "read";
      waits = 0;
      aborted = 1'b0;
      rdata = '0;
      error = 1'b0;
      if ($realtime != apb_edge_time) @(posedge pclk);
      drive_psel = 1'b1;
      drive_penable = 1'b0;
      drive_paddr = address;
      drive_pwrite = write;
      drive_pwdata = write ? wdata : $urandom;
      commit();
      @(posedge pclk);
      drive_penable = 1'b1;
      commit();
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (pready === 1'b1) break;
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("apb %s of %h: pready stayed low", kind, address));
          aborted = 1'b1;
          break;
        end
      end
      apb_edge_time = $realtime;
      apb_idle();
      if (aborted) return;
      rdata = prdata;
      error = pslverr;
      // an access that starts before the APB side leaves reset is held until then
      if (wait_mode == NO_WAIT && $realtime - apb_release_time < 5.0 * pclk_period) begin
        if (waits > 2) fail($sformatf("apb %s of %h right after presetn took %0d wait states", kind, address, waits));
      end else if (wait_mode == NO_WAIT && waits != 0) begin
        fail($sformatf("apb %s of %h took %0d wait states", kind, address, waits));
      end
      if (wait_mode == MUST_WAIT && waits == 0) fail($sformatf("apb %s of %h completed without waiting", kind, address));
    endtask

    static task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected, input bit expect_error,
                                  input int wait_mode);
      logic [31:0] rdata;
      bit error;
      bit aborted;
      apb_transfer(1'b0, address, '0, wait_mode, rdata, error, aborted);
      if (aborted) return;
      if (error !== expect_error) fail($sformatf("apb read of %h: pslverr %b, expected %b", address, error, expect_error));
      if (rdata !== expected) fail($sformatf("apb read of %h: %h, expected %h", address, rdata, expected));
    endtask

    static task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
      bit error;
      bit aborted;
      apb_transfer(1'b0, address, '0, NO_WAIT, rdata, error, aborted);
      if (!aborted && error !== 1'b0) fail($sformatf("apb read of %h: unexpected pslverr", address));
    endtask

    static task automatic apb_write_check(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error,
                                   input int wait_mode);
      logic [31:0] rdata;
      bit error;
      bit aborted;
      apb_transfer(1'b1, address, wdata, wait_mode, rdata, error, aborted);
      if (!aborted && error !== expect_error) fail($sformatf("apb write of %h: pslverr %b, expected %b", address, error, expect_error));
    endtask

    static function automatic void note_config();
      if (!drive_rst_n) begin
        confirm_config();
        return;
      end
      for (int t = 0; t < 256; t++) begin
        if (outstanding[t] && candidate_count[t] > 0 && candidate_kind[t][0] != KIND_FRAMING) add_candidate(t, KIND_MODEL, apb_regs);
      end
      for (int p = 0; p < pending_count; p++) if (pending_regs[p] == apb_regs) return;
      if (pending_count == MAX_PENDING) begin
        fail("too many configurations in flight");
        return;
      end
      pending_regs[pending_count++] = apb_regs;
    endfunction

    static function automatic void confirm_config();
      pending_regs[0] = apb_regs;
      pending_count = 1;
    endfunction

    // write one configuration register, unlisted bits random
    static task automatic write_register(input int index, input logic [31:0] value, input int wait_mode);
      logic [31:0] rdata;
      bit error;
      bit aborted;
      logic [31:0] wdata;
      wdata = (value & CONFIG_MASK[index]) | ($urandom & ~CONFIG_MASK[index]);
      apb_transfer(1'b1, CONFIG_ADDR[index] | 12'($urandom_range(3)), wdata, wait_mode, rdata, error, aborted);
      if (aborted) return;
      if (error !== 1'b0) fail($sformatf("configuration write of %h: pslverr", CONFIG_ADDR[index]));
      apb_regs[index] = value & CONFIG_MASK[index];
      note_config();
    endtask

    static task automatic read_status(output logic [31:0] status);
      apb_read(ADDR_STATUS, status);
      if (status[31:2] != '0) fail($sformatf("STATUS reads %h", status));
      if (status[1]) core_configured = 1'b1;
      if (status[0]) confirm_config();
    endtask

    static task automatic wait_status(input logic [31:0] bits, input int timeout_pclk);
      logic [31:0] status;
      realtime start;
      start = $realtime;
      forever begin
        read_status(status);
        if ((status & bits) == bits) break;
        if ($realtime - start > timeout_pclk * pclk_period) begin
          fail($sformatf("STATUS stayed %h waiting for %h", status, bits));
          break;
        end
      end
    endtask

    static task automatic check_registers();
      for (int i = 0; i < 4; i++) apb_read_check(CONFIG_ADDR[i], apb_regs[i], 1'b0, NO_WAIT);
    endtask

    static task automatic write_config(input regs_t regs);
      for (int i = 0; i < 4; i++) begin
        if ((regs[i] & CONFIG_MASK[i]) != apb_regs[i]) write_register(i, regs[i], MAY_WAIT);
      end
      wait_status(CFG_ACTIVE | CORE_READY, 400);
      check_registers();
    endtask

    // counts are sampled by the core and sent on, so poll until they settle
    static task automatic check_events(input int timeout_pclk);
      logic [31:0] count_word;
      logic [31:0] events_word;
      logic [31:0] expected_count;
      realtime start;
      start = $realtime;
      expected_count = {16'(count_failed), 16'(count_done)};
      forever begin
        apb_read(ADDR_COUNT, count_word);
        apb_read(ADDR_EVENTS, events_word);
        if (count_word === expected_count && events_word === event_flags) break;
        if ($realtime - start > timeout_pclk * pclk_period) begin
          fail($sformatf("COUNT %h EVENTS %h, expected %h and %h", count_word, events_word, expected_count, event_flags));
          break;
        end
      end
    endtask

    static task automatic clear_events(input logic [31:0] mask);
      apb_write_check(ADDR_EVENTS, mask | ($urandom & 32'hffff_fffc), 1'b0, MUST_WAIT);
      event_flags &= ~mask;
      apb_read_check(ADDR_EVENTS, event_flags, 1'b0, NO_WAIT);
    endtask

    // resets
    static task automatic wait_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    // asynchronous reset edges land early in a clk cycle, so a beat offered at the release is seen by the next edge
    static task automatic wait_between_edges();
      @(posedge clk);
      #(0.05 + ($urandom_range(1000) / 1000.0) * (clk_period / 2.0 - 0.15));
    endtask

    static function automatic void core_reset_begin();
      core_configured = 1'b0;
    endfunction

    static function automatic void core_reset_end();
      int owner;
      owner = -1;
      if (source_queue.size() > 0 && source_queue[0].position != 0) begin
        owner = source_queue[0].owner;
        source_queue[0].tag = 8'(owner);
      end
      for (int t = 0; t < 256; t++) begin
        if (!outstanding[t]) continue;
        if (t == owner) begin
          candidate_count[t] = 0;
          add_candidate(t, KIND_FRAMING, '0);
          optional_entry[t] = 1'b1;
          started[t] = 1'b0;
        end else if (started[t]) begin
          outstanding[t] = 1'b0;
          lost_total++;
        end
      end
      count_done = 0;
      count_failed = 0;
      event_flags = '0;
      in_flight = 0;
      tracker_beats = 0;
      tracker_dropping = 1'b0;
      confirm_config();
    endfunction

    static function automatic void apb_reset_begin();
      apb_regs = DEFAULT_REGS;
      note_config();
    endfunction

    static task automatic pulse_core_reset();
      core_reset_begin();
      set_core_reset_pin(1'b0);
      #40.0;
      core_reset_end();
      set_core_reset_pin(1'b1);
    endtask

    static task automatic pulse_apb_reset();
      apb_reset_begin();
      set_apb_reset_pin(1'b0);
      #40.0;
      set_apb_reset_pin(1'b1);
    endtask

    static task automatic pulse_both_resets(input real skew_ns);
      core_reset_begin();
      apb_reset_begin();
      if (skew_ns >= 0.0) begin
        set_core_reset_pin(1'b0);
        #(skew_ns);
        set_apb_reset_pin(1'b0);
        #40.0;
        core_reset_end();
        set_core_reset_pin(1'b1);
        #(skew_ns);
        set_apb_reset_pin(1'b1);
      end else begin
        set_apb_reset_pin(1'b0);
        #(-skew_ns);
        set_core_reset_pin(1'b0);
        #40.0;
        set_apb_reset_pin(1'b1);
        #(-skew_ns);
        core_reset_end();
        set_core_reset_pin(1'b1);
      end
    endtask

    static task automatic power_on(input bit hold_core);
      set_core_reset_pin(1'b0);
      set_apb_reset_pin(1'b0);
      apb_idle();
      #50.0;
      wait_between_edges();
      monitor_on = 1'b1;
      apb_regs = DEFAULT_REGS;
      confirm_config();
      set_apb_reset_pin(1'b1);
      if (!hold_core) begin
        core_reset_end();
        set_core_reset_pin(1'b1);
        wait_status(CFG_ACTIVE | CORE_READY, 400);
        wait_cycles(10);
        if (rd_ready !== 1'b1) fail("rd_ready low after the core is ready");
        if (out_valid !== 1'b0) fail("out_valid high after reset with nothing sent");
      end
    endtask

    static task automatic wait_source_empty(input int timeout_cycles);
      int waited;
      waited = 0;
      while (source_queue.size() > 0) begin
        @(posedge clk);
        if (++waited > timeout_cycles) begin
          fail($sformatf("source stuck with %0d beats left", source_queue.size()));
          source_queue.delete();
          break;
        end
      end
    endtask

    static function automatic int mandatory_outstanding();
      int count;
      count = 0;
      for (int t = 0; t < 256; t++) if (outstanding[t] && !optional_entry[t]) count++;
      return count;
    endfunction

    static task automatic drain(input int timeout_cycles);
      int waited;
      wait_source_empty(timeout_cycles);
      waited = 0;
      while (mandatory_outstanding() > 0 || out_beat != 0) begin
        @(posedge clk);
        if (++waited > timeout_cycles) begin
          fail($sformatf("%0d codewords did not return", mandatory_outstanding()));
          for (int t = 0; t < 256; t++) if (outstanding[t] && !optional_entry[t]) $display("  missing tag %0d", t);
          for (int t = 0; t < 256; t++) outstanding[t] = 1'b0;
          break;
        end
      end
    endtask

    // no codeword may follow once everything is back
    static task automatic expect_quiet(input int quiet_cycles);
      int percent;
      percent = out_ready_percent;
      out_ready_percent = 100;
      repeat (quiet_cycles) begin
        @(posedge clk);
        if (out_valid === 1'b1 && rst_n) begin
          fail("out_valid high with no codeword outstanding");
          break;
        end
      end
      out_ready_percent = percent;
    endtask

    static task automatic apply_set_config(input int id);
      write_config(set_regs[id]);
    endtask

    static function automatic regs_t random_regs(int limit_low, int limit_high);
      regs_t regs;
      regs[0] = $urandom & MASK_THRESH;
      case ($urandom_range(3))
        0: regs[1] = $urandom_range(60);
        1: regs[1] = $urandom_range(400);
        2: regs[1] = $urandom_range(4000);
        default: regs[1] = $urandom & MASK_FLIPS;
      endcase
      regs[2] = $urandom & MASK_WEIGHTS;
      regs[3] = $urandom_range(limit_high, limit_low);
      return regs;
    endfunction

    static function automatic int pick_distinguishing(int set_id, regs_t first, regs_t second);
      int index;
      logic [7:0] status;
      logic [127:0] data [OUT_BEATS];
      index = $urandom_range(set_count[set_id] - 1);
      for (int attempt = 0; attempt < 12; attempt++) begin
        index = (index + 1) % set_count[set_id];
        model_load_set(set_base[set_id] + index);
        model_decode(first);
        status = model_status;
        for (int j = 0; j < OUT_BEATS; j++) data[j] = model_dec[j];
        model_decode(second);
        if (status != model_status) return index;
        for (int j = 0; j < OUT_BEATS; j++) if (data[j] != model_dec[j]) return index;
      end
      return index;
    endfunction

    static function automatic void check_model_against_set(int set_id, int index);
      model_load_set(set_base[set_id] + index);
      model_decode(set_regs[set_id]);
      if (model_status != set_status(set_base[set_id] + index)) begin
        fail($sformatf("bench model gives status %h for codeword %0d of %s, expect.hex %h", model_status, index,
                       set_name[set_id], set_status(set_base[set_id] + index)));
        return;
      end
      for (int j = 0; j < OUT_BEATS; j++) begin
        if (model_dec[j] != set_expect[(set_base[set_id] + index) * EXPECT_LINES + 1 + j]) begin
          fail($sformatf("bench model differs from expect.hex in column %0d of codeword %0d of %s", j, index, set_name[set_id]));
          return;
        end
      end
    endfunction

    static task automatic finish_run();
      drain(20000);
      expect_quiet(300);
      $display("%0d codewords sent, %0d returned, %0d matched, %0d lost in resets, %0d model decodes, %0d cycles",
               sequences, returned_total, matched_total, lost_total, model_calls, cycle);
      if (failures == 0 && returned_total == 0) fail("no codeword returned");
      if (failures == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d failures in %s", failures, test_name);
      $finish;
    endtask

    // a codeword built by the bench, decoded by the model
    static function automatic int send_staged(int first_gap);
      int tag;
      tag = open_entry(-1, 0, 1'b0);
      for (int j = 0; j < BEATS; j++) tag_input[tag][j] = stage_input[j];
      queue_beats(tag, BEATS, BEATS - 1, first_gap);
      return tag;
    endfunction

    // Copies sent back to back to an idle cluster each find an idle engine, because an idle engine has
    // the most credits, so all of them must come back after the same latency.
    static task automatic send_copies(input int set_id, input int index, input int copies);
      int first;
      int tag;
      longint latency;
      longint shortest;
      longint longest;
      drain(20000);
      out_ready_percent = 100;
      first = sequences;
      for (int c = 0; c < copies; c++) begin
        if (set_id >= 0) tag = send_set(set_id, index, 0);
        else tag = send_staged(0);
      end
      drain(30000);
      shortest = 0;
      longest = 0;
      for (int c = 0; c < copies; c++) begin
        latency = sequence_first_return[first + c] - sequence_last_accept[first + c];
        if (c == 0 || latency < shortest) shortest = latency;
        if (c == 0 || latency > longest) longest = latency;
      end
      if (longest - shortest > 8) fail($sformatf("copies sent to an idle cluster returned after %0d to %0d cycles", shortest, longest));
    endtask

    // Fillers that decode for a long time hold some engines, so the copies behind them reach the others.
    static task automatic send_behind_fillers(input int set_id, input int index, input regs_t test_regs, input int filler_set,
                                              input int fillers);
      regs_t regs;
      int tag;
      drain(20000);
      out_ready_percent = 100;
      regs = DEFAULT_REGS;
      regs[0] = 32'h11;
      regs[1] = 32'hffff;
      regs[3] = 32'd12;
      write_config(regs);
      for (int f = 0; f < fillers; f++) tag = send_set(filler_set, (index + 5 * f) % set_count[filler_set], 0);
      wait_source_empty(5000);
      wait_cycles(20);
      write_config(test_regs);
      for (int c = fillers; c < 8; c++) tag = send_set(set_id, index, 0);
      drain(30000);
    endtask

    // sustained workload, the saturated set back to back with the output always ready
    static task automatic run_workload();
      string set = ENGINES == 6 ? "saturated_six" : "saturated";
      real least = ENGINES == 6 ? 4.5 : 6.5;
      int saturated;
      int first;
      int tag;
      longint start;
      longint stop;
      real cycles;
      real iterations;

      power_on(1'b0);
      require_set(set, saturated);
      apply_set_config(saturated);

      out_ready_percent = 100;
      first = sequences;
      for (int i = 0; i < WORKLOAD_CODEWORDS; i++) tag = send_set(saturated, i % set_count[saturated], 0);
      drain(300 * WORKLOAD_CODEWORDS);

      // A cluster that falls behind still takes codewords at the full rate until its 24 channel slots
      // fill, so steady state is taken as the second half.
      start = sequence_first_accept[first + WORKLOAD_CODEWORDS / 2];
      stop = sequence_last_accept[first + WORKLOAD_CODEWORDS - 1];
      cycles = real'(stop - start + 1) / real'(WORKLOAD_CODEWORDS - WORKLOAD_CODEWORDS / 2);
      iterations = 0.0;
      for (int i = 0; i < WORKLOAD_CODEWORDS; i++) iterations += real'(sequence_status[first + i][7:2]);
      iterations = iterations / real'(WORKLOAD_CODEWORDS);
      $display("FIGURE cycles_per_codeword %0.3f", cycles);
      $display("FIGURE mean_iterations %0.3f", iterations);
      $display("input stalled %0d cycles in %0d codewords", input_stalls, WORKLOAD_CODEWORDS);
      if (iterations < least) fail($sformatf("the workload averaged %0.3f iterations, too few to load %0d engines", iterations, ENGINES));
      if (cycles > 150.0) fail($sformatf("the input took %0.3f cycles per codeword in steady state, more than 150", cycles));
      check_events(400);
    endtask

    // registers
    static task automatic run_registers();
      int clean;
      int tag;
      int workload;
      logic [31:0] status;
      logic [31:0] value;
      logic [11:0] address;
      regs_t regs;

      require_set("clean", clean);
      require_set("workload", workload);
      power_on(1'b1);
      wait_cycles(40);

      // reset values, core held in reset
      check_registers();
      apb_read_check(ADDR_STATUS, 32'h0, 1'b0, NO_WAIT);
      apb_read_check(ADDR_EVENTS, 32'h0, 1'b1, NO_WAIT);
      apb_read_check(ADDR_COUNT, 32'h0, 1'b1, NO_WAIT);
      apb_write_check(ADDR_EVENTS, 32'hffff_ffff, 1'b1, NO_WAIT);
      apb_read_check(ADDR_THRESH | 12'h1, apb_regs[0], 1'b0, NO_WAIT);
      apb_read_check(ADDR_WEIGHTS | 12'h2, apb_regs[2], 1'b0, NO_WAIT);
      apb_read_check(ADDR_LIMIT | 12'h3, apb_regs[3], 1'b0, NO_WAIT);
      apb_read_check(ADDR_EVENTS | 12'h3, 32'h0, 1'b1, NO_WAIT);

      // unmapped addresses
      for (int b = 2; b < 12; b++) begin
        address = 12'h01c | 12'(1 << b);
        apb_read_check(address, 32'h0, 1'b1, NO_WAIT);
        apb_write_check(address, $urandom, 1'b1, NO_WAIT);
        if (b >= 5) begin
          address = 12'(1 << b) | 12'(4 * $urandom_range(6));
          apb_read_check(address, 32'h0, 1'b1, NO_WAIT);
          apb_write_check(address, $urandom, 1'b1, NO_WAIT);
        end
      end
      apb_read_check(12'hffc, 32'h0, 1'b1, NO_WAIT);
      apb_write_check(12'hfff, 32'hffff_ffff, 1'b1, NO_WAIT);
      apb_read_check(12'h020, 32'h0, 1'b1, NO_WAIT);
      apb_write_check(ADDR_STATUS, 32'hffff_ffff, 1'b1, NO_WAIT);
      apb_write_check(ADDR_COUNT | 12'h2, 32'hffff_ffff, 1'b1, NO_WAIT);
      check_registers();
      apb_read_check(ADDR_STATUS, 32'h0, 1'b0, NO_WAIT);

      // every field, while writes complete at once
      for (int i = 0; i < 4; i++) begin
        write_register(i, 32'hffff_ffff, NO_WAIT);
        check_registers();
        write_register(i, 32'h0, NO_WAIT);
        check_registers();
        for (int b = 0; b < 32; b++) begin
          if (!CONFIG_MASK[i][b]) continue;
          write_register(i, 32'(1) << b, NO_WAIT);
          apb_read_check(CONFIG_ADDR[i], apb_regs[i], 1'b0, NO_WAIT);
        end
        write_register(i, ~(32'(1) << $urandom_range(31)), NO_WAIT);
        apb_read_check(CONFIG_ADDR[i], apb_regs[i], 1'b0, NO_WAIT);
      end
      for (int i = 0; i < 4; i++) write_register(i, $urandom, NO_WAIT);
      check_registers();
      apb_write_check(12'h01c, 32'h0, 1'b1, NO_WAIT);
      apb_write_check(ADDR_EVENTS, 32'h0, 1'b1, NO_WAIT);
      check_registers();
      apb_read_check(ADDR_STATUS, 32'h0, 1'b0, NO_WAIT);

      // the clean set configuration goes with the core reset release
      for (int i = 0; i < 4; i++) write_register(i, set_regs[clean][i], NO_WAIT);
      wait_between_edges();
      core_reset_end();
      set_core_reset_pin(1'b1);
      apb_read_check(ADDR_STATUS, 32'h0, 1'b0, NO_WAIT);
      apb_read_check(ADDR_EVENTS, 32'h0, 1'b1, NO_WAIT);
      wait_status(CFG_ACTIVE | CORE_READY, 400);
      check_registers();
      apb_read_check(ADDR_EVENTS, 32'h0, 1'b0, NO_WAIT);
      apb_read_check(ADDR_COUNT, 32'h0, 1'b0, NO_WAIT);
      apb_write_check(ADDR_STATUS, 32'h3, 1'b1, NO_WAIT);
      apb_write_check(ADDR_COUNT, 32'hffff_ffff, 1'b1, NO_WAIT);
      apb_read_check(ADDR_STATUS, CFG_ACTIVE | CORE_READY, 1'b0, NO_WAIT);

      // a write during a transfer waits for it
      regs = apb_regs;
      write_register(0, regs[0] ^ 32'h11, NO_WAIT);
      write_register(1, regs[1] ^ 32'h5, MUST_WAIT);
      read_status(status);
      if (status[0] !== 1'b0) fail("CFG_ACTIVE set while a transfer is pending");
      wait_status(CFG_ACTIVE, 200);
      write_register(0, regs[0], NO_WAIT);
      read_status(status);
      if (status[0] !== 1'b0) fail("CFG_ACTIVE set right after a configuration write");
      write_register(1, regs[1], MAY_WAIT);
      wait_status(CFG_ACTIVE, 200);
      check_registers();

      // clean set
      out_ready_percent = 100;
      for (int i = 0; i < set_count[clean]; i++) tag = send_set(clean, i, $urandom_range(2));
      drain(20000);
      check_events(400);

      // events
      tag = send_short(workload, 0, 5, 0);
      drain(5000);
      check_events(400);
      apb_write_check(ADDR_EVENTS, 32'hffff_fffc, 1'b0, MAY_WAIT);
      apb_read_check(ADDR_EVENTS, event_flags, 1'b0, NO_WAIT);
      clear_events(EVENT_FAILED);
      clear_events(EVENT_FRAMING);
      check_events(400);

      // a failure with no iterations allowed
      regs = apb_regs;
      regs[3] = 0;
      write_config(regs);
      tag = send_set(workload, 1, 0);
      drain(5000);
      check_events(400);
      if (event_flags != EVENT_FAILED) fail("FAILED flag not set at the iteration limit");
      tag = send_long(workload, 2, 3, 0);
      drain(5000);
      check_events(400);
      clear_events(EVENT_FRAMING);
      clear_events(EVENT_FAILED);
      check_events(400);
    endtask

    // ordering and backpressure
    static task automatic run_stalls();
      int workload;
      int saturated;
      int longest;
      int first;
      int tag;
      int chosen [8];
      int used [MAX_SET_CODEWORDS];
      int best;
      int target;
      longint estimate [8];
      int rank [8];
      int stalls_before;
      int wave;

      power_on(1'b0);
      require_set("workload", workload);
      apply_set_config(workload);
      for (int i = 0; i < set_count[workload]; i++) used[i] = 0;

      // long codeword first, short ones after it come back first
      longest = 0;
      for (int i = 1; i < set_count[workload]; i++) begin
        if (set_iterations(set_base[workload] + i) > set_iterations(set_base[workload] + longest)) longest = i;
      end
      chosen[0] = longest;
      used[longest] = 1;
      wave = 1;
      for (int i = 0; i < set_count[workload] && wave < 5; i++) begin
        if (!used[i] && set_iterations(set_base[workload] + i) + 3 <= set_iterations(set_base[workload] + longest)) begin
          chosen[wave++] = i;
          used[i] = 1;
        end
      end
      if (wave < 3) fail("workload has too little spread in iterations for the order check");
      out_ready_percent = 100;
      first = sequences;
      for (int i = 0; i < wave; i++) tag = send_set(workload, chosen[i], 0);
      drain(20000);
      for (int i = 0; i < wave; i++) begin
        estimate[i] = sequence_last_accept[first + i] + 150 * (1 + set_iterations(set_base[workload] + chosen[i])) + 6;
        rank[i] = sequence_return_rank[first + i];
      end
      for (int a = 0; a < wave; a++) begin
        for (int b = 0; b < wave; b++) begin
          if (estimate[a] + 100 < estimate[b] && rank[a] > rank[b]) begin
            fail($sformatf("codeword of %0d iterations returned after one of %0d that should finish %0d cycles later",
                           set_iterations(set_base[workload] + chosen[a]), set_iterations(set_base[workload] + chosen[b]),
                           estimate[b] - estimate[a]));
          end
        end
      end

      // eight codewords that finish together, output held back
      for (int i = 0; i < set_count[workload]; i++) used[i] = 0;
      target = set_iterations(set_base[workload] + longest);
      for (int e = 0; e < 8; e++) begin
        best = -1;
        for (int i = 0; i < set_count[workload]; i++) begin
          if (used[i]) continue;
          if (best < 0 || distance(set_iterations(set_base[workload] + i), target - e) <
                          distance(set_iterations(set_base[workload] + best), target - e)) best = i;
        end
        chosen[e] = best;
        used[best] = 1;
      end
      out_ready_percent = 0;
      for (int e = 0; e < 8; e++) tag = send_set(workload, chosen[e], 0);
      wait_source_empty(5000);
      wait_cycles(150 * (2 + target));
      out_ready_percent = 50;
      wait_cycles(400);
      out_ready_percent = 0;
      wait_cycles(300);
      out_ready_percent = 100;
      drain(20000);

      // whole set against random and long output stalls
      source_gap_percent = 3;
      source_gap_max = 6;
      for (int i = 0; i < set_count[workload]; i++) tag = send_set(workload, i, 0);
      stalls_before = input_stalls;
      out_ready_percent = 0;
      for (int waited = 0; waited < 15000 && input_stalls < stalls_before + 300; waited++) @(posedge clk);
      for (int phase = 0; phase < 4 && (source_queue.size() > 0 || mandatory_outstanding() > 0); phase++) begin
        out_ready_percent = (phase % 2 == 0) ? $urandom_range(20, 90) : 0;
        wait_cycles(phase % 2 == 0 ? $urandom_range(300, 900) : $urandom_range(600, 2500));
      end
      out_ready_percent = 95;
      drain(30000);
      check_events(400);
      if (input_stalls < stalls_before + 300) fail("the output stall never filled the engines");

      // framing and decoded codewords waiting together in the unloaders
      out_ready_percent = 0;
      source_gap_percent = 0;
      for (int i = 0; i < 24; i++) begin
        if (i % 3 == 2) tag = send_short(workload, i, $urandom_range(1, 149), 0);
        else tag = send_set(workload, i, 0);
      end
      wait_source_empty(20000);
      wait_cycles(3000);
      out_ready_percent = 40;
      drain(30000);
      check_events(400);

      unload_beside_pass(workload, longest);
      finish_beside_unload(workload, 0, 40);
      finish_beside_unload(workload, 1, 40);
      require_set("saturated", saturated);
      unload_beside_iterations(saturated, 0, 1'b1);
      unload_beside_iterations(saturated, 0, 1'b0);
    endtask

    // Eight codewords finish, one on each engine, while the output is held. With a copy behind each that
    // iterates with a flip in every column when the output opens, the unloads share the decision memory
    // with those iterations, and they must still stream one beat a cycle, apart from at most eight idle
    // cycles at each change of engine. Without copies behind, the same bound holds for idle engines.
    static task automatic unload_beside_iterations(input int set_id, input int index, input bit behind);
      regs_t regs;
      int first;
      int tag;
      int idle;
      int worst;
      int total;
      longint opened;
      longint last_beat [8];

      drain(20000);
      regs = DEFAULT_REGS;
      regs[0] = 32'h11;
      regs[1] = 32'hffff;
      regs[3] = 32'd16;
      model_load_set(set_base[set_id] + index);
      model_decode(regs);
      if (model_status != {6'd16, 2'd2}) begin
        fail($sformatf("codeword %0d of %s ends with status %h, not at the limit of 16", index, set_name[set_id], model_status));
      end
      write_config(regs);

      // no credit returns during the sixteen loads, so copies c and c + 8 both go to engine c
      out_ready_percent = 0;
      first = sequences;
      for (int c = 0; c < (behind ? 16 : 8); c++) tag = send_set(set_id, index, 0);
      wait_source_empty(5000);

      // the last of the first eight decodes for 150 * (1 + 16) + 6 cycles, with margin for the load and return paths
      wait_until(sequence_last_accept[first + 7] + 150 * (1 + int'(regs[3])) + 6 + 60);
      out_ready_percent = 100;
      drain(30000);

      opened = sequence_first_return[first];
      for (int c = 0; c < 8; c++) begin
        last_beat[c] = sequence_last_return[first + c];
        if (sequence_first_return[first + c] < opened) opened = sequence_first_return[first + c];
      end
      last_beat.sort();
      worst = 0;
      total = 0;
      for (int c = 0; c < 8; c++) begin
        idle = int'(last_beat[c] - (c == 0 ? opened - 1 : last_beat[c - 1])) - OUT_BEATS;
        total += idle;
        if (idle > worst) worst = idle;
      end
      $display("unloads %s: at most %0d idle output cycles a codeword, %0d in eight", behind ? "beside iterations" : "from idle engines",
               worst, total);
      if (worst > 8) begin
        fail($sformatf("unloads %s left up to %0d idle output cycles a codeword", behind ? "beside iterations" : "from idle engines",
                       worst));
      end
    endtask

    // Sixteen long decodes, two to an engine, so that an unload runs beside the syndrome pass of the codeword
    // behind it. The unloader takes the bank read cycles that the pass leaves free, and with the output free
    // and no other engine returning, the first eight stream out at one beat a cycle.
    static task automatic unload_beside_pass(input int set_id, input int index);
      regs_t regs;
      int first;
      int tag;
      longint span;
      longint longest;

      drain(20000);
      out_ready_percent = 100;
      regs = DEFAULT_REGS;
      regs[0] = 32'h11;
      regs[1] = 32'hffff;
      regs[3] = 32'd12;
      write_config(regs);
      first = sequences;
      for (int c = 0; c < 16; c++) tag = send_set(set_id, index, 0);
      drain(30000);
      longest = 0;
      for (int c = 0; c < 8; c++) begin
        span = sequence_last_return[first + c] - sequence_first_return[first + c];
        if (span > longest) longest = span;
      end
      $display("unloads beside a syndrome pass took at most %0d cycles for 130 beats", longest + 1);
      if (longest + 1 > UNLOAD_CYCLES) fail($sformatf("an unload beside a syndrome pass took %0d cycles", longest + 1));
    endtask

    static task automatic wait_returned(input int number, input int timeout_cycles);
      int waited;
      waited = 0;
      while (sequence_last_return[number] < 0 && waited < timeout_cycles) begin
        @(posedge clk);
        waited++;
      end
      if (sequence_last_return[number] < 0) fail($sformatf("codeword %0d of the run did not return", number));
    endtask

    static task automatic wait_until(input longint due);
      while (cycle < due) @(posedge clk);
    endtask

    // Single-beat framing codewords on one engine unload back to back at a steady period, with the next
    // one always waiting in the unloader's queue. Each new codeword is sent one cycle earlier in the period
    // than the one before, so its finish sweeps across the cycle in which the engine hands over the last
    // beat ahead of it and the waiting codeword moves to the head. Every engine below the target holds a
    // long decode, so the dispatcher sends all of them to the target.
    static task automatic finish_beside_unload(input int set_id, input int engine, input int steps);
      regs_t regs;
      int filler;
      int first;
      int tag;
      int steady;
      longint period;
      longint due;

      drain(20000);
      out_ready_percent = 100;
      regs = DEFAULT_REGS;
      regs[0] = 32'h11;
      regs[1] = 32'hffff;
      regs[3] = 32'd63;
      filler = -1;
      for (int i = 0; i < set_count[set_id] && filler < 0 && engine > 0; i++) begin
        model_load_set(set_base[set_id] + i);
        model_decode(regs);
        if (model_status == {6'd63, 2'd2}) filler = i;
      end
      if (engine > 0 && filler < 0) fail("no codeword runs to the iteration limit of 63");
      write_config(regs);
      for (int e = 0; e < engine; e++) tag = send_set(set_id, filler < 0 ? 0 : filler, 0);
      wait_source_empty(2000);

      // a backlog ahead of the sweep, so the period is measured first
      first = sequences;
      for (int i = 0; i < 4; i++) begin
        tag = send_short(set_id, i, 1, 0);
        wait_cycles(40);
      end
      wait_returned(first + 1, 2000);
      period = sequence_last_return[first + 1] - sequence_last_return[first];

      for (int k = 2; k < steps + 2; k++) begin
        wait_returned(first + k - 1, 2000);
        due = sequence_last_return[first + k - 1] + period - longint'(k - 2);
        wait_until(due);
        tag = send_short(set_id, (k + 2) % set_count[set_id], 1, 0);
      end
      drain(20000);

      steady = 0;
      for (int k = 1; k < steps + 4; k++) begin
        steady += int'(sequence_last_return[first + k] - sequence_last_return[first + k - 1] == period);
      end
      $display("framing codewords on engine %0d unloaded every %0d cycles, %0d of %0d steady", engine, period, steady,
               steps + 3);
      if (steady < steps + 3) fail($sformatf("unloads on engine %0d lost their period, so the sweep missed its cycles", engine));
    endtask

    static function automatic int distance(int a, int b);
      return a > b ? a - b : b - a;
    endfunction

    // An error in four columns of one residue class whose syndrome lies in a single block row, found by
    // elimination over the other three groups. A stuck row-zero flag shows only with such a syndrome.
    static function automatic bit build_single_row(int group, int residue);
      int columns [4];
      int start;
      int count;
      int rank;
      int found;
      int pivot_column [384];
      logic [511:0] solution;
      logic [511:0] free_part;
      logic [511:0] word;
      logic [127:0] part [4];
      logic [127:0] syndrome;

      start = $urandom_range(29);
      for (int t = 0; t < 4; t++) columns[t] = residue + 5 * ((start + 7 * t) % 30);

      count = 0;
      for (int g = 0; g < 4; g++) begin
        if (g == group) continue;
        for (int i = 0; i < 128; i++) begin
          word = '0;
          for (int t = 0; t < 4; t++) word[128 * t + (i + shift_table[columns[t]][g]) % 128] = 1'b1;
          solve_rows[count++] = word;
        end
      end

      rank = 0;
      for (int c = 0; c < 512 && rank < count; c++) begin
        found = -1;
        for (int r = rank; r < count && found < 0; r++) if (solve_rows[r][c]) found = r;
        if (found < 0) continue;
        word = solve_rows[rank];
        solve_rows[rank] = solve_rows[found];
        solve_rows[found] = word;
        for (int r = 0; r < count; r++) if (r != rank && solve_rows[r][c]) solve_rows[r] ^= solve_rows[rank];
        pivot_column[rank++] = c;
      end

      free_part = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                   $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      for (int r = 0; r < rank; r++) free_part[pivot_column[r]] = 1'b0;
      solution = free_part;
      for (int r = 0; r < rank; r++) solution[pivot_column[r]] = ^(solve_rows[r] & free_part);
      for (int t = 0; t < 4; t++) part[t] = solution[128 * t +: 128];

      for (int g = 0; g < 4; g++) begin
        syndrome = '0;
        for (int t = 0; t < 4; t++) syndrome ^= rotate_back(part[t], shift_table[columns[t]][g]);
        if ((g == group) == (syndrome == '0)) return 1'b0;
      end

      for (int j = 0; j < BEATS; j++) begin
        word = random_wide();
        stage_input[j] = {word[255:128], base_codeword[j]};
      end
      for (int t = 0; t < 4; t++) stage_input[columns[t]][127:0] ^= part[t];
      return 1'b1;
    endfunction

    static task automatic run_stop();
      int id;
      int workload;
      int tag;
      int base;
      bit built;
      regs_t regs;

      power_on(1'b0);
      require_set("stop", id);
      require_set("workload", workload);
      apply_set_config(id);
      out_ready_percent = 100;
      for (int i = 0; i < set_count[id]; i++) tag = send_set(id, i, 0);
      drain(20000);
      check_events(400);

      // every codeword on every engine
      for (int i = 0; i < set_count[id]; i++) begin
        send_copies(id, i, 8);
        send_behind_fillers(id, i, set_regs[id], workload, 4);
      end

      // a syndrome in one row only, for each of the twenty rows
      base = -1;
      for (int i = 0; i < set_count[workload] && base < 0; i++) if ((set_status(set_base[workload] + i) & 8'h3) == 8'h0) base = i;
      model_load_set(set_base[workload] + (base < 0 ? 0 : base));
      model_decode(set_regs[workload]);
      if (base < 0 || model_status[1:0] != 2'd0) fail("no converged workload codeword to build on");
      for (int j = 0; j < BEATS; j++) base_codeword[j] = model_dec[j];
      regs = DEFAULT_REGS;
      regs[0] = 32'h11;
      regs[1] = 32'hffff;
      regs[3] = 32'h8;
      write_config(regs);
      check_events(400);
      for (int row = 0; row < 20; row++) begin
        built = 1'b0;
        for (int attempt = 0; attempt < 4 && !built; attempt++) built = build_single_row(row / 5, row % 5);
        if (!built) fail($sformatf("no single-row syndrome word found for row %0d", row));
        if (built) send_copies(-1, 0, 8);
      end
      check_events(400);
    endtask

    // core reset in traffic
    static task automatic run_core_reset();
      int workload;
      int tag;
      int victim;
      regs_t regs;
      logic [31:0] rdata;

      power_on(1'b0);
      require_set("workload", workload);

      // source interrupted at beat 75, registers kept
      regs = random_regs(2, 6);
      write_config(regs);
      out_ready_percent = 70;
      for (int i = 0; i < 12; i++) begin
        tag = send_set(workload, i, 0);
        if (i == 8) victim = tag;
      end
      while (!(source_queue.size() > 0 && source_queue[0].owner == victim && source_queue[0].position == 75)) @(posedge clk);
      wait_between_edges();
      source_abort = 1'b1;
      core_reset_begin();
      set_core_reset_pin(1'b0);
      #40.0;
      core_reset_end();
      set_core_reset_pin(1'b1);
      source_abort = 1'b0;
      if (source_queue.size() > 0) offer_head();
      apb_read_check(ADDR_THRESH, apb_regs[0], 1'b0, NO_WAIT);
      check_registers();
      wait_status(CFG_ACTIVE | CORE_READY, 400);
      for (int i = 12; i < 18; i++) tag = send_set(workload, i, 0);
      drain(20000);
      check_events(400);

      // codeword boundary, first beat and a write right after the reset
      write_config(set_regs[workload]);
      out_ready_percent = 60;
      for (int i = 0; i < 16; i++) begin
        tag = send_set(workload, i + 18, 0);
        if (i == 9) victim = tag;
      end
      while (!(source_queue.size() > 0 && source_queue[0].owner == victim)) @(posedge clk);
      out_ready_percent = 0;
      wait_cycles(40);
      wait_between_edges();
      source_abort = 1'b1;
      core_reset_begin();
      set_core_reset_pin(1'b0);
      #40.0;
      // the source starts its codeword again from column 0
      while (source_queue[0].position != 0) begin
        tag = source_queue[0].owner;
        source_queue.push_front(source_queue[0]);
        source_queue[0].position--;
        source_queue[0].data = tag_input[tag][source_queue[0].position];
        source_queue[0].tag = 8'(tag);
        source_queue[0].last = 1'b0;
        source_queue[0].final_beat = 1'b0;
        source_queue[0].gap = 0;
      end
      started[source_queue[0].owner] = 1'b0;
      core_reset_end();
      set_core_reset_pin(1'b1);
      source_abort = 1'b0;
      if (source_queue.size() > 0) offer_head();
      out_ready_percent = 80;
      write_register(3, apb_regs[3], MAY_WAIT);
      check_registers();
      wait_status(CFG_ACTIVE | CORE_READY, 400);
      drain(20000);
      check_events(400);

      // reset with nothing in flight and the output idle
      wait_cycles(20);
      wait_between_edges();
      pulse_core_reset();
      apb_read(ADDR_STATUS, rdata);
      wait_status(CFG_ACTIVE | CORE_READY, 400);
      for (int i = 0; i < 4; i++) tag = send_set(workload, i, 0);
      drain(20000);
      check_events(400);

      reset_during_unload(workload, 7);
      reset_during_unload(workload, 4);
    endtask

    // Long decodes put one copy on each engine in engine order, and the copies come back in that order. A
    // core reset in the middle of one copy's output catches its engine's beats in the return path, and the
    // codewords sent after the reset, which go to the engines of channel A first, must come back clean.
    static task automatic reset_during_unload(input int set_id, input int engine);
      regs_t regs;
      int index;
      int tag;
      int victim;
      int waited;

      drain(20000);
      out_ready_percent = 100;
      regs = DEFAULT_REGS;
      regs[0] = 32'h11;
      regs[1] = 32'hffff;
      regs[3] = 32'd12;
      index = -1;
      for (int i = 0; i < set_count[set_id] && index < 0; i++) begin
        model_load_set(set_base[set_id] + i);
        model_decode(regs);
        if (model_status[7:2] >= 6'd9) index = i;
      end
      if (index < 0) fail("no codeword decodes for nine iterations or more");
      write_config(regs);
      victim = 0;
      for (int c = 0; c < 8; c++) begin
        tag = send_set(set_id, index < 0 ? 0 : index, 0);
        if (c == engine) victim = tag;
      end

      waited = 0;
      while (!(out_valid === 1'b1 && out_tag === 8'(victim) && out_beat == OUT_BEATS / 2) && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (waited == 20000) fail($sformatf("the copy on engine %0d never reached the output", engine));
      wait_between_edges();
      pulse_core_reset();
      wait_status(CFG_ACTIVE | CORE_READY, 400);

      write_config(set_regs[set_id]);
      for (int i = 0; i < 6; i++) tag = send_set(set_id, i, 0);
      drain(20000);
      check_events(400);
    endtask

    // apb reset in traffic
    static task automatic run_apb_reset();
      int workload;
      int tag;
      int victim;
      regs_t regs;

      power_on(1'b0);
      require_set("workload", workload);

      regs = random_regs(1, 5);
      write_config(regs);
      out_ready_percent = 80;
      for (int i = 0; i < 14; i++) begin
        tag = send_set(workload, i, 0);
        if (i == 6) victim = tag;
      end
      while (!(source_queue.size() > 0 && source_queue[0].owner == victim && source_queue[0].position == 40)) @(posedge clk);
      wait_between_edges();
      pulse_apb_reset();
      apb_read_check(ADDR_THRESH, DEFAULT_REGS[0], 1'b0, NO_WAIT);
      check_registers();
      wait_status(CFG_ACTIVE | CORE_READY, 400);
      wait_source_empty(20000);
      wait_status(CFG_ACTIVE, 400);
      for (int i = 14; i < 22; i++) tag = send_set(workload, i, 0);
      drain(20000);
      check_events(400);

      // idle reset, a configuration write right after it
      wait_between_edges();
      pulse_apb_reset();
      regs = apb_regs;
      regs[0] = regs[0] ^ 32'h3;
      write_register(0, regs[0], MAY_WAIT);
      check_registers();
      wait_status(CFG_ACTIVE | CORE_READY, 400);
      for (int i = 22; i < 26; i++) tag = send_set(workload, i, 0);
      drain(20000);
      check_events(400);
    endtask

    // resets at every offset in a crossing
    static task automatic trial_config(input int workload, input bit apb_side, input int offset);
      regs_t old_regs;
      regs_t new_regs;
      regs_t final_regs;
      int index;
      int tag;

      old_regs = apb_regs;
      new_regs = random_regs(1, 3);
      final_regs = apb_side ? DEFAULT_REGS : new_regs;
      index = pick_distinguishing(workload, final_regs, apb_side ? new_regs : old_regs);
      for (int i = 0; i < 3; i++) write_register(i, new_regs[i], MAY_WAIT);

      trial_done = 1'b0;
      fork
        begin
          apb_transfer(1'b1, ADDR_LIMIT, new_regs[3], MAY_WAIT, trial_rdata, trial_error, trial_aborted);
          trial_done = 1'b1;
        end
      join_none
      @(posedge pclk);
      repeat (offset) @(posedge clk);
      wait_between_edges();
      if (apb_side) begin
        pulse_apb_reset();
      end else begin
        // a write caught by rst_n completes once the reset is seen
        apb_regs[3] = new_regs[3];
        note_config();
        pulse_core_reset();
      end
      while (!trial_done) @(posedge pclk);
      if (!trial_aborted && trial_error) fail("configuration write interrupted by a reset ended with pslverr");
      if (!apb_side && trial_aborted) fail("configuration write did not complete across rst_n");
      wait_status(CFG_ACTIVE | CORE_READY, 600);
      check_registers();
      tag = send_set(workload, index, 0);
      drain(8000);
    endtask

    static task automatic trial_clear(input int workload, input bit apb_side, input int offset);
      int tag;
      int done_before;
      int failed_before;
      logic [31:0] events_word;

      tag = send_short(workload, $urandom_range(set_count[workload] - 1), 1 + $urandom_range(3), 0);
      drain(4000);
      check_events(400);
      done_before = count_done;
      failed_before = count_failed;

      trial_done = 1'b0;
      fork
        begin
          apb_transfer(1'b1, ADDR_EVENTS, 32'h3, MAY_WAIT, trial_rdata, trial_error, trial_aborted);
          trial_done = 1'b1;
        end
      join_none
      @(posedge pclk);
      repeat (offset) @(posedge clk);
      wait_between_edges();
      if (apb_side) pulse_apb_reset();
      else pulse_core_reset();
      while (!trial_done) @(posedge pclk);
      wait_status(CFG_ACTIVE | CORE_READY, 600);
      if (apb_side) begin
        // the clear may or may not have reached the core
        apb_read(ADDR_EVENTS, events_word);
        if (events_word != 32'h0 && events_word != EVENT_FRAMING) fail($sformatf("EVENTS %h after an interrupted clear", events_word));
        event_flags = events_word;
        count_done = done_before;
        count_failed = failed_before;
      end
      check_events(400);
      tag = send_short(workload, $urandom_range(set_count[workload] - 1), 1 + $urandom_range(148), 0);
      drain(4000);
      check_events(400);
      clear_events(EVENT_FRAMING | EVENT_FAILED);
    endtask

    static task automatic run_resets();
      int workload;
      int tag;
      int span;
      int step;
      realtime start;
      logic [31:0] status;

      power_on(1'b0);
      require_set("workload", workload);
      check_model_against_set(workload, 0);
      out_ready_percent = 100;

      // length of a transfer, for the offset sweep
      start = $realtime;
      write_register(0, apb_regs[0] ^ 32'h1, NO_WAIT);
      wait_status(CFG_ACTIVE, 200);
      span = int'(($realtime - start) / clk_period) + 8;
      step = span > 48 ? (span + 47) / 48 : 1;
      $display("configuration transfer about %0d cycles, offset step %0d", span, step);

      for (int offset = 0; offset < span; offset += step) trial_config(workload, 1'b0, offset);
      // presetn offsets only need to land in every pclk cycle
      for (int offset = 0; offset < span; offset += 3 * step) trial_config(workload, 1'b1, offset);

      // clear duration
      tag = send_short(workload, 0, 2, 0);
      drain(4000);
      check_events(400);
      start = $realtime;
      clear_events(EVENT_FRAMING);
      span = int'(($realtime - start) / clk_period) + 8;
      step = span > 40 ? (span + 39) / 40 : 1;
      $display("events clear about %0d cycles, offset step %0d", span, step);
      for (int offset = 0; offset < span; offset += step) trial_clear(workload, 1'b0, offset);
      for (int offset = 0; offset < span; offset += 3 * step) trial_clear(workload, 1'b1, offset);

      // both resets in traffic
      for (int trial = 0; trial < 4; trial++) begin
        write_config(random_regs(1, 4));
        out_ready_percent = 60;
        for (int i = 0; i < 7; i++) tag = send_set(workload, (7 * trial + i) % set_count[workload], $urandom_range(2));
        wait_cycles($urandom_range(300, 1500));
        if (trial == 3) write_register(0, $urandom, MAY_WAIT);
        wait_between_edges();
        pulse_both_resets(trial == 0 ? 0.0 : (trial == 1 ? 13.0 : (trial == 2 ? -17.0 : 2.5)));
        check_registers();
        wait_status(CFG_ACTIVE | CORE_READY, 600);
        wait_source_empty(20000);
        wait_status(CFG_ACTIVE, 400);
        for (int i = 0; i < 4; i++) tag = send_set(workload, i + 20, 0);
        out_ready_percent = 100;
        drain(20000);
        check_events(400);
      end
    endtask

    // framing
    static task automatic run_framing();
      int workload;
      int tag;
      int next;

      power_on(1'b0);
      require_set("workload", workload);
      apply_set_config(workload);
      randomize_tags = 1'b1;
      out_ready_percent = 100;
      next = 0;

      tag = send_set(workload, next++, 0);
      tag = send_short(workload, next++, 1, 0);
      tag = send_set(workload, next++, 0);
      tag = send_short(workload, next++, 149, 0);
      tag = send_set(workload, next++, 0);
      tag = send_long(workload, next++, 1, 0);
      tag = send_set(workload, next++, 0);
      tag = send_long(workload, next++, 40, 0);
      tag = send_short(workload, next++, 75, 0);
      tag = send_long(workload, next++, 1, 0);
      tag = send_long(workload, next++, 150, 0);
      tag = send_set(workload, next++, 0);
      tag = send_short(workload, next++, 2, 0);
      tag = send_short(workload, next++, 1, 0);
      tag = send_set(workload, next++, 0);
      drain(20000);
      check_events(400);

      clear_events(EVENT_FRAMING);

      // random mix with gaps and output stalls
      out_ready_percent = 70;
      source_gap_percent = 2;
      source_gap_max = 4;
      for (int i = 0; i < 24; i++) begin
        case ($urandom_range(5))
          0: tag = send_short(workload, next, $urandom_range(1, 149), $urandom_range(2));
          1: tag = send_long(workload, next, $urandom_range(1, 20), $urandom_range(2));
          default: tag = send_set(workload, next, $urandom_range(2));
        endcase
        next = (next + 1) % set_count[workload];
      end
      drain(30000);
      check_events(400);
    endtask

    // thresholds at their boundaries
    static function automatic bit model_differs(regs_t regs, int variant);
      logic [7:0] status;
      logic [127:0] data [OUT_BEATS];
      model_variant = VARIANT_EXACT;
      model_decode(regs);
      status = model_status;
      for (int j = 0; j < OUT_BEATS; j++) data[j] = model_dec[j];
      model_variant = variant;
      model_decode(regs);
      model_variant = VARIANT_EXACT;
      if (status != model_status) return 1'b1;
      for (int j = 0; j < OUT_BEATS; j++) if (data[j] != model_dec[j]) return 1'b1;
      return 1'b0;
    endfunction

    // candidates of the first iteration, whose window does not depend on F
    static function automatic int window_count(int end_column, int level);
      int total;
      total = 0;
      if (level > 7) return 0;
      for (int j = 0; j < end_column; j++) total += model_first_counts[j][level];
      return total;
    endfunction

    static task automatic run_boundaries(input int workload, input int noisy);
      regs_t regs;
      int index;
      int flips;
      int exposed;
      int levels;
      int placed;
      int placed_high;
      bit found;

      exposed = 0;
      placed_high = 0;
      for (int variant = VARIANT_STRICT; variant <= VARIANT_NO_TAIL; variant++) begin
        levels = variant <= VARIANT_LOWER ? 6 : 1;
        placed = 0;
        for (int level = 1; level <= levels; level++) begin
          found = 1'b0;
          for (int attempt = 0; attempt < 4 && !found; attempt++) begin
            index = $urandom_range(set_count[workload] - 1);
            regs = random_regs(5, 5);
            regs[0] = {25'd0, 3'd0, 1'b0, 3'($urandom_range(5, 3))};
            model_load_set(set_base[workload] + index);
            model_decode(regs);
            case (variant)
              VARIANT_LOWER: flips = window_count(146, level + 1) + 1;
              VARIANT_LONG: flips = window_count(147, 2 + attempt);
              VARIANT_STRICT: flips = window_count(146, level);
              default: flips = window_count(146, 2 + attempt);
            endcase
            regs[1] = 32'(flips);
            found = flips >= 1 && model_differs(regs, variant);
          end
          // counted outside the branch, because Verilator 5.046 drops a write that precedes a wait inside an if
          placed += int'(found);
          if (found) begin
            write_config(regs);
            send_copies(workload, index, 4);
            send_behind_fillers(workload, index, regs, workload, 4);
          end
        end
        exposed += int'(placed > 0);
      end

      // Energies above 4 need a mismatch and are rare, so a miscount at the upper levels shows only with a
      // small F, where a few extra counts raise the threshold.
      for (int few = 1; few <= 4; few += 3) begin
        found = 1'b0;
        for (int attempt = 0; attempt < 6 && !found; attempt++) begin
          index = $urandom_range(set_count[noisy] - 1);
          regs = random_regs(5, 5);
          regs[0] = {25'd0, 3'd0, 1'b0, 3'($urandom_range(5, 3))};
          regs[1] = 32'(few);
          model_load_set(set_base[noisy] + index);
          model_decode(regs);
          found = model_status[7:2] >= 6'd2;
        end
        placed_high += int'(found);
        if (found) begin
          write_config(regs);
          send_copies(noisy, index, 4);
          send_behind_fillers(noisy, index, regs, workload, 4);
        end
      end
      $display("threshold faults exposed by chosen codewords: %0d of 5, small F codewords %0d", exposed, placed_high);
      if (exposed < 3) fail("too few codewords found at threshold boundaries");
    endtask

    // whether a threshold one level higher at the given iteration changes the result
    static function automatic bit threshold_matters(regs_t regs, int iteration, int low);
      logic [7:0] status;
      logic [127:0] data [OUT_BEATS];
      model_force_iteration = iteration;
      model_force_threshold = low;
      model_decode(regs);
      status = model_status;
      for (int j = 0; j < OUT_BEATS; j++) data[j] = model_dec[j];
      model_force_threshold = low + 1;
      model_decode(regs);
      model_force_iteration = -1;
      if (status != model_status) return 1'b1;
      for (int j = 0; j < OUT_BEATS; j++) if (data[j] != model_dec[j]) return 1'b1;
      return 1'b0;
    endfunction

    // Energies above four need a bit that an earlier iteration flipped, so the upper levels are set at the
    // third threshold, after a first iteration that flips every candidate with strong weights. F equal to a
    // level's count catches a lane that loses counts there, and F one above it a lane that gains them.
    static task automatic run_upper_levels(input int workload);
      regs_t regs;
      int level;
      int above;
      int index;
      int flips;
      int target;
      int placed;
      int tag;
      bit found;

      // one flat loop, because Verilator 5.046 loses writes made inside nested loops that wait
      placed = 0;
      for (int point = 0; point < 12; point++) begin
        level = 2 + point / 2;
        above = point % 2;
        found = 1'b0;
        for (int attempt = 0; attempt < 3 && !found; attempt++) begin
          index = (2 * point + 13 * attempt) % set_count[workload];
          model_load_set(set_base[workload] + index);
          regs[0] = 32'((level - 1 < 4 ? level - 1 : 4) << 4 | 1);
          regs[2] = 32'h033;
          regs[3] = 32'd3;

          // the second threshold can move with F, so F is searched until the window repeats
          flips = 0;
          target = 1;
          for (int step = 0; step < 4 && target != flips; step++) begin
            flips = target;
            regs[1] = 32'(flips);
            model_decode(regs);
            target = model_window[2][level] + above;
          end
          found = target == flips && flips >= 1 && flips <= 65535 && model_thresholds[2] == level - above &&
                  threshold_matters(regs, 2, level - 1);
        end
        placed += int'(found);
        if (found) begin
          write_config(regs);
          tag = send_set(workload, index, 0);
          drain(8000);
        end
      end
      $display("upper threshold levels placed at the third threshold: %0d of 12", placed);
      if (placed < 12) fail("codewords for the upper threshold levels not found");
    endtask

    // failures and events
    static task automatic run_stuck();
      int stuck;
      int workload;
      int tag;

      power_on(1'b0);
      require_set("stuck", stuck);
      require_set("workload", workload);
      apply_set_config(stuck);
      out_ready_percent = 85;
      for (int i = 0; i < set_count[stuck]; i++) tag = send_set(stuck, i, $urandom_range(1));
      drain(20000);
      check_events(400);
      if (event_flags != EVENT_FAILED) fail($sformatf("stuck set returns flags %h, so it does not test FAILED alone", event_flags));

      // one-to-clear
      apb_write_check(ADDR_EVENTS, 32'h0, 1'b0, MAY_WAIT);
      apb_read_check(ADDR_EVENTS, event_flags, 1'b0, NO_WAIT);
      clear_events(EVENT_FRAMING);
      clear_events(EVENT_FAILED);
      check_events(400);

      tag = send_short(stuck, 0, 10, 0);
      drain(5000);
      check_events(400);
      tag = send_set(stuck, set_count[stuck] - 1, 0);
      drain(8000);
      check_events(400);
      clear_events(32'h3);
      check_events(400);

      // events against rst_n
      wait_between_edges();
      pulse_core_reset();
      wait_status(CFG_ACTIVE | CORE_READY, 400);
      check_events(400);
      for (int i = 0; i < set_count[stuck]; i++) tag = send_set(stuck, i, 0);
      drain(20000);
      check_events(400);
    endtask

    static task automatic run_extremes();
      string name;
      int id;
      int noisy;
      int tag;
      int found;

      power_on(1'b0);
      found = 0;
      for (int letter = 0; letter < 26; letter++) begin
        name = $sformatf("extremes_%c", 8'h61 + letter);
        load_set(name, id);
        if (id < 0) break;
        found++;
        apply_set_config(id);
        out_ready_percent = 60 + 10 * (letter % 5);
        for (int i = 0; i < set_count[id]; i++) tag = send_set(id, i, $urandom_range(1));
        drain(40000);
        check_events(400);
      end
      if (found == 0) fail("no extremes set found");
      require_set("workload", id);
      require_set("stuck", noisy);
      run_boundaries(id, noisy);
      run_upper_levels(id);
    endtask

    // configuration changes under traffic
    static task automatic run_config();
      int workload;
      int tag;
      int next;
      regs_t regs;

      power_on(1'b0);
      require_set("workload", workload);
      check_model_against_set(workload, 1);
      out_ready_percent = 90;
      next = 0;
      write_config(random_regs(1, 4));

      for (int change = 0; change < 10; change++) begin
        for (int i = 0; i < 4; i++) begin
          tag = send_set(workload, next, $urandom_range(1));
          next = (next + 1) % set_count[workload];
        end
        wait_cycles($urandom_range(100, 500));
        regs = random_regs(1, 4);
        case (change % 4)
          0: write_register(0, regs[0], MAY_WAIT);
          1: write_register(1, regs[1], MAY_WAIT);
          2: write_register(2, regs[2], MAY_WAIT);
          default: begin
            write_register(3, regs[3], MAY_WAIT);
            write_register(0, regs[0], MUST_WAIT);
          end
        endcase
        if (change % 3 == 0) begin
          wait_status(CFG_ACTIVE, 200);
          for (int i = 0; i < 2; i++) begin
            tag = send_set(workload, next, 0);
            next = (next + 1) % set_count[workload];
          end
        end
        drain_some(12);
      end
      drain(30000);
      check_events(400);
    endtask

    static task automatic drain_some(input int limit);
      int waited;
      waited = 0;
      while (mandatory_outstanding() > limit && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
    endtask

    // random traffic with resets at random moments
    static task automatic run_random();
      int workload;
      int tag;
      int next;
      int kind;
      int index;
      regs_t regs;

      power_on(1'b0);
      require_set("workload", workload);
      next = 0;
      for (int round = 0; round < 6; round++) begin
        write_config(random_regs(0, 4));
        out_ready_percent = $urandom_range(30, 100);
        source_gap_percent = $urandom_range(0, 5);
        source_gap_max = 5;
        for (int i = 0; i < 10; i++) begin
          case ($urandom_range(7))
            0: tag = send_short(workload, next, $urandom_range(1, 149), $urandom_range(3));
            1: tag = send_long(workload, next, $urandom_range(1, 30), $urandom_range(3));
            default: tag = send_set(workload, next, $urandom_range(3));
          endcase
          next = (next + 1) % set_count[workload];
        end
        wait_cycles($urandom_range(200, 1600));
        if ($urandom_range(1)) begin
          regs = random_regs(0, 4);
          index = $urandom_range(3);
          write_register(index, regs[index], MAY_WAIT);
        end
        wait_cycles($urandom_range(0, 400));
        wait_between_edges();
        kind = $urandom_range(3);
        case (kind)
          0: pulse_core_reset();
          1: pulse_apb_reset();
          2: pulse_both_resets($urandom_range(30) - 15.0);
          default: ;
        endcase
        wait_status(CFG_ACTIVE | CORE_READY, 600);
        check_registers();
        drain(30000);
        check_events(400);
      end
    endtask



  endclass

  always @(drive_commit) begin
    rst_n <= drive_rst_n;
    presetn <= drive_presetn;
    rd_valid <= drive_rd_valid;
    rd_data <= drive_rd_data;
    rd_tag <= drive_rd_tag;
    rd_last <= drive_rd_last;
    psel <= drive_psel;
    penable <= drive_penable;
    paddr <= drive_paddr;
    pwrite <= drive_pwrite;
    pwdata <= drive_pwdata;
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (rd_valid && rd_ready) begin
      bench::note_accepted(source_queue.pop_front());
    end
    if (source_abort) begin
      bench::offer_nothing();
    end else if (rd_valid && !rd_ready) begin
    end else if (source_queue.size() > 0) begin
      if (source_gap_count < source_queue[0].gap) begin
        source_gap_count++;
        bench::offer_nothing();
      end else begin
        source_gap_count = 0;
        bench::offer_head();
      end
    end else begin
      bench::offer_nothing();
    end
    if (rst_n && core_configured && rd_valid && !rd_ready) input_stalls++;
    if (rd_valid) source_idle_edges = 0;
    else source_idle_edges++;
  end

  always @(posedge clk) out_ready <= $urandom_range(99) < out_ready_percent;

  always @(posedge clk) begin
    // reset levels
    if (!rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 100) core_release_edges++;
    end
    if (monitor_on && ((!rst_n && core_reset_edges >= 4) || (rst_n && core_release_edges <= 3))) begin
      if (rd_ready !== 1'b0) bench::fail("rd_ready high during or just after core reset");
      if (out_valid !== 1'b0) bench::fail("out_valid high during or just after core reset");
    end

    // held payload
    if (monitor_on && rst_n && stall_seen) begin
      assert (out_valid === 1'b1 && out_data === stall_data && out_tag === stall_tag && out_status === stall_status &&
              out_last === stall_last)
      else $error("output changed while out_valid was high and out_ready low");
    end
    stall_seen = monitor_on && rst_n && out_valid === 1'b1 && out_ready === 1'b0;
    stall_data = out_data;
    stall_tag = out_tag;
    stall_status = out_status;
    stall_last = out_last;

    // idle read port takes a first beat
    if (monitor_on && rst_n && presetn && core_configured && source_idle_edges >= 8 && in_flight < SLOTS) begin
      if (rd_ready !== 1'b1) bench::fail($sformatf("rd_ready low while idle with %0d codewords in flight", in_flight));
    end

    // output beats
    if (!rst_n) begin
      out_beat = 0;
    end else if (monitor_on && out_valid === 1'b1) begin
      if (out_last !== (out_beat == OUT_BEATS - 1)) bench::fail($sformatf("out_last is %b on beat %0d", out_last, out_beat));
      if (out_beat > 0 && (out_tag !== out_codeword_tag || out_status !== out_codeword_status)) begin
        bench::fail($sformatf("tag or status changed within a codeword at beat %0d (%h/%h after %h/%h)", out_beat, out_tag,
                       out_status, out_codeword_tag, out_codeword_status));
      end
      if (out_ready === 1'b1) begin
        if (out_beat == 0) begin
          out_codeword_tag = out_tag;
          out_codeword_status = out_status;
          out_codeword_start = cycle;
        end
        out_codeword_data[out_beat] = out_data;
        out_beat++;
        if (out_beat == OUT_BEATS) begin
          out_beat = 0;
          bench::codeword_returned();
        end
      end
    end
  end


  // clocks and watchdog
  initial begin : clocks
    wait (clocks_started);
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(0.37);
        forever begin
          #(pclk_period / 2.0);
          pclk = ~pclk;
        end
      end
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog after %0.0f ns in %s", watchdog_ns, test_name);
        $finish;
      end
    join
  end

  initial begin : main
    int unsigned user_seed;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.25;
    seed = 17;
    for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + int'(test_name[i]);
    if ($value$plusargs("seed=%d", user_seed)) seed = user_seed;
    void'($urandom(seed));
    bench::build_shift_table();
    for (int t = 0; t < 256; t++) outstanding[t] = 1'b0;
    apb_regs = DEFAULT_REGS;
    bench::confirm_config();
    $display("test %s seed %0d clk %0.3f ns pclk %0.3f ns", test_name, seed, clk_period, pclk_period);

    case (test_name)
      "workload": watchdog_ns = 60000.0;
      "registers": watchdog_ns = 60000.0;
      "stalls": watchdog_ns = 120000.0;
      "stop": watchdog_ns = 300000.0;
      "core_reset": watchdog_ns = 100000.0;
      "apb_reset": watchdog_ns = 100000.0;
      "resets": watchdog_ns = 400000.0;
      "framing": watchdog_ns = 100000.0;
      "stuck": watchdog_ns = 80000.0;
      "extremes": watchdog_ns = 150000.0;
      "config": watchdog_ns = 150000.0;
      "random": watchdog_ns = 200000.0;
      default: watchdog_ns = 1000.0;
    endcase
    clocks_started = 1'b1;

    // the other runs count on one copy per engine of eight
    if (ENGINES != 8 && !(ENGINES == 6 && test_name == "workload")) begin
      $display("BENCH FAIL test %s does not run with %0d engines", test_name, ENGINES);
      $finish;
    end

    case (test_name)
      "workload": bench::run_workload();
      "registers": bench::run_registers();
      "stalls": bench::run_stalls();
      "stop": bench::run_stop();
      "core_reset": bench::run_core_reset();
      "apb_reset": bench::run_apb_reset();
      "resets": bench::run_resets();
      "framing": bench::run_framing();
      "stuck": bench::run_stuck();
      "extremes": bench::run_extremes();
      "config": bench::run_config();
      "random": bench::run_random();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::finish_run();
  end

endmodule
