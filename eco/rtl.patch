--- a/rtl/bigfork_ilf.sv
+++ b/rtl/bigfork_ilf.sv
@@ -51,6 +51,7 @@
   logic [12:0] pic_width;
   logic [12:0] pic_height;
   logic        bit8;
+  logic        deblock_off;
   logic [4:0]  alpha_offset;
   logic [4:0]  beta_offset;
   logic [5:0]  cb_delta;
@@ -83,6 +84,7 @@
     .pic_width      (pic_width),
     .pic_height     (pic_height),
     .bit8           (bit8),
+    .deblock_off    (deblock_off),
     .alpha_offset   (alpha_offset),
     .beta_offset    (beta_offset),
     .cb_delta       (cb_delta),
@@ -167,6 +169,7 @@
     .pic_width    (pic_width),
     .pic_height   (pic_height),
     .bit8         (bit8),
+    .deblock_off  (deblock_off),
     .alpha_offset (alpha_offset),
     .beta_offset  (beta_offset),
     .cb_delta     (cb_delta),
--- a/rtl/ilf_regs.sv
+++ b/rtl/ilf_regs.sv
@@ -16,6 +16,7 @@
   output logic [12:0] pic_width,
   output logic [12:0] pic_height,
   output logic        bit8,
+  output logic        deblock_off,    // picture filtered without deblocking
   output logic [4:0]  alpha_offset,
   output logic [4:0]  beta_offset,
   output logic [5:0]  cb_delta,
@@ -48,7 +49,7 @@
   localparam logic [9:0] ADDR_STALL_OUT = 10'h012;
   localparam logic [9:0] ADDR_STALL_ORDER = 10'h013;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4246_4931;
+  localparam logic [31:0] BLOCK_ID = 32'h4246_4932;
   localparam logic [12:0] MAX_WIDTH = 13'd7680;
   localparam logic [12:0] MAX_HEIGHT = 13'd4320;
   localparam int WAKE_CYCLES = 3;
@@ -139,6 +140,7 @@
   logic [12:0] width_staged;
   logic [12:0] height_staged;
   logic        bit8_staged;
+  logic        deblock_off_staged;
   logic [4:0]  alpha_staged;
   logic [4:0]  beta_staged;
   logic [5:0]  cb_staged;
@@ -194,10 +196,12 @@
   always_ff @(posedge cfg_clk) begin
     if (rst) begin
       bit8_staged <= 1'b0;
+      deblock_off_staged <= 1'b0;
       alpha_staged <= '0;
       beta_staged <= '0;
     end else begin
       bit8_staged <= wdata_port[0];
+      deblock_off_staged <= wdata_port[1];
       alpha_staged <= wdata_port[12:8];
       beta_staged <= wdata_port[20:16];
     end
@@ -234,6 +238,7 @@
       pic_width <= MAX_WIDTH;
       pic_height <= MAX_HEIGHT;
       bit8 <= 1'b0;
+      deblock_off <= 1'b0;
       alpha_offset <= '0;
       beta_offset <= '0;
       cb_delta <= '0;
@@ -242,6 +247,7 @@
       pic_width <= width_staged;
       pic_height <= height_staged;
       bit8 <= bit8_staged;
+      deblock_off <= deblock_off_staged;
       alpha_offset <= alpha_staged;
       beta_offset <= beta_staged;
       cb_delta <= cb_staged;
@@ -381,7 +387,8 @@
 
   assign read_value = ({32{hit[HIT_ID]}} & BLOCK_ID)
                     | ({32{hit[HIT_PIC_SIZE]}} & {3'd0, height_staged, 3'd0, width_staged})
-                    | ({32{hit[HIT_PIC_CFG]}} & {11'd0, beta_staged, 3'd0, alpha_staged, 7'd0, bit8_staged})
+                    | ({32{hit[HIT_PIC_CFG]}} & {11'd0, beta_staged, 3'd0, alpha_staged, 6'd0,
+                                                  deblock_off_staged, bit8_staged})
                     | ({32{hit[HIT_PIC_CHROMA]}} & {18'd0, cr_staged, 2'd0, cb_staged})
                     | ({32{hit[HIT_STATUS]}} & {22'd0, bist_done, bist_busy, 3'd0, picture_active, 1'b0,
                                                  side_err_seen, bist_refused, size_err})
--- a/rtl/ilf_side.sv
+++ b/rtl/ilf_side.sv
@@ -15,6 +15,7 @@
   input  logic [12:0] pic_width,      // active settings
   input  logic [12:0] pic_height,
   input  logic        bit8,
+  input  logic        deblock_off,    // active copy, taken with the header
   input  logic [4:0]  alpha_offset,
   input  logic [4:0]  beta_offset,
   input  logic [5:0]  cb_delta,
@@ -77,6 +78,16 @@
       armed <= 1'b1;
   end
 
+  // DEBLOCKING DISABLE
+  // The boundary flags of a record are cleared as it is taken. Every record of a
+  // picture follows that picture's first-CTU header on the link, so the active copy
+  // taken with the header is the right one, whatever is still in the pipeline.
+  logic [95:0] push_data;
+  logic        clear_edges;
+
+  assign clear_edges = deblock_off && kind == SIDE_RECORD;
+  assign push_data = {data_port[95:12], data_port[11:4] & {8{~clear_edges}}, data_port[3:0]};
+
   // BEAT BUFFER
   logic [95:0]             beat;
   logic                    buffered;
@@ -95,7 +106,7 @@
     .hold      (hold | bist_hold),
     .ready     (side_ready),
     .push      (push),
-    .push_data (data_port),
+    .push_data (push_data),
     .valid     (buffered),
     .pop       (pop),
     .pop_data  (beat),
