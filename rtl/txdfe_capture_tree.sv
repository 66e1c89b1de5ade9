module txdfe_capture_tree
  import txdfe_pkg::*;
(
  input  logic                            clk,
  input  logic                            enable,
  input  logic                            scan_en,
  input  logic [CHAINS*CAPTURE_WIDTH-1:0] tile_words,
  output logic [CAPTURE_WIDTH-1:0]        word
);

  // three levels of two-input nodes, the same depth for every chain
  logic [CAPTURE_WIDTH-1:0] pair [CHAINS/2];
  logic [CAPTURE_WIDTH-1:0] quad [CHAINS/4];

  for (genvar n = 0; n < CHAINS / 2; n++) begin : g_pair
    logic                     node_clk;
    logic [CAPTURE_WIDTH-1:0] node;

    txdfe_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .scan_en(scan_en),
      .gated_clk(node_clk)
    );

    always_ff @(posedge node_clk) begin
      node <= tile_words[CAPTURE_WIDTH*(2*n) +: CAPTURE_WIDTH] | tile_words[CAPTURE_WIDTH*(2*n+1) +: CAPTURE_WIDTH];
    end

    assign pair[n] = node;
  end

  for (genvar n = 0; n < CHAINS / 4; n++) begin : g_quad
    logic                     node_clk;
    logic [CAPTURE_WIDTH-1:0] node;

    txdfe_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .scan_en(scan_en),
      .gated_clk(node_clk)
    );

    always_ff @(posedge node_clk) begin
      node <= pair[2*n] | pair[2*n+1];
    end

    assign quad[n] = node;
  end

  logic root_clk;

  txdfe_clock_gate u_root_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(root_clk)
  );

  always_ff @(posedge root_clk) begin
    word <= quad[0] | quad[1];
  end

endmodule
