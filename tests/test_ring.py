# Record ring model tests
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from model import ring


def test_frames_close_on_flush_time_or_when_full():
    times = np.array([0.0, 1.0, 4.9, 5.1] + [10.2 + 0.01 * i for i in range(61)] + [20.0])
    frames = ring.make_frames(times)
    assert [len(f.records) for f in frames] == [3, 1, 61, 1]
    assert frames[0].close_us == 5.0
    assert frames[2].close_us == times[64]


def test_no_pause_sends_every_frame_directly():
    rng = np.random.default_rng(1)
    times = ring.poisson_times(rng, 800_000, 0.002)
    result = ring.simulate(ring.make_frames(times), [])
    assert ring.check(result, len(times)) == []
    assert all(f.route == "bypass" for f in result.frames)


def test_pause_keeps_order_and_drains_within_the_bound():
    rng = np.random.default_rng(2)
    times = ring.poisson_times(rng, 800_000, 0.008)
    result = ring.simulate(ring.make_frames(times), [(1000.0, 3000.0)])
    assert ring.check(result, len(times)) == []
    assert result.peak_stored > 100
    assert 0.0 < result.drain_us[0] <= ring.drain_factor(800_000) * 2000.0
    ring_frames = [f for f in result.frames if f.route == "ring"]
    assert all(f.start_us >= 3000.0 for f in ring_frames)


def test_full_ring_drops_whole_frames_and_counts_them():
    rng = np.random.default_rng(3)
    times = ring.poisson_times(rng, 800_000, 0.004)
    result = ring.simulate(ring.make_frames(times), [(500.0, 1500.0)], ring_frames=8)
    assert ring.check(result, len(times)) == []
    assert result.peak_stored == 8 and result.dropped > 0


def test_check_sees_a_record_out_of_order():
    rng = np.random.default_rng(4)
    times = ring.poisson_times(rng, 800_000, 0.001)
    result = ring.simulate(ring.make_frames(times), [])
    result.frames[0].records, result.frames[1].records = result.frames[1].records, result.frames[0].records
    assert "records leave out of time order" in ring.check(result, len(times))


def test_drain_factor_at_the_full_record_rate():
    assert abs(ring.live_wire_fraction(800_000) - 0.2336) < 1e-6
    assert abs(ring.drain_factor(800_000) - 0.305) < 0.001
