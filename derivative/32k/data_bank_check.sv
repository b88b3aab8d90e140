// Data-bank rule of the 32 KB derivative (Kokanee-TXC specification, section Release 1.4: the
// 32 KB derivative, paragraph Data bank), checked at the pins of each bank's two SRAMs in every
// bench run of the derivative:
// - an SRAM is enabled only in a cycle in which its bank's wrapper is enabled with that way, and
//   the wrapper enabled with a way enables that way's SRAM;
// - an enabled SRAM's address is the set and its write is the wrapper's, so that the block of the
//   line in set S and way W stands in word S of way W's SRAM;
// - in the cycle after a read, the wrapper's read data is the read way's SRAM output.
// The bind at the end puts one copy into each txc_data_bank. Sign-off's bench may not reach inside
// the design, so this check is not in the bench's file list: the changed-code mutants check of the
// derivative compiles it beside the bench, where a reversed or always-on SRAM enable or a reversed
// SRAM address shows no difference at the ports. Release 1.2's wrapper has one SRAM, so only the
// derivative uses it.
module txc_data_bank_check #(
  parameter int SET_BITS = 8
) (
  input logic                clk,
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
  input logic [127:0]        rd1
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

endmodule

bind txc_data_bank txc_data_bank_check #(
  .SET_BITS (txc_pkg::SET_BITS)
) u_data_bank_check (
  .clk       (clk),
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
  .rd1       (u_way1.rd_out)
);
