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
  // the core reset clears core_synced_n at any instant against core_clk, so these registers and the TREADY register
  // may split on the edge after the assertion; that is harmless by construction, because core_synced_n stays low
  // until the second edge after the release, so every one of them is low from the second edge after the assertion,
  // each unit takes one of them and enters reset whole, and all leave it at one edge, since the release is clocked
  (* keep *) always_ff @(posedge core_clk) begin
    top_rst_n <= core_synced_n;
  end

  for (genvar k = 0; k < CHAINS; k++) begin : g_tile
    (* keep *) always_ff @(posedge core_clk) begin
      tile_rst_n[k] <= core_synced_n;
    end
  end

  // fabric reset seen by the core end of the handshake
  // the fabric reset clears fabric_ready at any instant against core_clk, and the control unit's state register and
  // acknowledge take it together, so they may split on the edge after the assertion; that is harmless by
  // construction, because ahb_hresetn is low for at least one fabric cycle and fabric_ready stays low until the
  // second core edge after its release, so both are cleared from the second edge after the assertion; in the one
  // cycle between, a split of the state register can at most execute the request whose rising edge the core end
  // has already seen, which the interface allows for an access pending at a fabric reset, or repeat a read of the
  // capture memory, which changes nothing
  txdfe_reset_sync u_fabric_to_core (
    .clk(core_clk),
    .arst_n(ahb_hresetn),
    .test_mode(test_mode),
    .rst_n(fabric_ready)
  );

  // core reset seen by the fabric, caught even when the pulse is shorter than a fabric cycle
  logic core_to_fabric_n;

  txdfe_reset_sync u_core_to_fabric (
    .clk(ahb_hclk),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_to_fabric_n)
  );

  // the core reset clears the synchronizer's second stage at any instant against ahb_hclk, so one register without
  // a clear takes it, and every register of the AHB slave acts on that one sample; a pulse shorter than a fabric
  // cycle is still seen, because the second stage stays low until the second edge after the release
  always_ff @(posedge ahb_hclk) begin
    core_ready <= core_to_fabric_n;
  end

endmodule
