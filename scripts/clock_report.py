#!/usr/bin/env python3
# Clock, hold and crossing report of a nextpnr run
import argparse
import csv
import json
import re
import sys
from pathlib import Path

CONSTRAINED = re.compile(r"constraining clock net '([^']+)' to ([0-9.]+) MHz")
DERIVED = re.compile(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)")
ROUTED = re.compile(r"^Info: (Router2 time|Router1 time|Routing complete)")

# Lines of the timing report after routing
FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock +'([^']+)': ([0-9.]+) MHz "
                  r"\((PASS|FAIL) at ([0-9.]+) MHz\)$")
FMAX_RELATED = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for (?:pos|neg)edge (\S+) +-> (?:pos|neg)edge "
                          r"(\S+) *: (-?[0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
NO_PATHS = re.compile(r"^(?:Info|Warning): Clock '([^']+)' has no interior paths$")
HOLD = re.compile(r"Hold/min time violation", re.IGNORECASE)
KNOWN = [re.compile(pattern) for pattern in (
    r"^$",
    r"^Info: Checksum: 0x[0-9a-f]+$",
    r"^Info: Critical path report for clock '[^']+' \((pos|neg)edge -> (pos|neg)edge\):$",
    r"^Info: Critical path report for cross-domain path '[^']+' -> '[^']+':$",
    r"^Info: +type +curr +total +name$",
    r"^Info: +(clk-to-q|routing|logic|setup|hold|source|clk-to-clk|clk-skew) +-?[0-9.]+ +-?[0-9.]+ "
    r"(Net|Source) .*$",
    r"^Info: +Sink .*$",
    r"^Info: +Defined in:$",
    r"^Info: +\S+:[0-9.\-]+$",
    r"^Info: -?[0-9.]+ ns logic, -?[0-9.]+ ns routing$",
    r"^Info: Max delay .* -> .*: -?[0-9.]+ ns$",
    r"^Info: Clock to clock delay .* -> .*: -?[0-9.]+ ns$",
    r"^Info: Slack histogram:$",
    r"^Info: +legend: \* represents -?[0-9]+ endpoint\(s\)$",
    r"^Info: +\+ represents \[1,[0-9]+\) endpoint\(s\)$",
    r"^Info: \[ *-?[0-9]+, *-?[0-9]+\) \|[*+]* ?$",
    r"^Info: Program finished normally\.$",
    r"^[0-9]+ warnings?, [0-9]+ errors?$",
    r"^Info: Writing .*$",
)]


def clock_name(name):
    """Net name of a clock as nextpnr reports it, without edge or buffer decoration."""
    name = name.replace("posedge ", "").replace("negedge ", "")
    name = name.replace("$glbnet$", "")
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def matches(pattern, text):
    """Whether text fits a pattern in which only * is special."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), text) is not None


def instance_of(cell):
    """Hierarchical instance of a cell, indices replaced by a star."""
    instance = cell.rsplit(".", 1)[0] if "." in cell else "(top)"
    return re.sub(r"\[\d+\]", "[*]", instance)


def main():
    parser = argparse.ArgumentParser(description="Check that every clock is constrained and met, that no hold "
                                                 "violation is reported, and that every crossing is listed.")
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("log", help="nextpnr log of a routed run")
    parser.add_argument("--expect", nargs="*", default=[], metavar="NET",
                        help="clock nets that must carry a constraint")
    parser.add_argument("--setup-log", action="append", default=[], metavar="LOG",
                        help="log of an earlier nextpnr run on the same netlist (the placement run of a "
                             "separate route) whose clock constraints apply")
    parser.add_argument("--default-freq", type=float, metavar="MHZ",
                        help="target that nextpnr gives every clock without its own constraint (--freq)")
    parser.add_argument("--alias", nargs="*", default=[], metavar="NEXTPNR=TABLE",
                        help="clock names of the crossing table for nets that nextpnr names otherwise")
    parser.add_argument("--crossings", metavar="CSV",
                        help="crossing table that must name the endpoint of every cross-domain path")
    arguments = parser.parse_args()

    failures = []
    try:
        report = json.loads(Path(arguments.report).read_text())
        lines = Path(arguments.log).read_text().splitlines()
        setup_lines = [line for log in arguments.setup_log for line in Path(log).read_text().splitlines()]
        fmax = report["fmax"]
        paths = report["critical_paths"]
        rows = []
        if arguments.crossings:
            with open(arguments.crossings, newline="") as handle:
                rows = list(csv.DictReader(handle))
                for row in rows:
                    row["from"], row["to"], row["endpoint"]
    except (OSError, ValueError, KeyError, csv.Error) as error:
        print(f"clock_report: cannot run: {error}")
        return 2

    # Constraints that nextpnr applied, given or derived
    constraints = {}
    for line in setup_lines + lines:
        for net, frequency in CONSTRAINED.findall(line):
            constraints[net] = float(frequency)
        for frequency, net in DERIVED.findall(line):
            constraints[net] = float(frequency)

    # Parse every line of the report after routing
    routed = [index for index, line in enumerate(lines) if ROUTED.match(line)]
    log_fmax = {}
    idle = set()
    holds = 0
    related = 0
    if not routed:
        failures.append("the log has no routing result")
    else:
        for number, line in enumerate(lines[routed[-1] + 1:], routed[-1] + 2):
            found = FMAX.match(line)
            if found:
                log_fmax[clock_name(found[1])] = (float(found[2]), float(found[4]))
                continue
            found = FMAX_RELATED.match(line)
            if found:
                related += 1
                if found[4] == "FAIL":
                    failures.append(f"{clock_name(found[1])} -> {clock_name(found[2])}: related clocks fail "
                                    f"setup, {found[3]} MHz against {found[5]} MHz (line {number})")
                continue
            found = NO_PATHS.match(line)
            if found:
                idle.add(clock_name(found[1]))
                continue
            if HOLD.search(line):
                holds += 1
                failures.append(f"hold violation reported (line {number}): {line.strip()}")
                continue
            if not any(pattern.match(line) for pattern in KNOWN):
                failures.append(f"unparsed line {number}: {line.strip()[:120]}")
    print(f"clock_report: {len(constraints)} constrained clock nets, {len(fmax)} clocks with paths, "
          f"{len(idle)} without, {related} related crossings, {holds} hold violation lines")
    if not fmax:
        failures.append("no clock results in the report")

    for net in arguments.expect:
        if net not in constraints:
            failures.append(f"{net}: expected clock has no constraint")

    # Each clock against its constraint, in the report and in the log
    print(f"{'clock':40} {'target MHz':>10} {'Fmax MHz':>10} {'margin':>8}")
    for name, result in sorted(fmax.items()):
        net = clock_name(name)
        target = float(result["constraint"])
        achieved = float(result["achieved"])
        margin = achieved / target - 1.0
        print(f"{net:40} {target:10.2f} {achieved:10.2f} {margin:8.1%}")
        if net not in constraints and arguments.default_freq:
            constraints[net] = arguments.default_freq
        if net not in constraints:
            failures.append(f"{net}: clock has no constraint (nextpnr used {target:.2f} MHz)")
        elif abs(constraints[net] - target) > 0.01 * constraints[net]:
            failures.append(f"{net}: timed at {target:.2f} MHz, constrained to {constraints[net]:.2f} MHz")
        if achieved < target:
            failures.append(f"{net}: Fmax {achieved:.2f} MHz below {target:.2f} MHz")
        if net not in log_fmax:
            failures.append(f"{net}: the routed log has no Fmax line")
        elif abs(log_fmax[net][0] - achieved) > 0.01:
            failures.append(f"{net}: log gives {log_fmax[net][0]:.2f} MHz, report {achieved:.2f} MHz")
    for net in sorted(set(log_fmax) - {clock_name(name) for name in fmax}):
        failures.append(f"{net}: Fmax line in the log but no result in the report")
    for net in sorted(idle):
        if net not in constraints and arguments.default_freq:
            constraints[net] = arguments.default_freq
        print(f"{net:40} {constraints.get(net, float('nan')):10.2f} {'no paths':>10}")
        if net not in constraints:
            failures.append(f"{net}: clock has no constraint")

    aliases = dict(pair.split("=", 1) for pair in arguments.alias)

    # Worst data path of each crossing against the shorter period of its
    # clocks, and its endpoint against the crossing table
    print(f"{'crossing':60} {'delay ns':>9} {'bound ns':>9}  endpoint, table kind")
    for path in paths:
        source, destination = clock_name(path["from"]), clock_name(path["to"])
        if source == destination:
            continue
        steps = [step for step in path["path"] if step["type"] not in ("clk-to-clk", "clk-skew")]
        if not steps:
            failures.append(f"{source} -> {destination}: crossing path without steps")
            continue
        delay = sum(step["delay"] for step in steps)
        periods = [1000.0 / constraints[net] for net in (source, destination) if net in constraints]
        bound = min(periods) if periods else float("nan")
        endpoint = steps[-1]["to"]["cell"]
        if destination == "<async>" and "$tr_io" in endpoint:
            endpoint = "pin " + re.sub(r"(\[\d+\])?\$.*$", "", endpoint)
        elif endpoint.endswith("$IOL"):
            # nextpnr names packed I/O logic after its pin
            endpoint = "iologic " + re.sub(r"(\[\d+\])?\$.*$", "", endpoint)
        kind = ""
        if arguments.crossings:
            instance = endpoint if endpoint.startswith(("pin ", "iologic ")) else instance_of(endpoint)
            named = (aliases.get(source, source), aliases.get(destination, destination))
            found = [row for row in rows if matches(row["from"], named[0]) and matches(row["to"], named[1])
                     and matches(row["endpoint"], instance)]
            if found:
                kind = f", {found[0]['kind']}"
            else:
                failures.append(f"{source} -> {destination} into {instance} is not in the crossing table")
        print(f"{source + ' -> ' + destination:60} {delay:9.2f} {bound:9.2f}  {endpoint}{kind}")
        if periods and delay > bound:
            failures.append(f"{source} -> {destination}: crossing delay {delay:.2f} ns exceeds {bound:.2f} ns")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("clock_report: every clock constrained and met, no hold violation, every crossing listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
