#!/usr/bin/env python3
"""Cell list check"""

import argparse
import collections
import re
import sys


def read_lists(path):
    lists = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+\{(.*)\}\s*$", line)
            if match:
                lists[match.group(1)] = match.group(2).split()
    return lists


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        cells[name] = text[start:end]
    return cells


def main():
    parser = argparse.ArgumentParser(description="Check the generated cell lists against the kit's Liberty.")
    parser.add_argument("lists", help="cells.tcl from the technology set-up")
    parser.add_argument("liberty", help="standard-cell Liberty of the kit")
    args = parser.parse_args()

    lists = read_lists(args.lists)
    library = read_liberty(args.liberty)
    problems = []

    def problem(text):
        problems.append(text)
        print(f"FAIL {text}")

    # every list present and filled
    required = ["clock_cells", "hold_cells", "port_buffers", "weakest_cells", "dont_use_cells", "scan_twins"]
    for name in required:
        if not lists.get(name):
            problem(f"{name} is missing or empty")
    if problems:
        return 1

    # rebuild the weakest drives from the Liberty
    drives = collections.defaultdict(list)
    for name in library:
        match = re.match(r"^(sg13g2_.+)_(\d+)$", name)
        if match:
            drives[match.group(1)].append(int(match.group(2)))
    weakest = {f"{function}_{min(values)}" for function, values in drives.items() if len(values) > 1}
    if set(lists["weakest_cells"]) != weakest:
        problem(f"weakest_cells differs from the Liberty: extra {sorted(set(lists['weakest_cells']) - weakest)}, "
                f"missing {sorted(weakest - set(lists['weakest_cells']))}")

    def is_buffer(name):
        return re.match(r"^sg13g2_buf_\d+$", name) is not None

    def is_inverter(name):
        return re.match(r"^sg13g2_inv_\d+$", name) is not None

    def is_clock_gate(name):
        return "clock_gating_integrated_cell" in library.get(name, "")

    # clock nets
    for name in lists["clock_cells"]:
        if name not in library:
            problem(f"clock cell {name} is not in the Liberty")
        elif not (is_buffer(name) or is_inverter(name) or is_clock_gate(name)):
            problem(f"clock cell {name} is no buffer, inverter or clock gate")
        if name in weakest:
            problem(f"clock cell {name} is the weakest drive of its function")
    if not any(is_buffer(name) for name in lists["clock_cells"]):
        problem("clock_cells holds no buffer")
    if not any(is_inverter(name) for name in lists["clock_cells"]):
        problem("clock_cells holds no inverter")
    for name in library:
        if is_clock_gate(name) and name not in weakest and name not in lists["clock_cells"]:
            problem(f"clock gate {name} is missing from clock_cells")

    # hold repair
    for name in lists["hold_cells"]:
        if not name.startswith("sg13g2_dlygate") or name not in library:
            problem(f"hold cell {name} is not one of the kit's delay cells")
        if name not in lists["dont_use_cells"]:
            problem(f"hold cell {name} is not dont_use outside hold repair")
    for name in library:
        if name.startswith("sg13g2_dlygate") and name not in lists["hold_cells"]:
            problem(f"delay cell {name} is missing from hold_cells")

    # partition ports
    for name in lists["port_buffers"]:
        if not is_buffer(name) or name not in library:
            problem(f"port buffer {name} is not one of the kit's buffers")
        if name in weakest:
            problem(f"port buffer {name} is the weakest drive of its function")

    # dont-use
    dont_use = set(lists["dont_use_cells"])
    for pattern in [r"sg13g2_sighold", r"sg13g2_antennanp", r"sg13g2_fill_\d+", r"sg13g2_decap_\d+", r"sg13g2_dlygate\w+"]:
        for name in library:
            if re.fullmatch(pattern, name) and name not in dont_use:
                problem(f"{name} is not dont_use")
    if not any(name.startswith("sg13g2_IOPad") for name in dont_use):
        problem("dont_use_cells holds no I/O cell")
    for name in dont_use:
        if is_buffer(name) or is_inverter(name):
            problem(f"dont_use_cells bars the logic cell {name}")
        if name not in library and not re.match(r"^sg13g2_(IOPad\w+|Filler\d+|Corner)$", name):
            problem(f"dont_use cell {name} is in neither Liberty")

    # scan twins
    twins = lists["scan_twins"]
    if len(twins) % 2:
        problem("scan_twins is not a list of pairs")
    for plain, scan in zip(twins[0::2], twins[1::2]):
        if plain not in library or scan not in library:
            problem(f"scan pair {plain} {scan} is not in the Liberty")
            continue
        for pin in ["SCD", "SCE"]:
            if not re.search(rf'pin\s*\(\s*"?{pin}"?\s*\)', library[scan]):
                problem(f"scan twin {scan} has no pin {pin}")
        if re.search(r'pin\s*\(\s*"?SCE"?\s*\)', library[plain]):
            problem(f"{plain} is already a scan flop")

    if problems:
        print(f"check_tech_lists: {len(problems)} problems in {args.lists}")
        return 1
    print(f"check_tech_lists: {args.lists} passed ({sum(len(value) for value in lists.values())} entries)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
