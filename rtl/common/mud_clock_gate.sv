module mud_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  input  logic rst,
  output logic gclk
);

  logic enable;

  // open during reset so that gated registers are cleared too
  assign enable = en | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
