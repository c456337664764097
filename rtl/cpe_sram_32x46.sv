// Wrapper of one 32 x 46 two-port register file macro.
module cpe_sram_32x46 #(
  parameter int WIDTH = 46   // bits in use, from the least significant
) (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [4:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_enable,
  input  logic [4:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  logic [45:0] macro_write_data;
  logic [45:0] macro_write_mask;
  logic [45:0] macro_read_data;

  // UNUSED BITS TIED LOW AND MASKED
  always_comb begin
    macro_write_data = '0;
    macro_write_mask = '0;
    macro_write_data[WIDTH-1:0] = write_data;
    macro_write_mask[WIDTH-1:0] = '1;
  end

  // MACRO
  fakeregfile_32x46 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data)
  );

  assign read_data = macro_read_data[WIDTH-1:0];

endmodule
