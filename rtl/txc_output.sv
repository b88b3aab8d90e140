// Gathers the texels of a quad and holds finished quads in a skid buffer.
module txc_output
  import txc_pkg::*;
#(
  parameter int DECODERS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          advance,
  input  logic                          texel_valid,    // decoder stage 3 holds a slot
  input  logic                          texel_final,    // final slot of its quad
  input  logic                          texel_half,     // tap half of the slot
  input  logic [DECODERS-1:0]           texel_active,
  input  logic [DECODERS-1:0][31:0]     texel,
  input  logic [QUAD_ID_BITS-1:0]       texel_quad,
  output logic                          room,
  output logic                          room_next,
  output logic                          tex_valid,
  input  logic                          tex_ready,
  output logic [511:0]                  tex_data,
  output logic [QUAD_ID_BITS-1:0]       tex_quad
);

  localparam int HALVES = TAPS / DECODERS;

  // GATHER
  logic [TAPS-1:0][31:0] beat;

  if (HALVES == 1) begin : g_direct

    // A decoder with one tap loads its stage 3 register only for that tap,
    // so the register still holds the texel of an earlier pass of the quad
    // and serves as the gather register.
    assign beat = texel;

  end else begin : g_gather

    logic [TAPS-1:0][31:0] gather;

    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      localparam int D = t % DECODERS;
      localparam int H = t / DECODERS;

      logic hit;
      logic gather_clk;

      assign hit = texel_active[D] && (texel_half == 1'(H));

      txc_clock_gate u_gate (
        .clk         (clk),
        .enable      ((advance & texel_valid & hit) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gather_clk)
      );

      always_ff @(posedge gather_clk) begin
        gather[t] <= texel[D];
      end

      // The final slot is always the last half, so only its taps can come
      // straight from the decoders.
      if (H == HALVES - 1) begin : g_last
        assign beat[t] = texel_active[D] ? texel[D] : gather[t];
      end else begin : g_early
        assign beat[t] = gather[t];
      end
    end

  end

  // SKID CONTROL
  logic push;
  logic pop;
  logic head_valid;
  logic spare_valid;
  logic head_load;
  logic spare_load;
  logic head_valid_next;
  logic spare_valid_next;

  always_comb begin
    push = advance & texel_valid & texel_final;
    pop = head_valid & tex_ready;
    head_load = (push & (~head_valid | pop)) | (pop & spare_valid);
    spare_load = push & head_valid & ~pop;
    head_valid_next = push | spare_valid | (head_valid & ~pop);
    spare_valid_next = spare_load | (spare_valid & ~pop);
    room_next = ~(head_valid_next & spare_valid_next);
  end

  // Room is registered so that tex_ready reaches no output. It is computed
  // for the worst case of no pop in the next cycle, so a push never meets a
  // full buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      room <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      room <= room_next;
    end
  end

  // SKID ENTRIES
  logic                    head_clk;
  logic                    spare_clk;
  logic [511:0]            spare_data;
  logic [QUAD_ID_BITS-1:0] spare_quad;

  txc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  txc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= beat;
    spare_quad <= texel_quad;
  end

  always_ff @(posedge head_clk) begin
    tex_data <= spare_valid ? spare_data : beat;
    tex_quad <= spare_valid ? spare_quad : texel_quad;
  end

  assign tex_valid = head_valid;

endmodule
