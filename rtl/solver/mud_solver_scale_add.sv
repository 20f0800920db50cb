module mud_solver_scale_add #(
  parameter int WIDTH = 16
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               start,
  input  logic [3:0][15:0]   mantissa,
  input  logic [5:0]         shift,
  input  logic [4*WIDTH-1:0] operand,
  input  logic [63:0]        base,
  input  logic               subtract,
  output logic [63:0]        result
);

  localparam int PRODUCT = WIDTH + 17;
  localparam int SHIFTED = PRODUCT + 19;

  logic shift_valid;
  logic add_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      shift_valid <= start;
      add_valid <= shift_valid;
    end
  end

  // multiply
  logic                      multiply_gclk;
  logic signed [PRODUCT-1:0] product [4];
  logic [5:0]                product_shift [4];

  mud_clock_gate u_multiply_gate (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (multiply_gclk)
  );

  always_ff @(posedge multiply_gclk) begin
    if (rst) begin
      for (int c = 0; c < 4; c++) begin
        product[c] <= '0;
        product_shift[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        product[c] <= signed'({1'b0, mantissa[c]}) * signed'(operand[WIDTH*c +: WIDTH]);
        product_shift[c] <= shift;
      end
    end
  end

  // Shift by the code, keep the bit below for rounding half up, and saturate to 18 bits. Each component
  // has its own copy of the code to keep the fan-out of the shifter selects small.
  logic                      shift_gclk;
  logic signed [17:0]        scaled [4];
  logic [3:0]                round_up;
  logic signed [SHIFTED-1:0] moved [4];
  logic signed [SHIFTED-2:0] floor_value [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      moved[c] = signed'({product[c], 19'b0}) >>> product_shift[c];
      floor_value[c] = moved[c][SHIFTED-1:1];
    end
  end

  mud_clock_gate u_shift_gate (
    .clk     (clk),
    .en      (shift_valid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (shift_gclk)
  );

  always_ff @(posedge shift_gclk) begin
    if (rst) begin
      round_up <= '0;
      for (int c = 0; c < 4; c++) begin
        scaled[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        round_up[c] <= moved[c][0];
        if (floor_value[c] > (SHIFTED-1)'(131071)) begin
          scaled[c] <= 18'sd131071;
        end else if (floor_value[c] < -(SHIFTED-1)'(131072)) begin
          scaled[c] <= -18'sd131072;
        end else begin
          scaled[c] <= floor_value[c][17:0];
        end
      end
    end
  end

  // add and saturate
  logic              add_gclk;
  logic signed [19:0] total [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (subtract) begin
        total[c] = 20'(signed'(base[16*c +: 16])) + 20'(~scaled[c]) + 20'(!round_up[c]);
      end else begin
        total[c] = 20'(signed'(base[16*c +: 16])) + 20'(scaled[c]) + 20'(round_up[c]);
      end
    end
  end

  mud_clock_gate u_add_gate (
    .clk     (clk),
    .en      (add_valid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (add_gclk)
  );

  always_ff @(posedge add_gclk) begin
    if (rst) begin
      result <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (total[c] > 20'sd32767) begin
          result[16*c +: 16] <= 16'h7fff;
        end else if (total[c] < -20'sd32768) begin
          result[16*c +: 16] <= 16'h8000;
        end else begin
          result[16*c +: 16] <= total[c][15:0];
        end
      end
    end
  end

endmodule
