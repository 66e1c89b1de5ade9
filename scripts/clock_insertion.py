#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys
from collections import defaultdict


def read_arrivals(path):
    flops = defaultdict(list)
    boundary = defaultdict(list)
    srams = []
    with open(path) as handle:
        rows = [row for row in csv.reader(handle, delimiter="\t") if row and not row[0].startswith("#")]
    for row in rows:
        if len(row) != 5:
            raise ValueError(f"{path}: unparsed line {row}")
        kind, level, pin, late, early = row
        late = float(late)
        if kind == "flop":
            flops[level].append(late)
        elif kind == "boundary":
            boundary[level].append(late)
        elif kind == "sram":
            srams.append(late)
        else:
            raise ValueError(f"{path}: unknown kind {kind}")
    return flops, boundary, srams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", nargs="+", help="clock arrival files of the flat timing, one a corner")
    parser.add_argument("--insertion-limit", type=float, default=600.0)
    parser.add_argument("--skew-limit", type=float, default=100.0)
    parser.add_argument("--top-insertion-budget", type=float, default=300.0)
    parser.add_argument("--tile-insertion-budget", type=float, default=250.0)
    parser.add_argument("--between-levels-budget", type=float, default=50.0)
    parser.add_argument("--within-level-budget", type=float, default=50.0)
    args = parser.parse_args()

    failures = []
    for path in args.arrivals:
        corner = path.rsplit("/", 1)[-1].removesuffix("_clock.tsv").removeprefix("func_")
        flops, boundary, srams = read_arrivals(path)
        tiles = sorted(level for level in flops if level != "top")
        if "top" not in flops or len(tiles) != 8 or sorted(boundary) != tiles:
            failures.append(f"{corner}: expected top flip-flops and eight tiles, found {sorted(flops)}")
            continue

        every = [time for times in flops.values() for time in times]
        tile_flops = [time for tile in tiles for time in flops[tile]]
        top_flops = flops["top"]
        tile_tree = max(max(flops[tile]) - max(boundary[tile]) for tile in tiles)
        tile_skew = max(max(flops[tile]) - min(flops[tile]) for tile in tiles)
        top_insertion = max(max(top_flops), max(time for tile in tiles for time in boundary[tile]))

        # limits of the specification, then the plan's split of them between the levels
        checks = [
            ("insertion", max(every), args.insertion_limit, "limit"),
            ("skew", max(every) - min(every), args.skew_limit, "limit"),
            ("top_insertion", top_insertion, args.top_insertion_budget, "budget"),
            ("tile_insertion", tile_tree, args.tile_insertion_budget, "budget"),
            ("top_skew", max(top_flops) - min(top_flops), args.within_level_budget, "budget"),
            ("tile_skew", tile_skew, args.within_level_budget, "budget"),
            ("levels_skew", abs(statistics.mean(tile_flops) - statistics.mean(top_flops)),
             args.between_levels_budget, "budget"),
        ]
        print(f"{corner}: {len(every)} flip-flops ({len(top_flops)} top, {len(tile_flops)} in tiles), "
              f"late arrival of the rising core clock")
        for name, value, bound, kind in checks:
            verdict = "pass" if value <= bound else "FAIL"
            print(f"  {name:15s} {value:8.1f} ps  {kind} {bound:.0f} ps  {verdict}")
            print(f"FIGURE clock_{name}_ps_{corner} {value:.1f}")
            if value > bound:
                failures.append(f"{corner} {name}")
        if srams:
            print(f"  sram clock pins {min(srams):8.1f} to {max(srams):.1f} ps (not counted as flip-flops)")

    if failures:
        print(f"CLOCK FAIL: {', '.join(failures)}")
        return 1
    print("CLOCK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
