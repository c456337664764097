// Command decode, register map, status counters and reply of the in-band packets.
module cpe_packet #(
  parameter int LANES = 36
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                r1_valid,
  input  logic                r1_mark,
  input  logic                r1_sof,
  input  logic [12*LANES-1:0] r1_data,
  output logic                r2_valid,
  output logic                r2_mark,
  output logic                r2_sof,
  output logic [12*LANES-1:0] r2_data,

  output logic [14:0]         cfg_seed,
  output logic                cfg_force_row_en,
  output logic [1:0]          cfg_force_row,
  output logic [3:0]          cfg_block_log2,
  output logic [15:0]         cfg_threshold1,
  output logic [15:0]         cfg_threshold2,
  output logic [15:0]         cfg_threshold3,
  output logic                tap_write,
  output logic [4:0]          tap_address,
  output logic [9:0]          tap_write_data,
  input  logic [9:0]          tap_read_data,

  input  logic [15:0]         status_variance,
  input  logic [1:0]          status_row_in_use,
  input  logic [1:0]          status_row_estimated,
  input  logic                variance_clamped
);

  `include "cpe_coefficients.svh"

  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;

  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_UNKNOWN_OPCODE = 4'd1;
  localparam logic [3:0] STATUS_UNKNOWN_ADDRESS = 4'd2;
  localparam logic [3:0] STATUS_READ_ONLY = 4'd3;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
  localparam logic [11:0] ADDRESS_PRBS_SEED = 12'h002;
  localparam logic [11:0] ADDRESS_THRESHOLD1 = 12'h003;
  localparam logic [11:0] ADDRESS_THRESHOLD2 = 12'h004;
  localparam logic [11:0] ADDRESS_THRESHOLD3 = 12'h005;
  localparam logic [11:0] ADDRESS_VARIANCE = 12'h008;
  localparam logic [11:0] ADDRESS_ROW = 12'h009;
  localparam logic [11:0] ADDRESS_BEAT_COUNT = 12'h00A;
  localparam logic [11:0] ADDRESS_PACKET_COUNT = 12'h00B;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h00C;
  localparam logic [11:0] ADDRESS_ERROR_FLAGS = 12'h00D;
  localparam logic [6:0] ADDRESS_TAP_PAGE = 7'h08;   // 0x100 to 0x11F

  localparam logic [31:0] ID_VALUE = {24'hC5_0100, 8'(LANES)};

  logic        symbol;
  logic        packet;
  logic [7:0]  tag;
  logic [3:0]  opcode;
  logic [11:0] address;
  logic [15:0] write_data;     // no field reaches above bit 47 of the command
  logic        is_read;
  logic        is_write;
  logic        known_opcode;
  logic        known_address;
  logic        read_only;
  logic        tap_hit;
  logic        write_strobe;
  logic [3:0]  status;
  logic [31:0] current_value;
  logic [31:0] written_value;
  logic [31:0] reply_value;
  logic [63:0] reply;
  logic        data_clk;

  logic [31:0] beat_count;
  logic [31:0] packet_count;
  logic [31:0] frame_count;
  logic [4:0]  error_flags;
  logic [4:0]  flag_raise;
  logic [4:0]  flag_clear;

  // COMMAND FIELDS
  assign symbol = r1_valid & ~r1_mark;
  assign packet = r1_mark;
  assign tag = r1_data[7:0];
  assign opcode = r1_data[11:8];
  assign address = r1_data[23:12];
  assign write_data = r1_data[47:32];

  assign is_read = opcode == OPCODE_READ;
  assign is_write = opcode == OPCODE_WRITE;
  assign known_opcode = is_read | is_write;
  assign tap_hit = address[11:5] == ADDRESS_TAP_PAGE;
  assign write_strobe = packet & is_write;

  // REGISTER MAP
  // written_value is what a successful write leaves in the register, which is also its reply.
  always_comb begin
    current_value = '0;
    written_value = '0;
    known_address = 1'b1;
    read_only = 1'b0;
    if (tap_hit) begin
      current_value[9:0] = tap_read_data;
      written_value[9:0] = write_data[9:0];
    end else begin
      case (address)
        ADDRESS_ID: begin
          current_value = ID_VALUE;
          read_only = 1'b1;
        end
        ADDRESS_CONTROL: begin
          current_value[7:0] = {cfg_block_log2, 1'b0, cfg_force_row, cfg_force_row_en};
          written_value[7:0] = {write_data[7:4], 1'b0, write_data[2:0]};
        end
        ADDRESS_PRBS_SEED: begin
          current_value[14:0] = cfg_seed;
          written_value[14:0] = write_data[14:0];
        end
        ADDRESS_THRESHOLD1: begin
          current_value[15:0] = cfg_threshold1;
          written_value[15:0] = write_data[15:0];
        end
        ADDRESS_THRESHOLD2: begin
          current_value[15:0] = cfg_threshold2;
          written_value[15:0] = write_data[15:0];
        end
        ADDRESS_THRESHOLD3: begin
          current_value[15:0] = cfg_threshold3;
          written_value[15:0] = write_data[15:0];
        end
        ADDRESS_VARIANCE: begin
          current_value[15:0] = status_variance;
          read_only = 1'b1;
        end
        ADDRESS_ROW: begin
          current_value[3:0] = {status_row_estimated, status_row_in_use};
          read_only = 1'b1;
        end
        ADDRESS_BEAT_COUNT: begin
          current_value = beat_count;
          read_only = 1'b1;
        end
        ADDRESS_PACKET_COUNT: begin
          current_value = packet_count;
          read_only = 1'b1;
        end
        ADDRESS_FRAME_COUNT: begin
          current_value = frame_count;
          read_only = 1'b1;
        end
        ADDRESS_ERROR_FLAGS: begin
          // Flags raised in this cycle read as set from the next slot on, so they are left out of the reply.
          current_value[4:0] = error_flags;
          written_value[4:0] = error_flags & ~write_data[4:0];
        end
        default: begin
          known_address = 1'b0;
        end
      endcase
    end
  end

  // STATUS AND REPLY
  always_comb begin
    if (!known_opcode) begin
      status = STATUS_UNKNOWN_OPCODE;
    end else if (!known_address) begin
      status = STATUS_UNKNOWN_ADDRESS;
    end else if (is_write && read_only) begin
      status = STATUS_READ_ONLY;
    end else begin
      status = STATUS_DONE;
    end
  end

  always_comb begin
    if (status != STATUS_DONE) begin
      reply_value = '0;
    end else if (is_write) begin
      reply_value = written_value;
    end else begin
      reply_value = current_value;
    end
  end

  assign reply = {reply_value, 4'd0, status, address, opcode, tag};

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_force_row_en <= 1'b0;
      cfg_force_row <= 2'd0;
      cfg_block_log2 <= 4'd10;
    end else if (write_strobe && address == ADDRESS_CONTROL) begin
      cfg_force_row_en <= write_data[0];
      cfg_force_row <= write_data[2:1];
      cfg_block_log2 <= write_data[7:4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_seed <= 15'h7FFF;
    end else if (write_strobe && address == ADDRESS_PRBS_SEED) begin
      cfg_seed <= write_data[14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_threshold1 <= DEFAULT_THRESHOLD[0];
    end else if (write_strobe && address == ADDRESS_THRESHOLD1) begin
      cfg_threshold1 <= write_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_threshold2 <= DEFAULT_THRESHOLD[1];
    end else if (write_strobe && address == ADDRESS_THRESHOLD2) begin
      cfg_threshold2 <= write_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_threshold3 <= DEFAULT_THRESHOLD[2];
    end else if (write_strobe && address == ADDRESS_THRESHOLD3) begin
      cfg_threshold3 <= write_data[15:0];
    end
  end

  // TAP TABLE PORT
  assign tap_write = write_strobe & tap_hit;
  assign tap_address = address[4:0];
  assign tap_write_data = write_data[9:0];

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
    end else if (symbol) begin
      beat_count <= beat_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_count <= '0;
    end else if (packet) begin
      packet_count <= packet_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
    end else if (symbol && r1_sof) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // STICKY FLAGS
  assign flag_raise[0] = packet & ~known_opcode;
  assign flag_raise[1] = packet & known_opcode & ~known_address;
  assign flag_raise[2] = write_strobe & read_only;
  assign flag_raise[3] = packet & r1_sof;
  assign flag_raise[4] = variance_clamped;
  assign flag_clear = (write_strobe && address == ADDRESS_ERROR_FLAGS) ? write_data[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~flag_clear) | flag_raise;
    end
  end

  // R2 STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
      r2_mark <= 1'b0;
      r2_sof <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
      r2_mark <= r1_mark;
      r2_sof <= r1_sof;
    end
  end

  cpe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (r1_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The reply takes the command's place in the low 64 bits, and the rest of a packet beat travels unchanged.
  always_ff @(posedge data_clk) begin
    r2_data[12*LANES-1:64] <= r1_data[12*LANES-1:64];
    r2_data[63:0] <= packet ? reply : r1_data[63:0];
  end

endmodule
