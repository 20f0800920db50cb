module mud_top_sinr_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // decoder and estimator
  input  logic        reserve,
  input  logic        write,
  input  logic [79:0] write_entry,
  output logic        room,
  output logic        pending,

  // distributor
  output logic        pair_valid,
  output logic [15:0] pair_fields,
  input  logic        pair_advance,

  // reorder buffer
  output logic [67:0] head_entry,
  output logic [2:0]  next_symbols,
  input  logic        release_head
);

  logic [15:0][79:0] entries;
  logic [4:0]  write_pointer;
  logic [4:0]  pair_pointer;
  logic [4:0]  head_pointer;
  logic [4:0]  count;
  logic [3:0]  pair_next;
  logic        stay_written;
  logic        next_written;
  logic [15:0] stay_fields;
  logic [15:0] next_fields;
  logic [1:0]  reserved;
  logic [15:0] entry_clk;

  // a packet holds a reservation from its header until its codes are written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 2'd0;
    end else begin
      reserved <= reserved + {1'b0, reserve} - {1'b0, write};
    end
  end

  assign count = write_pointer - head_pointer;
  assign room = {4'd0, reserved} + count < 6'd16;
  assign pending = reserved != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      pair_pointer <= 5'd0;
      head_pointer <= 5'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pair_advance) begin
        pair_pointer <= pair_pointer + 5'd1;
      end
      if (release_head) begin
        head_pointer <= head_pointer + 5'd1;
      end
    end
  end

  // entries
  for (genvar e = 0; e < 16; e++) begin : g_entry
    mud_clock_gate u_gate (
      .clk     (clk),
      .en      (write & write_pointer[3:0] == 4'(e)),
      .test_en (scan_en),
      .rst     (1'b0),
      .gclk    (entry_clk[e])
    );

    logic [79:0] value;

    always_ff @(posedge entry_clk[e]) begin
      value <= write_entry;
    end

    assign entries[e] = value;
  end

  assign pair_valid = pair_pointer != write_pointer;

  // the fields of the entry to pair are held in a register that follows the
  // pair pointer, with the entry being written taken straight from its input
  assign pair_next = pair_pointer[3:0] + 4'd1;
  assign stay_written = write & write_pointer[3:0] == pair_pointer[3:0];
  assign next_written = write & write_pointer[3:0] == pair_next;
  assign stay_fields = stay_written ? write_entry[79:64] : entries[pair_pointer[3:0]][79:64];
  assign next_fields = next_written ? write_entry[79:64] : entries[pair_next][79:64];

  always_ff @(posedge clk) begin
    pair_fields <= pair_advance ? next_fields : stay_fields;
  end
  assign head_entry = entries[head_pointer[3:0]][67:0];
  assign next_symbols = entries[head_pointer[3:0] + 4'd1][66:64];

  // assertions wait for the first reset, since flops hold any value at power-up
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(write && count == 5'd16));
  reserved_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) {4'd0, reserved} + count <= 6'd16);
  pair_before_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(pair_advance && !pair_valid));
  release_after_pair: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(release_head && head_pointer == pair_pointer));

endmodule
