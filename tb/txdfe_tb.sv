`timescale 1ns/1ps

module txdfe_tb;

  import txdfe_pkg::*;

  // row flags, shared with model/gen_vectors.py
  localparam int ROW_VALID = 1 << 0;
  localparam int ROW_LAST = 1 << 1;
  localparam int ROW_RESET = 1 << 2;
  localparam int ROW_REPLICATED = 1 << 3;
  localparam int ROW_TREADY = 1 << 4;
  localparam int ROW_CHECK_TREADY = 1 << 5;
  localparam int ROW_CHECK_DAC = 1 << 6;
  localparam int ROW_SYNC_ECHO = 1 << 7;
  localparam int ROW_SYNC_ZERO = 1 << 8;
  localparam int ROW_SUSTAINED = 1 << 9;
  localparam int ROW_PROBE = 1 << 10;

  localparam real HCLK_PERIOD = 3.333;
  localparam logic [15:0] ADDR_CAPTURE_MEM = 16'h8000;
  localparam logic [9:0] IDLE_PAIR = {IDLE_CODE, IDLE_CODE};
  localparam int MAX_REPORTS = 20;

  // clocks

  real core_period = 1.111;
  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // the fabric clock starts off the core grid, so the crossing sees a drifting phase
  initial begin
    #0.77;
    forever #(HCLK_PERIOD / 2.0) ahb_hclk = ~ahb_hclk;
  end

  // design

  logic core_rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [79:0] dac_code;
  logic [23:0] sync_in = '0;
  logic [23:0] sync_out;
  logic ahb_hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [2:0] ahb_hburst = 3'b000;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [16:0] scan_out;

  // a single slave, so its HREADYOUT is the bus HREADY
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // results

  string test_name = "workload";
  int cycle = -1;
  int slowest_access = 0;
  int errors = 0;
  int accesses = 0;
  int checked_codes = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("mismatch at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endtask

  task automatic finish();
    $display("summary: test %s, %0d rows, %0d DAC words and %0d accesses checked, %0d mismatches",
             test_name, rows_flags.size(), checked_codes, accesses, errors);
    if (slowest_access > 0)
      $display("summary: the slowest timed access took %0d core cycles", slowest_access);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #4_000_000;
    $display("watchdog: test %s still running after 4 ms", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // AHB master

  bit bus_busy = 1'b0;

  task automatic bus_take();
    while (bus_busy)
      @(negedge ahb_hclk);
    bus_busy = 1'b1;
  endtask

  task automatic bus_give();
    bus_busy = 1'b0;
  endtask

  task automatic ahb_start(input bit write, input logic [2:0] size, input logic [15:0] address,
                           input logic [1:0] trans = 2'b10);
    @(negedge ahb_hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = trans;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge ahb_hclk);
  endtask

  task automatic ahb_finish(input logic [31:0] wdata, output logic resp, output logic [31:0] rdata);
    bit first_error = 1'b0;
    int waits = 0;
    @(negedge ahb_hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    forever begin
      #0.1;
      if (ahb_hreadyout)
        break;
      if (ahb_hresp)
        first_error = 1'b1;
      else if (first_error)
        fail("HRESP fell between the two cycles of an ERROR response");
      waits++;
      if (waits > 300) begin
        fail($sformatf("no response to the access of %h after 300 fabric cycles", ahb_haddr));
        finish();
      end
      @(negedge ahb_hclk);
    end
    resp = ahb_hresp;
    rdata = ahb_hrdata;
    if (resp && !first_error)
      fail($sformatf("ERROR at %h without its first cycle (HREADYOUT low with HRESP high)", ahb_haddr));
    if (!resp && first_error)
      fail($sformatf("OKAY at %h after an ERROR first cycle", ahb_haddr));
    @(posedge ahb_hclk);
  endtask

  task automatic ahb_access(input bit write, input logic [2:0] size, input logic [15:0] address,
                            input logic [31:0] wdata, output logic resp, output logic [31:0] rdata);
    bus_take();
    ahb_start(write, size, address);
    ahb_finish(wdata, resp, rdata);
    bus_give();
    accesses++;
    if ((write || resp) && rdata != 0)
      fail($sformatf("HRDATA is %h on a %s that ended with %s", rdata, write ? "write" : "read", resp ? "ERROR" : "OKAY"));
  endtask

  // expected response: 0 OKAY, 1 ERROR, 2 either
  task automatic expect_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                               input int resp_expected, input logic [31:0] rdata_expected = 0,
                               input logic [31:0] mask = 0, input logic [2:0] size = 3'b010);
    logic resp;
    logic [31:0] rdata;
    ahb_access(write, size, address, wdata, resp, rdata);
    if (resp_expected != 2 && resp != resp_expected[0])
      fail($sformatf("%s %h (size %0d, data %h): expected %s, got %s", write ? "write" : "read", address, size, wdata,
                     resp_expected ? "ERROR" : "OKAY", resp ? "ERROR" : "OKAY"));
    else if (!write && !resp && ((rdata ^ rdata_expected) & mask) != 0)
      fail($sformatf("read %h: expected %h (mask %h), got %h", address, rdata_expected, mask, rdata));
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    expect_access(1'b1, address, data, 0);
  endtask

  task automatic write_error(input logic [15:0] address, input logic [31:0] data, input logic [2:0] size = 3'b010);
    expect_access(1'b1, address, data, 1, 0, 0, size);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    expect_access(1'b0, address, 0, 0, value, mask);
  endtask

  task automatic read_error(input logic [15:0] address, input logic [2:0] size = 3'b010);
    expect_access(1'b0, address, 0, 1, 0, 0, size);
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] value);
    logic resp;
    ahb_access(1'b0, 3'b010, address, 0, resp, value);
    if (resp)
      fail($sformatf("read %h: expected OKAY, got ERROR", address));
  endtask

  // vectors

  int taps_of_vectors = 0;
  int table_banks = 0;

  logic [15:0] rows_flags[$];
  logic [23:0] rows_sync[$];
  logic [255:0] rows_data[$];
  logic [79:0] rows_dac[$];

  typedef struct {
    bit preload;
    int start;
    int deadline;
    bit write;
    logic [2:0] size;
    logic [15:0] address;
    logic [31:0] data;
    int resp;
    logic [31:0] rdata;
    logic [31:0] mask;
  } op_t;

  op_t ops[$];
  logic [31:0] capture_words[$];
  int window_first = -1;
  logic [63:0] window_words[$];
  logic [15:0] probe_address;
  logic [31:0] probe_sample;
  logic [31:0] probe_gains[$];
  logic [9:0] probe_pairs[$];

  function automatic op_t parse_access(input string line, input bit preload);
    op_t op;
    int write;
    int size;
    int resp;
    int fields;
    op.preload = preload;
    op.start = 0;
    op.deadline = 0;
    if (preload)
      fields = $sscanf(line, "p %d %d %h %h %d %h %h", write, size, op.address, op.data, resp, op.rdata, op.mask);
    else
      fields = $sscanf(line, "o %h %h %d %d %h %h %d %h %h", op.start, op.deadline, write, size, op.address, op.data,
                       resp, op.rdata, op.mask) - 2;
    if (fields != 7)
      $display("vectors: cannot read the line '%s'", line);
    op.write = write[0];
    op.size = size[2:0];
    op.resp = resp;
    return op;
  endfunction

  task automatic load_vectors(input string path);
    int file;
    string line;
    logic [15:0] flags;
    logic [23:0] sync;
    logic [255:0] data;
    logic [79:0] dac;
    logic [31:0] word;
    logic [63:0] wide;
    int cycle_of_word;
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish();
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "/")
        continue;
      case (line[0])
        "t": begin
          if (line.substr(0, 5) == "tables")
            void'($sscanf(line, "tables %d", table_banks));
          else
            void'($sscanf(line, "taps %d", taps_of_vectors));
        end
        "s": begin
          if (line.substr(0, 5) != "shadow")
            fail($sformatf("%s: unknown line '%s'", path, line));
          else if (table_banks < 2)
            break;
        end
        "p": ops.push_back(parse_access(line, 1'b1));
        "o": ops.push_back(parse_access(line, 1'b0));
        "c": begin
          void'($sscanf(line, "c %h %h %h %h", flags, sync, data, dac));
          if (flags & ROW_REPLICATED)
            data = {8{data[31:0]}};
          rows_flags.push_back(flags);
          rows_sync.push_back(sync);
          rows_data.push_back(data);
          rows_dac.push_back(dac);
        end
        "r": begin
          void'($sscanf(line, "r %h %h %h", count, flags, sync));
          for (int step = 0; step < count; step++) begin
            rows_flags.push_back(flags);
            rows_sync.push_back({sync[23], 15'(sync[22:8] + 15'(step)), sync[7:0]});
            rows_data.push_back('0);
            rows_dac.push_back('0);
          end
        end
        "m": begin
          void'($sscanf(line, "m %h", word));
          capture_words.push_back(word);
        end
        "w": begin
          void'($sscanf(line, "w %h %h", cycle_of_word, wide));
          if (window_first < 0)
            window_first = cycle_of_word;
          window_words.push_back(wide);
        end
        "g": begin
          void'($sscanf(line, "g %h %h %h %h", probe_address, word, probe_sample, dac[9:0]));
          probe_gains.push_back(word);
          probe_pairs.push_back(dac[9:0]);
        end
        default: fail($sformatf("%s: unknown line '%s'", path, line));
      endcase
    end
    $fclose(file);
  endtask

  // reset of both domains, and the release timing of TREADY

  task automatic reset_all();
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (16) @(negedge core_clk);
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    check_tready_release("initial reset");
    repeat (30) @(negedge core_clk);
  endtask

  // called at the negedge where core_rst_n was released; TREADY rises after the fourth edge
  task automatic check_tready_release(input string what);
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(negedge core_clk);
      if (s_axis_tready != (edge_count == 4))
        fail($sformatf("%s: TREADY is %b after edge %0d of the release, expected %b", what, s_axis_tready,
                       edge_count, edge_count == 4));
    end
  endtask

  task automatic run_preload();
    foreach (ops[index])
      if (ops[index].preload)
        run_op(ops[index]);
  endtask

  // timeline

  int ops_left = 0;
  int accepted_in_window = 0;
  int window_cycles = 0;
  int probe_edge = -1;
  logic [79:0] probe_codes;
  int probe_latency[CHAINS];
  int largest_latency = 0;
  int probes_measured = 0;

  task automatic run_op(input op_t op);
    expect_access(op.write, op.address, op.data, op.resp, op.rdata, op.mask, op.size);
  endtask

  task automatic op_thread();
    int issued;
    foreach (ops[index]) begin
      if (ops[index].preload)
        continue;
      while (cycle < ops[index].start)
        @(negedge core_clk);
      issued = cycle;
      run_op(ops[index]);
      if (cycle - issued > slowest_access)
        slowest_access = cycle - issued;
      if (cycle > ops[index].deadline)
        fail($sformatf("the access to %h of cycle %0d ended at cycle %0d, after its deadline %0d; the vectors assume it",
                       ops[index].address, ops[index].start, cycle, ops[index].deadline));
      ops_left--;
    end
  endtask

  task automatic drive_row(input int n);
    logic [15:0] flags;
    flags = rows_flags[n];
    core_rst_n = !(flags & ROW_RESET);
    s_axis_tvalid = (flags & ROW_VALID) != 0;
    s_axis_tlast = (flags & ROW_LAST) != 0;
    s_axis_tdata = rows_data[n];
    sync_in = rows_sync[n];
  endtask

  task automatic check_row(input int n, input bit ready_before);
    logic [15:0] flags;
    logic [9:0] want;
    logic [9:0] got;
    flags = rows_flags[n];
    if ((flags & ROW_CHECK_TREADY) && s_axis_tready != ((flags & ROW_TREADY) != 0))
      fail($sformatf("edge %0d: TREADY expected %b, got %b", n, (flags & ROW_TREADY) != 0, s_axis_tready));
    if ((flags & ROW_SYNC_ECHO) && sync_out != rows_sync[n])
      fail($sformatf("edge %0d: sync_out expected %h, got %h", n, rows_sync[n], sync_out));
    if ((flags & ROW_SYNC_ZERO) && sync_out != 0)
      fail($sformatf("edge %0d: sync_out expected 0 in reset, got %h", n, sync_out));
    if (flags & ROW_CHECK_DAC) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        want = rows_dac[n][10*chain +: 10];
        got = dac_code[10*chain +: 10];
        checked_codes++;
        if (want !== got)
          fail($sformatf("edge %0d chain %0d: DAC code expected I %0d Q %0d, got I %0d Q %0d", n, chain,
                         want[4:0], want[9:5], got[4:0], got[9:5]));
      end
    end

    // throughput and latency, measured at the pins
    if (flags & ROW_SUSTAINED) begin
      window_cycles++;
      if ((flags & ROW_VALID) && ready_before)
        accepted_in_window++;
    end
    if ((flags & ROW_PROBE) && (flags & ROW_VALID) && ready_before) begin
      probe_edge = n;
      probe_codes = dac_code;
      for (int chain = 0; chain < CHAINS; chain++)
        probe_latency[chain] = -1;
    end else if (probe_edge >= 0) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (probe_latency[chain] < 0 && dac_code[10*chain +: 10] != probe_codes[10*chain +: 10])
          probe_latency[chain] = n - probe_edge;
      if (n - probe_edge >= 24)
        close_probe();
    end
  endtask

  task automatic close_probe();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (probe_latency[chain] != probe_latency[0])
        fail($sformatf("the beat accepted at edge %0d reached chain %0d after %0d edges and chain 0 after %0d",
                       probe_edge, chain, probe_latency[chain], probe_latency[0]));
      if (probe_latency[chain] < 0)
        fail($sformatf("the beat accepted at edge %0d never changed the code of chain %0d", probe_edge, chain));
    end
    $display("latency: beat accepted at edge %0d, codes changed %0d edges later in every chain", probe_edge,
             probe_latency[0]);
    if (probe_latency[0] > largest_latency)
      largest_latency = probe_latency[0];
    probes_measured++;
    probe_edge = -1;
  endtask

  task automatic play();
    bit ready_before;
    ops_left = 0;
    foreach (ops[index])
      if (!ops[index].preload)
        ops_left++;
    fork
      op_thread();
    join_none
    for (int n = 0; n < rows_flags.size(); n++) begin
      @(negedge core_clk);
      if (n > 0)
        check_row(n - 1, ready_before);
      ready_before = s_axis_tready;
      cycle = n;
      drive_row(n);
    end
    @(negedge core_clk);
    check_row(rows_flags.size() - 1, ready_before);
    cycle = rows_flags.size();
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    sync_in = '0;
    core_rst_n = 1'b1;
    while (ops_left > 0)
      @(negedge core_clk);
    if (probe_edge >= 0)
      close_probe();
  endtask

  int first_table_op = -1;

  function automatic int tables_from();
    return first_table_op < 0 ? ops.size() : first_table_op;
  endfunction

  task automatic vector_test(input string name);
    int taps;
    logic [31:0] value;
    load_vectors({"tests/cases/", name, ".vec"});
    if (table_banks > 0) begin
      first_table_op = ops.size();
      load_vectors("tests/cases/tables.vec");
    end
    reset_all();
    read_value(ADDR_CONFIG, value);
    taps = value;
    if (taps != taps_of_vectors) begin
      fail($sformatf("CONFIG gives TAPS %0d, the vectors were made for %0d: run python3 model/gen_vectors.py", taps,
                     taps_of_vectors));
      finish();
    end
    // the tables' lines come last in the queue, but are loaded first
    foreach (ops[index])
      if (ops[index].preload && index >= tables_from())
        run_op(ops[index]);
    foreach (ops[index])
      if (ops[index].preload && index < tables_from())
        run_op(ops[index]);
    repeat (40) @(negedge core_clk);
    play();
  endtask

  // capture read-back

  // both words of each sample whose SRAM address has at most one bit set or at most one bit clear, in every SRAM,
  // which drives every address bit both ways in 288 of the 4,096 reads
  task automatic read_capture_all();
    logic [31:0] value;
    int words;
    int ones;
    words = 0;
    for (int index = 0; index < capture_words.size(); index++) begin
      ones = $countones(8'(index / 2));
      if (ones > 1 && ones < 7)
        continue;
      read_value(ADDR_CAPTURE_MEM + 16'(4 * index), value);
      words++;
      if (value !== capture_words[index])
        fail($sformatf("capture word %0d (sample %0d, %s): expected %h, got %h", index, index / 2,
                       index % 2 ? "output" : "input", capture_words[index], value));
    end
    $display("capture: %0d of %0d words read back", words, capture_words.size());
  endtask

  task automatic read_capture_window();
    logic [31:0] value;
    logic [31:0] time_stamp;
    int strobe_row = -1;
    int first;
    logic [63:0] expected;
    read_value(ADDR_CAPTURE_TIME, time_stamp);
    foreach (rows_sync[index])
      if (rows_sync[index][22:8] == time_stamp[14:0] && strobe_row < 0)
        strobe_row = index;
    first = strobe_row + 5;
    if (strobe_row < 0 || first < window_first || first + 2047 >= window_first + window_words.size()) begin
      fail($sformatf("CAPTURE_TIME %h puts the first sample at edge %0d, outside the words the model gave", time_stamp,
                     first));
      return;
    end
    $display("capture: CAPTURE_TIME %h, first sample leaves the pins at edge %0d", time_stamp, first);
    for (int sample = 0; sample < 2048; sample++) begin
      if (sample >= 48 && sample < 2000 && sample % 61 != 0)
        continue;
      expected = window_words[first + sample - window_first];
      for (int half = 0; half < 2; half++) begin
        read_value(ADDR_CAPTURE_MEM + 16'(8 * sample + 4 * half), value);
        if (value !== expected[32*half +: 32])
          fail($sformatf("capture sample %0d %s: expected %h, got %h", sample, half ? "output" : "input",
                         expected[32*half +: 32], value));
      end
    end
  endtask

  // directed parts of the vector runs

  // either response is allowed right after a core reset; the register must agree with it
  task automatic access_at_core_release(input int release_row);
    logic resp;
    logic [31:0] rdata;
    while (cycle < release_row)
      @(negedge core_clk);
    ahb_access(1'b1, 3'b010, ADDR_CAPTURE, 32'h0B, resp, rdata);
    $display("core reset: the write at the release ended with %s", resp ? "ERROR" : "OKAY");
    while (cycle < release_row + 150)
      @(negedge core_clk);
    read_expect(ADDR_CAPTURE, resp ? 32'h0 : 32'h0B);
  endtask

  task automatic fabric_reset_during_access(input int from_row);
    logic resp;
    logic [31:0] rdata;
    while (cycle < from_row)
      @(negedge core_clk);
    bus_take();

    // reset while a CAPTURE write waits for the core side
    ahb_start(1'b1, 3'b010, ADDR_CAPTURE);
    @(negedge ahb_hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0A;
    #0.1;
    if (ahb_hreadyout)
      fail("the CAPTURE write completed with no wait state, so the fabric reset did not meet it");
    ahb_hresetn = 1'b0;
    repeat (4) begin
      @(negedge ahb_hclk);
      #0.1;
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("in fabric reset HREADYOUT is %b and HRESP %b, expected 1 and 0", ahb_hreadyout, ahb_hresp));
    end

    // a transfer in the first cycle after the release
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ADDR_CAPTURE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    @(posedge ahb_hclk);
    ahb_finish(0, resp, rdata);
    accesses++;
    if (resp)
      fail("the first read after the fabric reset ended with ERROR");
    else if (rdata != 32'h0A && rdata != 32'h0)
      fail($sformatf("CAPTURE after the fabric reset reads %h, expected 0000000a or 00000000", rdata));
    $display("fabric reset: the pending write %s executed", rdata == 32'h0A ? "was" : "was not");

    // reset while idle, then a write in the first cycle after
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b0;
    repeat (3) @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ADDR_CAPTURE;
    ahb_hwrite = 1'b1;
    @(posedge ahb_hclk);
    ahb_finish(32'h0C, resp, rdata);
    accesses++;
    if (resp)
      fail("the first write after the fabric reset ended with ERROR");
    bus_give();
    read_expect(ADDR_CAPTURE, 32'h0C);
  endtask

  // AHB errors and register behaviour

  task automatic errors_test();
    logic [2:0] sizes[3] = '{3'b000, 3'b001, 3'b011};
    logic [15:0] unmapped[12] = '{16'h001C, 16'h0020, 16'h0100, 16'h0FFC, 16'h1800, 16'h1FFC, 16'h2800, 16'h3000,
                                  16'h4000, 16'h7FFC, 16'hC000, 16'hFFFC};
    logic [31:0] value;
    logic resp;
    logic [31:0] rdata;
    reset_all();
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_CONFIG, TAPS);
    read_expect(ADDR_STREAM, 1);
    read_expect(ADDR_STATUS, 0);
    read_expect(ADDR_SWAP, 0);
    read_expect(ADDR_CAPTURE, 0);
    read_expect(ADDR_CAPTURE_TIME, 0);

    // sizes other than word
    foreach (sizes[index]) begin
      write_error(ADDR_STREAM, 3, sizes[index]);
      read_error(ADDR_STREAM, sizes[index]);
      read_error(ADDR_ID, sizes[index]);
    end
    read_expect(ADDR_STREAM, 1);

    // unmapped, read-only and write-only addresses
    foreach (unmapped[index]) begin
      read_error(unmapped[index]);
      write_error(unmapped[index], 32'h1);
    end
    read_error(16'h1000);
    read_error(16'h17FC);
    read_error(16'h2000);
    read_error(16'h27FC);
    write_error(ADDR_ID, 32'h1);
    write_error(ADDR_CONFIG, 32'h3);
    write_error(ADDR_CAPTURE_TIME, 32'h1);
    write_error(ADDR_CAPTURE_MEM, 32'h1);
    write_error(16'hBFFC, 32'h1);
    for (int tap = TAPS; tap < 4; tap++)
      write_error(16'h1000 | 16'(tap << 6), 32'h400);
    write_ok(16'h1000 | 16'((TAPS - 1) << 6) | 16'h73C, 32'h400);
    write_ok(16'h27FC, 32'h00);
    read_expect(ADDR_STREAM, 1);
    read_expect(ADDR_STATUS, 0);

    // register fields
    write_ok(ADDR_STREAM, 2);
    read_expect(ADDR_STREAM, 2);
    write_ok(ADDR_STREAM, 32'hFFFF_FFF7);
    read_expect(ADDR_STREAM, 3);
    write_ok(ADDR_STREAM, 0);
    read_expect(ADDR_STREAM, 1);
    write_ok(ADDR_STREAM, 4);
    read_expect(ADDR_STREAM, 1);
    write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDR_STATUS, 0);
    write_ok(ADDR_CAPTURE, 32'h0F);
    read_expect(ADDR_CAPTURE, 32'h0F);
    write_ok(ADDR_CAPTURE, 32'hFFFF_FFC6);
    read_expect(ADDR_CAPTURE, 32'h06);
    expect_access(1'b0, ADDR_CAPTURE_MEM, 0, 0);
    expect_access(1'b0, 16'hBFFC, 0, 0);

    // swap and capture commands that are refused
    write_error(ADDR_SWAP, 32'h200);
    write_error(ADDR_CAPTURE, 32'h20);
    write_ok(ADDR_SWAP, 32'h1A5);
    read_expect(ADDR_SWAP, 32'h1_01A5);
    read_expect(ADDR_STATUS, 32'h2, 32'hFF1E);
    write_error(ADDR_SWAP, 32'h0FF);
    write_error(16'h1000, 32'h1);
    write_ok(ADDR_SWAP, 32'h200);
    read_expect(ADDR_SWAP, 32'h0, 32'h1_0000);
    read_expect(ADDR_STATUS, 32'h0, 32'hFF1E);
    write_ok(ADDR_SWAP, 32'h0C3);
    repeat (20) @(negedge core_clk);
    read_expect(ADDR_SWAP, 32'h0C3);
    read_expect(ADDR_STATUS, 32'hC300, 32'hFF1E);
    write_ok(ADDR_CAPTURE, 32'h1C);
    read_expect(ADDR_STATUS, 32'h4, 32'h1E);
    write_error(ADDR_CAPTURE, 32'h0C);
    write_error(ADDR_CAPTURE, 32'h1C);
    read_error(ADDR_CAPTURE_MEM);
    write_ok(ADDR_CAPTURE, 32'h20);
    read_expect(ADDR_CAPTURE, 32'h0C);
    write_error(ADDR_CAPTURE, 32'h20);

    // IDLE and BUSY get a zero-wait OKAY and do nothing
    bus_take();
    for (int trans = 0; trans < 2; trans++) begin
      ahb_start(1'b1, 3'b010, ADDR_STREAM, 2'(trans));
      @(negedge ahb_hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = 32'h3;
      #0.1;
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("%s transfer: HREADYOUT %b HRESP %b, expected a zero-wait OKAY", trans ? "BUSY" : "IDLE",
                       ahb_hreadyout, ahb_hresp));
      @(posedge ahb_hclk);
    end

    // a transfer that does not select the slave
    @(negedge ahb_hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr = ADDR_STREAM;
    ahb_hwrite = 1'b1;
    @(negedge ahb_hclk);
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h3;
    #0.1;
    if (!ahb_hreadyout || ahb_hresp)
      fail("an unselected transfer was answered");
    bus_give();
    read_expect(ADDR_STREAM, 1);

    // back to back: a write and a read in consecutive address phases
    bus_take();
    ahb_start(1'b1, 3'b010, ADDR_STREAM);
    @(negedge ahb_hclk);
    ahb_htrans = 2'b10;
    ahb_haddr = ADDR_STREAM;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h2;
    forever begin
      #0.1;
      if (ahb_hreadyout)
        break;
      @(negedge ahb_hclk);
    end
    if (ahb_hresp)
      fail("the first of two back-to-back transfers ended with ERROR");
    @(posedge ahb_hclk);
    ahb_finish(0, resp, rdata);
    accesses += 2;
    if (resp || rdata != 2)
      fail($sformatf("the read right behind a STREAM write gave %s %h, expected OKAY 00000002", resp ? "ERROR" : "OKAY",
                     rdata));
    bus_give();
    read_value(ADDR_STATUS, value);
    $display("errors: STATUS ends as %h", value);
  endtask

  // a core reset while an AHB request waits must end it with ERROR, and the request must not run later

  task automatic core_reset_during_access(input real offset, input real width);
    logic resp;
    logic [31:0] rdata;
    bit low_seen = 1'b0;
    bus_take();
    ahb_start(1'b1, 3'b010, ADDR_STREAM);
    fork
      ahb_finish(32'h3, resp, rdata);
      begin
        #(0.2 + offset);
        core_rst_n = 1'b0;
        #(width);
        core_rst_n = 1'b1;
        repeat (8) begin
          @(negedge core_clk);
          if (!s_axis_tready)
            low_seen = 1'b1;
        end
        if (!low_seen)
          fail($sformatf("TREADY stayed high after a %0.2f ns core reset", width));
      end
    join
    bus_give();
    accesses++;
    if (!resp)
      fail($sformatf("a STREAM write pending when a %0.2f ns core reset came ended with OKAY", width));
    while (!s_axis_tready) @(negedge core_clk);
    repeat (30) @(negedge core_clk);
    read_expect(ADDR_STREAM, 1);
    read_expect(ADDR_STATUS, 0);
  endtask

  task automatic short_reset_test();
    reset_all();
    for (int step = 0; step < 10; step++)
      core_reset_during_access(0.41 * step, 0.3);
    for (int step = 0; step < 3; step++)
      core_reset_during_access(1.1 * step, 25.0);

    // an access while the core domain is held in reset, and TREADY at the release
    core_rst_n = 1'b0;
    repeat (20) @(negedge core_clk);
    if (s_axis_tready || dac_code != {CHAINS{IDLE_PAIR}} || sync_out != 0)
      fail("in core reset TREADY, the DAC codes or sync_out are not at their reset values");
    write_error(ADDR_STREAM, 32'h2);
    read_error(ADDR_ID);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    check_tready_release("core reset");
    repeat (30) @(negedge core_clk);
    read_expect(ADDR_STREAM, 1);
  endtask

  // requests that meet the frame strobe, where either order is allowed but the outcome must follow it

  // the strobe rises at a falling edge, since a pulse raised just after a rising edge would be seen by none
  task automatic strobe_after(input int edges);
    repeat (edges + 1) @(negedge core_clk);
    sync_in[23] = 1'b1;
    @(negedge core_clk);
    sync_in[23] = 1'b0;
  endtask

  task automatic collide_test();
    logic resp;
    logic [31:0] rdata;
    logic [31:0] status;
    logic [7:0] banks;
    int outcomes[2];
    reset_all();
    sync_in = '0;

    // cancel against the strobe
    outcomes = '{0, 0};
    for (int delay = 0; delay < 24; delay++) begin
      read_value(ADDR_STATUS, status);
      banks = status[15:8];
      write_ok(ADDR_SWAP, 32'h101);
      fork
        ahb_access(1'b1, 3'b010, ADDR_SWAP, 32'h200, resp, rdata);
        strobe_after(delay);
      join
      repeat (8) @(negedge core_clk);
      read_value(ADDR_STATUS, status);
      outcomes[resp]++;
      if (status[1])
        fail($sformatf("cancel with the strobe %0d edges after it: the swap is still pending", delay));
      if (status[8] != (banks[0] ^ resp))
        fail($sformatf("cancel with the strobe %0d edges after it ended with %s, but tile 0 %s its bank", delay,
                       resp ? "ERROR" : "OKAY", status[8] != banks[0] ? "exchanged" : "kept"));
    end
    $display("cancel against the strobe: %0d cancelled, %0d swapped", outcomes[0], outcomes[1]);

    // swap command against the strobe
    outcomes = '{0, 0};
    for (int delay = 0; delay < 24; delay++) begin
      read_value(ADDR_STATUS, status);
      banks = status[15:8];
      fork
        ahb_access(1'b1, 3'b010, ADDR_SWAP, 32'h102, resp, rdata);
        strobe_after(delay);
      join
      repeat (8) @(negedge core_clk);
      if (resp)
        fail("a swap command with none pending ended with ERROR");
      read_value(ADDR_STATUS, status);
      outcomes[status[1]]++;
      if (status[1] == (status[9] != banks[1]))
        fail($sformatf("swap command with the strobe %0d edges after it: pending %b, tile 1 bank %b, was %b", delay,
                       status[1], status[9], banks[1]));
      if (status[1])
        write_ok(ADDR_SWAP, 32'h200);
    end
    $display("swap command against the strobe: %0d swapped, %0d left pending", outcomes[0], outcomes[1]);

    // disarm against the strobe
    outcomes = '{0, 0};
    for (int delay = 0; delay < 16; delay++) begin
      write_ok(ADDR_CAPTURE, 32'h18 | 32'(delay % 8));
      fork
        ahb_access(1'b1, 3'b010, ADDR_CAPTURE, 32'h20, resp, rdata);
        strobe_after(delay);
      join
      repeat (8) @(negedge core_clk);
      read_value(ADDR_STATUS, status);
      outcomes[resp]++;
      if (status[2])
        fail($sformatf("disarm with the strobe %0d edges after it: the capture is still armed", delay));
      if ((status[3] || status[4]) != resp)
        fail($sformatf("disarm with the strobe %0d edges after it ended with %s, but the capture %s", delay,
                       resp ? "ERROR" : "OKAY", status[3] || status[4] ? "ran" : "did not run"));

      // a short core reset ends the running capture, in place of the 2,048 cycles it would take
      if (status[3]) begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (2) @(negedge core_clk);
        core_rst_n = 1'b1;
        check_tready_release("core reset during a capture");
        repeat (12) @(negedge core_clk);
        read_expect(ADDR_STATUS, 32'h0);
        read_expect(ADDR_CAPTURE, 32'h0);
      end
    end
    $display("disarm against the strobe: %0d disarmed, %0d captured", outcomes[0], outcomes[1]);

    gain_write_sweep();
  endtask

  // one beat on chain 0 after an idle stream, whose code tells which gain the active bank holds
  task automatic bank_probe(input int gain, input string what);
    @(negedge core_clk);
    if (!s_axis_tready)
      fail("TREADY is low before a bank probe");
    s_axis_tdata = {224'd0, probe_sample};
    s_axis_tvalid = 1'b1;
    s_axis_tlast = 1'b1;
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    repeat (11) @(negedge core_clk);
    if (dac_code[9:0] !== IDLE_PAIR)
      fail($sformatf("%s: chain 0 left the idle code before its probe, with I %0d Q %0d", what, dac_code[4:0],
                     dac_code[9:5]));
    @(negedge core_clk);
    if (dac_code[9:0] !== probe_pairs[gain])
      fail($sformatf("%s: the probe gave I %0d Q %0d, expected I %0d Q %0d of gain %h", what, dac_code[4:0],
                     dac_code[9:5], probe_pairs[gain][4:0], probe_pairs[gain][9:5], probe_gains[gain]));

    // a transmit pause clears the modulator for the next probe
    sync_in[0] = 1'b0;
    repeat (6) @(negedge core_clk);
    sync_in[0] = 1'b1;
    repeat (6) @(negedge core_clk);
  endtask

  // a gain write against the strobe of a waiting swap of tile 0 must end with ERROR until the banks are exchanged,
  // and once OKAY it must reach the new shadow bank and never the one that went live
  task automatic gain_write_sweep();
    logic resp;
    logic [31:0] rdata;
    int live;
    int shadow;
    int written;
    int outcomes[2];
    string order = "";
    load_vectors("tests/cases/collide.vec");
    if (probe_gains.size() != 3) begin
      fail("tests/cases/collide.vec does not give three probe gains");
      return;
    end
    run_preload();
    sync_in[0] = 1'b1;

    // the same gain in both banks of tile 0
    write_ok(probe_address, probe_gains[0]);
    write_ok(ADDR_SWAP, 32'h001);
    repeat (6) @(negedge core_clk);
    write_ok(probe_address, probe_gains[0]);
    live = 0;
    shadow = 0;
    bank_probe(live, "before the sweep");

    // the immediate swap after each step is refused if the strobe left the swap pending
    outcomes = '{0, 0};
    for (int delay = 0; delay < 16; delay++) begin
      // a gain that neither bank holds, so the probes show where it landed
      written = live == shadow ? (live + 1) % 3 : 3 - live - shadow;
      write_ok(ADDR_SWAP, 32'h101);
      fork
        ahb_access(1'b1, 3'b010, probe_address, probe_gains[written], resp, rdata);
        strobe_after(delay);
      join
      outcomes[resp]++;
      order = {order, resp ? "E" : "O"};
      repeat (8) @(negedge core_clk);
      {live, shadow} = {shadow, live};
      if (!resp)
        shadow = written;
      bank_probe(live, $sformatf("gain write with the strobe %0d edges after it, %s, the bank that went live", delay,
                                 resp ? "ERROR" : "OKAY"));
      write_ok(ADDR_SWAP, 32'h001);
      repeat (6) @(negedge core_clk);
      {live, shadow} = {shadow, live};
      bank_probe(live, $sformatf("gain write with the strobe %0d edges after it, %s, the new shadow bank", delay,
                                 resp ? "ERROR" : "OKAY"));
    end
    $display("gain write against the strobe of a waiting swap: %0d refused, %0d accepted (%s by delay)", outcomes[1],
             outcomes[0], order);
  endtask

  // runs

  initial begin
    int release_row;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload", "swap", "capture", "capture_chains", "core_reset", "fabric_reset", "fifo", "txen": begin
        fork
          vector_test(test_name);
          if (test_name == "core_reset")
            access_at_core_release(360);
          if (test_name == "fabric_reset")
            fabric_reset_during_access(200);
        join
        if (test_name == "workload") begin
          if (window_cycles == 0 || probes_measured == 0)
            fail("the workload has no sustained window or no latency probe");
          else begin
            $display("FIGURE samples_per_cycle %0.3f", 8.0 * accepted_in_window / window_cycles);
            $display("FIGURE latency_cycles %0d", largest_latency);
          end
        end
        if (test_name == "capture")
          read_capture_all();
      end
      "capture_now": begin
        vector_test(test_name);
        read_capture_window();
      end
      "errors": errors_test();
      "short_reset": short_reset_test();
      "collide": collide_test();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
