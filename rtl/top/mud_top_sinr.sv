module mud_top_sinr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scaling,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [4:0]   beat_index,
  input  logic         beat_end,
  input  logic         beat_good,
  input  logic [3:0]   packet_layers,
  input  logic [2:0]   packet_symbols,
  input  logic         packet_first,
  input  logic [1:0]   packet_slot,
  input  logic [1:0]   packet_partition,
  input  logic         packet_configured,
  input  logic         packet_stop,
  input  logic [4:0]   packet_gaps,

  output logic         write,
  output logic [79:0]  entry
);

  logic        diagonal;
  logic [2:0]  layer;
  logic [15:0] selected;
  logic        select_valid;
  logic        select_end;
  logic        select_good;
  logic [2:0]  select_layer;
  logic [14:0] select_value;
  logic        partial_valid;
  logic        partial_end;
  logic        partial_good;
  logic [2:0]  partial_layer;
  logic [30:0] partial [4];
  logic [30:0] rows [5][16];
  logic [30:0] first_sum;
  logic [30:0] first_carry;
  logic        merge_valid;
  logic        merge_end;
  logic        merge_good;
  logic [2:0]  merge_layer;
  logic [30:0] merge_sum;
  logic [30:0] merge_carry;
  logic        low_valid;
  logic        low_end;
  logic        low_good;
  logic [2:0]  low_layer;
  logic [16:0] low_sum;
  logic [14:0] high_sum;
  logic [14:0] high_carry;
  logic        product_valid;
  logic        product_end;
  logic        product_good;
  logic [2:0]  product_layer;
  logic [30:0] product;
  logic [4:0]  msb;
  logic [33:0] extended;
  logic [2:0]  fraction;
  logic        code_valid;
  logic        code_end;
  logic        code_good;
  logic [2:0]  code_layer;
  logic [7:0]  code;
  logic [55:0] codes;
  logic [14:0] meta;
  logic        select_clk;
  logic        partial_clk;
  logic        merge_clk;
  logic        low_clk;
  logic        product_clk;
  logic        code_clk;
  logic        codes_clk;
  logic        meta_clk;

  // diagonal entry of row k: beat 2k+1 for k < 4 and beat 2k+2 for k >= 4
  assign diagonal = beat_index[0] ? beat_index <= 5'd7 : beat_index >= 5'd10;
  assign layer = beat_index[0] ? beat_index[3:1] : 3'(beat_index[4:1] - 4'd1);

  assign selected = beat_data[{layer[1:0], 5'd0} +: 16];

  // stage 1: real part of the diagonal entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= beat_valid & diagonal;
    end
  end

  mud_clock_gate u_select_gate (
    .clk     (clk),
    .en      (beat_valid & diagonal),
    .test_en (scan_en),
    .rst     (1'b0),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_end <= beat_end;
    select_good <= beat_good;
    select_layer <= layer;
    select_value <= {1'b0, layer} < packet_layers & !selected[15] ? selected[14:0] : 15'd0;
  end

  // packet fields for the fifo entry, held from the last beat
  mud_clock_gate u_meta_gate (
    .clk     (clk),
    .en      (beat_valid & beat_end),
    .test_en (scan_en),
    .rst     (1'b0),
    .gclk    (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    meta <= {packet_gaps, packet_stop, packet_configured, packet_partition, packet_slot, packet_first, packet_symbols};
  end

  // stage 2: the 16 rows of v s reduced to four by carry-save adders
  localparam int ROWS [5] = '{16, 11, 8, 6, 4};

  always_comb begin
    for (int level = 0; level < 5; level++) begin
      for (int r = 0; r < 16; r++) begin
        rows[level][r] = '0;
      end
    end

    for (int r = 0; r < 16; r++) begin
      rows[0][r] = scaling[r] ? {16'd0, select_value} << r : '0;
    end

    for (int level = 0; level < 4; level++) begin
      for (int g = 0; g < 5; g++) begin
        if (3 * g + 2 < ROWS[level]) begin
          rows[level + 1][2 * g] = rows[level][3 * g] ^ rows[level][3 * g + 1] ^ rows[level][3 * g + 2];
          rows[level + 1][2 * g + 1] = (rows[level][3 * g] & rows[level][3 * g + 1] | rows[level][3 * g] & rows[level][3 * g + 2] | rows[level][3 * g + 1] & rows[level][3 * g + 2]) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (3 * (ROWS[level] / 3) + r < ROWS[level]) begin
          rows[level + 1][2 * (ROWS[level] / 3) + r] = rows[level][3 * (ROWS[level] / 3) + r];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      partial_valid <= select_valid;
      product_valid <= low_valid;
    end
  end

  mud_clock_gate u_partial_gate (
    .clk     (clk),
    .en      (select_valid),
    .test_en (scan_en),
    .rst     (1'b0),
    .gclk    (partial_clk)
  );

  // scaling is read live: a configuration packet needs four beats, so it
  // lands only after the last diagonal of the packet before it
  always_ff @(posedge partial_clk) begin
    partial_end <= select_end;
    partial_good <= select_good;
    partial_layer <= select_layer;
    for (int r = 0; r < 4; r++) begin
      partial[r] <= rows[4][r];
    end
  end

  // stage 3: four rows to two
  assign first_sum = partial[0] ^ partial[1] ^ partial[2];
  assign first_carry = (partial[0] & partial[1] | partial[0] & partial[2] | partial[1] & partial[2]) << 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= partial_valid;
    end
  end

  mud_clock_gate u_merge_gate (
    .clk     (clk),
    .en      (partial_valid),
    .test_en (scan_en),
    .rst     (1'b0),
    .gclk    (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_end <= partial_end;
    merge_good <= partial_good;
    merge_layer <= partial_layer;
    merge_sum <= first_sum ^ first_carry ^ partial[3];
    merge_carry <= (first_sum & first_carry | first_sum & partial[3] | first_carry & partial[3]) << 1;
  end

  // stages 4 and 5: the carry-propagate add in two halves, where every carry
  // out of bit 30 can be dropped because P is below 2^31
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= merge_valid;
    end
  end

  mud_clock_gate u_low_gate (
    .clk     (clk),
    .en      (merge_valid),
    .test_en (scan_en),
    .rst     (1'b0),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_end <= merge_end;
    low_good <= merge_good;
    low_layer <= merge_layer;
    low_sum <= {1'b0, merge_sum[15:0]} + {1'b0, merge_carry[15:0]};
    high_sum <= merge_sum[30:16];
    high_carry <= merge_carry[30:16];
  end

  mud_clock_gate u_product_gate (
    .clk     (clk),
    .en      (low_valid),
    .test_en (scan_en),
    .rst     (1'b0),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_end <= low_end;
    product_good <= low_good;
    product_layer <= low_layer;
    product <= {high_sum + high_carry + {14'd0, low_sum[16]}, low_sum[15:0]};
  end

  // stage 6: 8 h plus the three bits below the leading one
  always_comb begin
    msb = 5'd0;
    for (int i = 1; i < 31; i++) begin
      if (product[i]) begin
        msb = 5'(i);
      end
    end
  end

  assign extended = {product, 3'b000};
  assign fraction = extended[{1'b0, msb} +: 3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= product_valid;
    end
  end

  mud_clock_gate u_code_gate (
    .clk     (clk),
    .en      (product_valid),
    .test_en (scan_en),
    .rst     (1'b0),
    .gclk    (code_clk)
  );

  always_ff @(posedge code_clk) begin
    code_end <= product_end;
    code_good <= product_good;
    code_layer <= product_layer;
    code <= product == 31'd0 ? 8'd0 : {msb, fraction};
  end

  // stage 7: collect the codes of one packet
  mud_clock_gate u_codes_gate (
    .clk     (clk),
    .en      (code_valid & !code_end),
    .test_en (scan_en),
    .rst     (1'b0),
    .gclk    (codes_clk)
  );

  always_ff @(posedge codes_clk) begin
    for (int k = 0; k < 7; k++) begin
      if (code_layer == 3'(k)) begin
        codes[8 * k +: 8] <= code;
      end
    end
  end

  // a malformed packet keeps its place in the fifo, so that pairing finds it
  assign write = code_valid & code_end;
  assign entry = {meta[14:8], code_good, meta[7:0], code, codes};

endmodule
