# Sync marker check and resynchronization
import argparse
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

MARKER_MIN, MARKER_MAX = 2, 7
ZERO_MIN, ZERO_MAX = 12, 20
WIDTH_LIMIT = 31
PERIOD_RESET = 100000
PERIOD_MIN, PERIOD_MAX = 16, (1 << 24) - 1

# A marker is missing when no pulse starts within this many ticks after the
# expected one, and a pulse that is still high is waited for up to
# OPEN_LIMIT ticks after the expected one
LATE_LIMIT = 2
OPEN_LIMIT = 36

TIME_MASK = (1 << 48) - 1
COUNT_MASK = (1 << 32) - 1


@dataclass
class Command:
    tick: int
    period: int
    resync: bool = False
    offset: int = 0
    marker_time: int = 0


@dataclass
class Epoch:
    """Local time from one release of the ref_clk reset to the next reset.

    A pulse is (start, width) in ticks of local time, where start is the
    tick of its first high sample. Starts below 0 lie in the reset."""
    reset_cycles: int
    ticks: int
    pulses: list = field(default_factory=list)
    commands: list = field(default_factory=list)


@dataclass(frozen=True)
class State:
    offset: int = 0
    unsynchronized: bool = True
    marker_number: int = 0
    marker_time: int = 0
    status: int = 1
    errors: int = 0
    toggle: bool = False

    def timestamp(self, local_time):
        return (local_time - self.offset) & TIME_MASK


def resync_command(tick, period, marker_time, global_time):
    """Global-time write of one marker, as link_clk sends it."""
    return Command(tick, period, True, (marker_time - global_time) & TIME_MASK, marker_time)


def level_at(pulses, tick):
    return any(start <= tick < start + width for start, width in pulses)


def run_epoch(epoch):
    """States of one epoch: a list of (tick, State), each valid from its tick."""
    pulses = sorted(epoch.pulses)
    for (start, width), (next_start, _) in zip(pulses, pulses[1:]):
        if start + width >= next_start:
            raise ValueError(f"pulses at {start} and {next_start} touch")
    high = set()
    for start, width in pulses:
        high.update(range(start, start + width))
    commands = sorted(epoch.commands, key=lambda command: command.tick)

    # Time base: sync_level in cycle L is the sample of tick L - 1
    previous = True
    measuring = False
    width = 0
    pulse_start = 0
    zero = marker = invalid = False
    pulse_time = 0

    # Marker check
    period = PERIOD_RESET
    offset = 0
    unsynchronized = True
    expected = 0
    catching_up = False
    moved = False
    misplaced_seen = missing_seen = zero_seen = False
    toggle = False
    number = 0
    marker_time = 0
    errors = 0

    changes = []
    last = None
    for tick in range(epoch.ticks):
        state = State(offset, unsynchronized, number, marker_time,
                      int(unsynchronized) | misplaced_seen << 1 | missing_seen << 2 | zero_seen << 3,
                      errors, toggle)
        if state != last:
            changes.append((tick, state))
            last = state

        # Command offered in this cycle, taken unless a zeroing pulse is seen
        command = commands[0] if commands and commands[0].tick <= tick else None
        taken = command is not None and not zero
        resync_now = taken and command.resync
        if taken:
            commands.pop(0)

        since = (tick - expected) & TIME_MASK
        late = since < (1 << 47)
        in_window = ((pulse_time - expected + 1) & TIME_MASK) < 3
        checking = not unsynchronized and not catching_up and not zero and not resync_now
        good = checking and marker and in_window
        misplaced = checking and marker and not in_window
        # Starts are known two cycles late
        overdue = (checking and not moved and late and since >= LATE_LIMIT + 2 and not marker
                   and not (measuring and since < OPEN_LIMIT))
        missing = overdue or (checking and invalid and in_window)

        # Marker numbers and errors
        next_number, next_marker_time = number, marker_time
        if marker:
            next_number = (number + 1) & COUNT_MASK
            next_marker_time = pulse_time
        next_errors = (errors + invalid + misplaced + missing) & COUNT_MASK

        # Offset, flag and expected marker
        if taken:
            next_period = command.period
        else:
            next_period = period
        was_moved, moved = moved, False
        if zero:
            offset, unsynchronized = pulse_time, False
            expected = (pulse_time + period) & TIME_MASK
            moved = True
            catching_up = True
            misplaced_seen = missing_seen = False
            zero_seen = True
        elif resync_now:
            offset, unsynchronized = command.offset, False
            expected = (command.marker_time + command.period) & TIME_MASK
            moved = True
            catching_up = True
            misplaced_seen = missing_seen = False
            toggle = not toggle
        elif catching_up:
            # One step in every second cycle, as the distance is a cycle old
            if was_moved:
                pass
            elif late and since >= 2:
                expected = (expected + period) & TIME_MASK
                moved = True
            else:
                catching_up = False
        else:
            if good:
                expected = (expected + period) & TIME_MASK
                moved = True
            if misplaced or missing:
                unsynchronized = True
            misplaced_seen |= misplaced
            missing_seen |= missing
        period = next_period
        number, marker_time, errors = next_number, next_marker_time, next_errors

        # Time base: measure and classify the pulse
        level = (tick - 1) in high
        zero = marker = invalid = False
        if not level and previous and measuring:
            pulse_time = pulse_start
            if ZERO_MIN <= width <= ZERO_MAX:
                zero = True
            elif MARKER_MIN <= width <= MARKER_MAX:
                marker = True
            else:
                invalid = True
        if level and not previous:
            measuring, width, pulse_start = True, 1, (tick - 1) & TIME_MASK
        elif level and width != WIDTH_LIMIT:
            width += 1
        if not level and previous:
            measuring = False
        previous = level
    return changes


def state_at(changes, tick):
    """State of an epoch in the cycle with local time tick."""
    current = changes[0][1]
    for start, state in changes:
        if start > tick:
            break
        current = state
    return current


def apply_sync(records, changes, build_ticks):
    """Set the timestamp and the unsynchronized flag of chain records.

    records is an array of chain.RECORD_DTYPE, and build_ticks holds for each
    record the tick of the sync state that its energy stage took."""
    for index, built in enumerate(build_ticks):
        state = state_at(changes, int(built))
        tag = int(records["tag"][index])
        back = tag * 1024 - int(records["time"][index])
        records["timestamp"][index] = ((tag - state.offset) & TIME_MASK) * 1024 - back
        records["flags"][index] = (int(records["flags"][index]) & ~4) | (int(state.unsynchronized) << 2)
    return records


def record_timing(changes, build_ticks, tags):
    """Timestamp base and flag of records built in the given cycles.

    A record takes the offset and flag that reach proc_clk when it is built,
    so its timestamp is tag - offset at the build tick, less the crossing lag."""
    result = []
    for built, tag in zip(build_ticks, tags):
        state = state_at(changes, built)
        result.append(((tag - state.offset) & TIME_MASK, state.unsynchronized))
    return result


# Curated set for the unit testbench

PERIOD = 1000


def markers(first, count, period=PERIOD, width=4, skip=()):
    return [(first + k * period, width) for k in range(count) if k not in skip]


def curated():
    epochs = []

    # Reset released in the cycle before a marker, markers without zeroing,
    # then zeroing and checked markers, a misplaced and a missing marker, an
    # invalid pulse inside and outside the window, markers one tick early
    # and late, and global-time writes
    pulses = [(0, 4)] + markers(1000, 2)
    commands = [Command(2, PERIOD)]
    zero = 3000
    pulses.append((zero, 16))
    pulses += markers(zero + PERIOD, 5)
    pulses.append((zero + 6 * PERIOD + 2, 4))
    pulses += markers(zero + 7 * PERIOD, 2)
    pulses += [(11200, 16)] + markers(12200, 1, width=2) + [(12200 + PERIOD - 2, 5)]

    zero = 14000
    pulses.append((zero, 16))
    pulses += markers(zero + PERIOD, 3, skip=(2,))
    pulses.append((zero + 4 * PERIOD + 500, 9))

    zero = 18000
    pulses.append((zero, 14))
    pulses += markers(zero + PERIOD, 2)
    pulses.append((zero + 3 * PERIOD, 1))
    pulses += markers(zero + 4 * PERIOD, 2)

    zero = 25000
    pulses.append((zero, 20))
    pulses += [(zero + PERIOD - 1, 2), (zero + 2 * PERIOD + 1, 7), (zero + 3 * PERIOD, 3),
               (zero + 4 * PERIOD - 1, 5), (zero + 5 * PERIOD + 3, 4)]
    pulses += markers(zero + 6 * PERIOD, 3)

    # Marker 33000 numbered, then a global time written for it
    commands.append(resync_command(33400, PERIOD, 33000, 7 * 10**9))
    pulses += markers(zero + 9 * PERIOD, 3)
    pulses.append((zero + 12 * PERIOD + 1, 4))
    pulses += markers(zero + 13 * PERIOD, 2, width=6)

    # Global time for a marker many periods back, then a period change
    commands.append(resync_command(39500, PERIOD, 36000, 5 * PERIOD))
    pulses += markers(zero + 15 * PERIOD, 2)
    commands.append(Command(41100, 1500))
    pulses += [(zero + 17 * PERIOD, 4), (zero + 17 * PERIOD + 1500, 4),
               (zero + 17 * PERIOD + 3000 + 1, 4)]

    # A zeroing pulse and a global-time write meeting in one cycle
    zero = 48000
    pulses.append((zero, 16))
    commands.append(resync_command(zero + 16 + 2, 1500, 45001, 0))
    pulses += markers(49501, 2, period=1500)
    epochs.append(Epoch(10, 53000, pulses, commands))

    # A pulse high when the reset ends, zeroing with a short period, and a
    # pulse that stays high over the expected marker
    pulses = [(-3, 10)]
    commands = [Command(2, 40)]
    zero = 500
    pulses.append((zero, 18))
    pulses += markers(zero + 40, 6, period=40)
    pulses.append((zero + 7 * 40, 40))
    zero = 1000
    pulses.append((zero, 12))
    pulses += markers(zero + 40, 4, period=40)
    epochs.append(Epoch(7, 2000, pulses, commands))
    return epochs


def corrupt(epochs, kind):
    """A copy of the stimulus or of the expected states made wrong on purpose."""
    epochs = [replace(epoch, pulses=list(epoch.pulses), commands=list(epoch.commands))
              for epoch in epochs]
    first = epochs[0]
    if kind == "marker":
        # Move one checked marker by two ticks in the stimulus only
        index = first.pulses.index((4000, 4))
        first.pulses[index] = (4002, 4)
    elif kind == "missing":
        # Leave out one checked marker in the stimulus only
        first.pulses.remove((5000, 4))
    elif kind == "resync":
        # Write a different global time than the expected states assume
        index = next(i for i, command in enumerate(first.commands) if command.resync)
        command = first.commands[index]
        first.commands[index] = replace(command, offset=(command.offset + 1) & TIME_MASK)
    else:
        raise ValueError(f"unknown fault {kind}")
    return epochs


def hexfield(value, digits):
    return f"{value:0{digits}x}"


def write_vectors(out, epochs, expected_epochs=None, note="curated set"):
    """Stimulus from epochs, expected states from expected_epochs."""
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    header = f"# Generated by model/sync.py ({note}). Do not edit.\n"
    lines = [header]
    for epoch in epochs:
        lines.append(f"EPOCH {epoch.reset_cycles} {epoch.ticks}\n")
        for start, width in sorted(epoch.pulses):
            lines.append(f"PULSE {start} {width}\n")
        for command in sorted(epoch.commands, key=lambda command: command.tick):
            lines.append(f"COMMAND {command.tick} {hexfield(command.period, 6)} {int(command.resync)} "
                         f"{hexfield(command.offset, 12)} {hexfield(command.marker_time, 12)}\n")
    lines.append("END\n")
    (out / "stimulus.txt").write_text("".join(lines))

    lines = [header]
    for epoch in expected_epochs or epochs:
        lines.append("EPOCH\n")
        for tick, state in run_epoch(epoch):
            lines.append(f"STATE {tick} {hexfield(state.offset, 12)} {int(state.unsynchronized)} "
                         f"{hexfield(state.marker_number, 8)} {hexfield(state.marker_time, 12)} "
                         f"{state.status:x} {hexfield(state.errors, 8)} {int(state.toggle)}\n")
    lines.append("END\n")
    (out / "expected.txt").write_text("".join(lines))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Sync check vectors for the unit testbench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", choices=("marker", "missing", "resync"),
                        help="write a stimulus that the expected states do not match")
    arguments = parser.parse_args(argv)
    epochs = curated()
    if arguments.corrupt:
        write_vectors(arguments.out, corrupt(epochs, arguments.corrupt), epochs,
                      note=f"curated set, planted fault {arguments.corrupt}")
    else:
        write_vectors(arguments.out, epochs)
    for index, epoch in enumerate(epochs):
        changes = run_epoch(epoch)
        final = changes[-1][1]
        print(f"sync model: epoch {index}: {epoch.ticks} ticks, {len(changes)} state changes, "
              f"{final.marker_number} markers, {final.errors} errors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
