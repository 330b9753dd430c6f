"""Summary and verdict of a strict antenna run (make antenna-check).

Reads the KLayout report database that the strict copy of the kit's antenna deck writes, in
which a driver or diode protects a gate only from the metal layer that joins it to the gate.
Every category the deck writes must be in the report, and every item must parse; else the
check fails. Each marked gate is listed once, with its worst cumulative metal ratio and the
first layer at which it passes the kit's limit.

Verdict: the check fails on any gate whose cumulative metal ratio is over the check's
allowance (220, for the strict copy's own error against the kit's limit of 200), on any
cumulative via ratio over the kit's limit, and on any marker of the other antenna rules.
Gates between the limit and the allowance are listed and counted, and do not fail it.

usage: antenna_report.py REPORT.lyrdb [--allowance 220] [--limit 200] [--list 25]
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
EXPECTED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
            + [f"Ant.{r}_{m}" for m in METALS for r in "be"]
            + [f"Ant.{r}_{v}" for v in VIAS for r in "df"])

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def fail(message):
    print(f"antenna-check: FAILED: {message}")
    sys.exit(1)


def parse(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        fail(f"{path} is not a KLayout report database")
    categories = {c.findtext("name") for c in root.iter("category")}
    missing = [c for c in EXPECTED if c not in categories]
    if missing:
        fail(f"the report lacks the categories {', '.join(missing)}")
    items = []
    for item in root.find("items") if root.find("items") is not None else []:
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(text)
            if match and polygon is None:
                polygon = match.group(1)
                continue
            fail(f"unparsed value '{text}' in an item of {category}")
        if category not in EXPECTED or polygon is None:
            fail(f"unparsed item of category '{category}' in cell '{cell}'")
        items.append((category, cell, polygon, values))
    return items


def centre(polygon):
    points = [tuple(float(v) for v in p.split(",")) for p in polygon.split(";")]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--via-limit", type=float, default=20.0)
    parser.add_argument("--allowance", type=float, default=220.0)
    parser.add_argument("--list", type=int, default=25)
    args = parser.parse_args()

    items = parse(args.report)
    gates = {}
    vias = {}
    others = {}
    for category, cell, polygon, values in items:
        rule, _, layer = category.partition("_")
        if rule == "Ant.b":
            index = METALS.index(layer)
            ratio = values.get(METAL_SUMS[index])
            if ratio is None:
                fail(f"an item of {category} carries no {METAL_SUMS[index]}")
            key = (cell, polygon)
            worst, first = gates.get(key, (0.0, layer))
            if index < METALS.index(first):
                first = layer
            gates[key] = (max(worst, ratio), first)
        elif rule == "Ant.d":
            index = VIAS.index(layer)
            ratio = values.get(VIA_SUMS[index])
            if ratio is None:
                fail(f"an item of {category} carries no {VIA_SUMS[index]}")
            key = (cell, polygon)
            vias[key] = max(vias.get(key, 0.0), ratio)
        else:
            others[category] = others.get(category, 0) + 1

    over = {k: v for k, v in gates.items() if v[0] > args.allowance}
    within = {k: v for k, v in gates.items() if v[0] <= args.allowance}
    print(f"antenna-check: {len(items)} markers in {args.report}")
    print(f"antenna-check: {len(gates)} gates over the cumulative metal limit of {args.limit:g}, "
          f"{len(over)} of them over the allowance of {args.allowance:g}")
    print(f"antenna-check: {len(vias)} gates over the cumulative via limit of {args.via_limit:g}")
    for category, count in sorted(others.items()):
        print(f"antenna-check: {count} markers of {category}")
    ranked = sorted(gates.items(), key=lambda kv: -kv[1][0])
    for (cell, polygon), (ratio, first) in ranked[:args.list]:
        x, y = centre(polygon)
        state = "over the allowance" if ratio > args.allowance else "within the allowance"
        print(f"  gate at ({x:.3f}, {y:.3f}) in {cell}: {ratio:.0f} from {first} on, {state}")
    for (cell, polygon), ratio in sorted(vias.items(), key=lambda kv: -kv[1])[:args.list]:
        x, y = centre(polygon)
        print(f"  gate at ({x:.3f}, {y:.3f}) in {cell}: via ratio {ratio:.1f}")
    if over or vias or others:
        fail(f"{len(over)} gates over the metal allowance, {len(vias)} over the via limit, "
             f"{sum(others.values())} other antenna markers")
    print(f"antenna-check: PASS ({len(within)} gates between the limit and the allowance)")


if __name__ == "__main__":
    main()
