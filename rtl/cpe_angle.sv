// Angle of a pilot error vector in 1/4096 turn, twelve CORDIC steps over four stages.
module cpe_angle (
  input  logic              clk,
  input  logic              left,        // cycle t+1, the error was turned by half a turn
  input  logic [6:0]        magnitude,   // cycle t+1, |zI|
  input  logic signed [7:0] imaginary,   // cycle t+1, zQ after the turn
  output logic [11:0]       r6_angle
);

  localparam logic [15:0] STEP [12] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
  };

  // Half of the final rounding constant is folded into the start angle.
  localparam logic [15:0] START_RIGHT = 16'd8;
  localparam logic [15:0] START_LEFT = 16'd32776;

  // Signed sum of STEP[FIRST] to STEP[FIRST+2], each added when its up bit is set.
  function automatic logic [15:0] turn(input logic [2:0] up, input int first);
    logic [15:0] total;
    total = '0;
    for (int i = 0; i < 3; i++) begin
      total = up[i] ? total + STEP[first + i] : total - STEP[first + i];
    end
    return total;
  endfunction

  logic              r2_left;
  logic [6:1]        r2_x;
  logic signed [7:0] r2_y;

  logic [11:0]        x0;
  logic signed [11:0] y0;
  logic [11:0]        x1;
  logic signed [11:0] y1;
  logic [11:0]        x2;
  logic signed [11:0] y2;
  logic [11:0]        x3;
  logic signed [9:0]  y3;
  logic [2:0]         up_low;

  logic              r3_left;
  logic [11:2]       r3_x;
  logic [9:2]        r3_y;
  logic [2:0]        r3_up;

  logic [11:0]       x4;
  logic signed [8:0] y4;
  logic [11:0]       x5;
  logic signed [8:0] y5;
  logic [11:0]       x6;
  logic signed [7:0] y6;
  logic [2:0]        up_middle;

  logic              r4_left;
  logic [2:0]        r4_up_low;
  logic [11:0]       r4_x;
  logic signed [7:0] r4_y;
  logic [2:0]        r4_up;

  logic [11:0]       x7;
  logic signed [6:0] y7;
  logic [11:0]       x8;
  logic signed [5:0] y8;
  logic [11:0]       x9;
  logic signed [4:0] y9;
  logic [2:0]        up_high;
  logic [15:0]       partial_angle;

  logic [15:1]       r5_angle;     // bit 0 is always 1, since three of the first six steps are odd
  logic [11:0]       r5_x;
  logic signed [4:0] r5_y;
  logic [2:0]        r5_up;

  logic [11:0]       x10;
  logic signed [3:0] y10;
  logic [3:0]        x10_shifted;
  logic signed [3:0] y11;
  logic [2:0]        up_last;
  logic [15:0]       angle;

  // START
  // zI and zQ are both a sum of +-rI and +-rQ, so they have the same parity. The low bit of |zI| is therefore
  // the low bit of zQ, and x and y stay multiples of 4 up to step 2.
  always_ff @(posedge clk) begin
    r2_left <= left;
    r2_x <= magnitude[6:1];
    r2_y <= imaginary;
  end

  // STEPS 0 TO 2
  // Each y is kept to the exact range that it takes over every error in [-64, 64], so that later steps
  // run on narrow adders.
  assign x0 = {1'b0, r2_x, r2_y[0], 4'b0};
  assign y0 = {r2_y, 4'b0};

  cpe_cordic_step #(
    .SHIFT       (0),
    .Y_BITS      (12),
    .NEXT_Y_BITS (12)
  ) u_step0 (
    .x      (x0),
    .y      (y0),
    .next_x (x1),
    .next_y (y1),
    .up     (up_low[0])
  );

  cpe_cordic_step #(
    .SHIFT       (1),
    .Y_BITS      (12),
    .NEXT_Y_BITS (12)
  ) u_step1 (
    .x      (x1),
    .y      (y1),
    .next_x (x2),
    .next_y (y2),
    .up     (up_low[1])
  );

  cpe_cordic_step #(
    .SHIFT       (2),
    .Y_BITS      (12),
    .NEXT_Y_BITS (10)
  ) u_step2 (
    .x      (x2),
    .y      (y2),
    .next_x (x3),
    .next_y (y3),
    .up     (up_low[2])
  );

  always_ff @(posedge clk) begin
    r3_left <= r2_left;
    r3_x <= x3[11:2];
    r3_y <= y3[9:2];
    r3_up <= up_low;
  end

  // STEPS 3 TO 5
  cpe_cordic_step #(
    .SHIFT       (3),
    .Y_BITS      (10),
    .NEXT_Y_BITS (9)
  ) u_step3 (
    .x      ({r3_x, 2'b0}),
    .y      ({r3_y, 2'b0}),
    .next_x (x4),
    .next_y (y4),
    .up     (up_middle[0])
  );

  cpe_cordic_step #(
    .SHIFT       (4),
    .Y_BITS      (9),
    .NEXT_Y_BITS (9)
  ) u_step4 (
    .x      (x4),
    .y      (y4),
    .next_x (x5),
    .next_y (y5),
    .up     (up_middle[1])
  );

  cpe_cordic_step #(
    .SHIFT       (5),
    .Y_BITS      (9),
    .NEXT_Y_BITS (8)
  ) u_step5 (
    .x      (x5),
    .y      (y5),
    .next_x (x6),
    .next_y (y6),
    .up     (up_middle[2])
  );

  always_ff @(posedge clk) begin
    r4_left <= r3_left;
    r4_up_low <= r3_up;
    r4_x <= x6;
    r4_y <= y6;
    r4_up <= up_middle;
  end

  // STEPS 6 TO 8
  cpe_cordic_step #(
    .SHIFT       (6),
    .Y_BITS      (8),
    .NEXT_Y_BITS (7)
  ) u_step6 (
    .x      (r4_x),
    .y      (r4_y),
    .next_x (x7),
    .next_y (y7),
    .up     (up_high[0])
  );

  cpe_cordic_step #(
    .SHIFT       (7),
    .Y_BITS      (7),
    .NEXT_Y_BITS (6)
  ) u_step7 (
    .x      (x7),
    .y      (y7),
    .next_x (x8),
    .next_y (y8),
    .up     (up_high[1])
  );

  cpe_cordic_step #(
    .SHIFT       (8),
    .Y_BITS      (6),
    .NEXT_Y_BITS (5)
  ) u_step8 (
    .x      (x8),
    .y      (y8),
    .next_x (x9),
    .next_y (y9),
    .up     (up_high[2])
  );

  assign partial_angle = (r4_left ? START_LEFT : START_RIGHT) + turn(r4_up_low, 0) + turn(r4_up, 3);

  always_ff @(posedge clk) begin
    r5_angle <= partial_angle[15:1];
    r5_x <= x9;
    r5_y <= y9;
    r5_up <= up_high;
  end

  // STEPS 9 TO 11
  // Step 10 needs only its new y and step 11 only its direction, so neither is a full step.
  cpe_cordic_step #(
    .SHIFT       (9),
    .Y_BITS      (5),
    .NEXT_Y_BITS (4)
  ) u_step9 (
    .x      (r5_x),
    .y      (r5_y),
    .next_x (x10),
    .next_y (y10),
    .up     (up_last[0])
  );

  assign up_last[1] = ~y10[3];
  assign x10_shifted = 4'(x10 >> 10);
  assign y11 = up_last[1] ? y10 - x10_shifted : y10 + x10_shifted;
  assign up_last[2] = ~y11[3];

  assign angle = {r5_angle, 1'b1} + turn(r5_up, 6) + turn(up_last, 9);

  always_ff @(posedge clk) begin
    r6_angle <= angle[15:4];
  end

endmodule
