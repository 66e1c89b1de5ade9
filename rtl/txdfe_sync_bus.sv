module txdfe_sync_bus
  import txdfe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [SYNC_WIDTH-1:0]      sync_in,
  output logic [SYNC_WIDTH-1:0]      sync_out,
  output logic [CHAINS-1:0]          tx_enable,
  output logic                       frame_strobe,
  output logic [TIMESTAMP_WIDTH-1:0] timestamp
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      sync_out <= '0;
    else
      sync_out <= sync_in;
  end

  assign tx_enable = sync_out[CHAINS-1:0];
  assign timestamp = sync_out[SYNC_WIDTH-2:CHAINS];
  assign frame_strobe = sync_out[SYNC_WIDTH-1];

endmodule
