#!/usr/bin/env python3
# I/O cell figures from the Trellis timing database
import argparse
import json
import sys
from pathlib import Path

DATABASE = Path("/usr/local/share/trellis/database")

# Figures that the interface budgets use: name, cell, kind, then the two
# pins. IOPath entries give a delay from the first pin to the second,
# SetupHold entries the setup and hold of a data pin against a clock pin.
FIGURES = [
    ("iddrx1f_setup_hold", "IOLOGIC:MODE=IDDRX1F", "SetupHold", "CLK", "DI"),
    ("iddrx1f_clock_to_data", "IOLOGIC:MODE=IDDRX1F", "IOPath", "CLK", "RXDATA0"),
    ("iddrx2f_setup_hold", "IOLOGIC:MODE=IDDRX2F", "SetupHold", "ECLK", "DI"),
    ("iddrx2f_clock_to_data", "IOLOGIC:MODE=IDDRX2F", "IOPath", "CLK", "RXDATA0"),
    ("oddrx1f_clock_to_pad_driver", "IOLOGIC:MODE=ODDRX1F", "IOPath", "CLK", "IOLDO"),
    ("lvcmos25_output", "PIO:IOTYPE=LVCMOS25", "IOPath", "PADDO", "PAD"),
    ("lvcmos25_input", "PIO:IOTYPE=LVCMOS25", "IOPath", "PAD", "PADDI"),
    ("lvds_output", "PIO:IOTYPE=LVDS", "IOPath", "PADDO", "PAD"),
    ("lvds_input", "PIO:IOTYPE=LVDS", "IOPath", "PAD", "PADDI"),
]


class DatabaseError(Exception):
    pass


def pin_name(pin):
    # Clock pins are given as [edge, name]
    return pin[-1] if isinstance(pin, list) else pin


def find_entry(cells, cell, kind, first, second):
    if cell not in cells:
        raise DatabaseError(f"no cell {cell}")
    for entry in cells[cell]:
        if entry.get("type") != kind:
            continue
        if kind == "IOPath" and entry.get("from_pin") == first and entry.get("to_pin") == second:
            return entry
        if kind == "SetupHold" and pin_name(entry.get("clock")) == first and pin_name(entry.get("pin")) == second:
            return entry
    raise DatabaseError(f"no {kind} entry {first} -> {second} in {cell}")


def span(values, name):
    # The database gives three corners in picoseconds
    if not isinstance(values, list) or len(values) != 3:
        raise DatabaseError(f"{name}: expected three corner values, found {values!r}")
    return min(values) / 1000.0, max(values) / 1000.0


def read_figures(cells):
    figures = {}
    for name, cell, kind, first, second in FIGURES:
        entry = find_entry(cells, cell, kind, first, second)
        if kind == "IOPath":
            rising = span(entry.get("rising"), f"{name} rising")
            falling = span(entry.get("falling"), f"{name} falling")
            figures[name] = {"delay": (min(rising[0], falling[0]), max(rising[1], falling[1]))}
        else:
            figures[name] = {"setup": span(entry.get("setup"), f"{name} setup"),
                             "hold": span(entry.get("hold"), f"{name} hold")}
    return figures


def main():
    parser = argparse.ArgumentParser(description="Print the I/O cell figures of the interface budgets.")
    parser.add_argument("--cells", type=Path,
                        default=DATABASE / "ECP5" / "timing" / "speed_8" / "cells.json",
                        help="cells.json of the speed grade")
    parser.add_argument("--json", action="store_true", help="print the figures as JSON")
    args = parser.parse_args()

    print(f"io_cell_delays: reading {args.cells}", file=sys.stderr)
    try:
        with open(args.cells) as source:
            cells = json.load(source)
        figures = read_figures(cells)
    except (OSError, ValueError, DatabaseError) as error:
        print(f"io_cell_delays: FAIL {error}", file=sys.stderr)
        return 2

    if args.json:
        json.dump(figures, sys.stdout, indent=1)
        print()
        return 0
    for name, values in figures.items():
        text = ", ".join(f"{kind} {low:.3f} to {high:.3f} ns" for kind, (low, high) in values.items())
        print(f"{name:30s} {text}")
    print(f"io_cell_delays: {len(figures)} figures read", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
