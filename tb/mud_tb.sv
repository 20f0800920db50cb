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
  logic restart = 1'b1;
  logic running = 1'b1;
  logic switching = 1'b0;
  logic inputs_done;
  logic reset_fired = 1'b0;
  logic combiner_hold;
  logic demapper_hold;
  int gram_marker;
  int mf_marker;
  int resume_slot;
  int alternate_slot;

  assign judge = cycle >= 4 && !switching;
  assign logic_reset = !reset_history[3];
  assign ready_low = !(&reset_history[3:0]);
  assign first_access = &reset_history[3:0] && !reset_history[4];
  assign inputs_done = u_combiner.gram_done && u_combiner.mf_done;

  mud_tb_combiner u_combiner (
    .clk          (clk),
    .restart      (restart),
    .start        (judge && running),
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
    .egress_ready (out_ready),
    .reset_fired  (reset_fired),
    .gram_marker  (gram_marker),
    .mf_marker    (mf_marker),
    .bench_hold   (combiner_hold)
  );

  mud_tb_demapper u_demapper (
    .clk         (clk),
    .restart     (restart),
    .judge       (judge),
    .logic_reset (logic_reset),
    .out_data    (out_data),
    .out_first   (out_first),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .mf_blocked  (in_mf_valid && !in_mf_ready),
    .mf_accepted (in_mf_valid && in_mf_ready),
    .inputs_done (inputs_done),
    .bench_hold  (demapper_hold)
  );

  mud_tb_scoreboard u_scoreboard (
    .clk            (clk),
    .restart        (restart),
    .judge          (judge),
    .logic_reset    (logic_reset),
    .out_data       (out_data),
    .out_first      (out_first),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .resume_slot    (resume_slot),
    .alternate_slot (alternate_slot),
    .final_phase    (final_phase)
  );

  mud_tb_status u_status (
    .clk              (clk),
    .restart          (restart),
    .judge            (judge),
    .logic_reset      (logic_reset),
    .gram_data        (in_gram_data),
    .gram_marker      (gram_marker),
    .gram_valid       (in_gram_valid),
    .gram_last        (in_gram_last),
    .gram_ready       (in_gram_ready),
    .mf_valid         (in_mf_valid),
    .mf_first         (in_mf_first),
    .mf_last          (in_mf_last),
    .mf_marker        (mf_marker),
    .mf_ready         (in_mf_ready),
    .stat_gram_error  (stat_gram_error),
    .stat_burst_error (stat_burst_error),
    .stat_reset       (stat_reset),
    .stat_resync      (stat_resync),
    .capacity_check   (u_combiner.capacity_check),
    .final_phase      (final_phase),
    .resume_slot      (resume_slot),
    .alternate_slot   (alternate_slot)
  );

  // clock
  initial begin
    setup();
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_history <= {reset_history[3:0], rst_n};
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

  // tests, one after another, each from a reset with the bench's state cleared
  initial begin
    setup();
    for (int index = 0; index < tests.size(); index++) begin
      if (index > 0) begin
        @(negedge clk);
        rst_n = 1'b0;
        running = 1'b0;
        switching = 1'b1;
        repeat (4) @(negedge clk);
        select_test(index);
        restart = 1'b1;
        switching = 1'b0;
      end
      $display("bench: test %s, case %s, clock period %0.5f ns, seed %0d", test_name, case_name, period_ns, seed);
      @(negedge clk);
      restart = 1'b0;
      running = 1'b1;
      repeat (start_reset_cycles - 1) @(negedge clk);
      rst_n = 1'b1;
      run_test();
      if (errors == 0) begin
        $display("bench: test %s passed", test_name);
      end else begin
        $display("bench: test %s failed with %0d failures", test_name, errors);
        failed_tests = {failed_tests, failed_tests.len() > 0 ? "; " : "", test_name, ": ", first_failure};
      end
    end
    finish_run();
  end

  function automatic bit reset_due();
    case (reset_trigger)
      RESET_AT_CONFIG: begin
        if (u_combiner.config_header.size() < reset_at) return 1;
        return u_combiner.gram_sent >= u_combiner.config_header[reset_at - 1] + 2;
      end
      // the configuration of the slot that the MF stream misses must arrive whole after the reset
      RESET_BEFORE_MISSED_SLOT: return u_combiner.missed_config < 0 || u_combiner.gram_sent >= u_combiner.missed_config - 6;
      RESET_AT_STALL: return (u_demapper.outstanding >= 512 && in_mf_valid && !in_mf_ready && !out_ready) || inputs_done;
      RESET_AT_MARK: return u_combiner.reset_mark || inputs_done;
      RESET_AT_DRAINED: return (u_combiner.reset_mark && u_demapper.outstanding == 0) || inputs_done;
      default: return 0;
    endcase
  endfunction

  function automatic string packet_text(int packet);
    return packet < 0 ? "no Gram packet" : $sformatf("Gram packet %0d", packet);
  endfunction

  // ports and stream positions for the watchdog
  function automatic string positions();
    string gram;
    string mf;
    string egress;
    int beat;
    int re;
    beat = u_combiner.gram_sent;
    re = u_combiner.mf_sent;
    if (beat >= u_combiner.gram_count) begin
      gram = $sformatf("in_gram has sent all %0d beats", u_combiner.gram_count);
    end else if (in_gram_valid) begin
      gram = $sformatf("in_gram offers beat %0d of %0d (%s) with ready low", beat, u_combiner.gram_count, packet_text(u_combiner.beat_packet[beat]));
    end else begin
      gram = $sformatf("in_gram does not offer beat %0d of %0d (%s)", beat, u_combiner.gram_count, packet_text(u_combiner.beat_packet[beat]));
      if (u_combiner.gram_wait.len() > 0) gram = {gram, ", ", u_combiner.gram_wait};
    end
    if (re >= u_combiner.mf_count) begin
      mf = $sformatf("in_mf has sent all %0d REs", u_combiner.mf_count);
    end else if (in_mf_valid) begin
      mf = $sformatf("in_mf offers RE %0d of %0d (%s) with ready low", re, u_combiner.mf_count, packet_text(u_combiner.re_packet[re]));
    end else begin
      mf = $sformatf("in_mf does not offer RE %0d of %0d (%s)", re, u_combiner.mf_count, packet_text(u_combiner.re_packet[re]));
      if (u_combiner.mf_wait.len() > 0) mf = {mf, ", ", u_combiner.mf_wait};
    end
    if (out_ready) begin
      egress = "out is ready with valid low";
    end else begin
      egress = "out is not ready";
    end
    egress = {egress, $sformatf(", %0d words taken, expected line %0d of %0d", u_scoreboard.received, u_scoreboard.head + 1, u_scoreboard.expected_count)};
    if (u_scoreboard.head < u_scoreboard.expected_count) egress = {egress, $sformatf(" (slot %0d)", u_scoreboard.slot_of(u_scoreboard.head))};
    return {gram, "; ", mf, "; ", egress};
  endfunction

  // A watchdog counts the cycles without a transfer on any port while work is left, apart
  // from those in which the bench itself holds a stream back for a while on purpose.
  task automatic run_test();
    int still;
    int longest;
    int quiet;
    int reset_left;
    bit armed;
    longint unsigned begin_cycle;
    longint unsigned limit;
    @(posedge clk);
    begin_cycle = cycle;
    limit = 64'd400 * u_combiner.mf_count + 64'd200000;
    still = 0;
    longest = 0;
    quiet = 0;
    reset_left = 0;
    reset_fired = 1'b0;
    armed = reset_trigger != RESET_NONE;
    forever begin
      @(posedge clk);
      if (armed && reset_due()) begin
        armed = 0;
        reset_left = reset_cycles;
        $display("bench: reset asserted at cycle %0d for %0d cycles, after %0d Gram beats and %0d MF REs", cycle, reset_cycles, u_combiner.gram_sent, u_combiner.mf_sent);
      end

      if ((in_gram_valid && in_gram_ready) || (in_mf_valid && in_mf_ready) || (out_valid && out_ready)) begin
        still = 0;
      end else if (inputs_done && u_scoreboard.finished || combiner_hold || demapper_hold || ready_low) begin
        still = 0;
      end else begin
        still++;
      end
      if (still > longest) longest = still;
      quiet = out_valid ? 0 : quiet + 1;
      if (still > STILL_LIMIT) begin
        fail($sformatf("no transfer on any port for %0d cycles with work left: %s", still, positions()));
        stopped = 1;
        break;
      end
      if (cycle - begin_cycle > limit) begin
        fail($sformatf("run longer than %0d cycles: %s", limit, positions()));
        stopped = 1;
        break;
      end
      if (inputs_done && u_scoreboard.finished && quiet > (u_scoreboard.head >= u_scoreboard.expected_count ? 2000 : 8000)) break;
      if (errors > 100) break;

      @(negedge clk);
      if (reset_left > 0) begin
        rst_n = 1'b0;
        reset_fired = 1'b1;
        reset_left--;
      end else begin
        rst_n = 1'b1;
      end
    end
    $display("bench: test %s took %0d cycles, %0d of %0d Gram beats, %0d of %0d MF REs, %0d egress words, longest stillness %0d cycles",
             test_name, cycle - begin_cycle, u_combiner.gram_sent, u_combiner.gram_count, u_combiner.mf_sent, u_combiner.mf_count, u_scoreboard.received, longest);
    if (measure) report_throughput();
    @(negedge clk) final_phase = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk) final_phase = 1'b0;
  endtask

  task automatic report_throughput();
    real throughput;
    longint unsigned span;
    span = u_scoreboard.window_last_cycle - u_scoreboard.window_first_cycle;
    if (u_scoreboard.window_last_cycle == 0 || span == 0) begin
      fail("no steady-state window for the throughput");
    end else begin
      throughput = 1000.0 * (u_scoreboard.window_last - u_scoreboard.window_first) / (span * period_ns);
      $display("FIGURE throughput_mres %0.3f", throughput);
      $display("FIGURE steady_start_ns %0.1f", u_scoreboard.window_first_cycle * period_ns);
      $display("FIGURE steady_end_ns %0.1f", u_scoreboard.window_last_cycle * period_ns);
    end
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (total_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %s", failed_tests);
    end
    $finish(0);
  endtask

endmodule
