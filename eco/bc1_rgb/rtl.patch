--- a/rtl/txc_back_end.sv
+++ b/rtl/txc_back_end.sv
@@ -82,6 +82,7 @@
 
   logic                    cross_clk;
   logic                    cross_format;
+  logic                    cross_bc1_opaque;
   logic                    cross_last;
   logic [QUAD_ID_BITS-1:0] cross_quad;
   logic [TAPS-1:0]         cross_taps;
@@ -95,6 +96,7 @@
 
   always_ff @(posedge cross_clk) begin
     cross_format <= pass_info.format;
+    cross_bc1_opaque <= pass_info.bc1_opaque;
     cross_last <= pass_info.last;
     cross_quad <= pass_info.quad_id;
     cross_taps <= pass_info.tap_valid;
@@ -201,6 +203,7 @@
       .scan_en      (scan_en),
       .stage_enable (decoder_enable),
       .format       (cross_format),
+      .bc1_opaque   (cross_bc1_opaque),
       .color0       (slot_color0[d]),
       .color1       (slot_color1[d]),
       .color_index  (slot_color_index[d]),
--- a/rtl/txc_head_ctrl.sv
+++ b/rtl/txc_head_ctrl.sv
@@ -88,6 +88,7 @@
   logic        hold_load;
 
   assign head_pass.format = head_entry.format;
+  assign head_pass.bc1_opaque = head_entry.bc1_opaque;
   assign head_pass.quad_id = head_entry.quad_id;
   assign head_pass.last = head_entry.last;
   assign head_pass.tap_valid = head_entry.tap_valid;
--- a/rtl/txc_merge.sv
+++ b/rtl/txc_merge.sv
@@ -71,11 +71,13 @@
   logic [PAIRS-1:0]                quad_same_block;
   logic [TAPS-1:0]                 unserved;
 
-  // The format and upper bits of a configuration packet lie in the texel field of tap 0.
+  // The format, alpha mode and upper bits of a configuration packet lie in tap 0's texel field.
   logic                  quad_new_format;
+  logic                  quad_new_bc1_opaque;
   logic [UPPER_BITS-1:0] quad_new_upper;
 
   assign quad_new_format = quad_texel[0][2];
+  assign quad_new_bc1_opaque = quad_texel[0][3];
   assign quad_new_upper = quad_texel[0][3:2];
 
   // PASS SELECTION
@@ -160,6 +162,7 @@
   // PASS RECORD
   // A BC3 address holds one upper bit, so the other one is kept out of the tag.
   logic [SLOTS-1:0]                 slot_format;
+  logic [SLOTS-1:0]                 slot_bc1_opaque;
   logic [SLOTS-1:0][UPPER_BITS-1:0] slot_upper;
   logic [UPPER_BITS-1:0]            upper;
   pass_t                            pass_next;
@@ -169,6 +172,7 @@
   always_comb begin
     pass_next.invalidate = quad_invalidate;
     pass_next.format = slot_format[quad_slot];
+    pass_next.bc1_opaque = slot_bc1_opaque[quad_slot];
     pass_next.quad_id = quad_id;
     pass_next.last = quad_last;
     for (int b = 0; b < BANKS; b++) begin
@@ -200,6 +204,7 @@
       quad_valid <= 1'b0;
       pass_valid <= 1'b0;
       slot_format <= {SLOTS{FORMAT_BC1}};
+      slot_bc1_opaque <= '0;
       slot_upper <= '0;
     end else begin
       if (in_ready) begin
@@ -210,6 +215,7 @@
       end
       if (leave && quad_set_format) begin
         slot_format[quad_slot] <= quad_new_format;
+        slot_bc1_opaque[quad_slot] <= quad_new_bc1_opaque;
       end
       if (leave && quad_set_upper) begin
         slot_upper[quad_slot] <= quad_new_upper;
--- a/rtl/txc_pkg.sv
+++ b/rtl/txc_pkg.sv
@@ -32,6 +32,7 @@
 
   // One pass from the merge to the tag stage
   typedef struct packed {
+    logic                               bc1_opaque;  // BC1 code 3 is opaque black
     logic                               invalidate;  // token, no taps
     logic                               format;
     logic [QUAD_ID_BITS-1:0]            quad_id;
@@ -46,6 +47,7 @@
 
   // One pass after the tag stage, as the latency FIFO stores it
   typedef struct packed {
+    logic                               bc1_opaque;
     logic                               format;
     logic [QUAD_ID_BITS-1:0]            quad_id;
     logic                               last;
@@ -60,6 +62,7 @@
 
   // What the back end needs of a pass, beside the bank data
   typedef struct packed {
+    logic                               bc1_opaque;
     logic                               format;
     logic [QUAD_ID_BITS-1:0]            quad_id;
     logic                               last;
--- a/rtl/txc_tag_ctrl.sv
+++ b/rtl/txc_tag_ctrl.sv
@@ -240,6 +240,7 @@
   // LATENCY FIFO ENTRY
   always_comb begin
     fifo_entry.format = stage.format;
+    fifo_entry.bc1_opaque = stage.bc1_opaque;
     fifo_entry.quad_id = stage.quad_id;
     fifo_entry.last = stage.last;
     fifo_entry.bank_valid = stage.bank_valid;
@@ -261,6 +262,7 @@
   // A read for a pass that does not take the bypass is ignored.
   always_comb begin
     bypass_pass.format = stage.format;
+    bypass_pass.bc1_opaque = stage.bc1_opaque;
     bypass_pass.quad_id = stage.quad_id;
     bypass_pass.last = stage.last;
     bypass_pass.tap_valid = stage.tap_valid;
--- a/rtl/txc_texel_decoder.sv
+++ b/rtl/txc_texel_decoder.sv
@@ -7,6 +7,7 @@
   input  logic        scan_en,
   input  logic [2:0]  stage_enable,   // stage 1 in bit 0
   input  logic        format,
+  input  logic        bc1_opaque,
   input  logic [15:0] color0,
   input  logic [15:0] color1,
   input  logic [1:0]  color_index,
@@ -64,7 +65,7 @@
     weight_next = 3'd0;
 
     if (format == FORMAT_BC1) begin
-      low_next = transparent ? 8'd0 : 8'd255;
+      low_next = (transparent && !bc1_opaque) ? 8'd0 : 8'd255;
     end else if (alpha_greater) begin
       case (alpha_index)
         3'd0:    weight_next = 3'd7;
