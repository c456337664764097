// Wiener tap table, four rows of eight taps, loaded with the generated defaults at reset.
module cpe_coef_table (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             tap_write,
  input  logic [4:0]       tap_address,     // 8 * row + tap
  input  logic [9:0]       tap_write_data,
  output logic [9:0]       tap_read_data,
  output logic [31:0][9:0] taps
);

  `include "cpe_coefficients.svh"

  // One clock gate per entry replaces the load multiplexer of its ten flops.
  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    logic       entry_clk;
    logic [9:0] value;

    cpe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst | (tap_write & (tap_address == 5'(entry)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        value <= DEFAULT_TAP[entry / 8][entry % 8];
      end else begin
        value <= tap_write_data;
      end
    end

    assign taps[entry] = value;
  end

  assign tap_read_data = taps[tap_address];

endmodule
