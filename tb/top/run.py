#!/usr/bin/env python3
# Top-level testbench runner
import argparse
import math
import re
import shutil
import subprocess
import sys
import threading
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import frames, regmap  # noqa: E402
from model import stimulus as top_stimulus  # noqa: E402
from model import synth  # noqa: E402
from unit_cases import MARKERS, RING_LONG_CHECKS, ring_long_case, unit_cases  # noqa: E402

TB = ROOT / "tb" / "top"
PROTOCOL_CASES = ROOT / "tests" / "cases" / "protocol"
YOSYS_CELLS = Path("/usr/local/share/yosys/ecp5")
HOST_MAC = "02:00:00:00:00:fe"
MODULE_MAC = "02:00:00:00:00:01"
STREAM_START_TAG = 1000
RING_FRAMES_SHORT = 8
# Ring sizes of the short build in SDRAM words. Neither is a power of two,
# and each holds only a few frames above the room for two of the longest
# (770 words), so that a short case wraps both rings.
RECORD_RING_WORDS_SHORT = 1000
SNAPSHOT_RING_WORDS_SHORT = 1300
NETWORK_RATE = 400_000
# Parameters of the top level that the bench follows on a netlist, and the
# nominal osc_clk of the OSCG model, which counts the PHY reset
NETLIST_PARAMETERS = ["PHY_RESET_CYCLES", "CAPTURE_TRAIN_WORDS", "CAPTURE_SETTLE_WORDS",
                      "OUTBOUND_BUFFER_LOG2", "RING_FRAME_LIMIT"]
OSC_MHZ = 310.0 / 5
ARRIVAL_GAP_US = synth.QUIET_HEAD_US + synth.QUIET_TAIL_US
TB_SOURCES = ["tb_top_pkg.sv", "adc_serializer.sv", "rgmii_host.sv", "../common/sdram_model.sv",
              "tb_top.sv"]

FRAME_CHECKS = ["preamble", "fcs", "frame_length", "frame_type", "frame_header", "record_count",
                "running_count", "padding", "record_order", "record_match", "score_match",
                "tx_error", "frame_gap"]
RUN_CHECKS = ["phy_reset_length", "first_access", "power_up", "response", "setup_response",
              "sample_clock", "sample_clock_width", "latency", "counter_identity",
              "counter_records_sent", "counters_model",
              "frames_sent", "frames_bad", "pauses_received", "sdram_timing"]
SEQUENCE_CHECKS = ["response_time", "sequence_reject", "sequence_replay", "replay_needs_tag",
                   "replay_not_executed",
                   "active_set_write", "bad_fcs_ignored", "reset_reject", "reset_hello",
                   "counters_kept"]
SELF_TEST_CHECKS = ["preamble", "fcs", "frame_length", "frame_type", "frame_header",
                    "running_count", "padding", "record_order", "record_match", "score_match",
                    "latency",
                    "pause_quiet", "record_count", "tx_error", "frame_gap", "sample_clock",
                    "response", "counter_identity", "counter_records_sent", "counters_model",
                    "output_drops", "frames_sent", "frames_bad", "pauses_received",
                    "records_complete", "frame_cut", "running_restart", "first_access",
                    "setup_response", "sequence_reject", "replay_needs_tag", "reset_hello",
                    "first_access_after_reset", "power_up", "phy_reset_length", "response_time",
                    "pause_resume",
                    "pause_drops", "outage_seen", "realign", "sequence_replay",
                    "replay_not_executed", "active_set_write", "reset_refused",
                    "bad_fcs_ignored", "reset_reject", "counters_kept", "counters_read"]


@dataclass
class Case:
    duration_us: float
    rate: float
    seed: int
    plusargs: list = field(default_factory=list)
    checks: list = field(default_factory=list)
    must_fail: list = field(default_factory=list)
    timeout_us: float = 5000.0
    stimulus: list = field(default_factory=list)
    generator: list = field(default_factory=list)
    steps: list = field(default_factory=list)


RESET_CHECKS = ["first_access_after_reset", "counter_identity"]

# Short cases, one row each: name, stream in us, seed, plusargs, checks that
# must report, checks that must fail (planted faults) and the simulated time
# limit in us. Rows may be added in any order.
SHORT_CASES = [
    ("normal", 250, 1, ["+case=normal", "+first_access_edge=3"],
     ["records_complete", "output_drops"] + SEQUENCE_CHECKS, [], 5000),
    ("pause", 300, 2, ["+case=pause", "+first_access_edge=4", "+pause_us=120"],
     ["pause_quiet", "pause_resume", "pause_drops", "output_drops"], [], 5000),
    ("reset", 250, 3, ["+case=reset", "+first_access_edge=5", "+outage_us=4"],
     ["records_complete", "outage_seen", "realign", "output_drops"], [], 6000),
    ("reset_b", 250, 8, ["+case=reset", "+first_access_edge=5", "+outage_us=4", "+outage_block=1"],
     ["records_complete", "outage_seen", "realign", "output_drops"], [], 6000),
    ("reset_proc", 1380, 9, ["+case=domain_reset", "+reset_domain=proc", "+reset_us=10",
                             "+reset_at=5", "+restart_parts", "+loss_block=2", MARKERS],
     RESET_CHECKS + ["reset_refused", "proc_outage_aligned", "proc_outage_time", "outage_quiet",
                     "records_after_restart", "records_complete"], [], 5000),
    ("reset_ref", 250, 10, ["+case=domain_reset", "+reset_domain=ref", "+reset_us=10"],
     RESET_CHECKS + ["sample_clock_quiet"], [], 5000),
    ("reset_link", 250, 11, ["+case=domain_reset", "+reset_domain=link", "+reset_us=10"],
     RESET_CHECKS + ["reset_refused", "running_restart", "output_drops"], [], 5000),
    ("link_stop", 250, 12, ["+case=domain_reset", "+reset_domain=link_stop", "+reset_us=3"],
     RESET_CHECKS + ["reset_refused", "running_restart", "output_drops"], [], 5000),
    ("reset_rx", 250, 13, ["+case=domain_reset", "+reset_domain=rx", "+reset_us=10"],
     RESET_CHECKS + ["reset_refused", "records_complete", "output_drops"], [], 5000),
    ("reset_proc_paused", 250, 15, ["+case=domain_reset", "+reset_domain=proc", "+reset_us=10",
                                    "+reset_paused"],
     RESET_CHECKS, [], 5000),
    ("reset_link_paused", 250, 16, ["+case=domain_reset", "+reset_domain=link", "+reset_us=10",
                                    "+reset_paused"],
     RESET_CHECKS + ["running_restart", "output_drops"], [], 5000),
    ("reset_osc", 250, 14, ["+case=domain_reset", "+reset_domain=osc", "+reset_us=10"],
     RESET_CHECKS + ["reset_refused"], [], 5000),
    ("calibration", 120, 6, ["+case=normal", "+first_access_edge=3", "+calibration"],
     ["records_complete", "output_drops", "calibration_integrals"], [], 5000),
    ("faults", 80, 4, ["+case=normal", "+first_access_edge=6", "+inject_record",
                       "+inject_score", "+inject_counter", "+inject_fcs"],
     [], ["record_match", "score_match", "counters_model", "fcs"], 5000),
    ("checks", 60, 5, ["+case=checks"], [], SELF_TEST_CHECKS, 5000),
]


# Extra stimulus options of a case, for the model's stream, and the cases
# whose stream comes from the generator of the unit cases. The proc_clk reset
# comes at 5 % of the stream, and both blocks start again after it with a
# part of their own, once the lanes have trained.
CASE_STIMULUS = {
    "calibration": ["--calibration"],
}
CASE_GENERATOR = {
    "reset_proc": ["--variant", "restart", "--restart-block", "ab", "--parts", "1140+180,60"],
}

def long_cases(runs, duration_us):
    # Send markers at the reset SYNC_PERIOD. Without them the module
    # flags every record born more than one period after the zeroing
    spectrum = ["--spectrum", top_stimulus.LONG_SPECTRUM]
    return {f"long{index + 1}": Case(duration_us, top_stimulus.LONG_RATE, seed,
                                     ["+case=normal", "+latency_file=latency.txt", MARKERS],
                                     ["records_complete", "output_drops"] + SEQUENCE_CHECKS,
                                     timeout_us=duration_us * 1.2 + 8000.0, stimulus=spectrum)
            for index, seed in enumerate(top_stimulus.long_seeds(runs))}


def paused_cases(runs, duration_us, pauses, pause_us, outbound_words):
    # The ring case on the long build, with several pauses past the outbound buffer
    spectrum = ["--spectrum", top_stimulus.LONG_SPECTRUM]
    return {f"paused{index + 1}": Case(duration_us, top_stimulus.LONG_RATE,
                                       top_stimulus.LONG_PAUSED_SEED + index,
                                       ["+case=ring_long", "+first_access_edge=6", MARKERS,
                                        f"+ring_pause_us={pause_us:g}", f"+ring_pauses={pauses}",
                                        f"+outbound_words={outbound_words}",
                                        "+latency_file=latency.txt"],
                                       list(RING_LONG_CHECKS),
                                       timeout_us=duration_us * 1.5 + 8000.0, stimulus=spectrum)
            for index in range(runs)}


def top_default(name):
    # Default of one parameter of the top level, as synthesis takes it
    found = re.search(rf"parameter int {name}\s*=\s*('h[0-9A-Fa-f_]+|\d+)",
                      (ROOT / "rtl" / "courante_top.sv").read_text())
    if not found:
        raise SystemExit(f"rtl/courante_top.sv gives no default {name}")
    text = found.group(1).replace("_", "")
    return int(text[2:], 16) if text.startswith("'h") else int(text)


def outbound_words(buffer_log2):
    # Words of the outbound buffer, from the build or the RTL default
    if buffer_log2 is None:
        buffer_log2 = top_default("OUTBOUND_BUFFER_LOG2")
    return 1 << buffer_log2


def netlist_parameters():
    # The netlist of flow/synth.ys keeps every default of the top level, so
    # the bench takes those. An override in the script would leave the bench
    # with the wrong expectations, so it stops the run.
    script = ROOT / "flow" / "synth.ys"
    for line in script.read_text().splitlines():
        if line.startswith("read_slang") and re.search(r"\s-G\s", line):
            raise SystemExit(f"{script} overrides a parameter of the top level: {line}")
    return {name: top_default(name) for name in NETLIST_PARAMETERS}


def short_cases():
    cases = {name: Case(duration, 1.15e6, seed, list(plusargs), list(checks), list(must_fail),
                        float(timeout), list(CASE_STIMULUS.get(name, [])),
                        list(CASE_GENERATOR.get(name, [])))
             for name, duration, seed, plusargs, checks, must_fail, timeout in SHORT_CASES}
    return cases


def log(message):
    print(message, flush=True)


def rtl_files(listing):
    # Resolve a file list, relative to its own folder
    names = []
    for line in listing.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            names.append(str((listing.parent / line).resolve()))
    return names


def build(build_dir, listing, coverage, train_words, buffer_log2, jobs, netlist=None,
          parameters=None):
    models = sorted(path for path in (ROOT / "sim" / "ecp5").iterdir()
                    if path.suffix in (".v", ".sv"))
    design = [str(netlist)] if netlist else rtl_files(listing)
    sources = design + [str(path) for path in models]
    sources += [str(TB / name) for name in TB_SOURCES]
    # An elaboration check of the RTL that calls $fatal is only a warning
    # to Verilator, so it is made an error
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "-j", str(jobs), "-O3",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Werror-USERFATAL",
               "--timescale", "1ps/1ps",
               "--top-module", "tb_top", "-Mdir", str(build_dir / "obj"), "-o", "tb_top",
               f"-I{TB}"]
    if netlist:
        # The cell library is read as a library, so that a model of the
        # project's own replaces a cell that Yosys ships as a black box
        if not (YOSYS_CELLS / "cells_sim.v").exists():
            log(f"build: {YOSYS_CELLS / 'cells_sim.v'} is missing")
            return None
        command += ["-DNETLIST", f"+incdir+{YOSYS_CELLS}", "-v", str(YOSYS_CELLS / "cells_sim.v")]
        command.append(f"-DPHY_RESET_CYCLES={parameters['PHY_RESET_CYCLES']}")
    if coverage:
        command.append("--coverage-line")
    if coverage == "toggle":
        command.append("--coverage-toggle")
    if train_words:
        command += [f"-DCAPTURE_TRAIN_WORDS={train_words}", f"-DCAPTURE_SETTLE_WORDS={4 * train_words}"]
    if buffer_log2:
        command.append(f"-DOUTBOUND_BUFFER_LOG2={buffer_log2}")
        # Hold few frames in the record ring, so that a short pause fills it
        command.append(f"-DRING_FRAME_LIMIT={RING_FRAMES_SHORT}")
        command += [f"-DRECORD_RING_WORDS={RECORD_RING_WORDS_SHORT}",
                    f"-DSNAPSHOT_RING_WORDS={SNAPSHOT_RING_WORDS_SHORT}"]
    build_dir.mkdir(parents=True, exist_ok=True)
    if netlist:
        log(f"build: verilator on the netlist {netlist}, whose parameters the bench takes as "
            + ", ".join(f"{name} {value}" for name, value in parameters.items())
            + f", into {build_dir}")
    else:
        log(f"build: verilator{f' with {coverage} coverage' if coverage else ''}"
            f"{f', lane training of {train_words} words' if train_words else ''}"
            f"{f', outbound buffer of {4 << buffer_log2} bytes' if buffer_log2 else ''}"
            f"{f', rings of {RECORD_RING_WORDS_SHORT} and {SNAPSHOT_RING_WORDS_SHORT} words' if buffer_log2 else ''}"
            f" into {build_dir}")
    begin = time.time()
    with open(build_dir / "build.log", "w") as handle:
        result = subprocess.run(command + sources, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode == 0:
            lists, sequence = class_lists(build_dir / "obj")
            if not lists["VM_CLASSES_FAST"]:
                log("build: no fast class list in Vtb_top_classes.mk")
                return None
            log(f"build: verilated in {time.time() - begin:.0f} s, compiling with {jobs} jobs, "
                f"{len(sequence)} files of the bench sequence without optimization")
            handle.flush()

            # Link the whole archive, fast files first. The linker keeps the
            # first copy of each library template that it loads, and on
            # demand it could load an unoptimized copy from a slow file, which
            # made a case about 13 % slower.
            result = subprocess.run(["make", "-C", str(build_dir / "obj"), "-f", "Vtb_top.mk",
                                     "-j", str(jobs), "USER_LDFLAGS=-Wl,--whole-archive",
                                     "LOADLIBES=-Wl,--no-whole-archive"]
                                    + [f"{name}={' '.join(names)}" for name, names in lists.items()],
                                    stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in (build_dir / "build.log").read_text().splitlines()
                  if line.startswith("%Error")]
        for line in errors[:20]:
            log(f"build: {line}")
        log(f"build: failed, see {build_dir / 'build.log'}")
        return None
    if netlist:
        ours, foreign = duplicate_modules((build_dir / "build.log").read_text())
        if foreign:
            log(f"build: modules defined twice outside the cell library: {' '.join(sorted(foreign))}")
            return None
        log(f"build: cells of sim/ecp5 used over the library: {' '.join(sorted(ours)) or 'none'}")
    log(f"build: done in {time.time() - begin:.0f} s")
    return build_dir / "obj" / "tb_top"


# Verilator inlines every task and function of the bench into its initial
# blocks, and the largest of them is one C++ function of about 90,000 lines
# that takes four minutes at -Os and bounds the parallel compile. Those files
# run only the bench sequence, so they move to Verilator's slow class list,
# which is compiled at OPT_SLOW (-O0).
CLASS_LIST = r"{} \+= \\\n((?:  \S+ \\\n)*)"
FUNCTION = re.compile(r"^\w.*\b(\w+)\(.*\) \{$")


def class_lists(obj):
    text = (obj / "Vtb_top_classes.mk").read_text()
    lists = {}
    for name in ("VM_CLASSES_FAST", "VM_CLASSES_SLOW"):
        found = re.search(CLASS_LIST.format(name), text)
        lists[name] = [word for word in found.group(1).split() if word != "\\"] if found else []
    sequence = []
    for name in lists["VM_CLASSES_FAST"]:
        functions = [match.group(1) for line in (obj / f"{name}.cpp").read_text().splitlines()
                     if (match := FUNCTION.match(line))]
        if functions and all("_eval_initial__TOP__Vtiming" in function for function in functions):
            sequence.append(name)
    lists["VM_CLASSES_FAST"] = [name for name in lists["VM_CLASSES_FAST"] if name not in sequence]
    lists["VM_CLASSES_SLOW"] += sequence
    return lists, sequence


def duplicate_modules(text):
    # A module defined twice must be one of ours over a library cell, or a
    # cell that the library itself defines twice through its includes
    ours, foreign = [], []
    for block in re.split(r"(?=%Warning-MODDUP)", text)[1:]:
        name = re.search(r"Duplicate declaration of module: '([^']+)'", block).group(1)
        places = re.findall(r"(\S+):\d+:\d+: (?:Duplicate declaration|\.\.\. Location of original)",
                            block)
        if any(Path(place).parent == ROOT / "sim" / "ecp5" for place in places):
            ours.append(name)
        elif len(places) < 2 or any(Path(place).parent != YOSYS_CELLS for place in places):
            foreign.append(name)
    return ours, foreign


def masked(frame, ranges):
    text = frame.hex()
    for first, count in ranges:
        text = text[:2 * first] + "xx" * count + text[2 * (first + count):]
    return text


def response_frame(results, status=frames.REQUEST_EXECUTED):
    response = frames.Response(0, 0, status, results)
    return frames.encode_response(response, frames.mac_bytes(HOST_MAC), frames.mac_bytes(MODULE_MAC))


def request_frame(operations):
    request = frames.Request(0, operations)
    return frames.encode_request(request, frames.mac_bytes(MODULE_MAC), frames.mac_bytes(HOST_MAC))


def write_requests(stimulus, path, capture_latency):
    # Frames of the run, each with the response pattern that the bench expects
    header = frames.HEADER_BYTES
    results_at = header + 13
    value_at = results_at + 2
    lines = []

    lines.append(("hello", request_frame([]), response_frame([]).hex()))
    for name, register in (("status", "STATUS"), ("read_requests", "REQUESTS_RECEIVED")):
        operation = frames.read(regmap.address(register))
        expected = response_frame([frames.Result(frames.OP_READ, frames.STATUS_DONE)])
        lines.append((name, request_frame([operation]), masked(expected, [(value_at, 4)])))
    identity = regmap.global_register("ID").reset
    lines.append(("read_id", request_frame([frames.read(regmap.address("ID"))]),
                  response_frame([frames.Result(frames.OP_READ, frames.STATUS_DONE,
                                                value=identity)]).hex()))
    lines.append(("rejected", request_frame([frames.read(regmap.address("ID"))]),
                  response_frame([], frames.REQUEST_REJECTED).hex()))
    operations = [frames.read(regmap.address("CAPTURE_STATUS", block)) for block in (0, 1)]
    expected = response_frame([frames.Result(frames.OP_READ, frames.STATUS_DONE)] * 2)
    lines.append(("capture_status", request_frame(operations),
                  masked(expected, [(value_at, 4), (value_at + 6, 4)])))
    if capture_latency is not None:
        operations = [frames.write(regmap.address("CAPTURE_LATENCY", block), capture_latency)
                      for block in (0, 1)]
        expected = response_frame([frames.Result(frames.OP_WRITE, frames.STATUS_DONE)] * 2)
        lines.append(("capture_latency", request_frame(operations), expected.hex()))

    # A block write into the active set 1 of block A, with a weight word that differs
    active_word = regmap.memory_base(0) + regmap.WEIGHT_SET_STRIDE
    value = None
    for line in (stimulus / "setup.txt").read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "w" and int(words[1], 16) == active_word:
            value = int(words[2], 16) ^ 0x01010101
    if value is None:
        raise SystemExit("setup.txt does not write weight set 1 of block A")
    expected = response_frame([frames.Result(frames.OP_BLOCK_WRITE, frames.STATUS_DONE, count=1)])
    lines.append(("active_write", request_frame([frames.block_write(active_word, [value])]),
                  masked(expected, [(results_at + 1, 1), (results_at + 2, 2)])))

    # Counters of both blocks and the global frame counters
    operations = [frames.block_read(regmap.address("TRIGGERS", 0), 8),
                  frames.block_read(regmap.address("TRIGGERS", 1), 8),
                  frames.block_read(regmap.address("FRAMES_SENT"), 4)]
    results = [frames.Result(frames.OP_BLOCK_READ, frames.STATUS_DONE, count=8, values=[0] * 8),
               frames.Result(frames.OP_BLOCK_READ, frames.STATUS_DONE, count=8, values=[0] * 8),
               frames.Result(frames.OP_BLOCK_READ, frames.STATUS_DONE, count=4, values=[0] * 4)]
    lines.append(("counters", request_frame(operations),
                  masked(response_frame(results),
                         [(results_at + 4, 32), (results_at + 40, 32), (results_at + 76, 16)])))

    lines.append(("pause", frames.encode_pause(frames.mac_bytes(HOST_MAC), 0), "-"))

    # The model's setup, renumbered by the bench as it goes
    requests = read_hex_lines(stimulus / "requests.txt")
    responses = read_hex_lines(stimulus / "responses.txt")
    if len(requests) != len(responses) or not requests:
        raise SystemExit("requests.txt and responses.txt do not pair up")
    for index, (request, response) in enumerate(zip(requests, responses)):
        lines.append((f"setup{index:03d}", request, response.hex()))

    with open(path, "w") as handle:
        handle.write("# Generated by tb/top/run.py from model/frames.py. Do not edit.\n")
        for name, request, expected in lines:
            handle.write(f"{name} {request.hex()} {expected}\n")


def read_hex_lines(path):
    return [bytes.fromhex(line.strip()) for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("#")]


def make_stimulus(case, directory, capture_latency):
    stimulus = directory / "stimulus"
    command = [sys.executable, "-m", "model.stimulus", "--out", str(stimulus),
               "--duration-us", f"{case.duration_us:g}", "--rate", f"{case.rate:g}",
               "--seed", str(case.seed), "--start-tag", str(STREAM_START_TAG)] + case.stimulus
    if case.generator:
        command[1:3] = [str(TB / "case_stimulus.py")] + case.generator
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (directory / "stimulus.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return None, result.stdout + result.stderr
    write_requests(stimulus, directory / "tb_requests.txt", capture_latency)
    if case.steps:
        (directory / "steps.txt").write_text("# Generated by tb/top/unit_cases.py. Do not edit.\n"
                                             + "\n".join(case.steps) + "\n")
    return stimulus, result.stdout


def run_case(name, case, binary, directory, options, printer):
    directory.mkdir(parents=True, exist_ok=True)
    begin = time.time()
    stimulus, text = make_stimulus(case, directory, options.capture_latency)
    if stimulus is None:
        printer(f"{name}: model.stimulus failed: {text.strip().splitlines()[-1:]}")
        return False, {}
    merged = re.search(r"merged records: (\d+)", text)
    printer(f"{name}: stimulus {case.duration_us:g} us at {case.rate:g}/s, "
            f"{merged.group(1) if merged else '?'} records")

    arguments = [str(binary), f"+stimulus={stimulus}", f"+requests={directory / 'tb_requests.txt'}",
                 f"+seed={case.seed}", f"+timeout_us={case.timeout_us:g}",
                 f"+align_timeout_us={options.align_timeout_us:g}",
                 "+verilator+error+limit+1000000"] + case.plusargs + options.plusargs
    if case.steps:
        arguments.append(f"+steps={directory / 'steps.txt'}")
    checks = {}
    summary = None
    assertions = 0
    # The wall-clock limit grows with the case's limit of simulated time,
    # so that a case that may run long is not stopped by a machine's speed
    wall_limit_s = max(options.wall_limit_s, options.wall_s_per_us * case.timeout_us)
    with open(directory / "tb.log", "w") as handle:
        process = subprocess.Popen(arguments, cwd=directory, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(wall_limit_s, process.kill)
        watchdog.start()
        for line in process.stdout:
            handle.write(line)
            line = line.rstrip()
            found = re.match(r"CHECK (\S+) (PASS|FAIL)", line)
            if found:
                checks[found.group(1)] = found.group(2) == "PASS"
            elif re.match(r"tb: \d+ checks passed, \d+ failed", line):
                summary = line
                printer(f"{name}: {line[4:]}")
            elif "%Error" in line:
                assertions += 1
                if assertions <= 3:
                    printer(f"{name}: {line}")
            elif line.startswith("tb: ") or line.startswith("adc "):
                printer(f"{name}: {line[4:] if line.startswith('tb: ') else line}")
        process.wait()
        watchdog.cancel()

    # Judge the run: it must end with its summary and report every check
    seconds = time.time() - begin
    problems = []
    if process.returncode != 0:
        problems.append(f"exit status {process.returncode}"
                        + (f" after the wall-clock limit of {wall_limit_s:g} s"
                           if seconds >= wall_limit_s else ""))
    if summary is None:
        problems.append("no summary line")
    if assertions:
        problems.append(f"{assertions} RTL assertion messages")
    if case.must_fail:
        caught = [check for check in case.must_fail if checks.get(check) is False]
        missed = [check for check in case.must_fail if check not in caught]
        if missed:
            problems.append("planted faults not caught by " + " ".join(missed))
        else:
            printer(f"{name}: {len(caught)} planted faults caught by their checks")
        ok = summary is not None and not missed
    else:
        required = FRAME_CHECKS + RUN_CHECKS + case.checks
        absent = [check for check in required if check not in checks]
        failed = [check for check, passed in checks.items() if not passed]
        if absent:
            problems.append("checks that did not run: " + " ".join(absent))
        if failed:
            problems.append("failed: " + " ".join(sorted(failed)))
        ok = not problems
    printer(f"{name}: {'PASS' if ok else 'FAIL'} in {seconds:.0f} s"
            + (f" ({'; '.join(problems)})" if problems else ""))
    return ok, checks


def latency_report(paths):
    # Records born from 100 us before a pause until the ring is empty again
    # carry a 1 in the fourth column and are left out of the 100 us rule
    values = []
    exempt = []
    for path in paths:
        if not Path(path).exists():
            log(f"long: {path} is missing")
            return False
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if len(words) not in (3, 4) or (len(words) == 4 and words[3] not in "01"):
                log(f"long: {path}:{number} is not a latency line: {line}")
                return False
            latency = float(words[2]) / 1000.0
            (exempt if len(words) == 4 and words[3] == "1" else values).append(latency)
    if not values:
        log("long: no latencies recorded")
        return False
    if exempt:
        log(f"long: {len(exempt)} records born from 100 us before a pause until the ring was "
            f"empty, latency up to {max(exempt):.2f} us, not judged")
    values.sort()
    over = sum(1 for value in values if value > 100.0)
    quantile = {q: values[min(len(values) - 1, math.ceil(q * len(values)) - 1)]
                for q in (0.5, 0.9, 0.99, 0.999)}
    log(f"long: {len(values)} records, latency median {quantile[0.5]:.2f} us, "
        f"90 % {quantile[0.9]:.2f} us, 99 % {quantile[0.99]:.2f} us, "
        f"99.9 % {quantile[0.999]:.2f} us, max {values[-1]:.2f} us, {over} over 100 us")
    return over == 0


COUNTER_LINE = re.compile(r"tb: block ([AB]) counters \(module/model\):(.*)")


def long_report(folders, duration_us):
    # Sum the counters of every run, per block, and compare with the rate model
    totals = {block: {} for block in "AB"}
    for folder in folders:
        found = 0
        for line in (folder / "tb.log").read_text().splitlines() if (folder / "tb.log").exists() else []:
            match = COUNTER_LINE.match(line)
            if match:
                found += 1
                for name, module, _ in re.findall(r"(\w+) (\d+)/(\d+)", match.group(2)):
                    totals[match.group(1)][name] = totals[match.group(1)].get(name, 0) + int(module)
        if found < 2:
            log(f"long: {folder.name} reported no counters")
            return False
        for line in (folder / "tb.log").read_text().splitlines():
            if line.startswith("tb: ring empty") or line.startswith("tb: pause "):
                log(f"long: {folder.name}: {line[4:]}")
    stream_s = len(folders) * duration_us * 1e-6
    arrival_s = len(folders) * (duration_us - ARRIVAL_GAP_US) * 1e-6
    ok = latency_report([folder / "latency.txt" for folder in folders])
    log(f"long: {len(folders)} runs, {stream_s * 1e3:g} ms of stream per block in total, "
        f"{arrival_s * 1e3:g} ms with arrivals")
    for block, counters in totals.items():
        outcomes = sum(value for name, value in counters.items() if name != "TRIGGERS")
        lost = counters["DROPS_QUEUE"] + counters["DROPS_RESET"] + counters["DROPS_OUTPUT"]
        log(f"long: block {block}: " + ", ".join(f"{name} {value}" for name, value in counters.items()))
        log(f"long: block {block}: identity {counters['TRIGGERS']} = {outcomes}, "
            f"clean events lost {lost}")
        log(f"long: block {block}: {counters['TRIGGERS'] / stream_s:,.0f} triggers/s, "
            f"{counters['PILEUPS'] / stream_s:,.0f} pile-up counts/s")

        # Clean events inside the coarse window, offered to the network and
        # carried through it, over the whole stream
        offered = counters["TRIGGERS"] - counters["PILEUPS"] - counters["DROPS_COARSE"]
        carried = counters["RECORDS"] + counters["DROPS_FINE"]
        enough = offered / stream_s >= NETWORK_RATE
        log(f"long: block {block}: offered {offered / stream_s:,.0f}/s "
            f"({offered / arrival_s:,.0f}/s over the arrivals), carried {carried / stream_s:,.0f}/s, "
            f"{'at least' if enough else 'below'} {NETWORK_RATE:,.0f}/s")
        ok = ok and outcomes == counters["TRIGGERS"] and lost == 0 and enough

    # The event-level rate model at the same arrival rate, for comparison
    from model import rate
    import numpy as np
    analytic = rate.front_end_analytic(rate.TRIGGER_RATE)
    result = rate.run_case(np.random.default_rng(7), "rate model", rate.TRIGGER_RATE,
                           rate.NETWORK_RATE, 1.0)
    latency = result.wait_us + rate.fixed_latency_us()
    log(f"long: rate model, 1 s at {rate.TRIGGER_RATE:,.0f} arrivals/s: "
        f"{result.front.triggers:,.0f} triggers/s (analytic {analytic['triggers']:,.0f}), "
        f"{result.front.pileups:,.0f} pile-up counts/s, {result.admitted:,.0f} events/s "
        f"through the network, {result.dropped} dropped")
    log(f"long: rate model latency to the record: median {np.percentile(latency, 50):.2f} us, "
        f"99 % {np.percentile(latency, 99):.2f} us, 99.9 % {np.percentile(latency, 99.9):.2f} us, "
        f"max {latency.max():.2f} us")
    log(f"long: {'PASS' if ok else 'FAIL'}")
    return ok


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tb/top/run.py")
    parser.add_argument("--build-dir", type=Path, default=ROOT / "build" / "tb_top")
    parser.add_argument("--cases", nargs="*", help="short cases to run (default all)")
    parser.add_argument("--units", action="store_true",
                        help="the cases of synchronization, ring, modes and clock monitors")
    parser.add_argument("--all", action="store_true",
                        help="the short cases and the unit cases on one build, as in CI")
    parser.add_argument("--ring-long-us", type=float,
                        help="one run with a pause of this length and the default outbound buffer")
    parser.add_argument("--long", action="store_true",
                        help="one long run at 1,000,000 triggers per second per block")
    parser.add_argument("--duration-us", type=float,
                        help="stream length of each long run (default 2000, or what the "
                             "pauses need)")
    parser.add_argument("--pauses", type=int, default=0,
                        help="with --long, pause the link this many times in each run")
    parser.add_argument("--pause-us", type=float, default=1000.0,
                        help="length of each pause of --pauses")
    parser.add_argument("--runs", type=int, default=1,
                        help="long runs side by side, each with its own seed")
    parser.add_argument("--coverage", action="store_true", help="build with line coverage")
    parser.add_argument("--toggle", action="store_true",
                        help="build with line and toggle coverage into build/tb_top/toggle")
    parser.add_argument("--jobs", type=int, default=2, help="runs at the same time")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    parser.add_argument("--build-jobs", type=int,
                        help="Verilator build threads (default: --jobs, at least 2, at most 8)")
    parser.add_argument("--train-words", type=int,
                        help="lane training words per tap (default 16, or the RTL default for --long)")
    parser.add_argument("--buffer-log2", type=int,
                        help="outbound buffer size, log2 of 32-bit words (default 9, or the RTL default for --long)")
    parser.add_argument("--capture-latency", type=int,
                        help="write this CAPTURE_LATENCY before training ends (default: keep the reset value)")
    parser.add_argument("--align-timeout-us", type=float, default=2500.0,
                        help="time allowed for the PLLs and lane alignment")
    parser.add_argument("--rtl-list", type=Path, default=ROOT / "flow" / "rtl_files.f",
                        help="design files to build instead of the flow's list")
    parser.add_argument("--netlist", type=Path,
                        help="the netlist of flow/synth.ys, written as Verilog, to build in "
                             "place of the RTL with the ECP5 cell library, into "
                             "build/tb_top/netlist. The bench follows the defaults of the top "
                             "level.")
    parser.add_argument("--plusargs", nargs="*", default=[], help="extra plusargs for every run")
    parser.add_argument("--wall-limit-s", type=float, default=1800.0,
                        help="stop a run that takes longer than this or than "
                             "--wall-s-per-us times its limit of simulated time")
    parser.add_argument("--wall-s-per-us", type=float, default=0.3,
                        help="wall-clock seconds allowed per microsecond of a run's limit "
                             "of simulated time")
    arguments = parser.parse_args(argv)
    arguments.build_dir = arguments.build_dir.resolve()

    cases = short_cases()
    if arguments.pauses and not arguments.long:
        parser.error("--pauses needs --long")
    if arguments.pauses:
        # The pause of 65,535 quanta lasts about 33.5 ms at 1 Gb/s
        if arguments.pauses < 0 or not 0 < arguments.pause_us <= 30000.0:
            parser.error("--pauses must be positive and --pause-us at most 30,000 us")
        needed = top_stimulus.paused_stream_us(arguments.pauses, arguments.pause_us)
        if arguments.duration_us is None:
            arguments.duration_us = needed
        elif arguments.duration_us < needed:
            parser.error(f"{arguments.pauses} pauses of {arguments.pause_us:g} us need "
                         f"{needed:g} us of stream")
    elif arguments.duration_us is None:
        arguments.duration_us = 2000.0
    if arguments.long:
        if arguments.pauses:
            cases = paused_cases(arguments.runs, arguments.duration_us, arguments.pauses,
                                 arguments.pause_us, outbound_words(arguments.buffer_log2))
        else:
            cases = long_cases(arguments.runs, arguments.duration_us)
        arguments.jobs = max(arguments.jobs, arguments.runs)
        arguments.align_timeout_us = max(arguments.align_timeout_us, 6000.0)
        arguments.wall_limit_s = max(arguments.wall_limit_s, arguments.duration_us * 2.0 + 3600.0)
    elif arguments.ring_long_us:
        # Other cases named with --cases run on the same build
        known = {**cases, **unit_cases(Case, PROTOCOL_CASES)}
        cases = {"ring_long": ring_long_case(Case, arguments.ring_long_us,
                                             outbound_words(arguments.buffer_log2)),
                 **{name: known[name] for name in arguments.cases or [] if name in known}}
    elif arguments.units:
        cases = unit_cases(Case, PROTOCOL_CASES)
    elif arguments.all:
        cases = {**cases, **unit_cases(Case, PROTOCOL_CASES)}
    elif (arguments.coverage or arguments.toggle) and not arguments.cases:
        # Coverage takes every short case and every unit case
        cases = {**cases, **unit_cases(Case, PROTOCOL_CASES)}
    elif arguments.cases:
        known = {**cases, **unit_cases(Case, PROTOCOL_CASES)}
        unknown = [name for name in arguments.cases if name not in known]
        if unknown:
            parser.error(f"unknown cases: {' '.join(unknown)}")
        cases = {name: known[name] for name in arguments.cases}

    train_words = arguments.train_words
    if train_words is None and not arguments.long:
        train_words = 16
    buffer_log2 = arguments.buffer_log2
    if buffer_log2 is None and not arguments.long and not arguments.ring_long_us:
        buffer_log2 = 9
    variant = ("toggle" if arguments.toggle else "coverage" if arguments.coverage
               else "long" if arguments.long else "short")
    coverage = "toggle" if arguments.toggle else "line" if arguments.coverage else None
    if arguments.ring_long_us:
        variant = "ring"
    parameters = None
    if arguments.netlist:
        variant = "netlist"
        if arguments.coverage or arguments.toggle:
            parser.error("--netlist does not take coverage")
        if arguments.train_words or arguments.buffer_log2:
            parser.error("--netlist takes the parameters of the netlist")
        train_words = None
        buffer_log2 = None

        # Wait out the whole PHY reset and the full lane training
        parameters = netlist_parameters()
        phy_reset_us = parameters["PHY_RESET_CYCLES"] / OSC_MHZ
        for case in cases.values():
            case.timeout_us += phy_reset_us
        arguments.align_timeout_us = max(arguments.align_timeout_us, 6000.0)
        arguments.wall_limit_s = max(arguments.wall_limit_s, 14400.0)
    build_dir = arguments.build_dir / variant
    if arguments.no_build:
        binary = build_dir / "obj" / "tb_top"
        if not binary.exists():
            log(f"build: {binary} does not exist")
            binary = None
    else:
        binary = build(build_dir, arguments.rtl_list.resolve(), coverage, train_words,
                       buffer_log2, max(2, min(arguments.build_jobs or arguments.jobs, 8)),
                       arguments.netlist.resolve() if arguments.netlist else None, parameters)
    if binary is None:
        log(f"0 passed, {len(cases)} failed")
        return 1

    # Run the cases, up to --jobs at a time
    results = {}
    lock = threading.Lock()

    def printer(message):
        with lock:
            log(message)

    def worker(queue):
        while True:
            with lock:
                if not queue:
                    return
                name = queue.pop(0)
            directory = build_dir / "runs" / name
            if directory.exists():
                shutil.rmtree(directory)
            try:
                results[name] = run_case(name, cases[name], binary, directory, arguments, printer)[0]
            except (OSError, ValueError, SystemExit) as error:
                printer(f"{name}: FAIL, the run could not start: {error}")
                results[name] = False

    # Start the cases with the longest time limit and stream first, so that
    # the last wave is short
    queue = sorted(cases, key=lambda name: -(cases[name].timeout_us + cases[name].duration_us))
    threads = [threading.Thread(target=worker, args=(queue,))
               for _ in range(max(1, arguments.jobs))]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # The report of the long runs counts as one more verdict
    names = list(cases)
    if arguments.long:
        folders = [build_dir / "runs" / name for name in cases]
        results["long report"] = long_report(folders, arguments.duration_us)
        names.append("long report")

    passed = sum(1 for ok in results.values() if ok)
    failed = len(names) - passed
    for name in names:
        if not results.get(name):
            log(f"missed: {name}")
    log(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
