package mud_tb_pkg;

  localparam int GRAM_DEPTH = 32768;
  localparam int MF_DEPTH = 65536;
  localparam int EXPECTED_DEPTH = 65536;

  // a sticky flag may trail the packet that sets or clears it by this many cycles
  localparam int FLAG_GRACE = 128;

  // context store depth, and the longest wait of an RE while its partition has room
  localparam int CONTEXT_SLOTS = 64;
  localparam int FILL_WAIT = 16;

  // The longest time without a transfer on any port while work is left. In
  // resynchronization every packet that reaches the pairing head, up to the 16 that the
  // SINR FIFO holds, can be discarded and completed in its partition with 12 S padding REs,
  // which return no word. With every PRB on one partition and S = 4, that partition solves
  // those 16 bursts and the one before them, 48 REs each at 192 / L = 96 lane cycles at
  // L = 2 (78,336 cycles), while both input streams wait. 1,000 cycles more cover the
  // latency of the top and the partition.
  localparam int STILL_LIMIT = (16 + 1) * 48 * 96 + 1000;

  // the Gram lead that the specification allows, in Gram packets
  localparam int GRAM_LEAD = 16;

  typedef enum int {
    GRAM_ALWAYS,
    GRAM_RANDOM,
    GRAM_SPARSE
  } gram_pattern_t;

  typedef enum int {
    MF_ALWAYS,
    MF_RANDOM,
    MF_SPARSE,
    MF_BEHIND_GRAM
  } mf_pattern_t;

  // what an MF RE waits for on the Gram stream besides its pattern
  typedef enum int {
    PACE_FREE,
    PACE_HEADER,
    PACE_PACKET
  } mf_pace_t;

  typedef enum int {
    OUT_ALWAYS,
    OUT_RANDOM,
    OUT_STALL
  } out_pattern_t;

  typedef enum int {
    RESET_NONE,
    RESET_AT_CONFIG,
    RESET_BEFORE_MISSED_SLOT,
    RESET_AT_STALL,
    RESET_AT_MARK,
    RESET_AT_DRAINED
  } reset_trigger_t;

  string tests [$];
  string test_name;
  string case_name;
  string case_dir;
  string expected_name;
  string expected_dir;
  string cases_dir;
  real period_ns = 0.0;
  int unsigned seed = 0;
  gram_pattern_t gram_pattern;
  mf_pattern_t mf_pattern;
  mf_pace_t mf_pace;
  out_pattern_t out_pattern;
  reset_trigger_t reset_trigger;
  int gram_lead = 0;
  int reset_at = 0;
  int reset_cycles = 0;
  int start_reset_cycles = 0;
  int first_hold_cycles = 0;
  int pause_cycles = 0;
  bit measure = 0;
  bit check_depth = 0;
  bit expect_errors = 0;
  bit check_fills = 0;
  bit settings_done = 0;

  longint unsigned cycle = 0;
  bit stopped = 0;
  int errors = 0;
  int total_errors = 0;
  string first_failure;
  string failed_tests;

  // +test= takes one test or a comma-separated list, run one after another in one simulation
  function automatic void setup();
    string list;
    int start;
    if (settings_done) return;
    settings_done = 1;

    if (!$value$plusargs("test=%s", list)) list = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.01725;
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";

    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > start) tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    if (tests.size() == 0) tests.push_back("workload");
    select_test(0);
  endfunction

  function automatic void select_test(int index);
    test_name = tests[index];
    stopped = 0;
    errors = 0;
    first_failure = "";

    gram_pattern = GRAM_ALWAYS;
    mf_pattern = MF_ALWAYS;
    mf_pace = PACE_FREE;
    out_pattern = OUT_ALWAYS;
    reset_trigger = RESET_NONE;
    gram_lead = 0;
    reset_at = 0;
    reset_cycles = 1;
    start_reset_cycles = 8;
    first_hold_cycles = 0;
    pause_cycles = 0;
    measure = 0;
    check_depth = 1;
    expect_errors = 0;
    case_name = "basic";
    expected_name = "";

    case (test_name)
      "workload": begin
        case_name = "workload";
        measure = 1;
      end
      "config": begin
        case_name = "config";
        out_pattern = OUT_RANDOM;
      end
      "errors": begin
        case_name = "errors";
        mf_pattern = MF_BEHIND_GRAM;
        check_depth = 0;
        expect_errors = 1;
      end
      "degenerate": begin
        case_name = "degenerate";
      end
      "reset_mid": begin
        case_name = "errors";
        expected_name = "errors_reset";
        gram_pattern = GRAM_RANDOM;
        expect_errors = 1;
        reset_trigger = RESET_BEFORE_MISSED_SLOT;
        reset_cycles = 6;
      end
      "reset_pulse": begin
        reset_trigger = RESET_AT_CONFIG;
        reset_at = 2;
        reset_cycles = 1;
      end
      "reset_stall": begin
        out_pattern = OUT_STALL;
        reset_trigger = RESET_AT_STALL;
        reset_cycles = 3;
      end
      "egress_stall": begin
        out_pattern = OUT_STALL;
      end
      "gram_ahead": begin
        case_name = "ahead";
        mf_pattern = MF_BEHIND_GRAM;
        first_hold_cycles = 6000;
      end
      "mf_ahead": begin
        gram_pattern = GRAM_SPARSE;
      end
      "mf_behind": begin
        mf_pattern = MF_SPARSE;
        out_pattern = OUT_RANDOM;
      end
      "random": begin
        gram_pattern = GRAM_RANDOM;
        mf_pattern = MF_RANDOM;
        out_pattern = OUT_RANDOM;
      end

      // a start from reset with a combiner that sends each packet before its burst
      "packet_first": begin
        case_name = "packet_first";
        mf_pace = PACE_PACKET;
        start_reset_cycles = 3;
      end

      // a slot marker missing while the streams are being discarded, with each RE
      // offered once its packet's header is taken
      "missing_marker": begin
        case_name = "missing_marker";
        mf_pace = PACE_HEADER;
        check_depth = 0;
        expect_errors = 1;
      end

      // a long burst, or a reset in that burst, with the Gram stream held to the
      // specification's lead and already past the next slot's start
      "lead_long_burst": begin
        case_name = "lead_long_burst";
        gram_lead = GRAM_LEAD;
        check_depth = 0;
        expect_errors = 1;
      end
      "lead_reset": begin
        case_name = "lead_reset";
        gram_lead = GRAM_LEAD;
        reset_trigger = RESET_AT_MARK;
        reset_cycles = 3;
      end

      // a reset in that burst with the Gram stream as far ahead as the design lets it and
      // a sparse MF stream, so that a slot start is discarded as overdue while the lead at
      // the reset is unknown, then with six slots after the reset, and with the third slot
      // of the case lacking its marker in slots of 20 and of 8 packets
      "lead_reset_sparse": begin
        case_name = "lead_reset";
        mf_pattern = MF_SPARSE;
        reset_trigger = RESET_AT_MARK;
      end
      "reset_slots": begin
        case_name = "reset_slots";
        mf_pattern = MF_SPARSE;
        reset_trigger = RESET_AT_MARK;
      end
      "reset_missing": begin
        case_name = "reset_missing";
        mf_pattern = MF_SPARSE;
        reset_trigger = RESET_AT_MARK;
      end
      "reset_missing_short": begin
        case_name = "reset_missing_short";
        mf_pattern = MF_SPARSE;
        reset_trigger = RESET_AT_MARK;
      end

      // the Gram stream one packet ahead at a reset and three slots without markers,
      // so that the next marker is two slots ahead of the pairing head
      "reset_lagging": begin
        case_name = "reset_lagging";
        gram_lead = 1;
        reset_trigger = RESET_AT_MARK;
      end

      // slots of six packets with three slot starts in the Gram lead at a long burst or a reset
      "short_slots_long_burst": begin
        case_name = "short_slots_long_burst";
        check_depth = 0;
        expect_errors = 1;
      end
      "short_slots_reset": begin
        case_name = "short_slots_reset";
        reset_trigger = RESET_AT_MARK;
        reset_cycles = 3;
      end

      // a second in_mf_first inside a burst, carrying its own slot's number, then with a
      // sparse MF stream, so that slot starts wait at the pairing head for their markers
      "second_marker": begin
        case_name = "second_marker";
        check_depth = 0;
        expect_errors = 1;
      end
      "second_marker_sparse": begin
        case_name = "second_marker";
        mf_pattern = MF_SPARSE;
        check_depth = 0;
        expect_errors = 1;
      end

      // each burst error and malformed packet with each packet sent before its burst, and
      // with the Gram stream held to the specification's lead
      "recovery_packet_first": begin
        case_name = "recovery";
        mf_pace = PACE_PACKET;
        check_depth = 0;
        expect_errors = 1;
      end
      "recovery_lead": begin
        case_name = "recovery";
        gram_lead = GRAM_LEAD;
        check_depth = 0;
        expect_errors = 1;
      end

      // a Gram packet above PRB 132 behind a reset, a short burst or a long burst that the
      // detector meets before it reaches the packet's place, first with the S of the packet
      // after it and then with another
      "gap_reset": begin
        case_name = "gap_reset";
        reset_trigger = RESET_AT_DRAINED;
        reset_cycles = 1;
      end
      "gap_reset_symbols": begin
        case_name = "gap_reset_symbols";
        reset_trigger = RESET_AT_DRAINED;
        reset_cycles = 3;
      end
      "gap_short_burst": begin
        case_name = "gap_short_burst";
        check_depth = 0;
        expect_errors = 1;
      end
      "gap_short_burst_symbols": begin
        case_name = "gap_short_burst_symbols";
        check_depth = 0;
        expect_errors = 1;
      end
      "gap_long_burst": begin
        case_name = "gap_long_burst";
        mf_pattern = MF_SPARSE;
        check_depth = 0;
        expect_errors = 1;
      end
      "gap_long_burst_symbols": begin
        case_name = "gap_long_burst_symbols";
        check_depth = 0;
        expect_errors = 1;
      end

      // a malformed packet without a partition while the bursts sent ahead of it leave the
      // head packet short of its discard, with each RE offered once its packet's header or
      // last beat is taken: after a reset a missing slot marker with PRB 133 behind five
      // packets and PRB 255 behind one, then after a short burst a missing marker behind a
      // pause of the MF stream, a burst without in_mf_last, and two configuration packets
      "gap_hold_reset": begin
        case_name = "gap_hold_reset";
        mf_pace = PACE_HEADER;
        reset_trigger = RESET_AT_DRAINED;
        reset_cycles = 3;
      end
      "gap_hold_reset_early": begin
        case_name = "gap_hold_reset_early";
        mf_pace = PACE_HEADER;
        reset_trigger = RESET_AT_DRAINED;
        reset_cycles = 1;
      end
      "gap_hold_marker": begin
        case_name = "gap_hold_marker";
        mf_pace = PACE_PACKET;
        pause_cycles = 20000;
        expect_errors = 1;
      end
      "gap_hold_unended": begin
        case_name = "gap_hold_unended";
        mf_pace = PACE_PACKET;
        expect_errors = 1;
      end
      "gap_hold_configs": begin
        case_name = "gap_hold_configs";
        mf_pace = PACE_PACKET;
        expect_errors = 1;
      end

      // after a reset, PRB 133 without its burst ahead of an unmarked slot of 20
      "gap_hold_no_burst": begin
        case_name = "gap_hold_no_burst";
        mf_pace = PACE_PACKET;
        reset_trigger = RESET_AT_DRAINED;
        reset_cycles = 2;
      end

      // after a reset, an unmarked slot of 20 with no malformed packet ahead of it
      "reset_missing_packet_first": begin
        case_name = "reset_missing_packet_first";
        mf_pace = PACE_PACKET;
        reset_trigger = RESET_AT_DRAINED;
        reset_cycles = 3;
      end

      // after a short burst, three PRBs above 132 with their bursts ahead of the next slot,
      // which the MF stream sends only once that slot's first packet waits for its marker
      "gap_ahead_of_slot": begin
        case_name = "gap_ahead_of_slot";
        mf_pace = PACE_PACKET;
        check_depth = 0;
        pause_cycles = 20000;
        expect_errors = 1;
      end

      // PRB 140 reached at the SINR FIFO's tail, then an unmarked slot of 20
      "gap_at_tail": begin
        case_name = "gap_at_tail";
        mf_pace = PACE_PACKET;
        check_depth = 0;
      end

      // after a reset, two unmarked slots of 20 in a row, with each burst offered once its
      // packet's header or last beat is taken
      "reset_missing_twice_header": begin
        case_name = "reset_missing_twice";
        mf_pace = PACE_HEADER;
        reset_trigger = RESET_AT_DRAINED;
        reset_cycles = 1;
      end
      "reset_missing_twice_packet": begin
        case_name = "reset_missing_twice";
        mf_pace = PACE_PACKET;
        reset_trigger = RESET_AT_DRAINED;
        reset_cycles = 3;
      end

      // a slot's first RE marked with the next slot's number in slots of 40, and with the
      // number two slots on in slots of 8, with the Gram stream held to the specification's
      // lead and each burst offered once its packet's last beat or header is taken
      "marker_next_slot_packet": begin
        case_name = "marker_next_slot";
        gram_lead = GRAM_LEAD;
        mf_pace = PACE_PACKET;
        check_depth = 0;
        expect_errors = 1;
      end
      "marker_next_slot_header": begin
        case_name = "marker_next_slot";
        gram_lead = GRAM_LEAD;
        mf_pace = PACE_HEADER;
        check_depth = 0;
        expect_errors = 1;
      end
      "marker_later_slot_packet": begin
        case_name = "marker_later_slot";
        gram_lead = GRAM_LEAD;
        mf_pace = PACE_PACKET;
        check_depth = 0;
        expect_errors = 1;
      end
      "marker_later_slot_header": begin
        case_name = "marker_later_slot";
        gram_lead = GRAM_LEAD;
        mf_pace = PACE_HEADER;
        check_depth = 0;
        expect_errors = 1;
      end

      // that marker two slots on, then the next slot's first Gram packet cut at beat 9 or
      // with PRB 140
      "marker_before_cut": begin
        case_name = "marker_before_cut";
        gram_lead = GRAM_LEAD;
        mf_pace = PACE_PACKET;
        check_depth = 0;
        expect_errors = 1;
      end
      "marker_before_gap": begin
        case_name = "marker_before_gap";
        gram_lead = GRAM_LEAD;
        mf_pace = PACE_PACKET;
        check_depth = 0;
        expect_errors = 1;
      end

      // a slot's first RE marked with the next slot's number while that slot's first packet
      // waits at the pairing head, after a short burst, after a long burst whose tail leaves
      // the credit at 1, and after a reset with both streams idle
      "marker_ahead_short": begin
        case_name = "marker_ahead_short";
        gram_lead = GRAM_LEAD;
        mf_pace = PACE_PACKET;
        check_depth = 0;
        expect_errors = 1;
      end
      "marker_ahead_long": begin
        case_name = "marker_ahead_long";
        gram_lead = GRAM_LEAD;
        mf_pace = PACE_PACKET;
        check_depth = 0;
        expect_errors = 1;
      end
      "marker_ahead_reset": begin
        case_name = "marker_ahead_reset";
        gram_lead = GRAM_LEAD;
        mf_pace = PACE_PACKET;
        reset_trigger = RESET_AT_DRAINED;
        reset_cycles = 2;
      end

      // a reset while the burst of an accepted slot start is owed, so that its marker is
      // compared after the reset, then two unmarked slots of 20
      "reset_owed_marker": begin
        case_name = "reset_owed_marker";
        mf_pace = PACE_PACKET;
        reset_trigger = RESET_AT_MARK;
        reset_cycles = 3;
        pause_cycles = 200;
      end

      // a marker two slots on, a cut slot start, then a marker one slot on met in recovery
      "marker_twice_ahead": begin
        case_name = "marker_twice_ahead";
        gram_lead = GRAM_LEAD;
        mf_pace = PACE_PACKET;
        check_depth = 0;
        expect_errors = 1;
      end

      // marker_before_gap after a marker inside a burst that is compared and held
      "marker_before_gap_recovery": begin
        case_name = "marker_before_gap_recovery";
        gram_lead = GRAM_LEAD;
        mf_pace = PACE_PACKET;
        check_depth = 0;
        expect_errors = 1;
      end

      // a marker two slots on, then two slot starts with PRB 140, the first of them missed
      // by the MF stream, so that the next marker is met with the credit below 0
      "marker_before_gaps": begin
        case_name = "marker_before_gaps";
        gram_lead = GRAM_LEAD;
        mf_pace = PACE_PACKET;
        check_depth = 0;
        expect_errors = 1;
      end

      // three slots missed by the MF stream and a fourth cut to its marker, one RE long
      "marker_after_missed_slots": begin
        case_name = "marker_after_missed_slots";
        check_depth = 0;
        expect_errors = 1;
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    if (reset_trigger != RESET_NONE) check_depth = 0;
    check_fills = reset_trigger == RESET_NONE && mf_pattern == MF_ALWAYS && mf_pace == PACE_FREE && gram_lead == 0;
    void'($value$plusargs("case=%s", case_name));
    case_dir = {cases_dir, "/", case_name};
    expected_dir = expected_name.len() > 0 ? {cases_dir, "/", expected_name} : case_dir;
    seed = 32'h1234_5678;
    for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + int'(test_name.getc(i));
    void'($value$plusargs("seed=%d", seed));
    if (seed == 0) seed = 1;
  endfunction

  // REs taken for an empty partition: its context store, then three at the ingress, one at the
  // distributor, two in each tap up to its own and one at its port
  function automatic int fill_depth(int partition);
    return CONTEXT_SLOTS + 7 + 2 * partition;
  endfunction

  function automatic void fail(string message);
    errors++;
    total_errors++;
    if (errors == 1) first_failure = message;
    if (errors <= 40) $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    if (errors == 41) $display("BENCH FAIL %s: further failures not printed", test_name);
  endfunction

  // xorshift32, so that both simulators draw the same stimulus
  function automatic int unsigned xorshift(int unsigned state);
    int unsigned next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  function automatic string layer_text(logic [39:0] field);
    return $sformatf("I %0d Q %0d SINR %0d", $signed(field[15:0]), $signed(field[31:16]), field[39:32]);
  endfunction

endpackage
