#!/usr/bin/env python3
# OpenSTA reads a SPEF node NAME:N as pin N of an instance NAME whenever such an instance exists, so a net that
# shares its name with an instance (a clock buffer and its output net, say) loses its wiring; this writes run-time
# copies of a netlist and its SPEF files in which every such net is renamed NAME_net
import argparse
import re
import sys
from pathlib import Path


def colliding_nets(text):
    instances = set(re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.M))
    wires = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", text, re.M))
    return instances & wires


def rename_netlist(text, nets):
    def replace(match):
        name = match.group(2)
        return f"{match.group(1)}{name}_net{match.group(3)}" if name in nets else match.group(0)

    # a net appears in its declaration and inside a connection or concatenation, never before an opening parenthesis
    text = re.sub(r"(^\s*wire\s+)(\w+)(\s*;)", replace, text, flags=re.M)
    return re.sub(r"([(,{]\s*)(\w+)(\s*[),}])", replace, text)


def rename_spef(text, nets):
    if not nets:
        return text
    lines = text.split("\n")
    mapped = {}
    if "*NAME_MAP" in text:
        for line in lines:
            match = re.match(r"^(\*\d+) (\S+)$", line)
            if match and match.group(2) in nets:
                mapped[match.group(1)] = match.group(2)
    next_index = 1 + max((int(key) for line in lines for key in re.findall(r"^\*(\d+) ", line)), default=0)
    aliases = {}
    for key, name in mapped.items():
        aliases[key] = f"*{next_index}"
        next_index += 1
    for name in nets:
        aliases.setdefault(name, f"{name}_net")

    # a net's nodes (NAME:N) appear in its own section and, through coupling capacitors, in its neighbours'
    node = re.compile(r"(?<![\w*\\])(" + "|".join(re.escape(key) for key in sorted(aliases, key=len, reverse=True))
                      + r"):(\d+)\b")
    out = []
    in_map = False
    for line in lines:
        if line.startswith("*D_NET "):
            parts = line.split()
            if parts[1] in aliases:
                parts[1] = aliases[parts[1]]
            line = " ".join(parts)
        if line == "*NAME_MAP":
            in_map = True
        elif in_map and not re.match(r"^\*\d+ ", line) and line.strip():
            in_map = False
        if not in_map and ":" in line:
            line = node.sub(lambda m: f"{aliases[m.group(1)]}:{m.group(2)}", line)
        out.append(line)
        if line == "*NAME_MAP":
            out += [f"{aliases[key]} {name}_net" for key, name in mapped.items()]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("spef", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        text = Path(args.netlist).read_text()
        nets = colliding_nets(text)
        (out / Path(args.netlist).name).write_text(rename_netlist(text, nets))
        for spef in args.spef:
            (out / Path(spef).name).write_text(rename_spef(Path(spef).read_text(), nets))
    except OSError as error:
        print(f"NAMES FAIL: {error}")
        return 1
    print(f"{len(nets)} nets named as instances renamed in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
