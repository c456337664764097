// Output register of the slice, with the bypass that carries packet replies past the rotators.
module cpe_output_stage #(
  parameter int LANES = 36
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                r19_valid,
  input  logic                r19_mark,
  input  logic                r19_sof,
  input  logic [59:0]         r19_reply,   // reply bits 63 to 32 above bits 27 to 0
  input  logic [12*LANES-1:0] r21_data,    // rotator outputs
  output logic                r20_valid,

  output logic                out_valid,
  output logic                out_mark,
  output logic                out_sof,
  output logic [12*LANES-1:0] out_data
);

  logic                r20_mark;
  logic                r20_sof;
  logic                r21_valid;
  logic                r21_mark;
  logic                r21_sof;
  logic [59:0]         r20_reply;
  logic [59:0]         r21_reply;
  logic [12*LANES-1:0] packet_data;
  logic                r20_reply_clk;
  logic                r21_reply_clk;
  logic                data_enable;
  logic                data_clk;

  // CONTROL BESIDE THE ROTATORS
  always_ff @(posedge clk) begin
    if (rst) begin
      r20_valid <= 1'b0;
      r20_mark <= 1'b0;
      r20_sof <= 1'b0;
      r21_valid <= 1'b0;
      r21_mark <= 1'b0;
      r21_sof <= 1'b0;
    end else begin
      r20_valid <= r19_valid;
      r20_mark <= r19_mark;
      r20_sof <= r19_sof;
      r21_valid <= r20_valid;
      r21_mark <= r20_mark;
      r21_sof <= r20_sof;
    end
  end

  // REPLY BYPASS
  // Reply bits 31 to 28 are always 0, so they are not carried.
  cpe_clock_gate u_r20_reply_gate (
    .clk         (clk),
    .enable      (r19_mark),
    .test_enable (scan_en),
    .gated_clk   (r20_reply_clk)
  );

  always_ff @(posedge r20_reply_clk) begin
    r20_reply <= r19_reply;
  end

  cpe_clock_gate u_r21_reply_gate (
    .clk         (clk),
    .enable      (r20_mark),
    .test_enable (scan_en),
    .gated_clk   (r21_reply_clk)
  );

  always_ff @(posedge r21_reply_clk) begin
    r21_reply <= r20_reply;
  end

  always_comb begin
    packet_data = '0;
    packet_data[63:32] = r21_reply[59:28];
    packet_data[27:0] = r21_reply[27:0];
  end

  // R22
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_mark <= 1'b0;
      out_sof <= 1'b0;
    end else begin
      out_valid <= r21_valid;
      out_mark <= r21_mark;
      out_sof <= r21_sof;
    end
  end

  // The slot in R21 during the reset cycle is discarded, so it must not reach out_data either.
  assign data_enable = r21_valid & ~rst;

  cpe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= r21_mark ? packet_data : r21_data;
  end

endmodule
