module mud_top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic partition_rst_n,
  output logic logic_rst_n,
  output logic stages_clear,
  output logic quiet
);

  logic stage1_n;
  logic stage2_n;
  logic stage3_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
    stage3_n <= stage2_n;
  end

  // each partition registers stage 2 once more, so both levels leave reset on one edge
  assign partition_rst_n = stage2_n;
  assign logic_rst_n = stage3_n;

  // ready flops take the port itself too, so that ready is low in the first cycle of stage 1
  assign stages_clear = stage1_n & stage2_n & stage3_n;
  assign quiet = rst_n & stages_clear;

endmodule
