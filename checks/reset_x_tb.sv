`timescale 1ns/1ps

module reset_x_tb;
  logic         clk = 1'b0;
  logic         rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [511:0] req_data;
  logic         tex_valid;
  logic         tex_ready;
  logic [511:0] tex_data;
  logic [7:0]   tex_quad;
  logic         miss_valid;
  logic [31:0]  miss_addr;
  logic         fill_valid;
  logic [127:0] fill_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  kokanee_txc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .tex_valid  (tex_valid),
    .tex_ready  (tex_ready),
    .tex_data   (tex_data),
    .tex_quad   (tex_quad),
    .miss_valid (miss_valid),
    .miss_addr  (miss_addr),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCK
  // 1 ns unless +period_ns gives the period. The high phase is rounded to 1 ps, as in the design's
  // own testbench.
  initial begin
    real period_ns;
    real high_ns;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  localparam int RESET_CYCLES = 4;
  localparam int QUIET_CYCLES = 140;      // tag clear with every data input unknown
  localparam int QUADS = 24;
  localparam int CYCLE_LIMIT = 1500;

  int           cycle;
  int           unknown;
  int           taken;
  bit           offer_taken;
  int           beats;
  int           misses;
  int           fills;
  int           due[$];
  realtime      last_fall;
  realtime      period_seen;
  logic [511:0] packets[$];

  // PACKETS
  // Taps pick from sixteen blocks over two sets and two tags of each bank, so quads hit, miss and
  // take several passes.
  function automatic logic [511:0] quad_packet(int id);
    logic [511:0] packet;
    logic [26:0]  index;
    packet = '0;
    for (int t = 0; t < 16; t++) begin
      index = {18'h2A5 + 18'($urandom_range(1)), 7'd17 + 7'($urandom_range(1)), 2'($urandom_range(3))};
      packet[31 * t +: 31] = {index, 4'($urandom_range(15))};
    end
    packet[503:496] = 8'(id);
    packet[506:504] = 3'($urandom_range(7));
    return packet;
  endfunction

  function automatic logic [511:0] format_packet(int slot);
    logic [511:0] packet;
    packet = '0;
    packet[507] = 1'b1;
    packet[2] = 1'b1;
    packet[506:504] = 3'(slot);
    return packet;
  endfunction

  // CONTROL OUTPUTS
  // The clock period is measured here too. A process of its own would move the random seeds of
  // the stimulus, and with them the base's run.
  always @(negedge clk) begin
    period_seen = $realtime - last_fall;
    last_fall = $realtime;
    if ($isunknown({req_ready, tex_valid, miss_valid})) begin
      unknown++;
      if (unknown <= 5)
        $display("cycle %0d: req_ready %b tex_valid %b miss_valid %b", cycle, req_ready, tex_valid, miss_valid);
    end
  end

  // STIMULUS
  // Inputs change on the falling edge, and a transfer is counted there for the rising edge that
  // follows. Data inputs are unknown whenever their valid is low.
  always @(negedge clk) begin
    if (rst_n === 1'b1 && cycle >= RESET_CYCLES + QUIET_CYCLES) begin
      if (miss_valid) begin
        misses++;
        due.push_back(cycle + 3 + $urandom_range(20));
      end

      if (!req_valid || offer_taken) begin
        req_valid = 1'b0;
        req_data = 'x;
        if (packets.size() > 0 && $urandom_range(3) != 0) begin
          req_valid = 1'b1;
          req_data = packets.pop_front();
        end
      end
      offer_taken = req_valid && req_ready;
      taken += offer_taken;

      fill_valid = 1'b0;
      fill_data = 'x;
      if (due.size() > 0 && due[0] <= cycle) begin
        void'(due.pop_front());
        fill_valid = 1'b1;
        fill_data = {$urandom, $urandom, $urandom, $urandom};
        fills++;
      end

      tex_ready = $urandom_range(3) != 0;
      beats += tex_valid && tex_ready;
    end
    cycle++;
  end

  initial begin
    rst_n = 1'b0;
    req_valid = 1'b0;
    req_data = 'x;
    tex_ready = 1'bx;
    fill_valid = 1'b0;
    fill_data = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
    cycle = 0;
    unknown = 0;
    taken = 0;
    offer_taken = 1'b0;
    beats = 0;
    misses = 0;
    fills = 0;

    packets.push_back(format_packet(3));
    for (int q = 0; q < QUADS; q++)
      packets.push_back(quad_packet(q));

    // RESET
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // TRAFFIC
    wait (cycle >= RESET_CYCLES + QUIET_CYCLES);
    wait ((taken == QUADS + 1 && beats == QUADS && fills == misses) || cycle >= CYCLE_LIMIT);

    if (unknown == 0 && beats == QUADS) begin
      $display("PASS reset_x: no unknown control output in %0d cycles of %0.3f ns, %0d beats, %0d misses",
               cycle, period_seen, beats, misses);
    end else begin
      $display("FAIL reset_x: unknown control outputs in %0d of %0d cycles of %0.3f ns, %0d of %0d beats",
               unknown, cycle, period_seen, beats, QUADS);
      $error("reset_x failed");
    end
    $finish;
  end

endmodule
