package txc_ref_pkg;

  // SIZES
  localparam int TAPS = 16;
  localparam int BANKS = 4;
  localparam int SETS = 128;
  localparam int WAYS = 2;
  localparam int SLOTS = 8;
  localparam int UPPER_BITS = 2;
  localparam int INDEX_BITS = 29;         // upper bits over the packet's 27
  localparam int TAG_BITS = 20;

  localparam bit BC1 = 1'b0;
  localparam bit BC3 = 1'b1;

  typedef struct {
    logic [31:0]  address;
    bit           format;
    logic [127:0] block;                  // contents the fill must carry
  } miss_t;

  typedef struct {
    logic [7:0]   quad;
    logic [511:0] data;
    int           passes;
  } beat_t;

  typedef struct {
    bit is_quad;
    int passes;
    int misses;
  } accept_t;

  // L2 CONTENTS
  // Memory is a function of the byte address and the current version, one
  // 64-bit word per 8-byte line, so a BC3 block at address A is the BC1 block
  // at A with the one at A + 8 above it. A new version stands for a texture
  // update and changes every block at once.
  class txc_memory;
    logic [63:0] salt;
    int          version;

    function new(logic [63:0] salt = 64'h0);
      this.salt = salt;
      version = 0;
    endfunction

    function void update();
      version++;
    endfunction

    static function logic [63:0] mix(logic [63:0] value);
      logic [63:0] z;
      z = value + 64'h9e37_79b9_7f4a_7c15;
      z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
      return z ^ (z >> 31);
    endfunction

    // Every sixteenth word gets equal endpoints in its low half and every
    // sixteenth equal bytes at the bottom, so that color0 == color1 and
    // alpha0 == alpha1 are reached often enough.
    function logic [63:0] word(logic [31:0] address);
      logic [63:0] value;
      value = mix(salt ^ {35'h0, address[31:3]} ^ (64'(version) << 40));
      if (value[63:60] == 4'h0)
        value[31:16] = value[15:0];
      if (value[59:56] == 4'h0)
        value[15:8] = value[7:0];
      return value;
    endfunction

    function logic [127:0] block(logic [31:0] address);
      return {word(address + 32'd8), word(address)};
    endfunction
  endclass

  // REFERENCE MODEL
  class txc_ref_model;
    txc_memory memory;

    bit                    slot_format[SLOTS];
    logic [UPPER_BITS-1:0] slot_upper[SLOTS];
    bit                    tag_valid[BANKS][SETS][WAYS];
    bit                    tag_format[BANKS][SETS][WAYS];
    logic [TAG_BITS-1:0]   tag[BANKS][SETS][WAYS];
    bit                    victim[BANKS][SETS];
    logic [127:0]          line[BANKS][SETS][WAYS];  // block each line holds, in pass order
    longint                line_quad[BANKS][SETS][WAYS];

    miss_t misses[$];
    beat_t beats[$];

    longint quads;
    longint passes;
    longint miss_count;
    longint hit_count;
    longint recent_hits;                    // hits to a line allocated by this or the previous quad
    longint victim_evictions;               // misses that replaced a valid line
    longint invalidates;
    longint format_writes;
    longint upper_writes;
    longint ignored_operations;
    int     max_passes;

    function new(txc_memory memory);
      this.memory = memory;
      clear_statistics();
      reset();
    endfunction

    function void clear_statistics();
      quads = 0;
      passes = 0;
      miss_count = 0;
      hit_count = 0;
      recent_hits = 0;
      victim_evictions = 0;
      invalidates = 0;
      format_writes = 0;
      upper_writes = 0;
      ignored_operations = 0;
      max_passes = 0;
    endfunction

    function void reset();
      foreach (slot_format[s]) begin
        slot_format[s] = BC1;
        slot_upper[s] = '0;
      end
      invalidate_tags();
      misses.delete();
      beats.delete();
    endfunction

    function void invalidate_tags();
      for (int b = 0; b < BANKS; b++)
        for (int s = 0; s < SETS; s++) begin
          victim[b][s] = 1'b0;
          for (int w = 0; w < WAYS; w++) begin
            tag_valid[b][s][w] = 1'b0;
            tag_format[b][s][w] = BC1;
            tag[b][s][w] = '0;
            line_quad[b][s][w] = -2;
          end
        end
    endfunction

    // The index is {upper, packet index}. The top bit falls off the BC3 address.
    static function logic [31:0] miss_address(logic [INDEX_BITS-1:0] index, bit format);
      if (format == BC3)
        return {index[27:0], 4'b0};
      return {index, 3'b0};
    endfunction

    // A BC3 slot drops upper bit 1, so both of its settings name one line.
    static function logic [UPPER_BITS-1:0] cache_upper(logic [UPPER_BITS-1:0] upper, bit format);
      return (format == BC3) ? {1'b0, upper[0]} : upper;
    endfunction

    // TEXEL DECODING
    static function logic [7:0] blend(int a, int b, int wa, int wb, int divisor);
      return 8'((wa * a + wb * b) / divisor);
    endfunction

    static function logic [31:0] decode_texel(logic [127:0] block, bit format, int texel);
      logic [63:0] color_block;
      logic [15:0] color0;
      logic [15:0] color1;
      logic [1:0]  code;
      logic [7:0]  end0[3];
      logic [7:0]  end1[3];
      logic [7:0]  rgb[3];
      logic [7:0]  alpha;
      bit          four_color;

      color_block = (format == BC3) ? block[127:64] : block[63:0];
      color0 = color_block[15:0];
      color1 = color_block[31:16];
      code = color_block[32 + 2 * texel +: 2];
      four_color = (format == BC3) || (color0 > color1);

      end0[0] = {color0[15:11], color0[15:13]};
      end0[1] = {color0[10:5], color0[10:9]};
      end0[2] = {color0[4:0], color0[4:2]};
      end1[0] = {color1[15:11], color1[15:13]};
      end1[1] = {color1[10:5], color1[10:9]};
      end1[2] = {color1[4:0], color1[4:2]};

      alpha = 8'd255;
      for (int c = 0; c < 3; c++) begin
        case (code)
          2'd0: rgb[c] = end0[c];
          2'd1: rgb[c] = end1[c];
          2'd2: rgb[c] = four_color ? blend(end0[c], end1[c], 2, 1, 3) : blend(end0[c], end1[c], 1, 1, 2);
          default: rgb[c] = four_color ? blend(end0[c], end1[c], 1, 2, 3) : 8'd0;
        endcase
      end
      if (!four_color && code == 2'd3)
        alpha = 8'd0;

      if (format == BC3) begin
        int a0;
        int a1;
        int k;
        a0 = block[7:0];
        a1 = block[15:8];
        k = block[16 + 3 * texel +: 3];
        if (k == 0)
          alpha = 8'(a0);
        else if (k == 1)
          alpha = 8'(a1);
        else if (a0 > a1)
          alpha = blend(a0, a1, 8 - k, k - 1, 7);
        else if (k <= 5)
          alpha = blend(a0, a1, 6 - k, k - 1, 5);
        else if (k == 6)
          alpha = 8'd0;
        else
          alpha = 8'd255;
      end

      return {alpha, rgb[2], rgb[1], rgb[0]};
    endfunction

    // TAG LOOKUP
    // Returns the way that holds the block after the lookup, allocating and
    // queueing a miss when it is absent.
    function int lookup(int bank, logic [INDEX_BITS-1:0] index, bit format, ref int pass_misses);
      int                  set;
      logic [TAG_BITS-1:0] block_tag;
      int                  way;

      set = index[8:2];
      block_tag = index[INDEX_BITS-1:9];
      for (int w = 0; w < WAYS; w++)
        if (tag_valid[bank][set][w] && tag_format[bank][set][w] == format && tag[bank][set][w] == block_tag) begin
          hit_count++;
          if (quads - line_quad[bank][set][w] <= 1)
            recent_hits++;
          return w;
        end

      if (!tag_valid[bank][set][0])
        way = 0;
      else if (!tag_valid[bank][set][1])
        way = 1;
      else begin
        way = victim[bank][set];
        victim_evictions++;
      end

      tag_valid[bank][set][way] = 1'b1;
      tag_format[bank][set][way] = format;
      tag[bank][set][way] = block_tag;
      victim[bank][set] = (way == 0);
      line[bank][set][way] = memory.block(miss_address(index, format));
      line_quad[bank][set][way] = quads;
      misses.push_back('{address: miss_address(index, format), format: format, block: line[bank][set][way]});
      miss_count++;
      pass_misses++;
      return way;
    endfunction

    // REQUESTS
    function accept_t accept(logic [511:0] packet);
      accept_t result;

      result = '{is_quad: 1'b0, passes: 0, misses: 0};

      if (packet[507]) begin
        case (packet[1:0])
          2'd0: begin
            slot_format[packet[506:504]] = packet[2];
            format_writes++;
          end
          2'd1: begin
            invalidate_tags();
            invalidates++;
          end
          2'd2: begin
            slot_upper[packet[506:504]] = packet[3:2];
            upper_writes++;
          end
          default: ignored_operations++;
        endcase
        return result;
      end

      begin
        logic [INDEX_BITS-1:0] index[TAPS];
        int                    texel[TAPS];
        bit                    served[TAPS];
        logic [511:0]          data;
        bit                    format;
        logic [UPPER_BITS-1:0] upper;
        int                    left;

        format = slot_format[packet[506:504]];
        upper = cache_upper(slot_upper[packet[506:504]], format);
        for (int t = 0; t < TAPS; t++) begin
          index[t] = {upper, packet[31 * t + 4 +: 27]};
          texel[t] = 4 * packet[31 * t + 2 +: 2] + packet[31 * t +: 2];
          served[t] = 1'b0;
        end
        data = '0;
        left = TAPS;

        while (left > 0) begin
          int pick[BANKS];

          for (int b = 0; b < BANKS; b++) begin
            pick[b] = -1;
            for (int t = TAPS - 1; t >= 0; t--)
              if (!served[t] && index[t][1:0] == b)
                pick[b] = t;
          end

          for (int b = 0; b < BANKS; b++) begin
            if (pick[b] >= 0) begin
              logic [INDEX_BITS-1:0] block_index;
              int                    way;
              block_index = index[pick[b]];
              way = lookup(b, block_index, format, result.misses);
              for (int t = 0; t < TAPS; t++)
                if (!served[t] && index[t] == block_index) begin
                  data[32 * t +: 32] = decode_texel(line[b][block_index[8:2]][way], format, texel[t]);
                  served[t] = 1'b1;
                  left--;
                end
            end
          end
          result.passes++;
        end

        result.is_quad = 1'b1;
        quads++;
        passes += result.passes;
        if (result.passes > max_passes)
          max_passes = result.passes;
        beats.push_back('{quad: packet[503:496], data: data, passes: result.passes});
      end
      return result;
    endfunction
  endclass

endpackage
