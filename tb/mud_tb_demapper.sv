module mud_tb_demapper (
  input  logic         clk,
  input  logic         restart,
  input  logic         judge,
  input  logic         logic_reset,
  input  logic [319:0] out_data,
  input  logic         out_first,
  input  logic         out_valid,
  output logic         out_ready,
  input  logic         mf_blocked,
  input  logic         mf_accepted,
  input  logic         inputs_done,
  output logic         bench_hold
);
  timeunit 1ns;
  timeprecision 1ps;
  import mud_tb_pkg::*;

  int unsigned ready_random = 0;
  int ready_percent = 0;
  int ready_phase = 0;
  int blocked_cycles = 0;
  int release_left = 0;
  int outstanding = 0;

  bit held = 0;
  logic [319:0] held_data = '0;
  logic held_first = '0;

  initial begin
    out_ready = 1'b0;
    bench_hold = 1'b0;
  end

  function automatic int unsigned ready_draw();
    ready_random = xorshift(ready_random);
    return ready_random;
  endfunction

  // ready pattern
  always @(posedge clk) begin
    bit ready;
    bit hold;
    if (restart) begin
      ready_random = seed ^ 32'h3c3c_a5a5;
      ready_percent = 0;
      ready_phase = 0;
      blocked_cycles = 0;
      release_left = 0;
      outstanding = 0;
    end
    ready = 1'b1;
    hold = 1'b0;
    blocked_cycles = mf_blocked ? blocked_cycles + 1 : 0;
    if (logic_reset) outstanding = 0;
    else outstanding += (mf_accepted ? 1 : 0) - ((out_valid === 1'b1 && out_ready === 1'b1) ? 1 : 0);
    case (out_pattern)
      OUT_RANDOM: begin
        if (ready_phase == 0) begin
          ready_phase = 300 + ready_draw() % 1700;
          case (ready_draw() % 4)
            0: ready_percent = 10;
            1: ready_percent = 50;
            2: ready_percent = 90;
            default: ready_percent = 100;
          endcase
        end
        ready_phase--;
        ready = ready_draw() % 100 < ready_percent;
      end
      OUT_STALL: begin
        // hold the egress until all 512 tags are out and the MF stream stops, then drain a little
        if (release_left > 0) begin
          release_left--;
          ready = ready_draw() % 100 < 80;
        end else if ((outstanding >= 512 && blocked_cycles >= 100) || blocked_cycles >= 20000 || inputs_done) begin
          release_left = 1 + ready_draw() % 600;
          ready = 1'b1;
        end else begin
          ready = 1'b0;
          hold = 1'b1;
        end
      end
      default: ready = 1'b1;
    endcase
    out_ready <= ready;
    bench_hold <= hold;
  end

  // egress protocol
  always @(posedge clk) begin
    if (judge) begin
      if ($isunknown(out_valid)) fail("out_valid is unknown");
      if (out_valid === 1'b1 && $isunknown({out_first, out_data})) fail("out_data or out_first is unknown while out_valid is high");
      if (held && !logic_reset) begin
        if (out_valid !== 1'b1) begin
          fail("out_valid fell without a transfer");
        end else if (out_data !== held_data || out_first !== held_first) begin
          fail("out_data or out_first changed while out_valid was high and out_ready low");
        end
      end
    end
    held = out_valid === 1'b1 && out_ready === 1'b0 && !restart;
    held_data = out_data;
    held_first = out_first;
  end

endmodule
