#!/usr/bin/env python3
# Clock table of place and route runs, for run records
import argparse
import json
import re
import sys
from pathlib import Path

# Report names of the clocks, in the order of the records
CLOCKS = [
    ("proc_clk", "$glbnet$proc_clk"),
    ("link_clk", "$glbnet$link_clk"),
    ("ADC A gearing", "$glbnet$chain[0].capture.sclk"),
    ("ADC B gearing", "$glbnet$chain[1].capture.sclk"),
    ("ref_clk", "$glbnet$ref_clk"),
    ("rgmii_rxc", "$glbnet$rgmii_rxc$TRELLIS_IO_IN"),
    ("osc_clk", "$glbnet$osc_clk"),
]


def main():
    parser = argparse.ArgumentParser(description="Print the Fmax of each clock of several runs as a Markdown table.")
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER", help="run folder with report.json and nextpnr.log")
    arguments = parser.parse_args()

    columns = []
    for item in arguments.runs:
        label, folder = item.split("=", 1)
        try:
            report = json.loads((Path(folder) / "report.json").read_text())
            log = (Path(folder) / "nextpnr.log").read_text()
        except (OSError, ValueError) as error:
            print(f"run_table: cannot run: {error}")
            return 2
        holds = re.findall(r"(\d+) Hold/min time violations", log.split("Routing complete")[-1])
        columns.append((label, report["fmax"], sum(int(n) for n in holds)))

    print("| Clock | Target MHz | " + " | ".join(label for label, _, _ in columns) + " |")
    print("|---|---|" + "---|" * len(columns))
    for name, key in CLOCKS:
        targets = [fmax[key]["constraint"] for _, fmax, _ in columns if key in fmax]
        target = f"{targets[0]:.0f}" if targets else ""
        cells = []
        for _, fmax, _ in columns:
            if key not in fmax:
                cells.append("no paths")
                continue
            achieved, constraint = fmax[key]["achieved"], fmax[key]["constraint"]
            cells.append(f"{achieved:.1f}" + ("" if achieved >= constraint else " (miss)"))
        print(f"| {name} | {target} | " + " | ".join(cells) + " |")
    print("| hold violations after routing | | " + " | ".join(str(h) for _, _, h in columns) + " |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
