--- a/model/txc_ref_model.sv
+++ b/model/txc_ref_model.sv
@@ -80,6 +80,7 @@
     txc_memory memory;
 
     bit                    slot_format[SLOTS];
+    bit                    slot_mode[SLOTS];          // BC1 alpha mode, 1 for BC1 RGB
     logic [UPPER_BITS-1:0] slot_upper[SLOTS];
     bit                    tag_valid[BANKS][SETS][WAYS];
     bit                    tag_format[BANKS][SETS][WAYS];
@@ -102,6 +103,7 @@
     longint upper_writes;
     longint ignored_operations;
     int     max_passes;
+    longint black_texels[SLOTS][2];         // three-colour code 3 decoded, by slot and mode
 
     function new(txc_memory memory);
       this.memory = memory;
@@ -121,11 +123,14 @@
       upper_writes = 0;
       ignored_operations = 0;
       max_passes = 0;
+      foreach (black_texels[s, m])
+        black_texels[s][m] = 0;
     endfunction
 
     function void reset();
       foreach (slot_format[s]) begin
         slot_format[s] = BC1;
+        slot_mode[s] = 1'b0;
         slot_upper[s] = '0;
       end
       invalidate_tags();
@@ -223,6 +228,19 @@
       return {alpha, rgb[2], rgb[1], rgb[0]};
     endfunction
 
+    static function bit three_colour_black(logic [127:0] block, bit format, int texel);
+      return format == BC1 && block[15:0] <= block[31:16] && block[32 + 2 * texel +: 2] == 2'd3;
+    endfunction
+
+    // Code 3 of a three-colour BC1 block is opaque black in a slot of mode 1
+    static function logic [31:0] decode_texel_in_mode(logic [127:0] block, bit format, bit mode, int texel);
+      logic [31:0] value;
+      value = decode_texel(block, format, texel);
+      if (mode && three_colour_black(block, format, texel))
+        value[31:24] = 8'd255;
+      return value;
+    endfunction
+
     // TAG LOOKUP
     // Returns the way that holds the block after the lookup, allocating and
     // queueing a miss when it is absent.
@@ -272,6 +290,7 @@
         case (packet[1:0])
           2'd0: begin
             slot_format[packet[506:504]] = packet[2];
+            slot_mode[packet[506:504]] = packet[3];
             format_writes++;
           end
           2'd1: begin
@@ -293,10 +312,12 @@
         bit                    served[TAPS];
         logic [511:0]          data;
         bit                    format;
+        bit                    mode;
         logic [UPPER_BITS-1:0] upper;
         int                    left;
 
         format = slot_format[packet[506:504]];
+        mode = slot_mode[packet[506:504]];
         upper = cache_upper(slot_upper[packet[506:504]], format);
         for (int t = 0; t < TAPS; t++) begin
           index[t] = {upper, packet[31 * t + 4 +: 27]};
@@ -325,6 +346,9 @@
               for (int t = 0; t < TAPS; t++)
                 if (!served[t] && index[t] == block_index) begin
                   data[32 * t +: 32] = decode_texel(line[b][block_index[8:2]][way], format, texel[t]);
+                  data[32 * t +: 32] = decode_texel_in_mode(line[b][block_index[8:2]][way], format, mode, texel[t]);
+                  if (three_colour_black(line[b][block_index[8:2]][way], format, texel[t]))
+                    black_texels[packet[506:504]][mode]++;
                   served[t] = 1'b1;
                   left--;
                 end
