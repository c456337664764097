// Phase-noise variance from pilot differences at spacings 1 and 7, and the tap row it selects.
module cpe_variance (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [11:0] r7_step_a,       // d1
  input  logic signed [11:0] r7_step_b,       // d2
  input  logic [15:0]        newest_a,        // W[0].UA, cycle t+8
  input  logic [15:0]        newest_b,        // W[0].UB
  input  logic [15:0]        third_a,         // W[3].UA
  input  logic [15:0]        fourth_b,        // W[4].UB
  input  logic               r10_symbol,
  input  logic [3:0]         block_log2,
  input  logic [15:0]        threshold1,
  input  logic [15:0]        threshold2,
  input  logic [15:0]        threshold3,
  output logic [15:0]        variance,
  output logic [1:0]         row_estimated,
  output logic               clamped          // cycle t+12 of a clamped block end
);

  function automatic logic signed [11:0] saturate(input logic [15:0] difference);
    if (difference[15] && !(&difference[14:11])) begin
      return 12'sh800;
    end else if (!difference[15] && (|difference[14:11])) begin
      return 12'sh7FF;
    end else begin
      return difference[11:0];
    end
  endfunction

  logic [15:0]        far_difference_a;
  logic [15:0]        far_difference_b;
  logic [23:0]        spacing7;
  logic [15:0]        block_next;
  logic               block_end;
  logic [38:0]        total1;
  logic [38:0]        total7;
  logic [39:0]        difference;
  logic [31:0]        scaled;
  logic               clamp;
  logic [15:0]        bounded;

  logic [23:0]        r8_spacing1;
  logic [23:0]        r9_spacing1;
  logic signed [11:0] r9_far_a;
  logic signed [11:0] r9_far_b;
  logic [23:0]        r10_spacing1;
  logic [23:0]        r10_spacing7;
  logic [14:0]        block_count;
  logic [38:0]        accumulator1;       // A1
  logic [38:0]        accumulator7;       // A7
  logic               r11_end;
  logic [39:1]        r11_difference;     // D without its lowest bit
  logic               r12_end;
  logic [31:0]        r12_half;           // D >>> 1 held to 32 bits, which still clamps for every B

  // SPACING 1
  always_ff @(posedge clk) begin
    r8_spacing1 <= 24'(r7_step_a * r7_step_a) + 24'(r7_step_b * r7_step_b);
    r9_spacing1 <= r8_spacing1;
    r10_spacing1 <= r9_spacing1;
  end

  // SPACING 7
  assign far_difference_a = newest_a - fourth_b;
  assign far_difference_b = newest_b - third_a;

  always_ff @(posedge clk) begin
    r9_far_a <= saturate(far_difference_a);
    r9_far_b <= saturate(far_difference_b);
  end

  assign spacing7 = 24'(r9_far_a * r9_far_a) + 24'(r9_far_b * r9_far_b);

  always_ff @(posedge clk) begin
    r10_spacing7 <= spacing7;
  end

  // ACCUMULATORS
  assign block_next = {1'b0, block_count} + 16'd1;
  assign block_end = (block_next >> block_log2) != 16'd0;
  assign total1 = accumulator1 + 39'(r10_spacing1);
  assign total7 = accumulator7 + 39'(r10_spacing7);
  assign difference = 40'(total7) - 40'(total1);

  always_ff @(posedge clk) begin
    if (rst) begin
      block_count <= '0;
      accumulator1 <= '0;
      accumulator7 <= '0;
      r11_end <= 1'b0;
    end else begin
      r11_end <= r10_symbol & block_end;
      if (r10_symbol) begin
        block_count <= block_end ? 15'd0 : block_next[14:0];
        accumulator1 <= block_end ? 39'd0 : total1;
        accumulator7 <= block_end ? 39'd0 : total7;
      end
    end
  end

  always_ff @(posedge clk) begin
    r11_difference <= difference[39:1];
  end

  // BLOCK END
  always_ff @(posedge clk) begin
    if (rst) begin
      r12_end <= 1'b0;
    end else begin
      r12_end <= r11_end;
    end
  end

  always_ff @(posedge clk) begin
    if (r11_difference[39]) begin
      r12_half <= '0;
    end else if (|r11_difference[38:33]) begin
      r12_half <= '1;
    end else begin
      r12_half <= r11_difference[32:1];
    end
  end

  // VARIANCE AND ROW
  assign scaled = r12_half >> block_log2;
  assign clamp = |scaled[31:16];
  assign bounded = clamp ? 16'hFFFF : scaled[15:0];
  assign clamped = r12_end & clamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      variance <= '0;
      row_estimated <= 2'd0;
    end else if (r12_end) begin
      variance <= bounded;
      if (bounded >= threshold3) begin
        row_estimated <= 2'd3;
      end else if (bounded >= threshold2) begin
        row_estimated <= 2'd2;
      end else if (bounded >= threshold1) begin
        row_estimated <= 2'd1;
      end else begin
        row_estimated <= 2'd0;
      end
    end
  end

endmodule
