diff -ruN a/rtl/dsc_config_cdc.sv b/rtl/dsc_config_cdc.sv
--- a/rtl/dsc_config_cdc.sv
+++ b/rtl/dsc_config_cdc.sv
@@ -39,6 +39,7 @@
     output logic        [15:0] range_scale,
     output logic signed [15:0] angle_start,
     output logic        [15:0] beam_scale,
+    output logic        [15:0] background,
     output logic               table_write,
     output logic               table_select,
     output logic        [5:0]  table_phase,
@@ -57,6 +58,7 @@
     localparam logic [7:0] ADDR_RANGE_SCALE = 8'h12;
     localparam logic [7:0] ADDR_ANGLE_START = 8'h13;
     localparam logic [7:0] ADDR_BEAM_SCALE  = 8'h14;
+    localparam logic [7:0] ADDR_BACKGROUND  = 8'h15;
     localparam logic [7:0] ADDR_COMMIT      = 8'h1F;
 
     logic        req;
@@ -157,7 +159,7 @@
     assign perform          = req_sync != ack && transfer_tag == req_sync && pix_running;
     assign perform_register = perform && transfer_kind == KIND_REGISTER;
     assign perform_table    = perform && transfer_kind == KIND_TABLE;
-    assign perform_geometry = perform_register && transfer_addr >= ADDR_APEX_X && transfer_addr <= ADDR_BEAM_SCALE;
+    assign perform_geometry = perform_register && transfer_addr >= ADDR_APEX_X && transfer_addr <= ADDR_BACKGROUND;
     assign table_accepted   = perform_table && idle;
 
     // A transfer in flight when the pixel domain enters reset is still
@@ -207,6 +209,7 @@
     logic        [15:0] pending_range_scale;
     logic signed [15:0] pending_angle_start;
     logic        [15:0] pending_beam_scale;
+    logic        [15:0] pending_background;
 
     logic               pending_clock_enable;
 
@@ -230,6 +233,7 @@
             pending_range_scale <= '0;
             pending_angle_start <= '0;
             pending_beam_scale  <= '0;
+            pending_background  <= '0;
         end else if (perform_geometry) begin
             if (transfer_addr == ADDR_APEX_X) begin
                 pending_apex_x <= transfer_data[11:0];
@@ -246,6 +250,9 @@
             if (transfer_addr == ADDR_BEAM_SCALE) begin
                 pending_beam_scale <= transfer_data[15:0];
             end
+            if (transfer_addr == ADDR_BACKGROUND) begin
+                pending_background <= transfer_data[15:0];
+            end
         end
     end
 
@@ -272,12 +279,14 @@
             range_scale <= '0;
             angle_start <= '0;
             beam_scale  <= '0;
+            background  <= '0;
         end else if (apply_commit) begin
             apex_x      <= pending_apex_x;
             apex_y      <= pending_apex_y;
             range_scale <= pending_range_scale;
             angle_start <= pending_angle_start;
             beam_scale  <= pending_beam_scale;
+            background  <= pending_background;
         end
     end
 
diff -ruN a/rtl/dsc_ring_node.sv b/rtl/dsc_ring_node.sv
--- a/rtl/dsc_ring_node.sv
+++ b/rtl/dsc_ring_node.sv
@@ -52,6 +52,7 @@
     localparam logic [7:0] ADDR_RANGE_SCALE = 8'h12;
     localparam logic [7:0] ADDR_ANGLE_START = 8'h13;
     localparam logic [7:0] ADDR_BEAM_SCALE  = 8'h14;
+    localparam logic [7:0] ADDR_BACKGROUND  = 8'h15;
     localparam logic [7:0] ADDR_COMMIT      = 8'h1F;
 
     localparam logic [15:0] ID_VALUE = 16'hD5C0;
@@ -152,6 +153,7 @@
             ADDR_RANGE_SCALE,
             ADDR_ANGLE_START,
             ADDR_BEAM_SCALE,
+            ADDR_BACKGROUND,
             ADDR_COMMIT: addr_pixel = 1'b1;
             default:     addr_pixel = 1'b0;
         endcase
@@ -203,6 +205,7 @@
     logic        [15:0] range_scale_copy;
     logic        [15:0] angle_start_copy;
     logic        [15:0] beam_scale_copy;
+    logic        [15:0] background_copy;
     logic               copy_clock_enable;
 
     // The gate opens during reset as well, so the copies are cleared even
@@ -227,6 +230,7 @@
             range_scale_copy <= '0;
             angle_start_copy <= '0;
             beam_scale_copy  <= '0;
+            background_copy  <= '0;
         end else if (copy_update) begin
             case (transfer_addr)
                 ADDR_CONTROL:     control_copy     <= transfer_value[0];
@@ -235,6 +239,7 @@
                 ADDR_RANGE_SCALE: range_scale_copy <= transfer_value[15:0];
                 ADDR_ANGLE_START: angle_start_copy <= transfer_value[15:0];
                 ADDR_BEAM_SCALE:  beam_scale_copy  <= transfer_value[15:0];
+                ADDR_BACKGROUND:  background_copy  <= transfer_value[15:0];
                 default:          ;
             endcase
         end
@@ -298,6 +303,7 @@
             ADDR_RANGE_SCALE: read_value = range_scale_copy;
             ADDR_ANGLE_START: read_value = angle_start_copy;
             ADDR_BEAM_SCALE:  read_value = beam_scale_copy;
+            ADDR_BACKGROUND:  read_value = background_copy;
             default:          read_value = 16'd0;
         endcase
     end
diff -ruN a/rtl/dsc_sum.sv b/rtl/dsc_sum.sv
--- a/rtl/dsc_sum.sv
+++ b/rtl/dsc_sum.sv
@@ -10,6 +10,7 @@
     input  logic        in_eol,
     input  logic        in_in_sector,
     input  logic [91:0] partial_data,
+    input  logic [15:0] background,
     output logic        out_valid,
     output logic        out_sof,
     output logic        out_eol,
@@ -69,6 +70,24 @@
     end
 
     // ------------------------------------------------------------------------
+    // Frame background, edge 9
+    // ------------------------------------------------------------------------
+
+    // The copy is loaded while the first pixel of a frame is in the last but
+    // one marker stage, so it changes on exactly the edge on which that pixel
+    // reaches the output select. Loading it any earlier gives the last pixels
+    // of the previous frame the new level when frames run back to back.
+    logic [15:0] frame_background;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            frame_background <= '0;
+        end else if (marker_valid[MARKER_STAGES-2] && marker_sof[MARKER_STAGES-2]) begin
+            frame_background <= background;
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Add, round and clamp, edge 10
     // ------------------------------------------------------------------------
 
@@ -91,7 +110,7 @@
             out_valid <= marker_valid[MARKER_STAGES-1];
             out_sof   <= marker_sof[MARKER_STAGES-1];
             out_eol   <= marker_eol[MARKER_STAGES-1];
-            out_pixel <= marker_in_sector[MARKER_STAGES-1] ? clamped : 16'd0;
+            out_pixel <= marker_in_sector[MARKER_STAGES-1] ? clamped : frame_background;
         end
     end
 
diff -ruN a/rtl/dsc_top.sv b/rtl/dsc_top.sv
--- a/rtl/dsc_top.sv
+++ b/rtl/dsc_top.sv
@@ -189,6 +189,7 @@
     logic        [15:0] range_scale;
     logic signed [15:0] angle_start;
     logic        [15:0] beam_scale;
+    logic        [15:0] background;
     logic               table_write;
     logic               table_select;
     logic        [5:0]  table_phase;
@@ -230,6 +231,7 @@
         .range_scale           (range_scale),
         .angle_start           (angle_start),
         .beam_scale            (beam_scale),
+        .background            (background),
         .table_write           (table_write),
         .table_select          (table_select),
         .table_phase           (table_phase),
@@ -538,6 +540,7 @@
         .in_eol       (request_eol),
         .in_in_sector (request_in_sector),
         .partial_data (partial_data),
+        .background   (background),
         .out_valid    (sum_valid),
         .out_sof      (sum_sof),
         .out_eol      (sum_eol),
