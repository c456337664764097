// Derotation of one lane by the cosine and sine of its group.
module cpe_rotator (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              product_enable,   // slot valid at R19
  input  logic              sum_enable,       // slot valid at R20
  input  logic [11:0]       lane,             // R19, I above Q
  input  logic signed [7:0] cosine,           // R19
  input  logic signed [7:0] sine,             // R19
  output logic [11:0]       rotated           // R21
);

  logic              product_clk;
  logic              sum_clk;
  logic signed [5:0] in_phase;
  logic signed [5:0] quadrature;
  logic signed [12:0] i_cos;
  logic signed [12:0] q_sin;
  logic signed [12:0] q_cos;
  logic signed [12:0] i_sin;
  logic signed [14:0] sum_i;
  logic signed [14:0] sum_q;

  function automatic logic [5:0] round_saturate(input logic signed [14:0] sum);
    logic signed [14:0] scaled;
    scaled = (sum + 15'sd64) >>> 7;
    if (scaled > 15'sd31) begin
      return 6'h1F;
    end else if (scaled < -15'sd32) begin
      return 6'h20;
    end else begin
      return scaled[5:0];
    end
  endfunction

  assign in_phase = lane[11:6];
  assign quadrature = lane[5:0];

  // PRODUCTS
  // Products fit 13 bits because the cosine and sine table never holds -128.
  cpe_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    i_cos <= in_phase * cosine;
    q_sin <= quadrature * sine;
    q_cos <= quadrature * cosine;
    i_sin <= in_phase * sine;
  end

  // SUM, ROUND AND SATURATE
  assign sum_i = 15'(i_cos) + 15'(q_sin);
  assign sum_q = 15'(q_cos) - 15'(i_sin);

  cpe_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    rotated <= {round_saturate(sum_i), round_saturate(sum_q)};
  end

endmodule
