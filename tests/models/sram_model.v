// four-state simulation model of the capture SRAM, every word unknown at power-up
module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] words [0:255];
  integer index;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
      words[addr_in] <= wd_in;
    else if (ce_in !== 1'b0 && we_in !== 1'b0)
      // an unknown select, enable or address may have written any word
      for (index = 0; index < 256; index = index + 1)
        words[index] <= {64{1'bx}};

    // the output is only valid in the cycle after a read
    if (ce_in === 1'b1 && ^addr_in !== 1'bx)
      rd_out <= words[addr_in];
    else
      rd_out <= {64{1'bx}};
  end

endmodule
