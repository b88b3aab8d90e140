// Tag stage: tag SRAM port, compare, victim choice and the route of each pass.
module txc_tag_ctrl
  import txc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  output logic                           accept_enable,

  input  logic                           pass_valid,
  output logic                           pass_ready,
  input  pass_t                          pass,

  output logic [BANKS-1:0]               tag_enable,
  output logic [BANKS-1:0]               tag_write,
  output logic [BANKS-1:0][SET_BITS-1:0] tag_address,
  output logic [BANKS-1:0][63:0]         tag_write_data,
  input  logic [BANKS-1:0][63:0]         tag_read_data,

  output logic                           miss_push,
  output logic                           miss_format,
  output logic [BANKS-1:0]               miss_banks,
  output logic [BANKS-1:0][SET_BITS-1:0] miss_set,
  output logic [BANKS-1:0][TAG_BITS-1:0] miss_tag,
  input  logic                           miss_room,
  input  logic                           fill_owed,    // a miss waits in the queue or for its fill

  output logic                           fifo_offer,
  output logic                           fifo_push,
  output entry_t                         fifo_entry,
  input  logic                           fifo_room,
  input  logic                           fifo_empty,

  output logic                           bypass_valid,
  output texel_pass_t                    bypass_pass,
  output logic [BANKS-1:0]               bypass_enable,
  output logic [BANKS-1:0][SET_BITS:0]   bypass_address,
  input  logic                           stage4_free
);

  localparam int LINE_BITS = TAG_BITS + 2;  // {valid, format, tag}
  localparam int VICTIM_BIT = 2 * LINE_BITS;

  // SPARE PASS REGISTER
  // pass_ready must come from a register, so a pass offered while the tag
  // stage is full is parked here and pass_ready drops in the next cycle.
  logic  spare_valid;
  pass_t spare;
  logic  incoming_valid;
  pass_t incoming;

  assign pass_ready = ~spare_valid;
  assign incoming_valid = spare_valid | pass_valid;
  assign incoming = spare_valid ? spare : pass;

  // TAG STAGE STATE
  logic                           stage_valid;
  logic                           stage_fresh;  // SRAM output is this pass's, read after the last tag write
  pass_t                          stage;
  logic                           write_pending;
  logic [BANKS-1:0]               write_bank;
  logic [BANKS-1:0][SET_BITS-1:0] write_set;
  logic [BANKS-1:0][63:0]         write_word;
  logic                           walk_reset;   // tag walk after reset
  logic [SET_BITS-1:0]            walk_set;

  // PORT SELECTION
  // An invalidate token walks only after the tag write ahead of it is done.
  logic walking;
  logic walk_last;
  logic read_stage;
  logic read_incoming;

  assign walking = walk_reset | (stage_valid & stage.invalidate & ~write_pending);
  assign walk_last = walking & (walk_set == '1);
  assign read_stage = ~walking & ~write_pending & stage_valid & ~stage_fresh;
  assign read_incoming = ~walking & ~write_pending & ~(stage_valid & ~stage_fresh);

  // TAG SRAM PORT
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      tag_write_data[b] = walking ? '0 : write_word[b];
      if (walking) begin
        tag_enable[b] = 1'b1;
        tag_write[b] = 1'b1;
        tag_address[b] = walk_set;
      end else if (write_pending) begin
        tag_enable[b] = write_bank[b];
        tag_write[b] = 1'b1;
        tag_address[b] = write_set[b];
      end else if (read_stage) begin
        tag_enable[b] = stage.bank_valid[b];
        tag_write[b] = 1'b0;
        tag_address[b] = stage.bank_set[b];
      end else begin
        tag_enable[b] = incoming_valid & incoming.bank_valid[b];
        tag_write[b] = 1'b0;
        tag_address[b] = incoming.bank_set[b];
      end
    end
  end

  // COMPARE
  logic [BANKS-1:0][LINE_BITS-1:0] line0;
  logic [BANKS-1:0][LINE_BITS-1:0] line1;
  logic [BANKS-1:0][LINE_BITS-1:0] line_new;
  logic [BANKS-1:0]                match0;
  logic [BANKS-1:0]                match1;
  logic [BANKS-1:0]                hit;
  logic [BANKS-1:0]                victim;
  logic [BANKS-1:0]                missing_bank;
  logic [BANKS-1:0][63:0]          new_word;
  logic                            all_hit;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      line0[b] = tag_read_data[b][LINE_BITS-1:0];
      line1[b] = tag_read_data[b][2*LINE_BITS-1:LINE_BITS];
      line_new[b] = {1'b1, stage.format, stage.bank_tag[b]};
      match0[b] = line0[b] == line_new[b];
      match1[b] = line1[b] == line_new[b];
      hit[b] = match0[b] | match1[b];
      missing_bank[b] = stage.bank_valid[b] & ~hit[b];

      // Victim: an invalid way first, else the way the victim bit names
      if (!line0[b][LINE_BITS-1]) begin
        victim[b] = 1'b0;
      end else if (!line1[b][LINE_BITS-1]) begin
        victim[b] = 1'b1;
      end else begin
        victim[b] = tag_read_data[b][VICTIM_BIT];
      end

      new_word[b] = '0;
      new_word[b][LINE_BITS-1:0] = victim[b] ? line0[b] : line_new[b];
      new_word[b][2*LINE_BITS-1:LINE_BITS] = victim[b] ? line_new[b] : line1[b];
      new_word[b][VICTIM_BIT] = ~victim[b];
    end
  end

  assign all_hit = &(~stage.bank_valid | hit);

  // ROUTE
  // Everything but the all-bank hit comes from registers, so the hit is the
  // last select before the wide load enable of the tag stage.
  logic stage_ready;
  logic draining;
  logic bypass_open;
  logic leave_on_hit;
  logic leave_on_miss;
  logic bypass_go;
  logic fifo_go;
  logic missing;
  logic stage_leave;
  logic token_leave;
  logic load_open;
  logic stage_load;
  logic spare_valid_next;

  // Once no fill is owed, the FIFO path is drained before the next hit, because
  // under steady traffic it would otherwise never empty after a miss.
  assign stage_ready = stage_valid & stage_fresh & ~stage.invalidate;
  assign draining = ~fifo_empty & ~fill_owed;
  assign bypass_open = fifo_empty & stage4_free;
  assign leave_on_hit = bypass_open | (fifo_room & ~fifo_empty & fill_owed);
  assign leave_on_miss = fifo_room & miss_room;
  assign stage_leave = stage_ready & (all_hit ? leave_on_hit : leave_on_miss);
  assign bypass_go = stage_ready & all_hit & bypass_open;
  assign fifo_go = stage_leave & ~bypass_go;
  assign missing = stage_ready & ~all_hit & leave_on_miss;
  assign token_leave = stage_valid & stage.invalidate & walk_last;
  assign accept_enable = ~walk_reset & ~draining;

  // A pass enters the tag stage only in a cycle that reads its own sets.
  assign load_open = incoming_valid & read_incoming;
  assign stage_load = load_open & (~stage_valid | stage_leave);
  assign spare_valid_next = incoming_valid & ~stage_load;

  // CONTROL REGISTERS
  // The pass that moves in behind a missing pass read its sets before the tag
  // write, so it is not fresh and reads them again after the write cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      stage_valid <= 1'b0;
      stage_fresh <= 1'b0;
      write_pending <= 1'b0;
      walk_reset <= 1'b1;
      walk_set <= '0;
    end else begin
      spare_valid <= spare_valid_next;
      stage_valid <= stage_load | (stage_valid & ~stage_leave & ~token_leave);
      stage_fresh <= read_stage | (stage_load & ~missing);
      write_pending <= missing;
      if (walking) begin
        walk_set <= walk_set + 1'b1;
      end
      if (walk_last) begin
        walk_reset <= 1'b0;
      end
    end
  end

  // SPARE DATA
  // The spare loads only in the cycle in which it becomes valid, so its clock
  // stops while passes flow into the tag stage.
  logic spare_load;
  logic spare_clk;

  assign spare_load = ~spare_valid & spare_valid_next;

  txc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= pass;
  end

  // DATA REGISTERS
  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage <= incoming;
    end
    write_bank <= missing_bank;
    write_set <= stage.bank_set;
    write_word <= new_word;
  end

  // MISS QUEUE
  assign miss_push = missing;
  assign miss_format = stage.format;
  assign miss_banks = missing_bank;
  assign miss_set = stage.bank_set;
  assign miss_tag = stage.bank_tag;

  // LATENCY FIFO ENTRY
  always_comb begin
    fifo_entry.format = stage.format;
    fifo_entry.quad_id = stage.quad_id;
    fifo_entry.last = stage.last;
    fifo_entry.bank_valid = stage.bank_valid;
    fifo_entry.bank_fill = missing_bank;
    fifo_entry.bank_set = stage.bank_set;
    for (int b = 0; b < BANKS; b++) begin
      fifo_entry.bank_way[b] = hit[b] ? match1[b] : victim[b];
    end
    fifo_entry.tap_valid = stage.tap_valid;
    fifo_entry.tap_bank = stage.tap_bank;
    fifo_entry.tap_texel = stage.tap_texel;
  end

  assign fifo_offer = stage_ready;
  assign fifo_push = fifo_go;

  // BYPASS
  // Each bank reads its own hit way before the all-bank decision is known.
  // A read for a pass that does not take the bypass is ignored.
  always_comb begin
    bypass_pass.format = stage.format;
    bypass_pass.quad_id = stage.quad_id;
    bypass_pass.last = stage.last;
    bypass_pass.tap_valid = stage.tap_valid;
    bypass_pass.tap_bank = stage.tap_bank;
    bypass_pass.tap_texel = stage.tap_texel;
    for (int b = 0; b < BANKS; b++) begin
      bypass_enable[b] = stage_ready & bypass_open & stage.bank_valid[b];
      bypass_address[b] = {stage.bank_set[b], match1[b]};
    end
  end

  assign bypass_valid = bypass_go;

endmodule
