#!/usr/bin/env python3
# Units out of context, plan and summary
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_report import FMAX, FMAX_RELATED, clock_name

ROOT = Path(__file__).resolve().parent.parent

# Design clocks: MHz in the design, and MHz needed alone, a third faster
CLOCKS = {
    "proc_clk": (125, 167),
    "link_clk": (125, 167),
    "rx_clk": (125, 167),
    "sclk": (150, 200),
    "bit_clk": (300, 400),
    "ref_clk": (100, 133),
    "osc_clk": (62, 83),
}

# Units timed alone, largest first so that the longest runs start first.
# Each unit maps the clock nets that nextpnr reports to design clocks, and a
# net missing from its map fails the run.
UNITS = {
    "link_engine": {
        "clocks": {"proc_clk": "proc_clk", "link_clk": "link_clk", "rx_clk": "rx_clk", "ref_clk": "ref_clk"},
    },
    "nn_array": {
        "clocks": {"proc_clk": "proc_clk", "link_clk": "link_clk"},
        "note": "Both blocks instantiate the array with the same parameters, so one run stands for both.",
    },
    "block_frontend": {
        "clocks": {"proc_clk": "proc_clk"},
        "note": "Both blocks instantiate it without parameters.",
    },
    "block_prepare": {
        "clocks": {"proc_clk": "proc_clk"},
        "note": "Both blocks instantiate it with the default FRONT_END_LATENCY.",
    },
    "adc_capture": {
        "clocks": {"proc_clk": "proc_clk", "ref_clk": "ref_clk", "osc_clk": "osc_clk",
                   "vectors.write_clk": "sclk"},
        "cut": True,
        "note": "The DELAYF, IDDRX2F, ECLKSYNCB and CLKDIVF cells are cut from the netlist by "
                "flow/ooc_capture_cut.ys, because nextpnr places DELAYF only next to a pad. The gearing "
                "clock is then the input vectors.write_clk, and the 300 MHz edge clock is not timed. "
                "BLOCK is not used inside the unit, so one run stands for both blocks.",
    },
    "energy_record": {
        "clocks": {"proc_clk": "proc_clk", "link_clk": "link_clk"},
        "parameters": ["BLOCK=0"],
        "note": "BLOCK only sets a constant flag bit of the record, so block A's run stands for both.",
    },
    "snapshot_capture": {
        "clocks": {"proc_clk": "proc_clk", "link_clk": "link_clk"},
        "note": "Both blocks instantiate it without parameters.",
    },
    "histogram": {
        "clocks": {"proc_clk": "proc_clk"},
        "note": "Both blocks instantiate it without parameters.",
    },
    "snapshot_source": {"clocks": {"link_clk": "link_clk"}},
    "mode_registers": {"clocks": {"link_clk": "link_clk", "proc_clk": "proc_clk"}},
    "sync_registers": {"clocks": {"link_clk": "link_clk", "ref_clk": "ref_clk"}},
    "monitor_registers": {"clocks": {"link_clk": "link_clk", "osc_clk": "osc_clk"}},
    "register_extension": {
        "clocks": {"link_clk": "link_clk"},
        "parameters": ["PRESENT=15"],
        "note": "PRESENT is set to all four slaves, as in the top level.",
    },
    "clock_monitor": {
        "clocks": {"osc_clk": "osc_clk", "watched[0]": "ref_clk", "watched[1]": "proc_clk",
                   "watched[2]": "link_clk", "watched[3]": "rx_clk", "watched[4]": "bit_clk",
                   "watched[5]": "bit_clk"},
        "note": "watched[0] is the reference pin and watched[4] and watched[5] are the ADC bit clock pins.",
    },
    "clock_reset": {
        "clocks": {"osc_clk": "osc_clk", "ref_clk": "ref_clk", "proc_clk": "proc_clk", "link_clk": "link_clk",
                   "rx_clk": "rx_clk"},
        "parameters": ["SDRAM_PHASE_STEPS=20"],
        "note": "The PLLs are placed, but their outputs are timed as clocks of their own at the run "
                "frequency, and nextpnr derives osc_clk at 62 MHz from the OSCG divider. Only the reset "
                "and lock logic behind them is timed.",
    },
    "timebase": {"clocks": {"ref_clk": "ref_clk"}},
    "sync_check": {"clocks": {"ref_clk": "ref_clk"}},
    "cdc_fifo": {
        "clocks": {"write_clk": "ref_clk", "read_clk": "proc_clk"},
        "parameters": ["WIDTH=97", "DEPTH_LOG2=2"],
        "note": "The time crossing of the top level (time_to_proc), with its width and depth.",
    },
}

# Instances of the top level that cannot be placed alone
UNTIMED = {
    "sdram_io": "It holds only I/O cells (ODDRX1F, IDDRX1F, BB), and nextpnr stops in packing with \"IOLOGIC "
                "functionality (DDR, DELAY, DQS, etc) can only be used with pin-constrained PIO\".",
    "IDDRX1F": "I/O cell of the sync pair, which needs its pin for the same reason. Its budget is in "
               "doc/io_timing.rst.",
    "ODDRX1F": "I/O cells of the RGMII transmit pins, which need their pins for the same reason. Their budget "
               "is in doc/io_timing.rst.",
    "rgmii_rx_cell": "DELAYG and IDDRX1F of an RGMII receive pin, which need their pin for the same reason. "
                     "Their budget is in doc/io_timing.rst.",
    "sample_clock_cell": "ODDRX1F and DELAYG of an ADC sample clock pin, which need their pin for the same "
                         "reason. Their budget is in doc/io_timing.rst.",
}

FINISHED = "Info: Program finished normally."


def target(unit):
    return max(CLOCKS[clock][1] for clock in UNITS[unit]["clocks"].values())


def instantiated(top_source, rtl_folder):
    """Module and primitive names that the top level instantiates."""
    modules = set()
    for source in rtl_folder.glob("*.sv"):
        modules.update(re.findall(r"^module\s+(\w+)", source.read_text(), re.MULTILINE))
    found = set()
    for name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:#|[A-Za-z_]\w*\s*\()", top_source.read_text(),
                           re.MULTILINE):
        if name in modules or re.fullmatch(r"[A-Z][A-Z0-9_]+", name):
            found.add(name)
    return found


def check_units(top_source):
    """Every instance of the top level is either timed or listed with a reason."""
    names = instantiated(top_source, top_source.parent)
    errors = []
    for name in sorted(names - set(UNITS) - set(UNTIMED)):
        errors.append(f"{name}: instantiated by the top level, but neither timed nor listed as untimed")
    for name in sorted((set(UNITS) | set(UNTIMED)) - names):
        errors.append(f"{name}: listed, but the top level does not instantiate it")
    if not names:
        errors.append(f"{top_source}: no instances found")
    for unit, spec in UNITS.items():
        for net, clock in spec["clocks"].items():
            if clock not in CLOCKS:
                errors.append(f"{unit}: net {net} maps to {clock}, which is not a design clock")
    return errors


def read_run(folder, unit, seed):
    """Fmax of every reported clock net of one run, or the reason the run did not complete."""
    run = folder / unit / f"seed{seed}"
    status_file, log_file, report_file = run / "nextpnr.status", run / "nextpnr.log", run / "report.json"
    if not status_file.exists():
        return None, "nextpnr was not run"
    try:
        status = int(status_file.read_text().strip())
    except ValueError:
        return None, f"unreadable exit status in {status_file}"
    if not log_file.exists():
        return None, f"nextpnr exit {status}, and no log"
    lines = log_file.read_text(errors="replace").splitlines()

    # A timing failure against --freq ends nextpnr with exit 1 after a full run
    errors = [line for line in lines if line.startswith("ERROR:")]
    other = [line for line in errors if not (FMAX.match(line) or FMAX_RELATED.match(line))]
    if other:
        return None, f"nextpnr exit {status}: {other[0][:160]}"
    if status not in (0, 1) or (status == 1 and not errors) or (status == 0 and errors):
        return None, f"nextpnr exit {status} with {len(errors)} timing error lines"
    if FINISHED not in lines:
        return None, f"nextpnr exit {status}, the log ends before the run finished"

    if not report_file.exists():
        return None, f"nextpnr exit {status}, and no report"
    try:
        fmax = json.loads(report_file.read_text())["fmax"]
        figures = {clock_name(net): float(result["achieved"]) for net, result in fmax.items()}
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        return None, f"report without a readable fmax section ({type(error).__name__}: {error})"
    if not figures:
        return None, "report with an empty fmax section"
    return figures, None


def read_usage(folder, unit, spec):
    """Cell counts of the unit's synthesis, or the reason synthesis did not complete."""
    steps = ["synth", "cut"] if spec.get("cut") else ["synth"]
    for step in steps:
        status_file = folder / unit / f"{step}.status"
        if not status_file.exists():
            return None, f"{step} was not run"
        status = status_file.read_text().strip()
        if status != "0":
            return None, f"{step} failed (exit {status}, see {step}.log)"
    if not (folder / unit / "netlist.json").exists():
        return None, "no netlist for place and route"
    try:
        stat = json.loads((folder / unit / "utilization.json").read_text())
        cells = stat["design"]["num_cells_by_type"]
    except (OSError, ValueError, KeyError) as error:
        return None, f"no cell counts ({type(error).__name__}: {error})"
    return cells, None


def figure(value, needed):
    if value is None:
        return "failed"
    return f"{value:.1f}" if value >= needed else f"{value:.1f} miss"


def summarize(folder, seeds, units, commit, wall):
    errors = []
    misses = 0
    figures_total = 0
    timing_rows = []
    usage_rows = []

    for unit in units:
        spec = UNITS[unit]
        run_at = target(unit)
        cells, problem = read_usage(folder, unit, spec)
        if problem:
            errors.append(f"{unit}: {problem}")
            print(f"ooc-summary: {unit}: {problem}")
        else:
            usage_rows.append([unit] + [f"{cells.get(kind, 0):,}" for kind in
                                        ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD",
                                         "MULT18X18D")])

        # Collect each net's figure per seed
        results = {net: {} for net in spec["clocks"]}
        for seed in seeds:
            if problem:
                figures, reason = None, "not placed, synthesis incomplete"
            else:
                figures, reason = read_run(folder, unit, seed)
            if reason:
                errors.append(f"{unit} seed {seed}: {reason}")
                print(f"ooc-summary: {unit} seed {seed}: {reason}")
                continue
            for net, value in sorted(figures.items()):
                if net not in spec["clocks"]:
                    errors.append(f"{unit} seed {seed}: clock net {net} ({value:.1f} MHz) is not in the "
                                  f"unit's clock map")
                    continue
                results[net][seed] = value
            for net in spec["clocks"]:
                if net not in figures:
                    errors.append(f"{unit} seed {seed}: no Fmax for clock net {net}")

        # Judge each net against its own clock
        for net, clock in spec["clocks"].items():
            needed = CLOCKS[clock][1]
            cells_per_seed = []
            missed = []
            for seed in seeds:
                value = results[net].get(seed)
                cells_per_seed.append(figure(value, needed))
                if value is not None:
                    figures_total += 1
                    if value < needed:
                        missed.append(str(seed))
            misses += len(missed)
            complete = len(results[net]) == len(seeds)
            if missed:
                verdict = "miss on seed " + ", ".join(missed)
            elif complete:
                verdict = "met"
            else:
                verdict = "incomplete"
            shown = clock if net == clock else f"{clock} ({net})"
            timing_rows.append([unit, shown, str(needed), str(run_at)] + cells_per_seed + [verdict])
            print(f"ooc-summary: {unit:20} {shown:24} needs {needed} MHz: {', '.join(cells_per_seed)} "
                  f"-> {verdict}")

    # Write the summary
    lines = [
        "# Units out of context",
        "",
        "Generated by scripts/ooc_summary.py from the runs of flow/ooc_all.sh (`make ooc-all`).",
        "",
        f"Commit {commit or 'not given'}, seeds {' '.join(str(seed) for seed in seeds)}"
        + (f", wall time {wall // 60} min {wall % 60} s." if wall is not None else "."),
        "" if set(units) == set(UNITS) else f"Only these units were judged: {', '.join(units)}.",
        "Every unit was synthesized with `synth_ecp5 -nowidelut` and placed with `nextpnr-ecp5 --85k "
        "--package CABGA756 --speed 8 --out-of-context --placer static`, with --freq set to the highest "
        "need among its clocks (column Run at). Each clock is judged against its own need, a third "
        "above its frequency in the design.",
        "",
        "## Timing",
        "",
        "| Unit | Clock | Needed MHz | Run at MHz | " + " | ".join(f"Seed {seed}" for seed in seeds) + " | Result |",
        "|---|---|---|---|" + "---|" * len(seeds) + "---|",
    ]
    lines += ["| " + " | ".join(row) + " |" for row in timing_rows]
    lines += [
        "",
        f"{misses} of {figures_total} clock figures miss their need.",
        "",
        "## Resources after synthesis",
        "",
        "| Unit | LUT4 | CCU2C | FF | LUT RAM | EBR | MULT18X18D |",
        "|---|---|---|---|---|---|---|",
    ]
    lines += ["| " + " | ".join(row) + " |" for row in usage_rows]
    lines += ["", "## Not timed alone", "", "| Instance | Reason |", "|---|---|"]
    lines += [f"| {name} | {reason} |" for name, reason in UNTIMED.items()]
    lines += ["", "The logic of the top level itself (the time stage, the RGMII register stages, the "
              "settings stages and the reset copies) belongs to no unit and is timed only in the "
              "full-size run.", "", "## Notes", ""]
    lines += [f"* {unit}: {UNITS[unit]['note']}" for unit in units if "note" in UNITS[unit]]
    if errors:
        lines += ["", "## Runs that did not complete", ""]
        lines += [f"* {error}" for error in errors]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "summary.md").write_text("\n".join(lines) + "\n")

    for error in errors:
        print(f"FAIL {error}")
    print(f"ooc-summary: {misses} misses of {figures_total} clock figures, {len(errors)} incomplete, "
          f"summary in {folder / 'summary.md'}")
    if errors:
        return 2
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description="Plan the out-of-context runs of every unit, or summarize them.")
    parser.add_argument("--top-source", type=Path, default=ROOT / "rtl" / "courante_top.sv")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("plan", help="print one line per unit: name, MHz, cut or plain, parameters")
    summary = commands.add_parser("summary", help="judge the runs and write summary.md")
    summary.add_argument("folder", type=Path)
    summary.add_argument("--seeds", nargs="+", type=int, required=True)
    summary.add_argument("--units", nargs="+", choices=sorted(UNITS), help="judge these units only")
    summary.add_argument("--commit")
    summary.add_argument("--wall-seconds", type=int)
    arguments = parser.parse_args()

    try:
        problems = check_units(arguments.top_source)
    except OSError as error:
        print(f"ooc-summary: cannot read the top level: {error}")
        return 2
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 2

    if arguments.command == "plan":
        for unit, spec in UNITS.items():
            print(unit, target(unit), "cut" if spec.get("cut") else "plain", *spec.get("parameters", []))
        return 0
    return summarize(arguments.folder, arguments.seeds, arguments.units or list(UNITS), arguments.commit,
                     arguments.wall_seconds)


if __name__ == "__main__":
    sys.exit(main())
