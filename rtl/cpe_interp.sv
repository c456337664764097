// Linear interpolation of the boundary phases to the centre of each lane group.
module cpe_interp #(
  parameter int LANES = 36
) (
  input  logic                              clk,
  input  logic [2:0][15:0]                  r15_boundary,  // phi[0] to phi[2], plus 8
  output logic [(LANES + 7) / 8 - 1:0][7:0] r16_index      // cosine table index per group
);

  localparam int GROUPS = (LANES + 7) / 8;

  logic signed [15:0] first_step;    // wrap16(phi[1] - phi[0])
  logic signed [15:0] second_step;   // wrap16(phi[2] - phi[1])

  assign first_step = r15_boundary[1] - r15_boundary[0];
  assign second_step = r15_boundary[2] - r15_boundary[1];

  // Only the low twelve bits of the group phase reach the index, so the sum is kept to 20 bits with
  // the base phase above the eight fraction bits of the weighted step.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LAST = (8 * g + 7 < LANES - 1) ? 8 * g + 7 : LANES - 1;
    localparam int DOUBLED_CENTRE = 8 * g + LAST;
    localparam bit FIRST_HALF = DOUBLED_CENTRE < LANES;
    localparam int OFFSET = FIRST_HALF ? DOUBLED_CENTRE : DOUBLED_CENTRE - LANES;
    localparam int WEIGHT = (512 * OFFSET + LANES) / (2 * LANES);

    logic [11:0]        base;
    logic signed [19:0] step;
    logic [19:0]        weighted;
    logic [19:0]        total;

    assign base = FIRST_HALF ? r15_boundary[0][11:0] : r15_boundary[1][11:0];
    assign step = FIRST_HALF ? 20'(first_step) : 20'(second_step);
    assign weighted = step * 20'(WEIGHT);
    assign total = {base, 8'h80} + weighted;

    always_ff @(posedge clk) begin
      r16_index[g] <= total[19:12];
    end
  end

endmodule
