module mud_solver_lane #(
  parameter bit STAGED = 1'b0
) (
  input  logic               product_clk,
  input  logic               sum_clk,
  input  logic               rst,
  input  logic        [31:0] entry,
  input  logic        [31:0] element,
  output logic signed [32:0] product_i,
  output logic signed [32:0] product_q
);

  logic signed [15:0] entry_i;
  logic signed [15:0] entry_q;

  assign entry_i = entry[15:0];
  assign entry_q = entry[31:16];

  if (STAGED) begin : g_staged
    // The element is split into a signed high byte and an unsigned low byte. Each half product
    // is registered, and the halves are summed into the complex product in the next stage.
    logic signed [7:0]  element_i_high;
    logic signed [8:0]  element_i_low;
    logic signed [7:0]  element_q_high;
    logic signed [8:0]  element_q_low;
    logic signed [23:0] real_real_high;
    logic signed [23:0] real_real_low;
    logic signed [23:0] imag_imag_high;
    logic signed [23:0] imag_imag_low;
    logic signed [23:0] real_imag_high;
    logic signed [23:0] real_imag_low;
    logic signed [23:0] imag_real_high;
    logic signed [23:0] imag_real_low;

    assign element_i_high = element[15:8];
    assign element_i_low = {1'b0, element[7:0]};
    assign element_q_high = element[31:24];
    assign element_q_low = {1'b0, element[23:16]};

    always_ff @(posedge product_clk) begin
      if (rst) begin
        real_real_high <= '0;
        real_real_low <= '0;
        imag_imag_high <= '0;
        imag_imag_low <= '0;
        real_imag_high <= '0;
        real_imag_low <= '0;
        imag_real_high <= '0;
        imag_real_low <= '0;
      end else begin
        real_real_high <= entry_i * element_i_high;
        real_real_low <= entry_i * element_i_low;
        imag_imag_high <= entry_q * element_q_high;
        imag_imag_low <= entry_q * element_q_low;
        real_imag_high <= entry_i * element_q_high;
        real_imag_low <= entry_i * element_q_low;
        imag_real_high <= entry_q * element_i_high;
        imag_real_low <= entry_q * element_i_low;
      end
    end

    always_ff @(posedge sum_clk) begin
      if (rst) begin
        product_i <= '0;
        product_q <= '0;
      end else begin
        product_i <= (33'(real_real_high) <<< 8) + 33'(real_real_low) - (33'(imag_imag_high) <<< 8) - 33'(imag_imag_low);
        product_q <= (33'(real_imag_high) <<< 8) + 33'(real_imag_low) + (33'(imag_real_high) <<< 8) + 33'(imag_real_low);
      end
    end
  end else begin : g_single
    logic signed [15:0] element_i;
    logic signed [15:0] element_q;
    logic signed [31:0] real_real;
    logic signed [31:0] imag_imag;
    logic signed [31:0] real_imag;
    logic signed [31:0] imag_real;

    assign element_i = element[15:0];
    assign element_q = element[31:16];

    always_ff @(posedge product_clk) begin
      if (rst) begin
        real_real <= '0;
        imag_imag <= '0;
        real_imag <= '0;
        imag_real <= '0;
      end else begin
        real_real <= entry_i * element_i;
        imag_imag <= entry_q * element_q;
        real_imag <= entry_i * element_q;
        imag_real <= entry_q * element_i;
      end
    end

    // summed with the row in the accumulator's stage
    assign product_i = 33'(real_real) - 33'(imag_imag);
    assign product_q = 33'(real_imag) + 33'(imag_real);
  end

endmodule
