module mud_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] in_gram_data,
  input  logic         in_gram_valid,
  input  logic         in_gram_last,
  output logic         in_gram_ready,

  input  logic [255:0] in_mf_data,
  input  logic         in_mf_valid,
  input  logic         in_mf_first,
  input  logic         in_mf_last,
  input  logic [1:0]   in_mf_slot,
  output logic         in_mf_ready,

  output logic [319:0] out_data,
  output logic         out_first,
  output logic         out_valid,
  input  logic         out_ready,

  output logic         stat_gram_error,
  output logic         stat_burst_error,
  output logic         stat_reset,
  output logic         stat_resync,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                partition_rst_n;
  logic                logic_rst_n;
  logic                stages_clear;
  logic                quiet;

  logic                gram_head_valid;
  logic [128:0]        gram_head;
  logic                gram_pop;
  logic                mf_head_valid;
  logic [259:0]        mf_head;
  logic                mf_pop;

  logic [7:0]          lookup_prb;
  logic [1:0]          lookup_partition;
  logic [3:0]          layers;
  logic [15:0]         scaling;
  logic                configured;
  logic                apply;
  logic [265:0]        apply_map;
  logic [3:0]          apply_layers;
  logic [15:0]         apply_scaling;
  logic                clear;

  logic                room;
  logic                reserve;
  logic                malformed;
  logic                blocked;
  logic                trail_stop;
  logic [4:0]          trail_gaps;
  logic                reach;

  logic                beat_valid;
  logic [127:0]        beat_data;
  logic [4:0]          beat_index;
  logic                beat_end;
  logic                beat_good;
  logic [3:0]          packet_layers;
  logic [2:0]          packet_symbols;
  logic                packet_first;
  logic [1:0]          packet_slot;
  logic [1:0]          packet_partition;
  logic                packet_configured;
  logic                packet_stop;
  logic [4:0]          packet_gaps;

  logic                sinr_write;
  logic [79:0]         sinr_entry;
  logic                pending;
  logic                pair_valid;
  logic [15:0]         pair_fields;
  logic                pair_advance;
  logic [67:0]         head_entry;
  logic [2:0]          next_symbols;
  logic                release_head;

  logic                tag_release;
  logic                drop_valid;
  logic [8:0]          drop_tag;

  logic                gram_valid;
  logic [1:0]          gram_dest;
  logic [135:0]        gram_payload;
  logic                gram_ready;
  logic [3:0]          gram_port_valid;
  logic [3:0]          gram_port_ready;
  logic [3:0][135:0]   gram_port_payload;

  logic                mf_valid;
  logic [1:0]          mf_dest;
  logic [264:0]        mf_payload;
  logic                mf_ready;
  logic [3:0]          mf_port_valid;
  logic [3:0]          mf_port_ready;
  logic [3:0][264:0]   mf_port_payload;

  logic [3:0]          res_valid;
  logic [3:0]          res_ready;
  logic [3:0][264:0]   res_payload;
  logic                result_valid;
  logic [264:0]        result_payload;

  logic                read;
  logic                credit;
  logic                word_valid;
  logic [255:0]        word_data;
  logic [63:0]         word_codes;
  logic                word_first;

  logic [4:0][7:0]     scan_link;

  mud_top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_rst_n (partition_rst_n),
    .logic_rst_n     (logic_rst_n),
    .stages_clear    (stages_clear),
    .quiet           (quiet)
  );

  // ingress registers
  mud_top_ingress #(
    .WIDTH (129)
  ) u_gram_ingress (
    .clk        (clk),
    .rst_n      (logic_rst_n),
    .quiet      (quiet),
    .scan_en    (scan_en),
    .port_data  ({in_gram_last, in_gram_data}),
    .port_valid (in_gram_valid),
    .port_ready (in_gram_ready),
    .head_valid (gram_head_valid),
    .head_data  (gram_head),
    .pop        (gram_pop)
  );

  mud_top_ingress #(
    .WIDTH (260)
  ) u_mf_ingress (
    .clk        (clk),
    .rst_n      (logic_rst_n),
    .quiet      (quiet),
    .scan_en    (scan_en),
    .port_data  ({in_mf_slot, in_mf_last, in_mf_first, in_mf_data}),
    .port_valid (in_mf_valid),
    .port_ready (in_mf_ready),
    .head_valid (mf_head_valid),
    .head_data  (mf_head),
    .pop        (mf_pop)
  );

  // packet decoder and configuration
  mud_top_config u_config (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .scan_en       (scan_en),
    .apply         (apply),
    .apply_map     (apply_map),
    .apply_layers  (apply_layers),
    .apply_scaling (apply_scaling),
    .prb           (lookup_prb),
    .partition     (lookup_partition),
    .layers        (layers),
    .scaling       (scaling),
    .configured    (configured)
  );

  mud_top_decoder u_decoder (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .scan_en          (scan_en),
    .head_valid       (gram_head_valid),
    .head_data        (gram_head),
    .pop              (gram_pop),
    .prb              (lookup_prb),
    .partition        (lookup_partition),
    .layers           (layers),
    .configured       (configured),
    .apply            (apply),
    .apply_map        (apply_map),
    .apply_layers     (apply_layers),
    .apply_scaling    (apply_scaling),
    .clear            (clear),
    .room             (room),
    .reserve          (reserve),
    .malformed        (malformed),
    .blocked          (blocked),
    .trail_stop       (trail_stop),
    .trail_gaps       (trail_gaps),
    .reach            (reach),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_index       (beat_index),
    .beat_end         (beat_end),
    .beat_good        (beat_good),
    .packet_layers    (packet_layers),
    .packet_symbols   (packet_symbols),
    .packet_first     (packet_first),
    .packet_slot      (packet_slot),
    .packet_partition (packet_partition),
    .packet_configured (packet_configured),
    .packet_stop      (packet_stop),
    .packet_gaps      (packet_gaps),
    .out_valid        (gram_valid),
    .out_dest         (gram_dest),
    .out_payload      (gram_payload),
    .out_ready        (gram_ready)
  );

  // sinr estimator and fifo
  mud_top_sinr u_sinr (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .scan_en          (scan_en),
    .scaling          (scaling),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_index       (beat_index),
    .beat_end         (beat_end),
    .beat_good        (beat_good),
    .packet_layers    (packet_layers),
    .packet_symbols   (packet_symbols),
    .packet_first     (packet_first),
    .packet_slot      (packet_slot),
    .packet_partition (packet_partition),
    .packet_configured (packet_configured),
    .packet_stop      (packet_stop),
    .packet_gaps      (packet_gaps),
    .write            (sinr_write),
    .entry            (sinr_entry)
  );

  mud_top_sinr_fifo u_sinr_fifo (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .scan_en      (scan_en),
    .reserve      (reserve),
    .write        (sinr_write),
    .write_entry  (sinr_entry),
    .room         (room),
    .pending      (pending),
    .pair_valid   (pair_valid),
    .pair_fields  (pair_fields),
    .pair_advance (pair_advance),
    .head_entry   (head_entry),
    .next_symbols (next_symbols),
    .release_head (release_head)
  );

  // ingress distributor
  mud_top_distributor u_distributor (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .scan_en          (scan_en),
    .head_valid       (mf_head_valid),
    .head_data        (mf_head),
    .pop              (mf_pop),
    .pair_valid       (pair_valid),
    .pair_fields      (pair_fields),
    .pair_advance     (pair_advance),
    .pending          (pending),
    .malformed        (malformed),
    .blocked          (blocked),
    .trail_stop       (trail_stop),
    .trail_gaps       (trail_gaps),
    .reach            (reach),
    .clear            (clear),
    .tag_release      (tag_release),
    .drop_valid       (drop_valid),
    .drop_tag         (drop_tag),
    .out_valid        (mf_valid),
    .out_dest         (mf_dest),
    .out_payload      (mf_payload),
    .out_ready        (mf_ready),
    .stat_gram_error  (stat_gram_error),
    .stat_burst_error (stat_burst_error),
    .stat_reset       (stat_reset),
    .stat_resync      (stat_resync)
  );

  // ingress chains
  mud_top_ingress_chain #(
    .WIDTH (136)
  ) u_gram_chain (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .scan_en      (scan_en),
    .in_valid     (gram_valid),
    .in_dest      (gram_dest),
    .in_payload   (gram_payload),
    .in_ready     (gram_ready),
    .port_valid   (gram_port_valid),
    .port_ready   (gram_port_ready),
    .port_payload (gram_port_payload)
  );

  mud_top_ingress_chain #(
    .WIDTH (265)
  ) u_mf_chain (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .scan_en      (scan_en),
    .in_valid     (mf_valid),
    .in_dest      (mf_dest),
    .in_payload   (mf_payload),
    .in_ready     (mf_ready),
    .port_valid   (mf_port_valid),
    .port_ready   (mf_port_ready),
    .port_payload (mf_port_payload)
  );

  // partitions, west to east, with top scan chain i running through chain i of each
  assign scan_link[0] = scan_in;
  assign scan_out = scan_link[4];

  mud_solver u_solver0 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .gram_data    (gram_port_payload[0][127:0]),
    .gram_layers  (gram_port_payload[0][131:128]),
    .gram_symbols (gram_port_payload[0][134:132]),
    .gram_last    (gram_port_payload[0][135]),
    .gram_flush   (1'b0),
    .gram_valid   (gram_port_valid[0]),
    .gram_ready   (gram_port_ready[0]),
    .mf_data      (mf_port_payload[0][255:0]),
    .mf_tag       (mf_port_payload[0][264:256]),
    .mf_valid     (mf_port_valid[0]),
    .mf_ready     (mf_port_ready[0]),
    .res_data     (res_payload[0][255:0]),
    .res_tag      (res_payload[0][264:256]),
    .res_valid    (res_valid[0]),
    .res_ready    (res_ready[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_link[0]),
    .scan_out     (scan_link[1])
  );

  mud_solver u_solver1 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .gram_data    (gram_port_payload[1][127:0]),
    .gram_layers  (gram_port_payload[1][131:128]),
    .gram_symbols (gram_port_payload[1][134:132]),
    .gram_last    (gram_port_payload[1][135]),
    .gram_flush   (1'b0),
    .gram_valid   (gram_port_valid[1]),
    .gram_ready   (gram_port_ready[1]),
    .mf_data      (mf_port_payload[1][255:0]),
    .mf_tag       (mf_port_payload[1][264:256]),
    .mf_valid     (mf_port_valid[1]),
    .mf_ready     (mf_port_ready[1]),
    .res_data     (res_payload[1][255:0]),
    .res_tag      (res_payload[1][264:256]),
    .res_valid    (res_valid[1]),
    .res_ready    (res_ready[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_link[1]),
    .scan_out     (scan_link[2])
  );

  mud_solver u_solver2 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .gram_data    (gram_port_payload[2][127:0]),
    .gram_layers  (gram_port_payload[2][131:128]),
    .gram_symbols (gram_port_payload[2][134:132]),
    .gram_last    (gram_port_payload[2][135]),
    .gram_flush   (1'b0),
    .gram_valid   (gram_port_valid[2]),
    .gram_ready   (gram_port_ready[2]),
    .mf_data      (mf_port_payload[2][255:0]),
    .mf_tag       (mf_port_payload[2][264:256]),
    .mf_valid     (mf_port_valid[2]),
    .mf_ready     (mf_port_ready[2]),
    .res_data     (res_payload[2][255:0]),
    .res_tag      (res_payload[2][264:256]),
    .res_valid    (res_valid[2]),
    .res_ready    (res_ready[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_link[2]),
    .scan_out     (scan_link[3])
  );

  mud_solver u_solver3 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .gram_data    (gram_port_payload[3][127:0]),
    .gram_layers  (gram_port_payload[3][131:128]),
    .gram_symbols (gram_port_payload[3][134:132]),
    .gram_last    (gram_port_payload[3][135]),
    .gram_flush   (1'b0),
    .gram_valid   (gram_port_valid[3]),
    .gram_ready   (gram_port_ready[3]),
    .mf_data      (mf_port_payload[3][255:0]),
    .mf_tag       (mf_port_payload[3][264:256]),
    .mf_valid     (mf_port_valid[3]),
    .mf_ready     (mf_port_ready[3]),
    .res_data     (res_payload[3][255:0]),
    .res_tag      (res_payload[3][264:256]),
    .res_valid    (res_valid[3]),
    .res_ready    (res_ready[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_link[3]),
    .scan_out     (scan_link[4])
  );

  // result chain, reorder buffer and egress
  mud_top_result_chain u_result_chain (
    .clk         (clk),
    .rst_n       (logic_rst_n),
    .quiet       (quiet),
    .scan_en     (scan_en),
    .res_valid   (res_valid),
    .res_payload (res_payload),
    .res_ready   (res_ready),
    .out_valid   (result_valid),
    .out_payload (result_payload)
  );

  mud_top_reorder u_reorder (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .scan_en      (scan_en),
    .in_valid     (result_valid),
    .in_payload   (result_payload),
    .drop_valid   (drop_valid),
    .drop_tag     (drop_tag),
    .tag_release  (tag_release),
    .head_entry   (head_entry),
    .next_symbols (next_symbols),
    .release_head (release_head),
    .credit       (credit),
    .read         (read),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_codes   (word_codes),
    .word_first   (word_first)
  );

  mud_top_egress u_egress (
    .clk        (clk),
    .rst_n      (logic_rst_n),
    .scan_en    (scan_en),
    .read       (read),
    .credit     (credit),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_codes (word_codes),
    .word_first (word_first),
    .out_data   (out_data),
    .out_first  (out_first),
    .out_valid  (out_valid),
    .out_ready  (out_ready)
  );

  // the assertion waits for the first reset, since flops hold any value at power-up
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  quiet_in_reset: assert property (@(posedge clk) disable iff (!reset_seen) stages_clear !== 1'b0 || in_gram_ready !== 1'b1 && in_mf_ready !== 1'b1 && (|res_ready) !== 1'b1);

endmodule
