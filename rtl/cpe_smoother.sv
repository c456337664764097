// Wiener smoother, three boundary phases per beat from ten relative pilot phases.
module cpe_smoother (
  input  logic             clk,
  input  logic [15:0]      r13_reference,
  input  logic [8:0][13:0] r13_relative,   // P[m] less the reference, m = 0 to 9 but 3
  input  logic [31:0][9:0] taps,
  input  logic [1:0]       row,            // row in use, cycle t+13
  output logic [2:0][15:0] r15_boundary    // phi[0] to phi[2], plus 8
);

  // Half a step of the cosine index (8) is added here along with the rounding constant (128), so
  // that the interpolation and the table lookup need no rounding of their own.
  localparam logic [23:0] ROUNDING = 24'h000880;
  localparam int REFERENCE_TERM = 3;   // its relative phase is 0

  logic [7:0][9:0]       coefficient;
  logic [2:0][7:0][23:0] r14_product;
  logic [15:0]           r14_reference;
  logic [2:0][23:0]      total;

  // PRODUCTS
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      coefficient[i] = taps[8 * row + i];
    end
  end

  for (genvar o = 0; o < 3; o++) begin : g_output
    for (genvar i = 0; i < 8; i++) begin : g_tap
      if (o + i == REFERENCE_TERM) begin : g_zero
        assign r14_product[o][i] = '0;
      end else begin : g_product
        logic signed [9:0]  tap;
        logic signed [13:0] relative;
        logic [23:0]        stored;

        assign tap = coefficient[i];
        assign relative = r13_relative[o + i < REFERENCE_TERM ? o + i : o + i - 1];

        always_ff @(posedge clk) begin
          stored <= 24'(tap * relative);
        end

        assign r14_product[o][i] = stored;
      end
    end
  end

  always_ff @(posedge clk) begin
    r14_reference <= r13_reference;
  end

  // BOUNDARY PHASES
  always_comb begin
    for (int o = 0; o < 3; o++) begin
      total[o] = {r14_reference, 8'h00} + ROUNDING;
      for (int i = 0; i < 8; i++) begin
        total[o] = total[o] + r14_product[o][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 3; o++) begin
      r15_boundary[o] <= total[o][23:8];
    end
  end

endmodule
