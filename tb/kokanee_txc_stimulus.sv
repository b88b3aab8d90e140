package txc_stimulus_pkg;

  typedef struct packed {
    logic [2:0]        slot;
    logic [7:0]        id;
    logic [15:0][26:0] index;
    logic [15:0][1:0]  row;
    logic [15:0][1:0]  column;
  } quad_t;

  // Blocks are laid out in 2x2 tiles, so the two low bits of a block index are
  // the block-coordinate parity and a tile spans the four banks.
  typedef struct packed {
    logic [26:0] base;
    logic [7:0]  tiles_x;
    logic [7:0]  tiles_y;
    logic [2:0]  slot;
  } texture_t;

  typedef logic [26:0] block_list_t[$];

  class txc_stimulus;
    logic [63:0] random_state;
    logic [7:0]  next_id;
    logic [26:0] pool[$];

    function new(logic [63:0] seed);
      random_state = seed;
      if (random_state == 0)
        random_state = 64'h1;
      next_id = 8'(random_below(256));
    endfunction

    // RANDOM NUMBERS
    // A generator of our own, because gate-level runs reseed $urandom.
    function logic [63:0] random64();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    function int random_below(int limit);
      if (limit <= 1)
        return 0;
      return int'(random64() % 64'(limit));
    endfunction

    function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function logic [511:0] random512();
      logic [511:0] value;
      for (int w = 0; w < 8; w++)
        value[64 * w +: 64] = random64();
      return value;
    endfunction

    function int random_tag();
      return random_below(1 << 18);
    endfunction

    // PACKETS
    function logic [511:0] quad_packet(quad_t quad);
      logic [511:0] packet;
      packet = '0;
      packet[511:508] = 4'(random_below(16));
      packet[507] = 1'b0;
      packet[506:504] = quad.slot;
      packet[503:496] = quad.id;
      for (int t = 0; t < 16; t++)
        packet[31 * t +: 31] = {quad.index[t], quad.row[t], quad.column[t]};
      return packet;
    endfunction

    // Bits outside the fields are random in most packets, because only the
    // fields carry meaning.
    function logic [511:0] config_packet(int operation, bit format, int slot);
      logic [511:0] packet;
      packet = chance(75) ? random512() : '0;
      packet[507] = 1'b1;
      packet[1:0] = 2'(operation);
      packet[2] = format;
      packet[506:504] = 3'(slot);
      return packet;
    endfunction

    function logic [511:0] upper_packet(int upper, int slot);
      logic [511:0] packet;
      packet = config_packet(2, upper % 2, slot);
      packet[3] = 1'(upper / 2);
      return packet;
    endfunction

    function quad_t new_quad(int slot);
      quad_t quad;
      quad = '0;
      quad.slot = 3'(slot);
      quad.id = next_id;
      next_id++;
      for (int t = 0; t < 16; t++) begin
        quad.row[t] = 2'(random_below(4));
        quad.column[t] = 2'(random_below(4));
      end
      return quad;
    endfunction

    function logic [26:0] block_index(int tag, int set, int bank);
      return {18'(tag), 7'(set), 2'(bank)};
    endfunction

    function logic [26:0] random_block();
      return block_index(random_tag(), random_below(128), random_below(4));
    endfunction

    // Every tap in one block
    function logic [511:0] single_block_quad(logic [26:0] index, int slot);
      quad_t quad;
      quad = new_quad(slot);
      for (int t = 0; t < 16; t++)
        quad.index[t] = index;
      return quad_packet(quad);
    endfunction

    // The same taps through another slot, under a new ID
    function logic [511:0] through_slot(logic [511:0] packet, int slot);
      packet[506:504] = 3'(slot);
      packet[503:496] = next_id;
      next_id++;
      return packet;
    endfunction

    function logic [511:0] new_block_quad(int slot);
      return single_block_quad(random_block(), slot);
    endfunction

    // Taps spread at random over the given blocks, each block used at least once
    function logic [511:0] spread_quad(block_list_t blocks, int slot);
      quad_t quad;
      int    order[16];
      int    swap;
      int    temporary;
      quad = new_quad(slot);
      for (int t = 0; t < 16; t++)
        order[t] = t;
      for (int t = 15; t > 0; t--) begin
        swap = random_below(t + 1);
        temporary = order[t];
        order[t] = order[swap];
        order[swap] = temporary;
      end
      for (int t = 0; t < 16; t++)
        quad.index[order[t]] = (t < blocks.size()) ? blocks[t] : blocks[random_below(blocks.size())];
      return quad_packet(quad);
    endfunction

    function logic [511:0] pair_quad(logic [26:0] first, logic [26:0] second, int slot);
      block_list_t blocks;
      blocks.push_back(first);
      blocks.push_back(second);
      return spread_quad(blocks, slot);
    endfunction

    // One new block in every bank
    function logic [511:0] four_bank_quad(int slot);
      block_list_t blocks;
      for (int b = 0; b < 4; b++)
        blocks.push_back(block_index(random_tag(), random_below(128), b));
      return spread_quad(blocks, slot);
    endfunction

    // TEXTURES
    function texture_t make_texture(int first_set, int tiles_x, int tiles_y, int slot);
      texture_t texture;
      texture.base = block_index(random_tag(), first_set, 0);
      texture.tiles_x = 8'(tiles_x);
      texture.tiles_y = 8'(tiles_y);
      texture.slot = 3'(slot);
      return texture;
    endfunction

    function logic [26:0] texture_block(texture_t texture, int block_x, int block_y);
      int tile;
      tile = (block_y / 2) * texture.tiles_x + block_x / 2;
      return texture.base + 27'(4 * tile) + 27'({block_y[0], block_x[0]});
    endfunction

    function logic [26:0] random_texture_block(texture_t texture);
      return texture_block(texture, random_below(2 * texture.tiles_x), random_below(2 * texture.tiles_y));
    endfunction

    // Four pixels at a spacing of one or two texels, each with its four
    // bilinear taps, so the quad spans at most two blocks each way.
    function logic [511:0] bilinear_quad(texture_t texture, int slot = -1);
      quad_t quad;
      int    step;
      int    x;
      int    y;
      int    texel_x;
      int    texel_y;
      step = random_range(1, 2);
      x = random_below(8 * texture.tiles_x - step - 1);
      y = random_below(8 * texture.tiles_y - step - 1);
      quad = new_quad(slot < 0 ? texture.slot : slot);
      for (int p = 0; p < 4; p++)
        for (int c = 0; c < 4; c++) begin
          texel_x = x + (p % 2) * step + (c % 2);
          texel_y = y + (p / 2) * step + (c / 2);
          quad.index[4 * p + c] = texture_block(texture, texel_x / 4, texel_y / 4);
          quad.row[4 * p + c] = 2'(texel_y % 4);
          quad.column[4 * p + c] = 2'(texel_x % 4);
        end
      return quad_packet(quad);
    endfunction

    function logic [511:0] tile_quad(texture_t texture, int tile);
      block_list_t blocks;
      int          tile_x;
      int          tile_y;
      tile_x = tile % texture.tiles_x;
      tile_y = tile / texture.tiles_x;
      for (int b = 0; b < 4; b++)
        blocks.push_back(texture_block(texture, 2 * tile_x + b % 2, 2 * tile_y + b / 2));
      return spread_quad(blocks, texture.slot);
    endfunction

    // BLOCK POOLS
    function void make_pool(int count, int first_set, int set_span, int tag_count);
      int tags[$];
      for (int t = 0; t < tag_count; t++)
        tags.push_back(random_tag());
      pool.delete();
      for (int b = 0; b < count; b++)
        pool.push_back(block_index(tags[random_below(tag_count)], (first_set + random_below(set_span)) % 128, random_below(4)));
    endfunction

    function logic [26:0] pool_block();
      return pool[random_below(pool.size())];
    endfunction

    function logic [511:0] pool_quad(int distinct, int slot);
      block_list_t blocks;
      for (int b = 0; b < distinct; b++)
        blocks.push_back(pool_block());
      return spread_quad(blocks, slot);
    endfunction

    // Sixteen different blocks of one bank, in one set or spread over sets
    function logic [511:0] bank_quad(int bank, bit one_set, int slot);
      block_list_t blocks;
      int          set;
      int          tag;
      set = random_below(128);
      tag = random_tag();
      for (int b = 0; b < 16; b++)
        if (one_set)
          blocks.push_back(block_index(tag + 7 * b, set, bank));
        else
          blocks.push_back(block_index(random_tag(), (set + 5 * b) % 128, bank));
      return spread_quad(blocks, slot);
    endfunction

    // Several blocks in every bank, half of them from the pool
    function logic [511:0] conflict_quad(int per_bank, int slot);
      block_list_t blocks;
      for (int b = 0; b < 4; b++)
        for (int k = 0; k < per_bank; k++)
          if (pool.size() > 0 && chance(50))
            blocks.push_back({pool_block()[26:2], 2'(b)});
          else
            blocks.push_back(block_index(random_tag(), random_below(128), b));
      return spread_quad(blocks, slot);
    endfunction

    // Three to five blocks of one set and bank
    function logic [511:0] set_quad(int slot);
      block_list_t blocks;
      int          set;
      int          bank;
      int          tag;
      int          count;
      set = random_below(128);
      bank = random_below(4);
      tag = random_tag();
      count = random_range(3, 5);
      for (int k = 0; k < count; k++)
        blocks.push_back(block_index(tag + k, set, bank));
      if (chance(50))
        blocks.push_back(block_index(tag, set, (bank + 1) % 4));
      return spread_quad(blocks, slot);
    endfunction

    // Three blocks of one bank at the given taps, lowest first, and the other
    // taps spread over one block in each other bank
    function logic [511:0] bank_triple_quad(int bank, int first, int second, int third, int slot);
      quad_t       quad;
      logic [26:0] own[3];
      logic [26:0] other[4];
      bit          one_set;
      int          set;
      int          tag;
      quad = new_quad(slot);
      one_set = chance(25);
      set = random_below(128);
      tag = random_tag();
      for (int k = 0; k < 3; k++)
        own[k] = block_index(tag + k, one_set ? set : random_below(128), bank);
      for (int b = 0; b < 4; b++)
        other[b] = block_index(random_tag(), random_below(128), b);

      for (int t = 0; t < 16; t++)
        if (t == first)
          quad.index[t] = own[0];
        else if (t == second)
          quad.index[t] = own[1];
        else if (t == third)
          quad.index[t] = own[2];
        else
          quad.index[t] = other[(bank + 1 + random_below(3)) % 4];
      return quad_packet(quad);
    endfunction
  endclass

endpackage
