// One rotation of the angle search toward the positive real axis.
module cpe_cordic_step #(
  parameter int SHIFT = 0,
  parameter int Y_BITS = 12,       // y as it enters
  parameter int NEXT_Y_BITS = 12   // y as it leaves
) (
  input  logic [11:0]                   x,
  input  logic signed [Y_BITS-1:0]      y,
  output logic [11:0]                   next_x,
  output logic signed [NEXT_Y_BITS-1:0] next_y,
  output logic                          up      // y was not negative, so the angle grows
);

  logic signed [11:0]     y_wide;
  logic signed [11:0]     y_shifted;
  logic [11:0]            x_shifted;
  logic [NEXT_Y_BITS-1:0] y_low;
  logic [NEXT_Y_BITS-1:0] x_low;

  assign up = ~y[Y_BITS-1];

  assign y_wide = 12'(y);
  assign y_shifted = y_wide >>> SHIFT;
  assign x_shifted = x >> SHIFT;

  assign y_low = y[NEXT_Y_BITS-1:0];
  assign x_low = x_shifted[NEXT_Y_BITS-1:0];

  assign next_x = up ? x + y_shifted : x - y_shifted;
  assign next_y = up ? y_low - x_low : y_low + x_low;

endmodule
