#!/usr/bin/env python3
# Clock crossings of a synthesized netlist
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Clock pin of each sequential input and output; None marks a port that no
# clock times (a pin input)
SEQUENTIAL = {
    "TRELLIS_FF": {"DI": "CLK", "CE": "CLK", "LSR": "CLK", "Q": "CLK"},
    "IDDRX1F": {"D": None, "RST": "SCLK", "Q0": "SCLK", "Q1": "SCLK"},
    "IDDRX2F": {"D": None, "RST": "SCLK", "ALIGNWD": "SCLK",
                "Q0": "SCLK", "Q1": "SCLK", "Q2": "SCLK", "Q3": "SCLK"},
    "ODDRX1F": {"D0": "SCLK", "D1": "SCLK", "RST": "SCLK"},
    "CLKDIVF": {"RST": "CLKI", "ALIGNWD": "CLKI"},
    "TRELLIS_DPR16X4": {"DI": "WCK", "WAD": "WCK", "WRE": "WCK", "DO": "WCK"},
}
COMBINATIONAL = {"LUT4", "CCU2C", "DELAYF", "TRELLIS_DPR16X4"}
CLOCK_OUTPUTS = {"EHXPLLL": {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3"}, "OSCG": {"OSC"},
                 "ECLKSYNCB": {"ECLKO"}, "CLKDIVF": {"CDIVX"}}
ASYNC = "<async>"

# Cells whose pin input is a clock
CLOCK_INPUTS = {"EHXPLLL", "ECLKSYNCB"}


def port_clock(cell_type, port, parameters):
    """Clock pin that times a port of a sequential cell, None if untimed."""
    if cell_type in SEQUENTIAL:
        return SEQUENTIAL[cell_type].get(port)
    if cell_type == "DP16KD":
        side = re.match(r"(DI|DO|AD|CE|OCE|WE|CS|RST)([AB])(\d*)$", port)
        if not side:
            return None
        # In the 36-bit pseudo dual-port mode port A writes and port B reads,
        # and both data buses belong to the side that uses them
        if integer(parameters.get("DATA_WIDTH_A", "0")) == 36:
            reads = side[1] == "DO" or port in ("OCEB", "CEB") or (side[1] == "AD" and side[2] == "B"
                                                                  and int(side[3]) >= 5)
            return "CLKB" if reads else "CLKA"
        return f"CLK{side[2]}"
    if cell_type == "MULT18X18D":
        if port in ("CLK0", "CLK1", "CLK2", "CLK3") or unregistered(parameters):
            return None
        return "CLK0"
    return None


def unregistered(parameters):
    """Whether a multiplier uses none of its registers."""
    return all(parameters.get(f"REG_{stage}_CLK", "NONE") == "NONE"
               for stage in ("INPUTA", "INPUTB", "PIPELINE", "OUTPUT"))


def combinational(cell):
    """Whether a cell passes its inputs to its outputs without a register."""
    return cell["type"] in COMBINATIONAL or (cell["type"] == "MULT18X18D" and unregistered(cell["parameters"]))


def integer(value):
    """Integer of a Yosys parameter, given in binary or decimal."""
    text = str(value)
    return int(text, 2) if text and set(text) <= {"0", "1"} and len(text) > 8 else int(text)


def matches(pattern, text):
    """Whether text fits a pattern in which only * is special."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), text) is not None


def instance_of(cell):
    """Hierarchical instance of a cell, without the cell itself."""
    return cell.rsplit(".", 1)[0] if "." in cell else "(top)"


def generic(name):
    """Instance name with every index replaced by a star."""
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description="List the clock crossings of a netlist and check them against a table.")
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("--top", default="courante_top")
    parser.add_argument("--table", help="crossing table (CSV) that must name every crossing")
    parser.add_argument("--list", action="store_true", help="print every crossing endpoint group")
    arguments = parser.parse_args()

    try:
        module = json.loads(Path(arguments.netlist).read_text())["modules"][arguments.top]
        cells = module["cells"]
        netnames = module["netnames"]
    except (OSError, ValueError, KeyError) as error:
        print(f"crossings: cannot run: {error}")
        return 2

    # Name every bit by its shortest public net name
    bit_name = {}
    for name, net in netnames.items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in bit_name or len(name) < len(bit_name[bit])):
                bit_name[bit] = name

    # Find drivers and sinks
    driver = {}
    sinks = defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port, "input")
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    driver[bit] = (name, port)
                else:
                    sinks[bit].append((name, port))

    # Clock nets are the outputs of clock cells and the nets that reach a
    # clock pin
    clock_bits = set()
    for name, cell in cells.items():
        for port in CLOCK_OUTPUTS.get(cell["type"], ()):
            clock_bits.update(b for b in cell["connections"].get(port, []) if isinstance(b, int))

    def clock_of(cell, pin):
        bits = cells[cell]["connections"].get(pin, [])
        if not bits or not isinstance(bits[0], int):
            return None
        return bit_name.get(bits[0], str(bits[0]))

    # Launch domains of every bit, propagated through combinational cells
    domains = defaultdict(set)
    worklist = []
    for name, cell in cells.items():
        kind = cell["type"]
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                continue
            pin = port_clock(kind, port, cell["parameters"])
            if pin is not None:
                launch = clock_of(name, pin)
            elif kind == "TRELLIS_IO":
                launch = ASYNC
            elif kind == "EHXPLLL" and port == "LOCK":
                launch = ASYNC
            else:
                continue
            if launch is None:
                continue
            for bit in bits:
                if isinstance(bit, int) and bit not in clock_bits:
                    domains[bit].add(launch)
                    worklist.append(bit)
    # Input pins launch in no clock domain
    ports = module.get("ports", {})
    for name, port in ports.items():
        if port["direction"] != "input":
            continue
        for bit in port["bits"]:
            if isinstance(bit, int) and bit not in clock_bits and not any(
                    cells[sink]["type"] in CLOCK_INPUTS for sink, _ in sinks[bit]):
                domains[bit].add(ASYNC)
                worklist.append(bit)

    while worklist:
        bit = worklist.pop()
        for name, port in sinks[bit]:
            cell = cells[name]
            kind = cell["type"]
            if not combinational(cell) or (kind == "TRELLIS_DPR16X4" and port != "RAD"):
                continue
            for out_port, bits in cell["connections"].items():
                if cell["port_directions"].get(out_port) != "output":
                    continue
                for out in bits:
                    if isinstance(out, int) and out not in clock_bits and not domains[bit] <= domains[out]:
                        domains[out] |= domains[bit]
                        worklist.append(out)

    # Crossings at every timed input
    groups = defaultdict(lambda: {"endpoints": 0, "example": None})
    for name, cell in cells.items():
        kind = cell["type"]
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                continue
            if kind == "TRELLIS_IO":
                capture = ASYNC
            else:
                pin = port_clock(kind, port, cell["parameters"])
                if pin is None:
                    continue
                capture = clock_of(name, pin)
                if capture is None:
                    continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                for launch in domains.get(bit, ()):
                    if launch == capture:
                        continue
                    key = (launch, capture, generic(instance_of(name)))
                    groups[key]["endpoints"] += 1
                    groups[key]["example"] = groups[key]["example"] or f"{name}.{port}"

    # Output pins capture in no clock domain
    for name, port in ports.items():
        if port["direction"] != "output":
            continue
        for bit in port["bits"]:
            for launch in domains.get(bit, ()) if isinstance(bit, int) else ():
                if launch != ASYNC:
                    key = (launch, ASYNC, f"pin {generic(name)}")
                    groups[key]["endpoints"] += 1
                    groups[key]["example"] = groups[key]["example"] or name

    # Block RAMs with a write clock and a read clock cross through their
    # contents, which no timing path covers
    for name, cell in cells.items():
        if cell["type"] != "DP16KD":
            continue
        write, read = clock_of(name, "CLKA"), clock_of(name, "CLKB")
        if write and read and write != read:
            key = (write, read, generic(instance_of(name)))
            groups[key]["endpoints"] += 1
            groups[key]["example"] = groups[key]["example"] or f"{name} (contents)"

    print(f"crossings: {len(cells)} cells, {sum(g['endpoints'] for g in groups.values())} crossing endpoint bits "
          f"in {len(groups)} groups")
    if arguments.list:
        for (launch, capture, instance), group in sorted(groups.items()):
            print(f"{launch:28} {capture:28} {instance:52} {group['endpoints']:5}  {group['example']}")

    if not arguments.table:
        return 0
    try:
        with open(arguments.table, newline="") as handle:
            rows = [row for row in csv.DictReader(handle)]
        patterns = [(row["from"], row["to"], row["endpoint"]) for row in rows]
    except (OSError, KeyError, csv.Error) as error:
        print(f"crossings: cannot read the table: {error}")
        return 2

    # Match each group against the table
    failures = []
    used = set()
    for (launch, capture, instance), group in sorted(groups.items()):
        match = [index for index, (source, destination, endpoint) in enumerate(patterns)
                 if matches(source, launch) and matches(destination, capture) and matches(endpoint, instance)]
        if match:
            used.update(match)
            if arguments.list:
                print(f"  {launch} -> {capture} {instance}: row {match[0] + 2} ({rows[match[0]]['kind']})")
        else:
            failures.append(f"{launch} -> {capture} into {instance} ({group['endpoints']} bits, "
                            f"{group['example']}) is not in the table")
    # Rows seen only in nextpnr's reports name cells as nextpnr does and
    # have no match in the netlist
    for index, (source, destination, endpoint) in enumerate(patterns):
        if index not in used and rows[index].get("seen in", "both") != "nextpnr":
            failures.append(f"table row {source} -> {destination} {endpoint} matches no crossing")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"crossings: every group is named by one of {len(patterns)} table rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
