# Event rate and latency model of one block
import argparse
import math
import sys
from dataclasses import dataclass
from decimal import Decimal, getcontext

import numpy as np

from model import ring

# Time base in 2 ns units, as in the admission rule
UNIT_NS = 2
TICK_UNITS = 5
CYCLE_UNITS = 4
SAMPLE_UNITS = 2 * TICK_UNITS
SAMPLE_NS = SAMPLE_UNITS * UNIT_NS

# Front end defaults (samples)
WINDOW_LENGTH = 16
HOLDOFF = 8
ABSORB = 4

# Network array
EVENT_INTERVAL_CYCLES = 208
ADMIT_LIMIT = 37
INTERVAL_UNITS = CYCLE_UNITS * EVENT_INTERVAL_CYCLES

# Fixed stages and allowance (us)
CAPTURE_US = 0.5
FRONT_END_US = 0.8
RECORD_US = 0.2
PIPELINE_LAYERS = 4
WAIT_ALLOWANCE_US = 62.0

TRIGGER_RATE = 1_000_000.0
NETWORK_RATE = 400_000.0
OVERLOAD_RATE = 650_000.0


def log(message):
    print(message, flush=True)


def units_to_us(units):
    return np.asarray(units, dtype=float) * UNIT_NS / 1000.0


def interval_us():
    return EVENT_INTERVAL_CYCLES * CYCLE_UNITS * UNIT_NS / 1000.0


def fixed_latency_us():
    return CAPTURE_US + FRONT_END_US + PIPELINE_LAYERS * interval_us() + RECORD_US


@dataclass
class FrontEnd:
    clean_samples: np.ndarray
    fires: int
    absorbed: int
    triggers: int
    pileup_triggers: int
    piled_events: int
    samples: int

    @property
    def pileups(self):
        return self.pileup_triggers + self.piled_events

    @property
    def seconds(self):
        return self.samples * SAMPLE_NS * 1e-9


def fire_probability(rate):
    return -math.expm1(-rate * SAMPLE_NS * 1e-9)


def fire_samples(rng, rate, seconds):
    # Poisson arrivals floored to samples: each sample fires with probability p
    p = fire_probability(rate)
    total = int(round(seconds * 1e9 / SAMPLE_NS))
    expected = int(total * p)
    gaps = rng.geometric(p, size=expected + 10 * int(math.sqrt(expected) + 10))
    samples = np.cumsum(gaps)
    if samples[-1] < total:
        raise RuntimeError("too few arrivals drawn")
    return samples[samples < total], total


def front_end(rng, rate, seconds, window=WINDOW_LENGTH, holdoff=HOLDOFF,
              absorb=ABSORB):
    fires, total = fire_samples(rng, rate, seconds)
    return classify(fires, total, window, holdoff, absorb)


def classify(fires, total, window=WINDOW_LENGTH, holdoff=HOLDOFF, absorb=ABSORB):
    span = window + holdoff - 1

    clean = []
    absorbed = triggers = pileup_triggers = piled_events = 0
    trigger = busy_end = -1
    piled = False
    for n in np.asarray(fires).tolist():
        if n > busy_end:
            # Close the previous event and open a new one
            if trigger >= 0:
                if piled:
                    piled_events += 1
                else:
                    clean.append(trigger)
            trigger, busy_end, piled = n, n + span, False
            triggers += 1
        elif n <= trigger + absorb:
            absorbed += 1
        else:
            triggers += 1
            pileup_triggers += 1
            piled = True
            busy_end = max(busy_end, n + span)

    # Close the last event
    if trigger >= 0:
        if piled:
            piled_events += 1
        else:
            clean.append(trigger)
    return FrontEnd(np.array(clean, dtype=np.int64), len(fires), absorbed,
                    triggers, pileup_triggers, piled_events, total)


def front_end_analytic(rate, window=WINDOW_LENGTH, holdoff=HOLDOFF, absorb=ABSORB):
    # Renewal cycle of one event: idle samples, the busy period and its extensions
    p = fire_probability(rate)
    q = 1.0 - p
    length = window + holdoff
    first = length - 1 - absorb
    later = length - 1

    def tail_sum(m, offset):
        return sum(p * q**(j - 1) * (j + offset) for j in range(1, m + 1))

    chain = tail_sum(later, 0) / q**later
    extension = tail_sum(first, absorb) + (1 - q**first) * chain
    cycle = q / p + length + extension
    sample_s = SAMPLE_NS * 1e-9
    events = 1.0 / (cycle * sample_s)
    clean = events * q**first
    pileup_triggers = events * (1 - q**first) / q**later
    return {"events": events, "clean": clean,
            "triggers": events + pileup_triggers,
            "pileup_triggers": pileup_triggers}


def largest_clean_rate(window=WINDOW_LENGTH, holdoff=HOLDOFF, absorb=ABSORB):
    rates = np.geomspace(1e5, 5e7, 2000)
    clean = [front_end_analytic(r, window, holdoff, absorb)["clean"] for r in rates]
    best = int(np.argmax(clean))
    return rates[best], clean[best]


def admission(ready, limit=ADMIT_LIMIT, interval=INTERVAL_UNITS):
    start = np.zeros(len(ready), dtype=np.int64)
    admitted = np.zeros(len(ready), dtype=bool)
    ahead = np.zeros(len(ready), dtype=np.int64)
    last_start = None
    bound = limit * interval
    for index, r in enumerate(ready.tolist()):
        s = r if last_start is None else max(r, last_start + interval)
        ahead[index] = -(-(s - r) // interval)
        if s - r <= bound:
            admitted[index] = True
            start[index] = s
            last_start = s
    return start, admitted, ahead


def md1_wait_tail(rho, t_over_interval, digits=80):
    # Erlang's M/D/1 waiting-time distribution, summed with enough digits to
    # survive the cancellation of its alternating terms
    getcontext().prec = digits
    rho_d = Decimal(repr(rho))
    tau = Decimal(repr(t_over_interval))
    total = Decimal(0)
    factorial = Decimal(1)
    for k in range(int(math.floor(t_over_interval)) + 1):
        if k > 0:
            factorial *= k
        x = rho_d * (Decimal(k) - tau)
        power = x**k if k > 0 else Decimal(1)
        total += power / factorial * (-x).exp()
    return float(1 - (1 - rho_d) * total)


def empirical_tail(values, thresholds):
    values = np.sort(np.asarray(values))
    return np.array([(len(values) - np.searchsorted(values, t, side="right")) / len(values)
                     for t in thresholds])


@dataclass
class CaseResult:
    label: str
    front: FrontEnd
    fraction: float
    offered: int
    admitted: int
    dropped: int
    wait_us: np.ndarray
    ahead: np.ndarray
    admitted_mask: np.ndarray


def run_case(rng, label, trigger_rate, network_rate, seconds,
             window=WINDOW_LENGTH, holdoff=HOLDOFF, limit=ADMIT_LIMIT):
    log(f"{label}: {trigger_rate:.0f} arrivals/s for {seconds} s, "
        f"W = {window}, H = {holdoff}, ABSORB = {ABSORB}")
    analytic = front_end_analytic(trigger_rate, window, holdoff)
    if network_rate > analytic["clean"]:
        raise ValueError(f"{network_rate:.0f}/s cannot pass, only "
                         f"{analytic['clean']:.0f}/s are free of pile-up")
    fraction = network_rate / analytic["clean"]
    log(f"  pile-up-free rate {analytic['clean']:.0f}/s analytic, "
        f"coarse-window fraction {fraction:.4f}")

    front = front_end(rng, trigger_rate, seconds, window, holdoff)
    log(f"  front end: {len(front.clean_samples)} clean events of "
        f"{front.triggers} triggers")
    if front.triggers != len(front.clean_samples) + front.pileups:
        raise RuntimeError("triggers do not equal clean events plus pile-ups")
    offered_samples = front.clean_samples[rng.random(len(front.clean_samples)) < fraction]

    ready = offered_samples * SAMPLE_UNITS
    start, admitted, ahead = admission(ready, limit)
    wait_us = units_to_us(start[admitted] - ready[admitted])
    result = CaseResult(label, front, fraction, len(ready), int(admitted.sum()),
                        int((~admitted).sum()), wait_us, ahead, admitted)
    log(f"  offered {result.offered}, admitted {result.admitted}, "
        f"dropped {result.dropped}")
    return result


def run_poisson_case(rng, label, network_rate, seconds):
    log(f"{label}: Poisson arrivals at {network_rate:.0f}/s straight into admission "
        f"for {seconds} s")
    count = rng.poisson(network_rate * seconds)
    span_units = seconds * 1e9 / UNIT_NS
    ready = np.sort(np.floor(rng.random(count) * span_units).astype(np.int64))
    start, admitted, ahead = admission(ready)
    wait_us = units_to_us(start[admitted] - ready[admitted])
    log(f"  offered {len(ready)}, admitted {int(admitted.sum())}")
    return wait_us, seconds


def print_tail(wait_us, rho, compare=True):
    log("\n| Wait above (us) | Simulated | M/D/1 at the admitted rate |")
    log("|---|---|---|")
    thresholds = [0.0, 1 * interval_us(), 2 * interval_us(), 5 * interval_us(),
                  10 * interval_us(), 20.0, 40.0, WAIT_ALLOWANCE_US]
    simulated = empirical_tail(wait_us, thresholds)
    for t, s in zip(thresholds, simulated):
        theory = f"{md1_wait_tail(rho, t / interval_us()):.3e}" if compare else "n/a"
        log(f"| {t:.2f} | {s:.3e} | {theory} |")


def print_case(result, analytic, compare=True):
    front = result.front
    seconds = front.seconds
    rho = result.admitted / seconds * interval_us() * 1e-6
    latency = result.wait_us + fixed_latency_us()

    log(f"\n## {result.label}\n")
    log("| Quantity | Simulated | Analytic |")
    log("|---|---|---|")
    log(f"| Samples with a fire per second | {front.fires / seconds:,.0f} | |")
    log(f"| Triggers per second | {front.triggers / seconds:,.0f} | {analytic['triggers']:,.0f} |")
    log(f"| Absorbed arrivals per second | {front.absorbed / seconds:,.0f} | |")
    log(f"| Pile-up count per second | {front.pileups / seconds:,.0f} | |")
    log(f"| Pile-up-free events per second | {len(front.clean_samples) / seconds:,.0f} "
        f"| {analytic['clean']:,.0f} |")
    log(f"| Coarse-window fraction | {result.fraction:.4f} | |")
    log(f"| Offered to the network per second | {result.offered / seconds:,.0f} | |")
    log(f"| Admitted per second | {result.admitted / seconds:,.0f} | |")
    log(f"| Queue drops per second | {result.dropped / seconds:,.1f} | |")
    log(f"| Array load (admitted x D) | {rho:.4f} | |")

    log("\n| Events ahead at arrival | Fraction |")
    log("|---|---|")
    counts = np.bincount(result.ahead)
    for n in range(len(counts)):
        if counts[n] and (len(counts) <= 16 or n <= 6 or n % 4 == 0
                          or n >= len(counts) - 2):
            log(f"| {n} | {counts[n] / len(result.ahead):.3e} |")
    log(f"\nlargest number ahead: {int(result.ahead.max())}")

    log("\n| Percentile | Wait (us) | Total latency (us) |")
    log("|---|---|---|")
    for percentile in (50, 90, 99, 99.9, 99.99, 100):
        log(f"| {percentile} | {np.percentile(result.wait_us, percentile):.2f} "
            f"| {np.percentile(latency, percentile):.2f} |")
    log(f"\nmean wait {result.wait_us.mean():.3f} us, mean latency {latency.mean():.3f} us, "
        f"fixed part {fixed_latency_us():.3f} us")

    print_tail(result.wait_us, rho, compare)
    return rho


def ring_drain(rng, pause_ms):
    # Drain of the record ring after a pause at the full record rate of both
    # blocks, against the bound P * live / (link - live)
    failures = []
    log(f"\n## Record ring, pause of {pause_ms:g} ms at {2 * NETWORK_RATE:,.0f} records/s")
    start_us = 2000.0
    pause = [(start_us, start_us + pause_ms * 1000.0)]
    seconds = (start_us + 3.0 * pause_ms * 1000.0) * 1e-6
    for label, record_bytes, frame_records in (("records", ring.RECORD_BYTES, ring.FRAME_RECORDS),
                                               ("calibration", ring.CALIBRATION_BYTES,
                                                ring.CALIBRATION_FRAME_RECORDS)):
        times = ring.poisson_times(rng, 2 * NETWORK_RATE, seconds)
        frames = ring.make_frames(times, frame_records=frame_records)
        result = ring.simulate(frames, pause, record_bytes=record_bytes)
        problems = ring.check(result, len(times))
        bound = ring.drain_factor(2 * NETWORK_RATE, record_bytes)
        live = ring.live_wire_fraction(2 * NETWORK_RATE, record_bytes)
        drain = result.drain_us[0] / (pause_ms * 1000.0) if result.drain_us else float("nan")
        log(f"{label}: live traffic at most {live * 1000:.0f} Mb/s, drain bound {bound:.2f} P, "
            f"simulated {drain:.2f} P, {result.peak_stored} frames stored at the peak, "
            f"{len(frames)} frames, {len(times)} records")
        failures += [f"ring {label}: {problem}" for problem in problems]
        if not result.drain_us or not drain <= bound:
            failures.append(f"ring {label}: drain {drain:.2f} P above the bound {bound:.2f} P")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seconds", type=float, default=20.0)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--overload-window", type=int, default=8)
    parser.add_argument("--overload-holdoff", type=int, default=0)
    parser.add_argument("--admit-limit", type=int, default=ADMIT_LIMIT)
    parser.add_argument("--pause-ms", type=float, default=10.0)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    failures = []

    limit = arguments.admit_limit
    log(f"D = {EVENT_INTERVAL_CYCLES} cycles = {interval_us():.3f} us, "
        f"ADMIT_LIMIT = {limit}, longest admitted wait "
        f"{limit * interval_us():.3f} us")
    rate, clean = largest_clean_rate()
    log(f"largest pile-up-free rate at W = {WINDOW_LENGTH}, H = {HOLDOFF}: "
        f"{clean:,.0f}/s at {rate:,.0f} arrivals/s")

    # Nominal rate
    nominal = run_case(rng, "Nominal", TRIGGER_RATE, NETWORK_RATE, arguments.seconds,
                       limit=limit)
    rho = print_case(nominal, front_end_analytic(TRIGGER_RATE))
    loss_tail = md1_wait_tail(rho, limit)
    allowance_tail = md1_wait_tail(rho, WAIT_ALLOWANCE_US / interval_us())
    log(f"\nM/D/1 P(wait > {limit} D) = {loss_tail:.2e} per event, "
        f"{loss_tail * NETWORK_RATE:.2e} drops/s")
    log(f"M/D/1 P(wait > {WAIT_ALLOWANCE_US:.0f} us) = {allowance_tail:.2e}")
    lost = nominal.dropped / max(nominal.offered, 1)
    log(f"fraction of offered events lost: {lost:.3e}")
    if nominal.dropped:
        failures.append(f"nominal case dropped {nominal.dropped} events")
    if nominal.wait_us.max() > WAIT_ALLOWANCE_US:
        failures.append("nominal wait exceeds the allowance")

    # Poisson arrivals, to compare the queue with M/D/1 directly
    wait_us, seconds = run_poisson_case(rng, "Poisson", NETWORK_RATE, arguments.seconds)
    log("\n## Poisson arrivals at the nominal rate")
    print_tail(wait_us, NETWORK_RATE * interval_us() * 1e-6)

    # Overload with the coarse window opened
    overload = run_case(rng, "Overload", TRIGGER_RATE, OVERLOAD_RATE, arguments.seconds,
                        arguments.overload_window, arguments.overload_holdoff, limit)
    print_case(overload, front_end_analytic(TRIGGER_RATE, arguments.overload_window,
                                            arguments.overload_holdoff), compare=False)
    capacity = 1e6 / interval_us()
    log(f"\narray capacity {capacity:,.0f}/s, overload drops "
        f"{overload.dropped / overload.front.seconds:,.0f}/s")
    if overload.wait_us.max() > limit * interval_us():
        failures.append("overload admitted an event beyond ADMIT_LIMIT x D")
    if not np.array_equal(overload.admitted_mask, overload.ahead <= limit):
        failures.append("admission does not match the events-ahead rule")
    if overload.dropped == 0:
        failures.append("overload produced no drops")

    failures += ring_drain(rng, arguments.pause_ms)

    for failure in failures:
        log(f"FAIL: {failure}")
    log("rate model " + ("passed" if not failures else "FAILED"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
