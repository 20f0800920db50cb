module mud_top_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // mf stream from the ingress registers: {slot, last, first, data}
  input  logic         head_valid,
  input  logic [259:0] head_data,
  output logic         pop,

  // sinr fifo
  input  logic         pair_valid,
  input  logic [15:0]  pair_fields,
  output logic         pair_advance,
  input  logic         pending,

  // decoder
  input  logic         malformed,
  input  logic         blocked,
  input  logic         trail_stop,
  input  logic [4:0]   trail_gaps,
  output logic         reach,
  input  logic         clear,

  // reorder buffer
  input  logic         tag_release,
  output logic         drop_valid,
  output logic [8:0]   drop_tag,

  // mf chain, payload is {tag, data}
  output logic         out_valid,
  output logic [1:0]   out_dest,
  output logic [264:0] out_payload,
  input  logic         out_ready,

  output logic         stat_gram_error,
  output logic         stat_burst_error,
  output logic         stat_reset,
  output logic         stat_resync
);

  typedef enum logic [1:0] {
    RUN,
    PAD,
    SYNC
  } mode_t;

  // how far the pairing head can be from the mf stream in recovery: up to
  // 16 packets ahead after a reset (BLIND), level after an error (LEVEL), or
  // up to 16 packets behind once a marker has been missed after a reset
  // (LAGGING)
  typedef enum logic [1:0] {
    BLIND,
    LEVEL,
    LAGGING
  } lead_t;

  mode_t      mode;
  mode_t      mode_next;
  logic       settle;
  logic       settled;
  logic       burst_active;
  logic       burst_active_next;
  logic [5:0] burst_count;
  logic [5:0] burst_count_next;
  logic [5:0] burst_final;
  logic [5:0] burst_final_next;
  logic [1:0] burst_dest;
  logic [1:0] burst_dest_next;
  lead_t      lead;
  lead_t      lead_next;
  logic       missed;
  logic       compared;
  logic       marked;
  logic       doubted;
  logic       seen;
  logic       chasing;
  logic       in_step;
  logic signed [5:0] credit;
  logic signed [5:0] credit_next;
  logic signed [6:0] credit_sum;
  logic [4:0] gaps_reached;
  logic [4:0] lowered;
  logic signed [6:0] credit_raw;
  logic       credit_hold;
  logic [8:0] tag;
  logic [9:0] outstanding;
  logic       issued;
  logic       tag_free;
  logic       first;
  logic       last;
  logic [1:0] slot;
  logic [2:0] entry_symbols;
  logic       entry_first;
  logic [1:0] entry_slot;
  logic [1:0] entry_dest;
  logic       entry_good;
  logic       entry_configured;
  logic       entry_stop;
  logic [4:0] entry_gaps;
  logic       head_gaps;
  logic [5:0] entry_final;
  logic       entry_match;
  logic [1:0] distance;
  logic       held;
  logic       discard;
  logic       ended;
  logic       overdue;
  logic       stuck;
  logic       stuck_first;
  logic       out_free;
  logic       can_issue;
  logic       issue;
  logic       issue_pad;
  logic [1:0] issue_dest;
  logic       burst_error;
  logic       out_clk;

  assign first = head_data[256];
  assign last = head_data[257];
  assign slot = head_data[259:258];
  assign entry_symbols = pair_fields[2:0];
  assign entry_first = pair_fields[3];
  assign entry_slot = pair_fields[5:4];
  assign entry_dest = pair_fields[7:6];
  assign entry_good = pair_fields[8];
  assign entry_configured = pair_fields[9];
  assign entry_stop = pair_fields[10];
  assign entry_gaps = pair_fields[15:11];
  assign entry_match = first == entry_first & (!first | slot == entry_slot);
  // slot of the next first-of-slot packet from the pairing head on, less the marker's
  assign distance = entry_slot + {1'b0, !entry_first} - slot;
  assign held = head_valid & first;

  // Packets with no fifo entry act ahead of the entry that follows them, or
  // at the fifo's tail once the fifo and its reservations are empty.
  assign head_gaps = pair_valid & entry_stop & !settled;
  assign reach = trail_stop & !pair_valid & !pending;

  // last index of a burst, 12 S - 1
  always_comb begin
    case (entry_symbols)
      3'd1: entry_final = 6'd11;
      3'd2: entry_final = 6'd23;
      3'd3: entry_final = 6'd35;
      default: entry_final = 6'd47;
    endcase
  end

  assign out_free = !out_valid | out_ready;
  assign tag_free = outstanding < 10'd511 | outstanding == 10'd511 & !issued;
  assign can_issue = out_free & tag_free;

  // A first-of-slot packet waits at the pairing head for its marker until the
  // mf stream has ended more bursts than the head can be ahead of it: one
  // after an error (a long burst's tail), 16 after a reset. A marker missed
  // after a reset leaves the mf stream between 0 and 16 packets further ahead
  // than the credit, so the credit drops by 16 and the head is taken as
  // lagging.
  //
  // With the fifo full and the next header offered, a combiner that sends
  // each packet before its burst has ended the bursts of all 16 packets in
  // the fifo and cannot go on, so after a reset the head leaves once the
  // credit is what those 16 bursts give at the least: 16 before a missed
  // marker and 0 after it. The credit takes every gram-kind gap to have a
  // burst, so these bounds count the credit with the gaps added back, or a
  // gap whose burst never comes would keep them out of reach.
  //
  // Until a marker has been compared after the missed one, the bound of 0
  // holds for a first-of-slot packet too: the credit cannot tell a combiner
  // whose mf stream has ended the bursts of all 16 packets in the fifo, which
  // then waits for good, from one whose marker is still to come, so the slot
  // is given up. That slot's marker then shows where the mf stream is.
  assign credit_raw = 7'(credit) + 7'(lowered);
  assign stuck = blocked & (lead == BLIND ? credit_raw >= 7'sd16 : lead == LAGGING & credit_raw >= 7'sd0);
  assign stuck_first = stuck & !marked;
  assign overdue = lead == BLIND ? credit >= 6'sd17 | stuck : credit >= 6'sd2 | stuck_first;

  // pairing, burst checks and recovery
  always_comb begin
    mode_next = mode;
    settle = 1'b0;
    lead_next = lead;
    missed = 1'b0;
    compared = 1'b0;
    in_step = 1'b0;
    burst_active_next = burst_active;
    burst_count_next = burst_count;
    burst_final_next = burst_final;
    burst_dest_next = burst_dest;
    pop = 1'b0;
    issue = 1'b0;
    issue_pad = 1'b0;
    issue_dest = burst_dest;
    pair_advance = 1'b0;
    burst_error = 1'b0;
    discard = 1'b0;

    // outside a burst, REs are discarded up to a slot marker, which is held
    if (mode != RUN & head_valid & !first) begin
      pop = 1'b1;
    end

    case (mode)
      RUN: begin
        if (burst_active) begin
          if (head_valid) begin
            if (first) begin
              burst_error = 1'b1;
              mode_next = PAD;
            end else if (can_issue) begin
              pop = 1'b1;
              issue = 1'b1;
              burst_count_next = burst_count + 6'd1;
              if (burst_count == burst_final) begin
                burst_active_next = 1'b0;
                pair_advance = 1'b1;
                burst_error = !last;
                mode_next = last ? RUN : SYNC;
              end else if (last) begin
                burst_error = 1'b1;
                mode_next = PAD;
              end
            end
          end
        end else if (head_gaps) begin
          // malformed packets act at their place in pairing order
          settle = 1'b1;
          mode_next = SYNC;
        end else if (pair_valid & !entry_good) begin
          mode_next = SYNC;
        end else if (pair_valid & head_valid) begin
          issue_dest = entry_dest;
          if (!entry_match) begin
            // the packet is not started, so it never stands against a marker;
            // a marker in step with a first-of-slot packet is that packet's
            // burst with a wrong slot number, and is discarded with it
            burst_error = 1'b1;
            discard = 1'b1;
            pop = first & entry_first;
            in_step = first & entry_first;
            burst_count_next = 6'd0;
            burst_final_next = entry_final;
            burst_dest_next = entry_dest;
            mode_next = PAD;
          end else if (can_issue) begin
            pop = 1'b1;
            issue = 1'b1;
            burst_count_next = 6'd1;
            burst_final_next = entry_final;
            burst_dest_next = entry_dest;
            burst_active_next = !last;
            if (last) begin
              burst_error = 1'b1;
              mode_next = PAD;
            end
          end
        end else if (reach) begin
          // so do those that never reached the fifo
          mode_next = SYNC;
        end
      end

      // padding REs complete a burst in the partition and are dropped
      PAD: begin
        if (can_issue) begin
          issue = 1'b1;
          issue_pad = 1'b1;
          burst_count_next = burst_count + 6'd1;
          if (burst_count == burst_final) begin
            burst_active_next = 1'b0;
            pair_advance = 1'b1;
            mode_next = SYNC;
          end
        end
      end

      // the packet at the pairing head is paired, discarded or kept waiting
      default: begin
        if (head_gaps) begin
          settle = 1'b1;
        end else if (pair_valid) begin
          compared = held;
          if (held) begin
            if (distance == 2'd0 & entry_first & entry_good & entry_configured) begin
              mode_next = RUN;
              lead_next = LEVEL;
            end else if (distance == 2'd0 & entry_first) begin
              discard = 1'b1;
              pop = 1'b1;
            end else if (distance == 2'd3 & entry_first & lead != LAGGING & !chasing & (credit == 6'sd0 | credit == 6'sd1)) begin
              // a marker one slot ahead of a waiting slot start, in step with it
              discard = 1'b1;
              pop = 1'b1;
              in_step = 1'b1;
            end else if (!chasing & (distance == 2'd1 | distance == 2'd2 & lead != LAGGING | distance == 2'd3 & !entry_first & lead == BLIND)) begin
              pop = 1'b1;
            end else begin
              discard = 1'b1;
            end
          end else if (entry_first ? overdue : credit >= 6'sd1 | stuck) begin
            discard = 1'b1;
            missed = entry_first & lead == BLIND;
            lead_next = missed ? LAGGING : lead;
          end
        end

        if (discard) begin
          burst_count_next = 6'd0;
          burst_final_next = entry_final;
          burst_dest_next = entry_dest;
          mode_next = PAD;
        end
      end
    endcase

    if (mode == RUN & mode_next != RUN) begin
      lead_next = LEVEL;
    end
  end

  // credit: bursts the mf stream ended in recovery less packets discarded at
  // the pairing head or gram packets reached there without a fifo entry, so
  // how far the mf stream is ahead of that head
  assign ended = (mode != RUN | discard) & pop & last;
  assign credit_hold = mode != RUN;
  assign gaps_reached = reach ? trail_gaps : settle ? entry_gaps : 5'd0;
  assign credit_sum = (credit_hold ? 7'(credit) : 7'sd0) + (ended ? 7'sd1 : 7'sd0) - (discard ? 7'sd1 : 7'sd0)
                    - 7'(gaps_reached) - (missed ? 7'sd16 : 7'sd0);

  always_comb begin
    if (credit_sum > 7'sd31) begin
      credit_next = 6'sd31;
    end else if (credit_sum < -7'sd32) begin
      credit_next = 6'(-7'sd32);
    end else begin
      credit_next = 6'(credit_sum);
    end
  end

  // A marker met in step with a first-of-slot packet was taken to carry a
  // wrong number. If the mf stream missed whole slots instead, the next
  // marker reads as ahead of the head, so until it is taken or discarded any
  // difference discards the head packet. A negative credit when that marker
  // is first compared shows it behind the head instead, and ends the doubt.
  assign chasing = doubted & (seen | credit >= 6'sd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      doubted <= 1'b0;
    end else if (in_step) begin
      doubted <= 1'b1;
    end else if (mode != RUN & held & pop | mode_next == RUN | compared & !chasing) begin
      doubted <= 1'b0;
    end
  end

  // the held marker has been compared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= 1'b0;
    end else if (mode != RUN & held & pop | mode_next == RUN) begin
      seen <= 1'b0;
    end else if (compared) begin
      seen <= 1'b1;
    end
  end

  // a marker compared at the pairing head since the missed one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked <= 1'b0;
    end else if (missed) begin
      marked <= 1'b0;
    end else if (compared) begin
      marked <= 1'b1;
    end
  end

  // credit taken for gram-kind gaps from a reset to the resumption
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lowered <= 5'd0;
    end else if (lead != LEVEL) begin
      lowered <= 6'(lowered) + 6'(gaps_reached) > 6'd31 ? 5'd31 : lowered + gaps_reached;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= SYNC;
      settled <= 1'b0;
      lead <= BLIND;
      credit <= 6'sd0;
      burst_active <= 1'b0;
      burst_count <= 6'd0;
      burst_final <= 6'd0;
      burst_dest <= 2'd0;
    end else begin
      mode <= mode_next;
      settled <= (settled | settle) & !pair_advance;
      lead <= lead_next;
      credit <= credit_next;
      burst_active <= burst_active_next;
      burst_count <= burst_count_next;
      burst_final <= burst_final_next;
      burst_dest <= burst_dest_next;
    end
  end

  // tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= 9'd0;
    end else if (issue) begin
      tag <= tag + 9'd1;
    end
  end

  // issues are counted a cycle late, and the bound allows for the one not yet counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 10'd0;
    end else if (issued & !tag_release) begin
      outstanding <= outstanding + 10'd1;
    end else if (!issued & tag_release) begin
      outstanding <= outstanding - 10'd1;
    end
  end

  // padding tags are marked in the reorder buffer a cycle late, long before their results return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= issue_pad;
    end
  end

  always_ff @(posedge clk) begin
    drop_tag <= tag;
  end

  // output register, the first stage of the mf chain
  mud_clock_gate u_out_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (scan_en),
    .rst     (1'b0),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_dest <= issue_dest;
    out_payload <= {tag, issue_pad ? 256'd0 : head_data[255:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= issue;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_gram_error <= 1'b0;
      stat_burst_error <= 1'b0;
      stat_reset <= 1'b1;
      stat_resync <= 1'b1;
    end else begin
      stat_gram_error <= stat_gram_error & !clear | malformed;
      stat_burst_error <= stat_burst_error & !clear | burst_error;
      stat_reset <= stat_reset & !clear;
      stat_resync <= mode_next != RUN;
    end
  end

  // assertions wait for the first reset, since flops hold any value at power-up
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  tag_space: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) outstanding + {9'd0, issued} <= 10'd512);
  tag_return: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(tag_release && outstanding == 10'd0));
  pair_present: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(pair_advance && !pair_valid));

endmodule
