// BC1 and BC3 decoder of one texel, three pipeline stages.
module txc_texel_decoder
  import txc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  stage_enable,   // stage 1 in bit 0
  input  logic        format,
  input  logic [15:0] color0,
  input  logic [15:0] color1,
  input  logic [1:0]  color_index,
  input  logic [7:0]  alpha0,
  input  logic [7:0]  alpha1,
  input  logic [2:0]  alpha_index,
  output logic [31:0] texel
);

  // CLOCK GATES
  logic [2:0] stage_clk;

  for (genvar s = 0; s < 3; s++) begin : g_gate
    txc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // STAGE 1 COLOR OPERANDS
  // Every code is decoded as (first + 2 * second) / 3 in four-color mode and
  // (first + second) / 2 in three-color mode, so the endpoints themselves need
  // no bypass. The transparent texel uses zero operands.
  logic        four_color;
  logic        transparent;
  logic [15:0] first_next;
  logic [15:0] second_next;

  always_comb begin
    four_color = (format == FORMAT_BC3) || (color0 > color1);
    transparent = !four_color && (color_index == 2'd3);
    first_next = (color_index[1] ^ color_index[0]) ? color1 : color0;
    second_next = color_index[0] ? color1 : color0;
    if (transparent) begin
      first_next = '0;
      second_next = '0;
    end
  end

  // STAGE 1 ALPHA OPERANDS
  // Alpha is low + floor(weight * span / 7) or low + floor(weight * span / 5),
  // with low the smaller endpoint and span the difference. Fixed alphas use
  // weight 0 and carry their value in low.
  logic       alpha_greater;
  logic [7:0] low_next;
  logic [7:0] span_next;
  logic [2:0] weight_next;

  always_comb begin
    alpha_greater = alpha0 > alpha1;
    span_next = alpha_greater ? alpha0 - alpha1 : alpha1 - alpha0;
    low_next = alpha_greater ? alpha1 : alpha0;
    weight_next = 3'd0;

    if (format == FORMAT_BC1) begin
      low_next = transparent ? 8'd0 : 8'd255;
    end else if (alpha_greater) begin
      case (alpha_index)
        3'd0:    weight_next = 3'd7;
        3'd1:    weight_next = 3'd0;
        default: weight_next = 3'(4'd8 - {1'b0, alpha_index});
      endcase
    end else begin
      case (alpha_index)
        3'd0:    weight_next = 3'd0;
        3'd1:    weight_next = 3'd5;
        3'd6:    low_next = 8'd0;
        3'd7:    low_next = 8'd255;
        default: weight_next = alpha_index - 3'd1;
      endcase
    end
  end

  // STAGE 1 REGISTERS
  logic [15:0] first_color;
  logic [15:0] second_color;
  logic        thirds;            // four-color mode, divide by 3
  logic [7:0]  alpha_low;
  logic [7:0]  alpha_span;
  logic [2:0]  alpha_weight;
  logic        sevenths;          // eight-alpha mode, divide by 7

  always_ff @(posedge stage_clk[0]) begin
    first_color <= first_next;
    second_color <= second_next;
    thirds <= four_color;
    alpha_low <= low_next;
    alpha_span <= span_next;
    alpha_weight <= weight_next;
    sevenths <= alpha_greater;
  end

  // LOOKUP TABLES
  // Small residues and the alpha fraction are constant tables, so that
  // synthesis builds them as flat logic rather than dividers.
  function automatic logic [15:0][1:0] residue3_table();
    for (int i = 0; i < 16; i++) begin
      residue3_table[i] = 2'(i % 3);
    end
  endfunction

  function automatic logic [63:0][2:0] remainder_table();
    for (int i = 0; i < 64; i++) begin
      remainder_table[i] = (i >= 32) ? 3'((i - 32) % 7) : 3'(i % 5);
    end
  endfunction

  function automatic logic [127:0][2:0] fraction_table();
    for (int i = 0; i < 128; i++) begin
      fraction_table[i] = (i >= 64) ? 3'(((i / 8) % 8) * (i % 8) / 7) : 3'((i / 8) * (i % 8) / 5);
    end
  endfunction

  localparam logic [15:0][1:0]  RESIDUE3 = residue3_table();        // digit sum
  localparam logic [63:0][2:0]  REMAINDER = remainder_table();       // {sevenths, digit sum}
  localparam logic [127:0][2:0] FRACTION = fraction_table();        // {sevenths, weight, remainder}

  // STAGE 2 EXPANSION AND COLOR SUMS
  // The residue of each sum modulo 3 comes from its 2-bit digit sum, since
  // 4 = 1 mod 3. Only nine bits of the sum are kept.
  logic [2:0][7:0] first_wide;
  logic [2:0][7:0] second_wide;
  logic [2:0][9:0] full_sum;
  logic [2:0][3:0] digit_sum;
  logic [2:0][8:0] sum_next;
  logic [2:0][1:0] residue_next;

  always_comb begin
    first_wide[0] = {first_color[15:11], first_color[15:13]};
    first_wide[1] = {first_color[10:5], first_color[10:9]};
    first_wide[2] = {first_color[4:0], first_color[4:2]};
    second_wide[0] = {second_color[15:11], second_color[15:13]};
    second_wide[1] = {second_color[10:5], second_color[10:9]};
    second_wide[2] = {second_color[4:0], second_color[4:2]};
    for (int c = 0; c < 3; c++) begin
      if (thirds) begin
        full_sum[c] = {2'b00, first_wide[c]} + {1'b0, second_wide[c], 1'b0};
      end else begin
        full_sum[c] = {2'b00, first_wide[c]} + {2'b00, second_wide[c]};
      end
      digit_sum[c] = {2'd0, full_sum[c][9:8]} + {2'd0, full_sum[c][7:6]} + {2'd0, full_sum[c][5:4]}
                   + {2'd0, full_sum[c][3:2]} + {2'd0, full_sum[c][1:0]};
      sum_next[c] = full_sum[c][8:0];
      residue_next[c] = RESIDUE3[digit_sum[c]];
    end
  end

  // STAGE 2 SPAN QUOTIENT AND FRACTION
  // With span = d * quotient + remainder, floor(weight * span / d) is
  // weight * quotient + floor(weight * remainder / d), and the second term is
  // a table. The remainders come from digit sums (8 = 1 mod 7, 16 = 1 mod 5).
  // The quotient is below 64, so it is (span - remainder) times the inverse of
  // d modulo 64 (55 for 7, 13 for 5). Modulo 64, -55 is 9 and -13 is 51.
  logic [4:0] digits7;
  logic [4:0] digits5;
  logic [2:0] remainder7;
  logic [2:0] remainder5;
  logic [5:0] quotient7;
  logic [5:0] quotient5;
  logic [2:0] remainder;
  logic [5:0] quotient_next;
  logic [2:0] fraction_next;

  always_comb begin
    digits7 = {3'd0, alpha_span[7:6]} + {2'd0, alpha_span[5:3]} + {2'd0, alpha_span[2:0]};
    digits5 = {1'b0, alpha_span[7:4]} + {1'b0, alpha_span[3:0]};
    remainder7 = REMAINDER[{1'b1, digits7}];
    remainder5 = REMAINDER[{1'b0, digits5}];
    quotient7 = alpha_span[5:0] * 6'd55 + {3'd0, remainder7} * 6'd9;
    quotient5 = alpha_span[5:0] * 6'd13 + {3'd0, remainder5} * 6'd51;
    remainder = sevenths ? remainder7 : remainder5;
    quotient_next = sevenths ? quotient7 : quotient5;
    fraction_next = FRACTION[{sevenths, alpha_weight, remainder}];
  end

  // STAGE 2 REGISTERS
  logic [2:0][8:0] color_sum;
  logic [2:0][1:0] residue;
  logic            sum_thirds;
  logic [7:0]      sum_low;
  logic [5:0]      quotient;
  logic [2:0]      fraction;
  logic [2:0]      sum_weight;

  always_ff @(posedge stage_clk[1]) begin
    color_sum <= sum_next;
    residue <= residue_next;
    sum_thirds <= thirds;
    sum_low <= alpha_low;
    quotient <= quotient_next;
    fraction <= fraction_next;
    sum_weight <= alpha_weight;
  end

  // STAGE 3 DIVISION AND SELECT
  // The quotient sum / 3 is below 256, so it is the low byte of
  // (residue - sum) * 85, because -85 is the inverse of 3 modulo 256. The
  // negation is taken as ~sum + 1.
  logic [2:0][7:0] channel;
  logic [7:0]      scaled;
  logic [7:0]      alpha;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      if (sum_thirds) begin
        channel[c] = (~color_sum[c][7:0]) * 8'd85 + ({6'd0, residue[c]} + 8'd1) * 8'd85;
      end else begin
        channel[c] = color_sum[c][8:1];
      end
    end
    scaled = {2'd0, sum_weight} * quotient;
    alpha = sum_low + scaled + {5'd0, fraction};
  end

  // STAGE 3 REGISTERS
  always_ff @(posedge stage_clk[2]) begin
    texel <= {alpha, channel[2], channel[1], channel[0]};
  end

endmodule
