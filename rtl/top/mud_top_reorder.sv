module mud_top_reorder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // results from the result chain: {tag, data}
  input  logic         in_valid,
  input  logic [264:0] in_payload,

  // distributor
  input  logic         drop_valid,
  input  logic [8:0]   drop_tag,
  output logic         tag_release,

  // sinr fifo head: {first, symbols, codes}
  input  logic [67:0]  head_entry,
  input  logic [2:0]   next_symbols,
  output logic         release_head,

  // egress
  input  logic         credit,
  output logic         read,
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic [63:0]  word_codes,
  output logic         word_first
);

  logic [255:0] valid0;
  logic [255:0] valid1;
  logic [255:0] drop0;
  logic [255:0] drop1;
  logic [8:0]   in_tag;
  logic [255:0] in_data;
  logic [8:0]   head;
  logic [7:0]   row0;
  logic [7:0]   row1;
  logic         retire;
  logic         cleared;
  logic [8:0]   cleared_tag;
  logic [1:0]   look0;
  logic [1:0]   look1;
  logic [1:0]   look_head;
  logic [1:0]   look_next;
  logic         retired;
  logic [1:0]   current;
  logic         conflict;
  logic [5:0]   count;
  logic [5:0]   final_count;
  logic [5:0]   head_final;
  logic [5:0]   next_final;
  logic         read_bank;
  logic [1:0]   write_bank;
  logic [1:0]   read_enable;
  logic [255:0] bank_data0;
  logic [255:0] bank_data1;
  logic         side_clk;

  assign in_tag = in_payload[264:256];
  assign in_data = in_payload[255:0];

  // the flags of the head tag and the next are looked up a cycle ahead, each
  // bank at its own row, because tag h + 1 lies in the other bank and one row
  // on when h is odd
  assign look0 = {valid0[row0], drop0[row0]};
  assign look1 = {valid1[row1], drop1[row1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_head <= 2'd0;
      look_next <= 2'd0;
      retired <= 1'b0;
    end else begin
      look_head <= head[0] ? look1 : look0;
      look_next <= head[0] ? look0 : look1;
      retired <= retire;
    end
  end

  // release in tag order, giving the bank to a result written in the same cycle
  assign current = retired ? look_next : look_head;
  assign conflict = in_valid & in_tag[0] == head[0];
  assign retire = current[1] & (current[0] | !conflict & credit);
  assign read = retire & !current[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 9'd0;
      row0 <= 8'd0;
      row1 <= 8'd0;
    end else if (retire) begin
      head <= head + 9'd1;
      if (head[0]) begin
        row1 <= row1 + 8'd1;
      end else begin
        row0 <= row0 + 8'd1;
      end
    end
  end

  // the flags of a released tag are cleared, and the tag returned to the
  // distributor, one cycle later to keep the wide decode off the release decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared <= 1'b0;
    end else begin
      cleared <= retire;
    end
  end

  always_ff @(posedge clk) begin
    cleared_tag <= head;
  end

  assign tag_release = cleared;

  // valid and drop flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= '0;
      valid1 <= '0;
      drop0 <= '0;
      drop1 <= '0;
    end else begin
      for (int a = 0; a < 256; a++) begin
        if (in_valid & in_tag == {8'(a), 1'b0}) begin
          valid0[a] <= 1'b1;
        end else if (cleared & cleared_tag == {8'(a), 1'b0}) begin
          valid0[a] <= 1'b0;
        end
        if (in_valid & in_tag == {8'(a), 1'b1}) begin
          valid1[a] <= 1'b1;
        end else if (cleared & cleared_tag == {8'(a), 1'b1}) begin
          valid1[a] <= 1'b0;
        end
        if (drop_valid & drop_tag == {8'(a), 1'b0}) begin
          drop0[a] <= 1'b1;
        end else if (cleared & cleared_tag == {8'(a), 1'b0}) begin
          drop0[a] <= 1'b0;
        end
        if (drop_valid & drop_tag == {8'(a), 1'b1}) begin
          drop1[a] <= 1'b1;
        end else if (cleared & cleared_tag == {8'(a), 1'b1}) begin
          drop1[a] <= 1'b0;
        end
      end
    end
  end

  // the last index of the head burst, 12 S - 1, is kept in a register that
  // follows the fifo head, to keep the entry lookup out of the release loop
  always_comb begin
    case (head_entry[66:64])
      3'd1: head_final = 6'd11;
      3'd2: head_final = 6'd23;
      3'd3: head_final = 6'd35;
      default: head_final = 6'd47;
    endcase
  end

  always_comb begin
    case (next_symbols)
      3'd1: next_final = 6'd11;
      3'd2: next_final = 6'd23;
      3'd3: next_final = 6'd35;
      default: next_final = 6'd47;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_count <= 6'd0;
    end else begin
      final_count <= release_head ? next_final : head_final;
    end
  end

  assign release_head = retire & count == final_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 6'd0;
    end else if (release_head) begin
      count <= 6'd0;
    end else if (retire) begin
      count <= count + 6'd1;
    end
  end

  // banks, bank = tag bit 0
  assign write_bank[0] = in_valid & !in_tag[0];
  assign write_bank[1] = in_valid & in_tag[0];
  assign read_enable[0] = read & !head[0];
  assign read_enable[1] = read & head[0];

  mud_sram_256x256 u_rob_bank0 (
    .clk   (clk),
    .ce    (write_bank[0] | read_enable[0]),
    .we    (write_bank[0]),
    .addr  (write_bank[0] ? in_tag[8:1] : row0),
    .wdata (in_data),
    .rdata (bank_data0)
  );

  mud_sram_256x256 u_rob_bank1 (
    .clk   (clk),
    .ce    (write_bank[1] | read_enable[1]),
    .we    (write_bank[1]),
    .addr  (write_bank[1] ? in_tag[8:1] : row1),
    .wdata (in_data),
    .rdata (bank_data1)
  );

  // read data is registered by the egress fifo in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read;
    end
  end

  mud_clock_gate u_side_gate (
    .clk     (clk),
    .en      (read),
    .test_en (scan_en),
    .rst     (1'b0),
    .gclk    (side_clk)
  );

  always_ff @(posedge side_clk) begin
    read_bank <= head[0];
    word_codes <= head_entry[63:0];
    word_first <= head_entry[67] & count == 6'd0;
  end

  assign word_data = read_bank ? bank_data1 : bank_data0;

  // assertions wait for the first reset, since flops hold any value at power-up
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  one_result_per_tag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(in_valid && (in_tag[0] ? valid1[in_tag[8:1]] : valid0[in_tag[8:1]])));

endmodule
