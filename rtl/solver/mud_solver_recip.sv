module mud_solver_recip #(
  parameter int LANES = 2,
  localparam int SB = (LANES > 2) ? 2 : 1,
  localparam int SLOTS = 1 << SB,
  localparam int RLOAD = (LANES == 4) ? 21 : 16,
  localparam int TAPS = ((RLOAD + 5 > 24) ? RLOAD + 5 : 24) + 1
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              q_valid,
  input  logic [2:0]                        q_row,
  input  logic [47:0]                       q_data,
  input  logic [31:0]                       q_direction,
  input  logic [TAPS-1:0]                   tok_valid,
  input  logic [TAPS-1:0][SB-1:0]              tok_slot,
  input  logic [TAPS-1:0][1:0]              tok_pass,
  input  logic [34:0]                       rr,
  output logic [3:0][15:0]                  scale_q_mantissa,
  output logic [5:0]                        scale_q_shift,
  output logic [3:0][15:0]                  scale_p_mantissa,
  output logic [5:0]                        scale_p_shift
);

  // d = p^H q, a row at a time. The component of p is split into a signed high byte and an
  // unsigned low byte, and the four half products are summed into d in the next stage.
  logic signed [7:0]  direction_i_high;
  logic signed [8:0]  direction_i_low;
  logic signed [7:0]  direction_q_high;
  logic signed [8:0]  direction_q_low;
  logic signed [31:0] product_i_high;
  logic signed [31:0] product_i_low;
  logic signed [31:0] product_q_high;
  logic signed [31:0] product_q_low;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [43:0] dot;
  logic               dot_done;

  assign direction_i_high = q_direction[15:8];
  assign direction_i_low = {1'b0, q_direction[7:0]};
  assign direction_q_high = q_direction[31:24];
  assign direction_q_low = {1'b0, q_direction[23:16]};

  always_ff @(posedge clk) begin
    if (rst) begin
      product_i_high <= '0;
      product_i_low <= '0;
      product_q_high <= '0;
      product_q_low <= '0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      dot <= '0;
      dot_done <= 1'b0;
    end else begin
      product_valid <= q_valid;
      dot_done <= product_valid && product_last;
      if (q_valid) begin
        product_i_high <= direction_i_high * signed'(q_data[23:0]);
        product_i_low <= direction_i_low * signed'(q_data[23:0]);
        product_q_high <= direction_q_high * signed'(q_data[47:24]);
        product_q_low <= direction_q_low * signed'(q_data[47:24]);
        product_first <= q_row == 3'd0;
        product_last <= q_row == 3'd7;
      end
      if (product_valid) begin
        dot <= (product_first ? 44'sd0 : dot) + (44'(product_i_high) <<< 8) + 44'(product_i_low) + (44'(product_q_high) <<< 8) + 44'(product_q_low);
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
  logic [16:0] divider_next;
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
    .quotient_next   (divider_next),
    .quotient_length (divider_length)
  );

  // Quotient mantissas of alpha = rr / d and beta = rr_new / rr. Both factors are registered, the
  // reciprocal of d straight from the divider's last step.
  logic [15:0] factor_a;
  logic [5:0]  factor_a_length;
  logic [16:0] factor_b;
  logic [5:0]  factor_b_length;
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
      factor_a <= '0;
      factor_a_length <= '0;
      factor_b <= '0;
      factor_b_length <= '0;
    end else if (alpha_operands) begin
      factor_a <= rr_mantissa[tok_slot[4]];
      factor_a_length <= rr_length[tok_slot[4]];
      factor_b <= divider_next;
      factor_b_length <= divider_length;
    end else if (beta_operands) begin
      factor_a <= norm_mantissa;
      factor_a_length <= norm_length;
      factor_b <= rr_recip[tok_slot[15]];
      factor_b_length <= rr_recip_length[tok_slot[15]];
    end
  end

  assign full_product = factor_a * factor_b;

  // loaded in every cycle, and read only in the cycle after its factors
  always_ff @(posedge clk) begin
    if (rst) begin
      quotient_product <= '0;
      numerator_length <= '0;
      denominator_length <= '0;
    end else begin
      quotient_product <= full_product[32:16];
      numerator_length <= factor_a_length;
      denominator_length <= factor_b_length;
    end
  end

  // The shift code is 18 - e, clamped where the scaled value no longer changes. Each component
  // has its own copy of the mantissa to keep the fan-out into its multiplier small.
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
        scale_q_mantissa <= {4{16'd1}};
        scale_q_shift <= 6'd18;
        scale_p_mantissa <= '0;
        scale_p_shift <= '0;
      end else if (dot_positive[select_slot]) begin
        scale_q_mantissa <= {4{select_mantissa}};
        scale_q_shift <= select_shift;
        scale_p_mantissa <= {4{select_mantissa}};
        scale_p_shift <= select_shift;
      end else begin
        scale_q_mantissa <= '0;
        scale_q_shift <= '0;
        scale_p_mantissa <= '0;
        scale_p_shift <= '0;
      end
    end else if (beta_select) begin
      if (tok_pass[17] == 2'd1 && dot_positive[select_slot]) begin
        scale_p_mantissa <= {4{select_mantissa}};
        scale_p_shift <= select_shift;
      end else begin
        scale_p_mantissa <= '0;
        scale_p_shift <= '0;
      end
    end
  end

  // assertions wait for the first reset, since flops hold any value at power-up
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  a_dot_in_step: assert property (@(posedge clk) disable iff (rst || !reset_seen) iterate_d |-> dot_done)
    else $error("d not complete at its tail step");

endmodule
