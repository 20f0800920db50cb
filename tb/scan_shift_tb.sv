module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int EXTRA = 128;
  localparam int LONGEST = 1 << 16;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic in_gram_ready;
  logic in_mf_ready;
  logic [319:0] out_data;
  logic out_first;
  logic out_valid;
  logic stat_gram_error;
  logic stat_burst_error;
  logic stat_reset;
  logic stat_resync;

  mud_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_gram_data     (128'd0),
    .in_gram_valid    (1'b0),
    .in_gram_last     (1'b0),
    .in_gram_ready    (in_gram_ready),
    .in_mf_data       (256'd0),
    .in_mf_valid      (1'b0),
    .in_mf_first      (1'b0),
    .in_mf_last       (1'b0),
    .in_mf_slot       (2'd0),
    .in_mf_ready      (in_mf_ready),
    .out_data         (out_data),
    .out_first        (out_first),
    .out_valid        (out_valid),
    .out_ready        (1'b1),
    .stat_gram_error  (stat_gram_error),
    .stat_burst_error (stat_burst_error),
    .stat_reset       (stat_reset),
    .stat_resync      (stat_resync),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  int length[CHAINS];
  logic inverted[CHAINS];
  logic pattern[CHAINS][$];
  int misses[CHAINS];
  int compared[CHAINS];
  int longest = 0;
  int failed = 0;

  // chain table: one line per chain with its index, its length in flops
  // and whether it delivers its input inverted
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int flops;
    int flip;
    int seen = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    while ($fscanf(file, "%d %d %d\n", chain, flops, flip) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || flops > LONGEST) begin
        $fatal(1, "bad line in %s: %0d %0d %0d", path, chain, flops, flip);
      end
      length[chain] = flops;
      inverted[chain] = flip[0];
      seen++;
    end
    $fclose(file);
    if (seen != CHAINS) begin
      $fatal(1, "%s holds %0d chains, %0d expected", path, seen, CHAINS);
    end
  endtask

  // a pseudo-random bit stream for each chain, with runs of both values
  function automatic logic next_bit(inout logic [15:0] state);
    state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state[0];
  endfunction

  logic [15:0] state[CHAINS];

  initial begin
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 16'hace1 + 16'(chain * 4099);
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // bit t enters before edge t, so after edge t the output shows bit t - length + 1
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit(state[chain]);
        pattern[chain].push_back(scan_in[chain]);
      end
      @(posedge clk);
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1 && compared[chain] < EXTRA) begin
          logic expected;
          expected = pattern[chain].pop_front() ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            misses[chain]++;
            if (misses[chain] <= 4) begin
              $display("chain %0d cycle %0d: scan_out %b, %b expected", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops%s, %0d of %0d bits delivered", chain, length[chain],
               inverted[chain] ? " inverted" : "", compared[chain] - misses[chain], compared[chain]);
      if (misses[chain] > 0 || compared[chain] != EXTRA) begin
        failed++;
        $error("chain %0d does not deliver its pattern after %0d cycles", chain, length[chain]);
      end
    end
    if (failed > 0) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
