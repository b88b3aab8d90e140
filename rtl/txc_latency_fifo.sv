// Latency FIFO of 128 passes: pair register, two SRAMs and a head queue.
module txc_latency_fifo
  import txc_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,
  input  logic   scan_en,
  input  logic   offer,       // tag stage holds a pass with a valid compare
  input  logic   push,
  input  entry_t push_entry,
  output logic   room,
  output logic   path_empty,  // nothing from the pair register to the head queue
  output logic   head_valid,
  output entry_t head_entry,
  input  logic   head_pop
);

  localparam int POINTER_BITS = 6;  // 64 pairs

  typedef struct packed {
    logic   valid;
    entry_t entry;
  } slot_t;

  // STATE
  logic                    write_phase;
  logic [1:0]              pair_valid;
  entry_t                  pair_entry0;
  entry_t                  pair_entry1;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored;        // pairs in the SRAMs
  logic                    read_busy;     // read data on the SRAM outputs
  logic [1:0][1:0]         head_slot_valid;
  logic                    head_write;
  logic                    head_read;
  logic [1:0]              head_count;

  // PAIR REGISTER
  // A write cycle stores whatever the pair holds, so a lone pass never waits
  // for a partner. A pass that enters in that cycle starts the next pair.
  logic       full;
  logic       write_now;
  logic [1:0] pair_load;
  logic [1:0] pair_valid_next;

  assign full = stored == (POINTER_BITS + 1)'(FIFO_PAIRS);
  assign write_now = write_phase & pair_valid[0] & ~full;
  assign room = ~pair_valid[1] | write_now;

  // The slot that a push would fill loads on every offer, so its enable
  // comes from registers and not from the tag compare.
  assign pair_load[0] = offer & (~pair_valid[0] | write_now);
  assign pair_load[1] = offer & pair_valid[0] & ~pair_valid[1] & ~write_now;

  always_comb begin
    if (write_now || !pair_valid[0]) begin
      pair_valid_next = {1'b0, push};
    end else begin
      pair_valid_next = {pair_valid[1] | push, 1'b1};
    end
  end

  logic pair_clk0;
  logic pair_clk1;

  txc_clock_gate u_pair_gate0 (
    .clk         (clk),
    .enable      (pair_load[0] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk0)
  );

  txc_clock_gate u_pair_gate1 (
    .clk         (clk),
    .enable      (pair_load[1] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk1)
  );

  always_ff @(posedge pair_clk0) begin
    pair_entry0 <= push_entry;
  end

  always_ff @(posedge pair_clk1) begin
    pair_entry1 <= push_entry;
  end

  // SRAMS
  // Writes and reads alternate cycle by cycle. The read in flight always
  // lands before the next read cycle, so only the head queue limits a read.
  logic                    read_now;
  logic                    ram_enable;
  logic [POINTER_BITS-1:0] ram_address;
  logic [255:0]            write_data0;
  logic [255:0]            write_data1;
  logic [255:0]            read_data0;
  logic [255:0]            read_data1;

  assign read_now = ~write_phase & (stored != '0) & (head_count != 2'd2);
  assign ram_enable = write_now | read_now;
  assign ram_address = write_phase ? write_pointer : read_pointer;
  assign write_data0 = 256'(slot_t'{valid: pair_valid[0], entry: pair_entry0});
  assign write_data1 = 256'(slot_t'{valid: pair_valid[1], entry: pair_entry1});

  txc_fifo_ram u_ram_0 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_now),
    .address    (ram_address),
    .write_data (write_data0),
    .read_data  (read_data0)
  );

  txc_fifo_ram u_ram_1 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_now),
    .address    (ram_address),
    .write_data (write_data1),
    .read_data  (read_data1)
  );

  // HEAD QUEUE
  slot_t                read_slot0;
  slot_t                read_slot1;
  entry_t [1:0][1:0]    head_data;
  logic [1:0]           head_pair;
  logic                 head_slot;
  logic                 pop_pair;

  assign read_slot0 = slot_t'(read_data0);
  assign read_slot1 = slot_t'(read_data1);

  for (genvar i = 0; i < 2; i++) begin : g_head
    logic   head_clk;
    entry_t entry0;
    entry_t entry1;

    txc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((read_busy && head_write == 1'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      entry0 <= read_slot0.entry;
      entry1 <= read_slot1.entry;
    end

    assign head_data[i][0] = entry0;
    assign head_data[i][1] = entry1;
  end

  // Slot 0 is the older one. A lone pass always sits in slot 0.
  assign head_pair = head_slot_valid[head_read];
  assign head_slot = ~head_pair[0];
  assign head_valid = |head_pair;
  assign head_entry = head_data[head_read][head_slot];
  assign pop_pair = head_pop & (head_slot | ~head_pair[1]);

  // CONTROL REGISTERS
  logic [POINTER_BITS:0] stored_next;
  logic [1:0]            head_count_next;

  assign stored_next = stored + (POINTER_BITS + 1)'(write_now) - (POINTER_BITS + 1)'(read_now);
  assign head_count_next = head_count + 2'(read_busy) - 2'(pop_pair);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b1;
      pair_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_busy <= 1'b0;
      head_slot_valid <= '0;
      head_write <= 1'b0;
      head_read <= 1'b0;
      head_count <= '0;
      path_empty <= 1'b1;
    end else begin
      write_phase <= ~write_phase;
      pair_valid <= pair_valid_next;
      if (write_now) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored_next;
      read_busy <= read_now;
      if (head_pop) begin
        head_slot_valid[head_read][head_slot] <= 1'b0;
      end
      if (read_busy) begin
        head_slot_valid[head_write] <= {read_slot1.valid, read_slot0.valid};
        head_write <= ~head_write;
      end
      if (pop_pair) begin
        head_read <= ~head_read;
      end
      head_count <= head_count_next;

      // The flag looks at the path after this edge, including a pass that
      // enters from the tag stage now.
      path_empty <= pair_valid_next == '0 && stored_next == '0 && !read_now &&
                    head_count_next == '0;
    end
  end

endmodule
