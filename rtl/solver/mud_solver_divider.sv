module mud_solver_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [15:0] divisor,
  input  logic [5:0]  length,
  output logic [16:0] quotient,
  output logic [16:0] quotient_next,
  output logic [5:0]  quotient_length
);

  // Quotient floor((2^32 - 1) / divisor) of a normalized divisor. Bit 16 is always set, and the
  // other sixteen come from eight radix-4 steps, two in each of the four cycles after the load.
  logic [15:0] remainder;
  logic [15:0] digits;
  logic [15:0] held;
  logic [17:0] held_triple;
  logic [2:0]  remaining;
  logic [15:0] step_mid;
  logic [15:0] step_out;
  logic [1:0]  digit_high;
  logic [1:0]  digit_low;

  function automatic logic [17:0] radix4(input logic [15:0] rest, input logic [15:0] d, input logic [17:0] d3);
    logic [17:0] shifted;
    logic [18:0] minus1;
    logic [18:0] minus2;
    logic [18:0] minus3;
    shifted = {rest, 2'b11};
    minus1 = {1'b0, shifted} - {3'b0, d};
    minus2 = {1'b0, shifted} - {2'b0, d, 1'b0};
    minus3 = {1'b0, shifted} - {1'b0, d3};
    if (!minus3[18]) begin
      radix4 = {2'd3, minus3[15:0]};
    end else if (!minus2[18]) begin
      radix4 = {2'd2, minus2[15:0]};
    end else if (!minus1[18]) begin
      radix4 = {2'd1, minus1[15:0]};
    end else begin
      radix4 = {2'd0, shifted[15:0]};
    end
  endfunction

  assign {digit_high, step_mid} = radix4(remainder, held, held_triple);
  assign {digit_low, step_out} = radix4(step_mid, held, held_triple);

  always_ff @(posedge clk) begin
    if (rst) begin
      remainder <= '0;
      digits <= '0;
      held <= '0;
      held_triple <= '0;
      remaining <= '0;
      quotient_length <= '0;
    end else if (load) begin
      remainder <= ~divisor;
      held <= divisor;
      held_triple <= {2'b0, divisor} + {1'b0, divisor, 1'b0};
      remaining <= 3'd4;
      quotient_length <= length;
    end else if (remaining != 3'd0) begin
      remainder <= step_out;
      digits <= {digits[11:0], digit_high, digit_low};
      remaining <= remaining - 3'd1;
    end
  end

  assign quotient = {1'b1, digits};

  // the quotient as it stands after this cycle's step, final in the cycle of the last step
  assign quotient_next = {1'b1, digits[11:0], digit_high, digit_low};

  // assertions wait for the first reset, since flops hold any value at power-up
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  a_divider_idle: assert property (@(posedge clk) disable iff (rst || !reset_seen) load |-> remaining == 3'd0)
    else $error("divider loaded while busy");

endmodule
