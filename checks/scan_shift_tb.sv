`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 16;

  logic              clk = 1'b0;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  kokanee_txc dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .req_valid  (1'b0),
    .req_ready  (),
    .req_data   ('0),
    .tex_valid  (),
    .tex_ready  (1'b0),
    .tex_data   (),
    .tex_quad   (),
    .miss_valid (),
    .miss_addr  (),
    .fill_valid (1'b0),
    .fill_data  ('0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 clk = ~clk;

  int                length[CHAINS];
  int                longest;
  int                flops;
  int                compared[CHAINS];
  int                errors[CHAINS];
  int                failed;
  logic [CHAINS-1:0] sent[$];
  logic              expected;

  initial begin
    longest = 0;
    flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("FAIL scan_shift: no length for chain %0d", c);
        $error("no chain length");
        $finish;
      end
      longest = length[c] > longest ? length[c] : longest;
      flops += length[c];
      compared[c] = 0;
      errors[c] = 0;
    end

    // LOAD AND UNLOAD
    // Inputs change on the falling edge. Before rising edge t, scan_out shows the bit that entered
    // at edge t - length, inverted once for each flop of the chain.
    scan_en = 1'b1;
    for (int t = 0; t < 2 * longest; t++) begin
      if (t > 0)
        @(negedge clk);
      if (t >= longest) begin
        for (int c = 0; c < CHAINS; c++) begin
          expected = sent[t - length[c]][c] ^ length[c][0];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (errors[c] <= 3)
              $display("chain %0d: scan_out %b before edge %0d, expected %b", c, scan_out[c], t, expected);
          end
        end
      end
      scan_in = CHAINS'($urandom);
      sent.push_back(scan_in);
    end

    // RESULT
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", c, length[c], compared[c], errors[c]);
      failed += errors[c] != 0;
    end
    if (failed == 0) begin
      $display("PASS scan_shift: %0d chains, %0d flops, %0d bits compared", CHAINS, flops, CHAINS * longest);
    end else begin
      $display("FAIL scan_shift: %0d of %0d chains lose or change bits", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
