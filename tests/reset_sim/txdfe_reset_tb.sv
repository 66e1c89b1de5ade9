`timescale 1ns/1ps

module txdfe_reset_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real FABRIC_PERIOD = 3.333;
  localparam int RESET_CYCLES = 16;
  localparam int CHECKED_CYCLES = 400;
  localparam int MAX_REPORTS = 20;
  localparam logic [79:0] IDLE_CODES = {16{5'd16}};
  localparam logic [31:0] ID_VALUE = 32'h5458_4446;

  // clocks, the fabric clock off the core grid

  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.77;
    forever #(FABRIC_PERIOD / 2.0) ahb_hclk = ~ahb_hclk;
  end

  // design, every input known from time zero

  logic core_rst_n = 1'b1;
  logic ahb_hresetn = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [79:0] dac_code;
  logic [23:0] sync_in = '0;
  logic [23:0] sync_out;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [16:0] scan_out;

  txdfe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .dac_code(dac_code),
    .sync_in(sync_in),
    .sync_out(sync_out),
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // results

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("reset-sim: at %0.3f ns, %s", $realtime, message);
  endtask

  // each output is checked from the edge after which it is defined: TREADY from the first core edge of the reset,
  // the DAC codes and sync_out from the second, the AHB outputs from the first fabric edge of the fabric reset

  int core_edges = 0;
  int fabric_edges = 0;

  always @(posedge core_clk)
    core_edges <= core_edges + 1;

  always @(posedge ahb_hclk)
    fabric_edges <= fabric_edges + 1;

  task automatic check_known(input string name, input logic [255:0] value, input int width);
    checks++;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        fail($sformatf("%s is %b in bit %0d", name, value[bit_index], bit_index));
        return;
      end
  endtask

  always @(negedge core_clk) begin
    check_known("scan_out", 256'(scan_out), 17);
    if (core_edges >= 1)
      check_known("s_axis_tready", 256'(s_axis_tready), 1);
    if (core_edges >= 2) begin
      check_known("dac_code", 256'(dac_code), 80);
      check_known("sync_out", 256'(sync_out), 24);
      if (dac_code !== IDLE_CODES)
        fail($sformatf("dac_code is %h with every transmit enable low, not the idle code 16 in every rail", dac_code));
    end
    if (fabric_edges >= 1) begin
      check_known("ahb_hreadyout", 256'(ahb_hreadyout), 1);
      check_known("ahb_hresp", 256'(ahb_hresp), 1);
      check_known("ahb_hrdata", 256'(ahb_hrdata), 32);
    end
  end

  // AHB master, one transfer at a time

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic resp, output logic [31:0] rdata);
    int waits = 0;
    @(negedge ahb_hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(negedge ahb_hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1 && waits < 100) begin
      @(negedge ahb_hclk);
      waits++;
    end
    if (waits >= 100)
      fail($sformatf("no response to the access of %h after 100 fabric cycles", address));
    resp = ahb_hresp;
    rdata = ahb_hrdata;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic resp;
    logic [31:0] rdata;
    ahb_transfer(1'b0, address, 0, resp, rdata);
    if (resp !== 1'b0 || rdata !== expected)
      fail($sformatf("read of %h gave HRESP %b and %h, expected OKAY and %h", address, resp, rdata, expected));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data);
    logic resp;
    logic [31:0] rdata;
    ahb_transfer(1'b1, address, data, resp, rdata);
    if (resp !== 1'b0 || rdata !== 32'h0)
      fail($sformatf("write of %h gave HRESP %b and %h, expected OKAY and zero", address, resp, rdata));
  endtask

  // sequence

  // the synchronizer's asynchronous clear needs a falling edge on the pin, ahead of the first clock edge
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);

    // the fabric reset is released in step with HCLK, the core reset at any time
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(negedge core_clk);
      if (s_axis_tready !== (edge_count == 4))
        fail($sformatf("TREADY is %b after edge %0d of the release", s_axis_tready, edge_count));
    end
    repeat (20) @(negedge core_clk);

    expect_read(16'h0000, ID_VALUE);
    expect_write(16'h0008, 32'h2);
    expect_read(16'h0008, 32'h2);

    // a burst through the unwritten tables, which must not reach the DAC pins while transmission is off
    for (int beat = 0; beat < 8; beat++) begin
      @(negedge core_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tlast = beat == 7;
      s_axis_tdata = {8{16'(beat * 4099), 16'(-beat * 3001)}};
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;

    while (core_edges < RESET_CYCLES + CHECKED_CYCLES)
      @(negedge core_clk);
    $display("reset-sim: %0d core edges, %0d output checks, %0d failed", core_edges, checks, errors);
    if (errors == 0) begin
      $display("reset-sim: PASS");
      $finish;
    end
    $fatal(1, "reset-sim: FAIL");
  end

endmodule
