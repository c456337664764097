diff -ruN a/rtl/cpe_packet.sv b/rtl/cpe_packet.sv
--- a/rtl/cpe_packet.sv
+++ b/rtl/cpe_packet.sv
@@ -30,7 +30,11 @@
   input  logic [15:0]         status_variance,
   input  logic [1:0]          status_row_in_use,
   input  logic [1:0]          status_row_estimated,
-  input  logic                variance_clamped
+  input  logic                variance_clamped,
+
+  output logic [11:0]         cfg_slip_limit,
+  input  logic [31:0]         slip_count,
+  input  logic                r8_slip
 );
 
   `include "cpe_coefficients.svh"
@@ -49,15 +53,18 @@
   localparam logic [11:0] ADDRESS_THRESHOLD1 = 12'h003;
   localparam logic [11:0] ADDRESS_THRESHOLD2 = 12'h004;
   localparam logic [11:0] ADDRESS_THRESHOLD3 = 12'h005;
+  localparam logic [11:0] ADDRESS_SLIP_LIMIT = 12'h006;
   localparam logic [11:0] ADDRESS_VARIANCE = 12'h008;
   localparam logic [11:0] ADDRESS_ROW = 12'h009;
   localparam logic [11:0] ADDRESS_BEAT_COUNT = 12'h00A;
   localparam logic [11:0] ADDRESS_PACKET_COUNT = 12'h00B;
   localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h00C;
   localparam logic [11:0] ADDRESS_ERROR_FLAGS = 12'h00D;
+  localparam logic [11:0] ADDRESS_SLIP_COUNT = 12'h00E;
   localparam logic [6:0] ADDRESS_TAP_PAGE = 7'h08;   // 0x100 to 0x11F
 
-  localparam logic [31:0] ID_VALUE = {24'hC5_0100, 8'(LANES)};
+  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [31:0] ID_VALUE = {16'hC501, REVISION, 8'(LANES)};
 
   logic        symbol;
   logic        packet;
@@ -82,9 +89,9 @@
   logic [31:0] beat_count;
   logic [31:0] packet_count;
   logic [31:0] frame_count;
-  logic [4:0]  error_flags;
-  logic [4:0]  flag_raise;
-  logic [4:0]  flag_clear;
+  logic [5:0]  error_flags;
+  logic [5:0]  flag_raise;
+  logic [5:0]  flag_clear;
 
   // COMMAND FIELDS
   assign symbol = r1_valid & ~r1_mark;
@@ -136,6 +143,10 @@
           current_value[15:0] = cfg_threshold3;
           written_value[15:0] = write_data[15:0];
         end
+        ADDRESS_SLIP_LIMIT: begin
+          current_value[11:0] = cfg_slip_limit;
+          written_value[11:0] = write_data[11:0];
+        end
         ADDRESS_VARIANCE: begin
           current_value[15:0] = status_variance;
           read_only = 1'b1;
@@ -158,8 +169,12 @@
         end
         ADDRESS_ERROR_FLAGS: begin
           // Flags raised in this cycle read as set from the next slot on, so they are left out of the reply.
-          current_value[4:0] = error_flags;
-          written_value[4:0] = error_flags & ~write_data[4:0];
+          current_value[5:0] = error_flags;
+          written_value[5:0] = error_flags & ~write_data[5:0];
+        end
+        ADDRESS_SLIP_COUNT: begin
+          current_value = slip_count;
+          read_only = 1'b1;
         end
         default: begin
           known_address = 1'b0;
@@ -238,6 +253,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      cfg_slip_limit <= 12'h400;
+    end else if (write_strobe && address == ADDRESS_SLIP_LIMIT) begin
+      cfg_slip_limit <= write_data[11:0];
+    end
+  end
+
   // TAP TABLE PORT
   assign tap_write = write_strobe & tap_hit;
   assign tap_address = address[4:0];
@@ -274,7 +297,8 @@
   assign flag_raise[2] = write_strobe & read_only;
   assign flag_raise[3] = packet & r1_sof;
   assign flag_raise[4] = variance_clamped;
-  assign flag_clear = (write_strobe && address == ADDRESS_ERROR_FLAGS) ? write_data[4:0] : 5'd0;
+  assign flag_raise[5] = r8_slip;
+  assign flag_clear = (write_strobe && address == ADDRESS_ERROR_FLAGS) ? write_data[5:0] : 6'd0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/cpe_phase_path.sv b/rtl/cpe_phase_path.sv
--- a/rtl/cpe_phase_path.sv
+++ b/rtl/cpe_phase_path.sv
@@ -29,6 +29,11 @@
   output logic [1:0]                         status_row_estimated,
   output logic                               variance_clamped,
 
+  output logic                               r7_symbol,       // symbol beat at R7
+  output logic                               started,         // the first in_sof beat after reset has passed R7
+  output logic signed [11:0]                 r7_step_a,       // d1
+  output logic signed [11:0]                 r7_step_b,       // d2
+
   output logic [8 * ((LANES + 7) / 8) - 1:0] r19_cos,         // group g in bits [8g+7:8g]
   output logic [8 * ((LANES + 7) / 8) - 1:0] r19_sin
 );
@@ -39,7 +44,6 @@
   logic [6:1]                sof;           // in_sof of stages R1 to R6
   logic                      r7_restart;    // symbol beat at R7 with the first in_sof after reset
   logic                      r7_oldest;     // symbol beat at R7 that becomes the oldest valid entry
-  logic                      started;       // a restart has passed R7
   logic                      starting;      // in_sof at R6 that restarts the window
   logic [3:0]                known;
   logic                      left_a;
@@ -50,8 +54,6 @@
   logic signed [7:0]         imaginary_b;
   logic [11:0]               r6_phase_a;
   logic [11:0]               r6_phase_b;
-  logic signed [11:0]        r7_step_a;
-  logic signed [11:0]        r7_step_b;
   logic signed [12:0]        r7_step;
   logic [15:0]               unwrapped;
   logic [15:0]               next_a;
@@ -70,6 +72,7 @@
   // STROBES
   assign symbol[1] = r1_symbol;
   assign sof[1] = r1_sof;
+  assign r7_symbol = symbol[7];
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/cpe_slice.sv b/rtl/cpe_slice.sv
--- a/rtl/cpe_slice.sv
+++ b/rtl/cpe_slice.sv
@@ -62,6 +62,13 @@
   logic [1:0]            status_row_in_use;
   logic [1:0]            status_row_estimated;
   logic                  variance_clamped;
+  logic                  r7_symbol;
+  logic                  started;
+  logic signed [11:0]    r7_step_a;
+  logic signed [11:0]    r7_step_b;
+  logic [11:0]           cfg_slip_limit;
+  logic                  r8_slip;
+  logic [31:0]           slip_count;
 
   // CLOCK
   cpe_clock_mux u_clock_mux (
@@ -119,7 +126,10 @@
     .status_variance      (status_variance),
     .status_row_in_use    (status_row_in_use),
     .status_row_estimated (status_row_estimated),
-    .variance_clamped     (variance_clamped)
+    .variance_clamped     (variance_clamped),
+    .cfg_slip_limit       (cfg_slip_limit),
+    .slip_count           (slip_count),
+    .r8_slip              (r8_slip)
   );
 
   // PHASE PATH
@@ -148,10 +158,27 @@
     .status_row_in_use    (status_row_in_use),
     .status_row_estimated (status_row_estimated),
     .variance_clamped     (variance_clamped),
+    .r7_symbol            (r7_symbol),
+    .started              (started),
+    .r7_step_a            (r7_step_a),
+    .r7_step_b            (r7_step_b),
     .r19_cos              (r19_cos),
     .r19_sin              (r19_sin)
   );
 
+  // SLIP MONITOR
+  cpe_slip_monitor u_slip_monitor (
+    .clk        (core_clk),
+    .rst        (rst),
+    .r7_symbol  (r7_symbol),
+    .started    (started),
+    .r7_step_a  (r7_step_a),
+    .r7_step_b  (r7_step_b),
+    .limit      (cfg_slip_limit),
+    .r8_slip    (r8_slip),
+    .slip_count (slip_count)
+  );
+
   // DELAY LINE
   cpe_delay_line #(
     .LANES (LANES)
diff -ruN a/rtl/cpe_slip_monitor.sv b/rtl/cpe_slip_monitor.sv
--- a/rtl/cpe_slip_monitor.sv
+++ b/rtl/cpe_slip_monitor.sv
@@ -0,0 +1,41 @@
+// Pilot slip monitor: large phase increments of checked symbol beats, and their count.
+module cpe_slip_monitor (
+  input  logic               clk,
+  input  logic               rst,
+  input  logic               r7_symbol,
+  input  logic               started,      // the first in_sof beat after reset has passed R7
+  input  logic signed [11:0] r7_step_a,    // d1
+  input  logic signed [11:0] r7_step_b,    // d2
+  input  logic [11:0]        limit,        // 0 turns the check off
+  output logic               r8_slip,
+  output logic [31:0]        slip_count
+);
+
+  logic [11:0] magnitude_a;
+  logic [11:0] magnitude_b;
+  logic        over_limit;
+
+  // COMPARE
+  // The magnitude of -2048 is 2048, which still fits twelve unsigned bits.
+  assign magnitude_a = r7_step_a[11] ? 12'(-r7_step_a) : 12'(r7_step_a);
+  assign magnitude_b = r7_step_b[11] ? 12'(-r7_step_b) : 12'(r7_step_b);
+  assign over_limit = (limit != 12'd0) & ((magnitude_a >= limit) | (magnitude_b >= limit));
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      r8_slip <= 1'b0;
+    end else begin
+      r8_slip <= r7_symbol & started & over_limit;
+    end
+  end
+
+  // COUNT
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      slip_count <= '0;
+    end else if (r8_slip) begin
+      slip_count <= slip_count + 32'd1;
+    end
+  end
+
+endmodule
