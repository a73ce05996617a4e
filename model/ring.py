# Outbound path with the record ring, frame by frame
from dataclasses import dataclass, field

import numpy as np

LINK_BYTES_PER_US = 125.0
# Preamble and SFD, MAC header, FCS and inter-frame gap around the payload
WIRE_BYTES = 8 + 14 + 4 + 12
PAYLOAD_MIN = 46
PAYLOAD_HEADER = 12
FLUSH_US = 5.0
RECORD_BYTES = 24
CALIBRATION_BYTES = 64
FRAME_RECORDS = 61
CALIBRATION_FRAME_RECORDS = 23


@dataclass
class Frame:
    close_us: float
    records: np.ndarray
    route: str = ""
    start_us: float = -1.0
    end_us: float = -1.0
    running_count: int = -1


@dataclass
class Result:
    frames: list
    drain_us: list = field(default_factory=list)
    peak_stored: int = 0
    dropped: int = 0

    def sent_records(self):
        return np.concatenate([f.records for f in self.frames if f.route != "drop"] or [np.zeros(0, int)])


def wire_us(records, record_bytes):
    payload = PAYLOAD_HEADER + records * record_bytes
    return (max(payload, PAYLOAD_MIN) + WIRE_BYTES) / LINK_BYTES_PER_US


def make_frames(times_us, flush_us=FLUSH_US, frame_records=FRAME_RECORDS):
    # A frame opens with its first record and closes when full or flush_us later
    frames = []
    index = 0
    count = len(times_us)
    while index < count:
        opened = times_us[index]
        last = index
        while (last + 1 < count and last + 1 - index < frame_records
               and times_us[last + 1] < opened + flush_us):
            last += 1
        full = last + 1 - index == frame_records
        close = times_us[last] if full else opened + flush_us
        frames.append(Frame(close, np.arange(index, last + 1)))
        index = last + 1
    return frames


def paused_at(pauses, t):
    return any(start <= t < end for start, end in pauses)


def pause_end_after(pauses, t):
    # Time at which a pause covering t ends, or t when the link is free
    for start, end in pauses:
        if start <= t < end:
            return end
    return t


def simulate(frames, pauses, ring_frames=None, record_bytes=RECORD_BYTES):
    # Route every frame when it closes: to the MAC while the link is not
    # paused and the ring is empty, else to the ring, or a drop when the
    # ring holds ring_frames. The MAC serves frames in closing order and
    # finishes a frame in progress when a pause begins.
    result = Result(frames)
    mac_free = 0.0
    running = 0
    ring = []
    queue = []
    pause_ends = sorted(end for _, end in pauses)

    def start_waiting(until):
        nonlocal mac_free, running
        while queue:
            frame = queue[0]
            begin = max(mac_free, frame.close_us)
            begin = pause_end_after(pauses, begin)
            if begin > until:
                return
            queue.pop(0)
            frame.start_us = begin
            frame.end_us = begin + wire_us(len(frame.records), record_bytes)
            frame.running_count = running
            running += len(frame.records)
            mac_free = frame.end_us
            if frame.route == "ring":
                ring.remove(frame)
                ended = [end for end in pause_ends if end <= begin]
                if not ring and ended:
                    result.drain_us.append(begin - ended[-1])

    for frame in frames:
        start_waiting(frame.close_us)
        to_ring = paused_at(pauses, frame.close_us) or bool(ring)
        if not to_ring:
            frame.route = "bypass"
            queue.append(frame)
        elif ring_frames is not None and len(ring) >= ring_frames:
            frame.route = "drop"
            result.dropped += len(frame.records)
        else:
            frame.route = "ring"
            ring.append(frame)
            queue.append(frame)
            result.peak_stored = max(result.peak_stored, len(ring))
    start_waiting(float("inf"))
    return result


def check(result, record_count):
    # Time order, and every record sent once or dropped once
    problems = []
    sent = [f for f in result.frames if f.route != "drop"]
    starts = [f.start_us for f in sent]
    if any(b < a for a, b in zip(starts, starts[1:])):
        problems.append("frames start out of order")
    records = result.sent_records()
    if len(records) and np.any(np.diff(records) <= 0):
        problems.append("records leave out of time order")
    if len(records) + result.dropped != record_count:
        problems.append(f"{len(records)} sent and {result.dropped} dropped of {record_count}")
    running = 0
    for frame in sent:
        if frame.running_count != running:
            problems.append("running count skips")
            break
        running += len(frame.records)
    return problems


def poisson_times(rng, rate, seconds):
    count = rng.poisson(rate * seconds)
    return np.sort(rng.uniform(0.0, seconds * 1e6, count))


def live_wire_fraction(record_rate, record_bytes=RECORD_BYTES, flush_us=FLUSH_US):
    # Wire share of records arriving without a pause: record bytes plus one
    # frame overhead per flush time
    frames_per_s = min(record_rate, 1e6 / flush_us)
    bytes_per_s = record_rate * record_bytes + frames_per_s * (WIRE_BYTES + PAYLOAD_HEADER)
    return bytes_per_s / (LINK_BYTES_PER_US * 1e6)


def drain_factor(record_rate, record_bytes=RECORD_BYTES):
    # A pause of P drains in P * live / (link - live)
    live = live_wire_fraction(record_rate, record_bytes)
    return live / (1.0 - live)
