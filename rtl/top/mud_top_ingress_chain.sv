module mud_top_ingress_chain #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [1:0]       in_dest,
  input  logic [WIDTH-1:0] in_payload,
  output logic             in_ready,
  output logic [3:0]       port_valid,
  input  logic [3:0]       port_ready,
  output logic [3:0][WIDTH-1:0] port_payload
);

  logic [4:0]            link_valid;
  logic [4:0][1:0]       link_dest;
  logic [4:0][WIDTH-1:0] link_payload;
  logic [4:0]            link_ready;

  assign link_valid[0] = in_valid;
  assign link_dest[0] = in_dest;
  assign link_payload[0] = in_payload;
  assign in_ready = link_ready[0];
  assign link_ready[4] = 1'b0;

  // one tap above each partition, west to east
  for (genvar k = 0; k < 4; k++) begin : g_tap
    mud_top_tap #(
      .WIDTH   (WIDTH),
      .INDEX   (2'(k)),
      .FORWARD (k < 3)
    ) u_tap (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .in_valid      (link_valid[k]),
      .in_dest       (link_dest[k]),
      .in_payload    (link_payload[k]),
      .in_ready      (link_ready[k]),
      .port_valid    (port_valid[k]),
      .port_ready    (port_ready[k]),
      .payload       (link_payload[k + 1]),
      .out_valid     (link_valid[k + 1]),
      .out_dest      (link_dest[k + 1]),
      .out_ready     (link_ready[k + 1])
    );

    assign port_payload[k] = link_payload[k + 1];
  end

endmodule
