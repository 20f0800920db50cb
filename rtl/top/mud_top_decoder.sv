module mud_top_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // gram stream from the ingress registers, bit 128 is last
  input  logic         head_valid,
  input  logic [128:0] head_data,
  output logic         pop,

  // configuration registers
  output logic [7:0]   prb,
  input  logic [1:0]   partition,
  input  logic [3:0]   layers,
  input  logic         configured,
  output logic         apply,
  output logic [265:0] apply_map,
  output logic [3:0]   apply_layers,
  output logic [15:0]  apply_scaling,
  output logic         clear,

  // pairing and resynchronization
  input  logic         room,
  output logic         reserve,
  output logic         malformed,
  output logic         blocked,
  output logic         trail_stop,
  output logic [4:0]   trail_gaps,
  input  logic         reach,

  // sinr estimator
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [4:0]   beat_index,
  output logic         beat_end,
  output logic         beat_good,
  output logic [3:0]   packet_layers,
  output logic [2:0]   packet_symbols,
  output logic         packet_first,
  output logic [1:0]   packet_slot,
  output logic [1:0]   packet_partition,
  output logic         packet_configured,
  output logic         packet_stop,
  output logic [4:0]   packet_gaps,

  // gram chain, payload is {last, symbols, layers, data}
  output logic         out_valid,
  output logic [1:0]   out_dest,
  output logic [135:0] out_payload,
  input  logic         out_ready
);

  typedef enum logic [2:0] {
    HEAD,
    GRAM,
    PAD,
    CONFIG,
    DROP
  } state_t;

  state_t       state;
  state_t       state_next;
  logic [4:0]   beat;
  logic [4:0]   beat_next;
  logic [127:0] map_low;
  logic [127:0] map_high;
  logic         clear_request;
  logic [3:0]   kind;
  logic         last;
  logic [2:0]   symbols;
  logic [3:0]   config_layers;
  logic         gram_header;
  logic         config_header;
  logic         header_first;
  logic         final_beat;
  logic         bad;
  logic         missing;
  logic         missing_burst;
  logic         stop_kept;
  logic [4:0]   gaps_kept;
  logic         out_free;
  logic         push;
  logic         push_last;
  logic         push_good;
  logic [127:0] push_data;
  logic         take_header;
  logic         take_config;
  logic         stage_low;
  logic         stage_high;
  logic         header_clk;
  logic         config_clk;
  logic         map_low_clk;
  logic         map_high_clk;
  logic         out_clk;

  // header fields
  assign kind = head_data[127:124];
  assign last = head_data[128];
  assign symbols = head_data[10:8];
  assign header_first = head_data[11];
  assign config_layers = head_data[3:0];
  assign gram_header = kind == 4'h1 & head_data[7:0] <= 8'd132 & symbols != 3'd0 & symbols <= 3'd4 & !last;
  assign config_header = kind == 4'h2 & config_layers != 4'd0 & config_layers <= 4'd8 & !last;
  assign final_beat = beat == 5'd16;
  assign out_free = !out_valid | out_ready;

  assign blocked = state == HEAD & head_valid & gram_header & !room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed <= 1'b0;
    end else begin
      malformed <= bad;
    end
  end

  // Packets that leave no fifo entry are counted until the next gram header
  // is accepted, which takes the count into its entry, or until pairing
  // reaches the fifo's tail first. Only a packet of the gram kind has a burst
  // to account for.
  assign stop_kept = trail_stop & !reach & !take_header;
  assign gaps_kept = reach | take_header ? 5'd0 : trail_gaps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trail_stop <= 1'b0;
      trail_gaps <= 5'd0;
    end else begin
      trail_stop <= stop_kept | missing;
      trail_gaps <= missing_burst & gaps_kept != 5'd31 ? gaps_kept + 5'd1 : gaps_kept;
    end
  end

  // packet state machine
  always_comb begin
    state_next = state;
    beat_next = beat;
    pop = 1'b0;
    push = 1'b0;
    push_last = final_beat;
    push_data = head_data[127:0];
    reserve = 1'b0;
    bad = 1'b0;
    missing = 1'b0;
    missing_burst = 1'b0;
    take_header = 1'b0;
    take_config = 1'b0;
    stage_low = 1'b0;
    stage_high = 1'b0;
    apply = 1'b0;
    push_good = 1'b0;

    case (state)
      HEAD: begin
        beat_next = 5'd1;
        if (head_valid) begin
          if (gram_header) begin
            if (room) begin
              pop = 1'b1;
              reserve = 1'b1;
              take_header = 1'b1;
              state_next = GRAM;
            end
          end else if (config_header) begin
            pop = 1'b1;
            take_config = 1'b1;
            state_next = CONFIG;
          end else begin
            pop = 1'b1;
            bad = 1'b1;
            missing = 1'b1;
            missing_burst = kind == 4'h1;
            state_next = last ? HEAD : DROP;
          end
        end
      end

      GRAM: begin
        if (head_valid & out_free) begin
          pop = 1'b1;
          if (last & !final_beat) begin
            bad = 1'b1;
            state_next = PAD;
          end else begin
            push = 1'b1;
            push_good = last;
            beat_next = beat + 5'd1;
            if (final_beat) begin
              bad = !last;
              state_next = last ? HEAD : DROP;
            end
          end
        end
      end

      // a packet cut short still reaches its partition as 16 beats, to be discarded there
      PAD: begin
        push_data = '0;
        if (out_free) begin
          push = 1'b1;
          beat_next = beat + 5'd1;
          if (final_beat) begin
            state_next = HEAD;
          end
        end
      end

      CONFIG: begin
        if (head_valid) begin
          pop = 1'b1;
          beat_next = beat + 5'd1;
          if (beat == 5'd3) begin
            apply = last;
            bad = !last;
            missing = !last;
            state_next = last ? HEAD : DROP;
          end else if (last) begin
            bad = 1'b1;
            missing = 1'b1;
            state_next = HEAD;
          end else begin
            stage_low = beat == 5'd1;
            stage_high = beat == 5'd2;
          end
        end
      end

      default: begin
        if (head_valid) begin
          pop = 1'b1;
          if (last) begin
            state_next = HEAD;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEAD;
      beat <= 5'd1;
    end else begin
      state <= state_next;
      beat <= beat_next;
    end
  end

  // configuration packet
  mud_clock_gate u_config_gate (
    .clk     (clk),
    .en      (take_config),
    .test_en (scan_en),
    .rst     (1'b0),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    apply_layers <= config_layers;
    apply_scaling <= head_data[31:16];
    clear_request <= head_data[32];
  end

  mud_clock_gate u_map_low_gate (
    .clk     (clk),
    .en      (stage_low),
    .test_en (scan_en),
    .rst     (1'b0),
    .gclk    (map_low_clk)
  );

  mud_clock_gate u_map_high_gate (
    .clk     (clk),
    .en      (stage_high),
    .test_en (scan_en),
    .rst     (1'b0),
    .gclk    (map_high_clk)
  );

  always_ff @(posedge map_low_clk) begin
    map_low <= head_data[127:0];
  end

  always_ff @(posedge map_high_clk) begin
    map_high <= head_data[127:0];
  end

  assign apply_map = {head_data[9:0], map_high, map_low};
  assign clear = apply & clear_request;

  // gram packet header
  mud_clock_gate u_header_gate (
    .clk     (clk),
    .en      (take_header),
    .test_en (scan_en),
    .rst     (1'b0),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    packet_layers <= layers;
    packet_symbols <= symbols;
    packet_first <= header_first;
    packet_slot <= head_data[13:12];
    packet_configured <= configured;
    packet_stop <= trail_stop & !reach;
    packet_gaps <= reach ? 5'd0 : trail_gaps;
    prb <= head_data[7:0];
  end

  // the map cannot change while a packet is forwarded, so it is looked up from the held index
  assign packet_partition = partition;

  // sinr estimator taps every forwarded beat from the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= push;
    end
  end

  always_ff @(posedge out_clk) begin
    beat_index <= beat;
    beat_end <= final_beat;
    beat_good <= push_good;
  end

  assign beat_data = out_payload[127:0];

  // output register, the first stage of the gram chain
  mud_clock_gate u_out_gate (
    .clk     (clk),
    .en      (push),
    .test_en (scan_en),
    .rst     (1'b0),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_dest <= partition;
    out_payload <= {push_last, packet_symbols, packet_layers, push_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= push;
    end
  end

endmodule
