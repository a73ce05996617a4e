# Synthetic detector waveforms
from dataclasses import dataclass
from functools import lru_cache

import numpy as np

from model import light

CHANNELS = 16
SAMPLE_PERIOD_NS = 20.0
TICK_NS = 10.0
TICKS_PER_SAMPLE = 2
ADC_MAX = 4095

# Pulse and front-end electronics (assumed)
SCINTILLATION_DECAY_NS = 40.0
SHAPING_TIME_NS = 20.0
PULSE_SAMPLES = 32
PEAK_CODES_511_CENTRE = 2000.0
BASELINE_CODES = 200.0
BASELINE_SPREAD_CODES = 10.0
NOISE_RMS_CODES = 1.5
WANDER_CODES = 2.0
WANDER_HZ = (1e3, 5e3)

# Energy spectrum (assumed)
PHOTOPEAK_KEV = 511.0
PHOTOPEAK_FWHM = 0.08
LOW_ENERGY_KEV = (20.0, 100.0)
SPECTRUM = {"photopeak": 0.85, "compton": 0.11, "low": 0.04}

# Keep the first and last stretch of a stream free of arrivals
QUIET_HEAD_US = 0.5
QUIET_TAIL_US = 2.0

# Band next to a side face used for edge events
EDGE_BAND_MM = 1.5

EVENT_DTYPE = np.dtype([("time", "f8"), ("x", "f8"), ("y", "f8"),
                        ("z", "f8"), ("energy", "f8")])


@dataclass
class BlockStream:
    samples: np.ndarray
    tags: np.ndarray
    events: np.ndarray


def _raw_pulse(t_ns):
    # Exponential light pulse through a charge amplifier and CR-RC shaper
    t = np.maximum(np.asarray(t_ns, dtype=float), 0.0)
    a = 1.0 / SCINTILLATION_DECAY_NS
    c = 1.0 / SHAPING_TIME_NS - a
    return np.exp(-a * t) * (1.0 - (1.0 + c * t) * np.exp(-c * t))


@lru_cache(maxsize=None)
def _pulse_peak():
    return float(np.max(_raw_pulse(np.linspace(0.0, 10 * SCINTILLATION_DECAY_NS, 200001))))


def pulse_shape(t_ns):
    return _raw_pulse(t_ns) / _pulse_peak()


@lru_cache(maxsize=None)
def codes_per_photoelectron():
    centre = light.expected_channels([0.0], [0.0], [light.CRYSTAL_THICKNESS_MM / 2],
                                     PHOTOPEAK_KEV)
    return PEAK_CODES_511_CENTRE / float(np.max(centre))


def compton_energies(rng, n):
    # Klein-Nishina recoil spectrum of a 511 keV photon (epsilon = 1), by
    # rejection on s = T / 511 keV up to the Compton edge at 2/3
    def density(s):
        return 2.0 + s * s / (1.0 - s) ** 2 + s * (s - 2.0) / (1.0 - s)

    bound = density(2.0 / 3.0) * 1.01
    out = np.empty(0)
    while out.size < n:
        s = rng.uniform(0.0, 2.0 / 3.0, 2 * (n - out.size) + 16)
        keep = rng.uniform(0.0, bound, s.size) < density(s)
        out = np.concatenate([out, s[keep]])
    return out[:n] * PHOTOPEAK_KEV


def parse_spectrum(text):
    # Shares of photopeak, Compton and low-energy interactions, "0.85,0.11,0.04"
    shares = [float(word) for word in text.split(",")]
    if len(shares) != 3 or min(shares) < 0 or abs(sum(shares) - 1.0) > 1e-6:
        raise ValueError(f"spectrum '{text}' is not three shares that add up to 1")
    return dict(zip(("photopeak", "compton", "low"), shares))


def sample_energies(rng, n, spectrum=None):
    spectrum = SPECTRUM if spectrum is None else spectrum
    names = ("photopeak", "compton", "low")
    weights = np.array([spectrum[name] for name in names], dtype=float)
    kind = rng.choice(3, size=n, p=weights / weights.sum())

    sigma = PHOTOPEAK_FWHM / 2.3548
    energy = PHOTOPEAK_KEV * (1.0 + sigma * rng.standard_normal(n))
    compton = kind == 1
    energy[compton] = compton_energies(rng, int(compton.sum()))
    low = kind == 2
    energy[low] = rng.uniform(*LOW_ENERGY_KEV, int(low.sum()))
    return np.maximum(energy, 1.0)


def move_to_edge(rng, x, y, fraction):
    # Put a share of the interactions into the band next to a random side face
    half = light.CRYSTAL_SIZE_MM / 2
    chosen = rng.random(x.size) < fraction
    face = rng.integers(0, 4, x.size)
    depth = rng.uniform(0.0, EDGE_BAND_MM, x.size)
    x = x.copy()
    y = y.copy()
    x[chosen & (face == 0)] = (-half + depth)[chosen & (face == 0)]
    x[chosen & (face == 1)] = (half - depth)[chosen & (face == 1)]
    y[chosen & (face == 2)] = (-half + depth)[chosen & (face == 2)]
    y[chosen & (face == 3)] = (half - depth)[chosen & (face == 3)]
    return x, y


def ramp_shape(rise_ns):
    # Linear rise, then the scintillation decay
    def shape(t_ns):
        t = np.asarray(t_ns, dtype=float)
        rising = np.clip(t / rise_ns, 0.0, 1.0)
        falling = np.exp(-np.maximum(t - rise_ns, 0.0) / SCINTILLATION_DECAY_NS)
        return np.where(t < 0, 0.0, np.where(t < rise_ns, rising, falling))
    return shape


def spike_shape(t_ns):
    t = np.asarray(t_ns, dtype=float)
    return ((t >= 0) & (t < SAMPLE_PERIOD_NS)).astype(float)


def generate_block(rng, duration_us, rate, start_tag=0, edge_fraction=0.0,
                   spectrum=None, active_until_us=None, extra_pulses=()):
    if start_tag % 2:
        raise ValueError("conversions fall on even ticks")
    count = int(round(duration_us * 1e3 / SAMPLE_PERIOD_NS))
    tags = start_tag + TICKS_PER_SAMPLE * np.arange(count, dtype=np.int64)

    # Draw Poisson arrivals inside the active stretch
    first_ns = QUIET_HEAD_US * 1e3
    last_ns = (duration_us - QUIET_TAIL_US) * 1e3
    if active_until_us is not None:
        last_ns = min(last_ns, active_until_us * 1e3)
    span_ns = max(last_ns - first_ns, 0.0)
    arrivals = rng.poisson(rate * span_ns * 1e-9)
    times_ns = np.sort(rng.uniform(first_ns, first_ns + span_ns, arrivals))

    # Draw interactions and their light
    x, y, z = light.sample_interactions(rng, arrivals)
    if edge_fraction > 0:
        x, y = move_to_edge(rng, x, y, edge_fraction)
    energy = sample_energies(rng, arrivals, spectrum)
    if arrivals:
        photoelectrons = light.sample_channels(rng, x, y, z, energy)
    else:
        photoelectrons = np.zeros((0, CHANNELS))
    amplitude = photoelectrons * codes_per_photoelectron()

    # Add the pulses onto the sample grid
    first_sample = np.ceil(times_ns / SAMPLE_PERIOD_NS).astype(np.int64)
    offsets = np.arange(PULSE_SAMPLES)
    index = first_sample[:, None] + offsets[None, :]
    shape = pulse_shape(index * SAMPLE_PERIOD_NS - times_ns[:, None])
    analog = np.empty((CHANNELS, count))
    flat_index = index.ravel()
    inside = flat_index < count
    for channel in range(CHANNELS):
        weights = (amplitude[:, channel, None] * shape).ravel()
        analog[channel] = np.bincount(flat_index[inside], weights[inside],
                                      minlength=count)[:count]

    # Add hand-made pulses with their own shapes
    sample_times = np.arange(count) * SAMPLE_PERIOD_NS
    for time_ns, amplitudes, shape in extra_pulses:
        analog += np.asarray(amplitudes, dtype=float)[:, None] * shape(sample_times - time_ns)

    # Add baseline, wander and noise, then quantize and saturate
    time_s = sample_times * 1e-9
    level = BASELINE_CODES + rng.uniform(-BASELINE_SPREAD_CODES,
                                         BASELINE_SPREAD_CODES, CHANNELS)
    frequency = rng.uniform(*WANDER_HZ, CHANNELS)
    phase = rng.uniform(0.0, 2 * np.pi, CHANNELS)
    analog += level[:, None]
    analog += WANDER_CODES * np.sin(2 * np.pi * frequency[:, None] * time_s[None, :]
                                    + phase[:, None])
    analog += NOISE_RMS_CODES * rng.standard_normal(analog.shape)
    samples = np.clip(np.floor(analog + 0.5), 0, ADC_MAX).astype(np.int64)

    events = np.empty(arrivals, dtype=EVENT_DTYPE)
    events["time"] = start_tag + times_ns / TICK_NS
    events["x"] = x
    events["y"] = y
    events["z"] = z
    events["energy"] = energy
    return BlockStream(samples, tags, events)


def generate(seed, duration_us, rate, start_tag=0, edge_fraction=0.0,
             spectrum=None, blocks=2, active_until_us=None, extra_pulses=()):
    streams = []
    for child in np.random.SeedSequence(seed).spawn(blocks):
        rng = np.random.default_rng(child)
        streams.append(generate_block(rng, duration_us, rate, start_tag,
                                      edge_fraction, spectrum, active_until_us,
                                      extra_pulses))
    return streams
