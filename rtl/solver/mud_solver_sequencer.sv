module mud_solver_sequencer #(
  parameter int LANES = 2,
  localparam int SB = (LANES > 2) ? 2 : 1,
  localparam int SLOTS = 1 << SB,
  localparam int RLOAD = (LANES == 4) ? 21 : 16,
  localparam int TAPS = ((RLOAD + 5 > 24) ? RLOAD + 5 : 24) + 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [5:0]            ring_write,
  input  logic                  commit,
  input  logic [2:0]            commit_symbols,
  input  logic [3:0]            commit_layers,
  output logic [5:0]            ring_read,
  output logic                  gram_read,
  output logic                  gram_bank,
  output logic [7:0]            gram_address,
  output logic                  read_valid,
  output logic [4:0]            read_k,
  output logic [SB-1:0]         read_slot,
  output logic [3:0]            read_layers,
  output logic                  v_load,
  output logic                  v_zero,
  output logic                  v_from_x,
  output logic                  x_ce,
  output logic                  x_we,
  output logic [5:0]            x_address,
  output logic                  r_ce,
  output logic                  r_we,
  output logic [5:0]            r_address,
  output logic                  p_ce,
  output logic                  p_we,
  output logic [5:0]            p_address,
  input  logic                  mf_pending,
  output logic                  accept,
  input  logic                  result_busy,
  output logic                  result_read,
  output logic [TAPS-1:0]       tok_valid,
  output logic [TAPS-1:0][SB-1:0]  tok_slot,
  output logic [TAPS-1:0][1:0]  tok_pass,
  output logic [SLOTS-1:0][3:0] slot_layers,
  output logic [SLOTS-1:0]      slot_first
);

  localparam int PASS = (64 + LANES - 1) / LANES;
  localparam logic [4:0] LAST_K = 5'(PASS - 1);
  localparam logic [4:0] TAIL_K = (LANES == 2) ? 5'd5 : 5'd4;

  // a is 1 to 64 ahead of b, modulo 128
  function automatic logic ahead(input logic [6:0] a, input logic [6:0] b);
    logic [6:0] distance;
    distance = a - b;
    ahead = distance != 7'd0 && distance <= 7'd64;
  endfunction

  // round position
  logic [4:0]    k;
  logic [SB-1:0] slot;
  logic [4:0]    next_k;
  logic [SB-1:0] next_slot;
  logic [SB-1:0] prior_slot;
  logic [SB-1:0] decide_slot;

  assign next_k = (k == LAST_K) ? 5'd0 : k + 5'd1;
  assign next_slot = (k != LAST_K) ? slot : (slot == SB'(LANES - 1)) ? '0 : slot + 1'b1;
  assign prior_slot = (slot == '0) ? SB'(LANES - 1) : slot - 1'b1;
  assign decide_slot = (slot == SB'(LANES - 1)) ? '0 : slot + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      k <= '0;
      slot <= '0;
    end else begin
      k <= next_k;
      slot <= next_slot;
    end
  end

  // Packet parameters are written a cycle after the packet's last beat, and the issue cursor sees
  // the entry as loaded only from then on.
  logic [2:0] entry_symbols [32];
  logic [3:0] entry_layers [32];
  logic       commit_held;
  logic [4:0] commit_entry;
  logic [2:0] commit_held_symbols;
  logic [3:0] commit_held_layers;
  logic [5:0] ring_loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_held <= 1'b0;
      commit_entry <= '0;
      commit_held_symbols <= '0;
      commit_held_layers <= '0;
      ring_loaded <= '0;
    end else begin
      commit_held <= commit;
      commit_entry <= ring_write[4:0];
      commit_held_symbols <= commit_symbols;
      commit_held_layers <= commit_layers;
      ring_loaded <= ring_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < 32; e++) begin
        entry_symbols[e] <= '0;
        entry_layers[e] <= '0;
      end
    end else if (commit_held) begin
      entry_symbols[commit_entry] <= commit_held_symbols;
      entry_layers[commit_entry] <= commit_held_layers;
    end
  end

  // RE sequence numbers
  logic [6:0] accept_seq;
  logic [6:0] issue_seq;
  logic [6:0] done_seq;
  logic [6:0] result_seq;
  logic [6:0] release_seq;
  logic [6:0] start_seq;

  // issue cursor
  logic [5:0] issue_entry;
  logic [3:0] issue_carrier;
  logic [1:0] issue_symbol;
  logic [2:0] issue_symbols;
  logic [3:0] issue_layers;
  logic [6:0] issue_pred;
  logic       issue_ready;
  logic       issue_ready_held;
  logic       issue_last;

  // The cursor's packet parameters are looked up a cycle late. The cursor moves at most once a pass,
  // and it waits at a packet's first RE, which needs no predecessor, until the packet is loaded.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_symbols <= '0;
      issue_layers <= '0;
    end else begin
      issue_symbols <= entry_symbols[issue_entry[4:0]];
      issue_layers <= entry_layers[issue_entry[4:0]];
    end
  end

  assign issue_pred = issue_seq - 7'(issue_symbols);
  assign issue_last = issue_carrier == 4'd11 && 3'(issue_symbol) == issue_symbols - 3'd1;
  assign issue_ready = issue_seq != accept_seq && issue_entry != ring_loaded && (issue_carrier == 4'd0 || ahead(done_seq, issue_pred));

  // Readiness is registered a cycle before the decision that uses it, which is safe because the
  // cursor moves only at decisions a pass apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_ready_held <= 1'b0;
    end else begin
      issue_ready_held <= issue_ready;
    end
  end

  // chain slots
  logic             run [SLOTS];
  logic [1:0]       pass [SLOTS];
  logic [6:0]       seq [SLOTS];
  logic [5:0]       pred [SLOTS];
  logic             last [SLOTS];
  logic [5:0]       entry [SLOTS];
  logic             take_re;
  logic             continue_re;

  assign continue_re = run[decide_slot] && pass[decide_slot] != 2'd2;
  assign take_re = k == LAST_K - 5'd1 && !continue_re && issue_ready_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        run[s] <= 1'b0;
        pass[s] <= '0;
        seq[s] <= '0;
        pred[s] <= '0;
        last[s] <= 1'b0;
        entry[s] <= '0;
        slot_layers[s] <= '0;
        slot_first[s] <= 1'b0;
      end
    end else if (k == LAST_K - 5'd1) begin
      if (continue_re) begin
        pass[decide_slot] <= pass[decide_slot] + 2'd1;
      end else begin
        run[decide_slot] <= issue_ready_held;
        pass[decide_slot] <= '0;
        seq[decide_slot] <= issue_seq;
        pred[decide_slot] <= issue_pred[5:0];
        last[decide_slot] <= issue_last;
        entry[decide_slot] <= issue_entry;
        slot_layers[decide_slot] <= issue_layers;
        slot_first[decide_slot] <= issue_carrier == 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_seq <= '0;
      issue_entry <= '0;
      issue_carrier <= '0;
      issue_symbol <= '0;
    end else if (take_re) begin
      issue_seq <= issue_seq + 7'd1;
      if (3'(issue_symbol) != issue_symbols - 3'd1) begin
        issue_symbol <= issue_symbol + 2'd1;
      end else begin
        issue_symbol <= '0;
        if (issue_carrier != 4'd11) begin
          issue_carrier <= issue_carrier + 4'd1;
        end else begin
          issue_carrier <= '0;
          issue_entry <= issue_entry + 6'd1;
        end
      end
    end
  end

  // next cycle's reads, word w in pass cycle floor(4 w / LANES)
  logic [4:0] words;
  logic [4:0] next_words;
  logic       next_read;

  assign next_words = (next_k == 5'd0) ? 5'd0 : words + 5'(gram_read);
  assign next_read = run[next_slot] && next_words < 5'd16 && 7'(next_words) * 7'd4 < (7'(next_k) + 7'd1) * 7'(LANES);

  logic v_read_x;
  logic v_read_p;
  logic [5:0] lane_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      words <= '0;
      gram_read <= 1'b0;
      gram_bank <= 1'b0;
      gram_address <= '0;
      read_valid <= 1'b0;
      read_k <= '0;
      read_slot <= '0;
      read_layers <= '0;
      v_read_x <= 1'b0;
      v_read_p <= 1'b0;
      lane_address <= '0;
      v_load <= 1'b0;
      v_zero <= 1'b0;
      v_from_x <= 1'b0;
    end else begin
      words <= next_words;
      gram_read <= next_read;
      gram_bank <= entry[next_slot][0];
      gram_address <= {entry[next_slot][4:1], next_words[3:0]};
      read_valid <= run[next_slot];
      read_k <= next_k;
      read_slot <= next_slot;
      read_layers <= slot_layers[next_slot];
      v_read_x <= run[next_slot] && next_k == 5'd0 && pass[next_slot] == 2'd0 && !slot_first[next_slot];
      v_read_p <= run[next_slot] && next_k == 5'd0 && pass[next_slot] != 2'd0;
      lane_address <= (pass[next_slot] == 2'd0) ? pred[next_slot] : seq[next_slot][5:0];
      v_load <= read_valid && read_k == 5'd0;
      v_zero <= pass[read_slot] == 2'd0 && slot_first[read_slot];
      v_from_x <= pass[read_slot] == 2'd0;
    end
  end

  // tail tokens, from the cycle d is complete
  always_ff @(posedge clk) begin
    if (rst) begin
      tok_valid <= '0;
      tok_slot <= '0;
      tok_pass <= '0;
    end else begin
      tok_valid <= {tok_valid[TAPS-2:0], k == TAIL_K && run[prior_slot]};
      tok_slot <= {tok_slot[TAPS-2:0], prior_slot};
      tok_pass <= {tok_pass[TAPS-2:0], pass[prior_slot]};
    end
  end

  // tail requests to the context store
  logic       tail_x_read;
  logic [SB-1:0] tail_x_slot;
  logic       tail_x_pred;
  logic       tail_x_write;
  logic       tail_r_read;
  logic [SB-1:0] tail_r_slot;
  logic       tail_r_write;
  logic       tail_p_read_alpha;
  logic       tail_p_read_beta;
  logic       tail_p_write;

  always_comb begin
    tail_x_read = 1'b0;
    tail_x_slot = tok_slot[7];
    tail_x_pred = 1'b0;
    tail_r_read = 1'b0;
    tail_r_slot = tok_slot[7];
    for (int c = 0; c < 4; c++) begin
      if (tok_valid[7+c] && !(tok_pass[7+c] == 2'd0 && slot_first[tok_slot[7+c]])) begin
        tail_x_read = 1'b1;
        tail_x_slot = tok_slot[7+c];
        tail_x_pred = tok_pass[7+c] == 2'd0;
      end
      if (tok_valid[7+c] && tok_pass[7+c] != 2'd2) begin
        tail_r_read = 1'b1;
        tail_r_slot = tok_slot[7+c];
      end
      if (tok_valid[18+c] && tok_pass[18+c] != 2'd2) begin
        tail_r_read = 1'b1;
        tail_r_slot = tok_slot[18+c];
      end
    end
  end

  assign tail_x_write = tok_valid[13];
  assign tail_r_write = tok_valid[13];
  assign tail_p_read_alpha = tok_valid[5];
  assign tail_p_read_beta = tok_valid[16] && tok_pass[16] == 2'd1;
  assign tail_p_write = tok_valid[24] && tok_pass[24] != 2'd2;

  // Results take cycles free on u_ctx_x and u_ctx_r, then accepted REs take cycles free on u_ctx_r
  // and u_ctx_p.
  logic x_busy;
  logic r_busy;
  logic p_busy;

  assign x_busy = v_read_x || tail_x_read || tail_x_write;
  assign r_busy = tail_r_read || tail_r_write;
  assign p_busy = v_read_p || tail_p_read_alpha || tail_p_read_beta || tail_p_write;
  assign result_read = result_seq != done_seq && !result_busy && !x_busy && !r_busy;
  assign accept = mf_pending && !ahead(accept_seq, release_seq + 7'd63) && !r_busy && !p_busy && !result_read;

  assign x_ce = x_busy || result_read;
  assign x_we = tail_x_write;
  assign x_address = v_read_x ? lane_address : tail_x_read ? (tail_x_pred ? pred[tail_x_slot] : seq[tail_x_slot][5:0]) : tail_x_write ? seq[tok_slot[13]][5:0] : result_seq[5:0];
  assign r_ce = r_busy || result_read || accept;
  assign r_we = tail_r_write || accept;
  assign r_address = tail_r_read ? seq[tail_r_slot][5:0] : tail_r_write ? seq[tok_slot[13]][5:0] : result_read ? result_seq[5:0] : accept_seq[5:0];
  assign p_ce = p_busy || accept;
  assign p_we = tail_p_write || accept;
  assign p_address = v_read_p ? lane_address : tail_p_read_alpha ? seq[tok_slot[5]][5:0] : tail_p_read_beta ? seq[tok_slot[16]][5:0] : tail_p_write ? seq[tok_slot[24]][5:0] : accept_seq[5:0];

  // completion and release
  logic       re_done;
  logic       residual_x_read;
  logic [5:0] release_entry;
  logic [3:0] release_carrier;
  logic [1:0] release_symbol;
  logic [2:0] release_symbols;
  logic       release_ready;
  logic       release_ready_held;
  logic       release_go;
  logic [1:0] release_went;

  assign re_done = tok_valid[13] && tok_pass[13] == 2'd2;
  assign residual_x_read = tok_valid[10] && tok_pass[10] == 2'd0;
  assign release_ready = ahead(result_seq, release_seq) && (release_carrier == 4'd11 || ahead(start_seq, release_seq + 7'(release_symbols)));

  // The release decision and the cursor's packet parameters are registered, so releases are
  // spaced three cycles apart to let both follow the cursor.
  assign release_go = release_ready_held && release_went == 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_seq <= '0;
      done_seq <= '0;
      result_seq <= '0;
      start_seq <= '0;
      release_seq <= '0;
      release_ready_held <= 1'b0;
      release_went <= '0;
      release_symbols <= '0;
      release_entry <= '0;
      release_carrier <= '0;
      release_symbol <= '0;
      ring_read <= '0;
    end else begin
      if (accept) begin
        accept_seq <= accept_seq + 7'd1;
      end
      if (re_done) begin
        done_seq <= done_seq + 7'd1;
      end
      if (re_done && last[tok_slot[13]]) begin
        ring_read <= ring_read + 6'd1;
      end
      if (result_read) begin
        result_seq <= result_seq + 7'd1;
      end
      if (residual_x_read) begin
        start_seq <= start_seq + 7'd1;
      end
      release_ready_held <= release_ready;
      release_went <= {release_went[0], release_go};
      release_symbols <= entry_symbols[release_entry[4:0]];
      if (release_go) begin
        release_seq <= release_seq + 7'd1;
        if (3'(release_symbol) != release_symbols - 3'd1) begin
          release_symbol <= release_symbol + 2'd1;
        end else begin
          release_symbol <= '0;
          if (release_carrier != 4'd11) begin
            release_carrier <= release_carrier + 4'd1;
          end else begin
            release_carrier <= '0;
            release_entry <= release_entry + 6'd1;
          end
        end
      end
    end
  end

  // loop length for the assertions
  logic [6:0] loop_cycles [SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        loop_cycles[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (gram_read && read_k == 5'd0 && read_slot == SB'(s)) begin
          loop_cycles[s] <= 7'd1;
        end else if (loop_cycles[s] != 7'd127) begin
          loop_cycles[s] <= loop_cycles[s] + 7'd1;
        end
      end
    end
  end

  // assertions wait for the first reset, since flops hold any value at power-up
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  a_loop_limit: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    gram_read && read_k == 5'd0 && pass[read_slot] != 2'd0 |-> loop_cycles[read_slot] <= 7'd72)
    else $error("CG loop of slot %0d took %0d cycles", read_slot, loop_cycles[read_slot]);

  a_loop_budget: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    gram_read && read_k == 5'd0 && pass[read_slot] != 2'd0 && LANES == 2 |-> loop_cycles[read_slot] <= 7'd64)
    else $error("CG loop of slot %0d took %0d cycles", read_slot, loop_cycles[read_slot]);

  a_done_in_order: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    re_done |-> seq[tok_slot[13]] == done_seq)
    else $error("RE %0d completed out of order", seq[tok_slot[13]]);

  a_x_single: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    32'(v_read_x) + 32'(tail_x_read) + 32'(tail_x_write) <= 1)
    else $error("two scheduled accesses to ctx_x");

  a_r_single: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(tail_r_read && tail_r_write))
    else $error("two scheduled accesses to ctx_r");

  a_tap_single: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    $countones(tok_valid[10:7]) <= 1 && $countones(tok_valid[21:18]) <= 1)
    else $error("two tails in one four-cycle step");

  a_p_single: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    32'(v_read_p) + 32'(tail_p_read_alpha) + 32'(tail_p_read_beta) + 32'(tail_p_write) <= 1)
    else $error("two scheduled accesses to ctx_p");

endmodule
