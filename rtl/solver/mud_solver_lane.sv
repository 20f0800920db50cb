module mud_solver_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic        [31:0] entry,
  input  logic        [31:0] element,
  output logic signed [31:0] real_real,
  output logic signed [31:0] imag_imag,
  output logic signed [31:0] real_imag,
  output logic signed [31:0] imag_real
);

  logic signed [15:0] entry_i;
  logic signed [15:0] entry_q;
  logic signed [15:0] element_i;
  logic signed [15:0] element_q;

  assign entry_i = entry[15:0];
  assign entry_q = entry[31:16];
  assign element_i = element[15:0];
  assign element_q = element[31:16];

  always_ff @(posedge clk) begin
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

endmodule
