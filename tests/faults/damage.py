#!/usr/bin/env python3
"""Deliberate test bugs: each damages one built file of a copy of the project."""

import argparse
import itertools
import re
import sys
from collections import defaultdict

PLACED_DEF = "build/fife_mf/place/fife_mf.def"
PLACED_NETLIST = "build/fife_mf/place/fife_mf.v"
FINAL_DEF = "build/fife_mf/final/fife_mf.def"
FINAL_NETLIST = "build/fife_mf/final/fife_mf.v"
ECO_GDS = "build/fife_mf_b/oldest_grant/fife_mf.gds"
HANDOFF_SHIFT_SDC = "build/fife_mf/handoff/fife_mf_shift.sdc"

BANK_4 = r"u_backend\.gen_bank\\\[4\\\]\.u_sram_window\.u_macro"
M1_GDS = (19, 0)


class Damage:
    """A text file, edited in place. Every edit must find what it changes."""

    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.text = stream.read()

    def search(self, pattern, flags=0):
        match = re.search(pattern, self.text, flags)
        if match is None:
            sys.exit(f"{self.path}: nothing matches {pattern!r}")
        return match

    def replace(self, pattern, replacement, count=1, first=False, flags=0):
        """Replaces every match, of which there must be count (0: any number), or the first only."""
        self.text, found = re.subn(pattern, replacement, self.text, count=int(first), flags=flags)
        if found == 0 or (count and not first and found != count):
            sys.exit(f"{self.path}: {pattern!r} matched {found} times, not {count or 'at least once'}")

    def save(self):
        with open(self.path, "w") as stream:
            stream.write(self.text)


def turned_macro():
    """Window bank 4's SRAM turned R90 in the placed DEF."""
    layout = Damage(PLACED_DEF)
    layout.replace(rf"(- {BANK_4} \S+ \+ FIXED \( \d+ \d+ \)) \w+ ;", r"\1 W ;")
    layout.save()


def moved_pin():
    """m_valid moved from the notch's edge to the south edge, at the same x."""
    layout = Damage(PLACED_DEF)
    pin = layout.search(r"- m_valid \+ NET m_valid .*?\+ LAYER \w+ \( -?\d+ (-?\d+) \).*?;", re.S)
    lowest = int(pin.group(1))
    start, end = pin.span()
    moved, found = re.subn(r"(\+ (?:FIXED|PLACED) \( -?\d+ )-?\d+( \))", rf"\g<1>{-lowest}\2", pin.group(0))
    if found != 1:
        sys.exit(f"{PLACED_DEF}: m_valid has no placement")
    layout.text = layout.text[:start] + moved + layout.text[end:]
    layout.save()


def lost_rows():
    """Every second row taken out of the placed DEF, so the same cells fill twice the share."""
    layout = Damage(PLACED_DEF)
    rows = itertools.count()
    layout.replace(r"^ROW [^\n]*\n", lambda row: "" if next(rows) % 2 else row.group(0), count=0, flags=re.M)
    layout.save()


def cell_in_halo():
    """The first placed cell moved to 1 um west of window bank 4's SRAM, inside its 2 um halo."""
    layout = Damage(PLACED_DEF)
    macro = layout.search(rf"- {BANK_4} \S+ \+ FIXED \( (\d+) (\d+) \)")
    x, y = int(macro.group(1)) - 1000, int(macro.group(2))
    layout.replace(r"(\n    - [^\n]*\+ PLACED \( )\d+ \d+( \))", rf"\g<1>{x} {y}\2", first=True)
    layout.save()


def spare_gap():
    """The spare clusters of the west leg's west column renamed, so none is found there."""
    layout = Damage(PLACED_DEF)
    members = defaultdict(list)
    for match in re.finditer(r"\n    - spare_(\d+)_\S+ \S+ \+ \w+ \( (\d+) (\d+) \)", layout.text):
        members[match.group(1)].append((int(match.group(2)) / 1000, int(match.group(3)) / 1000))
    west = {cluster for cluster, points in members.items()
            if sum(x for x, _ in points) / len(points) < 60 and sum(y for _, y in points) / len(points) > 130}
    if not west:
        sys.exit(f"{PLACED_DEF}: no spare cluster in the west leg's west column")
    layout.replace(r"\bspare_(\d+)_", lambda name: f"lost_{name.group(1)}_" if name.group(1) in west else name.group(0),
                   count=0)
    layout.save()


def slvt_swap():
    """Every R-threshold gate but the flops, clock gates and physical cells swapped for its SLVT twin."""
    layout = Damage(PLACED_DEF)
    start = layout.search(r"\nCOMPONENTS \d+ ;").end()
    end = layout.search(r"\nEND COMPONENTS").start()
    components, swapped = re.subn(r"(\n    - \S+ (?!SDF|DFF|ICG|TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)R ", r"\1SL ",
                                  layout.text[start:end])
    if not swapped:
        sys.exit(f"{PLACED_DEF}: no R-threshold gate")
    layout.text = layout.text[:start] + components + layout.text[end:]
    layout.save()


def m1_wire():
    """An M1 wire added to m_valid in the final DEF, over its first M2 segment."""
    layout = Damage(FINAL_DEF)
    net = layout.search(r"\n    - m_valid \( PIN m_valid \).*?;", re.S)
    wired, found = re.subn(r"\n(\s+)NEW M2 (\( [^)]*\) \( [^)]*\))", r"\n\1NEW M1 \2\g<0>", net.group(0), count=1)
    if found != 1:
        sys.exit(f"{FINAL_DEF}: m_valid has no M2 wire")
    layout.text = layout.text[:net.start()] + wired + layout.text[net.end():]
    layout.save()


def scan_enable_low():
    """The scan enable of the first order register of chain arbiter 0 tied low in the placed netlist."""
    netlist = Damage(PLACED_NETLIST)
    netlist.replace(r"(\\gen_chain\[0\]\.u_chain_arbiter\.rotate_order\[0\]\S* +\([^;]*?\.SE\()[^)]*\)", r"\g<1>1'b0)")
    netlist.save()


def slow_clock_buffer():
    """The buffer that clocks chain 0's SRAM swapped for the smallest hold buffer in the final DEF."""
    layout = Damage(FINAL_DEF)
    net = layout.search(r"\n    - \S+\s+(?:\( [^)]* \)\s+)*\( gen_chain\\\[0\\\]\.u_sram_chain\.u_macro clk \)")
    drivers = re.findall(r"\( (\S+) Y \)", net.group(0))
    if len(drivers) != 1:
        sys.exit(f"{FINAL_DEF}: the clock of chain 0's SRAM has {len(drivers)} buffer outputs")
    layout.replace(rf"(\n    - {re.escape(drivers[0])} )BUF\w+", r"\1HB1xp67_ASAP7_75t_R")
    layout.save()


def renamed_net():
    """skip_first of the match output renamed in the final netlist, as a repair buffer would leave it."""
    netlist = Damage(FINAL_NETLIST)
    netlist.replace(r"\\u_backend\.u_match_output\.skip_first ", r"\\u_backend.u_match_output.skip_first_1 ", count=0)
    netlist.save()


def m1_shape():
    """A 1 um square of M1 drawn over window bank 4's SRAM in the oldest grant's GDS."""
    import klayout.db as kdb

    # The SRAMs are empty cells in the GDS, so the macro's corner is taken
    # from the placed DEF, in which it is fixed.
    macro = Damage(PLACED_DEF).search(rf"- {BANK_4} \S+ \+ FIXED \( (\d+) (\d+) \)")
    layout = kdb.Layout()
    layout.read(ECO_GDS)
    corner = kdb.DPoint(int(macro.group(1)) / 1000 + 5, int(macro.group(2)) / 1000 + 5)
    square = kdb.DBox(corner, corner + kdb.DVector(1, 1))
    layout.top_cell().shapes(layout.layer(*M1_GDS)).insert(square)
    layout.write(ECO_GDS)


def held_scan_en():
    """scan_en held at 1 in the handed-off shift SDC, as the block's own shift mode holds it."""
    constraints = Damage(HANDOFF_SHIFT_SDC)
    constraints.search(r"set_input_delay .* \[get_ports \{scan_en\}\]")
    constraints.text += "set_case_analysis 1 [get_ports {scan_en}]\n"
    constraints.save()


FAULTS = {function.__name__: function for function in (
    turned_macro, moved_pin, lost_rows, cell_in_halo, spare_gap, slvt_swap, m1_wire, scan_enable_low,
    slow_clock_buffer, renamed_net, m1_shape, held_scan_en)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=FAULTS)
    FAULTS[parser.parse_args().fault]()


if __name__ == "__main__":
    main()
