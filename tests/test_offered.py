# Offered rate of the long stimulus
import re
from pathlib import Path

from model import offered, stimulus, synth

MAKEFILE = Path(__file__).resolve().parents[1] / "tb" / "top" / "Makefile.inc"


def make_default(name):
    found = re.search(rf"^{name}\s*\?=\s*(\S+)", MAKEFILE.read_text(), re.MULTILINE)
    assert found, f"{name} has no default in {MAKEFILE}"
    return float(found.group(1))


def check_offer(seeds, duration_us):
    spectrum = synth.parse_spectrum(stimulus.LONG_SPECTRUM)
    totals = offered.offer_of_runs(seeds, duration_us, stimulus.LONG_RATE, spectrum, print)
    for block, total in enumerate(totals):
        print(f"block {'AB'[block]}: {total.rate('triggers'):,.0f} triggers/s, "
              f"{total.rate('inside'):,.0f} offered/s, {total.rate('admitted'):,.0f} admitted/s")
        assert total.rate("inside") >= offered.NETWORK_RATE
        assert 0.95e6 < total.rate("triggers") < 1.05e6


def test_long_runs_offer_the_network_rate():
    # The streams of make long with its defaults
    runs = int(make_default("LONG_RUNS"))
    check_offer(stimulus.long_seeds(runs), make_default("LONG_US"))


def test_paused_run_offers_the_network_rate():
    # The stream of make long-pauses with its defaults
    duration = stimulus.paused_stream_us(int(make_default("LONG_PAUSES")),
                                         make_default("LONG_PAUSE_US"))
    check_offer([stimulus.LONG_PAUSED_SEED], duration)
