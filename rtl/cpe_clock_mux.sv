// Root clock select between the core clock and the test clock.
module cpe_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic core_clk
);

  // A plain select is enough here because scan_mode never changes within a mode and the kit has no clock multiplexer cell.
  assign core_clk = scan_mode ? scan_clk : clk;

endmodule
