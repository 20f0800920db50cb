module mud_solver_lanes #(
  parameter int LANES = 2,
  localparam int SB = (LANES > 2) ? 2 : 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         read_valid,
  input  logic [4:0]   read_k,
  input  logic [SB-1:0] read_slot,
  input  logic [3:0]   read_layers,
  input  logic         read_word,
  input  logic [127:0] gram_word,
  input  logic         v_load,
  input  logic         v_zero,
  input  logic [255:0] v_word,
  output logic         q_valid,
  output logic [2:0]   q_row,
  output logic [SB-1:0] q_slot,
  output logic [47:0]  q_data,
  output logic [31:0]  q_direction
);

  localparam int WINDOW = (LANES == 3) ? 6 : 4;
  localparam bit SPLIT = (8 % LANES) != 0;
  localparam logic signed [35:0] ROUND = 36'sd2048;

  // stage control
  logic       win_valid;
  logic [4:0] win_k;
  logic [SB-1:0] win_slot;
  logic [3:0] win_layers;
  logic       word_arrive;
  logic       mul_valid;
  logic [4:0] mul_k;
  logic [SB-1:0] mul_slot;
  logic [3:0] mul_layers;

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
      win_k <= '0;
      win_slot <= '0;
      win_layers <= '0;
      word_arrive <= 1'b0;
      mul_valid <= 1'b0;
      mul_k <= '0;
      mul_slot <= '0;
      mul_layers <= '0;
    end else begin
      win_valid <= read_valid;
      win_k <= read_k;
      win_slot <= read_slot;
      win_layers <= read_layers;
      word_arrive <= read_word;
      mul_valid <= win_valid;
      mul_k <= win_k;
      mul_slot <= win_slot;
      mul_layers <= win_layers;
    end
  end

  // Gram entries waiting for the lanes
  logic [WINDOW*32-1:0] window;
  logic                 window_gclk;

  mud_clock_gate u_window_gate (
    .clk     (clk),
    .en      (mul_valid | word_arrive),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (window_gclk)
  );

  if (WINDOW == 4) begin : g_word
    // a word lasts 4 / LANES cycles
    always_ff @(posedge window_gclk) begin
      if (rst) begin
        window <= '0;
      end else if (word_arrive) begin
        window <= gram_word;
      end else begin
        window <= window >> (32 * LANES);
      end
    end
  end else begin : g_queue
    // words straddle cycles, so the queue is kept zero above its count
    logic [2:0]           window_count;
    logic [2:0]           window_take;
    logic [2:0]           window_keep;
    logic [WINDOW*32-1:0] window_word;

    assign window_take = !mul_valid ? 3'd0 : (window_count < 3'(LANES)) ? window_count : 3'(LANES);
    assign window_keep = window_count - window_take;
    assign window_word = (WINDOW*32)'(gram_word) << (32 * window_keep);

    always_ff @(posedge window_gclk) begin
      if (rst) begin
        window <= '0;
        window_count <= '0;
      end else begin
        window <= (window >> (32 * window_take)) | (word_arrive ? window_word : '0);
        window_count <= window_keep + (word_arrive ? 3'd4 : 3'd0);
      end
    end
  end

  // vector, turned by one lane group a cycle
  logic [255:0] vector;
  logic         vector_gclk;

  mud_clock_gate u_vector_gate (
    .clk     (clk),
    .en      (v_load | mul_valid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (vector_gclk)
  );

  always_ff @(posedge vector_gclk) begin
    if (rst) begin
      vector <= '0;
    end else if (v_load) begin
      vector <= v_zero ? '0 : v_word;
    end else begin
      vector <= {vector[32*LANES-1:0], vector[255:32*LANES]};
    end
  end

  // Complex multipliers. At two lanes each product takes two stages, and the products reach the
  // row sums a cycle later. At three and four lanes that extra cycle would bring a tail access of
  // the context store onto the cycle of a pass's vector read.
  localparam bit STAGED = LANES == 2;

  logic                     product_gclk;
  logic                     sum_gclk;
  logic signed [32:0]       product_i [LANES];
  logic signed [32:0]       product_q [LANES];

  mud_clock_gate u_product_gate (
    .clk     (clk),
    .en      (mul_valid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (product_gclk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mud_solver_lane #(
      .STAGED (STAGED)
    ) u_lane (
      .product_clk (product_gclk),
      .sum_clk     (sum_gclk),
      .rst         (rst),
      .entry       (window[32*l +: 32]),
      .element     (vector[32*l +: 32]),
      .product_i   (product_i[l]),
      .product_q   (product_q[l])
    );
  end

  // row bookkeeping for the products
  logic [6:0]       mul_entry;
  logic [6:0]       mul_last;
  logic [2:0]       mul_row;
  logic             mul_end;

  assign mul_entry = 7'(mul_k) * 7'(LANES);
  assign mul_last = (mul_entry + 7'(LANES - 1) > 7'd63) ? 7'd63 : mul_entry + 7'(LANES - 1);
  assign mul_row = mul_entry[5:3];
  assign mul_end = (mul_last[5:3] != mul_row) || (mul_last[2:0] == 3'd7);

  // the vector's component of the ending row goes along with q, for d
  logic [2:0]  direction_index;
  logic [31:0] acc_direction;

  assign direction_index = mul_row - 3'(mul_k * 5'(LANES));

  // the products of a multiply cycle, a cycle later at two lanes
  logic             sum_valid;
  logic [2:0]       sum_row;
  logic             sum_end;
  logic [SB-1:0]    sum_slot;
  logic [3:0]       sum_layers;

  if (STAGED) begin : g_sum
    always_ff @(posedge clk) begin
      if (rst) begin
        sum_valid <= 1'b0;
        sum_row <= '0;
        sum_end <= 1'b0;
        sum_slot <= '0;
        sum_layers <= '0;
      end else begin
        sum_valid <= mul_valid;
        sum_row <= mul_row;
        sum_end <= mul_end;
        sum_slot <= mul_slot;
        sum_layers <= mul_layers;
      end
    end

    mud_clock_gate u_sum_gate (
      .clk     (clk),
      .en      (sum_valid),
      .test_en (scan_en),
      .rst     (rst),
      .gclk    (sum_gclk)
    );
  end else begin : g_no_sum
    assign sum_valid = mul_valid;
    assign sum_row = mul_row;
    assign sum_end = mul_end;
    assign sum_slot = mul_slot;
    assign sum_layers = mul_layers;
    assign sum_gclk = 1'b0;
  end

  logic             acc_valid;
  logic [2:0]       acc_row;
  logic             acc_end;
  logic [SB-1:0]    acc_slot;
  logic [3:0]       acc_layers;
  logic [LANES-1:0] acc_lane_next;

  // read at the row's sum, before the next row's end can replace it
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_direction <= '0;
    end else if (mul_valid && mul_end) begin
      acc_direction <= vector[32*direction_index +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid <= 1'b0;
      acc_row <= '0;
      acc_end <= 1'b0;
      acc_slot <= '0;
      acc_layers <= '0;
    end else begin
      acc_valid <= sum_valid;
      acc_row <= sum_row;
      acc_end <= sum_end;
      acc_slot <= sum_slot;
      acc_layers <= sum_layers;
    end
  end

  // Lanes past the end of a row go to the next row, which only happens where a row can end inside
  // a cycle. A lane past entry 63 reads a zero from the queue, so it needs no mask.
  if (SPLIT) begin : g_split
    logic [LANES-1:0] mul_lane_next;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        mul_lane_next[l] = (mul_entry + 7'(l)) >> 3 != mul_entry >> 3;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        acc_lane_next <= '0;
      end else begin
        acc_lane_next <= mul_lane_next;
      end
    end
  end else begin : g_whole
    assign acc_lane_next = '0;
  end

  // row sums, preloaded with the rounding constant
  logic signed [35:0] acc_i;
  logic signed [35:0] acc_q;
  logic signed [35:0] row_i;
  logic signed [35:0] row_q;
  logic signed [35:0] next_i;
  logic signed [35:0] next_q;

  always_comb begin
    row_i = acc_i;
    row_q = acc_q;
    next_i = ROUND;
    next_q = ROUND;
    for (int l = 0; l < LANES; l++) begin
      if (!acc_lane_next[l]) begin
        row_i = row_i + 36'(product_i[l]);
        row_q = row_q + 36'(product_q[l]);
      end
      if (acc_lane_next[l]) begin
        next_i = next_i + 36'(product_i[l]);
        next_q = next_q + 36'(product_q[l]);
      end
    end
  end

  // Rows at or above the layer count are cleared. No row sum can reach the 24-bit limit, so q is
  // not saturated.
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_i <= ROUND;
      acc_q <= ROUND;
      q_valid <= 1'b0;
      q_row <= '0;
      q_slot <= '0;
      q_data <= '0;
      q_direction <= '0;
    end else begin
      q_valid <= acc_valid && acc_end;
      if (acc_valid && acc_end) begin
        acc_i <= next_i;
        acc_q <= next_q;
        q_row <= acc_row;
        q_slot <= acc_slot;
        q_direction <= acc_direction;
        q_data <= ({1'b0, acc_row} < acc_layers) ? {row_q[35:12], row_i[35:12]} : '0;
      end else if (acc_valid) begin
        acc_i <= row_i;
        acc_q <= row_q;
      end
    end
  end

endmodule
