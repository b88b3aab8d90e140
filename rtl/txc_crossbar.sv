// Selects the endpoints and indices of each tap from the bank blocks.
module txc_crossbar
  import txc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     load,
  input  logic                     format,
  input  logic [TAPS-1:0]          tap_valid,
  input  logic [TAPS-1:0][1:0]     tap_bank,
  input  logic [TAPS-1:0][3:0]     tap_texel,
  input  logic [BANKS-1:0][127:0]  bank_data,
  output logic [TAPS-1:0][15:0]    color0,
  output logic [TAPS-1:0][15:0]    color1,
  output logic [TAPS-1:0][1:0]     color_index,
  output logic [TAPS-1:0][7:0]     alpha0,
  output logic [TAPS-1:0][7:0]     alpha1,
  output logic [TAPS-1:0][2:0]     alpha_index
);

  // COLOR HALF OF EACH BLOCK
  // BC1 keeps its color fields in the low 64 bits, BC3 in the high 64 bits.
  // The alpha fields of BC3 are in the low 64 bits and unused for BC1.
  logic [BANKS-1:0][63:0] color_block;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      color_block[b] = (format == FORMAT_BC3) ? bank_data[b][127:64] : bank_data[b][63:0];
    end
  end

  for (genvar t = 0; t < TAPS; t++) begin : g_tap

    // FIELD SELECT
    logic [63:0] color_fields;
    logic [63:0] alpha_fields;
    logic [31:0] color_indices;
    logic [47:0] alpha_indices;

    always_comb begin
      color_fields = color_block[tap_bank[t]];
      alpha_fields = bank_data[tap_bank[t]][63:0];
      color_indices = color_fields[63:32];
      alpha_indices = alpha_fields[63:16];
    end

    // TAP REGISTER
    logic tap_clk;

    txc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((load & tap_valid[t]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    logic [15:0] color0_q;
    logic [15:0] color1_q;
    logic [1:0]  color_index_q;
    logic [7:0]  alpha0_q;
    logic [7:0]  alpha1_q;
    logic [2:0]  alpha_index_q;

    always_ff @(posedge tap_clk) begin
      color0_q <= color_fields[15:0];
      color1_q <= color_fields[31:16];
      color_index_q <= color_indices[2*tap_texel[t] +: 2];
      alpha0_q <= alpha_fields[7:0];
      alpha1_q <= alpha_fields[15:8];
      alpha_index_q <= alpha_indices[3*tap_texel[t] +: 3];
    end

    assign color0[t] = color0_q;
    assign color1[t] = color1_q;
    assign color_index[t] = color_index_q;
    assign alpha0[t] = alpha0_q;
    assign alpha1[t] = alpha1_q;
    assign alpha_index[t] = alpha_index_q;

  end

endmodule
