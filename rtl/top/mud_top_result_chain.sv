module mud_top_result_chain (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 quiet,
  input  logic                 scan_en,

  input  logic [3:0]           res_valid,
  input  logic [3:0][264:0]    res_payload,
  output logic [3:0]           res_ready,

  output logic                 out_valid,
  output logic [264:0]         out_payload
);

  logic [1:0]          phase;
  logic [3:0]          valid_sample;
  logic [3:0]          ready_sample;
  logic [3:0]          captured;
  logic [3:0][264:0]   capture;
  logic [3:0]          stage_valid;
  logic [3:0][264:0]   stage_payload;
  logic [3:0]          west_valid;
  logic [3:0][264:0]   west_payload;
  logic [3:0]          capture_clk;
  logic [3:0]          stage_clk;

  // the chain never stalls: slot n, counted at the west end, belongs to
  // partition n mod 4, so partition k offers a result only in the cycles
  // whose capture meets its own empty slot at its tap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign west_valid[0] = 1'b0;
  assign west_payload[0] = '0;

  for (genvar k = 0; k < 4; k++) begin : g_tap
    localparam logic [1:0] OFFER = 2'(2 * k + 1);

    always_ff @(posedge clk) begin
      res_ready[k] <= quiet & phase == OFFER;
    end

    always_ff @(posedge clk) begin
      valid_sample[k] <= res_valid[k];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_sample[k] <= 1'b0;
      end else begin
        ready_sample[k] <= res_ready[k];
      end
    end

    assign captured[k] = valid_sample[k] & ready_sample[k];

    mud_clock_gate u_capture_gate (
      .clk     (clk),
      .en      (res_ready[k]),
      .test_en (scan_en),
      .rst     (1'b0),
      .gclk    (capture_clk[k])
    );

    always_ff @(posedge capture_clk[k]) begin
      capture[k] <= res_payload[k];
    end

    // chain stage above partition k
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[k] <= 1'b0;
      end else begin
        stage_valid[k] <= captured[k] | west_valid[k];
      end
    end

    mud_clock_gate u_stage_gate (
      .clk     (clk),
      .en      (captured[k] | west_valid[k]),
      .test_en (scan_en),
      .rst     (1'b0),
      .gclk    (stage_clk[k])
    );

    always_ff @(posedge stage_clk[k]) begin
      stage_payload[k] <= captured[k] ? capture[k] : west_payload[k];
    end

    if (k < 3) begin : g_link
      assign west_valid[k + 1] = stage_valid[k];
      assign west_payload[k + 1] = stage_payload[k];
    end

    // assertions wait for the first reset, since flops hold any value at power-up
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    slot_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(captured[k] && west_valid[k]));
  end

  assign out_valid = stage_valid[3];
  assign out_payload = stage_payload[3];

endmodule
