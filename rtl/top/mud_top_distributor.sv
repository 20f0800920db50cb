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
  input  logic [7:0]   pair_fields,
  output logic         pair_advance,
  input  logic         pending,
  output logic         fifo_clear,

  // decoder
  output logic         accept,
  input  logic         malformed,
  input  logic         clear,
  input  logic         candidate_valid,
  input  logic [1:0]   candidate_slot,
  output logic         candidate_drop,
  input  logic         busy,
  output logic         flush_request,
  input  logic         flush_done,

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

  typedef enum logic [2:0] {
    RUN,
    PAD,
    DRAIN,
    FLUSH,
    SYNC
  } mode_t;

  mode_t      mode;
  mode_t      mode_next;
  logic       accept_next;
  logic       marker;
  logic       marker_next;
  logic       burst_active;
  logic       burst_active_next;
  logic [5:0] burst_count;
  logic [5:0] burst_count_next;
  logic [5:0] burst_final;
  logic [5:0] burst_final_next;
  logic [1:0] burst_dest;
  logic [1:0] burst_dest_next;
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
  logic [5:0] entry_final;
  logic       entry_match;
  logic [1:0] distance;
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
  assign entry_match = first == entry_first & (!first | slot == entry_slot);
  assign distance = candidate_slot - slot;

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

  // pairing, burst checks and recovery
  always_comb begin
    mode_next = mode;
    accept_next = accept;
    marker_next = marker;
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
    candidate_drop = 1'b0;
    flush_request = 1'b0;
    fifo_clear = 1'b0;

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
                mode_next = last ? RUN : DRAIN;
              end else if (last) begin
                burst_error = 1'b1;
                mode_next = PAD;
              end
            end
          end
        end else if (pair_valid & head_valid) begin
          issue_dest = entry_dest;
          if (!entry_match) begin
            burst_error = 1'b1;
            mode_next = DRAIN;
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
        end else if (!pair_valid & marker & !pending) begin
          // a malformed packet acts at its place in pairing order
          mode_next = DRAIN;
        end
      end

      // padding REs complete the burst in the partition and are dropped
      PAD: begin
        if (can_issue) begin
          issue = 1'b1;
          issue_pad = 1'b1;
          burst_count_next = burst_count + 6'd1;
          if (burst_count == burst_final) begin
            burst_active_next = 1'b0;
            pair_advance = 1'b1;
            mode_next = DRAIN;
          end
        end
      end

      DRAIN: begin
        if (outstanding == 10'd0 & !issued & !busy & !pending) begin
          mode_next = FLUSH;
        end
      end

      FLUSH: begin
        flush_request = 1'b1;
        if (flush_done) begin
          fifo_clear = 1'b1;
          mode_next = SYNC;
        end
      end

      default: begin
        if (candidate_valid & head_valid & first) begin
          if (distance == 2'd0) begin
            mode_next = RUN;
            accept_next = 1'b1;
          end else if (distance == 2'd3) begin
            candidate_drop = 1'b1;
          end else begin
            pop = 1'b1;
          end
        end
      end
    endcase

    if (burst_error | mode == RUN & mode_next == DRAIN) begin
      accept_next = 1'b0;
      marker_next = 1'b0;
    end else if (malformed & accept) begin
      accept_next = 1'b0;
      marker_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= SYNC;
      accept <= 1'b0;
      marker <= 1'b0;
      burst_active <= 1'b0;
      burst_count <= 6'd0;
      burst_final <= 6'd0;
      burst_dest <= 2'd0;
    end else begin
      mode <= mode_next;
      accept <= accept_next;
      marker <= marker_next;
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
      stat_resync <= mode_next != RUN | !accept_next;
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

endmodule
