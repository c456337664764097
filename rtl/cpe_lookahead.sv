// Pilot phases around the due beat, relative to its A phase, as the window stands in cycle t+13.
module cpe_lookahead (
  input  logic               clk,
  input  logic               rst,
  input  logic [10:7]        symbol,        // symbol strobes of stages R7 to R10
  input  logic               r7_restart,    // first in_sof after reset, at R7
  input  logic               r7_oldest,     // the beat at R7 becomes the oldest valid entry
  input  logic [5:0][15:0]   phase_a,       // W[0] to W[5], cycle t+12
  input  logic [6:0][15:0]   phase_b,       // W[0] to W[6]
  input  logic [6:0]         phase_valid,   // W[0] to W[6]
  input  logic [15:0]        oldest_a,      // A phase of the oldest valid entry
  input  logic [15:0]        next_a,        // A phase of the beat at R7, U + d1
  input  logic signed [11:0] r7_step_a,     // d1 of the beat at R7
  input  logic signed [11:0] r7_step_b,     // d2
  input  logic signed [12:0] r7_step,       // d1 + d2
  output logic [15:0]        r13_reference, // E[0].UA
  output logic [8:0][13:0]   r13_relative   // P[m] less the reference, saturated, m = 0 to 9 but 3
);

  // The window is read in cycle t+12, a cycle before the smoother, so that the subtraction has a stage of its
  // own. The beat at R7 enters the window at the end of that cycle, so its pair is formed here as U + d1 and
  // U + d1 + d2. The due beat is then W[n], n being the number of symbol beats at R8 to R11, which is the
  // beat that stands at W[s] in cycle t+13.
  localparam int REFERENCE_TERM = 3;   // P[3] is the reference, so its relative phase is 0 and is not carried

  logic [4:0]  later;            // one-hot n
  logic [2:0]  count;
  logic [6:0]  entry_valid;      // W[0] to W[6] of cycle t+12, still valid in cycle t+13
  logic [15:0] oldest;
  logic [15:0] due_a;
  logic        due_valid;
  logic [15:0] reference;
  logic [15:0] entering_step_a;
  logic [15:0] entering_step_b;

  // COUNT
  assign count = 3'(symbol[7]) + 3'(symbol[8]) + 3'(symbol[9]) + 3'(symbol[10]);

  always_ff @(posedge clk) begin
    if (rst) begin
      later <= 5'b00001;
    end else begin
      later <= 5'b00001 << count;
    end
  end

  // VALID ENTRIES
  // When the beat at R7 becomes the oldest valid entry, every window entry is invalid and takes its A phase,
  // U + d1, as does the reference. U stands in for it, and d1 is taken off the steps of the entering beat
  // instead, so that the subtraction keeps three operands. Only the stored reference needs U + d1.
  assign entry_valid = phase_valid & {7{~r7_restart}};
  assign oldest = r7_oldest ? phase_b[0] : oldest_a;
  assign entering_step_a = r7_oldest ? 16'd0 : 16'(r7_step_a);
  assign entering_step_b = r7_oldest ? 16'(r7_step_b) : 16'(r7_step);

  // REFERENCE
  always_comb begin
    due_a = '0;
    due_valid = 1'b0;
    for (int n = 0; n < 5; n++) begin
      due_a = due_a | (phase_a[n] & {16{later[n]}});
      due_valid = due_valid | (entry_valid[n] & later[n]);
    end
  end

  assign reference = due_valid ? due_a : oldest;

  always_ff @(posedge clk) begin
    r13_reference <= r7_oldest ? next_a : reference;
  end

  // TERMS
  // Term m is the A (odd m) or B (even m) phase of beat E[j], j = (m + 1) / 2 - 2. With the due beat at W[n],
  // E[j] is W[n - j] while n - j >= 0 and the entering beat when n - j = -1. Beyond that, and for every
  // future beat when none enters, the term is the newest B phase, U + d1 + d2 or U. A window entry that is
  // not valid takes the oldest valid A phase instead.
  for (genvar m = 0; m < 10; m++) begin : g_term
    if (m != REFERENCE_TERM) begin : g_relative
      localparam int J = (m + 1) / 2 - 2;
      localparam bit PHASE_A = m % 2 == 1;

      logic [4:0][15:0] candidate;
      logic [4:0][15:0] increment;
      logic [4:0]       usable;
      logic [15:0]      selected;
      logic             selected_valid;
      logic [15:0]      operand;
      logic [15:0]      addend;
      logic [15:0]      difference;
      logic [13:0]      relative;
      logic [13:0]      stored;

      for (genvar n = 0; n < 5; n++) begin : g_count
        if (n - J < 0) begin : g_ahead
          assign candidate[n] = phase_b[0];
          assign increment[n] = (n - J == -1 && PHASE_A) ? entering_step_a : entering_step_b;
          assign usable[n] = 1'b1;
        end else if (PHASE_A) begin : g_window_a
          assign candidate[n] = phase_a[n - J];
          assign increment[n] = '0;
          assign usable[n] = entry_valid[n - J];
        end else begin : g_window_b
          assign candidate[n] = phase_b[n - J];
          assign increment[n] = '0;
          assign usable[n] = entry_valid[n - J];
        end
      end

      always_comb begin
        selected = '0;
        selected_valid = 1'b0;
        addend = '0;
        for (int n = 0; n < 5; n++) begin
          selected = selected | (candidate[n] & {16{later[n]}});
          selected_valid = selected_valid | (usable[n] & later[n]);
          addend = addend | (increment[n] & {16{later[n] & symbol[7]}});
        end
      end

      assign operand = selected_valid ? selected : oldest;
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
