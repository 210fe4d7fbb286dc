#!/usr/bin/env python3
"""Gate polygons that the strict antenna deck marks, as their centres in microns, one line each."""
import sys
import xml.etree.ElementTree as tree

report, topcell, out = sys.argv[1:]
root = tree.parse(report).getroot()
rules = [category.findtext("name") for category in root.find("categories")]
if not any(rule.startswith("Ant.b_") for rule in rules):
    sys.exit(f"{report}: no Ant.b rule in the report")

# each layer's rule marks the same gate again
centres = {}
for item in root.find("items"):
    cell = item.findtext("cell")
    if cell != topcell:
        sys.exit(f"{report}: a marker in cell {cell}, not in {topcell}")
    polygons = [value.text for value in item.find("values") if value.text.startswith("polygon: ")]
    if len(polygons) != 1:
        sys.exit(f"{report}: a marker with {len(polygons)} polygons")
    points = [tuple(float(v) for v in point.split(",")) for point in polygons[0][10:-1].split(";")]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    centres.setdefault(f"{centre[0]:.3f} {centre[1]:.3f}", []).append(item.findtext("category").strip("'"))

with open(out, "w") as file:
    for centre, categories in centres.items():
        file.write(f"{centre} {','.join(sorted(set(categories)))}\n")
print(f"{len(centres)} gate polygons under {sum(len(c) for c in centres.values())} markers")
