module mud_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import mud_tb_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [127:0] in_gram_data;
  logic in_gram_valid;
  logic in_gram_last;
  logic in_gram_ready;
  logic [255:0] in_mf_data;
  logic in_mf_valid;
  logic in_mf_first;
  logic in_mf_last;
  logic [1:0] in_mf_slot;
  logic in_mf_ready;
  logic [319:0] out_data;
  logic out_first;
  logic out_valid;
  logic out_ready;
  logic stat_gram_error;
  logic stat_burst_error;
  logic stat_reset;
  logic stat_resync;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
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

  // rst_n as sampled at the last five edges, newest in bit 0
  logic [4:0] reset_history = 5'b11111;
  logic judge;
  logic logic_reset;
  logic ready_low;
  logic first_access;
  logic final_phase = 1'b0;
  logic inputs_done;
  int resume_slot;

  assign judge = cycle >= 4;
  assign logic_reset = !reset_history[3];
  assign ready_low = !(&reset_history[3:0]);
  assign first_access = &reset_history[3:0] && !reset_history[4];
  assign inputs_done = u_combiner.gram_done && u_combiner.mf_done;

  mud_tb_combiner u_combiner (
    .clk          (clk),
    .start        (judge),
    .gram_data    (in_gram_data),
    .gram_valid   (in_gram_valid),
    .gram_last    (in_gram_last),
    .gram_ready   (in_gram_ready),
    .mf_data      (in_mf_data),
    .mf_valid     (in_mf_valid),
    .mf_first     (in_mf_first),
    .mf_last      (in_mf_last),
    .mf_slot      (in_mf_slot),
    .mf_ready     (in_mf_ready),
    .egress_valid (out_valid),
    .egress_ready (out_ready)
  );

  mud_tb_demapper u_demapper (
    .clk         (clk),
    .judge       (judge),
    .logic_reset (logic_reset),
    .out_data    (out_data),
    .out_first   (out_first),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .mf_blocked  (in_mf_valid && !in_mf_ready),
    .mf_accepted (in_mf_valid && in_mf_ready),
    .inputs_done (inputs_done)
  );

  mud_tb_scoreboard u_scoreboard (
    .clk         (clk),
    .judge       (judge),
    .logic_reset (logic_reset),
    .out_data    (out_data),
    .out_first   (out_first),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .resume_slot (resume_slot),
    .final_phase (final_phase)
  );

  mud_tb_status u_status (
    .clk              (clk),
    .judge            (judge),
    .logic_reset      (logic_reset),
    .gram_data        (in_gram_data),
    .gram_valid       (in_gram_valid),
    .gram_last        (in_gram_last),
    .gram_ready       (in_gram_ready),
    .mf_valid         (in_mf_valid),
    .mf_first         (in_mf_first),
    .mf_last          (in_mf_last),
    .mf_slot          (in_mf_slot),
    .mf_ready         (in_mf_ready),
    .stat_gram_error  (stat_gram_error),
    .stat_burst_error (stat_burst_error),
    .stat_reset       (stat_reset),
    .stat_resync      (stat_resync),
    .capacity_check   (u_combiner.capacity_check),
    .final_phase      (final_phase),
    .resume_slot      (resume_slot)
  );

  // clock
  initial begin
    setup();
    $display("bench: test %s, case %s, clock period %0.5f ns, seed %0d", test_name, case_name, period_ns, seed);
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_history <= {reset_history[3:0], rst_n};
  end

  // reset sequence
  initial begin
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;

    case (reset_trigger)
      RESET_AT_CONFIG: begin
        if (u_combiner.config_header.size() < reset_at) begin
          fail($sformatf("case %s has fewer than %0d configuration packets", case_name, reset_at));
        end else begin
          do @(posedge clk); while (u_combiner.gram_sent < u_combiner.config_header[reset_at - 1] + 2);
        end
      end
      RESET_BEFORE_MISSED_SLOT: begin
        // the configuration of the slot that the MF stream misses must arrive whole after the reset
        if (u_combiner.missed_config < 0) begin
          fail($sformatf("case %s has no slot that the MF stream misses", case_name));
        end else begin
          do @(posedge clk); while (u_combiner.gram_sent < u_combiner.missed_config - 6);
        end
      end
      RESET_AT_STALL: begin
        do @(posedge clk); while (!(u_demapper.outstanding >= 512 && in_mf_valid && !in_mf_ready && !out_ready) && !inputs_done);
      end
      default: ;
    endcase

    if (reset_trigger != RESET_NONE) begin
      $display("bench: reset asserted at cycle %0d for %0d cycles, after %0d Gram beats and %0d MF REs", cycle, reset_cycles, u_combiner.gram_sent, u_combiner.mf_sent);
      @(negedge clk) rst_n = 1'b0;
      repeat (reset_cycles) @(posedge clk);
      @(negedge clk) rst_n = 1'b1;
    end
  end

  // ready low in every reset stage, first transfer at the fourth edge after it
  always @(posedge clk) begin
    if (judge) begin
      if ($isunknown({in_gram_ready, in_mf_ready})) fail("an input ready is unknown");
      if (ready_low && in_gram_ready !== 1'b0) fail("in_gram_ready is high while a reset stage is asserted");
      if (ready_low && in_mf_ready !== 1'b0) fail("in_mf_ready is high while a reset stage is asserted");
      if (logic_reset && out_valid !== 1'b0) fail("out_valid is high in the cycle after a reset edge");
      if (first_access && in_gram_valid && in_gram_ready !== 1'b1) fail("the Gram beat offered since the reset is not accepted at the fourth edge after reset");
      if (first_access && in_mf_valid && in_mf_ready !== 1'b1) fail("the MF RE offered since the reset is not accepted at the fourth edge after reset");
    end
  end

  // watchdog and end of run
  initial begin
    int idle;
    int quiet;
    longint unsigned limit;
    @(posedge clk);
    limit = 64'd400 * u_combiner.mf_count + 64'd200000;
    idle = 0;
    quiet = 0;
    forever begin
      @(posedge clk);
      if ((in_gram_valid && in_gram_ready) || (in_mf_valid && in_mf_ready) || (out_valid && out_ready)) idle = 0;
      else idle++;
      quiet = out_valid ? 0 : quiet + 1;
      if (idle > 60000) begin
        fail($sformatf("no transfer on any stream for %0d cycles: %0d of %0d Gram beats, %0d of %0d MF REs and %0d egress words taken",
                       idle, u_combiner.gram_sent, u_combiner.gram_count, u_combiner.mf_sent, u_combiner.mf_count, u_scoreboard.received));
        break;
      end
      if (cycle > limit) begin
        fail($sformatf("run longer than %0d cycles", limit));
        break;
      end
      if (inputs_done && u_scoreboard.finished && quiet > (u_scoreboard.head >= u_scoreboard.expected_count ? 2000 : 8000)) break;
      if (errors > 100) break;
    end
    @(negedge clk) final_phase = 1'b1;
    repeat (2) @(posedge clk);
    finish_run();
  end

  task automatic finish_run();
    real throughput;
    longint unsigned span;
    $display("bench: %0d cycles, %0d of %0d Gram beats, %0d of %0d MF REs, %0d egress words",
             cycle, u_combiner.gram_sent, u_combiner.gram_count, u_combiner.mf_sent, u_combiner.mf_count, u_scoreboard.received);
    $display("FIGURE cycles %0d", cycle);
    if (measure) begin
      span = u_scoreboard.window_last_cycle - u_scoreboard.window_first_cycle;
      if (u_scoreboard.window_last_cycle == 0 || span == 0) begin
        fail("no steady-state window for the throughput");
      end else begin
        throughput = 1000.0 * (u_scoreboard.window_last - u_scoreboard.window_first) / (span * period_ns);
        $display("FIGURE throughput_mres %0.3f", throughput);
        $display("FIGURE steady_start_ns %0.1f", u_scoreboard.window_first_cycle * period_ns);
        $display("FIGURE steady_end_ns %0.1f", u_scoreboard.window_last_cycle * period_ns);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %s: %0d failures", test_name, errors);
    end
    $finish(0);
  endtask

endmodule
