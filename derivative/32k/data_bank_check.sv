// Data-bank and way-clock rules of the 32 KB derivative (Kokanee-TXC specification, section
// Release 1.4: the 32 KB derivative, paragraphs Data bank and Way clocks), checked at the pins of
// each bank's two SRAMs in every bench run of the derivative:
// - an SRAM is enabled only in a cycle in which its bank's wrapper is enabled with that way, and
//   the wrapper enabled with a way enables that way's SRAM;
// - an enabled SRAM's address is the set and its write is the wrapper's, so that the block of the
//   line in set S and way W stands in word S of way W's SRAM;
// - in the cycle after a read, the wrapper's read data is the read way's SRAM output;
// - an SRAM's clock rises only at a rising edge of clk, once, and only when the SRAM is enabled or
//   scan_en is high;
// - every edge at which an SRAM is enabled, or scan_en is high, reaches the SRAM's clock pin.
// The bind at the end puts one copy into each txc_data_bank. Sign-off's bench may not reach inside
// the design, so this check is not in the bench's file list: the changed-code mutants check of the
// derivative compiles it beside the bench, where a reversed or always-on SRAM enable, a reversed
// SRAM address or a way clock gate that is always open or never opens shows no difference at the
// ports. Release 1.2's wrapper has one SRAM, so only the derivative uses it.
module txc_data_bank_check #(
  parameter int SET_BITS = 8
) (
  input logic                clk,
  input logic                scan_en,
  input logic                enable,
  input logic                write,
  input logic [SET_BITS:0]   address,
  input logic [127:0]        read_data,
  input logic                ce0,
  input logic                ce1,
  input logic                we0,
  input logic                we1,
  input logic [SET_BITS-1:0] addr0,
  input logic [SET_BITS-1:0] addr1,
  input logic [127:0]        rd0,
  input logic [127:0]        rd1,
  input logic                clk0,
  input logic                clk1
);

  logic read_last;
  logic way_last;

  initial begin
    read_last = 1'b0;
    way_last = 1'b0;
  end

  always @(posedge clk) begin
    // ENABLES
    if (ce0 === 1'b1 && !(enable === 1'b1 && address[0] === 1'b0))
      $error("data bank %m: way 0's SRAM enabled without its wrapper enabled for way 0 (enable %b, address %h)",
             enable, address);
    if (ce1 === 1'b1 && !(enable === 1'b1 && address[0] === 1'b1))
      $error("data bank %m: way 1's SRAM enabled without its wrapper enabled for way 1 (enable %b, address %h)",
             enable, address);
    if (enable === 1'b1 && address[0] === 1'b0 && ce0 !== 1'b1)
      $error("data bank %m: wrapper enabled for way 0, its SRAM not enabled");
    if (enable === 1'b1 && address[0] === 1'b1 && ce1 !== 1'b1)
      $error("data bank %m: wrapper enabled for way 1, its SRAM not enabled");

    // WORD AND WRITE
    if (ce0 === 1'b1 && (addr0 !== address[SET_BITS:1] || we0 !== write))
      $error("data bank %m: way 0's SRAM at word %h, write %b, for set %h, write %b",
             addr0, we0, address[SET_BITS:1], write);
    if (ce1 === 1'b1 && (addr1 !== address[SET_BITS:1] || we1 !== write))
      $error("data bank %m: way 1's SRAM at word %h, write %b, for set %h, write %b",
             addr1, we1, address[SET_BITS:1], write);

    // READ SELECT
    if (read_last && read_data !== (way_last ? rd1 : rd0))
      $error("data bank %m: read data is not way %0d's SRAM output in the cycle after its read", way_last);
    read_last <= (enable === 1'b1 && write === 1'b0);
    way_last <= address[0];
  end

  // WAY CLOCKS
  // The enables and scan_en are taken at the rising edge of clk, before the registers behind them
  // change, and each way clock's rises are counted with their time. The cycle is judged at the
  // falling edge, because the way clocks rise in the same time step as clk, in either order.
  logic       edge_seen;
  logic [1:0] edge_enable;
  logic       edge_scan;
  realtime    edge_time;
  int         rises [2];
  realtime    rise_time [2];
  int         way;

  initial begin
    edge_seen = 1'b0;
    edge_enable = 2'b00;
    edge_scan = 1'b0;
    edge_time = 0.0;
    rises = '{0, 0};
    rise_time = '{0.0, 0.0};
  end

  always @(posedge clk) begin
    edge_seen = 1'b1;
    edge_enable = {ce1 === 1'b1, ce0 === 1'b1};
    edge_scan = (scan_en === 1'b1);
    edge_time = $realtime;
  end

  // A rise to X, from an unknown enable before reset, is not counted.
  task automatic count_rise(int way_rising);
    rises[way_rising] = rises[way_rising] + 1;
    rise_time[way_rising] = $realtime;
  endtask

  always @(posedge clk0) if (clk0 === 1'b1) count_rise(0);
  always @(posedge clk1) if (clk1 === 1'b1) count_rise(1);

  always @(negedge clk) begin
    if (edge_seen) begin
      for (way = 0; way < 2; way++) begin
        if (rises[way] > 0 && !edge_enable[way] && !edge_scan)
          $error("data bank %m: way %0d's SRAM clocked at an edge at which it is not enabled and scan_en is low", way);
        if (rises[way] > 1 || (rises[way] == 1 && rise_time[way] != edge_time))
          $error("data bank %m: way %0d's SRAM clock rose away from clk's edge at %0t (%0d rises in the cycle, last at %0t)",
                 way, edge_time, rises[way], rise_time[way]);
        if (rises[way] == 0 && edge_enable[way])
          $error("data bank %m: way %0d's SRAM enabled at an edge that does not reach its clock pin", way);
        if (rises[way] == 0 && edge_scan)
          $error("data bank %m: scan_en high at an edge that does not reach way %0d's SRAM", way);
      end
    end
    rises = '{0, 0};
  end

endmodule

// scan_en is the block's pin, not the bank's input, so that a bank whose scan_en is tied high shows
// as clocked at its idle edges.
bind txc_data_bank txc_data_bank_check #(
  .SET_BITS (txc_pkg::SET_BITS)
) u_data_bank_check (
  .clk       (clk),
  .scan_en   (kokanee_txc.scan_en),
  .enable    (enable),
  .write     (write),
  .address   (address),
  .read_data (read_data),
  .ce0       (u_way0.ce_in),
  .ce1       (u_way1.ce_in),
  .we0       (u_way0.we_in),
  .we1       (u_way1.we_in),
  .addr0     (u_way0.addr_in),
  .addr1     (u_way1.addr_in),
  .rd0       (u_way0.rd_out),
  .rd1       (u_way1.rd_out),
  .clk0      (u_way0.clk),
  .clk1      (u_way1.clk)
);
