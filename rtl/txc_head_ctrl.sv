// Head control: fill writes and reads of the oldest queued pass, and the offer to the back end.
module txc_head_ctrl
  import txc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         fifo_empty,

  input  logic                         head_valid,
  input  entry_t                       head_entry,
  output logic                         head_pop,

  input  logic                         fill_ready,
  output logic                         fill_read,

  input  logic                         bypass_valid,
  input  texel_pass_t                  bypass_pass,
  input  logic [BANKS-1:0]             bypass_enable,
  input  logic [BANKS-1:0][SET_BITS:0] bypass_address,
  output logic                         stage4_free,

  output logic [BANKS-1:0]             data_enable,
  output logic [BANKS-1:0]             data_write,
  output logic [BANKS-1:0][SET_BITS:0] data_address,
  input  logic [BANKS-1:0][127:0]      data_read_data,

  output logic                         pass_valid,
  output texel_pass_t                  pass_info,
  output logic [BANKS-1:0][127:0]      bank_data,
  input  logic                         pass_ready
);

  assign stage4_free = ~pass_valid | pass_ready;

  // FILL WRITES
  // Fills come in the order of the misses, so the front of the fill buffer
  // always belongs to the lowest bank still to be filled in the head pass.
  logic [BANKS-1:0] filled;
  logic [BANKS-1:0] fill_pending;
  logic [BANKS-1:0] fill_bank;
  logic [BANKS-1:0] fill_write;
  logic             fill_go;
  logic             read_go;

  assign fill_pending = {BANKS{head_valid}} & head_entry.bank_valid & head_entry.bank_fill & ~filled;

  always_comb begin
    fill_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (fill_pending[b]) begin
        fill_bank = BANKS'(1 << b);
      end
    end
  end

  // Nothing is written or read while the back end holds stage 4.
  assign fill_go = (fill_pending != '0) & fill_ready & stage4_free;
  assign read_go = head_valid & (fill_pending == '0) & stage4_free;
  assign fill_write = fill_bank & {BANKS{fill_go}};
  assign fill_read = fill_go;
  assign head_pop = read_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (read_go) begin
      filled <= '0;
    end else begin
      filled <= filled | fill_write;
    end
  end

  // DATA BANK PORTS
  // The bypass needs an empty FIFO path, and the head is idle then, so the
  // registered flag selects the address and the bypass keeps its short path.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      data_address[b] = fifo_empty ? bypass_address[b] : {head_entry.bank_set[b], head_entry.bank_way[b]};
      data_write[b] = fill_write[b];
      data_enable[b] = bypass_enable[b] | fill_write[b] | (read_go & head_entry.bank_valid[b]);
    end
  end

  // STAGE 4
  texel_pass_t head_pass;
  logic        hold_valid;
  logic        hold_load;

  assign head_pass.format = head_entry.format;
  assign head_pass.quad_id = head_entry.quad_id;
  assign head_pass.last = head_entry.last;
  assign head_pass.tap_valid = head_entry.tap_valid;
  assign head_pass.tap_bank = head_entry.tap_bank;
  assign head_pass.tap_texel = head_entry.tap_texel;

  // The SRAM output lasts one cycle, so a pass the back end does not take at
  // once is kept in the holding registers.
  assign hold_load = pass_valid & ~pass_ready & ~hold_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      pass_valid <= bypass_valid | read_go | (pass_valid & ~pass_ready);
      hold_valid <= pass_valid & ~pass_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_free) begin
      pass_info <= fifo_empty ? bypass_pass : head_pass;
    end
  end

  // HOLDING REGISTERS
  for (genvar b = 0; b < BANKS; b++) begin : g_hold
    logic         hold_clk;
    logic [127:0] block;

    txc_clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      block <= data_read_data[b];
    end

    assign bank_data[b] = hold_valid ? block : data_read_data[b];
  end

endmodule
