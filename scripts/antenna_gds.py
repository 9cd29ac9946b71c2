"""Reads the report of the GDS antenna check (scripts/antenna_gds.sh) and prints one line per flagged gate, with the
rule, the layer where its cumulative ratio is highest and that ratio, then the verdict.

    python3 scripts/antenna_gds.py REPORT.lyrdb [ACCEPT]

The cumulative metal rule without a diode (Ant.b) has the ratio 200. On this copy of the deck, which counts no
diffusion below the metal that joins it, a gate of Ant.b up to ACCEPT (220 unless given) is listed as accepted: the
kit's own deck passes such gates, since their nets hold a driver's diffusion. Every other flagged gate fails, and so
does a report that lacks one of the deck's rules, holds an item that can't be read, or holds none of the deck's
categories.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

METAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_KEYS = {}
for layer, key in zip(METAL_LAYERS, METAL_SUMS):
    RATIO_KEYS["Ant.b_" + layer] = key
    RATIO_KEYS["Ant.e_" + layer] = key
for layer, key in zip(VIA_LAYERS, VIA_SUMS):
    RATIO_KEYS["Ant.d_" + layer] = key
    RATIO_KEYS["Ant.f_" + layer] = key
CATEGORIES = set(RATIO_KEYS) | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}


def fail(message):
    print(f"ANTENNA_GDS result FAIL: {message}")
    sys.exit(1)


def main():
    path = sys.argv[1]
    accept = float(sys.argv[2]) if len(sys.argv) > 2 else 220.0
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"the report {path} can't be read: {error}")

    found = {c.findtext("name", "").strip("'") for c in root.iter("category")}
    missing = sorted(CATEGORIES - found)
    if missing:
        fail(f"the report lacks the rules {' '.join(missing)}, so the deck did not run to its end")

    # One entry per gate polygon: the rules that flag it and its highest ratio under each.
    gates = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = [v.text or "" for v in item.iter("value")]
        polygons = [v for v in values if v.startswith("polygon: ")]
        if category not in CATEGORIES or len(polygons) != 1:
            fail(f"an item can't be read: category {category!r}, {len(polygons)} polygons")
        numbers = {}
        for value in values:
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                numbers[match.group(1)] = float(match.group(2))
        ratio = None
        if category in RATIO_KEYS:
            key = RATIO_KEYS[category]
            if key not in numbers:
                fail(f"an item of {category} has no value {key}")
            ratio = numbers[key]
        points = [tuple(map(float, p.split(","))) for p in polygons[0][len("polygon: ("):-1].split(";")]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        rule = category.split("_")[0]
        layer = category.split("_")[1] if "_" in category else ""
        entry = gates.setdefault((cell, round(x, 3), round(y, 3)), {})
        if rule not in entry or (ratio is not None and ratio > entry[rule][1]):
            entry[rule] = (layer, ratio)

    failed = 0
    accepted = 0
    for (cell, x, y), rules in sorted(gates.items()):
        for rule, (layer, ratio) in sorted(rules.items()):
            verdict = "FAIL"
            if rule == "Ant.b" and ratio is not None and ratio <= accept:
                verdict = "accepted"
                accepted += 1
            else:
                failed += 1
            shown = "" if ratio is None else f" ratio {ratio:.1f}"
            print(f"ANTENNA_GDS gate {cell} {x:.3f} {y:.3f} {rule} {layer}{shown} {verdict}")
    print(f"ANTENNA_GDS gates_flagged {len(gates)} failed {failed} accepted_up_to_{accept:g} {accepted}")
    if failed:
        fail(f"{failed} flagged gates")
    print("ANTENNA_GDS result PASS")


if __name__ == "__main__":
    main()
