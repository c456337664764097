`timescale 1ns/1ps

module cpe_slice_reset_tb;

  localparam int LANES = 36;
  localparam int WIDTH = 12 * LANES;
  localparam int HALF = LANES / 2;
  localparam int LATENCY = 22;
  localparam int SETTLE = 8;                  // symbol beats after a reset before the lane check starts
  localparam int LOOKAHEAD = 5;               // later slots whose pilots reach a beat's phase
  localparam int SHOWN = 10;                  // problems printed in full
  localparam real PERIOD_NS = 0.941;
  localparam real SCAN_PERIOD_NS = 10.0;

  // SCHEDULE
  // Beats with unknown pilot lanes are offered only late in each phase, because they leave the carried phase
  // unknown until the next reset.
  localparam int CYCLES = 440;
  localparam int FIRST_RESET = 0;
  localparam int FIRST_RESET_CYCLES = 4;
  localparam int SECOND_RESET = 214;
  localparam int SECOND_RESET_CYCLES = 1;
  localparam int FIRST_ACCESS = FIRST_RESET + FIRST_RESET_CYCLES + 1;     // first slot that can be accepted
  localparam int SECOND_ACCESS = SECOND_RESET + SECOND_RESET_CYCLES + 1;
  localparam int FIRST_UNKNOWN_PILOTS = 160;
  localparam int SECOND_UNKNOWN_PILOTS = 370;
  localparam int DRAIN = CYCLES - LATENCY - 8;
  localparam int EPOCHS = 2;

  // REGISTERS
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h001;
  localparam logic [11:0] PRBS_SEED = 12'h002;
  localparam logic [11:0] THRESHOLD1 = 12'h003;
  localparam logic [11:0] THRESHOLD2 = 12'h004;
  localparam logic [11:0] THRESHOLD3 = 12'h005;
  localparam logic [11:0] UNUSED = 12'h006;
  localparam logic [11:0] VARIANCE = 12'h008;
  localparam logic [11:0] ROW = 12'h009;
  localparam logic [11:0] BEAT_COUNT = 12'h00A;
  localparam logic [11:0] PACKET_COUNT = 12'h00B;
  localparam logic [11:0] FRAME_COUNT = 12'h00C;
  localparam logic [11:0] ERROR_FLAGS = 12'h00D;
  localparam logic [11:0] TAP = 12'h100;
  localparam int NAMED = 13;
  localparam logic [11:0] ROTATION [NAMED] = '{ID, CONTROL, PRBS_SEED, THRESHOLD1, THRESHOLD2, THRESHOLD3, VARIANCE,
                                               ROW, BEAT_COUNT, PACKET_COUNT, FRAME_COUNT, ERROR_FLAGS, UNUSED};
  localparam logic [31:0] ID_VALUE = {24'hC5_0100, 8'(LANES)};
  localparam logic [3:0] READ = 4'd1;
  localparam logic [3:0] UNKNOWN_ADDRESS = 4'd2;

  typedef enum int {NONE, SYMBOL, PACKET} kind_t;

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
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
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

  // SLOTS
  kind_t slot_kind [CYCLES];
  bit slot_sof [CYCLES];
  bit slot_discarded [CYCLES];
  int slot_epoch [CYCLES];
  int slot_settled [CYCLES];                  // symbol beats accepted since the reset before this slot
  bit [LANES-1:0] slot_known_lanes [CYCLES];
  logic [11:0] slot_address [CYCLES];
  logic [63:0] slot_reply [CYCLES];
  logic [63:0] slot_care [CYCLES];            // reply bits with a fixed value, the rest need only be known
  int first_unknown_pilot [EPOCHS];
  logic [31:0] first_value [int];             // generated defaults, which every read must repeat

  // MODEL STATE
  int epoch = -1;
  int settled = 0;
  logic [31:0] beat_count;
  logic [31:0] packet_count;
  logic [31:0] frame_count;
  logic [4:0] error_flags;

  // RESULTS
  int problems = 0;
  int replies_checked = 0;
  int beats_checked [EPOCHS];
  int lanes_checked = 0;
  int first_access_checked = 0;
  int reads_seen [int];

  function automatic void problem(int cycle, string text);
    problems++;
    if (problems <= SHOWN)
      $display("PROBLEM cycle %0d: %s", cycle, text);
  endfunction

  // STIMULUS VALUES
  function automatic logic unknown_or_random();
    if ($urandom_range(1) == 0)
      return 1'bx;
    return 1'($urandom_range(1));
  endfunction

  function automatic logic [WIDTH-1:0] random_data();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int word = 0; word <= WIDTH / 32; word++)
      value = {value[WIDTH-33:0], 32'($urandom())};
    return value;
  endfunction

  // Lanes 0 and HALF carry the pilots, so they stay known here.
  function automatic logic [WIDTH-1:0] data_with_unknown_lanes();
    logic [WIDTH-1:0] value;
    int lane;
    int count;
    value = random_data();
    count = 1 + $urandom_range(3);
    for (int index = 0; index < count; index++) begin
      lane = 1 + $urandom_range(LANES - 2);
      if (lane != HALF)
        value[12 * lane +: 12] = 'x;
    end
    return value;
  endfunction

  function automatic logic [WIDTH-1:0] unknown_or_random_data();
    case ($urandom_range(2))
      0: return 'x;
      1: return random_data();
      default: return data_with_unknown_lanes();
    endcase
  endfunction

  function automatic bit [LANES-1:0] known_lanes(logic [WIDTH-1:0] value);
    bit [LANES-1:0] known;
    for (int lane = 0; lane < LANES; lane++)
      known[lane] = !$isunknown(value[12 * lane +: 12]);
    return known;
  endfunction

  // EXPECTED REPLY
  // Only reads are sent, and no block of 2^BLOCK_LOG2 beats ends within a phase, so VARIANCE and ROW stay 0.
  function automatic void expect_reply(int slot, logic [63:0] command);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] fixed;
    logic [3:0] status;
    address = command[23:12];
    value = '0;
    fixed = '1;
    status = 4'd0;
    case (address)
      ID: value = ID_VALUE;
      CONTROL: value = 32'h0000_00A0;
      PRBS_SEED: value = 32'h0000_7FFF;
      THRESHOLD1, THRESHOLD2, THRESHOLD3: fixed = 32'hFFFF_0000;
      VARIANCE, ROW: value = '0;
      BEAT_COUNT: value = beat_count;
      PACKET_COUNT: value = packet_count;
      FRAME_COUNT: value = frame_count;
      ERROR_FLAGS: value = 32'(error_flags);
      default: begin
        if (address[11:5] == TAP[11:5])
          fixed = 32'hFFFF_FC00;
        else
          status = UNKNOWN_ADDRESS;
      end
    endcase
    slot_address[slot] = address;
    slot_reply[slot] = {value, 4'd0, status, address, READ, command[7:0]};
    slot_care[slot] = {fixed, 32'hFFFF_FFFF};
    if (status == UNKNOWN_ADDRESS)
      error_flags[1] = 1'b1;
  endfunction

  // REPLY CHECK
  function automatic void check_reply(int cycle, int slot);
    logic [63:0] reply;
    logic [11:0] address;
    reply = out_data[63:0];
    address = slot_address[slot];
    replies_checked++;
    reads_seen[address[11:5] == TAP[11:5] ? int'(TAP) : int'(address)] = 1;
    if (slot == FIRST_ACCESS || slot == SECOND_ACCESS)
      first_access_checked++;
    if ($isunknown(reply)) begin
      problem(cycle, $sformatf("reply of slot %0d (address %h) has unknown bits: %h", slot, address, reply));
      return;
    end
    if ((reply & slot_care[slot]) !== (slot_reply[slot] & slot_care[slot]))
      problem(cycle, $sformatf("reply of slot %0d (address %h) expected %h actual %h", slot, address,
                               slot_reply[slot], reply));
    if (out_data[WIDTH-1:64] !== '0)
      problem(cycle, $sformatf("reply of slot %0d has bits above 63 set or unknown", slot));
    if (slot_care[slot] != '1) begin
      if (!first_value.exists(int'(address)))
        first_value[int'(address)] = reply[63:32];
      else if (reply[63:32] !== first_value[int'(address)])
        problem(cycle, $sformatf("address %h read %h after %h, with no write", address, reply[63:32],
                                 first_value[int'(address)]));
    end
  endfunction

  // DEROTATED LANES
  function automatic void check_lanes(int cycle, int slot);
    bit [LANES-1:0] unknown;
    if (slot_settled[slot] < SETTLE || first_unknown_pilot[slot_epoch[slot]] <= slot + LOOKAHEAD)
      return;
    beats_checked[slot_epoch[slot]]++;
    unknown = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (slot_known_lanes[slot][lane]) begin
        lanes_checked++;
        unknown[lane] = $isunknown(out_data[12 * lane +: 12]);
      end
    end
    if (unknown != '0)
      problem(cycle, $sformatf("slot %0d has %0d unknown lanes with known input (lane mask %h)", slot,
                               $countones(unknown), unknown));
  endfunction

  // CLOCKS AND WATCHDOG
  initial begin
    fork
      forever begin
        #(PERIOD_NS / 2.0) clk = 1'b0;
        #(PERIOD_NS / 2.0) clk = 1'b1;
      end
      forever
        #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
      begin
        #(2.0 * PERIOD_NS * CYCLES);
        $display("BENCH FAIL watchdog: the run did not end");
        $fatal(1);
      end
    join_none
  end

  // STIMULUS AND CHECKS
  initial begin
    int seed;
    int rotation;
    int slot;
    bit first_access;
    bit reset_cycle;
    bit rst_q;
    bit ready;
    bit expect_valid;
    bit expect_mark;
    bit expect_sof;
    logic [63:0] command;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("four-state reset test: %0d cycles, %0d lanes, seed %0d", CYCLES, LANES, seed);

    for (int index = 0; index < EPOCHS; index++) begin
      first_unknown_pilot[index] = CYCLES + LOOKAHEAD;
      beats_checked[index] = 0;
    end
    rotation = 0;
    rst_q = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      reset_cycle = (cycle >= FIRST_RESET && cycle < FIRST_RESET + FIRST_RESET_CYCLES) ||
                    (cycle >= SECOND_RESET && cycle < SECOND_RESET + SECOND_RESET_CYCLES);
      ready = !reset_cycle && rst_q;
      slot_kind[cycle] = NONE;
      slot_discarded[cycle] = 1'b0;

      // inputs
      // While in_ready is low every input but rst_n is unknown or random, in_valid included.
      rst_n = !reset_cycle;
      scan_in = $urandom_range(1) ? 16'($urandom()) : 'x;
      if (!ready) begin
        in_valid = unknown_or_random();
        in_mark = unknown_or_random();
        in_sof = unknown_or_random();
        in_data = unknown_or_random_data();
      end else begin
        first_access = cycle == FIRST_ACCESS || cycle == SECOND_ACCESS;
        case (first_access ? 1 : (cycle >= DRAIN ? 2 : $urandom_range(9)))

          // packet: a read of the next register in the rotation or of a tap entry
          0, 1: begin
            command = {32'($urandom()), 4'($urandom()), 4'($urandom()), 12'h000, READ, 8'($urandom())};
            if (first_access)
              command[23:12] = ERROR_FLAGS;
            else if ($urandom_range(3) == 0)
              command[23:12] = TAP + 12'($urandom_range(31));
            else
              command[23:12] = ROTATION[rotation++ % NAMED];
            in_valid = 1'b1;
            in_mark = 1'b1;
            in_sof = $urandom_range(7) == 0;
            in_data = unknown_or_random_data();
            in_data[63:0] = command;
          end

          // bubble
          2, 3: begin
            in_valid = 1'b0;
            in_mark = unknown_or_random();
            in_sof = unknown_or_random();
            in_data = unknown_or_random_data();
          end

          // symbol beat
          default: begin
            in_valid = 1'b1;
            in_mark = 1'b0;
            in_sof = $urandom_range(7) == 0;
            if (((cycle >= FIRST_UNKNOWN_PILOTS && cycle < SECOND_RESET) || cycle >= SECOND_UNKNOWN_PILOTS) &&
                $urandom_range(3) == 0)
              in_data = 'x;
            else if ($urandom_range(4) == 0)
              in_data = data_with_unknown_lanes();
            else
              in_data = random_data();
          end
        endcase
      end

      #(0.6 * PERIOD_NS);

      // reset entry
      // Slots j-20 to j-1 are discarded when rst_n falls in cycle j.
      if (reset_cycle && (cycle == 0 || rst_q)) begin
        epoch++;
        for (int discarded = cycle - 20; discarded < cycle; discarded++)
          if (discarded >= 0)
            slot_discarded[discarded] = 1'b1;
      end
      if (reset_cycle) begin
        settled = 0;
        beat_count = '0;
        packet_count = '0;
        frame_count = '0;
        error_flags = '0;
      end

      // control outputs
      // in_ready is rst_n AND rst_q, so it is known from the first cycle of a reset. The reset acts at the end
      // of the second cycle, so the registered outputs are checked from the third.
      if (in_ready !== ready)
        problem(cycle, $sformatf("in_ready expected %b actual %b", ready, in_ready));
      if (cycle >= FIRST_RESET + 2) begin
        slot = cycle - LATENCY;
        expect_valid = slot >= 0 && slot_kind[slot] != NONE && !slot_discarded[slot];
        expect_mark = expect_valid && slot_kind[slot] == PACKET;
        expect_sof = expect_valid && slot_sof[slot];
        if (out_valid !== expect_valid)
          problem(cycle, $sformatf("out_valid expected %b actual %b", expect_valid, out_valid));
        if (out_mark !== expect_mark)
          problem(cycle, $sformatf("out_mark expected %b actual %b", expect_mark, out_mark));
        if (out_sof !== expect_sof)
          problem(cycle, $sformatf("out_sof expected %b actual %b", expect_sof, out_sof));
        if ($isunknown(scan_out))
          problem(cycle, $sformatf("scan_out unknown: %b", scan_out));
        if (expect_mark)
          check_reply(cycle, slot);
        else if (expect_valid)
          check_lanes(cycle, slot);
      end

      // accepted slot
      if (ready && in_valid === 1'b1) begin
        slot_sof[cycle] = in_sof;
        slot_epoch[cycle] = epoch;
        slot_settled[cycle] = settled;
        if (in_mark) begin
          slot_kind[cycle] = PACKET;
          expect_reply(cycle, in_data[63:0]);
          packet_count++;
          if (in_sof)
            error_flags[3] = 1'b1;
        end else begin
          slot_kind[cycle] = SYMBOL;
          slot_known_lanes[cycle] = known_lanes(in_data);
          if (!slot_known_lanes[cycle][0] || !slot_known_lanes[cycle][HALF])
            if (first_unknown_pilot[epoch] > cycle)
              first_unknown_pilot[epoch] = cycle;
          settled++;
          beat_count++;
          if (in_sof)
            frame_count++;
        end
      end
      rst_q = rst_n;

      @(posedge clk);
      #(0.2 * PERIOD_NS);
    end

    // coverage of the run itself
    if (first_access_checked != 2)
      problem(CYCLES, $sformatf("replies to the first slot after a reset: %0d of 2", first_access_checked));
    for (int index = 0; index < NAMED; index++)
      if (!reads_seen.exists(int'(ROTATION[index])))
        problem(CYCLES, $sformatf("no reply checked for address %h", ROTATION[index]));
    if (!reads_seen.exists(int'(TAP)))
      problem(CYCLES, "no reply checked for a tap entry");
    for (int index = 0; index < EPOCHS; index++)
      if (beats_checked[index] == 0)
        problem(CYCLES, $sformatf("no symbol beat checked after reset %0d", index + 1));
    if (first_unknown_pilot[0] >= CYCLES || first_unknown_pilot[1] >= CYCLES)
      problem(CYCLES, "no beat with unknown pilots in a phase");

    $display("replies checked %0d, symbol beats checked %0d and %0d, lanes checked %0d", replies_checked,
             beats_checked[0], beats_checked[1], lanes_checked);
    if (problems == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL %0d problems", problems);
    $fatal(1);
  end

endmodule
