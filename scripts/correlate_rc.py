#!/usr/bin/env python3
"""Wire parasitic correlation table"""

import argparse
import csv
import math
import sys

SLOW_CAPACITANCE = 1.12
LIMIT = 0.10


class TableError(Exception):
    pass


def number(row, field, path, convert=float):
    try:
        value = convert(row[field])
    except (KeyError, TypeError, ValueError):
        raise TableError(f"unparsed row: {path}: {row}")
    if value < 0 or not math.isfinite(value):
        raise TableError(f"unparsed row: {path}: {field} out of range in {row}")
    return value


def read_rows(path, key_fields, number_fields, text_fields=()):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            missing = set(key_fields + number_fields + list(text_fields)) - set(reader.fieldnames or [])
            if missing:
                raise TableError(f"unparsed header: {path}: no column {' '.join(sorted(missing))}")
            rows = {}
            for row in reader:
                if None in row or any(not row[field] for field in key_fields + list(text_fields)):
                    raise TableError(f"unparsed row: {path}: {row}")
                key = tuple(row[field] for field in key_fields)
                if key in rows:
                    raise TableError(f"unparsed row: {path}: {' '.join(key)} given twice")
                text = dict(row)
                for field in number_fields:
                    row[field] = number(text, field, path, int if field in ("nets", "vias") else float)
                rows[key] = row
    except OSError as problem:
        raise TableError(f"cannot read: {path}: {problem.strerror}")
    if not rows:
        raise TableError(f"empty table: {path}")
    return rows


def error(assumed, extracted):
    return assumed / extracted - 1 if extracted else float("inf")


def per_um(row):
    length = row["length_um"]
    if length <= 0:
        return None
    return row["resistance_ohm"] / length, row["capacitance_ff"] * SLOW_CAPACITANCE / length


def compare(args, lines):
    extracted = read_rows(args.extracted, ["layer", "kind"],
                          ["nets", "length_um", "vias", "resistance_ohm", "capacitance_ff"])
    assumed = read_rows(args.assumed, ["layer", "kind"], ["resistance_ohm", "capacitance_ff"])
    estimate = read_rows(args.estimate, ["layer"], ["resistance_ohm", "capacitance_ff"], ["direction"])
    for (layer, kind) in list(extracted) + list(assumed):
        if kind not in ("wire", "via"):
            raise TableError(f"unparsed row: {layer} of unknown kind {kind}")
    for (layer,), row in estimate.items():
        if row["direction"] not in ("horizontal", "vertical"):
            raise TableError(f"unparsed row: {args.estimate}: {layer} runs {row['direction']}")

    # per-layer table against extraction
    worst = 0.0
    failed = []
    lines += [f"Wire parasitics against OpenRCX at the slow corner (C x {SLOW_CAPACITANCE}), nets over 100 um {args.label}".rstrip(),
              "",
              "Per-layer values of global route and the ECO",
              f"{'layer':7} {'nets':>6} {'length um':>10} {'R assumed':>10} {'R extracted':>12} {'R error':>8} "
              f"{'C assumed':>10} {'C extracted':>12} {'C error':>8}",
              f"{'':7} {'':>6} {'or cuts':>10} {'ohm/um':>10} {'ohm/um':>12} {'':>8} {'fF/um':>10} {'fF/um':>12}"]
    for key, values in assumed.items():
        layer, kind = key
        row = extracted.get(key)
        if row is None or row["nets"] == 0:
            lines.append(f"{layer:7} {0:6d} {'no routed net':>10}")
            failed.append(layer)
            continue
        nets = row["nets"]
        if kind == "via":
            count = row["vias"]
            assumed_r = values["resistance_ohm"]
            extracted_r = row["resistance_ohm"] / count if count else 0.0
            r_error = error(assumed_r, extracted_r)
            lines.append(f"{layer:7} {nets:6d} {count:10d} {assumed_r:10.3f} {extracted_r:12.3f} {r_error:8.1%}")
            errors = [r_error]
        else:
            length = row["length_um"]
            assumed_r = values["resistance_ohm"]
            assumed_c = values["capacitance_ff"]
            extracted_r, extracted_c = per_um(row) or (0.0, 0.0)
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
        extracted_r, extracted_c = per_um(row) or (0.0, 0.0)
        lines.append(f"{layer:7} {row['nets']:6d} {row['length_um']:10.0f} {'-':>10} {extracted_r:12.4f} "
                     f"{'':>8} {'-':>10} {extracted_c:12.4f}   not judged")

    # Steiner estimate against each estimate layer
    wires = {layer: row for (layer, kind), row in extracted.items() if kind == "wire"}
    total_length = sum(row["length_um"] for row in wires.values())
    if total_length <= 0:
        raise TableError(f"empty table: {args.extracted} has no wire length")
    lines += ["",
              "Steiner estimate of global placement, placement and the clock tree, by the layer's direction",
              f"{'layer':7} {'runs':10} {'length':>7} {'R estimate':>11} {'R extracted':>12} {'R error':>8} "
              f"{'C estimate':>11} {'C extracted':>12} {'C error':>8}",
              f"{'':7} {'':10} {'share':>7} {'ohm/um':>11} {'ohm/um':>12} {'':>8} {'fF/um':>11} {'fF/um':>12}"]
    for (layer,), values in estimate.items():
        row = wires.get(layer)
        if row is None or row["nets"] == 0 or per_um(row) is None:
            lines.append(f"{layer:7} {values['direction']:10} {'no routed net':>18}")
            failed.append(f"{layer} estimate")
            continue
        share = row["length_um"] / total_length
        extracted_r, extracted_c = per_um(row)
        estimate_r = values["resistance_ohm"]
        estimate_c = values["capacitance_ff"]
        r_error = error(estimate_r, extracted_r)
        c_error = error(estimate_c, extracted_c)
        lines.append(f"{layer:7} {values['direction']:10} {share:7.1%} {estimate_r:11.4f} {extracted_r:12.4f} {r_error:8.1%} "
                     f"{estimate_c:11.4f} {extracted_c:12.4f} {c_error:8.1%}")
        worst = max(worst, abs(r_error), abs(c_error))
        if abs(r_error) > LIMIT or abs(c_error) > LIMIT:
            failed.append(f"{layer} estimate")
    outside = sorted(layer for layer in wires if (layer,) not in estimate)
    for layer in outside:
        row = wires[layer]
        extracted_r, extracted_c = per_um(row) or (0.0, 0.0)
        lines.append(f"{layer:7} {'-':10} {row['length_um'] / total_length:7.1%} {'-':>11} {extracted_r:12.4f} "
                     f"{'':>8} {'-':>11} {extracted_c:12.4f}   not judged")
    if outside:
        lines.append(f"{', '.join(outside)} outside the estimate layers: reported, not judged")

    lines.append("")
    if failed:
        lines.append(f"FAIL: {', '.join(failed)} outside {LIMIT:.0%} (worst {worst:.1%})")
    else:
        lines.append(f"PASS: every layer and estimate layer within {LIMIT:.0%} (worst {worst:.1%})")
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Compare the assumed per-layer wire parasitics and the Steiner estimate with extraction.")
    parser.add_argument("extracted", help="per-layer sums from correlate_rc.tcl")
    parser.add_argument("assumed", help="per-layer values from correlate_rc.tcl")
    parser.add_argument("estimate", help="Steiner estimate by layer from correlate_rc.tcl")
    parser.add_argument("--label", default="", help="the database the sums came from")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    lines = []
    try:
        passed = compare(args, lines)
    except TableError as problem:
        lines += ["", f"FAIL: {problem}"]
        passed = False
    text = "\n".join(lines).lstrip("\n")
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
