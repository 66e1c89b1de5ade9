// the reset block before the fabric side's reset-state register was added, kept as the input on which reset-fanout and reset-edges must fail
module txdfe_reset
  import txdfe_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              ahb_hclk,
  input  logic              ahb_hresetn,
  input  logic              test_mode,
  output logic              core_synced_n,
  output logic              top_rst_n,
  output logic [CHAINS-1:0] tile_rst_n,
  output logic              fabric_ready,
  output logic              core_ready
);

  // core reset release
  txdfe_reset_sync u_core_sync (
    .clk(core_clk),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_synced_n)
  );

  // one register for the top and one for each tile, kept apart in synthesis so that each can be placed at its own load
  (* keep *) always_ff @(posedge core_clk) begin
    top_rst_n <= core_synced_n;
  end

  for (genvar k = 0; k < CHAINS; k++) begin : g_tile
    (* keep *) always_ff @(posedge core_clk) begin
      tile_rst_n[k] <= core_synced_n;
    end
  end

  // fabric reset seen by the core end of the handshake
  txdfe_reset_sync u_fabric_to_core (
    .clk(core_clk),
    .arst_n(ahb_hresetn),
    .test_mode(test_mode),
    .rst_n(fabric_ready)
  );

  // core reset seen by the fabric, caught even when the pulse is shorter than a fabric cycle
  txdfe_reset_sync u_core_to_fabric (
    .clk(ahb_hclk),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_ready)
  );

endmodule
