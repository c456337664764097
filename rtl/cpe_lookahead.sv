// Pilot phases around the due beat, relative to its A phase, as the window stands in cycle t+13.
module cpe_lookahead (
  input  logic               clk,
  input  logic               rst,
  input  logic [10:7]        symbol,        // symbol strobes of stages R7 to R10
  input  logic [5:0][15:0]   phase_a,       // W[0] to W[5], cycle t+12
  input  logic [6:0][15:0]   phase_b,       // W[0] to W[6]
  input  logic signed [11:0] r7_step_a,     // d1 of the beat at R7
  input  logic signed [12:0] r7_step,       // d1 + d2
  output logic [15:0]        r13_reference, // E[0].UA
  output logic [8:0][13:0]   r13_relative   // P[m] less the reference, saturated, m = 0 to 9 but 3
);

  // The window is read in cycle t+12, a cycle before the smoother, so that the subtraction has a stage of its
  // own. The beat at R7 enters the window at the end of that cycle, so its pair is formed here as U + d1 and
  // U + d1 + d2. The due beat is then W[n], n being the number of symbol beats at R8 to R11, which is the
  // beat that stands at W[s] in cycle t+13.
  localparam int REFERENCE_TERM = 3;   // P[3] is the reference, so its relative phase is 0 and is not carried

  logic [4:0]  later;      // one-hot n
  logic [2:0]  count;
  logic [15:0] reference;
  logic [15:0] step_a;
  logic [15:0] step;

  // COUNT
  assign count = 3'(symbol[7]) + 3'(symbol[8]) + 3'(symbol[9]) + 3'(symbol[10]);

  always_ff @(posedge clk) begin
    if (rst) begin
      later <= 5'b00001;
    end else begin
      later <= 5'b00001 << count;
    end
  end

  // REFERENCE
  always_comb begin
    reference = '0;
    for (int n = 0; n < 5; n++) begin
      reference = reference | (phase_a[n] & {16{later[n]}});
    end
  end

  always_ff @(posedge clk) begin
    r13_reference <= reference;
  end

  // TERMS
  // Term m is the A (odd m) or B (even m) phase of beat E[j], j = (m + 1) / 2 - 2. With the due beat at W[n],
  // E[j] is W[n - j] while n - j >= 0 and the entering beat when n - j = -1. Beyond that, and for every
  // future beat when none enters, the term is the newest B phase, U + d1 + d2 or U.
  assign step_a = 16'(r7_step_a);
  assign step = 16'(r7_step);

  for (genvar m = 0; m < 10; m++) begin : g_term
    if (m != REFERENCE_TERM) begin : g_relative
      localparam int J = (m + 1) / 2 - 2;
      localparam bit PHASE_A = m % 2 == 1;

      logic [4:0][15:0] candidate;
      logic [4:0][15:0] increment;
      logic [15:0]      operand;
      logic [15:0]      addend;
      logic [15:0]      difference;
      logic [13:0]      relative;
      logic [13:0]      stored;

      for (genvar n = 0; n < 5; n++) begin : g_count
        if (n - J < 0) begin : g_ahead
          assign candidate[n] = phase_b[0];
          assign increment[n] = (n - J == -1 && PHASE_A) ? step_a : step;
        end else if (PHASE_A) begin : g_window_a
          assign candidate[n] = phase_a[n - J];
          assign increment[n] = '0;
        end else begin : g_window_b
          assign candidate[n] = phase_b[n - J];
          assign increment[n] = '0;
        end
      end

      always_comb begin
        operand = '0;
        addend = '0;
        for (int n = 0; n < 5; n++) begin
          operand = operand | (candidate[n] & {16{later[n]}});
          addend = addend | (increment[n] & {16{later[n] & symbol[7]}});
        end
      end

      assign difference = operand + addend - reference;
      assign relative = (difference[15:13] == 3'b000 || difference[15:13] == 3'b111)
                        ? difference[13:0]
                        : {difference[15], {13{~difference[15]}}};

      always_ff @(posedge clk) begin
        stored <= relative;
      end

      assign r13_relative[m < REFERENCE_TERM ? m : m - 1] = stored;
    end
  end

endmodule
