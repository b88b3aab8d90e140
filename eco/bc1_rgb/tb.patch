--- a/tb/kokanee_txc_stimulus.sv
+++ b/tb/kokanee_txc_stimulus.sv
@@ -86,10 +86,20 @@
       packet[507] = 1'b1;
       packet[1:0] = 2'(operation);
       packet[2] = format;
+      if (operation == 0)
+        packet[3] = 1'b0;
       packet[506:504] = 3'(slot);
       return packet;
     endfunction
 
+    // Bit 3 of a format packet is the BC1 alpha mode
+    function logic [511:0] format_packet(bit format, bit mode, int slot);
+      logic [511:0] packet;
+      packet = config_packet(0, format, slot);
+      packet[3] = mode;
+      return packet;
+    endfunction
+
     function logic [511:0] upper_packet(int upper, int slot);
       logic [511:0] packet;
       packet = config_packet(2, upper % 2, slot);
--- a/tb/kokanee_txc_tb.sv
+++ b/tb/kokanee_txc_tb.sv
@@ -1749,6 +1749,312 @@
     isolated_misses(1000, 5, 100);
   endtask
 
+  // BC1 ALPHA MODE
+  longint black_mark[8][2];
+
+  function automatic void set_mode(int slot, bit format, bit mode, int gap = 0);
+    send(stimulus.format_packet(format, mode, slot), gap);
+  endfunction
+
+  // Invalidate or ignored operation with bit 3 forced and the slot field set
+  function automatic void config_bit3(int operation, bit value, int slot, int gap = 0);
+    logic [511:0] packet;
+    packet = stimulus.config_packet(operation, stimulus.random_below(2), slot);
+    packet[3] = value;
+    send(packet, gap);
+  endfunction
+
+  // Code-3 texels of a block whose colour part has color0 <= color1, else 0
+  function automatic int black_codes(logic [26:0] index, int upper, bit format);
+    logic [127:0] block;
+    logic [63:0]  colour;
+    int           count;
+    block = memory.block(upper_address(upper, index, format));
+    colour = (format == BC3) ? block[127:64] : block[63:0];
+    count = 0;
+    if (colour[15:0] <= colour[31:16])
+      for (int texel = 0; texel < 16; texel++)
+        if (colour[32 + 2 * texel +: 2] == 2'd3)
+          count++;
+    return count;
+  endfunction
+
+  function automatic logic [26:0] black_block(int upper, bit format);
+    logic [26:0] index;
+    int          count;
+    for (int attempt = 0; attempt < 1000; attempt++) begin
+      index = stimulus.random_block();
+      count = black_codes(index, upper, format);
+      if (count >= 2 && count <= 14)
+        return index;
+    end
+    fatal("no three-colour block with code 3 found in 1000 draws");
+    return '0;
+  endfunction
+
+  // Tap t reads texel t, so the beat shows every code of the block
+  function automatic logic [511:0] every_texel_quad(logic [26:0] index, int slot);
+    quad_t quad;
+    quad = stimulus.new_quad(slot);
+    for (int t = 0; t < 16; t++) begin
+      quad.index[t] = index;
+      quad.row[t] = 2'(t / 4);
+      quad.column[t] = 2'(t % 4);
+    end
+    return stimulus.quad_packet(quad);
+  endfunction
+
+  function automatic void mark_black();
+    black_mark = model.black_texels;
+  endfunction
+
+  // The model must have decoded exactly these code-3 texels of the slot in
+  // each mode since the mark. This holds the model to the case as written,
+  // so that a model fault shared with the RTL does not pass unseen.
+  function automatic void expect_black(int slot, int rgba_texels, int rgb_texels, string scenario);
+    longint rgba;
+    longint rgb;
+    rgba = model.black_texels[slot][0] - black_mark[slot][0];
+    rgb = model.black_texels[slot][1] - black_mark[slot][1];
+    if (rgba != rgba_texels || rgb != rgb_texels)
+      fail($sformatf("%s: slot %0d decoded %0d code-3 texels in mode 0 and %0d in mode 1, %0d and %0d expected",
+                     scenario, slot, rgba, rgb, rgba_texels, rgb_texels));
+  endfunction
+
+  task automatic test_bc1_mode();
+    logic [26:0]  blocks[8];
+    int           counts[8];
+    logic [26:0]  block;
+    logic [26:0]  warm;
+    logic [511:0] packet;
+    logic [31:0]  addresses[$];
+    int           latencies[4];
+    int           count;
+    int           warm_count;
+    int           upper;
+    int           slot;
+    int           other;
+    bit           mode;
+    int           kind;
+    logic [26:0]  pool[16];
+    longint       rgba_total;
+    longint       rgb_total;
+
+    latencies = '{1, 4, 12, 30};
+    l2_min_latency = 2;
+    l2_max_latency = 12;
+    for (int s = 0; s < 8; s++) begin
+      blocks[s] = black_block(0, BC1);
+      counts[s] = black_codes(blocks[s], 0, BC1);
+    end
+
+    // Every slot in mode 0 after reset
+    mark_black();
+    for (int s = 0; s < 8; s++)
+      send(every_texel_quad(blocks[s], s));
+    wait_idle(5);
+    for (int s = 0; s < 8; s++)
+      expect_black(s, counts[s], 0, "mode after reset");
+
+    // Every slot in mode 1, on a line it filled in mode 0 and on a new one
+    for (int s = 0; s < 8; s++) begin
+      block = black_block(0, BC1);
+      count = black_codes(block, 0, BC1);
+      mark_black();
+      set_mode(s, BC1, 1'b1);
+      send(every_texel_quad(blocks[s], s));
+      send(every_texel_quad(block, s));
+      wait_idle(5);
+      expect_black(s, 0, counts[s] + count, "slot in mode 1");
+    end
+
+    // Two slots of different modes on one block. The second quad is a hit,
+    // at once behind the miss and again after the fill. Slot s keeps mode
+    // s % 2 from here on until the invalidate case, and the cases expect
+    // that mode without asking the model.
+    for (int s = 0; s < 8; s++)
+      set_mode(s, BC1, s % 2);
+    for (int round = 0; round < 8; round++) begin
+      slot = round;
+      other = (round + 1 + 2 * stimulus.random_below(4)) % 8;
+      block = black_block(0, BC1);
+      count = black_codes(block, 0, BC1);
+      l2_min_latency = latencies[round % 4];
+      l2_max_latency = latencies[round % 4];
+      mark_black();
+      recent_misses.delete();
+      packet = every_texel_quad(block, slot);
+      send(packet);
+      send(stimulus.through_slot(packet, other));
+      wait_idle(5);
+      send(stimulus.through_slot(packet, other));
+      send(stimulus.through_slot(packet, slot), round % 3);
+      wait_idle(5);
+      addresses = {upper_address(0, block, BC1)};
+      expect_misses(addresses, "one block through slots of both modes");
+      expect_black(slot, (slot % 2) ? 0 : 2 * count, (slot % 2) ? 2 * count : 0, "one block through slots of both modes");
+      expect_black(other, (other % 2) ? 0 : 2 * count, (other % 2) ? 2 * count : 0, "one block through slots of both modes");
+    end
+
+    // Mode changed between quads of the slot in flight, with a missing
+    // block and a warm one on both sides of each format packet
+    for (int round = 0; round < 8; round++) begin
+      slot = round;
+      mode = slot % 2;
+      warm = black_block(0, BC1);
+      warm_count = black_codes(warm, 0, BC1);
+      send(every_texel_quad(warm, slot));
+      wait_idle(5);
+      block = black_block(0, BC1);
+      count = black_codes(block, 0, BC1);
+      l2_min_latency = latencies[round % 4];
+      l2_max_latency = latencies[round % 4] + round;
+      mark_black();
+      send(every_texel_quad(block, slot));
+      send(every_texel_quad(warm, slot));
+      set_mode(slot, BC1, !mode, round % 3);
+      send(every_texel_quad(block, slot));
+      send(every_texel_quad(warm, slot));
+      set_mode(slot, BC1, mode);
+      send(every_texel_quad(block, slot));
+      wait_idle(5);
+      expect_black(slot, mode ? count + warm_count : 2 * count + warm_count,
+                   mode ? 2 * count + warm_count : count + warm_count, "mode changed with quads in flight");
+
+      // Hits alone, two cycles apart
+      mark_black();
+      for (int q = 0; q < 6; q++) begin
+        send(every_texel_quad(warm, slot));
+        set_mode(slot, BC1, (q % 2 == 0) ? !mode : mode);
+      end
+      wait_idle(5);
+      expect_black(slot, 3 * warm_count, 3 * warm_count, "mode changed between hits");
+    end
+
+    // Operation 2 with bit 3 set writes upper index bit 1 and leaves the
+    // mode, and so does bit 3 clear, on slots of both modes
+    for (int round = 0; round < 8; round++) begin
+      slot = round;
+      mode = slot % 2;
+      upper = (round % 2 == 0) ? 2 + round / 2 % 2 : round / 2 % 2;
+      warm = black_block(0, BC1);
+      warm_count = black_codes(warm, 0, BC1);
+      block = black_block(upper, BC1);
+      count = black_codes(block, upper, BC1);
+      mark_black();
+      send(every_texel_quad(warm, slot));
+      set_upper(slot, upper);
+      send(every_texel_quad(block, slot));
+      set_upper(slot, 0);
+      wait_idle(5);
+      expect_black(slot, mode ? 0 : count + warm_count, mode ? count + warm_count : 0, "upper-bits packet");
+    end
+
+    // Invalidate and ignored operations with bit 3 at odds with the slot
+    for (int round = 0; round < 8; round++) begin
+      slot = round;
+      mode = slot % 2;
+      mark_black();
+      send(every_texel_quad(blocks[slot], slot));
+      config_bit3(1, !mode, slot);
+      send(every_texel_quad(blocks[slot], slot));
+      config_bit3(3, !mode, slot);
+      send(every_texel_quad(blocks[slot], slot));
+      wait_idle(5);
+      expect_black(slot, mode ? 0 : 3 * counts[slot], mode ? 3 * counts[slot] : 0, "invalidate and operation 3");
+    end
+
+    // Modes kept over an invalidate. Every block misses again.
+    for (int s = 0; s < 8; s++)
+      set_mode(s, BC1, (s + 1) % 2);
+    wait_idle(5);
+    invalidate();
+    mark_black();
+    recent_misses.delete();
+    for (int s = 0; s < 8; s++)
+      send(every_texel_quad(blocks[s], s));
+    wait_idle(5);
+    if (recent_misses.size() != 8)
+      fail($sformatf("%0d misses after the invalidate, 8 expected", recent_misses.size()));
+    for (int s = 0; s < 8; s++)
+      expect_black(s, (s % 2) ? counts[s] : 0, (s % 2) ? 0 : counts[s], "mode kept over an invalidate");
+
+    // BC3 with bit 3 set, on blocks whose colour part would give a
+    // three-colour code 3
+    for (int round = 0; round < 4; round++) begin
+      slot = 2 * round + 1;
+      block = black_block(0, BC3);
+      mark_black();
+      set_mode(slot, BC3, 1'b1);
+      send(every_texel_quad(block, slot));
+      set_mode(slot, BC3, 1'b0);
+      send(every_texel_quad(block, slot));
+      set_mode(slot, BC3, 1'b1);
+      send(every_texel_quad(block, slot), round);
+      wait_idle(5);
+      expect_black(slot, 0, 0, "BC3 with bit 3 set");
+      set_mode(slot, BC1, 1'b1);
+      mark_black();
+      send(every_texel_quad(blocks[slot], slot));
+      wait_idle(5);
+      expect_black(slot, 0, counts[slot], "BC1 mode 1 after BC3");
+    end
+
+    // Modes back to 0 with the reset
+    for (int s = 0; s < 8; s++)
+      set_mode(s, BC1, 1'b1);
+    send(every_texel_quad(blocks[0], 0));
+    wait_idle(5);
+    reset_block(4);
+    wait_walk();
+    mark_black();
+    for (int s = 0; s < 8; s++)
+      send(every_texel_quad(blocks[s], s));
+    wait_idle(5);
+    for (int s = 0; s < 8; s++)
+      expect_black(s, counts[s], 0, "mode after a second reset");
+
+    // Mixed traffic with tex_ready stalls
+    for (int b = 0; b < 16; b++)
+      pool[b] = black_block(0, BC1);
+    ready_percent = 85;
+    l2_min_latency = 1;
+    l2_max_latency = 30;
+    for (int q = 0; q < 240; q++) begin
+      kind = stimulus.random_below(100);
+      slot = stimulus.random_below(8);
+      if (kind < 45)
+        send(every_texel_quad(pool[stimulus.random_below(16)], slot), random_gap(70, 10));
+      else if (kind < 70) begin
+        block_list_t spread;
+        repeat (stimulus.random_range(2, 4))
+          spread.push_back(pool[stimulus.random_below(16)]);
+        send(stimulus.spread_quad(spread, slot), random_gap(70, 10));
+      end
+      else if (kind < 90)
+        set_mode(slot, stimulus.chance(20), stimulus.random_below(2), random_gap(70, 10));
+      else if (kind < 95)
+        config_bit3(1, stimulus.random_below(2), slot, random_gap(70, 10));
+      else
+        config_bit3(3, stimulus.random_below(2), slot, random_gap(70, 10));
+    end
+    wait_idle(20);
+    ready_percent = 100;
+
+    rgba_total = 0;
+    rgb_total = 0;
+    for (int s = 0; s < 8; s++) begin
+      rgba_total += model.black_texels[s][0];
+      rgb_total += model.black_texels[s][1];
+    end
+    $display("NOTE code-3 texels of three-colour blocks decoded: %0d in mode 0, %0d in mode 1", rgba_total, rgb_total);
+    for (int s = 0; s < 8; s++)
+      for (int m = 0; m < 2; m++)
+        if (model.black_texels[s][m] < 16)
+          fail($sformatf("only %0d code-3 texels of three-colour blocks decoded in slot %0d, mode %0d",
+                         model.black_texels[s][m], s, m));
+  endtask
+
   // MAIN
   initial begin
     clk = 1'b0;
@@ -1863,6 +2169,7 @@
       "fifo":         test_fifo();
       "order":        test_order();
       "drain":        test_drain();
+      "bc1_mode":     test_bc1_mode();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
