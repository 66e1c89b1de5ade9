#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("ss", "tt", "ff")
EDGES = ("north", "east", "south", "west")

# planned edge of every port, from the floorplan's pin groups
PLANNED_EDGES = [
    (r"s_axis_\w+(\[\d+\])?|ahb_\w+(\[\d+\])?|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]", "north"),
    (r"dac_code\[\d+\]|core_clk|core_rst_n", "south"),
    (r"sync_in\[\d+\]", "west"),
    (r"sync_out\[\d+\]", "east"),
]


class Failure(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path.read_text()


def unparsed(path, number, line):
    raise Failure(f"{path}:{number}: unparsed line {line.strip()!r}")


def tcl_numbers(path):
    values = {}
    for line in read(path).splitlines():
        match = re.match(r"^set (\w+) (\S+)$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def netlist_ports(path, module):
    text = read(path)
    match = re.search(rf"^module\s+{module}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Failure(f"{path}: no module {module}")
    ports = {}
    names = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                 match.group(2), re.M):
        names.append(name)
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    listed = [name.strip() for name in match.group(1).split(",")]
    if not names or sorted(names) != sorted(listed):
        raise Failure(f"{path}: the declarations of {module} do not match its port list")
    return ports, text


def read_lef(path):
    size = None
    macro = None
    pins = {}
    obstructions = {}
    pin = None
    section = None
    layer = None
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if re.match(r"^(VERSION \S+|BUSBITCHARS \S+|DIVIDERCHAR \S+|DATABASE MICRONS \d+|FOREIGN \S+ \S+ \S+|CLASS BLOCK) ;$",
                    line.strip()) or line.strip() in ("UNITS", "END UNITS", "END LIBRARY", "PORT"):
            continue
        if fields[0] == "MACRO" and len(fields) == 2:
            macro = fields[1]
        elif fields[0] == "SIZE" and len(fields) == 5 and fields[2] == "BY":
            size = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN" and len(fields) == 2:
            pin = fields[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
            section = "pin"
        elif fields[0] in ("DIRECTION", "USE") and len(fields) == 3 and section == "pin":
            pins[pin][fields[0].lower()] = fields[1]
        elif fields[0] == "OBS" and len(fields) == 1:
            section = "obs"
        elif fields[0] == "LAYER" and len(fields) == 3:
            layer = fields[1]
        elif fields[0] == "RECT" and len(fields) == 6 and section:
            rect = tuple(float(value) for value in fields[1:5])
            if section == "pin":
                pins[pin]["shapes"].append((layer, rect))
            else:
                obstructions.setdefault(layer, []).append(rect)
        elif line.strip() == "END":
            section = None if section == "obs" else section
        elif fields[0] == "END" and len(fields) == 2 and fields[1] in (pin, macro):
            section = None
        else:
            unparsed(path, number, line)
    if macro != "txdfe" or size is None or not pins:
        raise Failure(f"{path}: no macro txdfe with a size and pins")
    return size, pins, obstructions


def read_liberty(path, cell):
    # every line is a group, an attribute, a table row or a closing brace
    depth = 0
    cell_depth = None
    pins = {}
    pin = None
    pin_depth = None
    bus_direction = None
    continued = False
    for number, line in enumerate(read(path).splitlines(), 1):
        text = line.strip()
        if continued:
            if not re.match(r'^"[^"]*"\s*(,\s*\\|\);)$', text):
                unparsed(path, number, line)
            continued = text.endswith("\\")
            continue
        if not text or re.match(r"^/\*.*\*/$", text):
            continue
        group = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', text)
        if group:
            kind, name = group.groups()
            depth += 1
            inside = cell_depth is not None and cell_depth > 0
            if kind == "cell" and name == cell and cell_depth is None:
                cell_depth = depth
            elif inside and kind == "pin" and depth in (cell_depth + 1, cell_depth + 2):
                pin, pin_depth = name, depth
                pins[pin] = bus_direction if depth == cell_depth + 2 else None
            elif inside and kind == "bus" and depth == cell_depth + 1:
                bus_direction = None
            continue
        if text == "}":
            if pin_depth == depth:
                pin = pin_depth = None
            if cell_depth == depth:
                cell_depth = -1
            depth -= 1
            continue
        attribute = re.match(r"^(\w+)\s*:\s*([^;]+?)\s*;?$", text)
        if attribute:
            if attribute.group(1) == "direction" and cell_depth is not None and cell_depth > 0:
                if pin and depth == pin_depth:
                    pins[pin] = attribute.group(2)
                elif depth == cell_depth + 1:
                    bus_direction = attribute.group(2)
            continue
        if re.match(r"^\w+\s*\(.*\)\s*;$", text):
            continue
        if re.match(r'^\w+\s*\(\s*"[^"]*"\s*,\s*\\$', text):
            continued = True
            continue
        unparsed(path, number, line)
    if depth != 0 or cell_depth != -1 or not pins:
        raise Failure(f"{path}: no complete cell {cell} with pins")
    return pins


def read_pins(path):
    header = ["edge", "order", "pin", "direction", "layer", "track", "x_um", "y_um"]
    rows = {}
    seen_header = False
    for number, line in enumerate(read(path).splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == header and not seen_header:
            seen_header = True
            continue
        if (len(fields) != 8 or not seen_header or fields[0] not in EDGES or not fields[1].isdigit()
                or fields[3] not in ("input", "output") or not re.match(r"^M\d$", fields[4])
                or not fields[5].isdigit() or not all(re.match(r"^\d+\.\d{3}$", value) for value in fields[6:8])
                or fields[2] in rows):
            unparsed(path, number, line)
        edge, order, pin, direction, layer, track, x, y = fields
        rows[pin] = {"edge": edge, "order": int(order), "direction": direction, "layer": layer,
                     "track": int(track), "x": float(x), "y": float(y)}
    if not rows:
        raise Failure(f"{path}: no pins")
    return rows


def digest(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return hashlib.sha256(path.read_bytes()).hexdigest()


class Report:
    def __init__(self):
        self.failed = 0
        self.items = 0

    def item(self, name, problems, detail):
        self.items += 1
        if problems:
            self.failed += 1
            for problem in problems[:10]:
                print(f"HANDOFF FAIL {name}: {problem}")
            if len(problems) > 10:
                print(f"HANDOFF FAIL {name}: {len(problems) - 10} more")
        else:
            print(f"HANDOFF PASS {name}: {detail}")


def check(views, pins_path, report):
    ports, netlist = netlist_ports(views / "txdfe.v", "txdfe")
    netlist_ports(views / "txdfe.v", "txdfe_tile")
    tiles = len(re.findall(r"^\s*txdfe_tile\s+\S+\s*\(", netlist, re.M))
    report.item("netlist", [] if tiles == 8 else [f"{tiles} instances of txdfe_tile, not 8"],
                f"{len(ports)} ports of txdfe, txdfe_tile defined and placed 8 times")

    # lef pins and obstructions
    size, lef_pins, obstructions = read_lef(views / "txdfe.lef")
    problems = []
    signal = {name: pin for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    problems += [f"port {name} has no LEF pin" for name in sorted(set(ports) - set(signal))]
    problems += [f"LEF pin {name} is no port" for name in sorted(set(signal) - set(ports))]
    for name in sorted(set(ports) & set(signal)):
        if signal[name]["direction"] != ports[name].upper():
            problems.append(f"{name} is {signal[name]['direction']} in the LEF and {ports[name]} in the netlist")
        if len(signal[name]["shapes"]) != 1:
            problems.append(f"{name} has {len(signal[name]['shapes'])} shapes")
    whole = (0.0, 0.0) + size
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"):
        if whole not in obstructions.get(layer, []):
            problems.append(f"{layer} is not closed over the whole macro")
    if whole in obstructions.get("M9", []):
        problems.append("M9 is closed over the whole macro")
    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    if sorted(supplies) != ["VDD", "VSS"]:
        problems.append(f"supply pins {sorted(supplies)}, not VDD and VSS")
    straps = 0
    for name, pin in supplies.items():
        for layer, rect in pin["shapes"]:
            straps += 1
            if layer != "M9":
                problems.append(f"{name} has a shape on {layer}")
            elif not any(o[0] <= rect[0] and o[1] <= rect[1] and o[2] >= rect[2] and o[3] >= rect[3]
                         for o in obstructions.get("M9", [])):
                problems.append(f"{name} strap at x {rect[0]} is outside the M9 obstruction")
    report.item("lef", problems, f"{size[0]} by {size[1]} um, {len(signal)} signal pins, M1 to M8 closed, "
                f"{len(obstructions.get('M9', []))} M9 obstructions over {straps} supply straps")

    # liberty, late and early at each corner
    problems = []
    for corner in CORNERS:
        for model in (f"txdfe_{corner}.lib", f"txdfe_{corner}_early.lib"):
            liberty = read_liberty(views / model, "txdfe")
            problems += [f"{model}: port {name} has no pin" for name in sorted(set(ports) - set(liberty))]
            problems += [f"{model}: pin {name} is no port" for name in sorted(set(liberty) - set(ports))]
            problems += [f"{model}: {name} is {liberty[name]}, not {ports[name]}"
                         for name in sorted(set(ports) & set(liberty)) if liberty[name] != ports[name]]
    report.item("liberty", problems, f"every port a pin of the late and early models at {', '.join(CORNERS)}")

    # pin order against the plan, the LEF and the partner of each sync pin
    order = read_pins(pins_path)
    outline = tcl_numbers(ROOT / "flow/txdfe/outline.tcl")
    problems = []
    problems += [f"port {name} is not in the pin order" for name in sorted(set(ports) - set(order))]
    problems += [f"{name} in the pin order is no port" for name in sorted(set(order) - set(ports))]
    for name in sorted(set(ports) & set(order)):
        row = order[name]
        planned = next((edge for pattern, edge in PLANNED_EDGES if re.fullmatch(pattern, name)), None)
        layer = outline["sync_layer"] if planned in ("west", "east") else outline["pin_layer"]
        if row["edge"] != planned:
            problems.append(f"{name} is on the {row['edge']} edge, planned {planned}")
        if row["layer"] != layer:
            problems.append(f"{name} is on {row['layer']}, planned {layer}")
        if row["direction"] != ports[name]:
            problems.append(f"{name} is an {row['direction']} in the pin order")
        if name in signal and signal[name]["shapes"]:
            shape_layer, rect = signal[name]["shapes"][0]
            centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
            if shape_layer != row["layer"] or abs(centre[0] - row["x"]) > 0.0005 or abs(centre[1] - row["y"]) > 0.0005:
                problems.append(f"{name} is at {row['layer']} ({row['x']}, {row['y']}) in the pin order and at "
                                f"{shape_layer} ({centre[0]:.3f}, {centre[1]:.3f}) in the LEF")
    for edge in EDGES:
        rows = sorted((row["order"], row["x"] if edge in ("north", "south") else row["y"], name)
                      for name, row in order.items() if row["edge"] == edge)
        if [entry[0] for entry in rows] != list(range(len(rows))):
            problems.append(f"the {edge} edge is not numbered 0 to {len(rows) - 1}")
        if [entry[1] for entry in rows] != sorted(entry[1] for entry in rows):
            problems.append(f"the {edge} edge is not in order along the edge")
    # chain k above and below tile k, the other north pins above the middle two tiles
    tile_width = float(tcl_numbers(ROOT / "flow/txdfe_tile/outline.tcl")["tile_width"])
    margin = float(outline["edge_margin"])
    pitch = float(outline["tile_pitch"])
    count = int(outline["tile_count"])
    for name, row in order.items():
        stream = re.fullmatch(r"s_axis_tdata\[(\d+)\]", name)
        dac = re.fullmatch(r"dac_code\[(\d+)\]", name)
        if stream:
            first = last = int(stream.group(1)) // 32
        elif dac:
            first = last = int(dac.group(1)) // 10
        elif row["edge"] == "north":
            first, last = count // 2 - 1, count // 2
        else:
            continue
        if not margin + first * pitch <= row["x"] <= margin + last * pitch + tile_width:
            problems.append(f"{name} at x {row['x']} is outside tiles {first} to {last}")
    south = sorted((row["x"], name) for name, row in order.items() if row["edge"] == "south")
    if [name for _, name in south[:2]] != ["core_clk", "core_rst_n"]:
        problems.append("core_clk and core_rst_n are not the westmost pins of the south edge")
    sync = 0
    for name in sorted(order):
        match = re.fullmatch(r"sync_out\[(\d+)\]", name)
        if not match:
            continue
        partner = f"sync_in[{match.group(1)}]"
        if partner not in order:
            continue
        out, into = order[name], order[partner]
        if name in signal and partner in signal:
            heights = [(rect[1], rect[3]) for _, rect in signal[name]["shapes"] + signal[partner]["shapes"]]
            if len(set(heights)) != 1:
                problems.append(f"{name} and {partner} have shapes of different heights in the LEF")
        if (out["layer"], out["track"], out["y"]) != (into["layer"], into["track"], into["y"]):
            problems.append(f"{name} is on {out['layer']} track {out['track']} at y {out['y']}, its partner "
                            f"{partner} on {into['layer']} track {into['track']} at y {into['y']}")
        else:
            sync += 1
    counts = ", ".join(f"{sum(row['edge'] == edge for row in order.values())} {edge}" for edge in EDGES)
    report.item("pins", problems, f"{counts}, every pin on its planned edge and layer, "
                f"{sync} sync_out pins on their sync_in partner's track")

    # one extraction for every corner of a level
    problems = []
    for level in ("txdfe", "txdfe_tile"):
        digests = {corner: digest(views / f"{level}_{corner}.spef") for corner in CORNERS}
        if len(set(digests.values())) != 1:
            problems.append(f"the {level} SPEF files differ between corners")
        head = (views / f"{level}_ss.spef").open().read(4096)
        if not re.search(rf'^\*DESIGN "?{level}"?$', head, re.M):
            problems.append(f"{level}_ss.spef is not the SPEF of {level}")
    report.item("spef", problems, "SS, TT and FF identical at each level")

    # SDC of each mode at each corner: every port delay of the macro's own SDC, counted from the clock pin by one
    # mean arrival of its clock (added to input delays, taken off output delays), and nothing left that needs the
    # sign-off helper
    problems = []
    source_delay = re.compile(r"^(set_(?:input|output)_delay) \{\*\}\$(\w+) (-max|-min) ([0-9.]+) (.+)$")
    written_delay = re.compile(r"^(set_(?:input|output)_delay) -clock (\w+) (-max|-min) (-?[0-9.]+) (.+)$")
    means = {}
    for mode in ("func", "shift"):
        source = [line.strip() for line in (ROOT / f"constraints/txdfe_{mode}.sdc").open()]
        wanted = [source_delay.match(line) for line in source if source_delay.match(line)]
        # delays that name their clock alone (core_rst_n's) are copied as they stand
        plain = [line for line in source if line.startswith(("set_input_delay", "set_output_delay"))
                 and not source_delay.match(line)]
        for corner in CORNERS:
            path = views / f"txdfe_{mode}_{corner}.sdc"
            if not path.is_file():
                raise Failure(f"{path} is missing")
            lines = [line.strip() for line in path.open() if line.strip() and not line.strip().startswith("#")]
            left = [line for line in lines if re.search(r"/opt/|at_mean_arrival|mean_clock_arrival|shift_reset_bound|\$(core|fabric)\b", line)]
            problems += [f"{path.name}: {line}" for line in left]
            delays = [line for line in lines if line.startswith(("set_input_delay", "set_output_delay"))]
            kept = [line for line in delays if line in plain]
            if kept != plain:
                problems.append(f"{path.name}: {len(kept)} of the macro's {len(plain)} delays without a mean arrival copied")
            written = [written_delay.match(line) for line in delays if line not in plain]
            if None in written or len(written) != len(wanted):
                problems.append(f"{path.name}: {len(written)} port delays, the macro's SDC has {len(wanted)}")
                continue
            for old, new in zip(wanted, written):
                if (old.group(1), old.group(3), old.group(5)) != (new.group(1), new.group(3), new.group(5)):
                    problems.append(f"{path.name}: {new.group(0)} does not follow {old.group(0)}")
                    continue
                # an input's external launch comes the mean arrival after the clock pin's edge, so its delay grows
                # by that arrival; an output's external capture comes that much later too, so its delay shrinks by it
                sign = 1 if new.group(1) == "set_input_delay" else -1
                shift = round(sign * (float(new.group(4)) - float(old.group(4))), 1)
                means.setdefault((mode, corner, new.group(2)), set()).add(shift)
    for (mode, corner, clock), shifts in sorted(means.items()):
        if len(shifts) != 1 or min(shifts) <= 0:
            problems.append(f"txdfe_{mode}_{corner}.sdc: {clock} delays move by {sorted(shifts)} ps, not by one arrival")
    report.item("sdc", problems, f"func and shift at {', '.join(CORNERS)}, each port delay of the macro's SDC "
                "counted from the clock pin by one mean arrival a clock")

    # copies
    problems = []
    for copy, source in [(views / "model" / source.name, source) for source in sorted((ROOT / "model").glob("*.py"))]:
        if digest(copy) != digest(source):
            problems.append(f"{copy} differs from {source}")
    report.item("copies", problems, "the reference model as in the checkout")

    # gds, read back with KLayout's module
    import klayout.db

    gds = views / "txdfe.gds"
    if not gds.is_file():
        raise Failure(f"{gds} is missing")
    layout = klayout.db.Layout()
    layout.read(str(gds))
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["txdfe"]:
        problems.append(f"top cells {tops}, not txdfe")
    else:
        top = layout.cell("txdfe")
        box = top.dbbox()
        if (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)) != whole:
            problems.append(f"the layout spans {box}, the LEF {whole}")
        for child in ("txdfe_tile", "fakeram_256x64"):
            count = sum(1 for inst in top.each_inst() if layout.cell(inst.cell_index).name == child)
            if count != 8:
                problems.append(f"{count} instances of {child}, not 8")
        if layout.cell("txdfe_tile").is_empty():
            problems.append("txdfe_tile is empty")
    report.item("gds", problems, "top cell txdfe over the LEF outline, 8 tiles with their layout, 8 SRAM cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--pins", help="pin-order file in place of the views' own")
    args = parser.parse_args()
    views = Path(args.views)
    report = Report()
    try:
        check(views, Path(args.pins) if args.pins else views / "txdfe_pins.tsv", report)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"HANDOFF FAIL: {error}")
        return 1
    if report.failed:
        print(f"HANDOFF FAIL: {report.failed} of {report.items} views")
        return 1
    print("HANDOFF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
