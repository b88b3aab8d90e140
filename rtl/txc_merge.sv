// Merge of a quad's sixteen taps into passes of at most one block per bank.
module txc_merge
  import txc_pkg::*;
#(
  parameter int DECODERS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  output logic         pass_valid,
  input  logic         pass_ready,
  output pass_t        pass
);

  localparam int PAIRS = TAPS * (TAPS - 1) / 2;
  localparam int TEXEL_LSB = 0;
  localparam int BLOCK_LSB = 4;
  localparam bit THROTTLE = DECODERS < TAPS;

  // Pair position in the equality vectors, low < high
  function automatic int pair_index(input int low, input int high);
    return low * (2 * TAPS - low - 1) / 2 + high - low - 1;
  endfunction

  // PACKET FIELDS
  logic [TAPS-1:0][BLOCK_BITS-1:0] in_block;
  logic [TAPS-1:0][3:0]            in_texel;
  logic                            in_config;
  logic [1:0]                      in_operation;

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      in_block[t] = in_data[TAP_FIELD_BITS*t + BLOCK_LSB +: BLOCK_BITS];
      in_texel[t] = in_data[TAP_FIELD_BITS*t + TEXEL_LSB +: 4];
    end
  end

  assign in_config = in_data[KIND_BIT];
  assign in_operation = in_data[1:0];

  // COMPARE
  logic [PAIRS-1:0] in_same_block;
  logic [PAIRS-1:0] in_conflict;
  logic             in_single_pass;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      for (int j = i + 1; j < TAPS; j++) begin
        in_same_block[pair_index(i, j)] = in_block[i] == in_block[j];
        in_conflict[pair_index(i, j)] = in_block[i][1:0] == in_block[j][1:0] &&
                                        in_block[i] != in_block[j];
      end
    end
  end

  assign in_single_pass = ~|in_conflict;

  // QUAD REGISTER
  logic                            quad_valid;
  logic                            quad_last;        // pass formed now empties the quad
  logic                            quad_needs_pass;  // quad or invalidate
  logic                            quad_invalidate;
  logic                            quad_set_format;
  logic                            quad_set_upper;
  logic [2:0]                      quad_slot;
  logic [QUAD_ID_BITS-1:0]         quad_id;
  logic [TAPS-1:0][BLOCK_BITS-1:0] quad_block;
  logic [TAPS-1:0][3:0]            quad_texel;
  logic [PAIRS-1:0]                quad_same_block;
  logic [TAPS-1:0]                 unserved;

  // The format and upper bits of a configuration packet lie in the texel field of tap 0.
  logic                  quad_new_format;
  logic [UPPER_BITS-1:0] quad_new_upper;

  assign quad_new_format = quad_texel[0][2];
  assign quad_new_upper = quad_texel[0][3:2];

  // PASS SELECTION
  logic [TAPS-1:0][TAPS-1:0]  same_block;
  logic [TAPS-1:0][TAPS-1:0]  same_bank;
  logic [BANKS-1:0][TAPS-1:0] candidate;
  logic [BANKS-1:0][TAPS-1:0] leader;
  logic [TAPS-1:0]            leader_any;
  logic [TAPS-1:0]            served;
  logic [TAPS-1:0]            first_of_block;  // lowest unserved tap of its block
  logic [TAPS-1:0]            trailing;        // such a tap that is not a leader
  logic [PAIRS-1:0]           third_block;
  logic                       next_last;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      for (int j = 0; j < TAPS; j++) begin
        if (i == j) begin
          same_block[i][j] = 1'b1;
        end else if (i < j) begin
          same_block[i][j] = quad_same_block[pair_index(i, j)];
        end else begin
          same_block[i][j] = quad_same_block[pair_index(j, i)];
        end
        same_bank[i][j] = quad_block[i][1:0] == quad_block[j][1:0];
      end
    end
  end

  // Lowest unserved tap per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < TAPS; t++) begin
        candidate[b][t] = unserved[t] && quad_block[t][1:0] == 2'(b);
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < TAPS; t++) begin
        leader[b][t] = candidate[b][t] & ~|(candidate[b] & TAPS'((1 << t) - 1));
      end
    end
    for (int t = 0; t < TAPS; t++) begin
      leader_any[t] = leader[0][t] | leader[1][t] | leader[2][t] | leader[3][t];
    end
  end

  // Equal blocks always share a bank, which lets one union of the leaders serve all four banks.
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      served[t] = unserved[t] & |(leader_any & same_block[t]);
    end
  end

  // The pass after this one is the last when no bank holds three distinct unserved
  // blocks. This is counted from first occurrences, which keeps it off the served path.
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      first_of_block[t] = unserved[t] & ~|(unserved & same_block[t] & TAPS'((1 << t) - 1));
    end
    trailing = first_of_block & ~leader_any;
    for (int i = 0; i < TAPS; i++) begin
      for (int j = i + 1; j < TAPS; j++) begin
        third_block[pair_index(i, j)] = trailing[i] & first_of_block[j] & same_bank[i][j];
      end
    end
  end

  assign next_last = ~|third_block;

  // BANK BLOCKS
  logic [BANKS-1:0][BLOCK_BITS-1:0] bank_block;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_block[b] = '0;
      for (int t = 0; t < TAPS; t++) begin
        bank_block[b] = bank_block[b] | (quad_block[t] & {BLOCK_BITS{leader[b][t]}});
      end
    end
  end

  // PASS RECORD
  // A BC3 address holds one upper bit, so the other one is kept out of the tag.
  logic [SLOTS-1:0]                 slot_format;
  logic [SLOTS-1:0][UPPER_BITS-1:0] slot_upper;
  logic [UPPER_BITS-1:0]            upper;
  pass_t                            pass_next;

  assign upper = slot_format[quad_slot] ? {1'b0, slot_upper[quad_slot][0]} : slot_upper[quad_slot];

  always_comb begin
    pass_next.invalidate = quad_invalidate;
    pass_next.format = slot_format[quad_slot];
    pass_next.quad_id = quad_id;
    pass_next.last = quad_last;
    for (int b = 0; b < BANKS; b++) begin
      pass_next.bank_valid[b] = |candidate[b];
      pass_next.bank_set[b] = bank_block[b][2 +: SET_BITS];
      pass_next.bank_tag[b] = {upper, bank_block[b][2 + SET_BITS +: BLOCK_BITS - 2 - SET_BITS]};
    end
    pass_next.tap_valid = served;
    for (int t = 0; t < TAPS; t++) begin
      pass_next.tap_bank[t] = quad_block[t][1:0];
      pass_next.tap_texel[t] = quad_texel[t];
    end
  end

  // HANDSHAKE
  logic pause;  // throttle cycle after a pass
  logic slot_open;
  logic issue;
  logic leave;

  assign slot_open = ~pass_valid | pass_ready;
  assign issue = quad_valid & quad_needs_pass & slot_open & ~pause;
  assign leave = quad_valid & quad_last & (~quad_needs_pass | (slot_open & ~pause));
  assign in_ready = ~quad_valid | leave;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      pass_valid <= 1'b0;
      slot_format <= {SLOTS{FORMAT_BC1}};
      slot_upper <= '0;
    end else begin
      if (in_ready) begin
        quad_valid <= in_valid;
      end
      if (slot_open) begin
        pass_valid <= issue;
      end
      if (leave && quad_set_format) begin
        slot_format[quad_slot] <= quad_new_format;
      end
      if (leave && quad_set_upper) begin
        slot_upper[quad_slot] <= quad_new_upper;
      end
    end
  end

  // THROTTLE
  if (THROTTLE) begin : pause_register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pause <= 1'b0;
      end else begin
        pause <= issue;
      end
    end
  end else begin : no_pause
    assign pause = 1'b0;
  end

  // QUAD DATA
  // A configuration packet loads an empty mask to keep every bank and tap valid low.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      quad_last <= in_config | in_single_pass;
      quad_needs_pass <= ~in_config | in_operation == OP_INVALIDATE;
      quad_invalidate <= in_config & in_operation == OP_INVALIDATE;
      quad_set_format <= in_config & in_operation == OP_SET_FORMAT;
      quad_set_upper <= in_config & in_operation == OP_SET_UPPER;
      quad_slot <= in_data[SLOT_LSB +: 3];
      quad_id <= in_data[QUAD_ID_LSB +: QUAD_ID_BITS];
      quad_block <= in_block;
      quad_texel <= in_texel;
      quad_same_block <= in_same_block;
      unserved <= in_config ? '0 : '1;
    end else if (issue) begin
      quad_last <= next_last;
      unserved <= unserved & ~served;
    end
  end

  // PASS REGISTER
  always_ff @(posedge clk) begin
    if (slot_open) begin
      pass <= pass_next;
    end
  end

endmodule
