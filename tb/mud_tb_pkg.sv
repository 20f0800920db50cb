package mud_tb_pkg;

  localparam int GRAM_DEPTH = 32768;
  localparam int MF_DEPTH = 65536;
  localparam int EXPECTED_DEPTH = 65536;

  // a sticky flag may trail the packet that sets or clears it by this many cycles
  localparam int FLAG_GRACE = 128;

  // context store depth, and the longest wait of an RE while its partition has room
  localparam int CONTEXT_SLOTS = 64;
  localparam int FILL_WAIT = 16;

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

  typedef enum int {
    OUT_ALWAYS,
    OUT_RANDOM,
    OUT_STALL
  } out_pattern_t;

  typedef enum int {
    RESET_NONE,
    RESET_AT_CONFIG,
    RESET_BEFORE_MISSED_SLOT,
    RESET_AT_STALL
  } reset_trigger_t;

  string test_name;
  string case_name;
  string case_dir;
  real period_ns = 0.0;
  int unsigned seed = 0;
  gram_pattern_t gram_pattern;
  mf_pattern_t mf_pattern;
  out_pattern_t out_pattern;
  reset_trigger_t reset_trigger;
  int reset_at = 0;
  int reset_cycles = 0;
  int first_hold_cycles = 0;
  bit measure = 0;
  bit check_depth = 0;
  bit expect_errors = 0;
  bit check_fills = 0;
  bit settings_done = 0;

  longint unsigned cycle = 0;
  int errors = 0;

  function automatic void setup();
    string cases;
    if (settings_done) return;
    settings_done = 1;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.01725;
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";

    gram_pattern = GRAM_ALWAYS;
    mf_pattern = MF_ALWAYS;
    out_pattern = OUT_ALWAYS;
    reset_trigger = RESET_NONE;
    reset_at = 0;
    reset_cycles = 1;
    first_hold_cycles = 0;
    measure = 0;
    check_depth = 1;
    expect_errors = 0;
    case_name = "basic";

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
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    if (reset_trigger != RESET_NONE) check_depth = 0;
    check_fills = reset_trigger == RESET_NONE && mf_pattern == MF_ALWAYS;
    void'($value$plusargs("case=%s", case_name));
    case_dir = {cases, "/", case_name};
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
