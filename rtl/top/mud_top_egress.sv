module mud_top_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // reorder buffer
  input  logic         read,
  output logic         credit,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic [63:0]  word_codes,
  input  logic         word_first,

  output logic [319:0] out_data,
  output logic         out_first,
  output logic         out_valid,
  input  logic         out_ready
);

  logic [2:0][320:0] entries;
  logic [320:0] head_word;
  logic [319:0] out_word;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   count;
  logic [1:0]   issued;
  logic         load;
  logic         take;
  logic [2:0]   entry_clk;
  logic         out_clk;

  // reads in flight and words waiting never exceed the three entries
  assign credit = issued != 2'd3;

  assign load = !out_valid | out_ready;
  assign take = load & count != 2'd0;
  assign head_word = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
      issued <= 2'd0;
    end else begin
      if (word_valid) begin
        write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + {1'b0, word_valid} - {1'b0, take};
      issued <= issued + {1'b0, read} - {1'b0, take};
    end
  end

  // entries, written straight from the banks
  for (genvar e = 0; e < 3; e++) begin : g_entry
    mud_clock_gate u_gate (
      .clk     (clk),
      .en      (word_valid & write_pointer == 2'(e)),
      .test_en (scan_en),
      .rst     (1'b0),
      .gclk    (entry_clk[e])
    );

    logic [320:0] value;

    always_ff @(posedge entry_clk[e]) begin
      value <= {word_first, word_codes, word_data};
    end

    assign entries[e] = value;
  end

  // out_ready steers the load of the egress register, because a stream without
  // ready latency cannot hold its word otherwise
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else if (load) begin
      out_valid <= take;
      out_first <= take & head_word[320];
    end
  end

  mud_clock_gate u_out_gate (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .rst     (1'b0),
    .gclk    (out_clk)
  );

  // layer k: I and Q of the solution, then its sinr code
  for (genvar k = 0; k < 8; k++) begin : g_layer
    assign out_word[40 * k +: 40] = {head_word[256 + 8 * k +: 8], head_word[32 * k +: 32]};
  end

  always_ff @(posedge out_clk) begin
    out_data <= out_word;
  end

  // assertions wait for the first reset, since flops hold any value at power-up
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(word_valid && count == 2'd3 && !take));

endmodule
