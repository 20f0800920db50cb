module mud_solver_context (
  input  logic         clk,
  input  logic         x_ce,
  input  logic         x_we,
  input  logic [5:0]   x_address,
  input  logic         r_ce,
  input  logic         r_we,
  input  logic [5:0]   r_address,
  input  logic         p_ce,
  input  logic         p_we,
  input  logic [5:0]   p_address,
  input  logic [255:0] x_write,
  input  logic [255:0] r_write,
  input  logic [255:0] p_write,
  input  logic         accept,
  input  logic [255:0] mf_word,
  input  logic [8:0]   mf_word_tag,
  output logic [255:0] x_read,
  output logic [255:0] r_read,
  output logic [255:0] p_read
);

  // an accepted RE writes its b into r and its reorder tag into p
  mud_sram_64x256 u_ctx_x (
    .clk   (clk),
    .ce    (x_ce),
    .we    (x_we),
    .addr  (x_address),
    .wdata (x_write),
    .rdata (x_read)
  );

  mud_sram_64x256 u_ctx_r (
    .clk   (clk),
    .ce    (r_ce),
    .we    (r_we),
    .addr  (r_address),
    .wdata (accept ? mf_word : r_write),
    .rdata (r_read)
  );

  mud_sram_64x256 u_ctx_p (
    .clk   (clk),
    .ce    (p_ce),
    .we    (p_we),
    .addr  (p_address),
    .wdata (accept ? {247'b0, mf_word_tag} : p_write),
    .rdata (p_read)
  );

endmodule
