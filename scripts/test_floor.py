#!/usr/bin/env python3
"""Scan chain lists for the test floor, traced through the final netlists."""

import argparse
import hashlib
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

# output pins of the kit's cells; macros name theirs *_out
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CHAINS = {"wfst_lane": 8, "wfst_cluster": 64}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = {}
        self.drivers = {}


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens(text):
    text = COMMENT.sub(" ", text)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"cannot read {gap.strip()[:40]!r}")
        position = match.end()
        word = match.group()
        yield word[1:] if word.startswith("\\") else word
    if text[position:].strip():
        raise NetlistError(f"cannot read {text[position:].strip()[:40]!r}")


def bits(name, ranges):
    """Bits of a whole signal, most significant first."""
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


class Parser:
    def __init__(self, words):
        self.words = list(words)
        self.index = 0

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            raise NetlistError("the netlist ends early")
        if expected is not None and word != expected:
            raise NetlistError(f"expected {expected!r}, read {word!r}")
        self.index += 1
        return word

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.update(zip(left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        word = self.take()
        if word == "{":
            result = []
            while True:
                result += self.expression(module)
                if self.take() == "}":
                    return result
        if "'" in word:
            width = int(word.split("'")[0])
            return [word] * width
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return bits(word, module.ranges)

    def instance(self, module, cell):
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            try:
                modules.update(Parser(tokens(source.read())).modules())
            except NetlistError as error:
                raise NetlistError(f"{path}: {error}") from None
    return modules


def is_output(modules, instance, pin):
    if instance.cell in modules:
        return modules[instance.cell].directions.get(pin) == "output"
    return pin in CELL_OUTPUTS or pin.endswith("_out")


def index_drivers(modules):
    for module in modules.values():
        for instance in module.instances:
            for pin, nets in instance.pins.items():
                if not is_output(modules, instance, pin):
                    continue
                for position, net in enumerate(nets):
                    module.drivers[net] = (instance, pin, position)


def port_bit(net):
    match = re.fullmatch(r"(.+)\[(\d+)\]", net)
    return (match.group(1), int(match.group(2))) if match else (net, 0)


def trace(modules, top, chain):
    """Elements of one chain from scan_in to scan_out, with its inversions."""
    module = modules[top]
    net = f"scan_out[{chain}]"
    path = []
    elements = []
    inversions = 0
    seen = set()
    while True:
        key = ("/".join(inst.name for _, inst in path), net)
        if key in seen:
            raise NetlistError(f"chain {chain} loops at {net}")
        seen.add(key)
        scope = [inst.name for _, inst in path]

        if module.directions.get(port_bit(net)[0]) == "input":
            if not path:
                if net != f"scan_in[{chain}]":
                    raise NetlistError(f"chain {chain} starts at the port {net}")
                break
            parent, instance = path.pop()
            name = port_bit(net)[0]
            nets = instance.pins.get(name, [])
            port = bits(name, module.ranges)
            if len(nets) != len(port):
                raise NetlistError(f"{instance.name} connects {len(nets)} bits to its {len(port)}-bit {name}")
            net = nets[port.index(net)]
            module = parent
            continue
        if net in module.assigns:
            net = module.assigns[net]
            continue
        if "'" in net:
            raise NetlistError(f"chain {chain} is tied to {net} in {'/'.join(scope) or top}")
        if net not in module.drivers:
            raise NetlistError(f"chain {chain} has no driver on {net} in {'/'.join(scope) or top}")

        instance, pin, position = module.drivers[net]
        cell = instance.cell
        name = "/".join(scope + [instance.name])
        if cell in modules:
            path.append((module, instance))
            module = modules[cell]
            net = bits(pin, module.ranges)[position]
        elif cell.startswith("SDFH"):
            elements.append(("flop", name, cell, scope[0] if scope else ""))
            inversions += 1
            net = instance.pins["SI"][0]
        elif cell.startswith(("DLL", "DHL")):
            elements.append(("latch", name, cell, scope[0] if scope else ""))
            net = instance.pins["D"][0]
        elif cell.startswith(("BUF", "HB", "CKBUF")):
            net = instance.pins["A"][0]
        elif cell.startswith(("INV", "CKINV")):
            inversions += 1
            net = instance.pins["A"][0]
        else:
            raise NetlistError(f"chain {chain} runs into {name} ({cell}) at {pin}")
    elements.reverse()
    return elements, inversions


def scan_flops(modules, top, scope=""):
    for instance in modules[top].instances:
        name = f"{scope}/{instance.name}" if scope else instance.name
        if instance.cell in modules:
            yield from scan_flops(modules, instance.cell, name)
        elif instance.cell.startswith("SDFH"):
            yield name


def write_table(path, rows, segments, sources):
    """One line a chain; the latches' places are in the chain list."""
    if segments:
        header = ("chain", "flops", "top head", "lane", "top tail", "latches", "scan_out")
    else:
        header = ("chain", "flops", "latches", "scan_out")
        rows = [(row[0], row[1], row[5], row[6]) for row in rows]
    cells = [header] + [tuple(str(item) for item in row) for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [f".. traced by scripts/test_floor.py from {', '.join(sources)}", ""]
    text += [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    text.append(rule)
    with open(path, "w") as target:
        target.write("\n".join(text) + "\n")


def digest(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, choices=sorted(CHAINS))
    parser.add_argument("--out", required=True, help="chain list to write")
    parser.add_argument("--table", help="reStructuredText table of the chains to write")
    parser.add_argument("netlists", nargs="+", help="the top's netlist first, then the lane's")
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {', '.join(args.netlists)}")
        index_drivers(modules)
        chains = [trace(modules, args.top, chain) for chain in range(CHAINS[args.top])]
    except (NetlistError, KeyError, IndexError) as error:
        print(f"FAIL {error}")
        return 1

    # every scan flop sits in exactly one chain
    placed = {}
    for chain, (elements, _) in enumerate(chains):
        for kind, name, _, _ in elements:
            if kind == "flop":
                placed.setdefault(name, []).append(chain)
    every = list(scan_flops(modules, args.top))
    missing = [name for name in every if name not in placed]
    doubled = [name for name, where in placed.items() if len(where) > 1]
    problems = []
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {missing[0]}")
    if doubled:
        problems.append(f"{len(doubled)} scan flops in two chains, such as {doubled[0]}")

    lengths = []
    rows = []
    lines = [f"# Scan chains of {args.top}, written by scripts/test_floor.py from"]
    lines += [f"# {path} sha256 {digest(path)}" for path in args.netlists]
    lines.append("# chain lines: length in flops, inverting stages from scan_in to scan_out,")
    lines.append("# lockup latches, and flops ahead of, inside and behind the lane segment")
    lines.append("# element lines: kind, flops before it in the chain (a flop counts itself), instance, cell")
    for chain, (elements, inversions) in enumerate(chains):
        flops = 0
        head = lane = tail = 0
        latches = []
        for kind, name, cell, scope in elements:
            if kind == "flop":
                flops += 1
                if scope:
                    lane += 1
                elif lane:
                    tail += 1
                else:
                    head += 1
            else:
                latches.append(flops)
        lengths.append(flops)
        output = "inverted" if inversions % 2 else "true"
        segments = f" head {head} lane {lane} tail {tail}" if lane else ""
        lines.append(f"chain {chain} length {flops} inversions {inversions} latches {len(latches)}"
                     f"{segments} output {output}")
        rows.append((chain, flops, head, lane, tail, len(latches), output))
        count = 0
        for kind, name, cell, scope in elements:
            count += kind == "flop"
            lines.append(f"  {kind} {count} {name} {cell}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    if args.table:
        sources = [f"{path} (sha256 {digest(path)[:12]})" for path in args.netlists]
        write_table(args.table, rows, args.top == "wfst_cluster", sources)

    spread = (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
    latches = sum(1 for elements, _ in chains for element in elements if element[0] == "latch")
    print(f"{args.top}: {len(chains)} chains, {sum(lengths)} flops, shortest {min(lengths)}, "
          f"longest {max(lengths)}, spread {100 * spread:.2f}%, {latches} lockup latches -> {args.out}")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
