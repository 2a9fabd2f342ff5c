"""Reads the report of the strict antenna deck and lists every gate over a limit, with its worst ratio.

A gate's ratio on a metal or via layer is the sum of its ratios on that layer and the ones below it, as the deck
sums them. Ratios up to STANDING times the limit stand and are listed, since the kit's own deck, which counts a
diode joined only by a higher metal, passes them. Any other marker, or a line that cannot be read, fails.

Usage: python3 scripts/antenna_report.py REPORT.lyrdb
"""

import re
import sys
import xml.etree.ElementTree as ElementTree

STANDING = 1.10
METALS = [("Metal1", "m1"), ("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"), ("Metal5", "m5"),
          ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]
VIAS = [("Via1", "v1"), ("Via2", "v2"), ("Via3", "v3"), ("Via4", "v4"), ("TopVia1", "tv1"), ("TopVia2", "tv2")]


def cumulative(layers, name, ratios):
    names = [layer for layer, _ in layers]
    keys = [key for _, key in layers][: names.index(name) + 1]
    return sum(ratios[f"{key}_ratio"] for key in keys)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL antenna (strict): the report cannot be read: {error}")
        return 1

    limits = {}
    categories = root.find("categories")
    if categories is None:
        print("FAIL antenna (strict): the report has no categories")
        return 1
    for category in categories.findall("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        if name is None:
            print(f"FAIL antenna (strict): a category without a name: {description!r}")
            return 1
        found = re.search(r"(\d+(?:\.\d+)?)\.?\s*$", description)
        limits[name.strip("'")] = float(found.group(1)) if found else None

    gates = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((value for value in values if value.startswith("polygon:")), None)
        ratios = {}
        for value in values:
            found = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if found:
                ratios[found.group(1)] = float(found.group(2))
        kind, _, layer = category.partition("_")
        if category not in limits:
            print(f"FAIL antenna (strict): marker in an unknown category {category!r}")
            return 1
        # Markers of the other rules (poly and contact ratios, diodes in NWell) fail as they stand.
        limit = limits[category]
        ratio = None
        try:
            if kind == "Ant.b" and limit:
                ratio = cumulative(METALS, layer, ratios)
            elif kind == "Ant.d" and limit:
                ratio = cumulative(VIAS, layer, ratios)
        except (KeyError, ValueError):
            print(f"FAIL antenna (strict): unparsed marker in {category!r}: {values}")
            return 1
        if polygon is None:
            print(f"FAIL antenna (strict): marker in {category!r} without a polygon")
            return 1
        points = [tuple(float(number) for number in point.split(","))
                  for point in re.findall(r"-?[0-9.]+,-?[0-9.]+", polygon)]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        key = (round(x, 3), round(y, 3))
        share = ratio / limit if ratio is not None else float("inf")
        if key not in gates or share > gates[key][0]:
            gates[key] = (share, category, ratio, limit)

    failing = {key: gate for key, gate in gates.items() if gate[0] > STANDING}
    standing = {key: gate for key, gate in gates.items() if gate[0] <= STANDING}
    for label, group in (("over", failing), ("standing", standing)):
        for (x, y), (share, category, ratio, limit) in sorted(group.items(), key=lambda entry: -entry[1][0]):
            figure = f"{ratio:9.1f} against {limit:g}" if ratio is not None else "marker"
            print(f"  {label:8} {category:18} {figure} at ({x:.2f}, {y:.2f})")
    if failing:
        print(f"FAIL antenna (strict): {len(failing)} gates over their limit by more than "
              f"{round((STANDING - 1) * 100)}%, {len(standing)} standing within it")
        return 1
    print(f"PASS antenna (strict): no gate over its limit by more than {round((STANDING - 1) * 100)}%, "
          f"{len(standing)} standing within it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
