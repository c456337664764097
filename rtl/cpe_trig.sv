// Cosine and sine of one lane group from the quarter-wave table.
module cpe_trig (
  input  logic              clk,
  input  logic [7:0]        r16_index,
  output logic signed [7:0] r17_cos,
  output logic signed [7:0] r17_sin
);

  `include "cpe_coefficients.svh"

  logic [1:0]        quadrant;
  logic [5:0]        position;
  logic signed [7:0] rising;     // Q[position]
  logic signed [7:0] falling;    // Q[64 - position]

  assign quadrant = r16_index[7:6];
  assign position = r16_index[5:0];
  assign rising = QUARTER_SINE[{1'b0, position}];
  assign falling = QUARTER_SINE[7'd64 - 7'(position)];

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        r17_cos <= falling;
        r17_sin <= rising;
      end
      2'd1: begin
        r17_cos <= -rising;
        r17_sin <= falling;
      end
      2'd2: begin
        r17_cos <= -falling;
        r17_sin <= -rising;
      end
      default: begin
        r17_cos <= rising;
        r17_sin <= -falling;
      end
    endcase
  end

endmodule
