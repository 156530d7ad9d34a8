"""Antenna markers

Reads the report of the stricter antenna deck and lists each gate that breaks a
rule, in the coordinates of the cell that holds it, with the first layer at which it does and its cumulative ratio there.
Writes OUT_DIR/antenna_markers.csv and exits 1 on any marker, 2 on a report
that cannot be read.

    python3 scripts/antenna_markers.py REPORT.lyrdb OUT_DIR
"""

import csv
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

# Order in which the deck builds the layers, for the first step that fails
STEPS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
         "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RATIO_OF_STEP = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def fail(message):
    print(f"antenna_markers: ERROR {message}")
    sys.exit(2)


def main():
    report, out_dir = sys.argv[1], sys.argv[2]
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    items = root.find("items")
    categories = root.find("categories")
    if items is None or categories is None:
        fail(f"{report} has no categories or items section")
    rules = [category.findtext("name", "").strip("'") for category in categories]
    if not any(rule.startswith("Ant.b") for rule in rules):
        fail(f"{report} lists no Ant.b rule, so the deck did not run its metal steps")

    # Collect each gate's failing steps and ratios
    gates = {}
    for item in items:
        rule = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.find("values")]
        shape = next((value for value in values if value.startswith("polygon:") or value.startswith("box:")), None)
        if shape is None:
            fail(f"an item of {rule} carries no shape: {values[:2]}")
        points = [tuple(float(number) for number in pair.split(","))
                  for pair in re.findall(r"-?[\d.]+,-?[\d.]+", shape)]
        if not points:
            fail(f"cannot read the shape {shape}")
        ratios = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        step = rule.split("_", 1)[1] if "_" in rule else rule
        cell = item.findtext("cell", "").strip("'")
        gate = gates.setdefault((cell, round(x, 3), round(y, 3)), {"rules": [], "ratios": ratios})
        gate["rules"].append((rule, step))

    # Report the first failing step of each gate
    os.makedirs(out_dir, exist_ok=True)
    rows = []
    for (cell, x, y), gate in sorted(gates.items()):
        ranked = sorted(gate["rules"], key=lambda entry: STEPS.index(entry[1]) if entry[1] in STEPS else -1)
        rule, step = ranked[0]
        ratio = gate["ratios"].get(RATIO_OF_STEP.get(step, ""), float("nan"))
        rows.append({"x_um": x, "y_um": y, "rule": rule, "ratio": f"{ratio:.1f}",
                     "rules": len(gate["rules"]), "cell": cell})
    with open(os.path.join(out_dir, "antenna_markers.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["x_um", "y_um", "rule", "ratio", "rules", "cell"])
        writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print(f"antenna_markers: gate at ({row['x_um']}, {row['y_um']}) um in {row['cell']} breaks {row['rule']}, "
              f"ratio {row['ratio']}, {row['rules']} rules in all")
    print(f"antenna_markers: {len(items)} markers on {len(rows)} gates in {report}")
    sys.exit(1 if rows else 0)


if __name__ == "__main__":
    main()
