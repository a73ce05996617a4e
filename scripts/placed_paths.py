#!/usr/bin/env python3
# Longest register paths of a placement, before routing
"""Estimate the longest register-to-register paths of a placed design.

The Yosys netlist gives the logic and the placement dump of
scripts/placement_dump.py gives each packed cell's tile. Net delays use the
distance formula of nextpnr-ecp5's placer estimate for speed grade 8, and
cell delays are rough figures for the ECP5 fabric. The figures rank paths
for floorplanning and are not a timing sign-off.
"""
import argparse
import json
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

CLOCK_TO_OUT = {"TRELLIS_FF": 0.45, "DP16KD": 3.4, "MULT18X18D": 0.6}
LUT_DELAY = 0.27
CARRY_IN_DELAY = 0.05
MULT_ARRAY_DELAY = 3.5
SETUP = 0.1


def net_delay(source, sink):
    """The placer's estimate of nextpnr-ecp5 at speed grade 8, in ns."""
    dx = abs(source[0] - sink[0])
    dy = abs(source[1] - sink[1])
    return 0.076 * (6 + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("placement", help="placement dump of scripts/placement_dump.py")
    parser.add_argument("--clock", action="append", default=[],
                        help="only endpoints whose clock net contains this text")
    parser.add_argument("--count", type=int, default=20, help="paths to print")
    parser.add_argument("--period", type=float, default=8.0, help="period for the slack column, ns")
    parser.add_argument("--groups", action="store_true",
                        help="print the worst path of each pair of start and end units instead")
    arguments = parser.parse_args()

    try:
        module = next(iter(m for name, m in json.load(open(arguments.netlist))["modules"].items()
                           if "cells" in m and len(m["cells"]) > 1000))
        placed = json.load(open(arguments.placement))["modules"]["placed"]["cells"]
    except (OSError, ValueError, StopIteration, KeyError) as error:
        print(f"placed_paths: cannot run: {error}")
        return 2

    def location(name):
        for candidate in (name, name + "$CCU2_COMB0", name + "$DPRAM_COMB0"):
            cell = placed.get(candidate)
            if cell:
                x, y = (int(part[1:]) for part in cell["attributes"]["NEXTPNR_BEL"].split("/")[:2])
                return (x, y)
        return None

    cells = {name.lstrip("\\"): cell for name, cell in module["cells"].items()}
    net_names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                net_names.setdefault(bit, name)

    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)

    unplaced = 0
    locations = {}
    for name in cells:
        locations[name] = location(name)
        if locations[name] is None and cells[name]["type"] not in ("$scopeinfo",):
            unplaced += 1

    arrival = {}

    def output_arrival(bit):
        """Arrival time and previous step at the net of one bit."""
        if bit in arrival:
            return arrival[bit]
        arrival[bit] = (0.0, None)
        if bit not in driver:
            return arrival[bit]
        name, port = driver[bit]
        cell = cells[name]
        kind = cell["type"]
        here = locations[name]
        if kind == "TRELLIS_FF":
            result = (CLOCK_TO_OUT[kind], None)
        elif kind == "DP16KD":
            result = (CLOCK_TO_OUT[kind], None)
        elif kind == "MULT18X18D" and cell["parameters"].get("REG_OUTPUT_CLK", "NONE") not in ("NONE", ""):
            result = (CLOCK_TO_OUT[kind], None)
        elif kind in ("LUT4", "CCU2C", "MULT18X18D", "TRELLIS_DPR16X4"):
            inputs = []
            for input_port, bits in cell["connections"].items():
                if cell["port_directions"].get(input_port) != "input":
                    continue
                if kind == "TRELLIS_DPR16X4" and not input_port.startswith("RAD"):
                    continue
                for input_bit in bits:
                    if not isinstance(input_bit, int):
                        continue
                    time, _ = output_arrival(input_bit)
                    source_cell = driver.get(input_bit, (None,))[0]
                    source = locations.get(source_cell) if source_cell else None
                    wire = net_delay(source, here) if source and here else 0.0
                    step = LUT_DELAY
                    if kind == "CCU2C" and input_port == "CIN":
                        step = CARRY_IN_DELAY
                        wire = 0.0
                    if kind == "MULT18X18D":
                        step = MULT_ARRAY_DELAY
                    inputs.append((time + wire + step, input_bit))
            result = max(inputs) if inputs else (0.0, None)
        else:
            result = (0.0, None)
        arrival[bit] = result
        return result

    def clock_of(cell):
        bits = cell["connections"].get("CLK", [])
        if bits and isinstance(bits[0], int):
            return net_names.get(bits[0], str(bits[0])).lstrip("\\")
        return "?"

    endpoints = []
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        clock = clock_of(cell)
        if arguments.clock and not any(text in clock for text in arguments.clock):
            continue
        for port in ("DI", "CE", "LSR", "M"):
            for bit in cell["connections"].get(port, []):
                if not isinstance(bit, int) or bit not in driver:
                    continue
                time, _ = output_arrival(bit)
                source_cell = driver[bit][0]
                source, here = locations.get(source_cell), locations[name]
                wire = net_delay(source, here) if source and here else 0.0
                endpoints.append((time + wire + SETUP, name, port, bit, clock))

    endpoints.sort(reverse=True)
    print(f"placed_paths: {len(endpoints)} flip-flop inputs, {unplaced} cells without a placed site")

    def unit(name):
        parts = re.sub(r"_(TRELLIS|LUT4|CCU2C|DPR16X4).*$", "", name).split(".")
        return ".".join(parts[:3] if parts[0] in ("link", "chain[0]", "chain[1]") else parts[:2])

    if arguments.groups:
        worst = {}
        for total, name, port, bit, clock in endpoints:
            start = bit
            while arrival.get(start, (0, None))[1] is not None:
                start = arrival[start][1]
            key = (unit(driver[start][0]) if start in driver else "?", unit(name))
            if key not in worst:
                worst[key] = (total, clock)
        for (start, end), (total, clock) in sorted(worst.items(), key=lambda item: -item[1][0])[:arguments.count]:
            print(f"{total:6.2f}  {clock[:34]:34}  {start[:48]:48} -> {end[:60]}")
        return 0
    for total, name, port, bit, clock in endpoints[:arguments.count]:
        print(f"== {total:6.2f} ns (slack {arguments.period - total:6.2f})  {clock}  {name}.{port} {locations[name]}")
        steps = []
        while bit is not None and bit in driver:
            source_cell, source_port = driver[bit]
            steps.append(f"     {arrival[bit][0]:6.2f}  {source_cell[:90]}.{source_port} {locations.get(source_cell)}")
            bit = arrival[bit][1]
        for line in reversed(steps):
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
