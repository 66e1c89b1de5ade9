"""Functional patch of the routed top: the 1.0 netlist changed so that it computes what the patched synthesis does.

Both netlists are read as Yosys JSON, with registers, macros and ports as the leaves of every cone, named as in
the netlists. An endpoint (an input of a register or macro, or an output port) whose cones differ in structure is
changed only if a SAT proof finds its functions different, and every endpoint that only the patched netlist has
is changed. From each changed endpoint both cones are walked down together while their cells agree, and where
they part, the 1.0 cell's input is rewired to a copy of the new cone, down to the first nets that the 1.0
netlist already has, equal in structure or, on random patterns, in function; each pair taken as equal on random
patterns alone is proved, and the walk is made again without the pairs that a proof refutes. The patched 1.0
netlist is then proved equal to the patched synthesis at every endpoint that the patch reaches, before the patch
is written.
"""

import argparse
import gzip
import json
import random
import re
import subprocess
import sys
from pathlib import Path

LEAF = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|txdfe_tile)")
TIE = {"TIEHI": "1", "TIELO": "0"}
# a cell's logic function, without its drive and threshold flavour, which synthesis picks afresh in every run
FUNCTION = re.compile(r"^([A-Za-z0-9]+?)(x\d*p?\d+f?)?_")
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")
CONSTANT = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz"}


class Netlist:
    def __init__(self, path, table, module=None):
        if module is None:
            module = json.loads(Path(path).read_text())["modules"]["txdfe"]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.table = table
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                sys.exit(f"cones: cell {name} of {path} has no pin directions; read its library first")
            for pin, bits in cell["connections"].items():
                if directions[pin] != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        sys.exit(f"cones: output {name}.{pin} of {path} drives a constant")
                    if bit in self.driver:
                        sys.exit(f"cones: net bit {bit} of {path} has two drivers")
                    self.driver[bit] = ("cell", name, pin, index)
        self.signature = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    for bit in bits:
                        self.loads.setdefault(bit, []).append((name, pin))

    def function(self, name):
        return FUNCTION.match(self.cells[name]["type"]).group(1)

    def logic_driver(self, bit):
        """the logic cell that drives a bit, past buffers, or None for a leaf, port, tie cell or constant"""
        while not isinstance(bit, str):
            driver = self.driver.get(bit)
            if driver is None or driver[0] == "port" or self.is_leaf(driver[1]):
                return None, bit
            cell = self.cells[driver[1]]
            if TIE.get(cell["type"].split("x")[0]) is not None:
                return None, bit
            if self.function(driver[1]) in BUFFERS:
                bit = cell["connections"]["A"][0]
                continue
            return driver, bit
        return None, bit

    def fanout_endpoints(self, name):
        """endpoints that a logic cell's output reaches"""
        found = set()
        stack = [bit for pin, bits in self.cells[name]["connections"].items()
                 if self.cells[name]["port_directions"][pin] == "output" for bit in bits]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for load, pin in self.loads.get(bit, []):
                cell = self.cells[load]
                if self.is_leaf(load):
                    bits = cell["connections"][pin]
                    found.add(("pin", load, pin, bits.index(bit) if len(bits) > 1 else None))
                    continue
                stack.extend(b for p, bs in cell["connections"].items()
                             if cell["port_directions"][p] == "output" for b in bs)
            for name_port, port in self.ports.items():
                if port["direction"] == "output" and bit in port["bits"]:
                    index = port["bits"].index(bit)
                    found.add(("port", name_port, index if len(port["bits"]) > 1 else None))
        return found

    def is_leaf(self, name):
        return bool(LEAF.match(self.cells[name]["type"]))

    def sign(self, bit):
        """signature number of a net bit, from its cone"""
        if isinstance(bit, str):
            return self.table.number(("constant", bit))
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.signature:
                stack.pop()
                continue
            driver = self.driver.get(top)
            if driver is None:
                self.signature[top] = self.table.number(("undriven",))
                stack.pop()
                continue
            if driver[0] == "port":
                self.signature[top] = self.table.number(driver)
                stack.pop()
                continue
            _, name, pin, index = driver
            cell = self.cells[name]
            tie = TIE.get(cell["type"].split("x")[0])
            if tie is not None:
                self.signature[top] = self.table.number(("constant", tie))
                stack.pop()
                continue
            if self.is_leaf(name):
                self.signature[top] = self.table.number(("leaf", cell["type"].split("_")[0], name, pin, index))
                stack.pop()
                continue
            inputs = [(input_pin, bits) for input_pin, bits in sorted(cell["connections"].items())
                      if cell["port_directions"][input_pin] == "input"]
            function = FUNCTION.match(cell["type"]).group(1)
            if function in BUFFERS:
                source = inputs[0][1][0]
                if isinstance(source, str) or source in self.signature:
                    self.signature[top] = self.sign_done(source)
                    stack.pop()
                else:
                    stack.append(source)
                continue
            waiting = [b for _, bits in inputs for b in bits if not isinstance(b, str) and b not in self.signature]
            if waiting:
                stack.extend(waiting)
                continue
            key = (function, pin, index, symmetric_inputs(function, [(input_pin, self.sign_done(bits[0]))
                                                                   for input_pin, bits in inputs]))
            self.signature[top] = self.table.number(key)
            stack.pop()
        return self.signature[bit]

    def sign_done(self, bit):
        if isinstance(bit, str):
            return self.table.number(("constant", bit))
        return self.signature[bit]

    def endpoints(self):
        """{endpoint: bit} for every input bit of a leaf cell and every output port bit"""
        found = {}
        for name, cell in self.cells.items():
            if not self.is_leaf(name):
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "input":
                    continue
                for index, bit in enumerate(bits):
                    found[("pin", name, pin, index if len(bits) > 1 else None)] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    found[("port", name, index if len(port["bits"]) > 1 else None)] = bit
        return found


def symmetric_inputs(function, inputs):
    """the input signatures in an order that does not depend on which of two like pins synthesis used"""
    if re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)", function):
        return ("all", tuple(sorted(signature for _, signature in inputs)))
    groups = {}
    for pin, signature in inputs:
        groups.setdefault(re.sub(r"\d+$", "", pin), []).append(signature)
    ordered = [(name, tuple(sorted(values))) for name, values in sorted(groups.items())]
    if re.match(r"^(AO|OA|AOI|OAI)\d+$", function):
        return ("groups", tuple(sorted(values for _, values in ordered)))
    return ("pins", tuple(ordered))


class Table:
    def __init__(self):
        self.numbers = {}

    def number(self, key):
        return self.numbers.setdefault(key, len(self.numbers))


def liberty_functions(paths, types):
    """{cell type: {output pin: Python expression over its input pins}} from the Liberty files"""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"^\s*cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"^\s*pin\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"^\s*function\s*:\s*\"(.*)\"\s*;", line)
                if found and cell in types:
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if text.strip() == "0":
                        text = "0"
                    elif text.strip() == "1":
                        text = "~0"
                    functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    missing = sorted(set(types) - set(functions))
    if missing:
        sys.exit(f"cones: no function in the Liberty files for {missing[:5]}")
    return functions


PATTERNS = 256
MASK = (1 << PATTERNS) - 1


def informative(value):
    """a net that random patterns hardly ever set, or hardly ever clear, such as an address decode, is paired
    by structure alone"""
    ones = bin(value).count("1")
    return 8 <= ones <= PATTERNS - 8


def simulate(netlist, functions, seed=1):
    """random values of every net bit, with the leaves drawn by their names, so that both netlists share them"""
    values = {}

    def leaf_value(key):
        return random.Random(f"{seed}:{key}").getrandbits(PATTERNS)

    def value(bit):
        if isinstance(bit, str):
            return MASK if bit == "1" else 0
        return values[bit]

    for bit, driver in netlist.driver.items():
        if driver[0] == "port":
            values[bit] = leaf_value(driver)
        elif netlist.is_leaf(driver[1]):
            values[bit] = leaf_value(("leaf", driver[1], driver[2], driver[3]))
    for name, cell in netlist.cells.items():
        tie = TIE.get(cell["type"].split("x")[0])
        if tie is not None:
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for bit in bits:
                        values[bit] = MASK if tie == "1" else 0
    stack = [bit for bit in netlist.driver if bit not in values]
    while stack:
        bit = stack[-1]
        if bit in values:
            stack.pop()
            continue
        _, name, pin, _ = netlist.driver[bit]
        cell = netlist.cells[name]
        inputs = {p: bits[0] for p, bits in cell["connections"].items() if cell["port_directions"][p] == "input"}
        waiting = [b for b in inputs.values() if not isinstance(b, str) and b not in values and b in netlist.driver]
        if waiting:
            stack.extend(waiting)
            continue
        scope = {p: (value(b) if isinstance(b, str) or b in values else 0) for p, b in inputs.items()}
        values[bit] = eval(functions[cell["type"]][pin], {}, scope) & MASK
        stack.pop()
    return values


def cone_cells(netlist, bit, cells, leaves):
    """the logic cells of a bit's cone, and its leaf bits, into cells and leaves"""
    stack = [bit]
    while stack:
        bit = stack.pop()
        if isinstance(bit, str):
            continue
        driver = netlist.driver.get(bit)
        if driver is None:
            leaves[bit] = ("undriven", bit)
            continue
        if driver[0] == "port":
            leaves[bit] = driver
            continue
        name = driver[1]
        cell = netlist.cells[name]
        tie = TIE.get(cell["type"].split("x")[0])
        if tie is not None:
            leaves[bit] = ("constant", tie)
            continue
        if netlist.is_leaf(name):
            leaves[bit] = ("leaf", name, driver[2], driver[3])
            continue
        if name in cells:
            continue
        cells[name] = cell
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                stack.extend(bits)


def functional_changes(old, new, endpoints, old_endpoints, new_endpoints, liberty, folder):
    """the endpoints among those given whose cones differ in function, by a SAT proof of each in Yosys"""
    lines = []
    inputs = {}
    outputs = []
    body = []

    def net(prefix, bit, leaves):
        if isinstance(bit, str):
            return CONSTANT[bit]
        if bit in leaves:
            leaf = leaves[bit]
            if leaf[0] == "constant":
                return CONSTANT[leaf[1]]
            key = "leaf_" + re.sub(r"[^A-Za-z0-9_]", "_", "_".join(str(part) for part in leaf))
            inputs[key] = 1
            return key
        return f"{prefix}_{bit}"

    def cones(prefix, netlist, chosen):
        cells = {}
        leaves = {}
        for endpoint in endpoints:
            cone_cells(netlist, chosen[endpoint], cells, leaves)
        return cells, leaves

    for prefix, netlist, chosen in (("old", old, old_endpoints), ("new", new, new_endpoints)):
        cells, leaves = cones(prefix, netlist, chosen)
        wires = set()
        for name, cell in cells.items():
            connections = []
            for pin, bits in cell["connections"].items():
                connections.append(f".{pin}({net(prefix, bits[0], leaves)})")
                for bit in bits:
                    if not isinstance(bit, str) and bit not in leaves:
                        wires.add(f"{prefix}_{bit}")
            body.append(f"  {cell['type']} {prefix}_cell_{len(body)} ({', '.join(connections)});")
        lines.extend(f"  wire {wire};" for wire in sorted(wires))
        for endpoint in endpoints:
            bit = chosen[endpoint]
            if not isinstance(bit, str) and bit not in leaves and f"{prefix}_{bit}" not in wires:
                lines.append(f"  wire {prefix}_{bit};")
    for number, endpoint in enumerate(endpoints):
        left = net("old", old_endpoints[endpoint], {})
        right = net("new", new_endpoints[endpoint], {})
        outputs.append(f"difference_{number}")
        body.append(f"  assign difference_{number} = {left} ^ {right};")

    # leaves of either side reach the miter as inputs
    for prefix, netlist, chosen in (("old", old, old_endpoints), ("new", new, new_endpoints)):
        cells, leaves = cones(prefix, netlist, chosen)
        for bit in leaves:
            if leaves[bit][0] != "constant":
                body.append(f"  assign {prefix}_{bit} = {net(prefix, bit, leaves)};")
                lines.append(f"  wire {prefix}_{bit};")

    ports = sorted(inputs) + outputs
    text = [f"module miter({', '.join(ports)});"]
    text += [f"  input {name};" for name in sorted(inputs)]
    text += [f"  output {name};" for name in outputs]
    text += sorted(set(lines)) + body + ["endmodule", ""]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "miter.v").write_text("\n".join(text))

    script = [f"read_liberty -ignore_miss_func {path}" for path in liberty]
    script += [f"read_verilog {folder / 'miter.v'}", "hierarchy -top miter", "flatten", "opt_clean"]
    script += [f"tee -o {folder / f'proof_{number}.log'} sat -prove difference_{number} 0 miter"
               for number in range(len(endpoints))]
    (folder / "proof.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(folder / "proof.ys")], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cones: the proof run failed: {result.stderr[-2000:]}")
    changed = []
    for number, endpoint in enumerate(endpoints):
        log = (folder / f"proof_{number}.log").read_text()
        if "SAT proof finished - no model found: SUCCESS!" in log:
            continue
        if "SAT proof finished - model found: FAIL!" in log:
            changed.append(endpoint)
            continue
        sys.exit(f"cones: the proof of {endpoint_name(endpoint)} ended undecided ({folder / f'proof_{number}.log'})")
    return changed


def endpoint_name(endpoint):
    if endpoint[0] == "pin":
        _, name, pin, index = endpoint
        return f"{name}/{pin}" + ("" if index is None else f"[{index}]")
    _, name, index = endpoint
    return name + ("" if index is None else f"[{index}]")


def pair_inputs(function, old_inputs, new_inputs):
    """(pin, old bit, new bit) for each input of two cells of one function, like pins paired by equal cones"""
    def groups(inputs):
        found = {}
        for pin, bit, signature in inputs:
            key = "all" if re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)", function) else re.sub(r"\d+$", "", pin)
            found.setdefault(key, []).append((pin, bit, signature))
        return found

    old_groups = groups(old_inputs)
    new_groups = groups(new_inputs)
    if sorted(old_groups) != sorted(new_groups):
        return None
    pairs = []
    for key, olds in sorted(old_groups.items()):
        news = list(new_groups[key])
        if len(olds) != len(news):
            return None
        rest = []
        for pin, bit, signature in olds:
            equal = next((entry for entry in news if entry[2] == signature), None)
            if equal is not None:
                news.remove(equal)
                pairs.append((pin, bit, equal[1]))
            else:
                rest.append((pin, bit))
        pairs.extend((pin, bit, entry[1]) for (pin, bit), entry in zip(rest, news))
    return pairs


class Matcher:
    """rewires of the 1.0 netlist that give each changed endpoint its new function, found by walking both cones
    from the endpoint while their cells agree, so that only the differing parts are copied"""

    def __init__(self, old, new, changed, old_values, new_values):
        self.old = old
        self.new = new
        self.old_values = old_values
        self.new_values = new_values
        self.refuted = set()
        self.assumed = set()
        self.changed = set(changed)
        self.rewires = {}
        self.fanout = {}

    def same(self, old_bit, new_bit):
        """equal in structure, or in every random pattern unless a proof refuted the pair"""
        if isinstance(old_bit, str) or isinstance(new_bit, str):
            return old_bit == new_bit
        if self.old.sign(old_bit) == self.new.sign(new_bit):
            return True
        value = self.old_values[old_bit]
        if value != self.new_values[new_bit] or not informative(value) or (old_bit, new_bit) in self.refuted:
            return False
        self.assumed.add((old_bit, new_bit))
        return True

    def inputs(self, netlist, values, name):
        cell = netlist.cells[name]
        return [(pin, bits[0], (MASK if bits[0] == "1" else 0) if isinstance(bits[0], str) else values[bits[0]])
                for pin, bits in sorted(cell["connections"].items()) if cell["port_directions"][pin] == "input"]

    def rewirable(self, name):
        if name not in self.fanout:
            self.fanout[name] = self.old.fanout_endpoints(name) <= self.changed
        return self.fanout[name]

    def match(self, old_bit, new_bit):
        """rewires below old_bit that give it new_bit's function, or None where the cells differ"""
        if self.same(old_bit, new_bit):
            return {}
        old_driver, old_bit = self.old.logic_driver(old_bit)
        new_driver, new_bit = self.new.logic_driver(new_bit)
        if old_driver is None or new_driver is None:
            return None
        name = old_driver[1]
        function = self.old.function(name)
        if function != self.new.function(new_driver[1]) or old_driver[2] != new_driver[2]:
            return None
        pairs = pair_inputs(function, self.inputs(self.old, self.old_values, name),
                            self.inputs(self.new, self.new_values, new_driver[1]))
        if pairs is None:
            return None
        rewires = {}
        for pin, old_input, new_input in pairs:
            if self.same(old_input, new_input):
                continue
            below = self.match(old_input, new_input)
            if below is None:
                if not self.rewirable(name):
                    return None
                rewires[(name, pin)] = new_input
            else:
                rewires.update(below)
        return rewires

    def endpoint(self, endpoint, old_bit, new_bit):
        found = self.match(old_bit, new_bit)
        if found is None:
            found = {(endpoint[1], endpoint[2] if endpoint[3] is None else f"{endpoint[2]}[{endpoint[3]}]"): new_bit}
        for key, bit in found.items():
            if key in self.rewires and self.rewires[key] != bit and \
                    self.new_values[self.rewires[key]] != self.new_values[bit]:
                sys.exit(f"cones: {key[0]}/{key[1]} would take two different cones")
            self.rewires[key] = bit


def tainted_bits(old, rewires):
    """1.0 net bits whose function the rewires change"""
    stack = []
    for (name, pin) in rewires:
        cell = old.cells[name]
        if not old.is_leaf(name):
            stack.extend(b for p, bs in cell["connections"].items() if cell["port_directions"][p] == "output" for b in bs)
    tainted = set()
    while stack:
        bit = stack.pop()
        if bit in tainted:
            continue
        tainted.add(bit)
        for load, _ in old.loads.get(bit, []):
            if old.is_leaf(load):
                continue
            cell = old.cells[load]
            stack.extend(b for p, bs in cell["connections"].items() if cell["port_directions"][p] == "output" for b in bs)
    return tainted


def patch(old, new, liberty, folder):
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    old_leaves = {name for name in old.cells if old.is_leaf(name)}
    new_leaves = {name for name in new.cells if new.is_leaf(name)}

    # endpoints whose cones differ in structure, of which those that the patched netlist adds are changed, and
    # the others are changed only if their function differs
    added = []
    differ = []
    for endpoint, bit in sorted(new_endpoints.items(), key=lambda item: str(item[0])):
        if endpoint not in old_endpoints:
            added.append(endpoint)
        elif old.sign(old_endpoints[endpoint]) != new.sign(bit):
            differ.append(endpoint)
    proved = functional_changes(old, new, differ, old_endpoints, new_endpoints, liberty, folder / "endpoints") if differ else []
    print(f"cones: {len(differ)} endpoints differ in structure, {len(proved)} of them in function")
    changed = sorted(added + proved, key=str)

    # random simulation of both netlists, which pairs the nets of equal function
    types = {cell["type"] for netlist in (old, new) for name, cell in netlist.cells.items()
             if not netlist.is_leaf(name) and TIE.get(cell["type"].split("x")[0]) is None}
    functions = liberty_functions(liberty, types)
    old_values = simulate(old, functions)
    new_values = simulate(new, functions)

    # rewires of the 1.0 cells, and the new cones that they take, found again until every pair of nets taken as
    # equal on the random patterns alone is proved equal
    matcher = Matcher(old, new, proved, old_values, new_values)
    proved_pairs = set()

    def walk(rewires, by_value):
        """cells of the new cones that the 1.0 netlist has no untouched equal of, and the 1.0 nets taken"""
        cells = {}
        reused = {}
        starts = list(rewires.values())
        for name in sorted(new_leaves - old_leaves):
            cell = new.cells[name]
            starts.extend(b for p, bs in cell["connections"].items() if cell["port_directions"][p] == "input" for b in bs)
        stack = list(starts)
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in reused:
                continue
            candidates = [b for b in by_value.get(new_values[bit], []) if (b, bit) not in matcher.refuted]
            structural = [b for b in candidates if old.sign(b) == new.sign(bit)]
            if not informative(new_values[bit]):
                candidates = []
            if structural or candidates:
                choice = (structural or candidates)[0]
                if not structural:
                    matcher.assumed.add((choice, bit))
                reused[bit] = old.driver[choice]
                continue
            driver = new.driver.get(bit)
            if driver is None or driver[0] == "port":
                sys.exit(f"cones: the patch reaches net bit {bit}, which the 1.0 netlist lacks")
            name = driver[1]
            if new.is_leaf(name):
                if name in old_leaves:
                    sys.exit(f"cones: leaf {name} is in both netlists with different outputs")
                continue
            if name in cells:
                continue
            cells[name] = new.cells[name]
            for input_pin, bits in new.cells[name]["connections"].items():
                if new.cells[name]["port_directions"][input_pin] == "input":
                    stack.extend(bits)
        return cells, reused

    for attempt in range(1, 11):
        matcher.rewires = {}
        matcher.fanout = {}
        matcher.assumed = set()
        for endpoint in proved:
            matcher.endpoint(endpoint, old_endpoints[endpoint], new_endpoints[endpoint])
        rewires = matcher.rewires
        tainted = tainted_bits(old, rewires)
        by_value = {}
        for bit in old.driver:
            if bit not in tainted:
                by_value.setdefault(old_values[bit], []).append(bit)

        cells, reused = walk(rewires, by_value)

        pending = sorted(matcher.assumed - proved_pairs)
        if not pending:
            break
        keys = [("pair", "pair", number) for number in range(len(pending))]
        refuted = functional_changes(old, new, keys, {key: pair[0] for key, pair in zip(keys, pending)},
                                     {key: pair[1] for key, pair in zip(keys, pending)}, liberty,
                                     folder / f"pairs_{attempt}")
        refuted_pairs = {pending[key[2]] for key in refuted}
        proved_pairs |= set(pending) - refuted_pairs
        matcher.refuted |= refuted_pairs
        print(f"cones: attempt {attempt}, {len(pending)} pairs of nets equal on random patterns, {len(refuted_pairs)} refuted")
        if not refuted_pairs:
            break
    else:
        sys.exit("cones: the pairs of equal nets did not settle in ten attempts")

    added_leaves = sorted(new_leaves - old_leaves)
    removed_leaves = sorted(old_leaves - new_leaves)
    return changed, rewires, cells, reused, added_leaves, removed_leaves, new_endpoints


def patched_netlist(old, new, rewires, cells, reused, added_leaves, table):
    """the 1.0 netlist with the patch applied, for its proof"""
    offset = 1 + max(bit for bit in list(old.driver) + [b for bits in old.loads for b in [bits]] if isinstance(bit, int))
    mapping = {}

    def mapped(bit):
        if isinstance(bit, str):
            return bit
        if bit in reused:
            driver = reused[bit]
            if driver[0] == "port":
                return old.ports[driver[1]]["bits"][driver[2]]
            return old.cells[driver[1]]["connections"][driver[2]][driver[3]]
        if new.driver.get(bit, ("",))[0] == "port":
            driver = new.driver[bit]
            return old.ports[driver[1]]["bits"][driver[2]]
        return mapping.setdefault(bit, offset + bit)

    module_cells = {name: {"type": cell["type"], "port_directions": cell["port_directions"],
                           "connections": {pin: list(bits) for pin, bits in cell["connections"].items()}}
                    for name, cell in old.cells.items()}
    for name, cell in cells.items():
        module_cells["patch_" + name] = {"type": cell["type"], "port_directions": cell["port_directions"],
                                         "connections": {pin: [mapped(b) for b in bits] for pin, bits in cell["connections"].items()}}
    for name in added_leaves:
        cell = new.cells[name]
        module_cells[name] = {"type": cell["type"], "port_directions": cell["port_directions"],
                              "connections": {pin: [mapped(b) for b in bits] for pin, bits in cell["connections"].items()}}
    for (name, pin), bit in rewires.items():
        base, index = (pin, 0)
        found = re.match(r"^(.+)\[(\d+)\]$", pin)
        if found and found.group(1) in module_cells[name]["connections"]:
            base, index = found.group(1), int(found.group(2))
        module_cells[name]["connections"][base][index] = mapped(bit)
    return Netlist(None, table, {"cells": module_cells, "ports": old.ports})


def bit_name(name, index, width):
    return name if width == 1 else f"{name}[{index}]"


def net_source(old, new, reused, bit):
    """how the patch reaches a net bit of the patched netlist, by the database's names of ports and pins"""
    if isinstance(bit, str):
        return {"constant": bit}
    if bit in reused:
        netlist, driver = old, reused[bit]
    else:
        netlist, driver = new, new.driver[bit]
        if driver[0] != "port":
            return {"new": bit}
    if driver[0] == "port":
        return {"port": bit_name(driver[1], driver[2], len(netlist.ports[driver[1]]["bits"]))}
    _, name, pin, index = driver
    width = len(netlist.cells[name]["connections"][pin])
    return {"instance": name, "pin": bit_name(pin, index, width)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", type=Path, help="the 1.0 synthesis as Yosys JSON")
    parser.add_argument("new", type=Path, help="the patched synthesis as Yosys JSON")
    parser.add_argument("--out", type=Path, required=True, help="the patch, as JSON")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="the cells' Liberty files")
    parser.add_argument("--work", type=Path, required=True, help="a folder for the proofs")
    args = parser.parse_args()

    table = Table()
    old = Netlist(args.old, table)
    new = Netlist(args.new, table)
    changed, rewires, cells, reused, added_leaves, removed_leaves, new_endpoints = patch(old, new, args.liberty, args.work)
    if removed_leaves:
        sys.exit(f"cones: the patched netlist removes {len(removed_leaves)} registers or macros: {removed_leaves[:5]}")

    # the patch is proved before it is written: every changed endpoint, and every endpoint that a rewired cell
    # reaches, has the patched netlist's function
    patched = patched_netlist(old, new, rewires, cells, reused, added_leaves, table)
    patched_endpoints = patched.endpoints()
    reached = set(changed)
    for name, _ in rewires:
        if not old.is_leaf(name):
            reached |= old.fanout_endpoints(name)
    check = sorted((endpoint for endpoint in reached if endpoint in new_endpoints), key=str)
    wrong = functional_changes(patched, new, check, patched_endpoints, new_endpoints, args.liberty, args.work / "patched")
    if wrong:
        sys.exit(f"cones: the patched netlist differs at {len(wrong)} endpoints: {[endpoint_name(e) for e in wrong[:5]]}")
    print(f"cones: the patched 1.0 netlist equals the patched synthesis at all {len(check)} endpoints that it touches")

    # every net bit that a new cell, a new register or a rewire reads, and how the database reaches it
    sources = {}
    for cell in list(cells.values()) + [new.cells[name] for name in added_leaves]:
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, str) and cell["port_directions"][pin] == "input":
                    sources[bit] = net_source(old, new, reused, bit)
    for bit in rewires.values():
        if not isinstance(bit, str):
            sources[bit] = net_source(old, new, reused, bit)

    result = {
        "changed": [endpoint_name(endpoint) for endpoint in changed],
        "rewires": [{"instance": name, "pin": pin, "net": bit} for (name, pin), bit in sorted(rewires.items())],
        "cells": {name: {"type": cell["type"], "connections": cell["connections"],
                         "directions": cell["port_directions"]} for name, cell in sorted(cells.items())},
        "registers": {name: {"type": new.cells[name]["type"], "connections": new.cells[name]["connections"],
                             "directions": new.cells[name]["port_directions"]} for name in added_leaves},
        "sources": {str(bit): source for bit, source in sorted(sources.items())},
    }
    args.out.write_text(json.dumps(result, indent=1) + "\n")
    print(f"cones: {len(changed)} changed endpoints, {len(rewires)} rewired pins, {len(cells)} new logic cells, "
          f"{len(added_leaves)} new registers or macros")
    for (name, pin), bit in sorted(rewires.items()):
        print(f"  rewire {name}/{pin}")


if __name__ == "__main__":
    main()
