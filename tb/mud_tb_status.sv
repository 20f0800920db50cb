module mud_tb_status (
  input  logic         clk,
  input  logic         restart,
  input  logic         judge,
  input  logic         logic_reset,
  input  logic [127:0] gram_data,
  input  int           gram_marker,
  input  logic         gram_valid,
  input  logic         gram_last,
  input  logic         gram_ready,
  input  logic         mf_valid,
  input  logic         mf_first,
  input  logic         mf_last,
  input  int           mf_marker,
  input  logic         mf_ready,
  input  logic         stat_gram_error,
  input  logic         stat_burst_error,
  input  logic         stat_reset,
  input  logic         stat_resync,
  input  logic         capacity_check,
  input  logic         final_phase,
  output int           resume_slot,
  output int           alternate_slot
);
  timeunit 1ns;
  timeprecision 1ps;
  import mud_tb_pkg::*;

  typedef enum int {
    PARSE_HEADER,
    PARSE_BODY,
    PARSE_DISCARD
  } parse_t;

  logic [15:0] events [1];
  bit use_events = 0;

  // Gram stream parse
  parse_t parse = PARSE_HEADER;
  logic [127:0] header = '0;
  int header_marker = -1;
  int beat = 0;
  int length = 0;
  bit configured = 0;
  int malformed_count = 0;

  // flag model
  bit model_gram_error = 0;
  bit model_reset = 0;
  int gram_error_mismatch = 0;
  longint unsigned clear_cycle = 0;
  logic burst_error_before = 1'b0;
  int reset_mismatch = 0;
  bit resync_pending = 0;

  // Slot starts seen since the last reset, by the ordinal of the slot's MF marker in the
  // case: each first-of-slot Gram packet with the Gram headers taken up to it, and each marker.
  int gram_starts [int];
  bit mf_starts [int];
  bit matched = 0;
  bit resync_fell = 0;
  bit resync_before = 0;
  int resync_rises = 0;
  int start_malformed [int];
  int malformed_base = 0;

  // Credit at each slot start since the last reset: Gram packets that reach the pairing
  // head or lower the credit before each first-of-slot packet, MF bursts ended before each
  // marker, and the marker of the first first-of-slot packet with a good header.
  int reset_packets = 0;
  int reset_bursts = 0;
  int start_packets [int];
  int start_bursts [int];
  bit first_start_seen = 0;
  int first_start = -1;
  int first_start_packets = 0;
  int next_start = -1;
  bit lead_exception = 0;

  // pairing depth, counted from the Gram packet and burst at which the streams resumed
  int gram_headers = 0;
  int gram_packets = 0;
  int paired_base = 0;
  int bursts = 0;
  bit mf_in_burst = 0;

  bit checked = 0;

  initial begin
    resume_slot = -1;
    alternate_slot = -1;
  end

  function automatic void load();
    // the final flags in events.hex hold for the case as sent, so not after a reset of the bench's own
    use_events = reset_trigger == RESET_NONE && file_exists({expected_dir, "/events.hex"});
    if (use_events) $readmemh({expected_dir, "/events.hex"}, events);
    model_gram_error = 0;
    model_reset = 0;
    gram_error_mismatch = 0;
    clear_cycle = 0;
    burst_error_before = 1'b0;
    reset_mismatch = 0;
    malformed_count = 0;
    checked = 0;
    clear_on_reset();
  endfunction

  // After a reset the streams resume at the first slot whose first Gram packet, well formed
  // and taken after a configuration packet, and whose MF marker both arrive after the reset.
  // Slots come in the same order on both streams, so the first slot to have both is that one.
  //
  // That slot may be discarded, and the next one with both starts resumed at, in two cases.
  // Either it is the first slot start after the reset and the MF stream has ended at least 16
  // more bursts before its marker than there were Gram packets before its start, or the first
  // slot start after the reset lacks its marker, this is the next slot start that has one, and
  // that difference is at least 15. The Gram stream was then 16, or 15 or 16, packets
  // ahead at the reset, and whether the SINR FIFO filled before the marker reached the
  // distributor is not seen at the ports, so the bench takes either slot.
  function automatic void match_markers(int marker);
    int lead;
    if (!gram_starts.exists(marker) || !mf_starts.exists(marker)) return;
    if (matched) begin
      if (lead_exception && alternate_slot < 0 && marker != resume_slot) begin
        alternate_slot = marker;
        $display("bench: or at slot %0d, if slot %0d is discarded", alternate_slot, resume_slot);
      end
      return;
    end
    matched = 1;
    resume_slot = marker;
    paired_base = gram_starts[marker] - 1;
    malformed_base = start_malformed[marker];
    bursts = 1;
    lead = start_bursts[marker] - start_packets[marker];
    if (first_start_seen && first_start == marker) begin
      lead_exception = lead >= GRAM_LEAD;
    end else if (first_start_seen && first_start < 0 && next_start == marker) begin
      lead_exception = lead >= GRAM_LEAD - 1 && !unmarked_start_marked(marker);
    end else begin
      lead_exception = 0;
    end
    $display("bench: streams resume at slot %0d of the case", resume_slot);
  endfunction

  // The unmarked slot start's first RE lies as many bursts before this marker as there were
  // Gram packets between the two starts. A marker there, with any number, means the first RE
  // carried in_mf_first after all.
  function automatic bit unmarked_start_marked(int marker);
    int start_burst;
    start_burst = start_bursts[marker] - (start_packets[marker] - first_start_packets);
    return mf_starts.exists(marker - 1) && start_bursts[marker - 1] >= start_burst;
  endfunction

  function automatic void malformed();
    model_gram_error = 1;
    malformed_count++;
    resync_pending = 1;
  endfunction

  // a first-of-slot packet found malformed after its header is no slot start, and a cut
  // configuration packet lowers the credit
  function automatic void malformed_start();
    malformed();
    if (header[127:124] == 4'h2) reset_packets++;
    if (header[127:124] != 4'h1 || header_marker < 0) return;
    gram_starts.delete(header_marker);
    if (alternate_slot == header_marker) alternate_slot = -1;
    if (matched && resume_slot == header_marker) begin
      matched = 0;
      resume_slot = -1;
      alternate_slot = -1;
      lead_exception = 0;
      $display("bench: the Gram packet of slot %0d is malformed, so the streams do not resume there", header_marker);
    end
  endfunction

  function automatic void packet_done();
    if (header[127:124] == 4'h2) begin
      configured = 1;
      if (header[32]) begin
        model_gram_error = 0;
        model_reset = 0;
        clear_cycle = cycle;
      end
    end else begin
      gram_packets++;
      if (check_depth && matched && gram_packets - paired_base - bursts > 16) begin
        fail($sformatf("the Gram stream was accepted %0d packets ahead of the MF stream, more than the 16 that the SINR FIFO holds", gram_packets - paired_base - bursts));
      end
    end
  endfunction

  function automatic void gram_beat(logic [127:0] data, logic last, int marker);
    bit bad;
    case (parse)
      PARSE_HEADER: begin
        header = data;
        bad = 1;
        length = 0;
        if (data[127:124] == 4'h1) begin
          length = 17;
          bad = data[7:0] > 8'd132 || data[10:8] == 3'd0 || data[10:8] > 3'd4;
        end else if (data[127:124] == 4'h2) begin
          length = 4;
          bad = data[3:0] == 4'd0 || data[3:0] > 4'd8;
        end
        if (bad || last) begin
          malformed();
          reset_packets++;
          parse = last ? PARSE_HEADER : PARSE_DISCARD;
        end else begin
          parse = PARSE_BODY;
          beat = 1;
          if (data[127:124] == 4'h1) begin
            gram_headers++;
            if (data[11] && first_start_seen && first_start < 0 && next_start < 0) next_start = marker;
            if (data[11] && !first_start_seen) begin
              first_start_seen = 1;
              first_start = marker;
              first_start_packets = reset_packets;
            end
            header_marker = configured && data[11] ? marker : -1;
            if (header_marker >= 0) begin
              gram_starts[header_marker] = gram_headers;
              start_packets[header_marker] = reset_packets;
              start_malformed[header_marker] = malformed_count;
              match_markers(header_marker);
            end
            reset_packets++;
          end
        end
      end
      PARSE_BODY: begin
        if (last) begin
          if (beat == length - 1) packet_done();
          else malformed_start();
          parse = PARSE_HEADER;
        end else if (beat == length - 1) begin
          malformed_start();
          parse = PARSE_DISCARD;
        end
        beat++;
      end
      default: begin
        if (last) parse = PARSE_HEADER;
      end
    endcase
  endfunction

  function automatic void mf_beat(logic first, logic last, int marker);
    bit was_matched;
    bit burst_begins;
    was_matched = matched;
    burst_begins = !mf_in_burst;
    mf_in_burst = !last;
    if (first && marker >= 0) begin
      mf_starts[marker] = 1;
      start_bursts[marker] = reset_bursts;
      match_markers(marker);
    end
    if (last) reset_bursts++;

    // the MF stream waits for its own Gram packet once the streams have resumed
    if (burst_begins && was_matched) begin
      if (check_depth && gram_headers - paired_base <= bursts) begin
        fail($sformatf("MF burst %0d after the resumption was accepted before its Gram packet", bursts + 1));
      end
      bursts++;
    end
  endfunction

  function automatic void clear_on_reset();
    parse = PARSE_HEADER;
    configured = 0;
    model_gram_error = 0;
    model_reset = 1;
    header_marker = -1;
    gram_starts.delete();
    mf_starts.delete();
    matched = 0;
    resume_slot = -1;
    alternate_slot = -1;
    reset_packets = 0;
    reset_bursts = 0;
    start_packets.delete();
    start_bursts.delete();
    first_start_seen = 0;
    first_start = -1;
    first_start_packets = 0;
    next_start = -1;
    lead_exception = 0;
    resync_fell = 0;
    resync_rises = 0;
    start_malformed.delete();
    malformed_base = 0;
    resync_pending = 0;
    gram_headers = 0;
    gram_packets = 0;
    paired_base = 0;
    bursts = 0;
    mf_in_burst = 0;
  endfunction

  always @(posedge clk) begin
    if (restart) load();
    if (judge && !restart) begin
      if ($isunknown({stat_gram_error, stat_burst_error, stat_reset, stat_resync})) fail("a stat_ output is unknown");

      // reset values
      if (logic_reset) begin
        clear_on_reset();
        if (stat_reset !== 1'b1) fail("stat_reset is not set by the reset");
        if (stat_gram_error !== 1'b0) fail("stat_gram_error is not cleared by the reset");
        if (stat_burst_error !== 1'b0) fail("stat_burst_error is not cleared by the reset");
        if (stat_resync !== 1'b1) fail("stat_resync is low during reset");
      end

      // the burst released after a long hold is not yet accepted in this cycle
      if (capacity_check && gram_packets - paired_base - bursts < 16) begin
        fail($sformatf("the Gram stream stalled with only %0d packets ahead of the MF stream, less than the SINR FIFO's 16", gram_packets - paired_base - bursts));
      end

      // accepted traffic
      if (gram_valid === 1'b1 && gram_ready === 1'b1) gram_beat(gram_data, gram_last, gram_marker);
      if (mf_valid === 1'b1 && mf_ready === 1'b1) mf_beat(mf_first, mf_last, mf_marker);

      // sticky flags
      if (!logic_reset) begin
        gram_error_mismatch = stat_gram_error === model_gram_error ? 0 : gram_error_mismatch + 1;
        reset_mismatch = stat_reset === model_reset ? 0 : reset_mismatch + 1;
        if (gram_error_mismatch == FLAG_GRACE) begin
          fail($sformatf("stat_gram_error is %0b, but the Gram stream so far makes it %0b", stat_gram_error, model_gram_error));
        end
        if (reset_mismatch == FLAG_GRACE) begin
          fail($sformatf("stat_reset is %0b, but resets and clearing configuration packets so far make it %0b", stat_reset, model_reset));
        end
        if (!expect_errors && stat_burst_error !== 1'b0 && burst_error_before === 1'b0) fail("stat_burst_error is set, but every burst of this run is well formed");
        if (burst_error_before === 1'b1 && stat_burst_error === 1'b0 && (clear_cycle == 0 || cycle > clear_cycle + longint'(FLAG_GRACE))) begin
          fail("stat_burst_error fell with no reset and no clearing configuration packet");
        end
      end

      burst_error_before = stat_burst_error;

      // resynchronization
      if (resync_pending && stat_resync === 1'b1) resync_pending = 0;
      if (!logic_reset && !matched && stat_resync !== 1'b1) begin
        fail("stat_resync fell before the input streams carried matching slot markers after a configuration");
      end
      // A malformed packet acts at its place in pairing order, so one taken before the streams
      // resumed can still start a recovery later. Each one from the resumed slot on may start one.
      if (!expect_errors && !logic_reset) begin
        if (resync_fell && stat_resync === 1'b1 && !resync_before) begin
          resync_rises++;
          if (resync_rises > malformed_count - malformed_base) fail("stat_resync rose with no reset or error");
        end
        if (matched && !resync_fell && stat_resync === 1'b0) resync_fell = 1;
      end
      resync_before = stat_resync === 1'b1;
    end

    // end of run
    if (final_phase && !checked && !stopped) begin
      checked = 1;
      if (use_events && (events[0][0] !== model_gram_error || events[0][2] !== model_reset)) begin
        fail($sformatf("events.hex gives stat_gram_error %0b and stat_reset %0b, the parse of the Gram stream %0b and %0b",
                       events[0][0], events[0][2], model_gram_error, model_reset));
      end
      if (stat_gram_error !== model_gram_error) fail($sformatf("final stat_gram_error %0b, expected %0b", stat_gram_error, model_gram_error));
      if (use_events && stat_burst_error !== events[0][1]) fail($sformatf("final stat_burst_error %0b, expected %0b", stat_burst_error, events[0][1]));
      if (!use_events && !expect_errors && stat_burst_error !== 1'b0) fail("final stat_burst_error is set");
      if (stat_reset !== model_reset) fail($sformatf("final stat_reset %0b, expected %0b", stat_reset, model_reset));
      if (stat_resync !== 1'b0) fail("stat_resync is still high at the end of the run");
      if (resync_pending) fail("stat_resync never rose after the last malformed Gram packet");
    end
  end

endmodule
