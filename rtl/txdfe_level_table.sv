module txdfe_level_table
  import txdfe_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic write,
  input  logic [CODE_WIDTH-1:0] address,
  input  logic [LEVEL_WIDTH-1:0] data,
  output logic [LEVEL_WIDTH-1:0] level [LEVEL_ENTRIES]
);

  for (genvar entry = 0; entry < LEVEL_ENTRIES; entry++) begin : entry_register
    logic gated_clk;
    logic [LEVEL_WIDTH-1:0] value;

    txdfe_clock_gate gate (
      .clk(clk),
      .enable(write && address == CODE_WIDTH'(entry)),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= data;
    end

    assign level[entry] = value;
  end

endmodule
