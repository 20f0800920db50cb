module mud_solver_update #(
  parameter int LANES = 2,
  localparam int SB = (LANES > 2) ? 2 : 1,
  localparam int SLOTS = 1 << SB,
  localparam int RLOAD = (LANES == 4) ? 21 : 16,
  localparam int TAPS = ((RLOAD + 5 > 24) ? RLOAD + 5 : 24) + 1
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [TAPS-1:0]            tok_valid,
  input  logic [TAPS-1:0][SB-1:0]       tok_slot,
  input  logic [TAPS-1:0][1:0]       tok_pass,
  input  logic [SLOTS-1:0][3:0]      slot_layers,
  input  logic [SLOTS-1:0]           slot_first,
  input  logic                       q_valid,
  input  logic [2:0]                 q_row,
  input  logic [SB-1:0]              q_slot,
  input  logic [47:0]                q_data,
  input  logic [3:0][15:0]           scale_q_mantissa,
  input  logic [5:0]                 scale_q_shift,
  input  logic [3:0][15:0]           scale_p_mantissa,
  input  logic [5:0]                 scale_p_shift,
  input  logic [255:0]               x_read,
  input  logic [255:0]               r_read,
  input  logic [255:0]               p_read,
  output logic [34:0]                rr,
  output logic [255:0]               x_write,
  output logic [255:0]               r_write,
  output logic [255:0]               p_write
);

  // The rows of q stay in a ring until their r update. The next pass writes its first rows before
  // that, so the ring holds those rows beyond the eight.
  function automatic int ring_depth(input int lanes);
    ring_depth = 8;
    for (int i = 0; i < 8; i++) begin
      if ((8 * i + 7) / lanes + 4 < 14) begin
        ring_depth = ring_depth + 1;
      end
    end
  endfunction

  localparam int QDEPTH = ring_depth(LANES);

  logic [47:0] q_ring [QDEPTH];
  logic [3:0]  q_write;
  logic [3:0]  q_base [SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      q_write <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        q_base[s] <= '0;
      end
    end else if (q_valid) begin
      q_write <= (q_write == 4'(QDEPTH - 1)) ? 4'd0 : q_write + 4'd1;
      if (q_row == 3'd0) begin
        q_base[q_slot] <= q_write;
      end
    end
  end

  for (genvar row = 0; row < QDEPTH; row++) begin : g_row
    logic        row_gclk;
    logic [47:0] row_q;

    mud_clock_gate u_row_gate (
      .clk     (clk),
      .en      (q_valid && q_write == 4'(row)),
      .test_en (scan_en),
      .rst     (rst),
      .gclk    (row_gclk)
    );

    always_ff @(posedge row_gclk) begin
      if (rst) begin
        row_q <= '0;
      end else begin
        row_q <= q_data;
      end
    end

    assign q_ring[row] = row_q;
  end

  // tail steps
  logic       alpha_step;
  logic       r_step;
  logic       beta_step;
  logic       x_load;
  logic       r_load;
  logic [1:0] load_pair;
  logic [SB-1:0] load_slot;
  logic       load_residual;
  logic       add_step;

  always_comb begin
    alpha_step = 1'b0;
    beta_step = 1'b0;
    x_load = 1'b0;
    r_load = 1'b0;
    load_pair = 2'd0;
    load_slot = tok_slot[8];
    load_residual = 1'b0;
    add_step = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (tok_valid[7+c]) begin
        alpha_step = 1'b1;
      end
      if (tok_valid[18+c] && tok_pass[18+c] != 2'd2) begin
        beta_step = 1'b1;
      end
      if (tok_valid[8+c]) begin
        x_load = 1'b1;
        r_load = tok_pass[8+c] != 2'd2;
        load_pair = 2'(c);
        load_slot = tok_slot[8+c];
        load_residual = tok_pass[8+c] == 2'd0;
      end
      if (tok_valid[19+c] && tok_pass[19+c] != 2'd2) begin
        r_load = 1'b1;
        load_pair = 2'(c);
      end
      if (tok_valid[9+c]) begin
        add_step = 1'b1;
      end
    end
  end

  // q pair, read a cycle ahead
  logic        q_pick;
  logic [4:0]  q_first;
  logic [3:0]  q_low;
  logic [3:0]  q_high;
  logic        q_load;
  logic [95:0] q_pair;
  logic        q_pair_gclk;

  always_comb begin
    q_pick = 1'b0;
    q_first = 5'(q_base[tok_slot[5]]);
    for (int c = 0; c < 4; c++) begin
      if (tok_valid[5+c] && tok_pass[5+c] != 2'd2) begin
        q_pick = 1'b1;
        q_first = 5'(q_base[tok_slot[5+c]]) + 5'(2 * c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q_load <= 1'b0;
      r_step <= 1'b0;
      q_low <= '0;
      q_high <= '0;
    end else begin
      q_load <= q_pick;
      r_step <= q_load;
      q_low <= 4'((q_first >= 5'(QDEPTH)) ? q_first - 5'(QDEPTH) : q_first);
      q_high <= 4'((q_first + 5'd1 >= 5'(QDEPTH)) ? q_first + 5'd1 - 5'(QDEPTH) : q_first + 5'd1);
    end
  end

  function automatic logic [47:0] ring_row(input logic [3:0] index);
    ring_row = '0;
    for (int row = 0; row < QDEPTH; row++) begin
      if (index == 4'(row)) begin
        ring_row = q_ring[row];
      end
    end
  endfunction

  mud_clock_gate u_q_pair_gate (
    .clk     (clk),
    .en      (q_load),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (q_pair_gclk)
  );

  always_ff @(posedge q_pair_gclk) begin
    if (rst) begin
      q_pair <= '0;
    end else begin
      q_pair <= {ring_row(q_high), ring_row(q_low)};
    end
  end

  // operand words
  logic [255:0] p_word;
  logic [63:0]  x_pair;
  logic [63:0]  r_pair;
  logic [63:0]  b_pair;
  logic         p_gclk;
  logic         load_p_alpha;
  logic         load_p_beta;

  assign load_p_alpha = tok_valid[6];
  assign load_p_beta = tok_valid[17] && tok_pass[17] != 2'd2;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      b_pair[16*c +: 16] = (4'({load_pair, 1'(c / 2)}) < slot_layers[load_slot]) ? r_read[64*load_pair + 16*c +: 16] : 16'b0;
    end
  end

  mud_clock_gate u_p_gate (
    .clk     (clk),
    .en      (load_p_alpha | load_p_beta | alpha_step | beta_step),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (p_gclk)
  );

  always_ff @(posedge p_gclk) begin
    if (rst) begin
      p_word <= '0;
    end else if (load_p_alpha) begin
      p_word <= (tok_pass[6] == 2'd0) ? '0 : p_read;
    end else if (load_p_beta) begin
      p_word <= (tok_pass[17] == 2'd0) ? '0 : p_read;
    end else begin
      p_word <= {64'b0, p_word[255:64]};
    end
  end

  logic x_gclk;
  logic r_gclk;

  mud_clock_gate u_x_gate (
    .clk     (clk),
    .en      (x_load),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (x_gclk)
  );

  mud_clock_gate u_r_gate (
    .clk     (clk),
    .en      (r_load),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (r_gclk)
  );

  always_ff @(posedge x_gclk) begin
    if (rst) begin
      x_pair <= '0;
    end else begin
      x_pair <= (load_residual && slot_first[load_slot]) ? '0 : x_read[64*load_pair +: 64];
    end
  end

  always_ff @(posedge r_gclk) begin
    if (rst) begin
      r_pair <= '0;
    end else begin
      r_pair <= load_residual ? b_pair : r_read[64*load_pair +: 64];
    end
  end

  // The reorder tag is held in p from acceptance to the residual pass, then in r after the last
  // iteration, so the result port finds it in the same slot as x.
  logic [8:0] tag [SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        tag[s] <= '0;
      end
    end else if (tok_valid[6] && tok_pass[6] == 2'd0) begin
      tag[tok_slot[6]] <= p_read[8:0];
    end
  end

  // r - alpha q
  logic [63:0] r_next;

  mud_solver_scale_add #(
    .WIDTH (24)
  ) u_scale_q (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (r_step),
    .mantissa (scale_q_mantissa),
    .shift    (scale_q_shift),
    .operand  (q_pair),
    .base     (r_pair),
    .subtract (1'b1),
    .result   (r_next)
  );

  // x + alpha p, then r + beta p
  logic [63:0] p_next;

  mud_solver_scale_add #(
    .WIDTH (16)
  ) u_scale_p (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (alpha_step || beta_step),
    .mantissa (scale_p_mantissa),
    .shift    (scale_p_shift),
    .operand  (p_word[63:0]),
    .base     (add_step ? x_pair : r_pair),
    .subtract (1'b0),
    .result   (p_next)
  );

  // Results are gathered a pair at a time, and the fourth pair goes straight to the store.
  logic [191:0] x_new;
  logic [191:0] r_new;
  logic [191:0] p_new;
  logic         x_gather;
  logic         p_gather;

  always_comb begin
    x_gather = 1'b0;
    p_gather = 1'b0;
    for (int c = 0; c < 3; c++) begin
      if (tok_valid[10+c]) begin
        x_gather = 1'b1;
      end
      if (tok_valid[21+c] && tok_pass[21+c] != 2'd2) begin
        p_gather = 1'b1;
      end
    end
  end

  logic gather_gclk;
  logic p_new_gclk;

  // r_new also takes the pairs of a last iteration, which are never written.
  mud_clock_gate u_gather_gate (
    .clk     (clk),
    .en      (x_gather),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (gather_gclk)
  );

  mud_clock_gate u_p_new_gate (
    .clk     (clk),
    .en      (p_gather),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (p_new_gclk)
  );

  always_ff @(posedge gather_gclk) begin
    if (rst) begin
      x_new <= '0;
      r_new <= '0;
    end else begin
      x_new <= {p_next, x_new[191:64]};
      r_new <= {r_next, r_new[191:64]};
    end
  end

  always_ff @(posedge p_new_gclk) begin
    if (rst) begin
      p_new <= '0;
    end else begin
      p_new <= {p_next, p_new[191:64]};
    end
  end

  assign x_write = {p_next, x_new};
  assign r_write = (tok_pass[13] == 2'd2) ? {247'b0, tag[tok_slot[13]]} : {r_next, r_new};
  assign p_write = {p_next, p_new};

  // r^H r
  logic [30:0] square [4];
  logic        square_valid;
  logic        square_step;

  always_comb begin
    square_step = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (tok_valid[10+c] && tok_pass[10+c] != 2'd2) begin
        square_step = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      rr <= '0;
      for (int c = 0; c < 4; c++) begin
        square[c] <= '0;
      end
    end else begin
      square_valid <= square_step;
      if (square_step) begin
        for (int c = 0; c < 4; c++) begin
          square[c] <= 31'(signed'(r_next[16*c +: 16]) * signed'(r_next[16*c +: 16]));
        end
      end
      // The sum is cleared in the cycle the reciprocal unit reads it, which keeps a select off
      // the adder's inputs.
      if (square_valid) begin
        rr <= rr + 35'(square[0]) + 35'(square[1]) + 35'(square[2]) + 35'(square[3]);
      end else if (tok_valid[15]) begin
        rr <= '0;
      end
    end
  end

endmodule
