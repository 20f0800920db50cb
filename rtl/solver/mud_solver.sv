module mud_solver #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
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
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int SB = (LANES > 2) ? 2 : 1;
  localparam int SLOTS = 1 << SB;
  localparam int RLOAD = (LANES == 4) ? 21 : 16;
  localparam int TAPS = ((RLOAD + 5 > 24) ? RLOAD + 5 : 24) + 1;

  // the partition's only reset stage
  logic rst;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  // chains are stitched by the flow
  assign scan_out = 8'b0;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [3:0]   beat_layers;
  logic [2:0]   beat_symbols;
  logic         beat_last;
  logic         beat_flush;
  logic         beat_take;
  logic         mf_pending;
  logic [255:0] mf_word;
  logic [8:0]   mf_word_tag;
  logic         accept;
  logic         result_read;
  logic         result_busy;

  logic [5:0]   ring_read;
  logic [5:0]   ring_write;
  logic         commit;
  logic [2:0]   commit_symbols;
  logic [3:0]   commit_layers;
  logic         gram_read;
  logic         gram_bank;
  logic [7:0]   gram_address;
  logic [127:0] gram_word;

  logic         read_valid;
  logic [4:0]   read_k;
  logic [SB-1:0] read_slot;
  logic [3:0]   read_layers;
  logic         v_load;
  logic         v_zero;
  logic         v_from_x;

  logic         x_ce;
  logic         x_we;
  logic [5:0]   x_address;
  logic         r_ce;
  logic         r_we;
  logic [5:0]   r_address;
  logic         p_ce;
  logic         p_we;
  logic [5:0]   p_address;
  logic [255:0] x_read;
  logic [255:0] r_read;
  logic [255:0] p_read;
  logic [255:0] x_write;
  logic [255:0] r_write;
  logic [255:0] p_write;

  logic [TAPS-1:0]       tok_valid;
  logic [TAPS-1:0][SB-1:0] tok_slot;
  logic [TAPS-1:0][1:0]  tok_pass;
  logic [SLOTS-1:0][3:0] slot_layers;
  logic [SLOTS-1:0]      slot_first;

  logic         q_valid;
  logic [2:0]   q_row;
  logic [SB-1:0] q_slot;
  logic [47:0]  q_data;
  logic [31:0]  q_direction;
  logic [34:0]  rr;
  logic [3:0][15:0] scale_q_mantissa;
  logic [5:0]   scale_q_shift;
  logic [3:0][15:0] scale_p_mantissa;
  logic [5:0]   scale_p_shift;

  mud_solver_ports u_ports (
    .clk             (clk),
    .rst             (rst),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .gram_data       (gram_data),
    .gram_layers     (gram_layers),
    .gram_symbols    (gram_symbols),
    .gram_last       (gram_last),
    .gram_flush      (gram_flush),
    .gram_valid      (gram_valid),
    .gram_ready      (gram_ready),
    .mf_data         (mf_data),
    .mf_tag          (mf_tag),
    .mf_valid        (mf_valid),
    .mf_ready        (mf_ready),
    .res_data        (res_data),
    .res_tag         (res_tag),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_layers     (beat_layers),
    .beat_symbols    (beat_symbols),
    .beat_last       (beat_last),
    .beat_flush      (beat_flush),
    .beat_take       (beat_take),
    .mf_pending      (mf_pending),
    .mf_word         (mf_word),
    .mf_word_tag     (mf_word_tag),
    .accept          (accept),
    .result_read     (result_read),
    .result_word     (x_read),
    .result_word_tag (r_read[8:0]),
    .result_busy     (result_busy)
  );

  mud_solver_gram_loader u_loader (
    .clk            (clk),
    .rst            (rst),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_layers    (beat_layers),
    .beat_symbols   (beat_symbols),
    .beat_last      (beat_last),
    .beat_flush     (beat_flush),
    .beat_take      (beat_take),
    .ring_read      (ring_read),
    .ring_write     (ring_write),
    .commit         (commit),
    .commit_symbols (commit_symbols),
    .commit_layers  (commit_layers),
    .gram_read      (gram_read),
    .gram_bank      (gram_bank),
    .gram_address   (gram_address),
    .gram_word      (gram_word)
  );

  mud_solver_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .ring_write     (ring_write),
    .commit         (commit),
    .commit_symbols (commit_symbols),
    .commit_layers  (commit_layers),
    .ring_read      (ring_read),
    .gram_read      (gram_read),
    .gram_bank      (gram_bank),
    .gram_address   (gram_address),
    .read_valid     (read_valid),
    .read_k         (read_k),
    .read_slot      (read_slot),
    .read_layers    (read_layers),
    .v_load         (v_load),
    .v_zero         (v_zero),
    .v_from_x       (v_from_x),
    .x_ce           (x_ce),
    .x_we           (x_we),
    .x_address      (x_address),
    .r_ce           (r_ce),
    .r_we           (r_we),
    .r_address      (r_address),
    .p_ce           (p_ce),
    .p_we           (p_we),
    .p_address      (p_address),
    .mf_pending     (mf_pending),
    .accept         (accept),
    .result_busy    (result_busy),
    .result_read    (result_read),
    .tok_valid      (tok_valid),
    .tok_slot       (tok_slot),
    .tok_pass       (tok_pass),
    .slot_layers    (slot_layers),
    .slot_first     (slot_first)
  );

  mud_solver_context u_context (
    .clk         (clk),
    .x_ce        (x_ce),
    .x_we        (x_we),
    .x_address   (x_address),
    .r_ce        (r_ce),
    .r_we        (r_we),
    .r_address   (r_address),
    .p_ce        (p_ce),
    .p_we        (p_we),
    .p_address   (p_address),
    .x_write     (x_write),
    .r_write     (r_write),
    .p_write     (p_write),
    .accept      (accept),
    .mf_word     (mf_word),
    .mf_word_tag (mf_word_tag),
    .x_read      (x_read),
    .r_read      (r_read),
    .p_read      (p_read)
  );

  mud_solver_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .read_valid  (read_valid),
    .read_k      (read_k),
    .read_slot   (read_slot),
    .read_layers (read_layers),
    .read_word   (gram_read),
    .gram_word   (gram_word),
    .v_load      (v_load),
    .v_zero      (v_zero),
    .v_word      (v_from_x ? x_read : p_read),
    .q_valid     (q_valid),
    .q_row       (q_row),
    .q_slot      (q_slot),
    .q_data      (q_data),
    .q_direction (q_direction)
  );

  mud_solver_recip #(
    .LANES (LANES)
  ) u_recip (
    .clk              (clk),
    .rst              (rst),
    .q_valid          (q_valid),
    .q_row            (q_row),
    .q_data           (q_data),
    .q_direction      (q_direction),
    .tok_valid        (tok_valid),
    .tok_slot         (tok_slot),
    .tok_pass         (tok_pass),
    .rr               (rr),
    .scale_q_mantissa (scale_q_mantissa),
    .scale_q_shift    (scale_q_shift),
    .scale_p_mantissa (scale_p_mantissa),
    .scale_p_shift    (scale_p_shift)
  );

  mud_solver_update #(
    .LANES (LANES)
  ) u_update (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .tok_valid        (tok_valid),
    .tok_slot         (tok_slot),
    .tok_pass         (tok_pass),
    .slot_layers      (slot_layers),
    .slot_first       (slot_first),
    .q_valid          (q_valid),
    .q_row            (q_row),
    .q_slot           (q_slot),
    .q_data           (q_data),
    .scale_q_mantissa (scale_q_mantissa),
    .scale_q_shift    (scale_q_shift),
    .scale_p_mantissa (scale_p_mantissa),
    .scale_p_shift    (scale_p_shift),
    .x_read           (x_read),
    .r_read           (r_read),
    .p_read           (p_read),
    .rr               (rr),
    .x_write          (x_write),
    .r_write          (r_write),
    .p_write          (p_write)
  );

  // assertions wait for the first reset, since flops hold any value at power-up
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  a_no_transfer_in_reset: assert property (@(posedge clk) disable iff (!reset_seen)
    rst |-> !(gram_valid && gram_ready) && !(mf_valid && mf_ready))
    else $error("transfer accepted while the reset stage is asserted");

endmodule
