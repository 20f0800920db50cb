module mud_tb_combiner (
  input  logic         clk,
  input  logic         restart,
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
  input  logic         egress_valid,
  input  logic         egress_ready,
  input  logic         reset_fired,
  output int           gram_marker,
  output int           mf_marker,
  output logic         bench_hold
);
  timeunit 1ns;
  timeprecision 1ps;
  import mud_tb_pkg::*;

  // gram.hex: data, last in bit 128 and, in annotated cases, a wait for the MF stream in
  // bit 129, packet start in bit 133, Gram packet in bit 134, a wait for the bench's reset
  // in bit 135, the Gram packet that the beat is or follows plus one in [151:136] and the
  // MF marker of a first-of-slot packet plus one in [163:152]
  logic [163:0] gram_beats [GRAM_DEPTH];

  // mf.hex: data, first, last, slot, the fill mark in [262:260] and, in annotated cases,
  // the RE's Gram packet plus one in [279:264], a packet to wait for plus one in [295:280],
  // a reset after the RE in bit 296 and a pause before the RE in bit 297
  logic [297:0] mf_beats [MF_DEPTH];
  logic [31:0] counts [3];

  int gram_count = 0;
  int mf_count = 0;
  int config_header [$];
  int marker_slot [$];
  int marker_config [$];
  int missed_config = -1;
  bit irregular [MF_DEPTH];
  int beat_packet [GRAM_DEPTH];
  int beat_marker [GRAM_DEPTH];
  int re_packet [MF_DEPTH];
  int re_marker [MF_DEPTH];
  int re_hold [MF_DEPTH];
  int packet_header [$];
  int packet_end [$];
  bit loaded = 0;

  int gram_sent = 0;
  int mf_sent = 0;
  int gram_stalled = 0;
  bit gram_done = 0;
  bit mf_done = 0;
  bit capacity_check = 0;
  bit capacity_flag = 0;
  bit reset_mark = 0;
  string gram_wait;
  string mf_wait;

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
  bit bench_hold_flag = 0;
  int paused_index = -1;
  int pause_count = 0;

  // fills: REs accepted for one empty partition up to the first long wait
  int words_taken = 0;
  int fill_index = -1;
  int fill_partition = 0;
  int fill_count = 0;
  int fill_wait = 0;
  bit fill_open = 0;

  // case files
  function automatic void load();
    int beat;
    int packet;
    int markers;
    bit annotated;

    loaded = 0;
    gram_count = 0;
    mf_count = 0;
    config_header.delete();
    marker_slot.delete();
    marker_config.delete();
    packet_header.delete();
    packet_end.delete();
    missed_config = -1;
    gram_random = seed ^ 32'h0bad_cafe;
    mf_random = seed ^ 32'h5eed_f00d;
    junk_random = seed ^ 32'h7777_1111;
    if (!file_exists({case_dir, "/counts.hex"})) begin
      fail($sformatf("case files missing: %s/counts.hex", case_dir));
      return;
    end
    $readmemh({case_dir, "/counts.hex"}, counts);
    gram_count = counts[0];
    mf_count = counts[1];
    if (gram_count > GRAM_DEPTH || mf_count > MF_DEPTH) begin
      fail($sformatf("case %s is larger than the bench memories", case_name));
      return;
    end
    $readmemh({case_dir, "/gram.hex"}, gram_beats, 0, gram_count - 1);
    $readmemh({case_dir, "/mf.hex"}, mf_beats, 0, mf_count - 1);
    loaded = 1;

    // bursts whose length is no multiple of 12 up to 48 carry the case's burst errors
    beat = 0;
    while (beat < mf_count) begin
      int length;
      length = 1;
      while (beat + length < mf_count && !mf_beats[beat + length - 1][257] && !mf_beats[beat + length][256]) length++;
      irregular[beat] = length % 12 != 0 || length > 48;
      beat += length;
    end

    // packet positions, for reset triggers and pacing
    annotated = gram_count > 0 && gram_beats[0][132];
    beat = 0;
    packet = -1;
    markers = 0;
    while (beat < gram_count) begin
      int length;
      bit gram_kind;
      length = gram_beats[beat][127:124] == 4'h1 ? 17 : gram_beats[beat][127:124] == 4'h2 ? 4 : gram_count;
      if (annotated) length = gram_count;
      gram_kind = annotated ? gram_beats[beat][134] : gram_beats[beat][127:124] == 4'h1;
      if (gram_beats[beat][127:124] == 4'h2) config_header.push_back(beat);
      if (gram_kind) begin
        packet++;
        packet_header.push_back(beat);
        packet_end.push_back(beat);
      end
      if (gram_beats[beat][127:124] == 4'h1 && gram_beats[beat][11]) begin
        marker_slot.push_back(int'(gram_beats[beat][13:12]));
        marker_config.push_back(config_header.size() > 0 ? config_header[config_header.size() - 1] : 0);
      end
      beat_marker[beat] = -1;
      if (annotated) begin
        beat_marker[beat] = int'(gram_beats[beat][163:152]) - 1;
      end else if (gram_kind && gram_beats[beat][11]) begin
        beat_marker[beat] = markers;
        markers++;
      end
      for (int i = 0; i < length && beat < gram_count; i++) begin
        beat_packet[beat] = annotated ? int'(gram_beats[beat][151:136]) - 1 : packet;
        if (gram_kind) packet_end[packet] = beat;
        beat++;
        if (annotated ? beat < gram_count && gram_beats[beat][133] : gram_beats[beat - 1][128]) break;
      end
    end

    // each RE's Gram packet; bursts pair with Gram packets in order where the case does not say
    packet = 0;
    markers = 0;
    for (int i = 0; i < mf_count; i++) begin
      re_packet[i] = mf_beats[i][263] ? int'(mf_beats[i][279:264]) - 1 : packet;
      re_hold[i] = mf_beats[i][263] ? int'(mf_beats[i][295:280]) - 1 : -1;
      re_marker[i] = mf_beats[i][256] ? markers : -1;
      if (mf_beats[i][256]) markers++;
      if (mf_beats[i][257]) packet++;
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
  endfunction

  function automatic void clear();
    gram_sent = 0;
    mf_sent = 0;
    gram_stalled = 0;
    gram_done = 0;
    mf_done = 0;
    capacity_check = 0;
    capacity_flag = 0;
    reset_mark = 0;
    gram_wait = "";
    mf_wait = "";
    gram_gap = 0;
    mf_gap = 0;
    gram_percent = 0;
    mf_percent = 0;
    gram_phase = 0;
    mf_phase = 0;
    mf_waited = 0;
    egress_quiet = 0;
    mf_first_hold_done = 0;
    bench_hold_flag = 0;
    paused_index = -1;
    pause_count = 0;
    words_taken = 0;
    fill_index = -1;
    fill_partition = 0;
    fill_count = 0;
    fill_wait = 0;
    fill_open = 0;
  endfunction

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

  // a Gram packet is offered only while it is at most gram_lead packets past the packet of
  // the RE that the MF stream offers
  function automatic bit gram_lead_ok(int index);
    int packet;
    if (gram_lead == 0 || mf_sent >= mf_count) return 1;
    packet = re_packet[mf_sent];
    if (beat_packet[index] - packet <= gram_lead) return 1;
    gram_wait = $sformatf("Gram packet %0d waits for the MF stream at packet %0d, %0d packets behind", beat_packet[index], packet, beat_packet[index] - packet);
    return 0;
  endfunction

  function automatic bit gram_reset_ok(int index);
    if (!gram_beats[index][132] || !gram_beats[index][135] || reset_fired) return 1;
    gram_wait = "the packet waits for the bench's reset";
    return 0;
  endfunction

  // a beat marked to wait is offered only once the MF stream has sent every burst of the
  // Gram packets up to the one that the beat is or follows
  function automatic bit gram_drain_ok(int index);
    if (!gram_beats[index][132] || !gram_beats[index][129] || mf_sent >= mf_count) return 1;
    if (re_packet[mf_sent] > beat_packet[index]) return 1;
    gram_wait = $sformatf("the beat waits for the MF stream to send the burst of Gram packet %0d", beat_packet[index]);
    return 0;
  endfunction

  function automatic bit packet_taken(int packet, bit whole);
    if (packet < 0 || packet >= packet_header.size()) return 1;
    return gram_sent > (whole ? packet_end[packet] : packet_header[packet]);
  endfunction

  // An RE waits for its packet's header or last beat, and for the packet that the case
  // holds it behind. A burst whose packet lies more than GRAM_LEAD packets after the last
  // burst's does not wait for it, because the detector cannot take that packet first.
  function automatic bit mf_pace_ok(int index);
    bit skipped;
    if (re_hold[index] >= 0 && burst_start(index) && !packet_taken(re_hold[index], 1)) begin
      mf_wait = $sformatf("the burst waits for Gram packet %0d", re_hold[index]);
      return 0;
    end
    if (mf_pace == PACE_FREE) return 1;
    skipped = index > 0 && re_packet[index] - re_packet[index - 1] > GRAM_LEAD;
    if (skipped || packet_taken(re_packet[index], mf_pace == PACE_PACKET)) return 1;
    if (mf_pace == PACE_PACKET) mf_wait = $sformatf("the RE waits for the last beat of Gram packet %0d", re_packet[index]);
    else mf_wait = $sformatf("the RE waits for the header of Gram packet %0d", re_packet[index]);
    return 0;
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
        if (irregular[index] && egress_quiet < 1500 && mf_waited < 20000) begin
          bench_hold_flag = 1;
          return 0;
        end
        if (gram_stalled >= need || gram_sent == gram_count || mf_waited > need + 20000) begin
          capacity_flag = long_hold;
          if (long_hold) mf_first_hold_done = 1;
          mf_waited = 0;
          return 1;
        end
        bench_hold_flag = 1;
        return 0;
      end
      default: return 1;
    endcase
  endfunction

  // Gram stream
  always @(posedge clk) begin
    int index;
    bit go;
    if (restart) begin
      load();
      clear();
      gram_valid <= 1'b0;
      gram_data <= '0;
      gram_last <= 1'b0;
      gram_marker <= -1;
    end else begin
      index = gram_sent;
      if (gram_valid && gram_ready) index++;
      gram_sent <= index;
      gram_done <= loaded && index >= gram_count;
      gram_stalled <= (gram_valid && !gram_ready) ? gram_stalled + 1 : 0;
      go = 0;
      gram_wait = "";
      if (!(gram_valid && !gram_ready) && loaded && start && index < gram_count) go = gram_lead_ok(index) && gram_reset_ok(index) && gram_drain_ok(index) && gram_go();
      if (gram_valid && !gram_ready) begin
        gram_valid <= 1'b1;
      end else if (go) begin
        gram_valid <= 1'b1;
        gram_data <= gram_beats[index][127:0];
        gram_last <= gram_beats[index][128];
        gram_marker <= beat_marker[index];
      end else begin
        gram_valid <= 1'b0;
        gram_data <= junk128();
        gram_last <= junk_random[3];
        gram_marker <= -1;
      end
    end
  end

  // A marked RE waits until every RE sent has left the egress and the Gram stream is as far
  // ahead as the design allows. The REs accepted from then on are counted up to the first one
  // that waits longer than FILL_WAIT, and the count must be what the partition holds.
  function automatic bit fill_hold(int index);
    if (!check_fills || !loaded || index >= mf_count || index == fill_index || !mf_beats[index][260]) return 0;
    if (words_taken != index || (gram_stalled < 16 && !gram_done)) return 1;
    fill_index = index;
    fill_partition = int'(mf_beats[index][262:261]);
    fill_count = 0;
    fill_wait = 0;
    fill_open = 1;
    return 0;
  endfunction

  function automatic void fill_step(int index);
    if (!fill_open) return;
    if (mf_valid && mf_ready) begin
      fill_count++;
      fill_wait = 0;
    end else if (mf_valid) begin
      fill_wait++;
    end
    if (fill_wait > FILL_WAIT) begin
      fill_open = 0;
      if (fill_count != fill_depth(fill_partition)) begin
        fail($sformatf("partition %0d took %0d REs from empty before the MF stream waited, not the %0d of its context store and the registers in front of it",
                       fill_partition, fill_count, fill_depth(fill_partition)));
      end else begin
        $display("bench: partition %0d took %0d REs from empty before the MF stream waited", fill_partition, fill_count);
      end
    end else if (index >= mf_count || (index != fill_index && mf_beats[index][260])) begin
      fill_open = 0;
      fail($sformatf("the flood of partition %0d ended after %0d REs without a wait", fill_partition, fill_count));
    end
  endfunction

  // an RE marked to pause is offered only after pause_cycles cycles as the next RE
  function automatic bit pause_hold(int index);
    if (!loaded || index >= mf_count || !mf_beats[index][263] || !mf_beats[index][297] || index == paused_index) return 0;
    if (pause_count < pause_cycles) begin
      pause_count++;
      mf_wait = $sformatf("the MF stream pauses for %0d cycles", pause_cycles);
      return 1;
    end
    paused_index = index;
    pause_count = 0;
    return 0;
  endfunction

  // MF stream
  always @(posedge clk) begin
    int index;
    bit go;
    bit hold;
    if (restart) begin
      mf_valid <= 1'b0;
      mf_data <= '0;
      mf_first <= 1'b0;
      mf_last <= 1'b0;
      mf_slot <= 2'd0;
      mf_marker <= -1;
      bench_hold <= 1'b0;
    end else begin
      index = mf_sent;
      if (mf_valid && mf_ready) begin
        if (mf_beats[index][296]) reset_mark = 1;
        index++;
      end
      mf_sent <= index;
      mf_done <= loaded && index >= mf_count;
      capacity_flag = 0;
      bench_hold_flag = 0;
      mf_wait = "";
      egress_quiet = egress_valid ? 0 : egress_quiet + 1;
      if (start && egress_valid === 1'b1 && egress_ready === 1'b1) words_taken++;
      fill_step(index);
      hold = fill_hold(index);
      if (!hold && start && !(mf_valid && !mf_ready)) hold = pause_hold(index);
      if (hold) bench_hold_flag = 1;
      go = 0;
      if (!(mf_valid && !mf_ready) && loaded && start && index < mf_count && !hold) go = mf_go(index) && mf_pace_ok(index);
      if (mf_valid && !mf_ready) begin
        mf_valid <= 1'b1;
      end else if (go) begin
        mf_valid <= 1'b1;
        mf_data <= mf_beats[index][255:0];
        mf_first <= mf_beats[index][256];
        mf_last <= mf_beats[index][257];
        mf_slot <= mf_beats[index][259:258];
        mf_marker <= re_marker[index];
      end else begin
        mf_valid <= 1'b0;
        mf_data <= {junk128(), junk128()};
        mf_first <= junk_random[5];
        mf_last <= junk_random[7];
        mf_slot <= junk_random[9:8];
        mf_marker <= -1;
      end
      capacity_check <= capacity_flag;
      bench_hold <= bench_hold_flag;
    end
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
    gram_marker = -1;
    mf_marker = -1;
    bench_hold = 1'b0;
  end

endmodule
