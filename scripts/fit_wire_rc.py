#!/usr/bin/env python3
"""Wire parasitic fit"""

import argparse
import re
import sys

UNIT = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    names = {}
    nets = {}
    units = {"C": 1.0, "R": 1.0}
    net = None
    section = None
    in_names = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                units["C"] = float(fields[1]) * UNIT[fields[2].upper()]
            elif fields[0] == "*R_UNIT":
                units["R"] = float(fields[1]) * UNIT[fields[2].upper()]
            elif fields[0] == "*NAME_MAP":
                in_names = True
            elif in_names and re.match(r"^\*\d+$", fields[0]) and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif fields[0] == "*D_NET":
                in_names = False
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]) * units["C"], 0.0]
                section = None
            elif fields[0] in ("*CAP", "*CONN"):
                section = fields[0]
            elif fields[0] == "*RES":
                section = "*RES"
            elif fields[0] == "*END":
                net = None
            elif net and section == "*RES" and len(fields) >= 4:
                nets[net][1] += float(fields[3]) * units["R"]
    return nets


def main():
    parser = argparse.ArgumentParser(description="Fit wire resistance and capacitance per um of Steiner length.")
    parser.add_argument("estimate", help="SPEF estimated at 1e-3 kohm and 1e-4 pF per um")
    parser.add_argument("extracted", help="SPEF extracted from the routed block")
    parser.add_argument("--slow-scale", type=float, default=1.11, help="scale for the slow corner's maximum RC")
    args = parser.parse_args()

    estimate = read_spef(args.estimate)
    extracted = read_spef(args.extracted)
    length = capacitance = resistance = 0.0
    matched = 0
    for net, (estimated_cap, _) in estimate.items():
        if net in extracted and estimated_cap > 0:
            length += estimated_cap / 1e-4
            capacitance += extracted[net][0]
            resistance += extracted[net][1]
            matched += 1
    if not matched or length <= 0:
        print("fit_wire_rc: no nets matched between the two SPEF files")
        return 1

    cap_per_um = capacitance / length
    res_per_um = resistance / length
    print(f"fit_wire_rc: {matched} nets, {length:.0f} um of Steiner length")
    print(f"nominal     {res_per_um:.3f} ohm/um  {cap_per_um * 1e3:.4f} fF/um")
    print(f"slow corner {res_per_um * args.slow_scale:.3f} ohm/um  {cap_per_um * args.slow_scale * 1e3:.4f} fF/um")
    print(f"settings    set wire_resistance {res_per_um * args.slow_scale / 1e3:.3g}")
    print(f"            set wire_capacitance {cap_per_um * args.slow_scale:.3g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
