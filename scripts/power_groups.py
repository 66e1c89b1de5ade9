"""Power of the top by group and by unit, from the sign-off run's report and its power/instances.tsv."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# cell name prefixes of the flow's own cells, which carry no unit name
PREFIXES = [
    (re.compile(r"^(clkbuf|clkload|clock)"), "clock tree"),
    (re.compile(r"^hold"), "hold buffers"),
    (re.compile(r"^(wire|max|load_slew|rebuffer|split|input|output)"), "repair buffers"),
    (re.compile(r"^(FILLER|TAP|DECAP)"), "fill and taps"),
]


def unit_of(instance, cell):
    if instance.startswith("u_"):
        return instance.split(".")[0]
    if instance.startswith("g_"):
        return "dac and sync registers" if "dac" in instance or "sync" in instance else instance.split(".")[0]
    for pattern, name in PREFIXES:
        if pattern.match(instance) or pattern.match(cell):
            return name
    if re.match(r"^_\d+_$", instance):
        return "synthesized logic without a unit name"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="report.json of the top's sign-off run")
    args = parser.parse_args()

    report = json.loads(args.report.read_text())
    power = report["checks"]["power"]
    figures = power["figures"]
    for name in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if name not in figures:
            sys.exit(f"power_groups: {args.report} has no figure {name}")
    tile_mw = None
    for note in power.get("notes", []):
        found = re.search(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if found:
            tile_mw = (found.group(1), float(found.group(2)))
    if tile_mw is None:
        sys.exit(f"power_groups: {args.report} does not give the tile's own power")

    table = args.report.parent / "power" / "instances.tsv"
    rows = list(csv.DictReader(table.open(), delimiter="\t"))
    if not rows or set(rows[0]) != {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}:
        sys.exit(f"power_groups: {table} is empty or has other columns")

    units = defaultdict(lambda: [0, 0.0])
    macros = defaultdict(lambda: [0, 0.0])
    tiles = 0
    for row in rows:
        total = float(row["total_w"]) * 1e3
        if row["cell"] == tile_mw[0]:
            tiles += 1
        elif not row["cell"].endswith(("_R", "_L", "_SL")):
            macros[row["cell"]][0] += 1
            macros[row["cell"]][1] += total
        else:
            unit = units[unit_of(row["instance"], row["cell"])]
            unit[0] += 1
            unit[1] += total

    total = figures["power_mw"]["value"]
    macro = figures["macro_power_mw"]["value"]
    tile_total = tiles * tile_mw[1]
    print(f"top, {total:.3f} mW in all at the workload")
    print("group\tmW\tshare")
    for name, key in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                      ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")):
        value = figures[key]["value"]
        print(f"{name}\t{value:.3f}\t{100 * value / total:.1f}%")
    print()
    print("macro\tcount\tmW")
    print(f"{tile_mw[0]} (its own run)\t{tiles}\t{tile_total:.3f}")
    liberty = 0.0
    for cell, (count, value) in sorted(macros.items()):
        liberty += value
        print(f"{cell} (Liberty)\t{count}\t{value:.3f}")
    print(f"stated macro power\t\t{macro - tile_total - liberty:.3f}")
    print()
    own = sum(value for _, value in units.values())
    print(f"own cells by unit, {own:.3f} mW")
    print("unit\tcells\tmW\tshare")
    for name, (count, value) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{name}\t{count}\t{value:.3f}\t{100 * value / own:.1f}%")


if __name__ == "__main__":
    main()
