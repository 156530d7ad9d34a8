#!/usr/bin/env python3
"""Wire parasitic correlation table"""

import argparse
import csv
import sys

SLOW_CAPACITANCE = 1.12
LIMIT = 0.10


def read_rows(path):
    with open(path) as handle:
        return {(row["layer"], row["kind"]): row for row in csv.DictReader(handle)}


def error(assumed, extracted):
    return assumed / extracted - 1 if extracted else float("inf")


def main():
    parser = argparse.ArgumentParser(description="Compare the assumed per-layer wire parasitics with extraction.")
    parser.add_argument("extracted", help="per-layer sums from correlate_rc.tcl")
    parser.add_argument("assumed", help="per-layer values from correlate_rc.tcl")
    parser.add_argument("--label", default="", help="the database the sums came from")
    parser.add_argument("--estimate", help="Steiner estimate against extraction from correlate_rc.tcl")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    extracted = read_rows(args.extracted)
    assumed = read_rows(args.assumed)
    lines = [f"Wire parasitics against OpenRCX at the slow corner (C x {SLOW_CAPACITANCE}), nets over 100 um {args.label}".rstrip(),
             "",
             f"{'layer':7} {'nets':>6} {'length um':>10} {'R assumed':>10} {'R extracted':>12} {'R error':>8} "
             f"{'C assumed':>10} {'C extracted':>12} {'C error':>8}",
             f"{'':7} {'':>6} {'or cuts':>10} {'ohm/um':>10} {'ohm/um':>12} {'':>8} {'fF/um':>10} {'fF/um':>12}"]
    worst = 0.0
    failed = []
    for key, values in assumed.items():
        layer, kind = key
        row = extracted.get(key)
        if row is None or int(row["nets"]) == 0:
            lines.append(f"{layer:7} {0:6d} {'no routed net':>10}")
            failed.append(layer)
            continue
        nets = int(row["nets"])
        resistance = float(row["resistance_ohm"])
        if kind == "via":
            count = int(row["vias"])
            assumed_r = float(values["resistance_ohm"])
            extracted_r = resistance / count
            r_error = error(assumed_r, extracted_r)
            lines.append(f"{layer:7} {nets:6d} {count:10d} {assumed_r:10.3f} {extracted_r:12.3f} {r_error:8.1%}")
            errors = [r_error]
        else:
            length = float(row["length_um"])
            assumed_r = float(values["resistance_ohm"])
            assumed_c = float(values["capacitance_ff"])
            extracted_r = resistance / length
            extracted_c = float(row["capacitance_ff"]) * SLOW_CAPACITANCE / length
            r_error = error(assumed_r, extracted_r)
            c_error = error(assumed_c, extracted_c)
            lines.append(f"{layer:7} {nets:6d} {length:10.0f} {assumed_r:10.4f} {extracted_r:12.4f} {r_error:8.1%} "
                         f"{assumed_c:10.4f} {extracted_c:12.4f} {c_error:8.1%}")
            errors = [r_error, c_error]
        worst = max(worst, *map(abs, errors))
        if any(abs(value) > LIMIT for value in errors):
            failed.append(layer)
    others = [key for key in extracted if key not in assumed and key[1] == "wire"]
    for layer, _ in sorted(others):
        row = extracted[(layer, "wire")]
        length = float(row["length_um"])
        lines.append(f"{layer:7} {int(row['nets']):6d} {length:10.0f} {'-':>10} {float(row['resistance_ohm']) / length:12.4f} "
                     f"{'':>8} {'-':>10} {float(row['capacitance_ff']) * SLOW_CAPACITANCE / length:12.4f}   not judged")
    if args.estimate:
        with open(args.estimate) as handle:
            row = next(csv.DictReader(handle))
        estimated = float(row["estimated_ff"])
        extracted = float(row["extracted_ff"]) * SLOW_CAPACITANCE
        c_error = error(estimated, extracted)
        lines += ["",
                  f"Steiner estimate before global route, {int(row['nets'])} routed nets, factor {float(row['factor']):.2f}",
                  f"  C estimated {estimated / 1000:.1f} pF, extracted {extracted / 1000:.1f} pF, error {c_error:.1%}"]
        worst = max(worst, abs(c_error))
        if abs(c_error) > LIMIT:
            failed.append("Steiner estimate")
    lines.append("")
    if failed:
        lines.append(f"FAIL: {', '.join(failed)} outside {LIMIT:.0%} (worst {worst:.1%})")
    else:
        lines.append(f"PASS: every layer within {LIMIT:.0%} (worst {worst:.1%})")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
