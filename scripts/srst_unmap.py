#!/usr/bin/env python3
"""Choose the flip-flops whose synchronous reset becomes logic.

The ECP5 logic tile gives its eight flip-flops one clock and one LSR
signal. Yosys turns every register that loads a constant under a condition
into a flip-flop with a synchronous reset on that condition, so a design
gets hundreds of LSR signals that drive a handful of flip-flops each. Each
of them takes a tile of its own wherever it is placed, and nextpnr's HeAP
legaliser spends hours looking for tiles without flip-flops for them
(doc/floorplan.rst, "Control sets").

This script reads the RTLIL dump of the fine-grained flip-flops with a
synchronous reset, taken in synthesis just before the flip-flops are mapped
(flow/synth.ys), groups them by clock and reset signal and polarity, and
writes a Yosys script that unmaps the reset of every group with fewer than
--keep-at-least members. The reset then becomes a multiplexer in front of
the flip-flop, which ABC merges into the LUT that feeds it. The large
groups, the unit resets, keep the LSR input. The script fails on any line
it cannot parse, on an empty dump and on a cell name that the Yosys
selection could not name exactly.
"""
import argparse
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*cell (\$_(SDFF|SDFFE|SDFFCE)_([NP])([NP])([01])([NP]?)_) (\S+)$")
CONNECT = re.compile(r"^\s*connect \\([A-Z]+) (.+)$")
SAFE_NAME = re.compile(r"^[$\\][^\s/]+$")


def parse(path):
    cells = []
    current = None
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            text = line.rstrip("\n")
            stripped = text.strip()
            if not stripped or stripped.startswith("#") or stripped.startswith("attribute "):
                continue
            if stripped.startswith("autoidx ") or stripped.startswith("module ") or stripped == "end":
                if stripped == "end" and current is not None:
                    for port in ("C", "R", "D", "Q"):
                        if port not in current["ports"]:
                            raise SystemExit(f"srst_unmap: {path}:{number}: cell {current['name']} has no port {port}")
                    cells.append(current)
                    current = None
                continue
            match = CELL.match(text)
            if match:
                if current is not None:
                    raise SystemExit(f"srst_unmap: {path}:{number}: cell inside cell")
                current = {
                    "type": match.group(1),
                    "clock_polarity": match.group(3),
                    "reset_polarity": match.group(4),
                    "name": match.group(7),
                    "ports": {},
                }
                continue
            match = CONNECT.match(text)
            if match and current is not None:
                current["ports"][match.group(1)] = match.group(2).strip()
                continue
            if stripped.startswith("wire ") and current is None:
                continue
            raise SystemExit(f"srst_unmap: {path}:{number}: unparsed line: {stripped}")
    if current is not None:
        raise SystemExit(f"srst_unmap: {path}: dump ends inside cell {current['name']}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump", help="RTLIL dump of the $_SDFF_, $_SDFFE_ and $_SDFFCE_ cells")
    parser.add_argument("script", help="Yosys script to write")
    parser.add_argument("selection", help="Yosys selection file to write, which the script reads")
    parser.add_argument("--module", required=True, help="module that holds the cells")
    parser.add_argument("--keep-at-least", type=int, default=256,
                        help="smallest group of flip-flops that keeps its LSR input")
    parser.add_argument("--report", help="file for the table of groups")
    args = parser.parse_args()

    cells = parse(args.dump)
    if not cells:
        raise SystemExit(f"srst_unmap: {args.dump} holds no flip-flop with a synchronous reset")

    groups = defaultdict(list)
    for cell in cells:
        key = (cell["ports"]["C"], cell["clock_polarity"], cell["ports"]["R"], cell["reset_polarity"])
        groups[key].append(cell)

    unmapped = []
    kept_groups = 0
    kept_cells = 0
    lines = []
    for key, members in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
        clock, _, reset, polarity = key
        action = "keep" if len(members) >= args.keep_at_least else "unmap"
        lines.append(f"{len(members):6d} {action:5} clock {clock} reset {reset} active {polarity}")
        if action == "keep":
            kept_groups += 1
            kept_cells += len(members)
        else:
            unmapped.extend(members)

    for cell in unmapped:
        if not SAFE_NAME.match(cell["name"]):
            raise SystemExit(f"srst_unmap: cell name {cell['name']} cannot be selected exactly")

    # A selection file names each cell exactly and is read in one step,
    # where a pattern per cell on the command line would be matched against
    # every cell of the design
    with open(args.selection, "w") as selection:
        for cell in unmapped:
            selection.write(f"{args.module}/{cell['name']}\n")
    with open(args.script, "w") as script:
        script.write("# Generated by scripts/srst_unmap.py from the flip-flops of this synthesis\n")
        script.write(f"select -read {args.selection}\n")
        script.write(f"select -assert-count {len(unmapped)} %\n")
        script.write("dffunmap -srst-only %\n")
        script.write("select -clear\n")
        # The count of flip-flops that keep their reset must match afterwards
        script.write(f"select -assert-count {kept_cells} t:$_SDFF_* t:$_SDFFE_* t:$_SDFFCE_*\n")

    summary = (f"srst_unmap: {len(cells)} flip-flops with a synchronous reset in {len(groups)} groups; "
               f"{kept_cells} in {kept_groups} groups of {args.keep_at_least} or more keep the LSR input, "
               f"{len(unmapped)} in {len(groups) - kept_groups} groups get the reset as logic")
    print(summary)
    if args.report:
        with open(args.report, "w") as report:
            report.write(summary + "\n")
            report.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
