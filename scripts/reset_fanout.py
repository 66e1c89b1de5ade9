#!/usr/bin/env python3
"""Fan-out of asynchronously cleared flops to registers outside their own reset, from a flattened Yosys JSON netlist.

python3 scripts/reset_fanout.py [--constant PORT=VALUE] ALLOWED.tsv DESIGN.json
"""
import argparse
import json
import re
import sys
from collections import defaultdict, deque


class CheckError(Exception):
    pass


# sampled: inputs taken at the clock edge; asynchronous: controls that act at once; data: the output
FLOPS = {
    "$dff": (("D",), (), "Q"),
    "$dffe": (("D", "EN"), (), "Q"),
    "$sdff": (("D", "SRST"), (), "Q"),
    "$sdffe": (("D", "EN", "SRST"), (), "Q"),
    "$sdffce": (("D", "EN", "SRST"), (), "Q"),
    "$dlatch": (("D", "EN"), (), "Q"),
    "$adff": (("D",), ("ARST",), "Q"),
    "$adffe": (("D", "EN"), ("ARST",), "Q"),
    "$aldff": (("D",), ("ALOAD",), "Q"),
    "$aldffe": (("D", "EN"), ("ALOAD",), "Q"),
    "$dffsr": (("D",), ("SET", "CLR"), "Q"),
    "$dffsre": (("D", "EN"), ("SET", "CLR"), "Q"),
    "$adlatch": (("D", "EN"), ("ARST",), "Q"),
    "$dlatchsr": (("D", "EN"), ("SET", "CLR"), "Q"),
}
POLARITY = {"ARST": "ARST_POLARITY", "ALOAD": "ALOAD_POLARITY", "SET": "SET_POLARITY", "CLR": "CLR_POLARITY"}

BITWISE = {"$buf", "$pos", "$not", "$and", "$or", "$xor", "$xnor"}
REDUCING = {"$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not", "$logic_and",
            "$logic_or", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge"}
ARITHMETIC = {"$add", "$sub", "$mul", "$neg", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$div", "$mod",
              "$divfloor", "$modfloor", "$pow", "$lut", "$sop", "$tribuf"}
SELECTING = {"$mux", "$pmux", "$bmux", "$demux", "$bwmux"}
# no function in hardware
IGNORED = {"$meminit_v2", "$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$live", "$fair"}
MEMORY = {"$memrd_v2", "$memwr_v2"}


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def read_allowed(path):
    allowed = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read the allow list: {error}")
    with handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3 or not all(field.strip() for field in fields):
                raise CheckError(f"{path}:{line_number}: expected source, destinations and reason, split by tabs")
            source, destinations, reason = fields
            if source in allowed:
                raise CheckError(f"{path}:{line_number}: {source} is listed twice")
            allowed[source] = set(destinations.split())
    return allowed


class Netlist:
    def __init__(self, design, constants):
        modules = design.get("modules")
        if not isinstance(modules, dict) or not modules:
            raise CheckError("no modules in the netlist")
        self.blackboxes = {name for name, module in modules.items()
                           if number(module.get("attributes", {}).get("blackbox", 0))}
        tops = [name for name, module in modules.items() if number(module.get("attributes", {}).get("top", 0))]
        if len(tops) != 1:
            raise CheckError(f"expected one top module, found {tops}")
        self.top = tops[0]
        module = modules[self.top]
        self.cells = module["cells"]
        self.netnames = module["netnames"]

        unknown = defaultdict(int)
        for cell in self.cells.values():
            kind = cell["type"]
            if kind in modules and kind not in self.blackboxes:
                unknown[f"{kind} (a hierarchical instance; the netlist must be flat)"] += 1
            elif kind.startswith("$") and kind not in FLOPS and kind not in BITWISE | REDUCING | ARITHMETIC | \
                    SELECTING | IGNORED | MEMORY:
                unknown[kind] += 1
            elif not kind.startswith("$") and kind not in self.blackboxes:
                unknown[f"{kind} (no definition)"] += 1
            elif kind == "$memwr_v2" and not number(cell["parameters"]["CLK_ENABLE"]):
                unknown[f"{kind} without a clock"] += 1
        if unknown:
            raise CheckError("cell types that the check cannot treat: " +
                             ", ".join(f"{kind} x{count}" for kind, count in sorted(unknown.items())))

        self.readers = defaultdict(list)
        self.drivers = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                if direction not in ("input", "output"):
                    raise CheckError(f"{name}: port {port} has no direction")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "input":
                        self.readers[bit].append((name, port, index))
                    else:
                        self.drivers[bit] = (name, port, index)

        self.values = {}
        for assignment in constants:
            port, _, value = assignment.partition("=")
            if value not in ("0", "1"):
                raise CheckError(f"{assignment}: a held port takes 0 or 1")
            if port not in module["ports"] or module["ports"][port]["direction"] != "input":
                raise CheckError(f"no input port {port} to hold at {value}")
            for bit in module["ports"][port]["bits"]:
                self.values[bit] = value
        self.propagate()

    def value(self, bit):
        if isinstance(bit, str):
            return bit
        return self.values.get(bit)

    def extended(self, cell, port, width):
        bits = cell["connections"][port]
        signed = number(cell["parameters"].get(f"{port}_SIGNED", 0))
        if len(bits) >= width:
            return bits[:width]
        return bits + [bits[-1] if signed and bits else "0"] * (width - len(bits))

    # held ports carried through buffers, inverters, gates and selectors, so that the branches they shut are not traced
    def propagate(self):
        pending = deque(self.values)
        while pending:
            bit = pending.popleft()
            for name, _, _ in self.readers[bit]:
                cell = self.cells[name]
                for output, value in self.evaluate(cell):
                    if not isinstance(output, str) and value in ("0", "1") and output not in self.values:
                        self.values[output] = value
                        pending.append(output)

    def evaluate(self, cell):
        kind = cell["type"]
        connections = cell["connections"]
        if kind in ("$buf", "$pos", "$not", "$and", "$or"):
            output = connections["Y"]
            a = [self.value(bit) for bit in self.extended(cell, "A", len(output))]
            b = [self.value(bit) for bit in self.extended(cell, "B", len(output))] if "B" in connections else a
            for index, bit in enumerate(output):
                if kind in ("$buf", "$pos") and a[index] in ("0", "1"):
                    yield bit, a[index]
                elif kind == "$not" and a[index] in ("0", "1"):
                    yield bit, "1" if a[index] == "0" else "0"
                elif kind == "$and" and "0" in (a[index], b[index]):
                    yield bit, "0"
                elif kind == "$and" and a[index] == b[index] == "1":
                    yield bit, "1"
                elif kind == "$or" and "1" in (a[index], b[index]):
                    yield bit, "1"
                elif kind == "$or" and a[index] == b[index] == "0":
                    yield bit, "0"
        elif kind in ("$logic_not", "$reduce_or", "$reduce_bool") and len(connections["A"]) == 1:
            a = self.value(connections["A"][0])
            if a in ("0", "1"):
                result = a if kind != "$logic_not" else ("1" if a == "0" else "0")
                yield connections["Y"][0], result
                for bit in connections["Y"][1:]:
                    yield bit, "0"
        elif kind == "$mux":
            select = self.value(connections["S"][0])
            if select in ("0", "1"):
                chosen = connections["A" if select == "0" else "B"]
                for bit, source in zip(connections["Y"], chosen):
                    if self.value(source) in ("0", "1"):
                        yield bit, self.value(source)

    # output bits of a combinational cell that one input bit can change, with held inputs taken into account
    def forward(self, cell, port, index):
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]
        output = connections.get("Y", connections.get("DATA"))
        if kind in BITWISE:
            width = len(output)
            bits = connections[port]
            signed = number(parameters.get(f"{port}_SIGNED", 0))
            reached = [index] if index < width else []
            if signed and index == len(bits) - 1:
                reached += range(len(bits), width)
            if kind in ("$and", "$or"):
                other = self.extended(cell, "B" if port == "A" else "A", width)
                blocking = "0" if kind == "$and" else "1"
                reached = [position for position in reached if self.value(other[position]) != blocking]
            return [output[position] for position in reached]
        if kind in REDUCING:
            return output[:1]
        if kind in ARITHMETIC:
            return list(output)
        if kind == "$mux":
            select = self.value(connections["S"][0])
            if port == "S":
                return list(output)
            if select == ("1" if port == "A" else "0"):
                return []
            return [output[index]]
        if kind == "$bwmux":
            select = self.value(connections["S"][index])
            if port != "S" and select == ("1" if port == "A" else "0"):
                return []
            return [output[index]]
        if kind == "$pmux":
            width = len(output)
            selects = [self.value(bit) for bit in connections["S"]]
            if port == "S":
                return list(output)
            if port == "A":
                return [] if "1" in selects else [output[index]]
            return [] if selects[index // width] == "0" else [output[index % width]]
        if kind == "$bmux":
            return list(output) if port == "S" else [output[index % len(output)]]
        if kind == "$demux":
            if port == "S":
                return list(output)
            width = len(connections["A"])
            return [output[position] for position in range(index, len(output), width)]
        if kind == "$memrd_v2":
            return list(output)
        raise CheckError(f"no forward rule for {kind}")

    # a buffered copy of a reset pin is the same net as the pin
    def root(self, bit):
        while not isinstance(bit, str) and bit in self.drivers:
            name, port, index = self.drivers[bit]
            cell = self.cells[name]
            if cell["type"] not in ("$buf", "$pos") or len(cell["connections"]["A"]) != len(cell["connections"]["Y"]):
                break
            bit = cell["connections"]["A"][index]
        return bit

    def asynchronous(self, cell, position):
        kind = cell["type"]
        if kind == "$memrd_v2":
            ports = ("ARST",) if number(cell["parameters"]["CLK_ENABLE"]) else ()
            polarity = {"ARST": "1"}
        else:
            ports = FLOPS[kind][1]
            polarity = {port: str(number(cell["parameters"][POLARITY[port]])) for port in ports}
        key = set()
        for port in ports:
            bits = cell["connections"][port]
            bit = bits[position] if len(bits) > 1 else bits[0]
            if self.value(bit) is None:
                key.add((self.root(bit), polarity[port]))
        return frozenset(key)

    def flop_name(self, name, cell, position):
        output = cell["connections"]["DATA" if cell["type"] == "$memrd_v2" else "Q"]
        bit = output[position]
        base = re.sub(r"\[\d+:\d+\]$", "", name[len("$driver$"):]) if name.startswith("$driver$") else None
        if base in self.netnames and bit in self.netnames[base]["bits"]:
            net = self.netnames[base]
            if len(net["bits"]) == 1:
                return base
            offset = number(net.get("offset", 0))
            place = net["bits"].index(bit)
            return f"{base}[{offset + (len(net['bits']) - 1 - place if number(net.get('upto', 0)) else place)}]"
        label = name.lstrip("\\")
        return label if len(output) == 1 else f"{label}[{position}]"

    def sources(self):
        found = []
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind not in FLOPS and not (kind == "$memrd_v2" and number(cell["parameters"]["CLK_ENABLE"])):
                continue
            output = cell["connections"]["DATA" if kind == "$memrd_v2" else "Q"]
            for position, bit in enumerate(output):
                key = self.asynchronous(cell, position)
                if key and not isinstance(bit, str):
                    found.append((self.flop_name(name, cell, position), bit, key))
        return sorted(found)

    # every sampled register bit and macro input bit that the source reaches through combinational cells
    def trace(self, start, key):
        destinations = set()
        same_reset = set()
        seen = {start}
        pending = deque([start])
        while pending:
            bit = pending.popleft()
            for name, port, index in self.readers[bit]:
                cell = self.cells[name]
                kind = cell["type"]
                if kind in IGNORED:
                    continue
                if not kind.startswith("$"):
                    bits = cell["connections"][port]
                    destinations.add(f"{name}.{port}" if len(bits) == 1 else f"{name}.{port}[{index}]")
                    continue
                if kind == "$memwr_v2":
                    memory = cell["parameters"]["MEMID"].lstrip("\\")
                    port_id = number(cell["parameters"].get("PORTID", 0))
                    destinations.add(f"{memory} write {port_id} {port}[{index}]")
                    continue
                clocked_read = kind == "$memrd_v2" and number(cell["parameters"]["CLK_ENABLE"])
                if kind in FLOPS or clocked_read:
                    sampled = ("ADDR", "EN", "SRST") if clocked_read else FLOPS[kind][0]
                    if port not in sampled:
                        continue
                    width = len(cell["connections"]["DATA" if clocked_read else "Q"])
                    positions = [index] if port == "D" else range(width)
                    for position in positions:
                        target = self.flop_name(name, cell, position)
                        if self.asynchronous(cell, position) == key:
                            same_reset.add(target)
                        else:
                            destinations.add(target)
                    continue
                for output in self.forward(cell, port, index):
                    if not isinstance(output, str) and output not in seen:
                        seen.add(output)
                        pending.append(output)
        return destinations, same_reset


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("allowed")
    parser.add_argument("netlist")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    arguments = parser.parse_args()

    problems = []
    try:
        allowed = read_allowed(arguments.allowed)
        try:
            with open(arguments.netlist) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read the netlist: {error}")
        netlist = Netlist(design, arguments.constant)
        sources = netlist.sources()
        if not sources:
            raise CheckError("no asynchronously cleared flops found")

        held = ", ".join(arguments.constant) or "none"
        print(f"reset-fanout: {len(sources)} asynchronously cleared flop bits in {netlist.top}, held inputs: {held}")
        matched = set()
        for name, bit, key in sources:
            destinations, same_reset = netlist.trace(bit, key)
            if name in allowed:
                matched.add(name)
                status = "listed" if destinations == allowed[name] else "differs from the list"
                if destinations != allowed[name]:
                    for target in sorted(destinations - allowed[name]):
                        problems.append(f"{name}: {target} is not in the list")
                    for target in sorted(allowed[name] - destinations):
                        problems.append(f"{name}: listed {target} is not reached")
            elif len(destinations) > 1:
                status = "not listed"
                problems.append(f"{name}: sampled by {len(destinations)} bits outside its own reset, not listed")
            else:
                status = "no listing needed"
            count = f"{len(destinations)} bit{'' if len(destinations) == 1 else 's'}"
            print(f"{name}: {count}, {status}, {len(same_reset)} on its own reset skipped")
            for target in sorted(destinations):
                print(f"  {target}")
        for name in sorted(set(allowed) - matched):
            problems.append(f"listed source {name} is not an asynchronously cleared flop")
    except CheckError as error:
        problems.append(str(error))

    for problem in problems:
        print(f"error: {problem}")
    print(f"reset-fanout: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
