#!/usr/bin/env python3
"""Stage setup margin table"""

import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            name, slack = line.rstrip("\n").split("\t")
            slacks[name] = float(slack)
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description="Derive the setup margin each stage needs against the extracted layout.")
    parser.add_argument("final", help="endpoint slacks of the extracted final layout")
    parser.add_argument("stages", nargs="+", help="STAGE=FILE, endpoint slacks of each stage")
    parser.add_argument("--label", default="", help="the design and run, for the title")
    parser.add_argument("--near", type=float, default=1.0, help="final slack in ns under which an endpoint counts as near")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    final = read_slacks(args.final)
    if not final:
        print("margin: ERROR: no endpoint in the final slacks")
        return 1
    lines = [f"Setup margin by stage, slow corner {args.label}".rstrip(), "",
             f"{'stage':8} {'endpoints':>9} {'stage wns':>9} {'final wns':>9} {'margin':>7} {'99.9%':>7} "
             f"{'near':>7} {'misses':>6}  worst loss at",
             f"{'':8} {'matched':>9} {'ns':>9} {'ns':>9} {'ns':>7} {'ns':>7} {'ns':>7} {'':>6}"]
    failed = False
    for entry in args.stages:
        stage, _, path = entry.partition("=")
        slacks = read_slacks(path)
        common = [name for name in slacks if name in final]
        if len(common) < 0.9 * len(final):
            print(f"margin: ERROR: {stage} shares only {len(common)} of {len(final)} endpoints with the final layout")
            failed = True
            continue
        losses = {name: slacks[name] - final[name] for name in common}
        worst = max(losses, key=losses.get)
        near = [losses[name] for name in common if final[name] < args.near]
        misses = sum(1 for name in common if slacks[name] >= 0 > final[name])
        lines.append(f"{stage:8} {len(common):9d} {min(slacks[name] for name in common):9.3f} "
                     f"{min(final[name] for name in common):9.3f} {losses[worst]:7.3f} "
                     f"{percentile(list(losses.values()), 0.999):7.3f} {max(near) if near else 0.0:7.3f} {misses:6d}  {worst}")
    lines += ["", "margin: the largest loss of any endpoint from the stage to the extracted layout;",
              f"near: the same over endpoints with less than {args.near:g} ns final slack; misses: endpoints that",
              "meet at the stage and fail after extraction."]
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
