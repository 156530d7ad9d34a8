#!/usr/bin/env python3
"""Scan chain tracing, netlist preparation and trace checking"""

import argparse
import fnmatch
import json
import re
import sys

import numpy as np

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


class NetlistError(Exception):
    pass


def say(message):
    print(message, flush=True)


def identifier(token):
    """Return an identifier as one key; a plain name in escaped form means the plain name."""
    if token.startswith("\\"):
        body = token[1:]
        return body if SIMPLE.match(body) else token
    return token


class Module:
    """One flat module of a gate netlist, with its text kept for editing"""

    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, [bit names, MSB first])
        self.widths = {}       # net or port name -> (msb, lsb)
        self.nets = set()      # declared names
        self.instances = {}    # name -> (cell, {pin bit: net bit}, start, end)
        self.text = ""

    def bits_of(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def parse_expression(tokens, position, module):
    """Parse one connection expression; return (list of net bits MSB first, next position)."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        size, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        number = int(digits, {"b": 2, "d": 10, "h": 16, "o": 8}[base])
        width = int(size)
        return [f"const{(number >> i) & 1}" for i in range(width - 1, -1, -1)], position + 1
    name = identifier(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{i}]" for i in range(first, last + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    return module.bits_of(name), position


def parse_netlist(path):
    """Parse a netlist of one flat module as written by OpenROAD."""
    with open(path) as handle:
        text = handle.read()
    if "/*" in text or re.search(r"(^|\s)//", text):
        text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), text, flags=re.S)
        text = re.sub(r"(^|\s)//[^\n]*", lambda m: " " * len(m.group(0)), text)
    header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not header:
        raise NetlistError(f"{path}: no module")
    module = Module(header.group(1))
    module.text = text
    body_start = text.index(";", header.end()) + 1
    module.body_start = body_start
    end = text.find("endmodule", body_start)
    if end < 0:
        raise NetlistError(f"{path}: no endmodule")
    if text.find("\nmodule ", end) >= 0:
        raise NetlistError(f"{path}: more than one module")

    start = body_start
    while start < end:
        stop = text.find(";", start, end)
        if stop < 0:
            break
        statement = text[start:stop]
        tokens = TOKEN.findall(statement)
        if not tokens:
            start = stop + 1
            continue
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire"):
            position = 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            for token in tokens[position:]:
                if token == ",":
                    continue
                name = identifier(token)
                module.nets.add(name)
                if width:
                    module.widths[name] = width
                if keyword != "wire":
                    module.ports[name] = (keyword, module.bits_of(name))
        elif keyword == "assign":
            equals = tokens.index("=")
            target, _ = parse_expression(tokens, 1, module)
            source, _ = parse_expression(tokens, equals + 1, module)
            for index, (out_bit, in_bit) in enumerate(zip(target, source)):
                module.instances[f"assign {start} {index}"] = ("assign", {"A": in_bit, "X": out_bit}, start, stop)
        else:
            cell = keyword
            if tokens[1] == "#":
                raise NetlistError(f"{path}: parameters on instance near {' '.join(tokens[:6])}")
            name = identifier(tokens[1])
            if tokens[2] != "(":
                raise NetlistError(f"{path}: cannot read statement {' '.join(tokens[:6])}")
            pins = {}
            position = 3
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise NetlistError(f"{path}: positional connection on {name}")
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    bits = []
                else:
                    bits, position = parse_expression(tokens, position, module)
                if tokens[position] != ")":
                    raise NetlistError(f"{path}: cannot read pin {pin} of {name}")
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if name in module.instances:
                raise NetlistError(f"{path}: instance {name} appears twice")
            module.instances[name] = (cell, pins, start, stop)
        start = stop + 1
    return module


def read_models(paths):
    """Read the output pin names of every cell model."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)\bendmodule", text, flags=re.S | re.M):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
                body = re.sub(r"\[[^]]*\]", "", declaration.group(1))
                names.update(n.strip() for n in body.split(",") if n.strip())
            outputs[match.group(1)] = names
    return outputs


class Design:
    """A module with its drivers and loads, the partition netlist below the top"""

    def __init__(self, module, outputs, partition=None):
        self.module = module
        self.outputs = outputs
        self.partition = partition
        self.driver = {}
        self.loads = {}
        for name, (cell, pins, _, _) in module.instances.items():
            for pin, net in pins.items():
                if net.startswith("const"):
                    continue
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_output(self, cell, pin):
        base = pin.split("[")[0]
        if cell == "assign":
            return pin == "X"
        if self.partition and cell == self.partition.module.name:
            return self.partition.module.ports.get(base, ("input",))[0] == "output"
        if cell not in self.outputs:
            raise NetlistError(f"no model for cell {cell}")
        return base in self.outputs[cell]

    def is_scan_flop(self, cell):
        pins = self.outputs.get(cell)
        return pins is not None and "Q" in pins and cell.startswith("sg13g2_sdf")

    def clock_root(self, net):
        """Follow a net back through buffers, inverters and clock gates to a port.

        An odd number of inverters on the way is marked with a leading ~.
        """
        inverted = False
        for _ in range(64):
            if net in self.module.ports:
                return ("~" if inverted else "") + net
            if net not in self.driver:
                return f"undriven net {net}"
            name, _ = self.driver[net]
            cell, pins, _, _ = self.module.instances[name]
            if BUFFER.match(cell) or cell == "assign":
                net = pins["A"]
            elif INVERTER.match(cell):
                net = pins["A"]
                inverted = not inverted
            elif "GCLK" in self.outputs.get(cell, ()):
                net = pins["CLK"]
            else:
                return f"{cell} {display(name)}"
        return f"path too deep at {net}"

    def through_instance(self, name, root):
        """Continue a partition's root port at the top, through the instance's pin."""
        inverted = root.startswith("~")
        port = root.lstrip("~")
        if port not in self.partition.module.ports:
            return f"{name}/{root}"
        _, pins, _, _ = self.module.instances[name]
        outer = self.clock_root(pins.get(port, ""))
        if inverted:
            outer = outer[1:] if outer.startswith("~") else "~" + outer
        return outer

    def unchained(self, chains):
        """List the scan flops that no chain passes and those whose SCE is not scan_en."""
        on_chain = {flop for chain in chains for flop in chain["flops"]}
        missing = []
        enables = []
        for name, (cell, pins, _, _) in self.module.instances.items():
            if self.is_scan_flop(cell):
                if name not in on_chain:
                    missing.append(display(name))
                if self.clock_root(pins.get("SCE", "")) != "scan_en":
                    enables.append(display(name))
            elif "GCLK" in self.outputs.get(cell, ()) and "SCE" in pins:
                if self.clock_root(pins["SCE"]) != "scan_en":
                    enables.append(display(name))
            elif self.partition and cell == self.partition.module.name:
                if self.through_instance(name, "scan_en") != "scan_en":
                    enables.append(display(name))
        return missing, enables

    def scan_sinks(self, net):
        """Find every scan input reached from a net through buffers and inverters."""
        sinks = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.module.ports.get("scan_out", ("", []))[1]:
                sinks.append(("port", net, inversions))
            for name, pin in self.loads.get(net, ()):
                cell, pins, _, _ = self.module.instances[name]
                if cell == "assign" or BUFFER.match(cell):
                    queue.append((pins.get("X", ""), inversions))
                elif INVERTER.match(cell):
                    queue.append((pins.get("Y", ""), inversions + 1))
                elif pin == "SCD" and self.is_scan_flop(cell):
                    sinks.append(("flop", name, inversions))
                elif self.partition and cell == self.partition.module.name and pin.startswith("scan_in["):
                    sinks.append(("partition", (name, pin), inversions))
        return sinks

    def trace(self, chain, partition_chains=None):
        """Walk one chain from scan_in to scan_out and describe it."""
        result = {"chain": chain, "flops": [], "inversions": 0, "clocks": [], "errors": [],
                  "segments": []}
        net = f"scan_in[{chain}]"
        if net not in self.module.ports.get("scan_in", ("", []))[1]:
            result["errors"].append(f"no port {net}")
            return result
        visited = set()
        while True:
            sinks = self.scan_sinks(net)
            if not sinks:
                result["errors"].append(f"net {display(net)} reaches no scan input or scan_out")
                return result
            if len(sinks) > 1:
                names = ", ".join(display(str(sink[1])) for sink in sinks[:4])
                result["errors"].append(f"net {display(net)} reaches {len(sinks)} scan inputs ({names})")
                return result
            kind, target, inversions = sinks[0]
            result["inversions"] += inversions
            if kind == "port":
                result["end"] = target
                if target != f"scan_out[{chain}]":
                    result["errors"].append(f"ends on {target}")
                return result
            if kind == "flop":
                if target in visited:
                    result["errors"].append(f"loops back to {target}")
                    return result
                visited.add(target)
                cell, pins, _, _ = self.module.instances[target]
                result["flops"].append(target)
                result["clocks"].append(self.clock_root(pins.get("CLK", "")))
                net = pins.get("Q")
                if net is None:
                    result["errors"].append(f"{target} has no Q connection")
                    return result
                continue
            # a partition instance: take its own chain and leave by the matching scan_out
            name, pin = target
            index = int(pin[len("scan_in["):-1])
            inner = partition_chains[index]
            if inner["errors"]:
                result["errors"].append(f"{name} chain {index}: {inner['errors'][0]}")
                return result
            cell, pins, _, _ = self.module.instances[name]
            result["segments"].append((name, index, len(result["flops"]), len(inner["flops"])))
            result["flops"].extend(f"{name}/{display(flop)}" for flop in inner["flops"])
            result["clocks"].extend(self.through_instance(name, root) for root in inner["clocks"])
            result["inversions"] += inner["inversions"]
            net = pins.get(f"scan_out[{index}]")
            if net is None:
                result["errors"].append(f"{name} scan_out[{index}] is not connected")
                return result


def chain_count(module):
    return len(module.ports.get("scan_in", ("", []))[1])


def read_report(path):
    """Read the flow's chain report: chain -> (clock, length, last flop)."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+ends on (.*\S)", line)
            if match:
                last = match.group(4).replace("\\[", "[").replace("\\]", "]")
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)), last)
    if not chains:
        raise NetlistError(f"{path}: no chains in the report")
    return chains


def load(args):
    outputs = read_models(args.models)
    say(f"reading {args.netlist}")
    module = parse_netlist(args.netlist)
    partition = None
    if args.partition_netlist:
        say(f"reading {args.partition_netlist}")
        partition = Design(parse_netlist(args.partition_netlist), outputs)
    return Design(module, outputs, partition)


def trace_design(design):
    """Trace every chain of a design, the partition's first when there is one."""
    partition_chains = None
    if design.partition:
        partition_chains = [design.partition.trace(c) for c in range(chain_count(design.partition.module))]
    return [design.trace(c, partition_chains) for c in range(chain_count(design.module))]


def expected_lengths(args, chains):
    """Take the expected length of every chain from the flow's reports."""
    report = read_report(args.report)
    partition_report = read_report(args.partition_report) if args.partition_report else {}
    expected = {}
    for result in chains:
        chain = result["chain"]
        if chain in report:
            expected[chain] = report[chain]
        elif partition_report:
            # chain 4p+k of the top runs through chain k of partition p
            clock, length, last = partition_report[chain % 4]
            expected[chain] = (clock, length, f"u_partition_{chain // 4}/{last}")
    return expected


def command_trace(args):
    design = load(args)
    chains = trace_design(design)
    expected = expected_lengths(args, chains)
    problems = 0
    summary = {}
    say(f"{'chain':>5} {'flops':>6} {'report':>6}  clocks        last flop")
    for result in chains:
        chain = result["chain"]
        clocks = sorted(set(result["clocks"]))
        last = display(result["flops"][-1]) if result["flops"] else "-"
        report = expected.get(chain)
        notes = list(result["errors"])
        if report is None:
            notes.append("not in the flow's chain report")
        else:
            if report[1] != len(result["flops"]):
                notes.append(f"report gives {report[1]} flops")
            if report[2] != last:
                notes.append(f"report ends on {report[2]}")
        if len(clocks) > 1:
            notes.append(f"mixes clocks {' '.join(clocks)}")
        if result["inversions"] % 2:
            notes.append("inverts")
        # match the name within its own level, as the flow does
        own_name = last
        if result["flops"] and result["flops"][-1] not in design.module.instances:
            own_name = last.split("/", 1)[1]
        if fnmatch.fnmatchcase(own_name, args.first_stage):
            notes.append("ends on a synchronizer first stage")
        say(f"{chain:>5} {len(result['flops']):>6} {report[1] if report else '-':>6}  "
            f"{' '.join(clocks) or '-':<13} {last}")
        for name, index, offset, length in result["segments"]:
            say(f"      chain {chain}: flops {offset + 1} to {offset + length} are {name} chain {index}")
        for note in notes:
            say(f"      chain {chain}: {note}")
        problems += bool(notes)
        summary[chain] = {"traced": len(result["flops"]), "expected": report[1] if report else None,
                          "clocks": clocks, "problems": notes, "flops": result["flops"]}
    if problems:
        say(f"trace: {problems} chains with problems in the netlist")
    else:
        say("trace: every chain is connected as the report gives it")

    # every scan flop on a chain, and every scan enable from scan_en
    general = []
    levels = [(design, chains)]
    if design.partition:
        levels.append((design.partition, [design.partition.trace(c) for c in range(chain_count(design.partition.module))]))
    for level, level_chains in levels:
        missing, enables = level.unchained(level_chains)
        flops = sum(1 for cell, _, _, _ in level.module.instances.values() if level.is_scan_flop(cell))
        if any(chain["errors"] for chain in level_chains):
            say(f"trace: {level.module.name} has {flops} scan flops, not counted on chains that could not be traced")
            missing = []
        else:
            say(f"trace: {level.module.name} has {flops} scan flops, {flops - len(missing)} of them on its chains")
        if missing:
            general.append(f"{level.module.name}: {len(missing)} scan flops on no chain (e.g. {missing[0]})")
        if enables:
            general.append(f"{level.module.name}: {len(enables)} scan enables not driven from scan_en "
                           f"(e.g. {enables[0]})")
    for problem in general:
        say(f"trace: {problem}")
    with open(args.json, "w") as handle:
        json.dump({"chains": summary, "problems": general}, handle)
    return 0


def edit_pin(text, span, pin, net):
    """Reconnect one pin in the text of an instance statement."""
    start, stop = span
    statement = text[start:stop]
    edited, count = re.subn(r"\.%s\(\s*[^)]*?\s*\)" % pin, lambda m: f".{pin}({net})", statement)
    if count != 1:
        raise NetlistError(f"pin {pin} not found once in {statement[:60]!r}")
    return text[:start] + edited + text[stop:]


def escape(name):
    return name + " " if name.startswith("\\") else name


def display(name):
    return name[1:] if name.startswith("\\") else name


def command_prepare(args):
    """Write a copy of a netlist that Icarus reads, optionally with one chain broken."""
    design = load(args)
    module = design.module
    text = module.text
    edits = []

    # An instance named like a net is illegal in Verilog; give such instances a new name.
    clashes = sorted(name for name in module.instances if name in module.nets)
    for name in clashes:
        cell, _, start, stop = module.instances[name]
        edits.append((start, stop, "rename", name))
    if clashes:
        say(f"prepare: renamed {len(clashes)} instances that share a net's name (e.g. {clashes[0]})")

    if args.bad:
        chains = trace_design(design)
        chain = chains[args.bad_chain]
        flops = [f for f in chain["flops"] if f in module.instances]
        if chain["errors"] or len(flops) < 4:
            raise NetlistError(f"chain {args.bad_chain} cannot be broken: {chain['errors'] or 'too short'}")
        middle = len(flops) // 2
        target = flops[middle]
        instances = module.instances
        if args.bad == "short":
            source = instances[flops[middle - 1]][1]["SCD"]
            say(f"prepare: chain {args.bad_chain} skips {display(flops[middle - 1])} "
                f"({display(target)} takes its scan input)")
            edits.append((instances[target][2], instances[target][3], "SCD", escape_bit(source)))
        elif args.bad == "open":
            say(f"prepare: chain {args.bad_chain} is tied low at the scan input of {display(target)}")
            edits.append((instances[target][2], instances[target][3], "SCD", "1'b0"))
        elif args.bad == "invert":
            source = instances[target][1]["SCD"]
            say(f"prepare: chain {args.bad_chain} gets an inverter before {display(target)}")
            edits.append((instances[target][2], instances[target][3], "SCD", "scan_bad_inverted"))
            insert = (f" sg13g2_inv_1 scan_bad_inverter (.A({escape_bit(source)}),"
                      f"\n    .Y(scan_bad_inverted));\n")
            edits.append((module.text.rindex("endmodule"), None, "insert", insert))
            edits.append((module.body_start, None, "insert", "\n wire scan_bad_inverted;"))
        elif args.bad == "swap":
            other = chains[args.bad_chain + 1]
            first = flops[0]
            second = other["flops"][0]
            if second not in instances:
                raise NetlistError(f"chain {args.bad_chain + 1} starts in a partition")
            say(f"prepare: chains {args.bad_chain} and {args.bad_chain + 1} swap their first flops' scan inputs")
            edits.append((instances[first][2], instances[first][3], "SCD",
                          escape_bit(instances[second][1]["SCD"])))
            edits.append((instances[second][2], instances[second][3], "SCD",
                          escape_bit(instances[first][1]["SCD"])))

    # apply the edits from the end so that earlier offsets stay valid
    for start, stop, kind, value in sorted(edits, key=lambda e: e[0], reverse=True):
        if kind == "insert":
            text = text[:start] + value + text[start:]
        elif kind == "rename":
            statement = text[start:stop]
            pattern = re.compile(r"(\s*\S+\s+)%s(?=\s*\()" % re.escape(escape(value).strip()))
            edited, count = pattern.subn(lambda m: m.group(1) + escape(value + "_cell"), statement, count=1)
            if count != 1:
                raise NetlistError(f"cannot rename instance {value}")
            text = text[:start] + edited + text[stop:]
        else:
            text = edit_pin(text, (start, stop), kind, value)
    with open(args.output, "w") as handle:
        handle.write(text)
    say(f"prepare: wrote {args.output}")
    return 0


def escape_bit(bit):
    """Write a net bit back as Verilog."""
    if bit.startswith("const"):
        return f"1'b{bit[5]}"
    if bit.startswith("\\"):
        return bit + " "
    return bit


def command_check(args):
    """Compare each chain's scan_out stream with its scan_in stream delayed by its length."""
    with open(args.expected) as handle:
        traced = json.load(handle)
    summary = {int(k): v for k, v in traced["chains"].items()}
    inputs = []
    outputs = []
    with open(args.trace_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != len(fields[1]):
                raise NetlistError(f"{args.trace_file}: cannot read line {len(inputs) + 1}")
            inputs.append(fields[0])
            outputs.append(fields[1])
    cycles = len(inputs)
    chains = len(inputs[0]) if cycles else 0
    if chains != len(summary) or cycles == 0:
        say(f"FAIL scan: the trace has {chains} chains and {cycles} cycles, {len(summary)} chains expected")
        return 2

    # bit c of a line is column chains-1-c
    def column(lines, chain):
        return np.array([line[chains - 1 - chain] for line in lines])

    driven = [column(inputs, c) for c in range(chains)]
    failures = 0
    for chain in range(chains):
        info = summary[chain]
        length = info["expected"] if info["expected"] is not None else info["traced"]
        seen = column(outputs, chain)
        compared = cycles - length
        if compared < args.minimum_bits:
            say(f"FAIL chain {chain}: only {max(compared, 0)} bits come out within {cycles} cycles "
                f"(length {length})")
            failures += 1
            continue
        want = driven[chain][:compared]
        got = seen[length:]
        unknown = int(np.sum((got != "0") & (got != "1")))
        wrong = int(np.sum(want != got))
        problems = info["problems"]
        if wrong == 0 and not problems:
            say(f"PASS chain {chain}: {compared} bits out after {length} shifts")
            continue
        failures += 1
        if wrong == 0:
            say(f"FAIL chain {chain}: shifts correctly over {length} flops, but {'; '.join(problems)}")
            continue
        say(f"FAIL chain {chain}: {wrong} of {compared} bits wrong after {length} shifts "
            f"({unknown} unknown); {diagnose(driven, seen, chain, args.minimum_bits)}")
        for problem in problems:
            say(f"      chain {chain} netlist: {problem}")
    for problem in traced["problems"]:
        say(f"FAIL netlist: {problem}")
    if failures or traced["problems"]:
        say(f"FAIL scan: {failures} of {chains} chains failed"
            f"{', and the netlist has other scan faults' if traced['problems'] else ''}")
        return 1
    say(f"PASS scan: all {chains} chains shift through")
    return 0


def diagnose(driven, seen, chain, minimum):
    """Say which input and delay, if any, the output stream follows."""
    cycles = len(seen)
    known = (seen == "0") | (seen == "1")
    if not known.any():
        return "scan_out is never known"
    values = np.where(seen == "1", 1.0, np.where(seen == "0", -1.0, 0.0))
    if len(set(seen[known])) == 1:
        return f"scan_out stays {seen[known][0]} where known"
    order = [chain] + [c for c in range(len(driven)) if c != chain]
    for source in order:
        stream = np.where(driven[source] == "1", 1.0, -1.0)
        for delay in range(0, cycles - minimum + 1):
            span = cycles - delay
            window = values[delay:]
            if np.count_nonzero(window) < span:
                continue
            agreement = float(np.dot(stream[:span], window))
            if abs(agreement) == span:
                sense = "inverted " if agreement < 0 else ""
                return f"scan_out follows {sense}scan_in[{source}] after {delay} shifts"
    return "scan_out follows no scan_in at any delay"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)

    def netlist_arguments(command):
        command.add_argument("--netlist", required=True)
        command.add_argument("--partition-netlist")
        command.add_argument("--models", nargs="+", required=True)

    trace = sub.add_parser("trace")
    netlist_arguments(trace)
    trace.add_argument("--report", required=True)
    trace.add_argument("--partition-report")
    trace.add_argument("--json", required=True)
    trace.add_argument("--first-stage", required=True, help="name pattern of a synchronizer's first stage")

    prepare = sub.add_parser("prepare")
    netlist_arguments(prepare)
    prepare.add_argument("--output", required=True)
    prepare.add_argument("--bad", choices=["short", "open", "invert", "swap"])
    prepare.add_argument("--bad-chain", type=int, default=0)

    check = sub.add_parser("check")
    check.add_argument("--expected", required=True)
    check.add_argument("--trace-file", required=True)
    check.add_argument("--minimum-bits", type=int, default=128)

    args = parser.parse_args()
    try:
        return {"trace": command_trace, "prepare": command_prepare, "check": command_check}[args.command](args)
    except (NetlistError, OSError, KeyError, ValueError, IndexError) as error:
        say(f"FAIL scan: {args.command}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
