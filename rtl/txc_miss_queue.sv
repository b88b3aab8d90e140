// Misses of up to two passes, sent to the L2 one a cycle in bank order.
module txc_miss_queue
  import txc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           push,
  input  logic                           push_format,
  input  logic [BANKS-1:0]               push_banks,   // missing banks of the pass
  input  logic [BANKS-1:0][SET_BITS-1:0] push_set,
  input  logic [BANKS-1:0][TAG_BITS-1:0] push_tag,
  output logic                           room,
  output logic                           busy,
  input  logic                           credit_free,
  output logic                           issue,
  output logic                           miss_valid,
  output logic [31:0]                    miss_addr
);

  // ENTRIES
  logic [1:0][BANKS-1:0]               pending;  // misses not yet sent
  logic [1:0]                          format;
  logic [1:0][BANKS-1:0][SET_BITS-1:0] set;
  logic [1:0][BANKS-1:0][TAG_BITS-1:0] tag;
  logic                                write_pointer;
  logic                                read_pointer;
  logic [1:0]                          entry_valid;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      entry_valid[i] = pending[i] != '0;
    end
  end

  assign room = ~&entry_valid;
  assign busy = |entry_valid;

  // OLDEST MISS
  logic [BANKS-1:0]      head_pending;
  logic [BANKS-1:0]      select;
  logic [1:0]            bank;
  logic [TAG_BITS+SET_BITS+1:0] block;  // {upper, index}
  logic [31:0]           address;

  assign head_pending = pending[read_pointer];

  always_comb begin
    select = '0;
    bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (head_pending[b]) begin
        select = BANKS'(1 << b);
        bank = 2'(b);
      end
    end
  end

  assign block = {tag[read_pointer][bank], set[read_pointer][bank], bank};
  assign address = format[read_pointer] ? {block[27:0], 4'b0} : {block, 3'b0};
  assign issue = (head_pending != '0) & credit_free;

  // QUEUE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (push) begin
        pending[write_pointer] <= push_banks;
        write_pointer <= ~write_pointer;
      end
      if (issue) begin
        pending[read_pointer] <= head_pending & ~select;
        if ((head_pending & ~select) == '0) begin
          read_pointer <= ~read_pointer;
        end
      end
    end
  end

  // ENTRY DATA
  // A free entry follows the tag stage every cycle, so only the pending bits
  // depend on the tag compare.
  always_ff @(posedge clk) begin
    if (!entry_valid[write_pointer]) begin
      format[write_pointer] <= push_format;
      set[write_pointer] <= push_set;
      tag[write_pointer] <= push_tag;
    end
  end

  // MISS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      miss_addr <= address;
    end
  end

endmodule
