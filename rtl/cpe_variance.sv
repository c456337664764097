// Phase-noise variance from pilot differences at spacings 1 and 7, and the tap row it selects.
module cpe_variance (
  input  logic               clk,
  input  logic               rst,
  input  logic               r7_symbol,
  input  logic               r7_restart,      // first in_sof after reset
  input  logic               third_valid,     // W[3] valid, cycle t+7
  input  logic signed [11:0] r7_step_a,       // d1
  input  logic signed [11:0] r7_step_b,       // d2
  input  logic signed [12:0] r7_step,         // d1 + d2
  input  logic [15:0]        newest_a,        // W[0].UA, cycle t+8
  input  logic [15:0]        newest_b,        // W[0].UB
  input  logic [15:0]        third_a,         // W[3].UA
  input  logic [15:0]        fourth_b,        // W[4].UB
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
  logic signed [28:0] step_total;
  logic signed [33:0] slope;
  logic [33:0]        slope_magnitude;
  logic [38:0]        total1;
  logic [38:0]        total7;
  logic [39:0]        difference;
  logic [37:0]        mean;
  logic [23:0]        slope_term;
  logic signed [25:0] estimate;
  logic               clamp;
  logic [15:0]        bounded;

  logic               r8_counted;
  logic               r8_restart;
  logic signed [12:0] r8_step;
  logic [23:0]        r8_spacing1;
  logic [14:0]        block_count;        // C
  logic signed [28:0] step_sum;           // M
  logic               r9_counted;
  logic               r9_restart;
  logic               r9_end;
  logic signed [28:0] r9_step_total;      // E
  logic [3:0]         r9_block_log2;
  logic [23:0]        r9_spacing1;
  logic signed [11:0] r9_far_a;
  logic signed [11:0] r9_far_b;
  logic               r10_counted;
  logic               r10_restart;
  logic               r10_end;
  logic [14:0]        r10_slope;          // |F|, limited
  logic [3:0]         r10_block_log2;
  logic [23:0]        r10_spacing1;
  logic [23:0]        r10_spacing7;
  logic [38:0]        accumulator1;       // A1
  logic [38:0]        accumulator7;       // A7
  logic               r11_end;
  logic               r11_restart;
  logic [39:1]        r11_difference;     // D without its lowest bit
  logic [3:0]         r11_block_log2;
  logic [29:0]        r11_square;         // F^2
  logic               r12_end;
  logic               r12_restart;
  logic [24:0]        r12_mean;           // held below 2^25
  logic [23:0]        r12_slope_term;     // Q

  // COUNTED BEATS
  always_ff @(posedge clk) begin
    if (rst) begin
      r8_counted <= 1'b0;
      r8_restart <= 1'b0;
    end else begin
      r8_counted <= r7_symbol & third_valid & ~r7_restart;
      r8_restart <= r7_restart;
    end
  end

  always_ff @(posedge clk) begin
    r8_step <= r7_step;
  end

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

  // BLOCK COUNTER AND INCREMENT SUM
  assign block_next = {1'b0, block_count} + 16'd1;
  assign block_end = (block_next >> block_log2) != 16'd0;
  assign step_total = step_sum + 29'(r8_step);

  always_ff @(posedge clk) begin
    if (rst) begin
      block_count <= '0;
      step_sum <= '0;
      r9_counted <= 1'b0;
      r9_restart <= 1'b0;
      r9_end <= 1'b0;
    end else begin
      r9_counted <= r8_counted;
      r9_restart <= r8_restart;
      r9_end <= r8_counted & block_end;
      if (r8_restart) begin
        block_count <= '0;
        step_sum <= '0;
      end else if (r8_counted) begin
        block_count <= block_end ? 15'd0 : block_next[14:0];
        step_sum <= block_end ? 29'sd0 : step_total;
      end
    end
  end

  always_ff @(posedge clk) begin
    r9_step_total <= step_total;
    r9_block_log2 <= block_log2;
  end

  // MEAN INCREMENT
  assign slope = $signed({r9_step_total, 5'd0}) >>> r9_block_log2;
  assign slope_magnitude = slope[33] ? 34'(-slope) : 34'(slope);

  always_ff @(posedge clk) begin
    if (rst) begin
      r10_counted <= 1'b0;
      r10_restart <= 1'b0;
      r10_end <= 1'b0;
    end else begin
      r10_counted <= r9_counted;
      r10_restart <= r9_restart;
      r10_end <= r9_end;
    end
  end

  always_ff @(posedge clk) begin
    r10_slope <= (|slope_magnitude[33:15]) ? '1 : slope_magnitude[14:0];
    r10_block_log2 <= r9_block_log2;
  end

  // ACCUMULATORS
  assign total1 = accumulator1 + 39'(r10_spacing1);
  assign total7 = accumulator7 + 39'(r10_spacing7);
  assign difference = 40'(total7) - 40'(total1);

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator1 <= '0;
      accumulator7 <= '0;
      r11_end <= 1'b0;
      r11_restart <= 1'b0;
    end else begin
      r11_end <= r10_end;
      r11_restart <= r10_restart;
      if (r10_restart) begin
        accumulator1 <= '0;
        accumulator7 <= '0;
      end else if (r10_counted) begin
        accumulator1 <= r10_end ? 39'd0 : total1;
        accumulator7 <= r10_end ? 39'd0 : total7;
      end
    end
  end

  always_ff @(posedge clk) begin
    r11_difference <= difference[39:1];
    r11_block_log2 <= r10_block_log2;
  end

  // SLOPE SQUARE
  always_ff @(posedge clk) begin
    r11_square <= r10_slope * r10_slope;
  end

  // MEAN SQUARE DIFFERENCE AND SLOPE TERM
  // A block that BLOCK_LOG2 shortens in mid-block can hold more than 2^B beats, so the mean can reach 2^37. It
  // is held below 2^25, where it still exceeds Q by more than the clamp.
  assign mean = r11_difference[39] ? 38'd0 : r11_difference[38:1] >> r11_block_log2;
  assign slope_term = 24'((32'(r11_square) + 32'({r11_square, 1'b0})) >> 8);

  always_ff @(posedge clk) begin
    if (rst) begin
      r12_end <= 1'b0;
      r12_restart <= 1'b0;
    end else begin
      r12_end <= r11_end;
      r12_restart <= r11_restart;
    end
  end

  always_ff @(posedge clk) begin
    r12_mean <= (|mean[37:25]) ? '1 : mean[24:0];
    r12_slope_term <= slope_term;
  end

  // VARIANCE AND ROW
  assign estimate = $signed({1'b0, r12_mean}) - $signed({2'b0, r12_slope_term});
  assign clamp = !estimate[25] && (|estimate[24:16]);
  assign bounded = estimate[25] ? 16'd0 : clamp ? 16'hFFFF : estimate[15:0];
  assign clamped = r12_end & clamp;

  always_ff @(posedge clk) begin
    if (rst || r12_restart) begin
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
