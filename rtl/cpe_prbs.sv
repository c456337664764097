// Known pilot bits from the x^15 + x^14 + 1 sequence, four steps per symbol beat.
module cpe_prbs (
  input  logic        clk,
  input  logic        rst,
  input  logic        symbol,   // R1
  input  logic        sof,      // R1
  input  logic [14:0] seed,
  output logic [3:0]  known     // bit n is step n, set for -1
);

  logic [14:0] state;
  logic [14:0] start;

  // STEPS
  assign start = sof ? seed : state;
  assign known[0] = start[14] ^ start[13];
  assign known[1] = start[13] ^ start[12];
  assign known[2] = start[12] ^ start[11];
  assign known[3] = start[11] ^ start[10];

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= 15'h7FFF;
    end else if (symbol) begin
      state <= {start[10:0], known[0], known[1], known[2], known[3]};
    end
  end

endmodule
