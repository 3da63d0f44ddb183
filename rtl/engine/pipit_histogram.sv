module pipit_histogram #(
  parameter int COPIES = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       valid,
  input  logic                       window_start,
  input  logic                       window_end,
  input  logic                       syndrome_pass,
  input  logic [pipit_pkg::Z*3-1:0]  energy,
  input  logic [2:0]                 threshold_init,
  input  logic [2:0]                 threshold_min,
  input  logic [15:0]                flips,
  output logic [COPIES-1:0][2:0]     threshold
);

  localparam int Z = pipit_pkg::Z;
  localparam int LEVELS = 7;
  localparam int PARTS = 4;
  localparam int PART_LANES = Z / PARTS;

  function automatic logic [5:0] count_ones(input logic [PART_LANES-1:0] bits);
    logic [5:0] sum;
    sum = '0;
    for (int i = 0; i < PART_LANES; i++) begin
      sum = sum + 6'(bits[i]);
    end
    return sum;
  endfunction

  // energies of the decide stage
  logic            energy_clk;
  logic [Z*3-1:0]  energy_q;
  logic            energy_valid;
  logic            energy_start;
  logic            energy_end;
  logic            energy_syndrome;

  pipit_icg u_icg_energy (
    .clk       (clk),
    .enable    (valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    energy_q <= energy;
    energy_start <= window_start;
    energy_end <= window_end;
    energy_syndrome <= syndrome_pass;
  end

  // candidate counts of each level over four lane quarters
  logic [LEVELS:1][Z-1:0]             at_least;
  logic [LEVELS:1][PARTS-1:0][5:0]   part;
  logic                               part_clk;
  logic [LEVELS:1][PARTS-1:0][5:0]   part_q;
  logic                               part_valid;
  logic                               part_start;
  logic                               part_end;
  logic                               part_syndrome;

  for (genvar k = 0; k < Z; k++) begin : gen_lane
    for (genvar v = 1; v <= LEVELS; v++) begin : gen_level
      assign at_least[v][k] = energy_q[3*k +: 3] >= 3'(v);
    end
  end

  for (genvar v = 1; v <= LEVELS; v++) begin : gen_part_level
    for (genvar p = 0; p < PARTS; p++) begin : gen_part
      assign part[v][p] = count_ones(at_least[v][p*PART_LANES +: PART_LANES]);
    end
  end

  pipit_icg u_icg_part (
    .clk       (clk),
    .enable    (energy_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_q <= part;
    part_start <= energy_start;
    part_end <= energy_end;
    part_syndrome <= energy_syndrome;
  end

  // column counts
  logic [LEVELS:1][7:0] count;
  logic                 count_clk;
  logic [LEVELS:1][7:0] count_q;
  logic                 count_valid;
  logic                 count_start;
  logic                 count_end;
  logic                 count_syndrome;

  for (genvar v = 1; v <= LEVELS; v++) begin : gen_count
    assign count[v] = 8'(part_q[v][0]) + 8'(part_q[v][1]) + 8'(part_q[v][2]) + 8'(part_q[v][3]);
  end

  pipit_icg u_icg_count (
    .clk       (clk),
    .enable    (part_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_q <= count;
    count_start <= part_start;
    count_end <= part_end;
    count_syndrome <= part_syndrome;
  end

  // remaining = F - 1 - C, so C >= F shows as a negative remaining
  logic                  remaining_clk;
  logic [LEVELS:1][16:0] remaining;
  logic                  pick;
  logic                  pick_syndrome;

  pipit_icg u_icg_remaining (
    .clk       (clk),
    .enable    (count_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (remaining_clk)
  );

  for (genvar v = 1; v <= LEVELS; v++) begin : gen_remaining
    logic [16:0] base;

    assign base = count_start ? {1'b0, flips} : remaining[v];

    always_ff @(posedge remaining_clk) begin
      remaining[v] <= base + ~{9'd0, count_q[v]} + 17'(!count_start);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
      part_valid <= 1'b0;
      count_valid <= 1'b0;
      pick <= 1'b0;
    end else begin
      energy_valid <= valid;
      part_valid <= energy_valid;
      count_valid <= part_valid;
      pick <= count_valid && count_end;
    end
  end

  always_ff @(posedge remaining_clk) begin
    pick_syndrome <= count_syndrome;
  end

  // next threshold into the copies beside the lanes
  logic [2:0] histogram_level;
  logic [2:0] next_threshold;
  logic       threshold_clk;

  always_comb begin
    histogram_level = 3'd0;
    for (int v = 1; v <= LEVELS; v++) begin
      if (remaining[v][16]) begin
        histogram_level = 3'(v);
      end
    end
  end

  always_comb begin
    if (pick_syndrome) begin
      next_threshold = threshold_init;
    end else if (histogram_level > threshold_min) begin
      next_threshold = histogram_level;
    end else begin
      next_threshold = threshold_min;
    end
  end

  pipit_icg u_icg_threshold (
    .clk       (clk),
    .enable    (pick || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold <= {COPIES{next_threshold}};
  end

endmodule
