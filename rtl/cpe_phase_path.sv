// Carrier phase path from the two pilots of each beat to the cosine and sine of every lane group.
module cpe_phase_path #(
  parameter int LANES = 36
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic                               r1_symbol,       // accepted symbol beat
  input  logic                               r1_sof,
  input  logic [11:0]                        r1_pilot_a,      // lane 0
  input  logic [11:0]                        r1_pilot_b,      // lane H

  input  logic [14:0]                        cfg_seed,
  input  logic                               cfg_force_row_en,
  input  logic [1:0]                         cfg_force_row,
  input  logic [3:0]                         cfg_block_log2,
  input  logic [15:0]                        cfg_threshold1,
  input  logic [15:0]                        cfg_threshold2,
  input  logic [15:0]                        cfg_threshold3,

  input  logic                               tap_write,       // table written at the end of this cycle
  input  logic [4:0]                         tap_address,     // 8 * row + tap
  input  logic [9:0]                         tap_write_data,
  output logic [9:0]                         tap_read_data,

  output logic [15:0]                        status_variance,
  output logic [1:0]                         status_row_in_use,
  output logic [1:0]                         status_row_estimated,
  output logic                               variance_clamped,

  output logic [8 * ((LANES + 7) / 8) - 1:0] r19_cos,         // group g in bits [8g+7:8g]
  output logic [8 * ((LANES + 7) / 8) - 1:0] r19_sin
);

  localparam int GROUPS = (LANES + 7) / 8;

  logic [10:1]               symbol;        // symbol strobe of stages R1 to R10
  logic [6:1]                sof;           // in_sof of stages R1 to R6
  logic                      r7_restart;    // symbol beat at R7 with the first in_sof after reset
  logic                      r7_oldest;     // symbol beat at R7 that becomes the oldest valid entry
  logic                      started;       // a restart has passed R7
  logic                      starting;      // in_sof at R6 that restarts the window
  logic [3:0]                known;
  logic                      left_a;
  logic [6:0]                magnitude_a;
  logic signed [7:0]         imaginary_a;
  logic                      left_b;
  logic [6:0]                magnitude_b;
  logic signed [7:0]         imaginary_b;
  logic [11:0]               r6_phase_a;
  logic [11:0]               r6_phase_b;
  logic signed [11:0]        r7_step_a;
  logic signed [11:0]        r7_step_b;
  logic signed [12:0]        r7_step;
  logic [15:0]               unwrapped;
  logic [15:0]               next_a;
  logic [5:0][15:0]          phase_a;
  logic [6:0][15:0]          phase_b;
  logic [6:0]                phase_valid;
  logic [15:0]               oldest_a;
  logic [15:0]               r13_reference;
  logic [8:0][13:0]          r13_relative;
  logic [31:0][9:0]          taps;
  logic [2:0][15:0]          r15_boundary;
  logic [GROUPS-1:0][7:0]    r16_index;
  logic [GROUPS-1:0][7:0]    r17_cos;
  logic [GROUPS-1:0][7:0]    r17_sin;

  // STROBES
  assign symbol[1] = r1_symbol;
  assign sof[1] = r1_sof;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol[10:2] <= '0;
      sof[6:2] <= '0;
    end else begin
      symbol[10:2] <= symbol[9:1];
      sof[6:2] <= sof[5:1];
    end
  end

  // FIRST START OF FRAME
  // Both strobes are formed a stage early because they select the window entries and their phases in the
  // lookahead, a long path. A beat becomes the oldest valid entry when it restarts the window or when it is
  // the first beat after reset.
  assign starting = sof[6] & ~started & ~r7_restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      r7_restart <= 1'b0;
      r7_oldest <= 1'b0;
      started <= 1'b0;
    end else begin
      r7_restart <= symbol[6] & starting;
      r7_oldest <= symbol[6] & (starting | ~(phase_valid[0] | symbol[7]));
      started <= started | r7_restart;
    end
  end

  // PILOT ERRORS
  cpe_prbs u_prbs (
    .clk    (clk),
    .rst    (rst),
    .symbol (r1_symbol),
    .sof    (r1_sof),
    .seed   (cfg_seed),
    .known  (known)
  );

  cpe_pilot_error u_error_a (
    .pilot      (r1_pilot_a),
    .negative_i (known[0]),
    .negative_q (known[1]),
    .left       (left_a),
    .magnitude  (magnitude_a),
    .imaginary  (imaginary_a)
  );

  cpe_pilot_error u_error_b (
    .pilot      (r1_pilot_b),
    .negative_i (known[2]),
    .negative_q (known[3]),
    .left       (left_b),
    .magnitude  (magnitude_b),
    .imaginary  (imaginary_b)
  );

  // ANGLES
  cpe_angle u_angle_a (
    .clk       (clk),
    .left      (left_a),
    .magnitude (magnitude_a),
    .imaginary (imaginary_a),
    .r6_angle  (r6_phase_a)
  );

  cpe_angle u_angle_b (
    .clk       (clk),
    .left      (left_b),
    .magnitude (magnitude_b),
    .imaginary (imaginary_b),
    .r6_angle  (r6_phase_b)
  );

  // UNWRAP AND WINDOW
  cpe_unwrap u_unwrap (
    .clk        (clk),
    .rst        (rst),
    .r6_symbol  (symbol[6]),
    .r6_phase_a (r6_phase_a),
    .r6_phase_b (r6_phase_b),
    .r7_symbol  (symbol[7]),
    .r7_step_a  (r7_step_a),
    .r7_step_b  (r7_step_b),
    .r7_step    (r7_step),
    .unwrapped  (unwrapped),
    .next_a     (next_a)
  );

  cpe_window u_window (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .r7_symbol   (symbol[7]),
    .r7_restart  (r7_restart),
    .r7_oldest   (r7_oldest),
    .unwrapped   (unwrapped),
    .next_a      (next_a),
    .phase_a     (phase_a),
    .phase_b     (phase_b),
    .phase_valid (phase_valid),
    .oldest_a    (oldest_a)
  );

  // VARIANCE
  cpe_variance u_variance (
    .clk           (clk),
    .rst           (rst),
    .r7_symbol     (symbol[7]),
    .r7_restart    (r7_restart),
    .third_valid   (phase_valid[3]),
    .r7_step_a     (r7_step_a),
    .r7_step_b     (r7_step_b),
    .r7_step       (r7_step),
    .newest_a      (phase_a[0]),
    .newest_b      (phase_b[0]),
    .third_a       (phase_a[3]),
    .fourth_b      (phase_b[4]),
    .block_log2    (cfg_block_log2),
    .threshold1    (cfg_threshold1),
    .threshold2    (cfg_threshold2),
    .threshold3    (cfg_threshold3),
    .variance      (status_variance),
    .row_estimated (status_row_estimated),
    .clamped       (variance_clamped)
  );

  assign status_row_in_use = cfg_force_row_en ? cfg_force_row : status_row_estimated;

  // SMOOTHER
  cpe_lookahead u_lookahead (
    .clk           (clk),
    .rst           (rst),
    .symbol        (symbol[10:7]),
    .r7_restart    (r7_restart),
    .r7_oldest     (r7_oldest),
    .phase_a       (phase_a),
    .phase_b       (phase_b),
    .phase_valid   (phase_valid),
    .oldest_a      (oldest_a),
    .next_a        (next_a),
    .r7_step_a     (r7_step_a),
    .r7_step_b     (r7_step_b),
    .r7_step       (r7_step),
    .r13_reference (r13_reference),
    .r13_relative  (r13_relative)
  );

  cpe_coef_table u_coef_table (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .tap_write      (tap_write),
    .tap_address    (tap_address),
    .tap_write_data (tap_write_data),
    .tap_read_data  (tap_read_data),
    .taps           (taps)
  );

  cpe_smoother u_smoother (
    .clk           (clk),
    .r13_reference (r13_reference),
    .r13_relative  (r13_relative),
    .taps          (taps),
    .row           (status_row_in_use),
    .r15_boundary  (r15_boundary)
  );

  // GROUP PHASES
  cpe_interp #(
    .LANES (LANES)
  ) u_interp (
    .clk          (clk),
    .r15_boundary (r15_boundary),
    .r16_index    (r16_index)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    cpe_trig u_trig (
      .clk       (clk),
      .r16_index (r16_index[g]),
      .r17_cos   (r17_cos[g]),
      .r17_sin   (r17_sin[g])
    );
  end

  cpe_fanout #(
    .GROUPS (GROUPS)
  ) u_fanout (
    .clk     (clk),
    .r17_cos (r17_cos),
    .r17_sin (r17_sin),
    .r19_cos (r19_cos),
    .r19_sin (r19_sin)
  );

endmodule
