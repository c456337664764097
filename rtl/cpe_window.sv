// Unwrapped phase pairs of the last symbol beats, newest first, with a valid bit each.
module cpe_window (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             r7_symbol,
  input  logic             r7_restart,   // first in_sof after reset, at R7
  input  logic             r7_oldest,    // the beat at R7 becomes the oldest valid entry
  input  logic [15:0]      unwrapped,    // U, which is also the newest B phase
  input  logic [15:0]      next_a,       // A phase of the beat at R7
  output logic [5:0][15:0] phase_a,      // W[0] to W[5], A phases
  output logic [6:0][15:0] phase_b,      // W[0] to W[6], B phases
  output logic [6:0]       phase_valid,  // W[0] to W[6]
  output logic [15:0]      oldest_a      // A phase of the oldest valid entry
);

  // The B phase of W[0] is the unwrap register itself. The smoother reads the window in cycle t+12, a cycle
  // early, so it reaches no further than W[6].UB, and neither W[6].UA nor W[7] is kept.
  logic             window_clk;
  logic [5:0][15:0] stored_a;
  logic [6:1][15:0] stored_b;

  cpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (r7_symbol | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // PHASES
  always_ff @(posedge window_clk) begin
    if (rst) begin
      stored_a <= '0;
      stored_b <= '0;
    end else begin
      stored_a <= {stored_a[4:0], next_a};
      stored_b <= {stored_b[5:1], unwrapped};
    end
  end

  assign phase_a = stored_a;
  assign phase_b = {stored_b, unwrapped};

  // VALID BITS
  always_ff @(posedge window_clk) begin
    if (rst) begin
      phase_valid <= '0;
    end else begin
      phase_valid <= {phase_valid[5:0] & {6{~r7_restart}}, 1'b1};
    end
  end

  // OLDEST VALID ENTRY
  // The oldest valid entry keeps its value while it stays in the window, so only its A phase is held here.
  // Once it has left, every entry the smoother reads is valid.
  always_ff @(posedge window_clk) begin
    if (rst) begin
      oldest_a <= '0;
    end else if (r7_oldest) begin
      oldest_a <= next_a;
    end
  end

endmodule
