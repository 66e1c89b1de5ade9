"""Tables of the launch clock paths in a report of scripts/clock_path.tcl, with each net's routed length by layer.

CLOCK_OUT=REPORT CLOCK_TOP_ODB=TOP.odb CLOCK_TILE_ODB=TILE.odb openroad -python -exit scripts/clock_path_table.py
"""
import os
import re

import odb

LINE = re.compile(r"^\s*(?P<slew>[-0-9.]+)?\s+(?P<delay>[-0-9.]+)\s+(?P<time>[-0-9.]+)\s+[\^v]\s+(?P<pin>\S+)\s+\((?P<master>[^)]+)\)$")
TILE = re.compile(r"^(g_tile\[\d+\]\.u_tile)/(.+)$")


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def layers(net):
    lengths = {}
    wire = net.getWire() if net else None
    if wire is None:
        return lengths
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path, shape = odb.dbWirePath(), odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            width, height = box.xMax() - box.xMin(), box.yMax() - box.yMin()
            name = box.getTechLayer().getName()
            lengths[name] = lengths.get(name, 0) + (max(width, height) - min(width, height)) / 1000
    return lengths


def net_of(blocks, pin):
    """The routed net on an output pin, in the top's or the tile's database, with the tile's name stripped."""
    pin = pin.replace("\\", "")
    instance, _, terminal = pin.rpartition("/")
    match = TILE.match(instance)
    block = blocks["tile"] if match else blocks["top"]
    name = match.group(2) if match else instance
    # the databases keep the brackets of a flattened name escaped
    found = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    if found is None:
        if match and name == "clk":
            return None
        raise SystemExit(f"CLOCK TABLE FAIL: no instance {name} in the {'tile' if match else 'top'} database")
    term = found.findITerm(terminal)
    return term.getNet() if term else None


def described(lengths):
    if not lengths:
        return "M1 or vias only"
    return ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items(), key=lambda item: -item[1]) if length >= 0.05)


def tables(report, blocks):
    sections = re.split(r"^latest (tile|top) flip-flop (\S+) at ([0-9.]+) ps$", report, flags=re.M)
    if len(sections) != 9:
        raise SystemExit("CLOCK TABLE FAIL: the report has not two paths")
    for level, target, arrival, body in zip(sections[1::4], sections[2::4], sections[3::4], sections[4::4]):
        rows, previous = [], None
        for line in body.splitlines():
            match = LINE.match(line)
            if not match:
                continue
            pin, master = match.group("pin"), match.group("master")
            delay, time = float(match.group("delay")), float(match.group("time"))
            slew = match.group("slew")
            if pin.replace("\\", "") == target.replace("\\", ""):
                if previous:
                    previous["wire"], previous["slew"] = delay, slew
                break
            if master.endswith("(in)") or master == "in":
                previous = {"cell": pin, "master": "port", "delay": delay, "arrival": time, "pin": None}
                rows.append(previous)
            elif previous is not None and "wire" not in previous:
                previous["wire"], previous["slew"] = delay, slew
                previous = None
            else:
                entry = {"cell": pin.rpartition("/")[0], "master": master.replace("_ASAP7_75t", ""), "delay": delay,
                         "arrival": time, "pin": pin}
                rows.append(entry)
                previous = entry
        if not rows:
            raise SystemExit(f"CLOCK TABLE FAIL: no clock path to {target}")
        print(f"latest {level} flip-flop {target} at {arrival} ps at the pin")
        print("cell\tmaster\tnet um\tlayers (um)\tcell\twire\tslew\tarrival")
        for row in rows:
            net = net_of(blocks, row["pin"]) if row["pin"] else blocks["top"].findNet(row["cell"])
            lengths = layers(net)
            print("\t".join([row["cell"], row["master"], f"{sum(lengths.values()):.1f}", described(lengths),
                             f"{row['delay']:.1f}", f"{row.get('wire', 0.0):.1f}", str(row.get("slew", "")),
                             f"{row['arrival']:.1f}"]))
        print()


def main():
    report, top, tile = (os.environ[name] for name in ("CLOCK_OUT", "CLOCK_TOP_ODB", "CLOCK_TILE_ODB"))
    blocks = {"top": read_block(top), "tile": read_block(tile)}
    tables(open(report).read(), blocks)


main()
