`timescale 1ns/1ps

module cpe_slice_scan_tb;

  localparam int LANES = 36;
  localparam int WIDTH = 12 * LANES;
  localparam int CHAINS = 16;
  localparam int LIMIT = 1000;
  localparam int WINDOW = 512;                // cycles compared at the longest delay searched
  localparam int CYCLES = LIMIT + WINDOW;
  localparam real SCAN_PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic in_mark = 1'b0;
  logic in_sof = 1'b0;
  logic [WIDTH-1:0] in_data = '0;
  logic out_valid;
  logic out_mark;
  logic out_sof;
  logic [WIDTH-1:0] out_data;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  cpe_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_mark(in_mark),
    .in_sof(in_sof),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_mark(out_mark),
    .out_sof(out_sof),
    .out_data(out_data),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;

  // SHIFT
  // Each negative edge samples scan_out and then drives the next bit of every chain's random pattern, so the
  // bit sent at cycle t is seen at cycle t + length.

  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
    end
    judge();
    $finish;
  end

  // JUDGEMENT
  // The measured length is the first delay at which scan_out repeats the pattern, upright or inverted, with no
  // unknown bit over the rest of the run.

  task automatic judge();
    int failures = 0;
    int total = 0;
    int traced_chains = 0;
    int traced_limit = 0;
    int flops = -1;
    void'($value$plusargs("chains=%d", traced_chains));
    void'($value$plusargs("limit=%d", traced_limit));
    if (traced_chains != CHAINS || traced_limit != LIMIT) begin
      $display("FAIL: the flow has %0d chains of at most %0d flops, the bench %0d of at most %0d", traced_chains,
               traced_limit, CHAINS, LIMIT);
      failures++;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int expected_length = -1;
      int expected_inverted = -1;
      int length = 0;
      bit inverted = 1'b0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), expected_length));
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), expected_inverted));
      for (int delay = 1; delay <= LIMIT && length == 0; delay++) begin
        logic [CYCLES-1:0] mask = {CYCLES{1'b1}} >> delay;
        logic [CYCLES-1:0] difference = ((seen[chain] >> delay) ^ sent[chain]) & mask;
        if (!$isunknown(difference) && (difference == '0 || difference == mask)) begin
          length = delay;
          inverted = difference == mask;
        end
      end
      total += length;
      if (length == 0) begin
        $display("chain %0d: FAIL, scan_out[%0d] repeats scan_in[%0d] at no delay up to %0d", chain, chain, chain,
                 LIMIT);
        failures++;
      end else if (expected_length < 0) begin
        $display("chain %0d: FAIL, %0d cycles %s, but the netlist gives no whole chain", chain, length,
                 inverted ? "inverted" : "upright");
        failures++;
      end else if (length != expected_length || inverted != (expected_inverted == 1)) begin
        $display("chain %0d: FAIL, %0d cycles %s, netlist gives %0d %s", chain, length,
                 inverted ? "inverted" : "upright", expected_length, expected_inverted == 1 ? "inverted" : "upright");
        failures++;
      end else begin
        $display("chain %0d: %0d cycles %s", chain, length, inverted ? "inverted" : "upright");
      end
    end
    void'($value$plusargs("flops=%d", flops));
    if (total != flops) begin
      $display("FAIL: %0d flops shifted through, of the %0d scan flops in the netlist", total, flops);
      failures++;
    end else begin
      $display("flops shifted through: %0d in %0d cycles of %0.1f ns", total, CYCLES, SCAN_PERIOD_NS);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
  endtask

endmodule
