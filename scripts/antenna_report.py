#!/usr/bin/env python3
# ===========================================================================
# antenna_report.py: worst gates of an antenna deck's report
# ===========================================================================
"""Usage: antenna_report.py REPORT RATIO

Lists each gate that the report marks, with its worst cumulative ratio, and
fails on any gate over RATIO or on any marker that is not a metal or via ratio.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

RATIO_RULE = re.compile(r"^Ant\.[bd]_\w+$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")
VALUE = re.compile(r"^\[#(\w+)\] float: ([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?)$")


def fail(message):
    sys.exit(f"ANTENNA FAIL: {message}")


def read_markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{path} has no items section")
    gates = {}
    others = []
    for item in items:
        rule = item.findtext("category", "").strip("'")
        texts = [value.text or "" for value in item.find("values") or []]
        shapes = [POLYGON.match(text) for text in texts]
        shapes = [shape.group(1) for shape in shapes if shape]
        if not RATIO_RULE.match(rule):
            others.append((rule, shapes))
            continue
        sums = {}
        for text in texts:
            if POLYGON.match(text):
                continue
            match = VALUE.match(text)
            if not match:
                fail(f"{rule}: unread value '{text}'")
            sums[match.group(1)] = float(match.group(2))
        cumulative = [value for name, value in sums.items() if name.startswith("sum_")]
        if len(shapes) != 1 or not cumulative:
            fail(f"{rule}: marker without one gate and a cumulative ratio")
        box = [tuple(map(float, point.split(","))) for point in shapes[0].split(";")]
        x = min(point[0] for point in box)
        y = min(point[1] for point in box)
        key = (round(x, 2), round(y, 2))
        worst = max(cumulative)
        if worst > gates.get(key, (0.0, ""))[0]:
            gates[key] = (worst, rule)
    return gates, others


def main():
    if len(sys.argv) != 3:
        fail(__doc__.strip().splitlines()[0])
    gates, others = read_markers(sys.argv[1])
    limit = float(sys.argv[2])
    if limit < 200:
        fail("the deck marks only ratios of 200 and over, so a lower ratio cannot be judged")
    over = 0
    for (x, y), (worst, rule) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        state = "over" if worst > limit else "within"
        over += worst > limit
        print(f"{state:6}  gate shape at ({x:.2f}, {y:.2f})  ratio {worst:7.1f}  first at {rule}")
    for rule, shapes in others:
        print(f"other   {rule} at {shapes[0] if shapes else 'no shape'}")
    if over or others:
        fail(f"{over} gate shapes over {limit:g}, {len(others)} other markers")
    print(f"ANTENNA PASS: {len(gates)} gate shapes marked, none over {limit:g}")


if __name__ == "__main__":
    main()
