// Delay line that holds the data lanes in SRAM and carries the pilot lanes and control in flops.
module cpe_delay_line #(
  parameter int LANES = 36
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                r2_valid,
  input  logic                r2_mark,
  input  logic                r2_sof,
  input  logic [12*LANES-1:0] r2_data,

  output logic                r19_valid,
  output logic                r19_mark,
  output logic                r19_sof,
  output logic [12*LANES-1:0] r19_data
);

  localparam int H = LANES / 2;
  localparam int PACKED_WIDTH = 12 * (LANES - 2);
  localparam int WORD_WIDTH = 46;
  localparam int SRAMS = (PACKED_WIDTH + WORD_WIDTH - 1) / WORD_WIDTH;
  localparam logic [4:0] READ_OFFSET = 5'd14;
  localparam int FIRST = 3;   // write register stage
  localparam int LAST = 19;   // read register stage

  logic [PACKED_WIDTH-1:0]      write_packed;
  logic [PACKED_WIDTH-1:0]      read_packed;
  logic [4:0]                   pointer;
  logic [4:0]                   read_address;
  logic [LAST:FIRST]            line_valid;
  logic [LAST:FIRST]            line_mark;
  logic [LAST:FIRST]            line_sof;
  logic [LAST:FIRST][23:0]      line_pilot;   // lane H above lane 0

  // LANE PACKING
  for (genvar lane = 1; lane < LANES; lane++) begin : g_lane
    if (lane != H) begin : g_data
      localparam int SLOT = (lane < H) ? lane - 1 : lane - 2;
      assign write_packed[12*SLOT +: 12] = r2_data[12*lane +: 12];
      assign r19_data[12*lane +: 12] = read_packed[12*SLOT +: 12];
    end
  end

  assign r19_data[11:0] = line_pilot[LAST][11:0];
  assign r19_data[12*H +: 12] = line_pilot[LAST][23:12];

  // POINTERS
  // The read address is loaded from the next pointer value, so it trails the pointer by READ_OFFSET words in every cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= 5'd0;
      read_address <= -READ_OFFSET;
    end else begin
      pointer <= pointer + 5'd1;
      read_address <= pointer + 5'd1 - READ_OFFSET;
    end
  end

  // CONTROL LINE
  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
      line_mark <= '0;
      line_sof <= '0;
    end else begin
      line_valid <= {line_valid[LAST-1:FIRST], r2_valid};
      line_mark <= {line_mark[LAST-1:FIRST], r2_mark};
      line_sof <= {line_sof[LAST-1:FIRST], r2_sof};
    end
  end

  assign r19_valid = line_valid[LAST];
  assign r19_mark = line_mark[LAST];
  assign r19_sof = line_sof[LAST];

  // PILOT LANE LINE
  for (genvar stage = FIRST; stage <= LAST; stage++) begin : g_stage
    logic        stage_clk;
    logic        enable;
    logic [23:0] previous;
    logic [23:0] pilot;

    if (stage == FIRST) begin : g_head
      assign enable = r2_valid;
      assign previous = {r2_data[12*H +: 12], r2_data[11:0]};
    end else begin : g_body
      assign enable = line_valid[stage-1];
      assign previous = line_pilot[stage-1];
    end

    cpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      pilot <= previous;
    end

    assign line_pilot[stage] = pilot;
  end

  // SRAMS
  // Slot t is written at the end of cycle t+3 and addressed for reading in cycle t+17, so its data reach the read register at the end of cycle t+18.
  for (genvar k = 0; k < SRAMS; k++) begin : g_sram
    localparam int BASE = WORD_WIDTH * k;
    localparam int WIDTH = (PACKED_WIDTH - BASE < WORD_WIDTH) ? PACKED_WIDTH - BASE : WORD_WIDTH;

    logic             write_clk;
    logic             read_clk;
    logic [WIDTH-1:0] write_word;
    logic [WIDTH-1:0] macro_word;
    logic [WIDTH-1:0] read_word;

    cpe_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (r2_valid),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_word <= write_packed[BASE +: WIDTH];
    end

    cpe_sram_32x46 #(
      .WIDTH (WIDTH)
    ) u_sram (
      .clk           (clk),
      .write_enable  (line_valid[FIRST]),
      .write_address (pointer),
      .write_data    (write_word),
      .read_enable   (line_valid[LAST-2]),
      .read_address  (read_address),
      .read_data     (macro_word)
    );

    cpe_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (line_valid[LAST-1]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_word <= macro_word;
    end

    assign read_packed[BASE +: WIDTH] = read_word;
  end

endmodule
