#!/usr/bin/env python3
"""Wire parasitic fit by layer"""

import argparse
import csv
import re
import sys

SLOW_CAPACITANCE = 1.12
WIRE_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIA_LAYERS = ["Via1", "Via2", "Via3", "Via4"]
HORIZONTAL = ["Metal3", "Metal5"]
VERTICAL = ["Metal2", "Metal4"]


def read_sums(paths):
    sums = {}
    for path in paths:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                entry = sums.setdefault((row["layer"], row["kind"]), [0.0, 0, 0.0, 0.0])
                entry[0] += float(row["length_um"])
                entry[1] += int(row["vias"])
                entry[2] += float(row["resistance_ohm"])
                entry[3] += float(row["capacitance_ff"])
    return sums


def rules_resistance(path):
    """Ohms per um of each metal at its width, from the RESOVER tables."""
    found = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"Metal (\d+) RESOVER 0\s*$", line)
        if match:
            value = lines[index + 2].split()[3]
            found[f"Metal{match[1]}"] = float(value) * 1e3
    return found


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire parasitics to per-layer extraction sums.")
    parser.add_argument("extracted", nargs="+", help="per-layer sums written by correlate_rc.tcl")
    parser.add_argument("--rules", help="the OpenRCX rules, to print their wire resistance beside the fit")
    parser.add_argument("--write", help="write the flow's wire file here")
    parser.add_argument("--source", default="", help="the run named in the written file")
    args = parser.parse_args()

    sums = read_sums(args.extracted)
    stated = rules_resistance(args.rules) if args.rules else {}
    wire = {}
    print(f"fit: {len(args.extracted)} extraction(s), capacitance raised {SLOW_CAPACITANCE:.2f} for the slow corner")
    print(f"{'layer':8} {'length um':>10} {'share':>6} {'ohm/um':>8} {'rules':>8} {'fF/um nom':>10} {'fF/um slow':>11}")
    total = sum(sums.get((layer, "wire"), [0.0])[0] for layer in WIRE_LAYERS)
    if total <= 0:
        print("fit: ERROR: no wire length in the extraction sums")
        return 1
    for layer in WIRE_LAYERS:
        length, _, resistance, capacitance = sums.get((layer, "wire"), [0.0, 0, 0.0, 0.0])
        if length < 1000:
            print(f"fit: ERROR: only {length:.0f} um on {layer}, too little to fit")
            return 1
        wire[layer] = (resistance / length, capacitance / length * SLOW_CAPACITANCE, length / total)
        rules = f"{stated[layer]:8.3f}" if layer in stated else f"{'-':>8}"
        print(f"{layer:8} {length:10.0f} {length / total:6.1%} {resistance / length:8.3f} {rules} "
              f"{capacitance / length:10.4f} {wire[layer][1]:11.4f}")
    via = {}
    for layer in VIA_LAYERS:
        _, count, resistance, _ = sums.get((layer, "via"), [0.0, 0, 0.0, 0.0])
        if not count:
            print(f"fit: ERROR: no cut on {layer}")
            return 1
        via[layer] = resistance / count
        print(f"{layer:8} {count:10d} cuts {via[layer]:8.2f} ohm each")

    # The estimate averages the layers that carry most of the wire, and needs at least
    # one of each direction.
    used = [layer for layer in WIRE_LAYERS if wire[layer][2] >= 0.15]
    for direction in (HORIZONTAL, VERTICAL):
        if not any(layer in direction for layer in used):
            used.append(max(direction, key=lambda layer: wire[layer][2]))
    used.sort(key=WIRE_LAYERS.index)
    lines = [
        "# Wire parasitics by layer",
        "",
        "# Values per um at the slow corner, from OpenRCX with the kit's rules on routed nets",
        f"# over 100 um ({args.source}).",
        "# Capacitance carries the 12% that sign-off adds for maximum RC, and resistance",
        "# stays nominal as sign-off leaves it. Each cut is the technology LEF's value,",
        "# which extraction takes too.",
        "set wire_layer_rc {",
    ]
    for layer in WIRE_LAYERS:
        resistance, capacitance, _ = wire[layer]
        lines.append(f"  {layer} {resistance / 1e3:.4e} {capacitance / 1e3:.4e}")
    lines += ["}", "set via_resistance {"]
    for layer in VIA_LAYERS:
        lines.append(f"  {layer} {via[layer] / 1e3:.4e}")
    lines += [
        "}",
        "",
        "# Placement estimates have no vias, and average the layers that carry most wire.",
        f"set estimate_layers {{{' '.join(used)}}}",
    ]
    text = "\n".join(lines) + "\n"
    if args.write:
        with open(args.write, "w") as handle:
            handle.write(text)
        print(f"fit: wrote {args.write}")
    else:
        print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
