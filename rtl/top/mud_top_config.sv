module mud_top_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         apply,
  input  logic [265:0] apply_map,
  input  logic [3:0]   apply_layers,
  input  logic [15:0]  apply_scaling,
  input  logic [7:0]   prb,
  output logic [1:0]   partition,
  output logic [3:0]   layers,
  output logic [15:0]  scaling,
  output logic         configured
);

  logic [265:0] partition_map;
  logic         map_clk;

  // round robin after reset: PRB k to partition k mod 4
  localparam logic [265:0] RESET_MAP = {2'b00, {33{8'he4}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layers <= 4'd8;
      scaling <= 16'd256;
      configured <= 1'b0;
    end else if (apply) begin
      layers <= apply_layers;
      scaling <= apply_scaling;
      configured <= 1'b1;
    end
  end

  // the map is the one gated register with a reset, so only its gate opens during reset
  mud_clock_gate u_map_gate (
    .clk     (clk),
    .en      (apply),
    .test_en (scan_en),
    .rst     (!rst_n),
    .gclk    (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!rst_n) begin
      partition_map <= RESET_MAP;
    end else begin
      partition_map <= apply_map;
    end
  end

  assign partition = partition_map[{prb, 1'b0} +: 2];

endmodule
