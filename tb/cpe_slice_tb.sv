`timescale 1ns/1ps

module cpe_slice_tb #(
  parameter int LANES = 36
);

  localparam int WIDTH = 12 * LANES;
  localparam int HALF = LANES / 2;
  localparam int LATENCY = 22;
  localparam int RECORD = 24 * LANES + 24;
  localparam int DEPTH = 8192;
  localparam int SHOWN = 12;                  // mismatches printed in full
  localparam real SCAN_PERIOD_NS = 10.0;

  // RECORD FIELDS
  localparam int AMPLITUDE_LSB = 0;
  localparam int CHECKS_LSB = 8;
  localparam int OUT_DATA_LSB = 16;
  localparam int OUTPUTS_LSB = 16 + WIDTH;
  localparam int IN_DATA_LSB = 20 + WIDTH;
  localparam int INPUTS_LSB = 20 + 2 * WIDTH;

  // CHECK FLAGS
  localparam int PRESENT = 0;
  localparam int COMPARE_CONTROL = 1;
  localparam int COMPARE_DATA = 2;
  localparam int REFERENCE = 3;
  localparam int COMPARE_REFERENCE = 4;
  localparam int REWIND = 5;
  localparam int WINDOW = 6;

  typedef struct {
    int cycle;
    bit mark;
    bit sof;
    bit [3:0] pilots;                         // b0 to b3 of the beat
  } slot_t;

  logic clk = 1'b1;                         // no edge at time 0
  logic rst_n;
  logic in_valid;
  logic in_ready;
  logic in_mark;
  logic in_sof;
  logic [WIDTH-1:0] in_data;
  logic out_valid;
  logic out_mark;
  logic out_sof;
  logic [WIDTH-1:0] out_data;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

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

  logic [RECORD-1:0] vectors [DEPTH];
  slot_t in_flight [$];
  logic [WIDTH-1:0] reference_beats [$];

  int mismatches = 0;
  int delivered = 0;
  int latency_max = 0;
  int window_cycles = 0;
  int window_symbols = 0;
  int reference_pointer = 0;
  int reference_compared = 0;
  int constellation_wanted = 0;
  int constellation_checked = 0;

  // MISMATCH REPORT
  function automatic void report(int cycle, string port, string expected, string actual);
    mismatches++;
    if (mismatches <= SHOWN)
      $display("MISMATCH cycle %0d %s expected %s actual %s", cycle, port, expected, actual);
  endfunction

  function automatic string bit_text(logic value);
    return $sformatf("%b", value);
  endfunction

  function automatic string data_text(logic [WIDTH-1:0] value);
    return $sformatf("%h", value);
  endfunction

  // PRBS
  function automatic logic [14:0] prbs_step(logic [14:0] state, output bit value);
    value = state[14] ^ state[13];
    return {state[13:0], value};
  endfunction

  // CONSTELLATION
  function automatic real abs_real(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // A noise-free lane lands within 1.21 + 0.065 A of 127/128 of its amplitude A in each component. Input
  // quantization adds 0.71 LSB and output rounding 0.5 LSB. A symbol of size A sqrt(2) adds 0.046 of its size:
  // 0.04 rad of phase error (pilot angle on the 6-bit grid, CORDIC residue, 1/256 turn trig step) and 0.006
  // from the rounded trig table.
  function automatic void check_constellation(int cycle, int amplitude, bit [3:0] pilots);
    real centre;
    real limit;
    real error;
    logic signed [5:0] in_phase;
    logic signed [5:0] quadrature;
    centre = amplitude * 127.0 / 128.0;
    limit = 1.21 + 0.065 * amplitude;
    for (int lane = 0; lane < LANES; lane++) begin
      in_phase = out_data[12 * lane + 6 +: 6];
      quadrature = out_data[12 * lane +: 6];
      if (lane == 0 || lane == HALF) begin
        int first;
        real target_in_phase;
        real target_quadrature;
        first = (lane == 0) ? 0 : 2;
        target_in_phase = pilots[first] ? -centre : centre;
        target_quadrature = pilots[first + 1] ? -centre : centre;
        error = abs_real(real'(in_phase) - target_in_phase);
        if (abs_real(real'(quadrature) - target_quadrature) > error)
          error = abs_real(real'(quadrature) - target_quadrature);
      end else begin
        error = abs_real(abs_real(real'(in_phase)) - centre);
        if (abs_real(abs_real(real'(quadrature)) - centre) > error)
          error = abs_real(abs_real(real'(quadrature)) - centre);
      end
      if (error > limit)
        report(cycle, $sformatf("lane %0d constellation", lane), $sformatf("within %0.2f of %0.2f", limit, centre),
               $sformatf("(%0d, %0d)", in_phase, quadrature));
    end
    constellation_checked++;
  endfunction

  // STIMULUS AND CHECKS
  initial begin
    string test;
    real period_ns;
    real high_ns;
    real low_ns;
    real drive_ns;
    real sample_ns;
    int cycles;
    logic [RECORD-1:0] record;
    logic [7:0] checks;
    logic [3:0] expected;
    logic [3:0] inputs;
    logic [WIDTH-1:0] expected_data;
    logic [WIDTH-1:0] last_out_data;
    logic [14:0] prbs;
    logic [14:0] prbs_seed;
    bit rst_q;
    bit ready;
    bit data_seen;
    int flush_cycle;
    int amplitude;
    slot_t slot;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_mark = 1'b0;
    in_sof = 1'b0;
    in_data = '0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test=NAME given");
      $fatal(1);
    end
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));

    // Clear the whole array first, so that the end of the file shows as a record without PRESENT.
    for (int index = 0; index < DEPTH; index++)
      vectors[index] = '0;
    $readmemh({"tests/cases/", test, ".hex"}, vectors);
    cycles = 0;
    while (cycles < DEPTH && vectors[cycles][CHECKS_LSB + PRESENT] === 1'b1)
      cycles++;
    if (cycles == 0) begin
      $display("BENCH FAIL no vectors in tests/cases/%s.hex", test);
      $fatal(1);
    end
    $display("test %s: %0d cycles at %0.3f ns, %0d lanes", test, cycles, period_ns, LANES);

    // clocks and watchdog
    // The test clock runs in functional mode too, where the block must ignore it.
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    drive_ns = period_ns / 5.0;
    sample_ns = 0.6 * period_ns;
    fork
      forever begin
        #(high_ns) clk = 1'b0;
        #(low_ns) clk = 1'b1;
      end
      forever
        #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
      begin
        #(2.0 * period_ns * (cycles + 100));
        $display("BENCH FAIL watchdog: the run did not end");
        $fatal(1);
      end
    join_none

    rst_q = 1'b0;
    data_seen = 1'b0;
    flush_cycle = -1;
    prbs = 15'h7FFF;
    prbs_seed = 15'h7FFF;
    last_out_data = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      record = vectors[cycle];
      inputs = record[INPUTS_LSB +: 4];
      expected = record[OUTPUTS_LSB +: 4];
      expected_data = record[OUT_DATA_LSB +: WIDTH];
      checks = record[CHECKS_LSB +: 8];
      amplitude = int'(record[AMPLITUDE_LSB +: 8]);

      rst_n = inputs[3];
      in_valid = inputs[2];
      in_mark = inputs[1];
      in_sof = inputs[0];
      in_data = record[IN_DATA_LSB +: WIDTH];

      // Outputs are sampled after the falling edge and inputs change before it, so a block that runs on the
      // wrong edge shows up one cycle early.
      #(sample_ns);

      // ready and reset
      ready = rst_n && rst_q;
      if (in_ready !== expected[3])
        report(cycle, "in_ready", bit_text(expected[3]), bit_text(in_ready));
      if (in_ready !== ready)
        report(cycle, "in_ready (reset rule)", bit_text(ready), bit_text(in_ready));
      if (cycle == flush_cycle)
        in_flight.delete();
      if (!rst_n) begin
        if (rst_q)
          flush_cycle = cycle + 2;
        prbs = 15'h7FFF;
        prbs_seed = 15'h7FFF;
      end

      // outputs against the model
      if (checks[COMPARE_CONTROL]) begin
        if (out_valid !== expected[2])
          report(cycle, "out_valid", bit_text(expected[2]), bit_text(out_valid));
        if (out_mark !== expected[1])
          report(cycle, "out_mark", bit_text(expected[1]), bit_text(out_mark));
        if (out_sof !== expected[0])
          report(cycle, "out_sof", bit_text(expected[0]), bit_text(out_sof));
      end
      if (checks[COMPARE_DATA] && out_data !== expected_data)
        report(cycle, "out_data", data_text(expected_data), data_text(out_data));

      // latency and order
      if (checks[COMPARE_CONTROL]) begin
        if (out_valid === 1'b1) begin
          if (in_flight.size() == 0) begin
            report(cycle, "out_valid", "no beat due", "a beat");
          end else begin
            slot = in_flight.pop_front();
            delivered++;
            if (cycle - slot.cycle > latency_max)
              latency_max = cycle - slot.cycle;
            if (cycle - slot.cycle != LATENCY)
              report(cycle, "latency", $sformatf("%0d", LATENCY), $sformatf("%0d", cycle - slot.cycle));
            if (out_mark !== slot.mark)
              report(cycle, "out_mark (order)", bit_text(slot.mark), bit_text(out_mark));
            if (out_sof !== slot.sof)
              report(cycle, "out_sof (order)", bit_text(slot.sof), bit_text(out_sof));
            if (amplitude != 0 && !slot.mark)
              check_constellation(cycle, amplitude, slot.pilots);
          end
        end else if (in_flight.size() != 0 && in_flight[0].cycle + LATENCY <= cycle) begin
          report(cycle, "out_valid", $sformatf("beat of slot %0d", in_flight[0].cycle), bit_text(out_valid));
          void'(in_flight.pop_front());
        end

        // bubbles
        if (out_valid === 1'b0 && out_mark !== 1'b0)
          report(cycle, "out_mark (bubble)", "0", bit_text(out_mark));
        if (out_valid === 1'b0 && out_sof !== 1'b0)
          report(cycle, "out_sof (bubble)", "0", bit_text(out_sof));
        if (data_seen && out_valid !== 1'b1 && out_data !== last_out_data)
          report(cycle, "out_data (held)", data_text(last_out_data), data_text(out_data));
        if (out_valid === 1'b1)
          data_seen = 1'b1;
      end
      if (amplitude != 0 && out_valid === 1'b1 && out_mark === 1'b0)
        constellation_wanted++;
      last_out_data = out_data;

      // the same symbols without gaps
      // REWIND on a reference beat starts a new reference instead of adding to the last one.
      if (checks[REWIND]) begin
        reference_pointer = 0;
        if (checks[REFERENCE])
          reference_beats.delete();
      end
      if (checks[REFERENCE])
        reference_beats.push_back(out_data);
      if (checks[COMPARE_REFERENCE]) begin
        if (reference_pointer >= reference_beats.size())
          report(cycle, "out_data (without gaps)", "a stored beat", "none left");
        else if (out_data !== reference_beats[reference_pointer])
          report(cycle, "out_data (without gaps)", data_text(reference_beats[reference_pointer]), data_text(out_data));
        reference_pointer++;
        reference_compared++;
      end

      // throughput
      if (checks[WINDOW]) begin
        window_cycles++;
        if (out_valid === 1'b1 && out_mark === 1'b0)
          window_symbols += LANES;
      end

      // accepted slot
      if (in_valid && ready) begin
        slot.cycle = cycle;
        slot.mark = in_mark;
        slot.sof = in_sof;
        slot.pilots = '0;
        if (in_mark) begin
          if (in_data[11:8] == 4'd2 && in_data[23:12] == 12'h002)
            prbs_seed = in_data[46:32];
        end else begin
          bit value;
          if (in_sof)
            prbs = prbs_seed;
          for (int step = 0; step < 4; step++) begin
            prbs = prbs_step(prbs, value);
            slot.pilots[step] = value;
          end
        end
        in_flight.push_back(slot);
      end
      rst_q = rst_n;

      @(posedge clk);
      #(drive_ns);
    end

    // summary
    if (in_flight.size() != 0)
      report(cycles, "out_valid", $sformatf("%0d more beats", in_flight.size()), "end of run");
    if (delivered == 0)
      report(cycles, "out_valid", "delivered beats", "none");
    if (reference_beats.size() != 0 && reference_compared == 0)
      report(cycles, "out_data (without gaps)", "compared beats", "none");
    if (constellation_wanted != 0 && constellation_checked == 0)
      report(cycles, "constellation", "checked beats", "none");
    $display("beats delivered %0d, latency %0d, compared without gaps %0d, constellation beats %0d",
             delivered, latency_max, reference_compared, constellation_checked);
    if (window_cycles != 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE symbols_per_cycle %0.2f", real'(window_symbols) / real'(window_cycles));
      $display("FIGURE lanes %0d", LANES);
    end
    if (mismatches == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d mismatches", mismatches);
      $fatal(1);
    end
  end

endmodule
