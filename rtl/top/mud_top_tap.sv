module mud_top_tap #(
  parameter int WIDTH = 8,
  parameter logic [1:0] INDEX = 2'd0,
  parameter bit FORWARD = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [1:0]       in_dest,
  input  logic [WIDTH-1:0] in_payload,
  output logic             in_ready,
  output logic             port_valid,
  input  logic             port_ready,
  output logic [WIDTH-1:0] payload,
  output logic             out_valid,
  output logic [1:0]       out_dest,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [1:0]       skid_dest;
  logic [WIDTH-1:0] skid_payload;
  logic             take;
  logic             free;
  logic             load_valid;
  logic [1:0]       load_dest;
  logic [WIDTH-1:0] load_payload;
  logic             main_clk;
  logic             skid_clk;

  assign in_ready = !skid_valid;
  assign take = in_valid & !skid_valid;

  // the main entry drives both the partition port and the next tap, and is
  // free once each of them has taken what it was offered
  assign free = (!port_valid | port_ready) & (!out_valid | out_ready);

  assign load_valid = skid_valid | take;
  assign load_dest = skid_valid ? skid_dest : in_dest;
  assign load_payload = skid_valid ? skid_payload : in_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (free) begin
      port_valid <= load_valid & load_dest == INDEX;
      out_valid <= load_valid & FORWARD & load_dest != INDEX;
      skid_valid <= 1'b0;
    end else begin
      port_valid <= port_valid & !port_ready;
      out_valid <= out_valid & !out_ready;
      skid_valid <= skid_valid | take;
    end
  end

  // payload registers
  mud_clock_gate u_main_gate (
    .clk     (clk),
    .en      (free & load_valid),
    .test_en (scan_en),
    .rst     (1'b0),
    .gclk    (main_clk)
  );

  mud_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (!free & take),
    .test_en (scan_en),
    .rst     (1'b0),
    .gclk    (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    payload <= load_payload;
    out_dest <= load_dest;
  end

  always_ff @(posedge skid_clk) begin
    skid_payload <= in_payload;
    skid_dest <= in_dest;
  end

endmodule
