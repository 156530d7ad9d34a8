#!/usr/bin/env python3
"""Wire parasitic fit by layer"""

import argparse
import csv
import re
import sys

SLOW_CAPACITANCE = 1.12
WIRE_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIA_LAYERS = ["Via1", "Via2", "Via3", "Via4"]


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

    # The estimate averages the horizontal and the vertical layers that carry most of the wire.
    used = [layer for layer in WIRE_LAYERS if wire[layer][2] >= 0.15]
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
        "",
        "# Set every corner by name, so that the database's own layer values stay as the",
        "# LEF gives them. The fast corner takes 0.88 of nominal capacitance, as sign-off",
        "# does, and a corner of any other name takes the slow values.",
        "set capacitance_scale {typ 0.893 fast 0.786}",
        "foreach wire_corner [sta::scenes] {",
        "  set wire_scale 1.0",
        "  if {[dict exists $capacitance_scale $wire_corner]} {",
        "    set wire_scale [dict get $capacitance_scale $wire_corner]",
        "  }",
        "  foreach {wire_layer resistance capacitance} $wire_layer_rc {",
        "    set_layer_rc -corner $wire_corner -layer $wire_layer -resistance $resistance \\",
        "      -capacitance [expr {$capacitance * $wire_scale}]",
        "  }",
        "  foreach {wire_layer resistance} $via_resistance {",
        "    set_layer_rc -corner $wire_corner -via $wire_layer -resistance $resistance",
        "  }",
        "  set_wire_rc -corner $wire_corner -signal -layers $estimate_layers",
        "  set_wire_rc -corner $wire_corner -clock -layers $estimate_layers",
        "}",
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
