// Two register stages that carry the group cosines and sines out to the rotators.
module cpe_fanout #(
  parameter int GROUPS = 4
) (
  input  logic                   clk,
  input  logic [GROUPS-1:0][7:0] r17_cos,
  input  logic [GROUPS-1:0][7:0] r17_sin,
  output logic [GROUPS-1:0][7:0] r19_cos,
  output logic [GROUPS-1:0][7:0] r19_sin
);

  logic [GROUPS-1:0][7:0] r18_cos;
  logic [GROUPS-1:0][7:0] r18_sin;

  always_ff @(posedge clk) begin
    r18_cos <= r17_cos;
    r18_sin <= r17_sin;
    r19_cos <= r18_cos;
    r19_sin <= r18_sin;
  end

endmodule
