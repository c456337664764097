// Pilot-aided carrier phase recovery slice for one polarization.
module cpe_slice #(
  parameter int LANES = 36,
  parameter int SCAN_CHAINS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic                   in_mark,
  input  logic                   in_sof,
  input  logic [12*LANES-1:0]    in_data,

  output logic                   out_valid,
  output logic                   out_mark,
  output logic                   out_sof,
  output logic [12*LANES-1:0]    out_data,

  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int H = LANES / 2;
  localparam int GROUPS = (LANES + 7) / 8;

  logic                  core_clk;
  logic                  rst;

  logic                  r1_valid;
  logic                  r1_mark;
  logic                  r1_sof;
  logic [12*LANES-1:0]   r1_data;
  logic                  r2_valid;
  logic                  r2_mark;
  logic                  r2_sof;
  logic [12*LANES-1:0]   r2_data;
  logic                  r19_valid;
  logic                  r19_mark;
  logic                  r19_sof;
  logic [12*LANES-1:0]   r19_data;
  logic [8*GROUPS-1:0]   r19_cos;
  logic [8*GROUPS-1:0]   r19_sin;
  logic                  r20_valid;
  logic [12*LANES-1:0]   r21_data;

  logic [14:0]           cfg_seed;
  logic                  cfg_force_row_en;
  logic [1:0]            cfg_force_row;
  logic [3:0]            cfg_block_log2;
  logic [15:0]           cfg_threshold1;
  logic [15:0]           cfg_threshold2;
  logic [15:0]           cfg_threshold3;
  logic                  tap_write;
  logic [4:0]            tap_address;
  logic [9:0]            tap_write_data;
  logic [9:0]            tap_read_data;
  logic [15:0]           status_variance;
  logic [1:0]            status_row_in_use;
  logic [1:0]            status_row_estimated;
  logic                  variance_clamped;

  // CLOCK
  cpe_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .core_clk  (core_clk)
  );

  // INPUT REGISTER
  cpe_input_stage #(
    .LANES (LANES)
  ) u_input_stage (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_mark  (in_mark),
    .in_sof   (in_sof),
    .in_data  (in_data),
    .rst      (rst),
    .r1_valid (r1_valid),
    .r1_mark  (r1_mark),
    .r1_sof   (r1_sof),
    .r1_data  (r1_data)
  );

  // PACKETS
  cpe_packet #(
    .LANES (LANES)
  ) u_packet (
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .r1_valid             (r1_valid),
    .r1_mark              (r1_mark),
    .r1_sof               (r1_sof),
    .r1_data              (r1_data),
    .r2_valid             (r2_valid),
    .r2_mark              (r2_mark),
    .r2_sof               (r2_sof),
    .r2_data              (r2_data),
    .cfg_seed             (cfg_seed),
    .cfg_force_row_en     (cfg_force_row_en),
    .cfg_force_row        (cfg_force_row),
    .cfg_block_log2       (cfg_block_log2),
    .cfg_threshold1       (cfg_threshold1),
    .cfg_threshold2       (cfg_threshold2),
    .cfg_threshold3       (cfg_threshold3),
    .tap_write            (tap_write),
    .tap_address          (tap_address),
    .tap_write_data       (tap_write_data),
    .tap_read_data        (tap_read_data),
    .status_variance      (status_variance),
    .status_row_in_use    (status_row_in_use),
    .status_row_estimated (status_row_estimated),
    .variance_clamped     (variance_clamped)
  );

  // PHASE PATH
  cpe_phase_path #(
    .LANES (LANES)
  ) u_phase_path (
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .r1_symbol            (r1_valid & ~r1_mark),
    .r1_sof               (r1_sof),
    .r1_pilot_a           (r1_data[11:0]),
    .r1_pilot_b           (r1_data[12*H +: 12]),
    .cfg_seed             (cfg_seed),
    .cfg_force_row_en     (cfg_force_row_en),
    .cfg_force_row        (cfg_force_row),
    .cfg_block_log2       (cfg_block_log2),
    .cfg_threshold1       (cfg_threshold1),
    .cfg_threshold2       (cfg_threshold2),
    .cfg_threshold3       (cfg_threshold3),
    .tap_write            (tap_write),
    .tap_address          (tap_address),
    .tap_write_data       (tap_write_data),
    .tap_read_data        (tap_read_data),
    .status_variance      (status_variance),
    .status_row_in_use    (status_row_in_use),
    .status_row_estimated (status_row_estimated),
    .variance_clamped     (variance_clamped),
    .r19_cos              (r19_cos),
    .r19_sin              (r19_sin)
  );

  // DELAY LINE
  cpe_delay_line #(
    .LANES (LANES)
  ) u_delay_line (
    .clk       (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .r2_valid  (r2_valid),
    .r2_mark   (r2_mark),
    .r2_sof    (r2_sof),
    .r2_data   (r2_data),
    .r19_valid (r19_valid),
    .r19_mark  (r19_mark),
    .r19_sof   (r19_sof),
    .r19_data  (r19_data)
  );

  // ROTATORS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = lane / 8;

    cpe_rotator u_rotator (
      .clk            (core_clk),
      .scan_en        (scan_en),
      .product_enable (r19_valid),
      .sum_enable     (r20_valid),
      .lane           (r19_data[12*lane +: 12]),
      .cosine         (r19_cos[8*GROUP +: 8]),
      .sine           (r19_sin[8*GROUP +: 8]),
      .rotated        (r21_data[12*lane +: 12])
    );
  end

  // OUTPUT REGISTER
  cpe_output_stage #(
    .LANES (LANES)
  ) u_output_stage (
    .clk       (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .r19_valid (r19_valid),
    .r19_mark  (r19_mark),
    .r19_sof   (r19_sof),
    .r19_reply ({r19_data[63:32], r19_data[27:0]}),
    .r21_data  (r21_data),
    .r20_valid (r20_valid),
    .out_valid (out_valid),
    .out_mark  (out_mark),
    .out_sof   (out_sof),
    .out_data  (out_data)
  );

  // SCAN
  // The chains are stitched after placement, so scan_in is left unread here and scan_out is tied low.
  assign scan_out = '0;

endmodule
