module txdfe_dac_output
  import txdfe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [CHAINS*2*CODE_WIDTH-1:0] tile_codes,
  output logic [CHAINS*2*CODE_WIDTH-1:0] dac_code
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      dac_code <= {2*CHAINS{IDLE_CODE}};
    else
      dac_code <= tile_codes;
  end

endmodule
