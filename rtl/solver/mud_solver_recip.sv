module mud_solver_recip #(
  parameter int LANES = 2,
  localparam int SB = (LANES > 2) ? 2 : 1,
  localparam int SLOTS = 1 << SB,
  localparam int RLOAD = (LANES == 4) ? 21 : 16,
  localparam int TAPS = ((RLOAD + 5 > 24) ? RLOAD + 5 : 24) + 1
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              q_valid,
  input  logic [2:0]                        q_row,
  input  logic [47:0]                       q_data,
  input  logic [31:0]                       q_direction,
  input  logic [TAPS-1:0]                   tok_valid,
  input  logic [TAPS-1:0][SB-1:0]              tok_slot,
  input  logic [TAPS-1:0][1:0]              tok_pass,
  input  logic [34:0]                       rr,
  output logic [15:0]                       scale_q_mantissa,
  output logic [5:0]                        scale_q_shift,
  output logic [15:0]                       scale_p_mantissa,
  output logic [5:0]                        scale_p_shift
);

  // d = p^H q, a row at a time
  logic signed [39:0] product_i;
  logic signed [39:0] product_q;
  logic               product_valid;
  logic [2:0]         product_row;
  logic signed [43:0] dot;
  logic               dot_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_i <= '0;
      product_q <= '0;
      product_valid <= 1'b0;
      product_row <= '0;
      dot <= '0;
      dot_done <= 1'b0;
    end else begin
      product_valid <= q_valid;
      dot_done <= product_valid && product_row == 3'd7;
      if (q_valid) begin
        product_i <= signed'(q_direction[15:0]) * signed'(q_data[23:0]);
        product_q <= signed'(q_direction[31:16]) * signed'(q_data[47:24]);
        product_row <= q_row;
      end
      if (product_valid) begin
        dot <= ((product_row == 3'd0) ? 44'sd0 : dot) + 44'(product_i) + 44'(product_q);
      end
    end
  end

  // tail events; a residual pass loads the divider at tap RLOAD, where no other slot divides
  logic iterate_d;
  logic divide_rr;
  logic store_recip;
  logic alpha_select;
  logic norm_rr;
  logic beta_select;

  assign iterate_d = tok_valid[0] && tok_pass[0] != 2'd0;
  assign divide_rr = tok_valid[RLOAD] && tok_pass[RLOAD] == 2'd0;
  assign store_recip = tok_valid[RLOAD+5] && tok_pass[RLOAD+5] == 2'd0;
  assign alpha_select = tok_valid[6];
  assign norm_rr = tok_valid[15] && tok_pass[15] != 2'd2;
  assign beta_select = tok_valid[17] && tok_pass[17] != 2'd2;

  // normalizer for d and r^H r
  logic [43:0] norm_value;
  logic [5:0]  norm_length;
  logic [15:0] norm_mantissa;

  // d of every pass is complete at tap 0, where no r^H r is normalized, so the local flag
  // selects the input and keeps the token line off this path
  assign norm_value = dot_done ? dot : {9'b0, rr};

  mud_solver_normalizer u_normalizer (
    .value    (norm_value),
    .length   (norm_length),
    .mantissa (norm_mantissa)
  );

  logic        divider_load;
  logic [15:0] divider_divisor;
  logic [5:0]  divider_in_length;
  logic [16:0] divider_quotient;
  logic [5:0]  divider_length;

  // chain slot scalars
  logic [15:0] rr_mantissa [SLOTS];
  logic [5:0]  rr_length [SLOTS];
  logic [16:0] rr_recip [SLOTS];
  logic [5:0]  rr_recip_length [SLOTS];
  logic        dot_positive [SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        rr_mantissa[s] <= '0;
        rr_length[s] <= '0;
        rr_recip[s] <= '0;
        rr_recip_length[s] <= '0;
        dot_positive[s] <= 1'b0;
      end
    end else begin
      if (iterate_d) begin
        dot_positive[tok_slot[0]] <= !dot[43] && dot != 44'sd0;
      end
      if (norm_rr) begin
        rr_mantissa[tok_slot[15]] <= norm_mantissa;
        rr_length[tok_slot[15]] <= norm_length;
      end
      if (store_recip) begin
        rr_recip[tok_slot[RLOAD+5]] <= divider_quotient;
        rr_recip_length[tok_slot[RLOAD+5]] <= divider_length;
      end
    end
  end

  // reciprocal

  assign divider_load = iterate_d || divide_rr;
  assign divider_divisor = dot_done ? norm_mantissa : rr_mantissa[tok_slot[RLOAD]];
  assign divider_in_length = dot_done ? norm_length : rr_length[tok_slot[RLOAD]];

  mud_solver_divider u_divider (
    .clk             (clk),
    .rst             (rst),
    .load            (divider_load),
    .divisor         (divider_divisor),
    .length          (divider_in_length),
    .quotient        (divider_quotient),
    .quotient_length (divider_length)
  );

  // Quotient mantissas of alpha = rr / d and beta = rr_new / rr. The operands are registered a cycle
  // early, except the divider's result, which arrives just in time.
  logic        product_go;
  logic        product_beta;
  logic [15:0] factor_a;
  logic [16:0] factor_recip;
  logic [5:0]  factor_a_length;
  logic [5:0]  factor_recip_length;
  logic [16:0] factor_b;
  logic [32:0] full_product;
  logic [16:0] quotient_product;
  logic [5:0]  numerator_length;
  logic [5:0]  denominator_length;
  logic        alpha_operands;
  logic        beta_operands;

  assign alpha_operands = tok_valid[4] && tok_pass[4] != 2'd0;
  assign beta_operands = tok_valid[15] && tok_pass[15] == 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_go <= 1'b0;
      product_beta <= 1'b0;
      factor_a <= '0;
      factor_a_length <= '0;
      factor_recip <= '0;
      factor_recip_length <= '0;
    end else begin
      product_go <= alpha_operands || beta_operands;
      product_beta <= beta_operands;
      if (alpha_operands) begin
        factor_a <= rr_mantissa[tok_slot[4]];
        factor_a_length <= rr_length[tok_slot[4]];
      end else if (beta_operands) begin
        factor_a <= norm_mantissa;
        factor_a_length <= norm_length;
        factor_recip <= rr_recip[tok_slot[15]];
        factor_recip_length <= rr_recip_length[tok_slot[15]];
      end
    end
  end

  assign factor_b = product_beta ? factor_recip : divider_quotient;
  assign full_product = factor_a * factor_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      quotient_product <= '0;
      numerator_length <= '0;
      denominator_length <= '0;
    end else if (product_go) begin
      quotient_product <= full_product[32:16];
      numerator_length <= factor_a_length;
      denominator_length <= product_beta ? factor_recip_length : divider_length;
    end
  end

  // The shift code is 18 - e, clamped where the scaled value no longer changes.
  logic [15:0]       select_mantissa;
  logic signed [8:0] select_code;
  logic [5:0]        select_shift;
  logic [SB-1:0]     select_slot;

  assign select_mantissa = quotient_product[16] ? quotient_product[16:1] : quotient_product[15:0];
  assign select_code = 9'sd33 + signed'({3'b0, denominator_length}) + signed'({8'b0, !quotient_product[16]}) - signed'({3'b0, numerator_length});
  assign select_shift = (select_code < 9'sd0) ? 6'd0 : (select_code > 9'sd58) ? 6'd58 : select_code[5:0];
  assign select_slot = beta_select ? tok_slot[17] : tok_slot[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_q_mantissa <= '0;
      scale_q_shift <= '0;
      scale_p_mantissa <= '0;
      scale_p_shift <= '0;
    end else if (alpha_select) begin
      if (tok_pass[6] == 2'd0) begin
        scale_q_mantissa <= 16'd1;
        scale_q_shift <= 6'd18;
        scale_p_mantissa <= '0;
        scale_p_shift <= '0;
      end else if (dot_positive[select_slot]) begin
        scale_q_mantissa <= select_mantissa;
        scale_q_shift <= select_shift;
        scale_p_mantissa <= select_mantissa;
        scale_p_shift <= select_shift;
      end else begin
        scale_q_mantissa <= '0;
        scale_q_shift <= '0;
        scale_p_mantissa <= '0;
        scale_p_shift <= '0;
      end
    end else if (beta_select) begin
      if (tok_pass[17] == 2'd1 && dot_positive[select_slot]) begin
        scale_p_mantissa <= select_mantissa;
        scale_p_shift <= select_shift;
      end else begin
        scale_p_mantissa <= '0;
        scale_p_shift <= '0;
      end
    end
  end

  a_dot_in_step: assert property (@(posedge clk) disable iff (rst) iterate_d |-> dot_done)
    else $error("d not complete at its tail step");

endmodule
