--- a/model/txdfe_model.py
+++ b/model/txdfe_model.py
@@ -17,6 +17,8 @@
 ADDR_SWAP = 0x0010
 ADDR_CAPTURE = 0x0014
 ADDR_CAPTURE_TIME = 0x0018
+ADDR_SYNC = 0x001C
+REVISION = 1
 
 OKAY = 0
 ERROR = 1
@@ -145,6 +147,7 @@
     last: int = 0
     sync: int = 0
     reset: int = 0
+    fabric_reset: int = 0
 
 
 @dataclass
@@ -170,6 +173,8 @@
         self.history = {}
         self.banks = {}
         self.enables = {}
+        # the second sync stage has no reset, and holds no known value until it has taken the sync register's
+        self.second_stage = None
         self.reset_state()
         self.in_reset = False
         self.tready = 1
@@ -211,6 +216,9 @@
         self.capture_edge = None
         self.capture_first = None
         self.sync_register = 0
+        self.delay = 0
+        self.bus = 0
+        self.strobe = 0
         self.shapers = [[NoiseShaper(), NoiseShaper()] for _ in range(CHAINS)]
         self.in_reset = True
         self.reset_edges = 0
@@ -233,11 +241,11 @@
         if address & 0x3:
             raise ValueError(f"unaligned address {address:#x}")
         capture_busy = self.capture_armed or self.capture_running
-        registers = {ADDR_ID: ID_VALUE, ADDR_CONFIG: self.taps, ADDR_STREAM: self.level, ADDR_STATUS: self.status(),
-                     ADDR_SWAP: self.swap_last | self.swap_pending << 16,
+        registers = {ADDR_ID: ID_VALUE, ADDR_CONFIG: REVISION << 4 | self.taps, ADDR_STREAM: self.level,
+                     ADDR_STATUS: self.status(), ADDR_SWAP: self.swap_last | self.swap_pending << 16,
                      ADDR_CAPTURE: (self.capture_chain | self.capture_trigger << 3 | self.capture_armed << 4
                                     | self.capture_running << 5 | self.capture_done << 6),
-                     ADDR_CAPTURE_TIME: self.capture_time}
+                     ADDR_CAPTURE_TIME: self.capture_time, ADDR_SYNC: self.delay}
         if not access.write:
             if address in registers:
                 return OKAY, registers[address]
@@ -271,7 +279,8 @@
                 if data >> 8 & 1:
                     self.swap_waiting = True
                 else:
-                    self.exchanges.append((self.edge + 3, self.swap_mask))
+                    # the access executes one edge after the model's edge, and the banks three edges after that
+                    self.exchanges.append((self.edge + 4, self.swap_mask))
         elif address == ADDR_CAPTURE:
             if data >> 5 & 1:
                 if not self.capture_armed:
@@ -289,6 +298,11 @@
                         self.capture_armed = True
                     else:
                         self.start_capture(self.edge + self.immediate_delay)
+        elif address == ADDR_SYNC:
+            # a strobe seen in this cycle has already ended the wait
+            if self.swap_waiting or self.capture_armed:
+                return ERROR, 0
+            self.delay = data & 1
         elif 0x1000 <= address <= 0x17FC:
             tile, tap, entry = address >> 8 & 7, address >> 6 & 3, address >> 2 & 15
             if tap >= self.taps or self.swap_pending:
@@ -321,20 +335,19 @@
             # the synchronizer and its distribution register hold the units in reset for three edges after release
             if self.reset_edges > 3:
                 self.in_reset = False
+        if inputs.fabric_reset and accesses:
+            raise ValueError("no access is executed while the fabric domain is in reset")
         if self.in_reset:
             return self.step_in_reset(inputs), [(ERROR, 0)] * len(accesses)
 
-        # sync register, then the strobe, then accesses executed at this edge
+        # sync register, second stage and the internal bus, with the delay written before this edge
+        self.second_stage = self.sync_register
         self.sync_register = inputs.sync
-        strobe = inputs.sync >> 23 & 1
-        self.enables[edge] = (inputs.sync & 0xFF, inputs.sync >> 8 & 0x7FFF)
-        if strobe and self.swap_waiting and self.swap_edge < edge:
-            self.swap_waiting = False
-            self.exchanges.append((edge + 3, self.swap_mask))
-        if strobe and self.capture_armed and self.capture_edge < edge:
-            self.start_capture(edge + 5)
-        results = [self.execute(access) for access in accesses]
+        self.bus = self.internal_bus()
+        self.strobe = self.bus >> 23 & 1
+        self.enables[edge] = (self.bus & 0xFF, self.bus >> 8 & 0x7FFF)
 
+        # banks exchanged at this edge, which the accesses of this edge see
         for when, mask in [item for item in self.exchanges if item[0] == edge]:
             for tile in range(CHAINS):
                 if mask >> tile & 1:
@@ -343,13 +356,30 @@
         self.exchanges = [item for item in self.exchanges if item[0] != edge]
         self.banks[edge] = list(self.active)
 
+        # the strobe, then accesses executed at this edge
+        if self.strobe and self.swap_waiting and self.swap_edge < edge:
+            self.swap_waiting = False
+            self.exchanges.append((edge + 3, self.swap_mask))
+        if self.strobe and self.capture_armed and self.capture_edge < edge:
+            self.start_capture(edge + 5)
+        results = [self.execute(access) for access in accesses]
+
         popped = self.stream_edge(inputs, edge)
         self.history[edge] = popped
         codes, captures = self.datapath(edge)
         return Outputs(self.tready, join_codes(codes), self.sync_register, True, captures), results
 
+    def internal_bus(self):
+        if not self.delay:
+            return self.sync_register
+        if self.second_stage is None:
+            raise ValueError("the second sync stage is selected before it has taken a value")
+        return self.second_stage
+
     def step_in_reset(self, inputs):
         edge = self.edge
+        self.second_stage = self.sync_register
+        self.sync_register = 0
         self.history.clear()
         self.banks.clear()
         self.enables.clear()
@@ -409,6 +439,7 @@
             if index == CAPTURE_SAMPLES - 1:
                 self.capture_running = False
                 self.capture_done = True
-        for stale in [key for key in self.history if key < edge - 16]:
-            del self.history[stale]
+        for record in (self.history, self.banks, self.enables):
+            for stale in [key for key in record if key < edge - 16]:
+                del record[stale]
         return codes, captures
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -1,13 +1,16 @@
 """Writes the testbench's vector files into tests/cases/ from the reference model."""
 
 import argparse
+import bisect
 import copy
+import pickle
 import random
 import sys
+from concurrent.futures import ProcessPoolExecutor
 from pathlib import Path
 
-from txdfe_model import (ADDR_CAPTURE, ADDR_CAPTURE_TIME, ADDR_STATUS, ADDR_STREAM, ADDR_SWAP, CHAINS, ERROR, OKAY,
-                         Access, Inputs, NoiseShaper, Txdfe, gain_address, gain_index, gain_word, level_address,
+from txdfe_model import (ADDR_CAPTURE, ADDR_CAPTURE_TIME, ADDR_STATUS, ADDR_STREAM, ADDR_SWAP, ADDR_SYNC, CHAINS, ERROR,
+                         OKAY, Access, Inputs, NoiseShaper, Txdfe, gain_address, gain_index, gain_word, level_address,
                          package_taps, predistort, round_saturate, signed)
 
 ROOT = Path(__file__).resolve().parent.parent
@@ -15,6 +18,11 @@
 HEADER = f"// generated by {COMMAND}, do not edit\n"
 WINDOW = 45
 
+# a free SYNC write's window, which the slowest access fits, and the offsets of the strobe in the sweeps, which reach
+# the write's own cycle for a write executed 8 to 14 edges after the bench issues it
+SWITCH = 32
+SWEEP = range(6, 14)
+
 # row flags, shared with tb/txdfe_tb.sv
 VALID = 1 << 0
 LAST = 1 << 1
@@ -27,6 +35,10 @@
 SYNC_ZERO = 1 << 8
 SUSTAINED = 1 << 9
 PROBE = 1 << 10
+CANDIDATE = 1 << 11
+
+# result of an access that the bench takes from the candidate it finds
+EITHER = 2
 
 
 def word(sample):
@@ -124,6 +136,9 @@
         self.after = []
         self.window_words = None
         self.cursor = 0
+        self.free = set()               # accesses whose outcome depends on the edge that executes them
+        self.needs = []                 # candidate tags that the bench must find at least once
+        self.enable_times = None
 
     def offer(self, cycle, samples, last=False, probe=False):
         self.offers[cycle] = (beat_of(samples) if not self.replicated else word(samples[0]), last)
@@ -138,9 +153,12 @@
 
     def enable(self, cycle, mask):
         self.enables[cycle] = mask
+        self.enable_times = None
 
-    def op(self, access, check=0xFFFFFFFF, at=None, length=WINDOW):
+    def op(self, access, check=0xFFFFFFFF, at=None, length=WINDOW, free=False):
         start = max(self.cursor, at if at is not None else self.cursor)
+        if free:
+            self.free.add(len(self.ops))
         self.ops.append((start, start + length, access, check))
         self.cursor = start + length
         return start + length
@@ -149,73 +167,266 @@
         self.length = max(self.length, cycles)
 
     def enable_mask(self, cycle):
-        mask = 0
-        for when in sorted(self.enables):
-            if when <= cycle:
-                mask = self.enables[when]
-        return mask
+        if self.enable_times is None:
+            self.enable_times = sorted(self.enables)
+        position = bisect.bisect_right(self.enable_times, cycle)
+        return self.enables[self.enable_times[position - 1]] if position else 0
 
     def sync(self, cycle):
         return (cycle in self.strobes) << 23 | ((cycle + 0x1230) & 0x7FFF) << 8 | self.enable_mask(cycle)
 
 
+class Branch:
+    """The model and the stream's state on one path of a run; the edges at which it executed the open free access."""
+
+    def __init__(self, model, queue):
+        self.model = model
+        self.queue = queue
+        self.pending = None
+        self.tready = 1
+        self.edges = []
+        self.tag = None
+        self.rows = []
+        self.dacs = []
+        self.results = {}
+
+    def step(self, scenario, cycle, indices):
+        if self.pending is None and self.queue and self.queue[0] <= cycle:
+            self.pending = self.queue.pop(0)
+        valid = self.pending is not None and cycle not in scenario.resets
+        data, last = scenario.offers[self.pending] if valid else (0, 0)
+        if scenario.replicated and valid:
+            data = sum(data << (32 * chain) for chain in range(CHAINS))
+        inputs = Inputs(int(valid), data, int(last), scenario.sync(cycle), int(cycle in scenario.resets))
+        outputs, answers = self.model.step(inputs, [scenario.ops[index][2] for index in indices])
+        self.results.update(zip(indices, answers))
+        accepted = valid and self.tready
+        self.rows.append((inputs, outputs, accepted, self.pending))
+        self.dacs.append(outputs.dac)
+        if accepted:
+            self.pending = None
+        self.tready = outputs.tready
+        return answers
+
+    def stream(self):
+        return self.pending, self.queue, self.tready
+
+    def fork(self):
+        """A copy that goes its own way; rows and results already recorded are never changed, so they are shared."""
+        other = copy.copy(self)
+        other.model = pickle.loads(pickle.dumps(self.model, pickle.HIGHEST_PROTOCOL))
+        other.queue = list(self.queue)
+        other.rows = list(self.rows)
+        other.dacs = list(self.dacs)
+        other.results = dict(self.results)
+        other.edges = list(self.edges)
+        return other
+
+
+def state_of(model):
+    """What decides the model's future outputs, without the histories that it no longer reads."""
+    edge = model.edge
+    state = {key: value for key, value in vars(model).items()
+             if key not in ("history", "banks", "enables", "shapers", "bus", "strobe")}
+    state["history"] = {key: value for key, value in model.history.items() if key > edge - 16}
+    state["banks"] = {key: value for key, value in model.banks.items() if key > edge - 16}
+    state["enables"] = {key: value for key, value in model.enables.items() if key > edge - 16}
+    state["shapers"] = [[shaper.errors for shaper in pair] for pair in model.shapers]
+    return state
+
+
+def sync_tag(access, before, after, resp, waited):
+    """Names what a free SYNC write did, so that the bench can count the cases that a sweep must reach."""
+    if not (access.write and access.address == ADDR_SYNC):
+        raise ValueError(f"only SYNC writes may be free accesses, not {access}")
+    kind = "refused" if resp == ERROR else "strobe" if waited else "clear"
+    if resp == OKAY and after != access.data & 1:
+        raise ValueError(f"an accepted SYNC write of {access.data:#x} left delay at {after}")
+    return f"delay_{before}_to_{access.data & 1}_{kind}"
+
+
+class Group:
+    """The branches of one free access, from its first possible edge until their states agree again. Each candidate is
+    one outcome: the edges that give it, its tag, its DAC words on the rows where the branches differ, and its results
+    of the accesses whose results differ.
+    """
+
+    def __init__(self, index, first):
+        self.index = index
+        self.first = first
+        self.rows = []
+        self.ops = []
+        self.candidates = []
+
+    def key(self):
+        return self.index, self.first, self.rows, self.ops, self.candidates
+
+
 class Run:
-    """One pass of the model over a scenario, each access executed at the earliest or the latest edge it may."""
+    """One pass of the model over a scenario, each access executed at the earliest or the latest edge it may. A free
+    access is executed at every edge it may, each in a branch of its own, until the branches agree again.
+    """
 
     def __init__(self, scenario, late):
-        self.model = Txdfe(scenario.taps)
+        model = Txdfe(scenario.taps)
         self.rows = []
         self.results = []
         self.captures = []
+        self.groups = []
         preload = (table_accesses(scenario.taps, scenario.tables) if scenario.tables else []) + scenario.preload
         preload = [step for step in preload if step != SHADOW]
-        results = self.model.preload([access for access, _ in preload])
+        results = model.preload([access for access, _ in preload])
         for (access, expected), (resp, rdata) in zip(preload, results):
             if resp != OKAY or expected is not None and rdata != expected:
                 raise ValueError(f"{scenario.name}: preload {access} gave {resp} {rdata:#x}")
         plan = {}
+        forks = {}
         for index, (start, deadline, access, _) in enumerate(scenario.ops):
-            plan.setdefault(deadline if late else start + 1, []).append(index)
+            if index in scenario.free:
+                forks[start + 1] = index
+            else:
+                plan.setdefault(deadline if late else start + 1, []).append(index)
         results = {}
-        tready = 1
-        pending = None
-        queue = sorted(scenario.offers)
+        branches = [Branch(model, sorted(scenario.offers))]
+        waiting = None
+        group = None
         for cycle in range(scenario.length):
-            if pending is None and queue and queue[0] <= cycle:
-                pending = queue.pop(0)
-            valid = pending is not None and cycle not in scenario.resets
-            data, last = scenario.offers[pending] if valid else (0, 0)
-            if scenario.replicated and valid:
-                data = sum(data << (32 * chain) for chain in range(CHAINS))
-            inputs = Inputs(int(valid), data, int(last), scenario.sync(cycle), int(cycle in scenario.resets))
-            indices = plan.get(cycle, [])
-            outputs, answers = self.model.step(inputs, [scenario.ops[index][2] for index in indices])
-            for index, answer in zip(indices, answers):
-                results[index] = answer
-            accepted = valid and tready
-            self.rows.append((inputs, outputs, accepted, pending))
-            self.captures.append(outputs.captures)
-            if accepted:
-                pending = None
-            tready = outputs.tready
+            if cycle in forks:
+                if group is not None:
+                    raise ValueError(f"{scenario.name}: access {forks[cycle]} starts before the branches of access "
+                                     f"{group.index} agree again")
+                group = Group(forks[cycle], cycle)
+                waiting = branches.pop()
+            if waiting is not None:
+                deadline = scenario.ops[group.index][1]
+                executing = waiting if cycle == deadline else waiting.fork()
+                access = scenario.ops[group.index][2]
+                before, waited = executing.model.delay, executing.model.swap_waiting or executing.model.capture_armed
+                answers = executing.step(scenario, cycle, plan.get(cycle, []) + [group.index])
+                executing.edges = [cycle]
+                executing.tag = sync_tag(access, before, executing.model.delay, answers[-1][0], waited)
+                if cycle == deadline:
+                    waiting = None
+                else:
+                    waiting.step(scenario, cycle, plan.get(cycle, []))
+                for branch in branches:
+                    branch.step(scenario, cycle, plan.get(cycle, []))
+                merge(branches, executing)
+            else:
+                for branch in branches:
+                    branch.step(scenario, cycle, plan.get(cycle, []))
+            if group is None:
+                branch = branches[0]
+                self.rows.append(branch.rows.pop())
+                branch.dacs = []
+                self.captures.append(self.rows[-1][1].captures)
+                results.update(branch.results)
+                branch.results = {}
+            elif waiting is None and agree(branches):
+                self.close(scenario, group, branches, results)
+                branches = branches[:1]
+                group = None
+        if group is not None:
+            raise ValueError(f"{scenario.name}: the branches of access {group.index} never agree again")
+        self.model = branches[0].model
         self.results = [results.get(index) for index in range(len(scenario.ops))]
         self.after = [self.model.execute(access) for access, _ in scenario.after]
 
+    def close(self, scenario, group, branches, results):
+        first = group.first
+        for offset, row in enumerate(branches[0].rows):
+            _, outputs, accepted, pending = row
+            for branch in branches[1:]:
+                other = branch.rows[offset]
+                if (other[1].tready, other[2], other[3]) != (outputs.tready, accepted, pending):
+                    raise ValueError(f"{scenario.name}: the stream at cycle {first + offset} depends on when access "
+                                     f"{group.index} executes")
+                if other[1].dac != outputs.dac and first + offset not in group.rows:
+                    group.rows.append(first + offset)
+            self.rows.append(row)
+            self.captures.append(outputs.captures)
+        for index in sorted(set().union(*(branch.results for branch in branches))):
+            answers = [branch.results.get(index) for branch in branches]
+            if None in answers:
+                raise ValueError(f"{scenario.name}: access {index} is executed in some branches of access "
+                                 f"{group.index} only")
+            if answers.count(answers[0]) == len(answers):
+                results[index] = answers[0]
+            else:
+                group.ops.append(index)
+        outcomes = []
+        for branch in branches:
+            dacs = tuple(branch.rows[row - first][1].dac for row in group.rows)
+            answers = tuple(branch.results[index] for index in group.ops)
+            outcomes += [(edge, branch.tag, dacs, answers) for edge in branch.edges]
+        for edge, tag, dacs, answers in sorted(outcomes, key=lambda outcome: outcome[0]):
+            last = group.candidates[-1] if group.candidates else None
+            if last and last[1] == edge - 1 and last[2:] == [tag, dacs, answers]:
+                last[1] = edge
+            else:
+                group.candidates.append([edge, edge, tag, dacs, answers])
+        self.groups.append(group)
+        branches[0].rows = []
+        branches[0].dacs = []
+        branches[0].results = {}
+        branches[0].edges = []
+        branches[0].tag = None
+
+
+def merge(branches, executing):
+    """A branch that has just executed the free access goes on as one with a branch of the same outcome so far and the
+    same state, or else as a branch of its own.
+    """
+    for other in branches:
+        if (other.tag == executing.tag and other.dacs == executing.dacs and other.results == executing.results
+                and other.stream() == executing.stream() and state_of(other.model) == state_of(executing.model)):
+            other.edges += executing.edges
+            return
+    branches.append(executing)
+
 
-def build(scenario):
-    early = Run(scenario, late=False)
-    late = Run(scenario, late=True)
+def agree(branches):
+    state = state_of(branches[0].model)
+    return all(branch.stream() == branches[0].stream() and state_of(branch.model) == state for branch in branches[1:])
+
+
+def build(scenario, early, late):
+    """The early pass, once it agrees with the late one wherever the order of execution is not free."""
     for cycle, (one, other) in enumerate(zip(early.rows, late.rows)):
         if (one[1].dac, one[1].tready, one[2]) != (other[1].dac, other[1].tready, other[2]):
             raise ValueError(f"{scenario.name}: cycle {cycle} depends on when an access executes")
+    if [group.key() for group in early.groups] != [group.key() for group in late.groups]:
+        raise ValueError(f"{scenario.name}: the outcome of a free access depends on when another access executes")
+    decided = {index for group in early.groups for index in group.ops}
     for index, (one, other) in enumerate(zip(early.results, late.results)):
-        if one is None or one != other:
+        if index not in decided and (one is None or one != other):
             raise ValueError(f"{scenario.name}: access {index} {scenario.ops[index][2]} gives {one} or {other}")
     if scenario.after and (early.after != late.after or early.model.memory != late.model.memory):
         raise ValueError(f"{scenario.name}: the capture depends on when an access executes")
+    tags = {candidate[2] for group in early.groups for candidate in group.candidates}
+    for need in scenario.needs:
+        if need not in tags:
+            raise ValueError(f"{scenario.name}: no edge of any free access gives {need}")
     return early
 
 
+def check_switches(scenario, run):
+    """Every SYNC write that changes the delay must meet a transmit enable edge at w - 1, w and w + 1."""
+    for group in run.groups:
+        for first, last, tag, _, _ in group.candidates:
+            _, before, _, after, kind = tag.split("_")
+            if kind == "refused" or before == after:
+                continue
+            for edge in range(first + 1, last + 2):
+                rows = (edge - 1, edge, edge + 1)
+                if not all(scenario.enable_mask(row) != scenario.enable_mask(row - 1) for row in rows):
+                    raise ValueError(f"{scenario.name}: the SYNC write of access {group.index} executed at edge {edge} "
+                                     f"meets no transmit enable edge at one of {rows}")
+        tags = sorted({candidate[2] for candidate in group.candidates})
+        print(f"{scenario.name}: access {group.index} from cycle {group.first}, {len(group.candidates)} outcomes "
+              f"({', '.join(tags)}) over {len(group.rows)} rows")
+
+
 def check_probes(scenario, run):
     """Every chain must change its code exactly 12 edges after a probe beat is accepted, plus its wait."""
     for accept, (inputs, _, accepted, pending) in enumerate(run.rows):
@@ -238,8 +449,12 @@
         lines.append(f"tables {scenario.tables}\n")
     for access, expected in scenario.preload:
         lines.append(access_line("p", access, OKAY, expected or 0, 0 if expected is None else 0xFFFFFFFF))
-    for (start, deadline, access, check), (resp, rdata) in zip(scenario.ops, run.results):
-        lines.append(access_line(f"o {start:x} {deadline:x}", access, resp, rdata if not access.write else 0, check))
+    decided = {index for group in run.groups for index in group.ops}
+    for index, ((start, deadline, access, check), result) in enumerate(zip(scenario.ops, run.results)):
+        resp, rdata = (EITHER, 0) if index in decided else result
+        lines.append(access_line(f"o {start:x} {deadline:x}", access, resp, rdata if not access.write else 0,
+                                 0 if index in decided else check))
+    candidate_rows = {row for group in run.groups for row in group.rows}
     reset_rows = sorted(scenario.resets)
     loose = {cycle + shift for cycle in reset_rows if cycle - 1 not in scenario.resets for shift in (0, 1)}
     rows = []
@@ -257,12 +472,15 @@
         if cycle not in loose:
             flags |= CHECK_TREADY | SYNC_ZERO * (outputs.sync_out == 0 and inputs.sync != 0)
             flags |= SYNC_ECHO * (outputs.sync_out == inputs.sync)
-            if cycle not in scenario.unchecked_dac:
+            if cycle in candidate_rows:
+                flags |= CANDIDATE
+            elif cycle not in scenario.unchecked_dac:
                 flags |= CHECK_DAC
         flags |= SUSTAINED * (cycle in scenario.sustained) | PROBE * (pending in scenario.probes and inputs.valid)
         dac = outputs.dac if flags & CHECK_DAC else 0
         rows.append((flags, inputs.sync, data, dac))
     lines += compress(rows)
+    lines += candidate_lines(scenario, run)
     for (access, check), (resp, rdata) in zip(scenario.after, run.after):
         if access.write or resp != OKAY or check != 0xFFFFFFFF:
             raise ValueError("accesses after the timeline are capture reads")
@@ -283,7 +501,7 @@
     while index < len(rows):
         flags, sync, data, dac = rows[index]
         count = 1
-        if data == 0 and dac == 0 and not flags & (VALID | RESET | CHECK_DAC | PROBE | SUSTAINED):
+        if data == 0 and dac == 0 and not flags & (VALID | RESET | CHECK_DAC | PROBE | SUSTAINED | CANDIDATE):
             while index + count < len(rows):
                 following = rows[index + count]
                 stamp = (sync >> 8) + count & 0x7FFF
@@ -298,6 +516,25 @@
     return lines
 
 
+def candidate_lines(scenario, run):
+    """Each group of a free access: 'x' with the access's line number among the p and o lines, then each candidate as
+    'k' with its first and last executing edge and its tag, 'd' lines with its DAC words and 'q' lines with its results.
+    Edges are counted as rows, so the model's edge m is row m + 1.
+    """
+    lines = [f"n {need}\n" for need in scenario.needs]
+    offset = len(scenario.preload)
+    for group in run.groups:
+        lines.append(f"x {offset + group.index:x}\n")
+        for first, last, tag, dacs, answers in group.candidates:
+            lines.append(f"k {first + 1:x} {last + 1:x} {tag}\n")
+            lines += [f"d {row:x} {dac:x}\n" for row, dac in zip(group.rows, dacs)]
+            for index, (resp, rdata) in zip(group.ops, answers):
+                access, check = scenario.ops[index][2], scenario.ops[index][3]
+                rdata, check = (0, 0) if access.write else (rdata, check)
+                lines.append(f"q {offset + index:x} {resp} {rdata:x} {check:x}\n")
+    return lines
+
+
 def access_line(kind, access, resp, rdata, check):
     return f"{kind} {int(access.write)} {access.size} {access.address:x} {access.data:x} {resp} {rdata:x} {check:x}\n"
 
@@ -528,6 +765,31 @@
     # a reset of one cycle leaves older samples in the pipeline, and none of them may reach the DAC
     sc.resets.add(600)
     sc.extend(720)
+
+    # revision 1: a core reset alone in mid-traffic clears delay 1, and firmware writes it again with the transmit
+    # enables low; the SYNC write is made while the enables stay at 0xFF, so its edge does not matter
+    rng = random.Random(23)
+    sc.cursor = 730
+    sc.op(Access(True, ADDR_SYNC, 1))
+    sc.op(Access(False, ADDR_SYNC))
+    for cycle in range(760, 1300):
+        sc.offer(cycle, [random_sample(rng, 0.8)], last=cycle % 64 == 63)
+    toggle(sc, rng, 830, 1010, (2, 9))
+    sc.resets |= set(range(900, 930))
+    sc.op(Access(False, ADDR_SYNC), at=945)
+    sc.op(Access(True, ADDR_SYNC, 1), at=1015)
+    sc.op(Access(False, ADDR_SYNC))
+    toggle(sc, rng, 1110, 1250, (2, 9))
+    sc.enable(1250, 0xFF)
+
+    # the bench writes SYNC at the release of this reset, where either response is allowed; the enables stay at 0xFF
+    # until this run writes SYNC itself, so the outcome does not show in the codes
+    sc.resets |= set(range(1300, 1320))
+    for cycle in range(1320, 1600):
+        sc.offer(cycle, [random_sample(rng, 0.8)], last=cycle % 64 == 63)
+    sc.op(Access(True, ADDR_SYNC, 0), at=1500)
+    sc.op(Access(False, ADDR_SYNC))
+    sc.extend(1620)
     return sc
 
 
@@ -549,6 +811,18 @@
     sc.cursor += 30
     sc.op(Access(False, ADDR_STATUS))
     sc.extend(sc.cursor + 20)
+
+    # revision 1: delay 1 through fabric resets in mid-traffic, which the bench makes between cycles 900 and 1200
+    rng = random.Random(24)
+    sc.cursor = 740
+    sc.op(Access(True, ADDR_SYNC, 1))
+    sc.op(Access(False, ADDR_SYNC))
+    for cycle in range(760, 1400):
+        sc.offer(cycle, [random_sample(rng, 0.8)], last=cycle % 100 == 99)
+    toggle(sc, rng, 840, 1300, (2, 9))
+    sc.op(Access(False, ADDR_SYNC), at=1250)
+    sc.op(Access(False, ADDR_STATUS))
+    sc.extend(1400)
     return sc
 
 
@@ -674,6 +948,100 @@
     return sc
 
 
+def toggle(sc, rng, first, last, every):
+    """Random transmit enables from first to last, each mask unlike the one before, a new one every cycle or after a
+    random number of cycles in the range every, then every chain off, which clears the modulators.
+    """
+    mask = sc.enable_mask(first - 1)
+    cycle = first
+    while cycle < last:
+        mask = rng.choice([value for value in range(256) if value != mask])
+        sc.enable(cycle, mask)
+        cycle += every if isinstance(every, int) else rng.randint(*every)
+    sc.enable(last, 0x00)
+
+
+def sync(taps):
+    """Revision 1. Latencies with delay 1, SYNC writes in mid-traffic in both directions while a capture runs, SYNC
+    writes refused while a strobe is awaited, and sweeps of one strobe across a SYNC write with a strobe-triggered swap
+    waiting, which place the strobe in the write's own cycle at one step at least.
+    """
+    sc = Scenario("sync", taps, replicated=True)
+    rng = random.Random(22)
+    sc.tables = 2
+    sc.enable(0, 0x00)
+    sc.enable(20, 0xFF)
+
+    # delay 1, then one strobe for a swap of four tiles and a capture of chain 5
+    sc.cursor = 40
+    sc.op(Access(True, ADDR_SYNC, 0xFFFFFFFF))
+    sc.op(Access(False, ADDR_SYNC))
+    toggle(sc, rng, sc.cursor, sc.cursor + 300, (2, 9))
+    sc.op(Access(True, ADDR_SWAP, 0x1A5), at=sc.cursor + 60)
+    sc.op(Access(True, ADDR_CAPTURE, 0x1D))
+    strobe = sc.cursor + 20
+    sc.strobes.add(strobe)
+    first = strobe + 6
+    sc.cursor = strobe + 40
+    sc.op(Access(False, ADDR_STATUS))
+    toggle(sc, rng, sc.cursor, sc.cursor + 100, (2, 9))
+
+    # SYNC writes while the capture runs, each with a new transmit enable mask at every cycle around it
+    for value in (0, 1):
+        sc.cursor += 120
+        toggle(sc, rng, sc.cursor, sc.cursor + SWITCH + 12, 1)
+        sc.op(Access(True, ADDR_SYNC, value), length=SWITCH, free=True)
+        sc.op(Access(False, ADDR_SYNC), at=sc.cursor + 12)
+        toggle(sc, rng, sc.cursor, sc.cursor + 100, (2, 9))
+    sc.unchecked_dac = set(range(sc.cursor + 100, first + 1950))
+    sc.cursor = first + 2048 + 20
+    sc.op(Access(False, ADDR_STATUS))
+    sc.op(Access(False, ADDR_CAPTURE_TIME))
+    for index in range(16):
+        sc.op(Access(False, 0x8000 + 4 * index))
+
+    # refused while a strobe-triggered swap waits, then while a strobe-triggered capture is armed, from either delay
+    for value in (0, 1):
+        toggle(sc, rng, sc.cursor, sc.cursor + 8 * WINDOW, (2, 9))
+        sc.op(Access(True, ADDR_SWAP, 0x1F0))
+        sc.op(Access(True, ADDR_SYNC, value))
+        sc.op(Access(False, ADDR_SYNC))
+        sc.op(Access(True, ADDR_SWAP, 0x200))
+        sc.op(Access(True, ADDR_CAPTURE, 0x1A))
+        sc.op(Access(True, ADDR_SYNC, value))
+        sc.op(Access(False, ADDR_SYNC))
+        sc.op(Access(True, ADDR_CAPTURE, 0x20))
+        sc.enable(sc.cursor, 0xFF)
+        sc.op(Access(True, ADDR_SYNC, value))
+        sc.op(Access(False, ADDR_SYNC))
+
+    # the sweeps: a strobe-triggered swap, then the SYNC write with the strobe a chosen number of cycles after its
+    # start, and the old delay written again while the transmit enables are off
+    # a step takes one core cycle more than a whole number of fabric cycles, so the three steps at one offset meet the
+    # fabric clock in each of its three phases, and the write's latency, which follows the phase, takes each of its
+    # values; one offset then puts the strobe in the write's own cycle at one step at least
+    masks = iter([rng.randint(1, 255) for _ in range(6 * len(SWEEP))])
+    for before, after in ((1, 0), (0, 1)):
+        sc.op(Access(True, ADDR_SYNC, before))
+        for offset in SWEEP:
+            for _ in range(3):
+                sc.op(Access(True, ADDR_SWAP, 0x100 | next(masks)))
+                start = sc.cursor
+                toggle(sc, rng, start, start + SWITCH + 12, 1)
+                sc.strobes.add(start + offset)
+                sc.op(Access(True, ADDR_SYNC, after), length=SWITCH, free=True)
+                sc.op(Access(True, ADDR_SYNC, before), at=start + SWITCH + 15, length=SWITCH)
+                if (sc.cursor - start + WINDOW) % 3 != 1:
+                    raise ValueError("a step of the sweep must take one core cycle more than whole fabric cycles")
+        for kind in ("refused", "strobe", "clear"):
+            sc.needs.append(f"delay_{before}_to_{after}_{kind}")
+    sc.op(Access(False, ADDR_STATUS))
+    sc.extend(sc.cursor + 20)
+    for cycle in range(30, sc.length):
+        sc.offer(cycle, [random_sample(rng, 0.8) if cycle % 37 else extreme_sample(rng)], last=cycle % 64 == 63)
+    return sc
+
+
 def residue_low(taps, chain, rail, width=1500, depth=40):
     """Samples that take one rail's residue below its range, from cleared errors and an empty history, found by a beam
     search over the model's predistorter and noise shaper with the active gains; the beam keeps the states whose
@@ -860,7 +1228,7 @@
     return lines
 
 
-SCENARIOS = [workload, swap, capture, capture_now, capture_chains, core_reset, fabric_reset, fifo, txen]
+SCENARIOS = [workload, swap, capture, capture_now, capture_chains, core_reset, fabric_reset, fifo, txen, sync]
 
 
 def main():
@@ -876,14 +1244,21 @@
         for step in table_accesses(taps)))
     collide = options.out / "collide.vec"
     collide.write_text(HEADER + f"taps {taps}\n" + "".join(bank_probes(taps)))
-    for make in SCENARIOS:
-        scenario = make(taps)
-        run = build(scenario)
+    scenarios = [make(taps) for make in SCENARIOS]
+
+    # both passes of every scenario run side by side on four processes, those with free accesses first
+    order = sorted(scenarios, key=lambda scenario: (-len(scenario.free), -scenario.length))
+    with ProcessPoolExecutor(max_workers=4) as pool:
+        passes = {(scenario.name, late): pool.submit(Run, scenario, late)
+                  for scenario in order for late in (False, True)}
+    for scenario in scenarios:
+        run = build(scenario, passes[scenario.name, False].result(), passes[scenario.name, True].result())
         for chain, rail, kind in scenario.reached:
             if kind not in run.model.shapers[chain][rail].overloads:
                 raise ValueError(f"{scenario.name}: chain {chain} rail {rail} never reaches '{kind}'")
         check_probes(scenario, run)
         check_carries(scenario, run)
+        check_switches(scenario, run)
         path = write(scenario, run, options.out)
         print(f"{path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}: {path.stat().st_size // 1024} kB")
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -3,8 +3,8 @@
 
 sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
 
-from txdfe_model import (Access, Inputs, NoiseShaper, Txdfe, gain_address, gain_index, gain_word, level_address,
-                         predistort)
+from txdfe_model import (ADDR_CAPTURE, ADDR_SWAP, ADDR_SYNC, ERROR, OKAY, Access, Inputs, NoiseShaper, Txdfe,
+                         gain_address, gain_index, gain_word, level_address, predistort)
 
 
 def unity_gains(taps, gi=1024, gq=0):
@@ -159,3 +159,235 @@
     assert code_of(10) == 12
     assert model.execute(Access(False, 0xC)) == (0, 0)
     assert model.gains[0][1][0][0] == (1024, 0)
+
+
+# revision 1: SYNC register and the second sync stage
+# the model executes the accesses passed with its edge e at the core edge e + 1, and its edge e takes row e of sync_in
+
+STROBE = 1 << 23
+
+
+def stamped(edge, enables=0xFF, strobe=False):
+    """A sync word that names the edge at which the sync register takes it."""
+    return strobe * STROBE | (edge & 0x7FFF) << 8 | enables
+
+
+def run_edges(model, first, last, sync=stamped, accesses=None):
+    """Steps the model from edge first to edge last; accesses maps a core edge w to the accesses executed there."""
+    results = {}
+    for edge in range(first, last + 1):
+        executed = (accesses or {}).get(edge + 1, [])
+        _, answers = model.step(Inputs(0, 0, 0, sync(edge)), executed)
+        if executed:
+            results[edge + 1] = answers
+    return results
+
+
+def bus_stamps(model, first, last, sync=stamped, accesses=None):
+    stamps = {}
+    for edge in range(first, last + 1):
+        run_edges(model, edge, edge, sync, accesses)
+        stamps[edge] = model.bus >> 8 & 0x7FFF
+    return stamps
+
+
+def test_config_reads_revision_1():
+    assert Txdfe(3).execute(Access(False, 0x4)) == (OKAY, 0x13)
+    assert Txdfe(1).execute(Access(False, 0x4)) == (OKAY, 0x11)
+
+
+def test_sync_register_fields():
+    model = Txdfe(2)
+    assert model.execute(Access(False, ADDR_SYNC)) == (OKAY, 0)
+    assert model.execute(Access(True, ADDR_SYNC, 0xFFFFFFFF)) == (OKAY, 0)
+    assert model.execute(Access(False, ADDR_SYNC)) == (OKAY, 1)
+    assert model.execute(Access(True, ADDR_SYNC, 0xFFFFFFFE)) == (OKAY, 0)
+    assert model.execute(Access(False, ADDR_SYNC)) == (OKAY, 0)
+    assert model.execute(Access(True, ADDR_SYNC, 1, size=1)) == (ERROR, 0)
+    assert model.execute(Access(False, ADDR_SYNC)) == (OKAY, 0)
+
+
+def test_internal_bus_with_each_delay():
+    model = loaded_model()
+    run_edges(model, 0, 9)
+    assert bus_stamps(model, 10, 12) == {10: 10, 11: 11, 12: 12}
+    model.execute(Access(True, ADDR_SYNC, 1))
+    assert bus_stamps(model, 13, 15) == {13: 12, 14: 13, 15: 14}
+    assert model.sync_register >> 8 & 0x7FFF == 15
+
+
+def test_changing_the_delay_from_0_to_1():
+    model = loaded_model()
+    run_edges(model, 0, 19)
+    w = 30
+    stamps = bus_stamps(model, 20, 35, accesses={w: [Access(True, ADDR_SYNC, 1)]})
+    assert [stamps[edge] for edge in (w - 2, w - 1, w, w + 1)] == [w - 2, w - 1, w - 1, w]
+
+
+def test_changing_the_delay_from_1_to_0():
+    model = loaded_model()
+    run_edges(model, 0, 9)
+    model.execute(Access(True, ADDR_SYNC, 1))
+    w = 30
+    stamps = bus_stamps(model, 10, 35, accesses={w: [Access(True, ADDR_SYNC, 0)]})
+    assert [stamps[edge] for edge in (w - 2, w - 1, w, w + 1)] == [w - 3, w - 2, w, w + 1]
+
+
+def test_a_write_that_keeps_the_delay_changes_nothing():
+    model = loaded_model()
+    run_edges(model, 0, 9)
+    model.execute(Access(True, ADDR_SYNC, 1))
+    stamps = bus_stamps(model, 10, 35, accesses={30: [Access(True, ADDR_SYNC, 1)]})
+    assert all(stamps[edge] == edge - 1 for edge in stamps)
+
+
+def enable_pins(delay, rise, write=None, edges=50):
+    """First edge at which chain 0 leaves the idle code, for a transmit enable that rises in the value of edge rise."""
+    model = loaded_model()
+    model.execute(Access(True, ADDR_SYNC, delay))
+    accesses = {write: [Access(True, ADDR_SYNC, 1 - delay)]} if write is not None else {}
+    idle = sum(0x210 << 10 * chain for chain in range(8))
+    for edge in range(edges):
+        executed = accesses.get(edge + 1, [])
+        sync = stamped(edge, 0xFF if edge >= rise else 0x00)
+        outputs, _ = model.step(Inputs(1, 0x20002000, 0, sync), executed)
+        if outputs.dac & 0x3FF != idle & 0x3FF:
+            return edge
+    return None
+
+
+def test_transmit_enable_latency_with_each_delay():
+    assert enable_pins(0, 20) == 23
+    assert enable_pins(1, 20) == 24
+
+
+def test_transmit_enable_edges_around_a_change_from_0_to_1():
+    w = 30
+    assert enable_pins(0, w - 1, write=w) == w + 2
+    assert enable_pins(0, w, write=w) == w + 4
+    assert enable_pins(0, w + 1, write=w) == w + 5
+
+
+def test_transmit_enable_edges_around_a_change_from_1_to_0():
+    w = 30
+    assert enable_pins(1, w - 2, write=w) == w + 2
+    assert enable_pins(1, w - 1, write=w) == w + 3
+    assert enable_pins(1, w, write=w) == w + 3
+    assert enable_pins(1, w + 1, write=w) == w + 4
+
+
+def exchange_edge(model, first, last, sync=stamped, accesses=None):
+    """The edge at which the active bank of tile 0 changes, and the results of the accesses."""
+    bank = model.active[0]
+    results = {}
+    for edge in range(first, last + 1):
+        results.update(run_edges(model, edge, edge, sync, accesses))
+        if model.active[0] != bank:
+            return edge, results
+    return None, results
+
+
+def strobe_at(*edges):
+    return lambda edge: stamped(edge, strobe=edge in edges)
+
+
+def test_strobe_swap_with_each_delay():
+    for delay, exchanged in ((0, 43), (1, 44)):
+        model = loaded_model()
+        model.execute(Access(True, ADDR_SYNC, delay))
+        run_edges(model, 0, 9)
+        model.execute(Access(True, ADDR_SWAP, 0x101))
+        assert exchange_edge(model, 10, 60, strobe_at(40))[0] == exchanged
+
+
+def test_immediate_swap_is_exchanged_three_edges_after_its_command():
+    model = loaded_model()
+    run_edges(model, 0, 9)
+    edge, results = exchange_edge(model, 10, 40, accesses={20: [Access(True, ADDR_SWAP, 0x001)]})
+    assert results[20] == [(OKAY, 0)]
+    assert edge == 23
+
+
+def test_an_access_sees_the_banks_exchanged_at_the_edge_before():
+    model = loaded_model()
+    run_edges(model, 0, 9)
+    reads = {edge: [Access(False, 0xC)] for edge in (23, 24)}
+    results = run_edges(model, 10, 30, accesses={20: [Access(True, ADDR_SWAP, 0x001)], **reads})
+    assert results[23] == [(OKAY, 0x002)]
+    assert results[24] == [(OKAY, 0x100)]
+
+
+def test_strobe_capture_with_each_delay():
+    for delay, first in ((0, 45), (1, 46)):
+        model = loaded_model()
+        model.execute(Access(True, ADDR_SYNC, delay))
+        run_edges(model, 0, 9)
+        model.execute(Access(True, ADDR_CAPTURE, 0x18))
+        run_edges(model, 10, 50, strobe_at(40))
+        assert model.capture_first == first
+        assert model.capture_time == 40
+
+
+def test_sync_write_refused_while_a_strobe_is_awaited():
+    for command in ((ADDR_SWAP, 0x101), (ADDR_CAPTURE, 0x18)):
+        model = loaded_model()
+        run_edges(model, 0, 9)
+        model.execute(Access(True, *command))
+        results = run_edges(model, 10, 30, accesses={20: [Access(True, ADDR_SYNC, 1)], 25: [Access(False, ADDR_SYNC)]})
+        assert results == {20: [(ERROR, 0)], 25: [(OKAY, 0)]}
+        assert model.delay == 0
+
+
+def test_sync_write_accepted_with_the_strobe_in_its_own_cycle():
+    w = 30
+    for delay, strobe in ((0, w - 1), (1, w - 2)):
+        model = loaded_model()
+        model.execute(Access(True, ADDR_SYNC, delay))
+        run_edges(model, 0, 9)
+        model.execute(Access(True, ADDR_SWAP, 0x101))
+        edge, results = exchange_edge(model, 10, 60, strobe_at(strobe), {w: [Access(True, ADDR_SYNC, 1 - delay)]})
+        assert results[w] == [(OKAY, 0)]
+        assert model.delay == 1 - delay
+        assert edge == w + 2
+
+
+def test_sync_write_refused_with_the_strobe_in_the_next_cycle():
+    w = 30
+    for delay, strobe in ((0, w), (1, w - 1)):
+        model = loaded_model()
+        model.execute(Access(True, ADDR_SYNC, delay))
+        run_edges(model, 0, 9)
+        model.execute(Access(True, ADDR_SWAP, 0x101))
+        edge, results = exchange_edge(model, 10, 60, strobe_at(strobe), {w: [Access(True, ADDR_SYNC, 1 - delay)]})
+        assert results[w] == [(ERROR, 0)]
+        assert model.delay == delay
+        assert edge == w + 3
+
+
+def test_the_repeated_strobe_of_a_change_from_0_to_1_does_nothing():
+    w = 30
+    model = loaded_model()
+    run_edges(model, 0, 9)
+    model.execute(Access(True, ADDR_SWAP, 0x101))
+    model.execute(Access(True, ADDR_CAPTURE, 0x18))
+    edge, results = exchange_edge(model, 10, 40, strobe_at(w - 1), {w: [Access(True, ADDR_SYNC, 1)]})
+    assert results[w] == [(OKAY, 0)]
+    assert edge == w + 2
+    run_edges(model, edge + 1, edge + 20)
+    assert model.active[0] == 1 and not model.swap_pending
+    assert model.capture_first == w + 4
+    assert model.capture_time == w - 1
+
+
+def test_core_reset_clears_the_delay_and_a_fabric_reset_keeps_it():
+    model = loaded_model()
+    run_edges(model, 0, 9)
+    model.execute(Access(True, ADDR_SYNC, 1))
+    model.step(Inputs(fabric_reset=1))
+    assert model.execute(Access(False, ADDR_SYNC)) == (OKAY, 1)
+    for _ in range(4):
+        model.step(Inputs(reset=1))
+    for _ in range(4):
+        model.step(Inputs())
+    assert model.execute(Access(False, ADDR_SYNC)) == (OKAY, 0)
+    assert enable_pins(0, 20) == 23
