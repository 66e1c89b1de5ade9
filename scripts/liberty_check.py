#!/usr/bin/env python3
import argparse
import re
import sys


def write_wrapper(netlist, module, out):
    # the wrapper has the level's own ports, each wired straight to the same pin of one instance of its model
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"{netlist}: no module {module}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", match.group(2), re.M)
    names = [name for _, _, name in declarations]
    listed = [name.strip() for name in match.group(1).split(",")]
    if not declarations or sorted(names) != sorted(listed):
        raise ValueError(f"{netlist}: the declarations of {module} do not match its port list")
    lines = [f"// written by scripts/liberty_check.py from {netlist}", f"module {module}_model ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width or ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {module} model (\n    {connections});", "endmodule", ""]
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


def read_arcs(path):
    arcs = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}: unparsed line {line!r}")
            kind, port, clock, edge, value = fields
            arcs[(kind, port, clock, edge)] = float(value)
    if not arcs:
        raise ValueError(f"{path}: no arcs")
    return arcs


def compare(routed_path, model_path, label, limit):
    routed = read_arcs(routed_path)
    model = read_arcs(model_path)
    failures = []
    only_routed = sorted(set(routed) - set(model))
    only_model = sorted(set(model) - set(routed))
    if only_routed:
        failures.append(f"{len(only_routed)} arcs of the layout missing from the model, first {only_routed[0]}")
    if only_model:
        failures.append(f"{len(only_model)} arcs of the model missing from the layout, first {only_model[0]}")

    worst = {}
    for key in sorted(set(routed) & set(model)):
        difference = model[key] - routed[key]
        kind = key[0]
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key)
    print(f"{label}: {len(routed)} arcs of the layout, {len(model)} of the model")
    for kind, (difference, key) in sorted(worst.items()):
        print(f"  {kind:10s} worst {difference:+8.2f} ps at {key[1]} {key[3]} against {key[2]}")
    overall = max((abs(difference) for difference, _ in worst.values()), default=float("nan"))
    print(f"FIGURE liberty_worst_ps_{label} {overall:.2f}")
    if not worst:
        failures.append("no arc to compare")
    elif overall > limit:
        failures.append(f"worst difference {overall:.2f} ps over {limit:g} ps")
    for failure in failures:
        print(f"  {failure}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("module")
    wrapper.add_argument("out")
    check = commands.add_parser("compare")
    check.add_argument("routed")
    check.add_argument("model")
    check.add_argument("label")
    check.add_argument("--limit", type=float, default=10.0)
    args = parser.parse_args()

    try:
        if args.command == "wrapper":
            write_wrapper(args.netlist, args.module, args.out)
            return 0
        failures = compare(args.routed, args.model, args.label, args.limit)
    except (OSError, ValueError) as error:
        print(f"LIBERTY FAIL: {error}")
        return 1
    print(f"LIBERTY {'FAIL' if failures else 'PASS'} ({args.label})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
