// Unwrap of the pilot phases into a running phase modulo 16 turns.
module cpe_unwrap (
  input  logic               clk,
  input  logic               rst,
  input  logic               r6_symbol,
  input  logic [11:0]        r6_phase_a,
  input  logic [11:0]        r6_phase_b,
  input  logic               r7_symbol,
  output logic signed [11:0] r7_step_a,    // d1, from the last B pilot to this A pilot
  output logic signed [11:0] r7_step_b,    // d2, from A to B
  output logic signed [12:0] r7_step,      // d1 + d2
  output logic [15:0]        unwrapped,    // U
  output logic [15:0]        next_a        // UA of the beat at R7
);

  logic [11:0]        last_phase;
  logic signed [11:0] step_a;
  logic signed [11:0] step_b;
  logic [15:0]        next_b;

  // INCREMENTS
  assign step_a = r6_phase_a - last_phase;
  assign step_b = r6_phase_b - r6_phase_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_phase <= '0;
    end else if (r6_symbol) begin
      last_phase <= r6_phase_b;
    end
  end

  always_ff @(posedge clk) begin
    r7_step_a <= step_a;
    r7_step_b <= step_b;
    r7_step <= 13'(step_a) + 13'(step_b);
  end

  // UNWRAP LOOP
  assign next_a = unwrapped + 16'(r7_step_a);
  assign next_b = unwrapped + 16'(r7_step);

  always_ff @(posedge clk) begin
    if (rst) begin
      unwrapped <= '0;
    end else if (r7_symbol) begin
      unwrapped <= next_b;
    end
  end

endmodule
