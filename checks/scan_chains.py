#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist, for the scan shift testbench."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Cell pins
# Output pins are read from the cell models, so that a net's driver is known.
def read_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            pins = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", body):
                words = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b", " ", declaration.group(1))
                pins.update(re.findall(r"[A-Za-z_]\w*", words))
            header = re.match(r"\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", body, re.S)
            if header:
                for ansi in re.finditer(r"\boutput\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)", header.group(1)):
                    pins.add(ansi.group(1))
            outputs[name] = pins
    return outputs


def cell_key(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


# Netlist
# Reads the flat structural Verilog that the layout writes: declarations,
# assigns between nets, and cell instances with named connections.
class Netlist:
    def __init__(self, path, top):
        text = strip_comments(open(path).read())
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise NetlistError(f"no module {top} in {path}")
        self.ports = {}
        self.instances = {}
        self.parent = {}
        header_end = match.group(1).index(";")
        for statement in match.group(1)[header_end + 1:].split(";"):
            tokens = TOKEN.findall(statement)
            if tokens:
                self.statement(tokens)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def bits(self, tokens):
        """Net names of one connection, most significant first, with None for a constant bit."""
        if not tokens:
            return []
        if tokens[0] == "{":
            bits, depth, part = [], 0, []
            for token in tokens[1:-1]:
                depth += token == "{"
                depth -= token == "}"
                if token == "," and depth == 0:
                    bits += self.bits(part)
                    part = []
                else:
                    part.append(token)
            return bits + self.bits(part)
        if "'" in tokens[0]:
            size = int(tokens[0].split("'")[0])
            return [None] * size
        name = plain(tokens[0])
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) == 1:
            if name in self.ports and self.ports[name][1] is not None:
                high, low = self.ports[name][1]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        raise NetlistError(f"connection not understood: {' '.join(tokens)}")

    def statement(self, tokens):
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            rest = tokens[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            if keyword != "wire":
                for name in rest:
                    if name != ",":
                        self.ports[plain(name)] = (keyword, width)
            return
        if keyword == "assign":
            equals = tokens.index("=")
            left, right = self.bits(tokens[1:equals]), self.bits(tokens[equals + 1:])
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths: {' '.join(tokens)}")
            for target, source in zip(left, right):
                if target is None or source is None:
                    raise NetlistError(f"assign of a constant: {' '.join(tokens)}")
                self.join(target, source)
            return
        if len(tokens) < 4 or tokens[2] != "(":
            raise NetlistError(f"statement not understood: {' '.join(tokens[:12])}")
        cell, name = tokens[0], plain(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise NetlistError(f"instance {name}: positional or odd connection")
            pin = tokens[position + 1]
            depth, end = 1, position + 3
            while depth:
                depth += tokens[end] == "("
                depth -= tokens[end] == ")"
                end += 1
            pins[pin] = self.bits(tokens[position + 3:end - 1])
            position = end
        self.instances[name] = (cell, pins)


# Chains
def trace(netlist, outputs, chains, chain_in, chain_out):
    for port, direction in ((chain_in, "input"), (chain_out, "output")):
        kind, width = netlist.ports.get(port, (None, None))
        if kind != direction:
            raise NetlistError(f"no {direction} port {port}")
        if width is None or abs(width[0] - width[1]) + 1 != chains:
            raise NetlistError(f"{port} is not {chains} bits wide")

    loads = defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        key = cell_key(cell)
        if key not in outputs and not key.startswith(("TAPCELL", "FILLER", "DECAP")):
            raise NetlistError(f"no model for cell {cell} of {name}")
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if pin not in outputs.get(key, ()):
                    loads[netlist.find(net)].append((name, pin))

    out_ports = {}
    for index in range(chains):
        port = f"{chain_out}[{index}]"
        if netlist.find(port) in out_ports:
            raise NetlistError(f"{port} shares its net with another scan output")
        out_ports[netlist.find(port)] = index

    def successors(net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        stack = [(netlist.find(net), 0, 0)]
        seen = set()
        while stack:
            net, inversions, cells = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in out_ports:
                found.append(("out", out_ports[net], inversions, cells))
            for name, pin in loads[net]:
                cell = netlist.instances[name][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions, cells))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    output_pins = netlist.instances[name][1].get("Y", [None])
                    if output_pins[0] is not None:
                        inverting = 1 if INVERTER.match(cell) else 0
                        stack.append((netlist.find(output_pins[0]), inversions + inverting, cells + 1))
        return found

    results = []
    chained = set()
    for index in range(chains):
        net = f"{chain_in}[{index}]"
        flops = []
        inverters = 0
        inverting_outputs = 0
        link_cells = 0
        while True:
            found = successors(net)
            if len(found) != 1:
                where = f"after {flops[-1]}" if flops else f"from {net}"
                names = ", ".join(f"{kind} {what}" for kind, what, _, _ in found[:6]) or "nothing"
                raise NetlistError(f"chain {index}: {len(found)} scan successors {where}: {names}")
            kind, what, link_inversions, cells = found[0]
            inverters += link_inversions
            link_cells += cells
            if kind == "out":
                if what != index:
                    raise NetlistError(f"chain {index} ends at {chain_out}[{what}]")
                break
            if what in chained:
                raise NetlistError(f"chain {index}: {what} is reached twice")
            chained.add(what)
            flops.append(what)
            cell, pins = netlist.instances[what]
            flop_outputs = [pin for pin in pins if pin in outputs[cell_key(cell)]]
            if len(flop_outputs) != 1 or pins[flop_outputs[0]][0] is None:
                raise NetlistError(f"chain {index}: {what} ({cell}) has no single output")
            inverting_outputs += flop_outputs[0] == "QN"
            net = pins[flop_outputs[0]][0]
        results.append((index, flops, inverting_outputs + inverters, link_cells, inverters))

    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    other_flops = sorted(name for name, (cell, _) in netlist.instances.items()
                         if FLOP.match(cell) and not SCAN_FLOP.match(cell))
    return results, sorted(scan_flops - chained), other_flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+", help="cell and macro models")
    parser.add_argument("--top", default="fife_mf")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--balance", type=int, default=1, help="most flops by which two chains may differ")
    parser.add_argument("--include", required=True, help="SystemVerilog include written for the testbench")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        outputs = read_outputs(args.models)
        netlist = Netlist(args.netlist, args.top)
        results, unchained, other_flops = trace(netlist, outputs, args.chains, args.scan_in, args.scan_out)
    except (OSError, NetlistError, ValueError, IndexError) as error:
        sys.exit(f"scan chains: FAIL, {error}")

    lines = [f"{'chain':>5} {'flops':>6} {'link cells':>11} {'inverters':>10} {'inverts':>8}  first flop, last flop"]
    for index, flops, inversions, link_cells, inverters in results:
        lines.append(f"{index:>5} {len(flops):>6} {link_cells:>11} {inverters:>10} "
                     f"{'yes' if inversions % 2 else 'no':>8}  "
                     f"{flops[0] if flops else '-'}, {flops[-1] if flops else '-'}")
    lines.append(f"{sum(len(result[1]) for result in results)} scan flops on chains, "
                 f"{len(unchained)} off them, {len(other_flops)} other flops: {' '.join(other_flops[:4])}")
    for name in unchained[:20]:
        lines.append(f"off every chain: {name}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    empty = [result[0] for result in results if not result[1]]
    if unchained or empty:
        sys.exit(f"scan chains: FAIL, {len(unchained)} scan flops off every chain, empty chains {empty}")

    sizes = [len(result[1]) for result in results]
    if max(sizes) - min(sizes) > args.balance:
        sys.exit(f"scan chains: FAIL, chains of {min(sizes)} to {max(sizes)} flops, "
                 f"more than {args.balance} apart")

    lengths = ", ".join(str(len(result[1])) for result in results)
    inverts = ", ".join(str(result[2] % 2) for result in results)
    with open(args.include, "w") as include:
        include.write(f"localparam int CHAINS = {args.chains};\n")
        include.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        include.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")


if __name__ == "__main__":
    main()
