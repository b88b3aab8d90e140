// Fill buffer of 32 blocks between the L2 fill port and the data banks.
module txc_fill_buffer
  import txc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  input  logic         miss_issue,   // a miss reserves an entry
  output logic         credit_free,
  output logic         fill_pending, // an issued miss has no fill yet
  input  logic         read,         // entry at the read pointer is written to its bank
  output logic         read_valid,
  output logic [127:0] read_data
);

  localparam int POINTER_BITS = 5;  // 32 entries
  localparam int COUNT_BITS = POINTER_BITS + 1;

  // PORT REGISTER
  // A miss counts as outstanding from the edge at which miss_valid shows it, one edge after the
  // miss register is loaded and the count rises, so a fill at that edge answers it. The port
  // register takes a fill only while the count, less a fill written at the same edge, has a miss
  // that has shown; any other fill is dropped here. Every fill that it holds is written, so the
  // count and fill_pending below stay exact.
  logic         port_valid;
  logic [127:0] port_data;
  logic [COUNT_BITS-1:0] outstanding;  // misses issued, fill not yet arrived
  logic                  write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fill_valid & (outstanding > COUNT_BITS'(write));
    end
  end

  // The data register loads only with a fill. On an idle fill bus it would
  // otherwise pass every toggle on to the 4,096 entry inputs behind it.
  logic port_clk;

  txc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= fill_data;
  end

  // COUNTERS
  logic [COUNT_BITS-1:0]   credits;      // entries not reserved by a miss
  logic [COUNT_BITS-1:0]   arrived;      // fills waiting for their bank write
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // A fill in the port register always answers a miss, since the register drops any other. Reset
  // needs no term here: it clears the counters and opens every entry's gate itself.
  assign write = port_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= COUNT_BITS'(FILL_ENTRIES);
      outstanding <= '0;
      arrived <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      credits <= credits - COUNT_BITS'(miss_issue) + COUNT_BITS'(read);
      outstanding <= outstanding + COUNT_BITS'(miss_issue) - COUNT_BITS'(write);
      arrived <= arrived + COUNT_BITS'(write) - COUNT_BITS'(read);
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign credit_free = credits != '0;
  assign read_valid = arrived != '0;

  // A fill in its write cycle no longer counts, so that req_ready can fall one edge earlier. The
  // port register stands for the write, which keeps rst_n off the path into the tag stage.
  assign fill_pending = outstanding > COUNT_BITS'(port_valid);

  // ENTRIES
  logic [FILL_ENTRIES-1:0][127:0] entry;

  for (genvar i = 0; i < FILL_ENTRIES; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] block;

    txc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write && write_pointer == POINTER_BITS'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      block <= port_data;
    end

    assign entry[i] = block;
  end

  assign read_data = entry[read_pointer];

endmodule
