module mud_tb_scoreboard (
  input  logic         clk,
  input  logic         restart,
  input  logic         judge,
  input  logic         logic_reset,
  input  logic [319:0] out_data,
  input  logic         out_first,
  input  logic         out_valid,
  input  logic         out_ready,
  input  int           resume_slot,
  input  int           alternate_slot,
  input  logic         final_phase
);
  timeunit 1ns;
  timeprecision 1ps;
  import mud_tb_pkg::*;

  logic [335:0] expected [EXPECTED_DEPTH];
  logic [31:0] counts [3];
  int expected_count = 0;
  bit loaded = 0;

  int head = 0;
  int received = 0;
  bit after_reset = 0;
  bit finished = 0;
  bit checked = 0;

  int window_first = 0;
  int window_last = 0;
  longint unsigned window_first_cycle = 0;
  longint unsigned window_last_cycle = 0;

  function automatic void load();
    loaded = 0;
    expected_count = 0;
    head = 0;
    received = 0;
    after_reset = 0;
    checked = 0;
    window_first_cycle = 0;
    window_last_cycle = 0;
    if (file_exists({expected_dir, "/counts.hex"}) && file_exists({expected_dir, "/expected.hex"})) begin
      $readmemh({expected_dir, "/counts.hex"}, counts);
      expected_count = counts[2];
      if (expected_count > EXPECTED_DEPTH) begin
        fail($sformatf("case %s has more expected words than the bench holds", case_name));
        expected_count = 0;
      end else begin
        if (expected_count > 0) $readmemh({expected_dir, "/expected.hex"}, expected, 0, expected_count - 1);
        loaded = 1;
      end
    end else begin
      fail($sformatf("case files missing: %s/expected.hex", expected_dir));
    end
    window_first = expected_count / 8;
    window_last = expected_count - expected_count / 8;
  endfunction

  function automatic int slot_of(int index);
    return int'(expected[index][335:324]);
  endfunction

  function automatic bit same(int index, logic [319:0] data, logic first);
    return expected[index][319:0] === data && expected[index][320] === first;
  endfunction

  function automatic void report(int index, logic [319:0] data, logic first, string what);
    string text;
    int shown;
    text = $sformatf("%s: egress word %0d against expected line %0d (slot %0d)", what, received, index + 1, slot_of(index));
    if (expected[index][320] !== first) text = {text, $sformatf(", out_first expected %0b got %0b", expected[index][320], first)};
    shown = 0;
    for (int k = 0; k < 8; k++) begin
      if (expected[index][40*k +: 40] !== data[40*k +: 40] && shown < 3) begin
        text = {text, $sformatf(", layer %0d expected %s got %s", k, layer_text(expected[index][40*k +: 40]), layer_text(data[40*k +: 40]))};
        shown++;
      end
    end
    fail(text);
  endfunction

  function automatic int slot_start(int slot);
    for (int i = head; i < expected_count; i++) begin
      if (expected[i][320] && slot_of(i) == slot) return i;
    end
    return -1;
  endfunction

  function automatic void take(logic [319:0] data, logic first);
    int start;
    if (!loaded) return;

    if (after_reset) begin
      if (!first) begin
        fail("egress word without out_first after a reset, before any slot resumed");
        return;
      end
      if (resume_slot < 0) begin
        fail("egress word after a reset before the input streams carried matching slot markers");
        return;
      end
      start = slot_start(resume_slot);
      if (start < 0) begin
        fail($sformatf("resynchronization after the reset gives slot %0d, which has no expected words after line %0d", resume_slot, head + 1));
        return;
      end
      if (!same(start, data, first) && alternate_slot >= 0 && slot_start(alternate_slot) >= 0 && same(slot_start(alternate_slot), data, first)) begin
        $display("bench: slot %0d was discarded after the reset, and the streams resumed at slot %0d", resume_slot, alternate_slot);
        start = slot_start(alternate_slot);
      end
      head = start;
      after_reset = 0;
      if (!same(head, data, first)) begin
        report(head, data, first, $sformatf("resumed slot after reset is not slot %0d", resume_slot));
      end
      head++;
      return;
    end

    if (head >= expected_count) begin
      fail($sformatf("egress word %0d beyond the %0d expected words", received, expected_count));
      return;
    end
    if (!same(head, data, first)) begin
      // a slot start that matches a later slot is reported once as the slots skipped
      start = -1;
      for (int i = head + 1; i < expected_count && start < 0 && first; i++) begin
        if (expected[i][320] && same(i, data, first)) start = i;
      end
      if (start >= 0) begin
        fail($sformatf("egress word %0d resumes at slot %0d (expected line %0d), so expected lines %0d to %0d (slots %0d to %0d) are missing",
                       received, slot_of(start), start + 1, head + 1, start, slot_of(head), slot_of(start - 1)));
        head = start;
      end else begin
        report(head, data, first, "mismatch");
      end
    end
    head++;
  endfunction

  always @(posedge clk) begin
    if (restart) load();
    if (judge && logic_reset) after_reset = 1;
    if (judge && out_valid === 1'b1 && out_ready === 1'b1) begin
      take(out_data, out_first);
      received++;
      if (received == window_first + 1) window_first_cycle = cycle;
      if (received == window_last + 1) window_last_cycle = cycle;
    end
    finished <= !restart && loaded && (after_reset ? resume_slot < 0 : head >= expected_count);
  end

  // end of run, unless the watchdog stopped it
  always @(posedge clk) begin
    if (final_phase && !checked) begin
      checked = 1;
      if (!stopped) final_checks();
    end
  end

  function automatic void final_checks();
    if (after_reset && resume_slot >= 0) begin
      fail($sformatf("the egress never resumed at slot %0d after the reset", resume_slot));
    end else if (after_reset) begin
      fail("no pair of matching slot markers followed the reset, so the run does not test resumption");
    end else if (head < expected_count) begin
      fail($sformatf("%0d expected words missing from line %0d (slot %0d) on", expected_count - head, head + 1, slot_of(head)));
    end
  endfunction

endmodule
