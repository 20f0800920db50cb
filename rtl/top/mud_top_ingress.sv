module mud_top_ingress #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             quiet,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] port_data,
  input  logic             port_valid,
  output logic             port_ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [2:0][WIDTH-1:0] entries;
  logic                  valid_sample;
  logic                  ready_sample;
  logic                  commit;
  logic [2:0]            last_select;
  logic [2:0]            write_select;
  logic [2:0]            read_select;
  logic [1:0]            count;
  logic [1:0]            available;
  logic [2:0]            entry_clk;

  // every beat is written straight from the port into the free entry while
  // ready is high, and is kept one cycle later only if valid was high with it
  always_ff @(posedge clk) begin
    valid_sample <= port_valid;
  end

  assign commit = valid_sample & ready_sample;
  assign available = count + {1'b0, commit};
  assign write_select = commit ? {last_select[1:0], last_select[2]} : last_select;
  assign head_valid = available != 2'd0;

  always_comb begin
    head_data = '0;
    for (int e = 0; e < 3; e++) begin
      head_data = head_data | {WIDTH{read_select[e]}} & entries[e];
    end
  end

  // ready leaves room for the beat in flight without counting this cycle's pop,
  // which keeps the consumer's decision off the ready flop
  always_ff @(posedge clk) begin
    port_ready <= quiet & ({1'b0, available} + {2'd0, port_ready} <= 3'd2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_sample <= 1'b0;
      last_select <= 3'b001;
      read_select <= 3'b001;
      count <= 2'd0;
    end else begin
      ready_sample <= port_ready;
      last_select <= write_select;
      if (pop) begin
        read_select <= {read_select[1:0], read_select[2]};
      end
      count <= available - {1'b0, pop};
    end
  end

  // entries
  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic [WIDTH-1:0] value;

    mud_clock_gate u_gate (
      .clk     (clk),
      .en      (port_ready & write_select[e]),
      .test_en (scan_en),
      .rst     (1'b0),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      value <= port_data;
    end

    assign entries[e] = value;
  end

  // assertions wait for the first reset, since flops hold any value at power-up
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(count == 2'd3 && commit));
  no_empty_pop: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(pop && !head_valid));

endmodule
