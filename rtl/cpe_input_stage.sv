// Input register of the slice, with the ready term and the internal reset.
module cpe_input_stage #(
  parameter int LANES = 36
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                rst_n,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic                in_mark,
  input  logic                in_sof,
  input  logic [12*LANES-1:0] in_data,
  output logic                rst,
  output logic                r1_valid,
  output logic                r1_mark,       // packet beat
  output logic                r1_sof,
  output logic [12*LANES-1:0] r1_data
);

  logic rst_q;
  logic accepted;
  logic data_clk;

  // READY AND RESET
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign in_ready = rst_n & rst_q;
  assign accepted = in_valid & in_ready;
  assign rst = ~rst_q;

  // CONTROL BITS
  // These bits need no reset term because in_ready is low in every cycle in which rst_q is low.
  always_ff @(posedge clk) begin
    r1_valid <= accepted;
    r1_mark <= accepted & in_mark;
    r1_sof <= accepted & in_sof;
  end

  // DATA
  cpe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accepted),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    r1_data <= in_data;
  end

endmodule
