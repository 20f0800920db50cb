module mud_solver_gram_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [3:0]   beat_layers,
  input  logic [2:0]   beat_symbols,
  input  logic         beat_last,
  input  logic         beat_flush,
  output logic         beat_take,
  input  logic [5:0]   ring_read,
  output logic [5:0]   ring_write,
  output logic         commit,
  output logic [2:0]   commit_symbols,
  output logic [3:0]   commit_layers,
  input  logic         gram_read,
  input  logic         gram_bank,
  input  logic [7:0]   gram_address,
  output logic [127:0] gram_word
);

  logic [3:0] word;
  logic [5:0] occupied;
  logic       room;
  logic       write;
  logic       flush;
  logic       read_bank;

  // A beat is written only in a cycle in which the lanes leave its bank alone. Room is registered,
  // so an entry freed in the same cycle counts one cycle later.
  assign occupied = ring_write + 6'(commit) - ring_read;
  assign write = beat_valid && !beat_flush && room && !(gram_read && gram_bank == ring_write[0]);
  assign flush = beat_valid && beat_flush;
  assign beat_take = write || flush;
  assign commit = write && beat_last;
  assign commit_symbols = beat_symbols;
  assign commit_layers = beat_layers;

  always_ff @(posedge clk) begin
    if (rst) begin
      word <= '0;
      ring_write <= '0;
      room <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      read_bank <= gram_bank;
      room <= flush || occupied < 6'd32;
      if (flush) begin
        word <= '0;
        ring_write <= ring_read;
      end else if (commit) begin
        word <= '0;
        ring_write <= ring_write + 6'd1;
      end else if (write) begin
        word <= word + 4'd1;
      end
    end
  end

  // Gram store, entry e in bank e mod 2
  logic         bank_ce [2];
  logic         bank_we [2];
  logic [7:0]   bank_address [2];
  logic [127:0] bank_word [2];
  logic         bank_read [2];
  logic         bank_write [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = gram_read && gram_bank == 1'(b);
      bank_write[b] = write && ring_write[0] == 1'(b);
      bank_ce[b] = bank_read[b] || bank_write[b];
      bank_we[b] = bank_write[b];
      bank_address[b] = bank_read[b] ? gram_address : {ring_write[4:1], word};
    end
  end

  mud_sram_256x128 u_gram_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_address[0]),
    .wdata (beat_data),
    .rdata (bank_word[0])
  );

  mud_sram_256x128 u_gram_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_address[1]),
    .wdata (beat_data),
    .rdata (bank_word[1])
  );

  assign gram_word = read_bank ? bank_word[1] : bank_word[0];

  // assertions wait for the first reset, since flops hold any value at power-up
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  a_bank0_single: assert property (@(posedge clk) disable iff (rst || !reset_seen) !(bank_read[0] && bank_write[0]))
    else $error("u_gram_bank0 read and written in one cycle");

  a_bank1_single: assert property (@(posedge clk) disable iff (rst || !reset_seen) !(bank_read[1] && bank_write[1]))
    else $error("u_gram_bank1 read and written in one cycle");

endmodule
