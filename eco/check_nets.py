#!/usr/bin/env python3
"""Check that a base netlist keeps the registers and nets the stepping-B changes tap."""

import argparse
import re
import sys

# Output pins of the kit's cells and of the SRAM macros
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
WIRE = re.compile(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)


def plain(name):
    """Netlist name with escapes dropped and '/' read as the hierarchy separator."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").replace("/", ".")


def needs(lanes):
    """(change, kind, name) for every register and net the patches use."""
    pairs = lanes * (lanes - 1) // 2
    grant = "oldest grant"
    far = "far candidate"
    items = []
    for pair in range(pairs):
        items.append((grant, "register", "u_age_matrix.order[%d]" % pair))
    for bank in range(4):
        for pair in range(pairs):
            arbiter = "gen_chain[%d].u_chain_arbiter" % bank
            items.append((grant, "register", "%s.rotate_order[%d]" % (arbiter, pair)))
            items.append((grant, "priority", "%s.grant_priority[%d]" % (arbiter, pair)))
    items.append((far, "register", "u_insert.intake_data[32]"))
    items.append((far, "tap", "cfg_load"))
    items.append((far, "tap", "rst"))
    output = "u_backend.u_match_output"
    for bit in range(6):
        items.append((far, "tap", "%s.first_length[%d]" % (output, bit)))
    for bit in range(14):
        items.append((far, "tap", "%s.first_distance[%d]" % (output, bit)))
    items.append((far, "tap", "%s.first_listed" % output))
    items.append((far, "cut", "%s.skip_first" % output))
    return items


def read_netlist(path):
    text = open(path).read()
    if "module" not in text:
        raise ValueError("no module in %s" % path)

    wires = set()
    for match in WIRE.finditer(text):
        msb, lsb, name = match.groups()
        name = plain(name)
        if msb is None:
            wires.add(name)
        else:
            low, high = sorted((int(msb), int(lsb)))
            wires.update("%s[%d]" % (name, bit) for bit in range(low, high + 1))

    # Cells by name, and the driver and loads of every net
    cells = {}
    drivers = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "wire", "input", "output", "assign"):
            continue
        name = plain(name)
        pins = {}
        for pin, nets in CONNECTION.findall(body):
            for net in nets.strip().strip("{}").split(","):
                net = plain(net)
                if not net:
                    continue
                pins.setdefault(pin, net)
                if pin in OUTPUT_PINS:
                    drivers.setdefault(net, []).append((master, name, pin))
                else:
                    loads.setdefault(net, []).append((master, name, pin))
        cells[name] = (master, pins)
    if not cells:
        raise ValueError("no cell instance in %s" % path)
    return wires, cells, drivers, loads


def find_register(cells, name):
    """A register keeps its source name, followed by a suffix such as '$_DFF_P_'."""
    if name in cells:
        return name
    for cell in cells:
        if cell.startswith(name + "$"):
            return cell
    return None


def check(path, lanes):
    wires, cells, drivers, loads = read_netlist(path)
    missing = []
    lines = []

    for change, kind, name in needs(lanes):
        problem = None
        detail = ""

        if kind == "register":
            cell = find_register(cells, name)
            if cell is None:
                problem = "no register"
            else:
                master, pins = cells[cell]
                output = pins.get("QN") or pins.get("Q")
                if output is None:
                    problem = "register %s has no output net" % cell
                else:
                    detail = "%s, output %s" % (master, output)

        else:
            source = drivers.get(name, [])
            readers = loads.get(name, [])
            if name not in wires and not source and not readers:
                problem = "no net of this name"
            elif len(source) != 1:
                problem = "%d drivers" % len(source)
            elif kind != "tap" and not readers:
                problem = "nothing reads it"
            else:
                detail = "driven by %s %s, %d loads" % (source[0][0], source[0][1], len(readers))

            # The change moves the input of the inverter that drives each priority net
            # from the bank's own order register to the age matrix's, so the net must
            # be driven by exactly such an inverter.
            if problem is None and kind == "priority":
                master, cell, _ = source[0]
                register = find_register(cells, name.replace("grant_priority", "rotate_order"))
                register_output = cells[register][1].get("QN") if register else None
                if not master.startswith("INV"):
                    problem = "driven by %s %s, not an inverter" % (master, cell)
                elif register_output is None or cells[cell][1].get("A") != register_output:
                    problem = "its inverter %s does not read the QN of %s" % (
                        cell, name.replace("grant_priority", "rotate_order"))

        if problem is None:
            lines.append("found    %-13s %-8s %s (%s)" % (change, kind, name, detail))
        else:
            lines.append("MISSING  %-13s %-8s %s: %s" % (change, kind, name, problem))
            missing.append(name)

    for line in lines:
        print(line)
    total = len(lines)
    if missing:
        print("check_nets: FAIL, %d of %d needed names missing or unusable in %s" % (
            len(missing), total, path))
        return 1
    print("check_nets: PASS, all %d needed names found in %s" % (total, path))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level Verilog of the base")
    parser.add_argument("--lanes", type=int, default=4)
    args = parser.parse_args(argv)
    try:
        return check(args.netlist, args.lanes)
    except (OSError, ValueError) as error:
        print("check_nets: FAIL, %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
