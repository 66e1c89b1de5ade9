#!/usr/bin/env python3
"""Markers of the pair's drc that fall on the capture SRAMs' abstract pins.

The SRAMs (fakeram_256x64) have no layout in the kit, so the macro's GDS holds them as empty cells.  In the
top's own sign-off they are black boxes, drawn as their LEF pins, and markers among those pins on their layer are
taken as the abstract's own.  In the pair, the macro is the black box's parent and the SRAMs are not masters of the
pair's database, so the same markers are judged there.  This check reads the pair's sign-off report and its marker
list, places the SRAM pins of both macros, and passes only if every marker of every failed rule lies on a pin
shape of an SRAM on the rule's layer.  It fails on a marker anywhere else, on a failed item that is not a rule
of the deck, and on a missing or unreadable report.

    python3 scripts/pair_abstract_markers.py REPORT.json VIOLATIONS.txt MACRO.def SRAM.lef MACRO.lef
"""
import json
import re
import sys

SRAM = "fakeram_256x64"


def fail(text):
    print(f"PAIR ABSTRACT FAIL: {text}")
    sys.exit(1)


def lef_size(path, macro=None):
    """SIZE of the named macro, or of the first macro in the file."""
    inside = macro is None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            inside = macro is None or words[1] == macro
        if inside and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    fail(f"no SIZE in {path}")


def lef_pins(path):
    """{layer: [(x0, y0, x1, y1)]} of every pin shape of the SRAM, in um from its origin."""
    shapes, pin, layer = {}, None, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            shapes.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    if not shapes:
        fail(f"no pin shapes in {path}")
    return shapes


def placements(path):
    """[(x, y, orientation)] in um of every SRAM instance in the DEF."""
    units, found = None, []
    pattern = re.compile(r"^\s*-\s+\S+\s+" + SRAM + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        if units is None and (match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)):
            units = int(match.group(1))
        if match := pattern.match(line):
            found.append((int(match.group(1)), int(match.group(2)), match.group(3)))
    if units is None or not found:
        fail(f"no units or no {SRAM} instance in {path}")
    return [(x / units, y / units, orientation) for x, y, orientation in found]


def placed(box, x, y, orientation, width, height):
    x0, y0, x1, y1 = box
    if orientation == "N":
        return x + x0, y + y0, x + x1, y + y1
    if orientation == "FN":
        return x + width - x1, y + y0, x + width - x0, y + y1
    if orientation == "S":
        return x + width - x1, y + height - y1, x + width - x0, y + height - y0
    if orientation == "FS":
        return x + x0, y + height - y1, x + x1, y + height - y0
    fail(f"orientation {orientation} is not handled")


def main():
    if len(sys.argv) != 6:
        fail(__doc__.strip().splitlines()[-1].strip())
    report_path, violations_path, def_path, sram_lef, macro_lef = sys.argv[1:]
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        fail(f"{report_path}: {error}")
    checks = report.get("checks", {})
    drc = checks.get("drc") if isinstance(checks, dict) else None
    if not drc or not any(item["name"] == "deck" and item["status"] == "pass" for item in drc.get("items", [])):
        fail(f"{report_path} has no drc check whose deck ran")
    failed = [item["name"] for item in drc["items"] if item["status"] != "pass"]
    rules = []
    for name in failed:
        if not name.startswith("rule/"):
            fail(f"the drc item {name} failed, which is no marker of the deck")
        rules.append(name[len("rule/"):])

    macro_width, _ = lef_size(macro_lef)
    width, height = lef_size(sram_lef, SRAM)
    pins = lef_pins(sram_lef)
    instances = placements(def_path)
    # both macros of the pair, the east one at the west one's width
    shapes = {}
    for offset in (0.0, macro_width):
        for x, y, orientation in instances:
            for layer, boxes in pins.items():
                shapes.setdefault(layer, []).extend(placed(box, x + offset, y, orientation, width, height) for box in boxes)

    counts, outside, read = {}, [], 0
    for number, line in enumerate(open(violations_path), 1):
        words = line.split()
        if len(words) != 5:
            fail(f"{violations_path}:{number}: unparsed line {line.strip()!r}")
        rule = words[0]
        if rule not in rules:
            continue
        read += 1
        x0, y0, x1, y1 = (float(value) for value in words[1:])
        layer = re.match(r"[A-Z]+\d*", rule).group(0)
        tolerance = 0.001
        on_pin = any(a - tolerance <= min(x0, x1) and max(x0, x1) <= c + tolerance and
                     b - tolerance <= min(y0, y1) and max(y0, y1) <= d + tolerance
                     for a, b, c, d in shapes.get(layer, ()))
        if on_pin:
            counts[rule] = counts.get(rule, 0) + 1
        else:
            outside.append(line.strip())

    for rule in rules:
        print(f"PAIR ABSTRACT {rule}: {counts.get(rule, 0)} markers on {SRAM} pins of the {len(instances) * 2} SRAMs")
    if read == 0 and rules:
        fail(f"no marker of the failed rules {rules} in {violations_path}")
    if outside:
        fail(f"{len(outside)} markers of the failed rules lie off the SRAMs' pins, first {outside[0]}")
    print(f"PAIR ABSTRACT PASS: {read} markers of {len(rules)} failed rules, all on the SRAMs' abstract pins")


if __name__ == "__main__":
    main()
