// Simulation model of the kit's 32 x 46 two-port register file macro.
module fakeregfile_32x46 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [45:0] memory [32];

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // CLOCK PINS
  // Both pins take the core clock, so they must rise in the same time step. Each rise is checked 1 ps later,
  // when the two pins have risen in whatever order the simulator chose. The first rise is not checked, because
  // a netlist from a random start may settle one clock net at time 0. The run stops here, since a simulator
  // that goes on after an error would still end the bench with its pass line.
  realtime write_rise = -1.0;
  realtime read_rise = -1.0;
  int rises = 0;

  always @(posedge wclk) begin
    write_rise = $realtime;
  end

  always @(posedge rclk) begin
    read_rise = $realtime;
  end

  always @(posedge wclk or posedge rclk) begin
    rises++;
    #1ps;
    if (rises > 1 && write_rise != read_rise) begin
      $display("BENCH FAIL %m: wclk and rclk rise apart, last at %0.3f ns and %0.3f ns", write_rise, read_rise);
      $fatal(1);
    end
  end

endmodule
