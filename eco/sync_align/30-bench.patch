--- a/tb/txdfe_tb.sv
+++ b/tb/txdfe_tb.sv
@@ -16,9 +16,12 @@
   localparam int ROW_SYNC_ZERO = 1 << 8;
   localparam int ROW_SUSTAINED = 1 << 9;
   localparam int ROW_PROBE = 1 << 10;
+  localparam int ROW_CANDIDATE = 1 << 11;
 
   localparam real HCLK_PERIOD = 3.333;
   localparam logic [15:0] ADDR_CAPTURE_MEM = 16'h8000;
+  localparam logic [15:0] ADDR_SYNC = 16'h001C;
+  localparam logic [31:0] CONFIG_VALUE = 32'h10 | TAPS;
   localparam logic [9:0] IDLE_PAIR = {IDLE_CODE, IDLE_CODE};
   localparam int MAX_REPORTS = 20;
 
@@ -199,17 +202,23 @@
   endtask
 
   // expected response: 0 OKAY, 1 ERROR, 2 either
+  task automatic judge_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
+                              input int resp_expected, input logic [31:0] rdata_expected, input logic [31:0] mask,
+                              input logic [2:0] size, input logic resp, input logic [31:0] rdata);
+    if (resp_expected != 2 && resp != resp_expected[0])
+      fail($sformatf("%s %h (size %0d, data %h): expected %s, got %s", write ? "write" : "read", address, size, wdata,
+                     resp_expected ? "ERROR" : "OKAY", resp ? "ERROR" : "OKAY"));
+    else if (!write && !resp && ((rdata ^ rdata_expected) & mask) != 0)
+      fail($sformatf("read %h: expected %h (mask %h), got %h", address, rdata_expected, mask, rdata));
+  endtask
+
   task automatic expect_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                input int resp_expected, input logic [31:0] rdata_expected = 0,
                                input logic [31:0] mask = 0, input logic [2:0] size = 3'b010);
     logic resp;
     logic [31:0] rdata;
     ahb_access(write, size, address, wdata, resp, rdata);
-    if (resp_expected != 2 && resp != resp_expected[0])
-      fail($sformatf("%s %h (size %0d, data %h): expected %s, got %s", write ? "write" : "read", address, size, wdata,
-                     resp_expected ? "ERROR" : "OKAY", resp ? "ERROR" : "OKAY"));
-    else if (!write && !resp && ((rdata ^ rdata_expected) & mask) != 0)
-      fail($sformatf("read %h: expected %h (mask %h), got %h", address, rdata_expected, mask, rdata));
+    judge_access(write, address, wdata, resp_expected, rdata_expected, mask, size, resp, rdata);
   endtask
 
   task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
@@ -267,6 +276,41 @@
   logic [31:0] probe_gains[$];
   logic [9:0] probe_pairs[$];
 
+  // free accesses: each group is decided by one access, and each of its candidates is the outcome of the access
+  // executed at one of a range of edges, given as DAC words of some rows and the results of some accesses
+  int group_op[$];
+  int group_from[$];
+  int candidate_first[$];
+  int candidate_last[$];
+  string candidate_tag[$];
+  int candidate_rows_from[$];
+  int candidate_results_from[$];
+  int candidate_row[$];
+  logic [79:0] candidate_dac[$];
+  int candidate_op[$];
+  int candidate_resp[$];
+  logic [31:0] candidate_rdata[$];
+  logic [31:0] candidate_mask[$];
+  string needs[$];
+  logic [79:0] observed_dac[int];
+  int op_issued[int];
+  int op_ended[int];
+  logic op_resp[int];
+  logic [31:0] op_rdata[int];
+
+  // vector files are read from tests/cases beside the folder that holds this bench
+  function automatic string vector_path(input string name);
+    string path = `__FILE__;
+    int slashes = 0;
+    for (int index = path.len() - 1; index >= 0; index--) begin
+      if (path[index] == "/")
+        slashes++;
+      if (slashes == 2)
+        return {path.substr(0, index), "tests/cases/", name};
+    end
+    return {"tests/cases/", name};
+  endfunction
+
   function automatic op_t parse_access(input string line, input bit preload);
     op_t op;
     int write;
@@ -300,9 +344,14 @@
     logic [63:0] wide;
     int cycle_of_word;
     int count;
-    file = $fopen(path, "r");
+    int first;
+    int last;
+    int resp;
+    string tag;
+    logic [31:0] mask;
+    file = $fopen(vector_path(path), "r");
     if (file == 0) begin
-      fail($sformatf("cannot open %s", path));
+      fail($sformatf("cannot open %s", vector_path(path)));
       finish();
     end
     while ($fgets(line, file) != 0) begin
@@ -356,6 +405,35 @@
           probe_gains.push_back(word);
           probe_pairs.push_back(dac[9:0]);
         end
+        "n": begin
+          void'($sscanf(line, "n %s", tag));
+          needs.push_back(tag);
+        end
+        "x": begin
+          void'($sscanf(line, "x %h", count));
+          group_op.push_back(count);
+          group_from.push_back(candidate_first.size());
+        end
+        "k": begin
+          void'($sscanf(line, "k %h %h %s", first, last, tag));
+          candidate_first.push_back(first);
+          candidate_last.push_back(last);
+          candidate_tag.push_back(tag);
+          candidate_rows_from.push_back(candidate_row.size());
+          candidate_results_from.push_back(candidate_op.size());
+        end
+        "d": begin
+          void'($sscanf(line, "d %h %h", count, dac));
+          candidate_row.push_back(count);
+          candidate_dac.push_back(dac);
+        end
+        "q": begin
+          void'($sscanf(line, "q %h %d %h %h", count, resp, word, mask));
+          candidate_op.push_back(count);
+          candidate_resp.push_back(resp);
+          candidate_rdata.push_back(word);
+          candidate_mask.push_back(mask);
+        end
         default: fail($sformatf("%s: unknown line '%s'", path, line));
       endcase
     end
@@ -389,7 +467,7 @@
   task automatic run_preload();
     foreach (ops[index])
       if (ops[index].preload)
-        run_op(ops[index]);
+        run_preload_op(ops[index]);
   endtask
 
   // timeline
@@ -403,19 +481,32 @@
   int largest_latency = 0;
   int probes_measured = 0;
 
-  task automatic run_op(input op_t op);
-    expect_access(op.write, op.address, op.data, op.resp, op.rdata, op.mask, op.size);
+  task automatic run_op(input op_t op, output logic resp, output logic [31:0] rdata);
+    ahb_access(op.write, op.size, op.address, op.data, resp, rdata);
+    judge_access(op.write, op.address, op.data, op.resp, op.rdata, op.mask, op.size, resp, rdata);
+  endtask
+
+  task automatic run_preload_op(input op_t op);
+    logic resp;
+    logic [31:0] rdata;
+    run_op(op, resp, rdata);
   endtask
 
   task automatic op_thread();
     int issued;
+    logic resp;
+    logic [31:0] rdata;
     foreach (ops[index]) begin
       if (ops[index].preload)
         continue;
       while (cycle < ops[index].start)
         @(negedge core_clk);
       issued = cycle;
-      run_op(ops[index]);
+      run_op(ops[index], resp, rdata);
+      op_issued[index] = issued;
+      op_ended[index] = cycle;
+      op_resp[index] = resp;
+      op_rdata[index] = rdata;
       if (cycle - issued > slowest_access)
         slowest_access = cycle - issued;
       if (cycle > ops[index].deadline)
@@ -446,6 +537,8 @@
       fail($sformatf("edge %0d: sync_out expected %h, got %h", n, rows_sync[n], sync_out));
     if ((flags & ROW_SYNC_ZERO) && sync_out != 0)
       fail($sformatf("edge %0d: sync_out expected 0 in reset, got %h", n, sync_out));
+    if (flags & ROW_CANDIDATE)
+      observed_dac[n] = dac_code;
     if (flags & ROW_CHECK_DAC) begin
       for (int chain = 0; chain < CHAINS; chain++) begin
         want = rows_dac[n][10*chain +: 10];
@@ -533,14 +626,16 @@
   task automatic vector_test(input string name);
     int taps;
     logic [31:0] value;
-    load_vectors({"tests/cases/", name, ".vec"});
+    load_vectors({name, ".vec"});
     if (table_banks > 0) begin
       first_table_op = ops.size();
-      load_vectors("tests/cases/tables.vec");
+      load_vectors("tables.vec");
     end
     reset_all();
     read_value(ADDR_CONFIG, value);
-    taps = value;
+    taps = value[1:0];
+    if (value != (32'h10 | 32'(taps)))
+      fail($sformatf("CONFIG reads %h, expected revision 1 in bits 7 to 4 and TAPS in bits 1 to 0", value));
     if (taps != taps_of_vectors) begin
       fail($sformatf("CONFIG gives TAPS %0d, the vectors were made for %0d: run python3 model/gen_vectors.py", taps,
                      taps_of_vectors));
@@ -549,12 +644,76 @@
     // the tables' lines come last in the queue, but are loaded first
     foreach (ops[index])
       if (ops[index].preload && index >= tables_from())
-        run_op(ops[index]);
+        run_preload_op(ops[index]);
     foreach (ops[index])
       if (ops[index].preload && index < tables_from())
-        run_op(ops[index]);
+        run_preload_op(ops[index]);
     repeat (40) @(negedge core_clk);
     play();
+    judge_groups();
+  endtask
+
+  // each free access must match one of its candidates, at an edge inside its wait states; the edge is not visible
+  // at the ports, so the candidate that agrees with every row and result names it
+  task automatic judge_groups();
+    int found;
+    int first;
+    int last;
+    int rows_to;
+    int results_to;
+    int index;
+    int seen[string];
+    string closest;
+    bit agrees;
+    for (int group = 0; group < group_op.size(); group++) begin
+      index = group_op[group];
+      found = -1;
+      closest = "";
+      last = group + 1 < group_op.size() ? group_from[group + 1] : candidate_first.size();
+      for (int candidate = group_from[group]; candidate < last && found < 0; candidate++) begin
+        agrees = 1'b1;
+        rows_to = candidate + 1 < candidate_first.size() ? candidate_rows_from[candidate + 1] : candidate_row.size();
+        results_to = candidate + 1 < candidate_first.size() ? candidate_results_from[candidate + 1]
+                                                            : candidate_op.size();
+        if (candidate_last[candidate] <= op_issued[index] || candidate_first[candidate] > op_ended[index])
+          continue;
+        for (int row = candidate_rows_from[candidate]; row < rows_to && agrees; row++)
+          if (!observed_dac.exists(candidate_row[row]) || observed_dac[candidate_row[row]] !== candidate_dac[row]) begin
+            agrees = 1'b0;
+            if (closest == "")
+              closest = $sformatf("; at edge %0d the candidate %s of edges %0d to %0d expects %h, got %h",
+                                  candidate_row[row], candidate_tag[candidate], candidate_first[candidate],
+                                  candidate_last[candidate], candidate_dac[row], observed_dac[candidate_row[row]]);
+          end
+        for (int result = candidate_results_from[candidate]; result < results_to && agrees; result++)
+          if (op_resp[candidate_op[result]] != candidate_resp[result][0] ||
+              ((op_rdata[candidate_op[result]] ^ candidate_rdata[result]) & candidate_mask[result]) != 0) begin
+            agrees = 1'b0;
+            if (closest == "")
+              closest = $sformatf("; the candidate %s of edges %0d to %0d expects access %0d to give %s %h, got %s %h",
+                                  candidate_tag[candidate], candidate_first[candidate], candidate_last[candidate],
+                                  candidate_op[result], candidate_resp[result] ? "ERROR" : "OKAY",
+                                  candidate_rdata[result], op_resp[candidate_op[result]] ? "ERROR" : "OKAY",
+                                  op_rdata[candidate_op[result]]);
+          end
+        if (agrees)
+          found = candidate;
+      end
+      if (found < 0) begin
+        fail($sformatf("the %s of %h to %h issued at cycle %0d and ended at cycle %0d matches none of its outcomes%s",
+                       ops[index].write ? "write" : "read", ops[index].data, ops[index].address, op_issued[index],
+                       op_ended[index], closest));
+        continue;
+      end
+      first = candidate_first[found] > op_issued[index] ? candidate_first[found] : op_issued[index] + 1;
+      last = candidate_last[found] < op_ended[index] ? candidate_last[found] : op_ended[index];
+      seen[candidate_tag[found]]++;
+      $display("%s: the write of %h to %h issued at cycle %0d was executed at edge %0d to %0d: %s", test_name,
+               ops[index].data, ops[index].address, op_issued[index], first, last, candidate_tag[found]);
+    end
+    foreach (needs[index])
+      if (!seen.exists(needs[index]))
+        fail($sformatf("no free access of the run gave %s, which the vectors need", needs[index]));
   endtask
 
   // capture read-back
@@ -611,35 +770,38 @@
 
   // directed parts of the vector runs
 
-  // either response is allowed right after a core reset; the register must agree with it
-  task automatic access_at_core_release(input int release_row);
+  // either response is allowed right after a core reset; the register, whose reset value is 0, must agree with it
+  task automatic access_at_core_release(input int release_row, input logic [15:0] address, input logic [31:0] data);
     logic resp;
     logic [31:0] rdata;
     while (cycle < release_row)
       @(negedge core_clk);
-    ahb_access(1'b1, 3'b010, ADDR_CAPTURE, 32'h0B, resp, rdata);
-    $display("core reset: the write at the release ended with %s", resp ? "ERROR" : "OKAY");
+    ahb_access(1'b1, 3'b010, address, data, resp, rdata);
+    $display("core reset: the write of %h to %h at the release ended with %s", data, address, resp ? "ERROR" : "OKAY");
     while (cycle < release_row + 150)
       @(negedge core_clk);
-    read_expect(ADDR_CAPTURE, resp ? 32'h0 : 32'h0B);
+    read_expect(address, resp ? 32'h0 : data);
   endtask
 
-  task automatic fabric_reset_during_access(input int from_row);
+  // the register keeps held or takes pending when the fabric reset meets a write of pending to it, and takes written
+  // from a write in the first cycle after a second fabric reset
+  task automatic fabric_reset_during_access(input int from_row, input logic [15:0] address, input logic [31:0] held,
+                                            input logic [31:0] pending, input logic [31:0] written);
     logic resp;
     logic [31:0] rdata;
     while (cycle < from_row)
       @(negedge core_clk);
     bus_take();
 
-    // reset while a CAPTURE write waits for the core side
-    ahb_start(1'b1, 3'b010, ADDR_CAPTURE);
+    // reset while a write waits for the core side
+    ahb_start(1'b1, 3'b010, address);
     @(negedge ahb_hclk);
     ahb_hsel = 1'b0;
     ahb_htrans = 2'b00;
-    ahb_hwdata = 32'h0A;
+    ahb_hwdata = pending;
     #0.1;
     if (ahb_hreadyout)
-      fail("the CAPTURE write completed with no wait state, so the fabric reset did not meet it");
+      fail($sformatf("the write to %h completed with no wait state, so the fabric reset did not meet it", address));
     ahb_hresetn = 1'b0;
     repeat (4) begin
       @(negedge ahb_hclk);
@@ -653,7 +815,7 @@
     ahb_hresetn = 1'b1;
     ahb_hsel = 1'b1;
     ahb_htrans = 2'b10;
-    ahb_haddr = ADDR_CAPTURE;
+    ahb_haddr = address;
     ahb_hwrite = 1'b0;
     ahb_hsize = 3'b010;
     @(posedge ahb_hclk);
@@ -661,9 +823,10 @@
     accesses++;
     if (resp)
       fail("the first read after the fabric reset ended with ERROR");
-    else if (rdata != 32'h0A && rdata != 32'h0)
-      fail($sformatf("CAPTURE after the fabric reset reads %h, expected 0000000a or 00000000", rdata));
-    $display("fabric reset: the pending write %s executed", rdata == 32'h0A ? "was" : "was not");
+    else if (rdata != pending && rdata != held)
+      fail($sformatf("%h after the fabric reset reads %h, expected %h or %h", address, rdata, pending, held));
+    if (pending != held)
+      $display("fabric reset: the pending write to %h %s executed", address, rdata == pending ? "was" : "was not");
 
     // reset while idle, then a write in the first cycle after
     @(negedge ahb_hclk);
@@ -672,29 +835,30 @@
     ahb_hresetn = 1'b1;
     ahb_hsel = 1'b1;
     ahb_htrans = 2'b10;
-    ahb_haddr = ADDR_CAPTURE;
+    ahb_haddr = address;
     ahb_hwrite = 1'b1;
     @(posedge ahb_hclk);
-    ahb_finish(32'h0C, resp, rdata);
+    ahb_finish(written, resp, rdata);
     accesses++;
     if (resp)
       fail("the first write after the fabric reset ended with ERROR");
     bus_give();
-    read_expect(ADDR_CAPTURE, 32'h0C);
+    read_expect(address, written);
   endtask
 
   // AHB errors and register behaviour
 
   task automatic errors_test();
     logic [2:0] sizes[3] = '{3'b000, 3'b001, 3'b011};
-    logic [15:0] unmapped[12] = '{16'h001C, 16'h0020, 16'h0100, 16'h0FFC, 16'h1800, 16'h1FFC, 16'h2800, 16'h3000,
+    logic [15:0] unmapped[12] = '{16'h0024, 16'h0020, 16'h0100, 16'h0FFC, 16'h1800, 16'h1FFC, 16'h2800, 16'h3000,
                                   16'h4000, 16'h7FFC, 16'hC000, 16'hFFFC};
     logic [31:0] value;
     logic resp;
     logic [31:0] rdata;
     reset_all();
     read_expect(ADDR_ID, ID_VALUE);
-    read_expect(ADDR_CONFIG, TAPS);
+    read_expect(ADDR_CONFIG, CONFIG_VALUE);
+    read_expect(ADDR_SYNC, 0);
     read_expect(ADDR_STREAM, 1);
     read_expect(ADDR_STATUS, 0);
     read_expect(ADDR_SWAP, 0);
@@ -706,8 +870,11 @@
       write_error(ADDR_STREAM, 3, sizes[index]);
       read_error(ADDR_STREAM, sizes[index]);
       read_error(ADDR_ID, sizes[index]);
+      write_error(ADDR_SYNC, 1, sizes[index]);
+      read_error(ADDR_SYNC, sizes[index]);
     end
     read_expect(ADDR_STREAM, 1);
+    read_expect(ADDR_SYNC, 0);
 
     // unmapped, read-only and write-only addresses
     foreach (unmapped[index]) begin
@@ -745,6 +912,12 @@
     read_expect(ADDR_CAPTURE, 32'h0F);
     write_ok(ADDR_CAPTURE, 32'hFFFF_FFC6);
     read_expect(ADDR_CAPTURE, 32'h06);
+    write_ok(ADDR_SYNC, 32'hFFFF_FFFF);
+    read_expect(ADDR_SYNC, 1);
+    write_ok(ADDR_SYNC, 32'hFFFF_FFFE);
+    read_expect(ADDR_SYNC, 0);
+    write_ok(ADDR_SYNC, 32'h0000_0003);
+    read_expect(ADDR_SYNC, 1);
     expect_access(1'b0, ADDR_CAPTURE_MEM, 0, 0);
     expect_access(1'b0, 16'hBFFC, 0, 0);
 
@@ -756,7 +929,12 @@
     read_expect(ADDR_STATUS, 32'h2, 32'hFF1E);
     write_error(ADDR_SWAP, 32'h0FF);
     write_error(16'h1000, 32'h1);
+    write_error(ADDR_SYNC, 32'h0);
+    write_error(ADDR_SYNC, 32'h1);
+    read_expect(ADDR_SYNC, 1);
     write_ok(ADDR_SWAP, 32'h200);
+    write_ok(ADDR_SYNC, 32'h0);
+    read_expect(ADDR_SYNC, 0);
     read_expect(ADDR_SWAP, 32'h0, 32'h1_0000);
     read_expect(ADDR_STATUS, 32'h0, 32'hFF1E);
     write_ok(ADDR_SWAP, 32'h0C3);
@@ -768,10 +946,23 @@
     write_error(ADDR_CAPTURE, 32'h0C);
     write_error(ADDR_CAPTURE, 32'h1C);
     read_error(ADDR_CAPTURE_MEM);
+    write_error(ADDR_SYNC, 32'h1);
+    read_expect(ADDR_SYNC, 0);
     write_ok(ADDR_CAPTURE, 32'h20);
     read_expect(ADDR_CAPTURE, 32'h0C);
     write_error(ADDR_CAPTURE, 32'h20);
 
+    // a SYNC write is executed while an immediate capture runs, which goes on
+    write_ok(ADDR_CAPTURE, 32'h12);
+    write_ok(ADDR_SYNC, 32'h1);
+    read_expect(ADDR_SYNC, 1);
+    read_expect(ADDR_STATUS, 32'h8, 32'h1C);
+    read_error(ADDR_CAPTURE_MEM);
+    write_ok(ADDR_SYNC, 32'h0);
+    read_expect(ADDR_SYNC, 0);
+    repeat (2100) @(negedge core_clk);
+    read_expect(ADDR_STATUS, 32'h10, 32'h1C);
+
     // IDLE and BUSY get a zero-wait OKAY and do nothing
     bus_take();
     for (int trans = 0; trans < 2; trans++) begin
@@ -1018,9 +1209,9 @@
     int written;
     int outcomes[2];
     string order = "";
-    load_vectors("tests/cases/collide.vec");
+    load_vectors("collide.vec");
     if (probe_gains.size() != 3) begin
-      fail("tests/cases/collide.vec does not give three probe gains");
+      fail("collide.vec does not give three probe gains");
       return;
     end
     run_preload();
@@ -1065,19 +1256,21 @@
 
   // runs
 
-  initial begin
-    int release_row;
-    void'($value$plusargs("test=%s", test_name));
-    case (test_name)
-      "workload", "swap", "capture", "capture_chains", "core_reset", "fabric_reset", "fifo", "txen": begin
+  task automatic run_test(input string name);
+    case (name)
+      "workload", "swap", "capture", "capture_chains", "core_reset", "fabric_reset", "fifo", "txen", "sync": begin
         fork
-          vector_test(test_name);
-          if (test_name == "core_reset")
-            access_at_core_release(360);
-          if (test_name == "fabric_reset")
-            fabric_reset_during_access(200);
+          vector_test(name);
+          if (name == "core_reset") begin
+            access_at_core_release(360, ADDR_CAPTURE, 32'h0B);
+            access_at_core_release(1320, ADDR_SYNC, 32'h1);
+          end
+          if (name == "fabric_reset") begin
+            fabric_reset_during_access(200, ADDR_CAPTURE, 32'h0, 32'h0A, 32'h0C);
+            fabric_reset_during_access(900, ADDR_SYNC, 32'h1, 32'h1, 32'h1);
+          end
         join
-        if (test_name == "workload") begin
+        if (name == "workload") begin
           if (window_cycles == 0 || probes_measured == 0)
             fail("the workload has no sustained window or no latency probe");
           else begin
@@ -1085,18 +1278,39 @@
             $display("FIGURE latency_cycles %0d", largest_latency);
           end
         end
-        if (test_name == "capture")
+        if (name == "capture")
           read_capture_all();
       end
       "capture_now": begin
-        vector_test(test_name);
+        vector_test(name);
         read_capture_window();
       end
       "errors": errors_test();
       "short_reset": short_reset_test();
       "collide": collide_test();
-      default: fail($sformatf("unknown test %s", test_name));
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // a run may hold several tests, named with commas between them, each of which starts from its own reset; only one
+  // of them may read vectors, since the vectors of a run are loaded once
+  initial begin
+    string name = "";
+    int vector_tests = 0;
+    void'($value$plusargs("test=%s", test_name));
+    for (int index = 0; index <= test_name.len(); index++) begin
+      if (index < test_name.len() && test_name[index] != ",") begin
+        name = {name, test_name.substr(index, index)};
+        continue;
+      end
+      if (!(name inside {"errors", "short_reset"}))
+        vector_tests++;
+      if (vector_tests > 1)
+        fail($sformatf("%s reads vectors after another test of the run did", name));
+      else
+        run_test(name);
+      name = "";
+    end
     finish();
   end
 
--- /dev/null
+++ b/tb/txdfe_pair_tb.sv
@@ -0,0 +1,275 @@
+`timescale 1ns/1ps
+
+module txdfe_pair_tb;
+
+  localparam real CORE_PERIOD = 1.111;
+  localparam real FABRIC_PERIOD = 3.333;
+  localparam int WEST = 0;
+  localparam int EAST = 1;
+  localparam int EDGES = 400;
+  localparam logic [4:0] IDLE_CODE = 5'd16;
+  localparam logic [15:0] ADDR_CONFIG = 16'h0004;
+  localparam logic [15:0] ADDR_SWAP = 16'h0010;
+  localparam logic [15:0] ADDR_SYNC = 16'h001C;
+
+  // clocks, the fabric clock off the core grid
+
+  logic core_clk = 1'b0;
+  logic ahb_hclk = 1'b0;
+
+  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
+
+  initial begin
+    #0.77;
+    forever #(FABRIC_PERIOD / 2.0) ahb_hclk = ~ahb_hclk;
+  end
+
+  // the pair, west sync_out into east sync_in, with one stream for both
+
+  logic core_rst_n = 1'b0;
+  logic ahb_hresetn = 1'b0;
+  logic [255:0] s_axis_tdata = '0;
+  logic s_axis_tvalid = 1'b0;
+  logic s_axis_tlast = 1'b0;
+  logic [23:0] sync_in = '0;
+  logic [23:0] sync_between;
+  logic [23:0] sync_east_out;
+  logic s_axis_tready [2];
+  logic [79:0] dac_code [2];
+  logic ahb_hsel [2];
+  logic [15:0] ahb_haddr [2];
+  logic [1:0] ahb_htrans [2];
+  logic ahb_hwrite [2];
+  logic [31:0] ahb_hwdata [2];
+  logic [31:0] ahb_hrdata [2];
+  logic ahb_hreadyout [2];
+  logic ahb_hresp [2];
+  logic [16:0] scan_out [2];
+
+  initial
+    for (int side = 0; side < 2; side++) begin
+      ahb_hsel[side] = 1'b0;
+      ahb_haddr[side] = '0;
+      ahb_htrans[side] = 2'b00;
+      ahb_hwrite[side] = 1'b0;
+      ahb_hwdata[side] = '0;
+    end
+
+  txdfe west (
+    .core_clk(core_clk),
+    .core_rst_n(core_rst_n),
+    .s_axis_tdata(s_axis_tdata),
+    .s_axis_tvalid(s_axis_tvalid),
+    .s_axis_tlast(s_axis_tlast),
+    .s_axis_tready(s_axis_tready[WEST]),
+    .dac_code(dac_code[WEST]),
+    .sync_in(sync_in),
+    .sync_out(sync_between),
+    .ahb_hclk(ahb_hclk),
+    .ahb_hresetn(ahb_hresetn),
+    .ahb_hsel(ahb_hsel[WEST]),
+    .ahb_haddr(ahb_haddr[WEST]),
+    .ahb_htrans(ahb_htrans[WEST]),
+    .ahb_hwrite(ahb_hwrite[WEST]),
+    .ahb_hsize(3'b010),
+    .ahb_hburst(3'b000),
+    .ahb_hprot(4'b0011),
+    .ahb_hwdata(ahb_hwdata[WEST]),
+    .ahb_hready(ahb_hreadyout[WEST]),
+    .ahb_hrdata(ahb_hrdata[WEST]),
+    .ahb_hreadyout(ahb_hreadyout[WEST]),
+    .ahb_hresp(ahb_hresp[WEST]),
+    .scan_en(1'b0),
+    .test_mode(1'b0),
+    .scan_in(17'd0),
+    .scan_out(scan_out[WEST])
+  );
+
+  txdfe east (
+    .core_clk(core_clk),
+    .core_rst_n(core_rst_n),
+    .s_axis_tdata(s_axis_tdata),
+    .s_axis_tvalid(s_axis_tvalid),
+    .s_axis_tlast(s_axis_tlast),
+    .s_axis_tready(s_axis_tready[EAST]),
+    .dac_code(dac_code[EAST]),
+    .sync_in(sync_between),
+    .sync_out(sync_east_out),
+    .ahb_hclk(ahb_hclk),
+    .ahb_hresetn(ahb_hresetn),
+    .ahb_hsel(ahb_hsel[EAST]),
+    .ahb_haddr(ahb_haddr[EAST]),
+    .ahb_htrans(ahb_htrans[EAST]),
+    .ahb_hwrite(ahb_hwrite[EAST]),
+    .ahb_hsize(3'b010),
+    .ahb_hburst(3'b000),
+    .ahb_hprot(4'b0011),
+    .ahb_hwdata(ahb_hwdata[EAST]),
+    .ahb_hready(ahb_hreadyout[EAST]),
+    .ahb_hrdata(ahb_hrdata[EAST]),
+    .ahb_hreadyout(ahb_hreadyout[EAST]),
+    .ahb_hresp(ahb_hresp[EAST]),
+    .scan_en(1'b0),
+    .test_mode(1'b0),
+    .scan_in(17'd0),
+    .scan_out(scan_out[EAST])
+  );
+
+  // results
+
+  int errors = 0;
+
+  task automatic fail(input string message);
+    errors++;
+    $display("pair-sim: %s", message);
+  endtask
+
+  initial begin
+    #200_000;
+    fail("still running after 200 us");
+    $display("pair-sim: FAIL");
+    $finish;
+  end
+
+  // AHB accesses, one master for each instance
+
+  task automatic access(input int side, input logic write, input logic [15:0] address, input logic [31:0] data,
+                        output logic [31:0] rdata);
+    int waits = 0;
+    @(negedge ahb_hclk);
+    ahb_hsel[side] = 1'b1;
+    ahb_htrans[side] = 2'b10;
+    ahb_haddr[side] = address;
+    ahb_hwrite[side] = write;
+    @(negedge ahb_hclk);
+    ahb_hsel[side] = 1'b0;
+    ahb_htrans[side] = 2'b00;
+    ahb_hwdata[side] = data;
+    #0.1;
+    while (ahb_hreadyout[side] !== 1'b1 && waits < 300) begin
+      @(negedge ahb_hclk);
+      #0.1;
+      waits++;
+    end
+    rdata = ahb_hrdata[side];
+    if (ahb_hreadyout[side] !== 1'b1 || ahb_hresp[side] !== 1'b0)
+      fail($sformatf("the %s of %h in the %s instance did not end with OKAY", write ? "write" : "read", address,
+                     side == WEST ? "west" : "east"));
+  endtask
+
+  task automatic write(input int side, input logic [15:0] address, input logic [31:0] data);
+    logic [31:0] rdata;
+    access(side, 1'b1, address, data, rdata);
+  endtask
+
+  // tile 0 only: every level 0, and a gain of +1 in the active bank and -1 in the shadow bank at the entries that
+  // a sample of 0.25 and zero samples index, so chain 0 codes 18 with the first bank and 14 after a swap
+  task automatic configure(input int side, input logic delay);
+    logic [31:0] config_value;
+    access(side, 1'b0, ADDR_CONFIG, 32'h0, config_value);
+    for (int entry = 0; entry < 64; entry++)
+      write(side, 16'h2000 | 16'(entry << 2), 32'h0);
+    for (int bank = 0; bank < 2; bank++) begin
+      for (int tap = 0; tap < config_value[1:0]; tap++)
+        for (int entry = 0; entry < 2; entry++)
+          write(side, 16'h1000 | 16'(tap << 6) | 16'(entry << 2), tap == 0 ? (bank == 0 ? 32'h400 : 32'hC00) : 32'h0);
+      if (bank == 0)
+        write(side, ADDR_SWAP, 32'h001);
+    end
+    write(side, ADDR_SYNC, 32'(delay));
+  endtask
+
+  // chain 0 of each instance at every core edge from the first transmit enable on
+
+  int core_edges = 0;
+  int recording = 0;
+  logic [9:0] codes [2][EDGES];
+
+  always @(posedge core_clk)
+    core_edges <= core_edges + 1;
+
+  always @(negedge core_clk)
+    if (recording > 0 && core_edges - recording < EDGES) begin
+      codes[WEST][core_edges - recording] = dac_code[WEST][9:0];
+      codes[EAST][core_edges - recording] = dac_code[EAST][9:0];
+    end
+
+  // the first recorded edge at which chain 0's I code of one instance is code
+  function automatic int first_code(input int side, input logic [4:0] code);
+    for (int index = 0; index < EDGES; index++)
+      if (codes[side][index][4:0] === code)
+        return index;
+    return -1;
+  endfunction
+
+  initial begin
+    int west_delay;
+    int enabled[2];
+    int swapped[2];
+    int differ;
+    if (!$value$plusargs("west_delay=%d", west_delay))
+      west_delay = 1'b1;
+
+    // both resets, then the tables and SYNC of both instances
+    repeat (16) @(negedge core_clk);
+    @(negedge ahb_hclk);
+    ahb_hresetn = 1'b1;
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    repeat (30) @(negedge core_clk);
+    fork
+      configure(WEST, west_delay[0]);
+      configure(EAST, 1'b0);
+    join
+    $display("pair-sim: west delay %0d, east delay 0", west_delay);
+
+    // a steady stream of 0.25 on chain 0, with the transmit enables off and the timestamp counting
+    s_axis_tvalid = 1'b1;
+    s_axis_tdata = {224'd0, 32'h0000_2000};
+    for (int cycle = 0; cycle < 40; cycle++) begin
+      @(negedge core_clk);
+      sync_in[22:8] = 15'(cycle);
+    end
+
+    // one transmit enable edge, then a strobe-triggered swap of tile 0 in both instances and one strobe
+    @(negedge core_clk);
+    recording = core_edges - 4;
+    sync_in[7:0] = 8'hFF;
+    repeat (30) @(negedge core_clk);
+    fork
+      write(WEST, ADDR_SWAP, 32'h101);
+      write(EAST, ADDR_SWAP, 32'h101);
+    join
+    repeat (10) @(negedge core_clk);
+    sync_in[23] = 1'b1;
+    @(negedge core_clk);
+    sync_in[23] = 1'b0;
+    while (core_edges - recording < EDGES)
+      @(negedge core_clk);
+
+    // both instances must change their codes on the same edges, and agree on every edge
+    for (int side = 0; side < 2; side++) begin
+      enabled[side] = first_code(side, 5'd18);
+      swapped[side] = first_code(side, 5'd14);
+    end
+    $display("pair-sim: the transmit enable reached the west codes at recorded edge %0d and the east codes at %0d",
+             enabled[WEST], enabled[EAST]);
+    $display("pair-sim: the swap reached the west codes at recorded edge %0d and the east codes at %0d",
+             swapped[WEST], swapped[EAST]);
+    if (enabled[WEST] < 0 || swapped[WEST] < 0 || enabled[WEST] >= swapped[WEST])
+      fail("the west codes do not show the transmit enable and then the swap");
+    if (enabled[WEST] != enabled[EAST])
+      fail("the transmit enable reached the two instances' codes on different edges");
+    if (swapped[WEST] != swapped[EAST])
+      fail("the swap reached the two instances' codes on different edges");
+    differ = 0;
+    for (int index = 0; index < EDGES; index++)
+      if (codes[WEST][index] !== codes[EAST][index])
+        differ++;
+    if (differ > 0)
+      fail($sformatf("chain 0 codes differ between the instances on %0d of %0d edges", differ, EDGES));
+    $display("pair-sim: %s", errors == 0 ? "PASS" : "FAIL");
+    $finish;
+  end
+
+endmodule
