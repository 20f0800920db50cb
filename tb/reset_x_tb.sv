module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 6;
  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [127:0] in_gram_data = '0;
  logic in_gram_valid = 1'b0;
  logic in_gram_last = 1'b0;
  logic in_gram_ready;
  logic [255:0] in_mf_data = '0;
  logic in_mf_valid = 1'b0;
  logic in_mf_first = 1'b0;
  logic in_mf_last = 1'b0;
  logic [1:0] in_mf_slot = '0;
  logic in_mf_ready;
  logic [319:0] out_data;
  logic out_first;
  logic out_valid;
  logic out_ready = 1'b1;
  logic stat_gram_error;
  logic stat_burst_error;
  logic stat_reset;
  logic stat_resync;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  mud_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_gram_data     (in_gram_data),
    .in_gram_valid    (in_gram_valid),
    .in_gram_last     (in_gram_last),
    .in_gram_ready    (in_gram_ready),
    .in_mf_data       (in_mf_data),
    .in_mf_valid      (in_mf_valid),
    .in_mf_first      (in_mf_first),
    .in_mf_last       (in_mf_last),
    .in_mf_slot       (in_mf_slot),
    .in_mf_ready      (in_mf_ready),
    .out_data         (out_data),
    .out_first        (out_first),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .stat_gram_error  (stat_gram_error),
    .stat_burst_error (stat_burst_error),
    .stat_reset       (stat_reset),
    .stat_resync      (stat_resync),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  always #0.5 clk = ~clk;

  // control outputs, in the order of their names below; scan_out is left out,
  // since in mode func it shows the last flop of a chain, which holds data
  logic [7:0] control;
  assign control = {in_gram_ready, in_mf_ready, out_valid, out_first,
                    stat_gram_error, stat_burst_error, stat_reset, stat_resync};

  function automatic string unknown_names(logic [7:0] value);
    string names[8] = '{"in_gram_ready", "in_mf_ready", "out_valid", "out_first",
                        "stat_gram_error", "stat_burst_error", "stat_reset", "stat_resync"};
    string found = "";
    for (int index = 0; index < 8; index++) begin
      if ($isunknown(value[7 - index])) begin
        found = {found, " ", names[index]};
      end
    end
    return found;
  endfunction

  int misses = 0;

  task automatic judge(string phase, int cycle);
    if ($isunknown(control)) begin
      misses++;
      if (misses <= 20) begin
        $display("unknown %s cycle %0d:%s", phase, cycle, unknown_names(control));
      end
    end
  endtask

  // the reset pipeline is three stages deep, so every flop of both levels
  // has seen reset once rst_n has been sampled low for SETTLE_CYCLES edges;
  // outputs are judged half a cycle after each edge from then on
  initial begin
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(posedge clk);
      #0.25;
      if (cycle >= SETTLE_CYCLES) begin
        judge("in reset", cycle);
      end
    end
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      #0.25;
      judge("after reset", cycle);
    end

    $display("control outputs after reset: %b", control);
    if (misses > 0) begin
      $error("%0d cycles with an unknown control output", misses);
      $display("RESET-X FAIL");
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

endmodule
