module mud_tb_combiner (
  input  logic         clk,
  input  logic         start,
  output logic [127:0] gram_data,
  output logic         gram_valid,
  output logic         gram_last,
  input  logic         gram_ready,
  output logic [255:0] mf_data,
  output logic         mf_valid,
  output logic         mf_first,
  output logic         mf_last,
  output logic [1:0]   mf_slot,
  input  logic         mf_ready,
  input  logic         egress_valid
);
  timeunit 1ns;
  timeprecision 1ps;
  import mud_tb_pkg::*;

  logic [131:0] gram_beats [GRAM_DEPTH];
  logic [259:0] mf_beats [MF_DEPTH];
  logic [31:0] counts [3];

  int gram_count = 0;
  int mf_count = 0;
  int config_header [$];
  int marker_slot [$];
  int marker_config [$];
  int missed_config = -1;
  bit irregular [MF_DEPTH];
  bit loaded = 0;

  int gram_sent = 0;
  int mf_sent = 0;
  int gram_stalled = 0;
  bit gram_done = 0;
  bit mf_done = 0;
  bit capacity_check = 0;
  bit capacity_flag = 0;

  int unsigned gram_random = 0;
  int unsigned mf_random = 0;
  int unsigned junk_random = 0;
  int gram_gap = 0;
  int mf_gap = 0;
  int gram_percent = 0;
  int mf_percent = 0;
  int gram_phase = 0;
  int mf_phase = 0;
  int mf_waited = 0;
  int egress_quiet = 0;
  bit mf_first_hold_done = 0;

  // case files
  initial begin
    int beat;
    setup();
    gram_random = seed ^ 32'h0bad_cafe;
    mf_random = seed ^ 32'h5eed_f00d;
    junk_random = seed ^ 32'h7777_1111;
    if (!file_exists({case_dir, "/counts.hex"})) begin
      fail($sformatf("case files missing: %s/counts.hex", case_dir));
    end else begin
      $readmemh({case_dir, "/counts.hex"}, counts);
      gram_count = counts[0];
      mf_count = counts[1];
      if (gram_count > GRAM_DEPTH || mf_count > MF_DEPTH) begin
        fail($sformatf("case %s is larger than the bench memories", case_name));
      end else begin
        $readmemh({case_dir, "/gram.hex"}, gram_beats, 0, gram_count - 1);
        $readmemh({case_dir, "/mf.hex"}, mf_beats, 0, mf_count - 1);
        loaded = 1;
      end
    end

    // bursts whose length is no multiple of 12 up to 48 carry the case's burst errors
    beat = 0;
    while (loaded && beat < mf_count) begin
      int length;
      length = 1;
      while (beat + length < mf_count && !mf_beats[beat + length - 1][257] && !mf_beats[beat + length][256]) length++;
      irregular[beat] = length % 12 != 0 || length > 48;
      beat += length;
    end

    // packet positions, for reset triggers
    beat = 0;
    while (loaded && beat < gram_count) begin
      int length;
      length = gram_beats[beat][127:124] == 4'h1 ? 17 : gram_beats[beat][127:124] == 4'h2 ? 4 : gram_count;
      if (gram_beats[beat][127:124] == 4'h2) config_header.push_back(beat);
      if (gram_beats[beat][127:124] == 4'h1 && gram_beats[beat][11]) begin
        marker_slot.push_back(int'(gram_beats[beat][13:12]));
        marker_config.push_back(config_header.size() > 0 ? config_header[config_header.size() - 1] : 0);
      end
      for (int i = 0; i < length && beat < gram_count; i++) begin
        beat++;
        if (gram_beats[beat - 1][128]) break;
      end
    end

    // the first slot with a Gram marker but no MF marker
    beat = 0;
    for (int i = 0; i < mf_count; i++) begin
      if (mf_beats[i][256] && missed_config < 0) begin
        while (beat + 1 < marker_slot.size() && marker_slot[beat] != int'(mf_beats[i][259:258]) && marker_slot[beat + 1] != int'(mf_beats[i][259:258])) beat++;
        if (beat + 1 < marker_slot.size() && marker_slot[beat] != int'(mf_beats[i][259:258])) missed_config = marker_config[beat];
        beat++;
      end
    end
  end

  function automatic int unsigned gram_draw();
    gram_random = xorshift(gram_random);
    return gram_random;
  endfunction

  function automatic int unsigned mf_draw();
    mf_random = xorshift(mf_random);
    return mf_random;
  endfunction

  function automatic int unsigned junk_draw();
    junk_random = xorshift(junk_random);
    return junk_random;
  endfunction

  function automatic logic [127:0] junk128();
    logic [127:0] value;
    for (int i = 0; i < 4; i++) value[32*i +: 32] = junk_draw();
    return value;
  endfunction

  function automatic bit burst_start(int index);
    if (index == 0) return 1;
    return mf_beats[index - 1][257];
  endfunction

  function automatic bit gram_go();
    case (gram_pattern)
      GRAM_RANDOM: begin
        if (gram_phase == 0) begin
          gram_phase = 200 + gram_draw() % 1800;
          case (gram_draw() % 4)
            0: gram_percent = 5;
            1: gram_percent = 30;
            2: gram_percent = 70;
            default: gram_percent = 100;
          endcase
        end
        gram_phase--;
        return gram_draw() % 100 < gram_percent;
      end
      GRAM_SPARSE: begin
        if (gram_gap > 0) begin
          gram_gap--;
          return 0;
        end
        gram_gap = gram_draw() % 100;
        return 1;
      end
      default: return 1;
    endcase
  endfunction

  function automatic bit mf_go(int index);
    int need;
    bit long_hold;
    case (mf_pattern)
      MF_RANDOM: begin
        if (mf_phase == 0) begin
          mf_phase = 200 + mf_draw() % 1800;
          case (mf_draw() % 4)
            0: mf_percent = 3;
            1: mf_percent = 20;
            2: mf_percent = 60;
            default: mf_percent = 100;
          endcase
        end
        mf_phase--;
        return mf_draw() % 100 < mf_percent;
      end
      MF_SPARSE: begin
        if (mf_gap > 0) begin
          mf_gap--;
          return 0;
        end
        mf_gap = mf_draw() % 56;
        return 1;
      end
      MF_BEHIND_GRAM: begin
        // each burst waits until the design stops taking Gram beats, so the Gram stream is as far ahead as it allows
        if (!burst_start(index)) return 1;
        long_hold = !mf_first_hold_done && first_hold_cycles > 0 && index > 0;
        need = long_hold ? first_hold_cycles : 16;
        mf_waited++;

        // an irregular burst also waits for the egress to drain, so that the SINR FIFO holds only packets ahead of it
        if (irregular[index] && egress_quiet < 1500 && mf_waited < 20000) return 0;
        if (gram_stalled >= need || gram_sent == gram_count || mf_waited > need + 20000) begin
          capacity_flag = long_hold;
          if (long_hold) mf_first_hold_done = 1;
          mf_waited = 0;
          return 1;
        end
        return 0;
      end
      default: return 1;
    endcase
  endfunction

  // Gram stream
  always @(posedge clk) begin
    int index;
    bit go;
    index = gram_sent;
    if (gram_valid && gram_ready) index++;
    gram_sent <= index;
    gram_done <= loaded && index >= gram_count;
    gram_stalled <= (gram_valid && !gram_ready) ? gram_stalled + 1 : 0;
    go = 0;
    if (!(gram_valid && !gram_ready) && loaded && start && index < gram_count) go = gram_go();
    if (gram_valid && !gram_ready) begin
      gram_valid <= 1'b1;
    end else if (go) begin
      gram_valid <= 1'b1;
      gram_data <= gram_beats[index][127:0];
      gram_last <= gram_beats[index][128];
    end else begin
      gram_valid <= 1'b0;
      gram_data <= junk128();
      gram_last <= junk_random[3];
    end
  end

  // MF stream
  always @(posedge clk) begin
    int index;
    bit go;
    index = mf_sent;
    if (mf_valid && mf_ready) index++;
    mf_sent <= index;
    mf_done <= loaded && index >= mf_count;
    capacity_flag = 0;
    egress_quiet = egress_valid ? 0 : egress_quiet + 1;
    go = 0;
    if (!(mf_valid && !mf_ready) && loaded && start && index < mf_count) go = mf_go(index);
    if (mf_valid && !mf_ready) begin
      mf_valid <= 1'b1;
    end else if (go) begin
      mf_valid <= 1'b1;
      mf_data <= mf_beats[index][255:0];
      mf_first <= mf_beats[index][256];
      mf_last <= mf_beats[index][257];
      mf_slot <= mf_beats[index][259:258];
    end else begin
      mf_valid <= 1'b0;
      mf_data <= {junk128(), junk128()};
      mf_first <= junk_random[5];
      mf_last <= junk_random[7];
      mf_slot <= junk_random[9:8];
    end
    capacity_check <= capacity_flag;
  end

  initial begin
    gram_valid = 1'b0;
    mf_valid = 1'b0;
    gram_data = '0;
    gram_last = 1'b0;
    mf_data = '0;
    mf_first = 1'b0;
    mf_last = 1'b0;
    mf_slot = 2'd0;
  end

endmodule
