"""Shifts patterns through every scan chain of a gate-level netlist in Verilator and checks what leaves each one."""

import argparse
import gzip
import itertools
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
LIBERTY_DIR = "$FLOW_HOME/platforms/asap7/lib/NLDM"
LIBERTY_FILES = [name.format(flavour=flavour) for flavour in ("LVT", "RVT", "SLVT") for name in (
    "asap7sc7p5t_AO_{flavour}_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_{flavour}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{flavour}_SS_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_{flavour}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib")]

# Yosys makes no model of a cell described by a statetable, which leaves out the clock gates
MODELS = [ROOT / "tests" / "models" / "icg_model.v"]


class ScanError(Exception):
    pass


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.clocked_on = None
        self.next_state = None
        self.clock_pin = None
        self.gate_test_pin = None
        self.gating = False


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match[1]) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[start:end])
    return cells


def parse_cell(name, body):
    cell = Cell(name)
    cell.gating = "clock_gating_integrated_cell" in body
    pins = list(re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
        segment = body[match.end():end]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", segment)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment)
        pin = match[1]
        if direction and direction[1] == "input":
            cell.inputs.append(pin)
            if re.search(r"clock_gate_clock_pin\s*:\s*true", segment):
                cell.clock_pin = pin
            if re.search(r"clock_gate_test_pin\s*:\s*true", segment):
                cell.gate_test_pin = pin
        elif direction and direction[1] == "output":
            cell.outputs[pin] = function[1] if function else None
    flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
    if flop:
        cell.state = (flop[1], flop[2])
        clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop[3])
        next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop[3])
        cell.clocked_on = clocked_on[1] if clocked_on else None
        cell.next_state = next_state[1] if next_state else None
    return cell


def evaluate(expression, values):
    """Evaluates a Liberty function: ! and ' invert, * & and a space are AND, + | are OR, ^ is XOR."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() | value
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def both():
        value = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = unary() & value
        return value

    def unary():
        if peek() == "!":
            take()
            return 1 - unary()
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ScanError(f"cannot read the function '{expression}'")
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise ScanError(f"the function '{expression}' names {token}, which has no value here")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    result = either()
    if position != len(tokens):
        raise ScanError(f"cannot read the function '{expression}'")
    return result


# netlist

class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []


def bits_of(name, ports):
    """Every bit of a port, most significant first, as net names like scan_in[3]."""
    if name in ports and ports[name][1] is not None:
        high, low = ports[name][1]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S):
            module = Module(match[1])
            body = match[3]
            for statement in body.split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                declaration = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$",
                                       statement, flags=re.S)
                if declaration:
                    if declaration[1] != "wire":
                        for name in re.split(r"\s*,\s*", declaration[5].strip()):
                            width = (int(declaration[3]), int(declaration[4])) if declaration[2] else None
                            module.ports[name.strip()] = (declaration[1], width)
                    continue
                assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
                if assign:
                    module.assigns.append((net_name(assign[1]), net_name(assign[2])))
                    continue
                cell = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, flags=re.S)
                if not cell:
                    raise ScanError(f"{path}: cannot read '{statement[:80]}'")
                pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", cell[3], flags=re.S))
                module.instances.append(Instance(cell[2], cell[1], pins))
            modules[module.name] = module
    return modules


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text.split()[0] if " " in text else text
    text = re.sub(r"\s+", "", text)
    if re.fullmatch(r"1'b[01]", text):
        return text
    if text.startswith("{") or not text:
        raise ScanError(f"a pin or assign connects '{text}', which this script does not follow")
    return text


def flatten(modules, top):
    """Inlines every instance of a module defined in the netlists, so that chains run through hardened blocks."""
    instances = []
    assigns = []

    def visit(module, prefix, ports):
        def outer(net):
            if net.startswith("1'b") or ports is None:
                return net
            return ports.get(net, prefix + net)

        for left, right in module.assigns:
            assigns.append((outer(left), outer(right)))
        for instance in module.instances:
            if instance.master in modules:
                child = modules[instance.master]
                mapping = {}
                for port, text in instance.pins.items():
                    if port not in child.ports:
                        raise ScanError(f"{instance.name} connects {port}, which {child.name} does not have")
                    width = child.ports[port][1]
                    bits = bits_of(port, child.ports)
                    nets = connection_bits(text, len(bits))
                    for bit, net in zip(bits, nets):
                        if net is not None:
                            mapping[bit] = outer(net)
                visit(child, f"{prefix}{instance.name}/", mapping)
            else:
                # a macro's bus pin joined to a list of nets becomes one pin a bit, most significant first
                pins = {}
                for pin, text in instance.pins.items():
                    text = text.strip()
                    if not text:
                        continue
                    if text.startswith("{") and text.endswith("}"):
                        parts = [net_name(part) for part in re.split(r"\s*,\s*", text[1:-1].strip())]
                        for bit, net in zip(range(len(parts) - 1, -1, -1), parts):
                            pins[f"{pin}[{bit}]"] = outer(net)
                    else:
                        pins[pin] = outer(net_name(text))
                instances.append(Instance(prefix + instance.name, instance.master, pins))

    visit(modules[top], "", None)
    return instances, assigns


def connection_bits(text, width):
    """The nets, most significant first, that a connection gives to a pin of the given width."""
    text = text.strip()
    if not text:
        return [None] * width
    if text.startswith("{"):
        nets = [net_name(part) for part in re.split(r"\s*,\s*", text[1:-1].strip())]
    elif width == 1:
        nets = [net_name(text)]
    else:
        selected = re.fullmatch(r"([\w$]+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", text)
        if selected:
            high, low = int(selected[2]), int(selected[3])
            step = -1 if high >= low else 1
            nets = [f"{selected[1]}[{bit}]" for bit in range(high, low + step, step)]
        else:
            nets = [f"{text}[{bit}]" for bit in range(width - 1, -1, -1)]
    if len(nets) != width:
        raise ScanError(f"the connection '{text}' has {len(nets)} bits for a pin of {width}")
    return nets


# chains

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverted = 0
        self.clock = None
        self.problem = None


class Design:
    def __init__(self, instances, assigns, cells, held, ports):
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        for instance in instances:
            cell = cells.get(instance.master)
            for pin, net in instance.pins.items():
                if cell is not None and pin in cell.outputs:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for left, right in assigns:
            self.drivers[left] = ("assign", right)
            self.loads.setdefault(right, []).append(("assign", left))
        self.ports = ports
        self.constants = self.propagate(held)

    def single_input(self, instance):
        """Buffers and inverters: the input net and whether the cell inverts, else None."""
        cell = self.cells.get(instance.master)
        if cell is None or cell.state or len(cell.outputs) != 1 or len(cell.inputs) != 1:
            return None
        pin = cell.inputs[0]
        function = next(iter(cell.outputs.values()))
        if function is None:
            return None
        low = evaluate(function, {pin: 0})
        high = evaluate(function, {pin: 1})
        if low == high:
            return None
        return instance.pins.get(pin), low

    def propagate(self, held):
        """Values that the held ports give to nets through buffers and inverters."""
        constants = {"1'b0": 0, "1'b1": 1}
        work = []
        for port, value in held.items():
            for bit in bits_of(port, self.ports):
                constants[bit] = value
                work.append(bit)
        while work:
            net = work.pop()
            for load, pin in self.loads.get(net, []):
                if load == "assign":
                    target, inverts = pin, 0
                else:
                    found = self.single_input(load)
                    if found is None:
                        continue
                    target = next(net for pin, net in load.pins.items() if pin in self.cells[load.master].outputs)
                    inverts = found[1]
                if target not in constants:
                    constants[target] = constants[net] ^ inverts
                    work.append(target)
        return constants

    def trace(self, index):
        chain = Chain(index)
        net = f"scan_out[{index}]"
        seen = set()
        while True:
            if net == f"scan_in[{index}]":
                chain.flops.reverse()
                return chain
            if net in seen:
                chain.problem = f"the chain loops at net {net}"
                return chain
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                chain.problem = (f"net {net} has no driver" if not net.startswith("1'b") else
                                 f"the chain is tied to {net}, {len(chain.flops)} flip-flops from the output")
                return chain
            instance, pin = driver
            if instance == "assign":
                net = pin
                continue
            found = self.single_input(instance)
            if found is not None:
                net, inverts = found
                chain.inverted ^= inverts
                continue
            cell = self.cells.get(instance.master)
            if cell is None or cell.state is None or cell.next_state is None:
                chain.problem = f"the chain passes through {instance.name} ({instance.master})"
                return chain
            scan_pin, inverts = self.scan_input(instance, cell, pin)
            chain.flops.append(instance.name)
            chain.inverted ^= inverts
            clock = self.clock_of(instance.pins.get(cell.clocked_on.strip("!' ")), instance)
            if chain.clock is None:
                chain.clock = clock
            elif chain.clock != clock:
                chain.problem = f"{instance.name} is clocked from {clock}, the chain's output from {chain.clock}"
                return chain
            if scan_pin not in instance.pins:
                chain.problem = (f"{scan_pin} of {instance.name} is not connected, {len(chain.flops)} flip-flops "
                                 f"from the output")
                return chain
            net = instance.pins[scan_pin]

    def scan_input(self, instance, cell, output):
        """The one data pin that the held values leave the flip-flop's next state depending on, and the inversion
        from that pin to the output pin."""
        free = [pin for pin in cell.inputs if pin != cell.clocked_on.strip("!' ")]
        fixed = {pin: self.constants[instance.pins[pin]] for pin in free
                 if instance.pins.get(pin) in self.constants}
        open_pins = [pin for pin in free if pin not in fixed]
        depends = []
        for pin in open_pins:
            others = [other for other in open_pins if other != pin]
            for values in itertools.product((0, 1), repeat=len(others)):
                known = dict(fixed, **dict(zip(others, values)))
                if evaluate(cell.next_state, dict(known, **{pin: 0})) != evaluate(cell.next_state, dict(known, **{pin: 1})):
                    depends.append(pin)
                    break
        if len(depends) != 1:
            raise ScanError(f"{instance.name} ({instance.master}): with the held inputs its next state depends on "
                            f"{depends or 'no pin'}, not on one scan input")
        pin = depends[0]
        others = {other: 0 for other in open_pins if other != pin}
        state = evaluate(cell.next_state, dict(fixed, **others, **{pin: 0}))
        out = evaluate(cell.outputs[output], {cell.state[0]: state, cell.state[1]: 1 - state})
        return pin, out

    def clock_of(self, net, instance):
        """The port that clocks a flip-flop, through buffers and opened clock gates; inverters are refused."""
        for _ in range(1000):
            if net in self.ports or net.split("[")[0] in self.ports:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                raise ScanError(f"the clock of {instance.name} stops at net {net}")
            source, pin = driver
            if source == "assign":
                net = pin
                continue
            found = self.single_input(source)
            if found is not None:
                if found[1]:
                    raise ScanError(f"the clock of {instance.name} is inverted at {source.name}, so it shifts on the falling edge")
                net = found[0]
                continue
            cell = self.cells.get(source.master)
            if cell is not None and cell.gating and cell.clock_pin:
                test_net = source.pins.get(cell.gate_test_pin)
                if self.constants.get(test_net) != 1:
                    raise ScanError(f"clock gate {source.name} of {instance.name} is not held open in shift")
                net = source.pins[cell.clock_pin]
                continue
            raise ScanError(f"the clock of {instance.name} passes through {source.name} ({source.master})")
        raise ScanError(f"the clock of {instance.name} does not reach a port")


# simulation

BENCH = """// generated by tests/scan_sim/scan_sim.py
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};

  // each row holds the check mask, the expected outputs and the inputs, chain 0 in the lowest bit of each
  logic [3*CHAINS-1:0] rows [CYCLES];
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic clock = 1'b0;
  int mismatches [CHAINS];
  int checked [CHAINS];

  {top} dut (
{connections}
  );

  initial begin
    $readmemb("rows.mem", rows);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = rows[cycle][CHAINS-1:0];
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        if (rows[cycle][2*CHAINS+chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== rows[cycle][CHAINS+chain]) begin
            if (mismatches[chain] < 5)
              $display("scan-sim: chain %0d after edge %0d: scan_out %b, expected %b", chain, cycle + 1,
                       scan_out[chain], rows[cycle][CHAINS+chain]);
            mismatches[chain]++;
          end
        end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan-sim: chain %0d: %0d bits checked, %0d wrong", chain, checked[chain], mismatches[chain]);
    $finish;
  end

endmodule
"""


def write_bench(path, top, module, clocks, held, count, rows):
    connections = []
    for port, (direction, width) in module.ports.items():
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif port in clocks:
            connections.append(f"    .{port}(clock)")
        elif direction == "input":
            size = abs(width[0] - width[1]) + 1 if width else 1
            connections.append(f"    .{port}({size}'d{held.get(port, 0)})")
        else:
            connections.append(f"    .{port}()")
    text = BENCH.replace("{count}", str(count)).replace("{cycles}", str(len(rows))).replace("{top}", top)
    Path(path).write_text(text.replace("{connections}", ",\n".join(connections)))


def stimulus(chains, extra, seed):
    """Per chain an alternating pattern, then a random one, each chain length plus extra bits long, then a flush.
    A bit driven before edge m leaves the chain after edge m + length - 1, inverted if the chain inverts."""
    rng = random.Random(seed)
    longest = max(len(chain.flops) for chain in chains)
    span = longest + extra
    cycles = 2 * span + longest
    patterns = []
    for chain in chains:
        bits = [cycle % 2 for cycle in range(span)] + [rng.randint(0, 1) for _ in range(span)]
        patterns.append(bits + [0] * (cycles - len(bits)))
    rows = []
    for cycle in range(cycles):
        driven = [patterns[index][cycle] for index in range(len(chains))]
        expected = []
        mask = []
        for index, chain in enumerate(chains):
            source = cycle + 1 - len(chain.flops)
            if 0 <= source < 2 * span:
                expected.append(patterns[index][source] ^ chain.inverted)
                mask.append(1)
            else:
                expected.append(0)
                mask.append(0)
        row = "".join(str(bit) for bit in reversed(driven + expected + mask))
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", type=Path, help="the top's netlist first, then any hardened block's")
    parser.add_argument("--top", help="default: the first module of the first netlist")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--liberty", nargs="*", help="default: the kit's slow Liberty files")
    parser.add_argument("--model", nargs="*", type=Path, default=[], help="models of macros, such as SRAMs")
    parser.add_argument("--hold", nargs="*", default=["scan_en=1", "test_mode=1"], help="PORT=VALUE, others are 0")
    parser.add_argument("--extra", type=int, default=16, help="bits beyond the longest chain in each pattern")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    options.out = options.out.resolve()
    options.out.mkdir(parents=True, exist_ok=True)

    modules = read_netlists(options.netlists)
    top = options.top or re.search(r"\bmodule\s+(\S+)", options.netlists[0].read_text())[1]
    module = modules[top]
    held = {pair.split("=")[0]: int(pair.split("=")[1], 0) for pair in options.hold}
    for port in ("scan_in", "scan_out", *held):
        if port not in module.ports:
            raise ScanError(f"{top} has no port {port}")

    instances, assigns = flatten(modules, top)
    masters = {instance.master for instance in instances}
    liberty_dir = os.path.expandvars(LIBERTY_DIR)
    paths = options.liberty or [f"{liberty_dir}/{name}" for name in LIBERTY_FILES]
    for path in paths:
        if not Path(path).is_file():
            raise ScanError(f"no Liberty file {path}")
    cells = read_liberty(paths, masters)
    model_text = "".join(path.read_text() for path in MODELS + options.model)
    modelled = set(re.findall(r"\bmodule\s+(\w+)", model_text))
    empty = {instance.master for instance in instances if not instance.pins}
    missing = masters - set(cells) - modelled - empty
    if missing:
        raise ScanError(f"no Liberty cell or model for {sorted(missing)}")

    design = Design(instances, assigns, cells, held, module.ports)
    count = len(bits_of("scan_in", module.ports))
    if len(bits_of("scan_out", module.ports)) != count:
        raise ScanError("scan_in and scan_out differ in width")
    chains = [design.trace(index) for index in range(count)]
    clocks = sorted({chain.clock.split("[")[0] for chain in chains if chain.clock})
    for chain in chains:
        state = chain.problem or "intact"
        print(f"scan-sim: chain {chain.index}: {len(chain.flops)} flip-flops, clock {chain.clock}, "
              f"{'inverting' if chain.inverted else 'not inverting'}, {state}")

    # cell models from Liberty, every cell that the netlists use and that no model covers
    from_liberty = sorted(set(cells) - modelled - {cell for cell in cells if cells[cell].gating})
    cell_models = options.out / "cells.v"
    script = options.out / "cells.ys"
    commands = [f"read_liberty -ignore_miss_func {path}" for path in paths]
    commands += [f"select {' '.join(from_liberty)}", f"write_verilog -noattr -selected {cell_models}"]
    script.write_text("\n".join(commands) + "\n")
    subprocess.run(["yosys", "-q", "-l", str(options.out / "cells.log"), "-s", str(script)], check=True,
                   stdout=subprocess.DEVNULL)
    empty_models = options.out / "empty.v"
    empty_models.write_text("".join(f"module {master} ();\nendmodule\n" for master in sorted(empty - set(cells) - modelled)))

    rows = stimulus(chains, options.extra, options.seed)
    write_bench(options.out / "scan_tb.sv", top, module, clocks, held, count, rows)
    (options.out / "rows.mem").write_text("\n".join(rows) + "\n")

    build = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-MULTIDRIVEN", "--top-module", "scan_tb", "-o", "scan_tb", "--Mdir", str(options.out / "obj"),
             str(cell_models), str(empty_models), *map(str, MODELS + options.model), *map(str, options.netlists),
             str(options.out / "scan_tb.sv")]
    with open(options.out / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise ScanError(f"the bench does not build, see {options.out / 'build.log'}")
    run = subprocess.run([str(options.out / "obj" / "scan_tb")], cwd=options.out, capture_output=True, text=True)
    print(run.stdout, end="")
    if run.returncode != 0:
        raise ScanError(f"the simulation ended with code {run.returncode}: {run.stderr.strip()[-300:]}")

    results = re.findall(r"chain (\d+): (\d+) bits checked, (\d+) wrong", run.stdout)
    if len(results) != count:
        raise ScanError("the simulation did not report every chain")
    failed = [chain for chain in chains if chain.problem]
    failed += [chains[int(index)] for index, checked, wrong in results if int(wrong) or not int(checked)]
    if failed:
        print(f"scan-sim: FAIL in chains {sorted({chain.index for chain in failed})}")
        return 1
    print(f"scan-sim: PASS, {count} chains")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print(f"scan-sim: FAIL, {error}")
        sys.exit(1)
