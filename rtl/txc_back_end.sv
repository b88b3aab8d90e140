// Texel back end: crossbar, texel decoders and quad output.
module txc_back_end
  import txc_pkg::*;
#(
  parameter int DECODERS = 16                   // 16 or 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     pass_valid,
  input  texel_pass_t              pass_info,
  input  logic [BANKS-1:0][127:0]  bank_data,
  output logic                     pass_ready,   // from a register only
  output logic                     tex_valid,
  input  logic                     tex_ready,
  output logic [511:0]             tex_data,
  output logic [7:0]               tex_quad
);

  localparam int HALVES = TAPS / DECODERS;

  // STALL
  // Every stage advances together while the skid buffer has room. The core
  // decides on a bank read a cycle ahead from pass_ready, so pass_ready is a
  // register of its own, equal to advance & ~cross_first, and depends on no
  // input in the same cycle.
  logic advance;
  logic room_next;
  logic take;
  logic cross_valid;
  logic cross_first;              // first of two halves still to be decoded
  logic first_next;

  assign take = pass_valid & pass_ready;

  always_comb begin
    first_next = cross_first;
    if (advance) begin
      first_next = !cross_first && pass_valid && (HALVES > 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_valid <= 1'b0;
      cross_first <= 1'b0;
      pass_ready <= 1'b1;
    end else begin
      cross_first <= first_next;
      pass_ready <= room_next & ~first_next;
      if (advance && !cross_first) begin
        cross_valid <= pass_valid;
      end
    end
  end

  // CROSSBAR STAGE
  logic [TAPS-1:0][15:0] cross_color0;
  logic [TAPS-1:0][15:0] cross_color1;
  logic [TAPS-1:0][1:0]  cross_color_index;
  logic [TAPS-1:0][7:0]  cross_alpha0;
  logic [TAPS-1:0][7:0]  cross_alpha1;
  logic [TAPS-1:0][2:0]  cross_alpha_index;

  txc_crossbar u_crossbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (take),
    .format      (pass_info.format),
    .tap_valid   (pass_info.tap_valid),
    .tap_bank    (pass_info.tap_bank),
    .tap_texel   (pass_info.tap_texel),
    .bank_data   (bank_data),
    .color0      (cross_color0),
    .color1      (cross_color1),
    .color_index (cross_color_index),
    .alpha0      (cross_alpha0),
    .alpha1      (cross_alpha1),
    .alpha_index (cross_alpha_index)
  );

  logic                    cross_clk;
  logic                    cross_format;
  logic                    cross_last;
  logic [QUAD_ID_BITS-1:0] cross_quad;
  logic [TAPS-1:0]         cross_taps;

  txc_clock_gate u_cross_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_format <= pass_info.format;
    cross_last <= pass_info.last;
    cross_quad <= pass_info.quad_id;
    cross_taps <= pass_info.tap_valid;
  end

  // DECODER INPUT SELECT
  // With eight decoders a pass is sent in two slots, taps 0 to 7 first.
  logic                             slot_half;
  logic                             slot_final;
  logic [DECODERS-1:0]              slot_active;
  logic [DECODERS-1:0][15:0]        slot_color0;
  logic [DECODERS-1:0][15:0]        slot_color1;
  logic [DECODERS-1:0][1:0]         slot_color_index;
  logic [DECODERS-1:0][7:0]         slot_alpha0;
  logic [DECODERS-1:0][7:0]         slot_alpha1;
  logic [DECODERS-1:0][2:0]         slot_alpha_index;

  always_comb begin
    int tap;
    slot_half = (HALVES > 1) && !cross_first;
    slot_final = cross_last && (slot_half || (HALVES == 1));
    for (int d = 0; d < DECODERS; d++) begin
      tap = slot_half ? d + DECODERS : d;
      slot_active[d] = cross_taps[tap];
      slot_color0[d] = cross_color0[tap];
      slot_color1[d] = cross_color1[tap];
      slot_color_index[d] = cross_color_index[tap];
      slot_alpha0[d] = cross_alpha0[tap];
      slot_alpha1[d] = cross_alpha1[tap];
      slot_alpha_index[d] = cross_alpha_index[tap];
    end
  end

  // DECODE STAGE CONTROL
  // Slot records follow the decoder stages. Stage 1 is in index 0.
  logic [2:0]                         stage_valid;
  logic [2:0]                         stage_final;
  logic [2:0]                         stage_half;
  logic [2:0][DECODERS-1:0]           stage_active;
  logic [2:0][QUAD_ID_BITS-1:0]       stage_quad;
  logic [2:0]                         stage_load;
  logic [2:0]                         stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[1:0], cross_valid};
    end
  end

  assign stage_load = {advance & stage_valid[1], advance & stage_valid[0], advance & cross_valid};

  for (genvar s = 0; s < 3; s++) begin : g_stage
    logic                    final_q;
    logic                    half_q;
    logic [DECODERS-1:0]     active_q;
    logic [QUAD_ID_BITS-1:0] quad_q;

    txc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[s] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );

    if (s == 0) begin : g_first
      always_ff @(posedge stage_clk[s]) begin
        final_q <= slot_final;
        half_q <= slot_half;
        active_q <= slot_active;
        quad_q <= cross_quad;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[s]) begin
        final_q <= stage_final[s-1];
        half_q <= stage_half[s-1];
        active_q <= stage_active[s-1];
        quad_q <= stage_quad[s-1];
      end
    end

    assign stage_final[s] = final_q;
    assign stage_half[s] = half_q;
    assign stage_active[s] = active_q;
    assign stage_quad[s] = quad_q;
  end

  // DECODERS
  // A decoder stage loads only for an active tap, which keeps idle decoders
  // quiet and lets the stage 3 register hold its texel for the gather.
  logic [DECODERS-1:0][31:0] decoded;

  for (genvar d = 0; d < DECODERS; d++) begin : g_decoder
    logic [2:0] decoder_enable;

    assign decoder_enable[0] = stage_load[0] & slot_active[d];
    assign decoder_enable[1] = stage_load[1] & stage_active[0][d];
    assign decoder_enable[2] = stage_load[2] & stage_active[1][d];

    txc_texel_decoder u_decoder (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .stage_enable (decoder_enable),
      .format       (cross_format),
      .color0       (slot_color0[d]),
      .color1       (slot_color1[d]),
      .color_index  (slot_color_index[d]),
      .alpha0       (slot_alpha0[d]),
      .alpha1       (slot_alpha1[d]),
      .alpha_index  (slot_alpha_index[d]),
      .texel        (decoded[d])
    );
  end

  // OUTPUT
  txc_output #(
    .DECODERS (DECODERS)
  ) u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .texel_valid  (stage_valid[2]),
    .texel_final  (stage_final[2]),
    .texel_half   (stage_half[2]),
    .texel_active (stage_active[2]),
    .texel        (decoded),
    .texel_quad   (stage_quad[2]),
    .room         (advance),
    .room_next    (room_next),
    .tex_valid    (tex_valid),
    .tex_ready    (tex_ready),
    .tex_data     (tex_data),
    .tex_quad     (tex_quad)
  );

endmodule
