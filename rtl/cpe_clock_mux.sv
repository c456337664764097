// Root clock select between the core clock and the test clock.
module cpe_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic core_clk
);

  logic functional_mode;

  // Kit cells keep the select a plain AND-OR that case analysis on scan_mode cuts cleanly. Synthesis
  // otherwise folded it into a consensus gate with scan_clk on two pins, which left a clock gating check
  // on scan_clk in functional mode. scan_mode never changes within a mode, so no glitch protection.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk),
    .A2 (functional_mode),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (core_clk)
  );

endmodule
