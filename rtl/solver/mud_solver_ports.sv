module mud_solver_ports (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] gram_data,
  input  logic [3:0]   gram_layers,
  input  logic [2:0]   gram_symbols,
  input  logic         gram_last,
  input  logic         gram_flush,
  input  logic         gram_valid,
  output logic         gram_ready,
  input  logic [255:0] mf_data,
  input  logic [8:0]   mf_tag,
  input  logic         mf_valid,
  output logic         mf_ready,
  output logic [255:0] res_data,
  output logic [8:0]   res_tag,
  output logic         res_valid,
  input  logic         res_ready,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [3:0]   beat_layers,
  output logic [2:0]   beat_symbols,
  output logic         beat_last,
  output logic         beat_flush,
  input  logic         beat_take,
  output logic         mf_pending,
  output logic [255:0] mf_word,
  output logic [8:0]   mf_word_tag,
  input  logic         accept,
  input  logic         result_read,
  input  logic [255:0] result_word,
  input  logic [8:0]   result_word_tag,
  output logic         result_busy
);

  // The data registers load in every cycle in which ready is high, and the sampled valid tells a
  // cycle later whether a beat came in, so ready is never high two cycles running.
  logic gram_offered;
  logic gram_arrived;
  logic beat_kept;
  logic mf_offered;
  logic mf_arrived;
  logic mf_kept;

  assign beat_valid = (gram_offered && gram_arrived) || beat_kept;
  assign mf_pending = (mf_offered && mf_arrived) || mf_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      gram_offered <= 1'b0;
      gram_arrived <= 1'b0;
      beat_kept <= 1'b0;
      mf_offered <= 1'b0;
      mf_arrived <= 1'b0;
      mf_kept <= 1'b0;
    end else begin
      gram_offered <= gram_ready;
      gram_arrived <= gram_valid;
      beat_kept <= beat_valid && !beat_take;
      mf_offered <= mf_ready;
      mf_arrived <= mf_valid;
      mf_kept <= mf_pending && !accept;
    end
  end

  // Ready is also cleared in the cycle in which rst_n is sampled low, because the reset stage
  // asserts only after that edge.
  always_ff @(posedge clk) begin
    if (rst || !rst_n) begin
      gram_ready <= 1'b0;
      mf_ready <= 1'b0;
    end else begin
      gram_ready <= !gram_ready && !(beat_valid && !beat_take);
      mf_ready <= !mf_ready && !(mf_pending && !accept);
    end
  end

  logic beat_gclk;
  logic mf_gclk;

  mud_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (gram_ready),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (beat_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    if (rst) begin
      beat_data <= '0;
      beat_layers <= '0;
      beat_symbols <= '0;
      beat_last <= 1'b0;
      beat_flush <= 1'b0;
    end else begin
      beat_data <= gram_data;
      beat_layers <= gram_layers;
      beat_symbols <= gram_symbols;
      beat_last <= gram_last;
      beat_flush <= gram_flush;
    end
  end

  mud_clock_gate u_mf_gate (
    .clk     (clk),
    .en      (mf_ready),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (mf_gclk)
  );

  always_ff @(posedge mf_gclk) begin
    if (rst) begin
      mf_word <= '0;
      mf_word_tag <= '0;
    end else begin
      mf_word <= mf_data;
      mf_word_tag <= mf_tag;
    end
  end

  // result register, loaded straight from u_ctx_x
  logic result_capture;
  logic result_gclk;

  assign result_busy = res_valid || result_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_capture <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      result_capture <= result_read;
      if (result_capture) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  mud_clock_gate u_result_gate (
    .clk     (clk),
    .en      (result_capture),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    if (rst) begin
      res_data <= '0;
      res_tag <= '0;
    end else begin
      res_data <= result_word;
      res_tag <= result_word_tag;
    end
  end

endmodule
