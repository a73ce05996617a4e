#!/usr/bin/env python3
# Four-state run of the top level in Icarus Verilog
import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import frames, regmap  # noqa: E402

XCHECK = ROOT / "tb" / "xcheck"
CELLS = Path("/usr/local/share/yosys/ecp5")
SIMLIB = Path("/usr/local/share/yosys/simlib.v")
HOST_MAC = "02:00:00:00:00:fe"
MODULE_MAC = "02:00:00:00:00:01"

# The planted fault: the forwarded ADC clock registers lose their reset
PLANT_FILE = "timebase.sv"
PLANT_TEXT = ("  always_ff @(posedge ref_clk or posedge ref_rst)\n    if (ref_rst) begin\n"
              "      adc_toggle  <= '0;\n      tick_parity <= '0;\n    end else begin\n"
              "      tick_parity <= ~tick_parity;\n"
              "      adc_toggle  <= ~adc_toggle & ~(tick_parity ^ {2{sample_phase}});\n"
              "    end\n")
PLANT_WITH = ("  always_ff @(posedge ref_clk) begin\n"
              "      tick_parity <= ~tick_parity;\n"
              "      adc_toggle  <= ~adc_toggle & ~(tick_parity ^ {2{sample_phase}});\n"
              "    end\n")
PLANT_CAUGHT = ["adc_a_sample_clk_p", "adc_b_sample_clk_p"]


LOCK = threading.Lock()


def log(message):
    with LOCK:
        print(message, flush=True)


def rtl_files(listing):
    names = []
    for line in listing.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            names.append((listing.parent / line).resolve())
    return names


def planted_listing(listing, folder):
    # Copy the design and take the reset off one output register
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for path in rtl_files(listing):
        target = folder / path.name
        shutil.copyfile(path, target)
        copies.append(target)
    target = folder / PLANT_FILE
    text = target.read_text()
    if text.count(PLANT_TEXT) != 1:
        log(f"xcheck: the planted fault no longer matches {PLANT_FILE}")
        return None
    target.write_text(text.replace(PLANT_TEXT, PLANT_WITH))
    log(f"xcheck: planted copy in {folder}, the ADC clock toggles in {PLANT_FILE} without their reset")
    listing = folder / "files.f"
    listing.write_text("\n".join(str(path) for path in copies) + "\n")
    return listing


def elaborate(listing, folder, parameters):
    # Elaborate with read_slang and the release parameters, as synthesis
    # does, apart from the overrides given, and stop there
    overrides = "".join(f" -G {name}={value}" for name, value in parameters)
    if overrides:
        log(f"xcheck: parameters set apart from the release values:{overrides}")
    script = (f"read_verilog -lib +/ecp5/cells_sim.v; "
              f"read_slang --keep-hierarchy -v {CELLS / 'cells_bb.v'} -F {listing} "
              f"--top courante_top{overrides}; "
              f"hierarchy -top courante_top; "
              f"write_verilog {folder / 'elaborated.v'}")
    log(f"xcheck: elaborating {listing} with Yosys read_slang")
    result = subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-p", script],
                            capture_output=True, text=True, env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        log(f"xcheck: Yosys failed: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")
        return False
    result = subprocess.run([sys.executable, str(XCHECK / "if_semantics.py"),
                             str(folder / "elaborated.v"), str(folder / "design.v")],
                            capture_output=True, text=True)
    log(f"xcheck: {(result.stdout + result.stderr).strip()}")
    return result.returncode == 0


def write_requests(path):
    # An empty request, STATUS and ID reads, and an empty request after the
    # link reset, each numbered from a fresh start of the sequence
    requests = [frames.Request(0, []),
                frames.Request(1, [frames.read(regmap.address("STATUS")),
                                   frames.read(regmap.address("ID"))]),
                frames.Request(0, [])]
    with open(path, "w") as handle:
        for request in requests:
            frame = frames.encode_request(request, frames.mac_bytes(MODULE_MAC),
                                          frames.mac_bytes(HOST_MAC))
            handle.write(f"{len(frame)} " + " ".join(f"{byte:02x}" for byte in frame) + "\n")


def compile_bench(folder):
    models = sorted(str(path) for path in (ROOT / "sim" / "ecp5").iterdir()
                    if path.suffix in (".v", ".sv"))
    sources = ([str(folder / "design.v"), str(SIMLIB)] + models
               + [str(ROOT / "tb" / "common" / "sdram_model.sv"),
                  str(XCHECK / "xcheck_bwmux.v"), str(XCHECK / "xcheck_adc.sv"),
                  str(XCHECK / "xcheck_watch.sv"),
                  str(XCHECK / "tb_xcheck.sv")])
    for source in sources:
        if not Path(source).exists():
            log(f"xcheck: {source} is missing")
            return None
    binary = folder / "tb_xcheck.vvp"
    result = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "tb_xcheck"] + sources,
                            capture_output=True, text=True)
    (folder / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        for line in (result.stdout + result.stderr).splitlines()[:20]:
            log(f"xcheck: {line}")
        return None
    return binary


def simulate(name, binary, folder, end_us, wall_limit_s):
    # Run the bench and collect its verdicts
    checks = {}
    summary = None
    begin = time.time()
    with open(folder / "run.log", "w") as handle:
        # Line buffering, so that the progress shows while the run goes on
        process = subprocess.Popen(["stdbuf", "-oL", "vvp", "-n", str(binary),
                                    f"+requests={folder / 'requests.txt'}",
                                    f"+end_us={end_us:g}"],
                                   cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        watchdog = threading.Timer(wall_limit_s, process.kill)
        watchdog.start()
        try:
            for line in process.stdout:
                handle.write(line)
                line = line.rstrip()
                found = re.match(r"CHECK (\S+) (PASS|FAIL)(.*)", line)
                if found:
                    checks[found.group(1)] = found.group(2) == "PASS"
                    if found.group(2) == "FAIL":
                        log(f"{name}: {found.group(1)} FAIL{found.group(3)}")
                elif line.startswith("xcheck: end of run"):
                    summary = line
                    log(f"{name}: {line[8:]}")
                elif line.startswith("xcheck: ") or line.startswith("adc "):
                    log(f"{name}: {line[8:] if line.startswith('xcheck: ') else line}")
        finally:
            process.wait()
            watchdog.cancel()
    seconds = time.time() - begin
    if seconds >= wall_limit_s:
        log(f"{name}: stopped after the wall-clock limit of {wall_limit_s:g} s")
    log(f"{name}: simulation took {seconds:.0f} s")
    return process.returncode, summary, checks


def watch_count():
    # Every watch of the bench must report
    text = (XCHECK / "tb_xcheck.sv").read_text()
    return len(re.findall(r"^\s*`WATCH(?:_Z|_WHEN)?\(", text, re.M))


def run(name, listing, folder, options, expect_fail):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    if expect_fail:
        listing = planted_listing(listing, folder / "rtl")
    if listing is None or not elaborate(listing, folder, options.parameter):
        return False
    write_requests(folder / "requests.txt")
    binary = compile_bench(folder)
    if binary is None:
        log(f"{name}: FAIL, the bench does not compile")
        return False
    end_us = options.planted_end_us if expect_fail else options.end_us
    status, summary, checks = simulate(name, binary, folder, end_us, options.wall_limit_s)

    problems = []
    if status != 0:
        problems.append(f"exit status {status}")
    if summary is None:
        problems.append("no end-of-run line")
    failed = sorted(check for check, passed in checks.items() if not passed)
    watched = [check for check in checks if not check.startswith("response_")]
    if len(watched) != watch_count():
        problems.append(f"{len(watched)} of {watch_count()} watched signals reported")
    if expect_fail:
        missed = [check for check in PLANT_CAUGHT if checks.get(check) is not False]
        ok = status == 0 and summary is not None and not missed
        log(f"{name}: {'PASS' if ok else 'FAIL'}, planted fault "
            + ("caught by " + " ".join(PLANT_CAUGHT) if not missed
               else "not caught by " + " ".join(missed))
            + (f" ({'; '.join(problems)})" if problems else ""))
        return ok
    absent = [f"response_{number}" for number in range(3) if f"response_{number}" not in checks]
    if absent:
        problems.append("no verdict for " + " ".join(absent))
    if failed:
        problems.append("failed: " + " ".join(failed))
    passed = len(checks) - len(failed)
    log(f"{name}: {'PASS' if not problems else 'FAIL'}, {passed} of {len(checks)} checks passed"
        + (f" ({'; '.join(problems)})" if problems else ""))
    return not problems


def parameter_override(text):
    name, equals, value = text.partition("=")
    if not equals or not name.isidentifier() or not value.isdigit():
        raise argparse.ArgumentTypeError(f"give NAME=VALUE with a whole number, not {text!r}")
    return name, int(value)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tb/xcheck/run.py")
    parser.add_argument("--build-dir", type=Path, default=ROOT / "build" / "xcheck")
    parser.add_argument("--rtl-list", type=Path, default=ROOT / "flow" / "rtl_files.f")
    parser.add_argument("--end-us", type=float, default=17200.0,
                        help="simulated time of the design's run, past the PHY reset and the "
                             "requests after it")
    parser.add_argument("--planted-end-us", type=float, default=200.0,
                        help="simulated time of the planted copy's run, whose fault shows "
                             "when ref_clk leaves reset")
    parser.add_argument("--wall-limit-s", type=float, default=172800.0,
                        help="stop a run that takes longer, which fails it")
    parser.add_argument("--jobs", type=int, default=2, help="runs at the same time")
    parser.add_argument("--parameter", action="append", default=[], type=parameter_override,
                        metavar="NAME=VALUE",
                        help="a top-level parameter set apart from its release value")
    parser.add_argument("--skip-planted", action="store_true",
                        help="run the design only, without the planted copy")
    arguments = parser.parse_args(argv)
    build = arguments.build_dir.resolve()

    # The design and the planted copy, side by side with --jobs 2
    runs = {"design": False} if arguments.skip_planted else {"design": False, "planted": True}
    queue = list(runs)
    results = {}

    def worker():
        while True:
            with LOCK:
                if not queue:
                    return
                name = queue.pop(0)
            try:
                results[name] = run(name, arguments.rtl_list.resolve(), build / name, arguments,
                                    expect_fail=runs[name])
            except (OSError, subprocess.SubprocessError) as error:
                log(f"{name}: FAIL, the run could not start: {error}")
                results[name] = False

    threads = [threading.Thread(target=worker) for _ in range(max(1, arguments.jobs))]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    passed = sum(1 for name in runs if results.get(name))
    for name in runs:
        if not results.get(name):
            log(f"missed: {name}")
    log(f"{passed} passed, {len(runs) - passed} failed")
    return 0 if passed == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
