// Product of a received pilot with the conjugate of its known value, turned into the right half-plane.
module cpe_pilot_error (
  input  logic [11:0]       pilot,        // I above Q
  input  logic              negative_i,   // known I is -1
  input  logic              negative_q,   // known Q is -1
  output logic              left,         // the real part zI was negative, so both parts were negated
  output logic [6:0]        magnitude,    // |zI|
  output logic signed [7:0] imaginary     // zQ, or -zQ when left
);

  // Each part and its negation are summed side by side, so that the fold waits for one carry chain only.
  // A product with -1 is the inverted lane plus one, and the ones come in as carries.
  logic       positive_i;
  logic       positive_q;
  logic [7:0] in_phase;
  logic [7:0] quadrature;
  logic [7:0] real_part;
  logic [6:0] real_negated;
  logic [7:0] imaginary_part;
  logic [7:0] imaginary_negated;

  assign positive_i = ~negative_i;
  assign positive_q = ~negative_q;
  assign in_phase = {{2{pilot[11]}}, pilot[11:6]};
  assign quadrature = {{2{pilot[5]}}, pilot[5:0]};

  // zI = rI kI + rQ kQ and zQ = rQ kI - rI kQ
  assign real_part = (in_phase ^ {8{negative_i}}) + (quadrature ^ {8{negative_q}})
                     + 8'(negative_i) + 8'(negative_q);
  assign real_negated = (in_phase[6:0] ^ {7{positive_i}}) + (quadrature[6:0] ^ {7{positive_q}})
                        + 7'(positive_i) + 7'(positive_q);
  assign imaginary_part = (quadrature ^ {8{negative_i}}) + (in_phase ^ {8{positive_q}})
                          + 8'(negative_i) + 8'(positive_q);
  assign imaginary_negated = (quadrature ^ {8{positive_i}}) + (in_phase ^ {8{negative_q}})
                             + 8'(positive_i) + 8'(negative_q);

  // FOLD
  assign left = real_part[7];
  assign magnitude = left ? real_negated : real_part[6:0];
  assign imaginary = left ? imaginary_negated : imaginary_part;

endmodule
