// edges at which the AHB slave sees a core reset, as the interface states them (sections Resets and ERROR responses):
// from the second ahb_hclk edge after the assertion of core_rst_n until the third edge after its release, with both
// pin edges placed well away from the setup and recovery windows of the fabric edges
// the reset block and the slave run as in the macro, with a core end that never acknowledges
`timescale 1ps / 1ps
module txdfe_reset_edges_tb;
  localparam int CORE_HALF = 555;
  localparam int FABRIC_HALF = 1667;

  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  always #CORE_HALF core_clk = !core_clk;
  always #FABRIC_HALF ahb_hclk = !ahb_hclk;

  logic       core_synced_n;
  logic       top_rst_n;
  logic [7:0] tile_rst_n;
  logic       fabric_ready;
  logic       core_ready;

  txdfe_reset u_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .test_mode(1'b0),
    .core_synced_n(core_synced_n),
    .top_rst_n(top_rst_n),
    .tile_rst_n(tile_rst_n),
    .fabric_ready(fabric_ready),
    .core_ready(core_ready)
  );

  logic        hsel = 1'b0;
  logic [1:0]  htrans = 2'b00;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        request;
  logic [15:2] request_address;
  logic        request_write;
  logic [23:0] request_data;

  txdfe_ahb_slave u_ahb_slave (
    .clk(ahb_hclk),
    .rst_n(ahb_hresetn),
    .core_ready(core_ready),
    .hsel(hsel),
    .haddr(14'h2),
    .htrans(htrans),
    .hwrite(1'b1),
    .hsize(3'b010),
    .hwdata(24'h0),
    .hready(1'b1),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(1'b0),
    .response_error(1'b0),
    .response_data(32'h0)
  );

  int errors = 0;
  int checks = 0;

  task automatic expect_true(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("reset-edges: FAIL %s", what);
    end
  endtask

  // both domains in reset, then the fabric released, with the core reset still asserted
  task automatic start();
    ahb_hresetn = 1'b0;
    core_rst_n = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (4) @(posedge ahb_hclk);
    #100 ahb_hresetn = 1'b1;
    repeat (3) @(posedge ahb_hclk);
  endtask

  // a NONSEQ write whose address phase the slave samples at the next fabric edge, which starts the first ERROR cycle
  // at that edge if the slave refuses it
  task automatic address_phase(output bit refused);
    #100 hsel = 1'b1;
    htrans = 2'b10;
    @(posedge ahb_hclk);
    #10 refused = hresp && !hreadyout;
    #90 hsel = 1'b0;
    htrans = 2'b00;
  endtask

  bit refused;

  initial begin
    // release: core_rst_n rises 1 ns after a fabric edge; address phases sampled at edges 1 to 3 after it are
    // refused, and one sampled at edge 4 is passed on to the core end
    for (int k = 1; k <= 5; k++) begin
      start();
      #1000 core_rst_n = 1'b1;
      repeat (k - 1) @(posedge ahb_hclk);
      address_phase(refused);
      expect_true(refused == (k <= 3), $sformatf("address phase at fabric edge %0d after the release: %s", k,
                                                refused ? "ERROR" : "not refused"));
    end

    // assertion: an access waits for the core end; core_rst_n falls 0.9 ns after a fabric edge f0, the slave still
    // waits at f1, gives the first ERROR cycle at f2 and the second at f3, and lowers its request with the first
    start();
    #100 core_rst_n = 1'b1;
    repeat (8) @(posedge ahb_hclk);
    address_phase(refused);
    repeat (3) @(posedge ahb_hclk);
    expect_true(request && !hreadyout, "the access does not wait for the core end before the assertion");
    #890 core_rst_n = 1'b0;
    @(posedge ahb_hclk);
    #10 expect_true(!hreadyout && !hresp && request, "the slave reacted at the first fabric edge after the assertion");
    @(posedge ahb_hclk);
    #10 expect_true(!hreadyout && hresp && !request, "no first ERROR cycle with the request low at the second edge");
    @(posedge ahb_hclk);
    #10 expect_true(hreadyout && hresp, "no second ERROR cycle at the third edge");

    // a pulse of 0.3 ns between two fabric edges f0 and f1: address phases sampled at f2 and f3 are refused, and one
    // sampled at f4 is passed on
    for (int k = 2; k <= 4; k++) begin
      start();
      #100 core_rst_n = 1'b1;
      repeat (8) @(posedge ahb_hclk);
      #1000 core_rst_n = 1'b0;
      #300 core_rst_n = 1'b1;
      repeat (k - 1) @(posedge ahb_hclk);
      address_phase(refused);
      expect_true(refused == (k <= 3), $sformatf("address phase at fabric edge %0d after a 0.3 ns pulse: %s", k,
                                                refused ? "ERROR" : "not refused"));
    end

    $display("reset-edges: %0d checks, %0d failed", checks, errors);
    $display("reset-edges: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end
endmodule
