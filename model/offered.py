# Clean events that a stimulus offers to the network
import argparse
import sys
from dataclasses import dataclass

import numpy as np

from model import chain, synth
from model import stimulus as top_stimulus

NETWORK_RATE = 400_000.0
START_TAG = 1000


def log(message):
    print(message, flush=True)


@dataclass
class Offer:
    triggers: int = 0
    pileups: int = 0
    clean: int = 0
    inside: int = 0
    admitted: int = 0
    seconds: float = 0.0
    arrival_seconds: float = 0.0

    def add(self, other):
        for name in self.__dataclass_fields__:
            setattr(self, name, getattr(self, name) + getattr(other, name))

    def rate(self, name, over_arrivals=False):
        return getattr(self, name) / (self.arrival_seconds if over_arrivals else self.seconds)


def offer_of_stream(seed, duration_us, rate, spectrum=None, config=None):
    # Front end, coarse window and admission of both blocks, without the network
    config = config or chain.default_config(coarse_low=chain.COARSE_WINDOW[0],
                                            coarse_high=chain.COARSE_WINDOW[1])
    streams = synth.generate(seed, duration_us, rate, START_TAG, 0.0, spectrum)
    arrival_us = duration_us - synth.QUIET_HEAD_US - synth.QUIET_TAIL_US
    offers = []
    for stream in streams:
        front = chain.run_frontend(stream.samples, stream.tags, config)
        inside = chain.coarse_pass(front.events["energy"], config)
        admitted, _, _ = chain.admit(front.events["tag"][inside], config.admit_limit)
        offers.append(Offer(front.triggers, front.pileups, len(front.events), int(inside.sum()),
                            int(admitted.sum()), duration_us * 1e-6, arrival_us * 1e-6))
    return offers


def offer_of_runs(seeds, duration_us, rate, spectrum=None, report=None):
    totals = [Offer(), Offer()]
    for seed in seeds:
        offers = offer_of_stream(seed, duration_us, rate, spectrum)
        for total, offer in zip(totals, offers):
            total.add(offer)
        if report:
            report(f"seed {seed}: " + ", ".join(
                f"block {'AB'[block]} {offer.triggers} triggers, {offer.inside} clean inside"
                for block, offer in enumerate(offers)))
    return totals


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.offered")
    parser.add_argument("--runs", type=int, default=8)
    parser.add_argument("--duration-us", type=float, default=1250.0)
    parser.add_argument("--first-seed", type=int, default=top_stimulus.LONG_FIRST_SEED)
    parser.add_argument("--rate", type=float, default=top_stimulus.LONG_RATE)
    parser.add_argument("--spectrum", default=top_stimulus.LONG_SPECTRUM)
    parser.add_argument("--minimum", type=float, default=NETWORK_RATE,
                        help="clean events per second per block that the stimulus must offer")
    arguments = parser.parse_args(argv)
    spectrum = synth.parse_spectrum(arguments.spectrum)
    seeds = range(arguments.first_seed, arguments.first_seed + arguments.runs)
    log(f"{arguments.runs} streams of {arguments.duration_us:g} us from seed "
        f"{arguments.first_seed}, {arguments.rate:g} interactions/s, spectrum {arguments.spectrum}")
    totals = offer_of_runs(seeds, arguments.duration_us, arguments.rate, spectrum, log)

    # Rates over the whole stream, and over the part that holds arrivals
    short = False
    for block, total in enumerate(totals):
        log(f"block {'AB'[block]}: {total.rate('triggers'):,.0f} triggers/s, "
            f"{total.rate('clean'):,.0f} clean/s, {total.rate('inside'):,.0f} clean inside the "
            f"coarse window/s ({total.rate('inside', True):,.0f}/s over the arrivals), "
            f"{total.rate('admitted'):,.0f} admitted/s")
        short = short or total.rate("inside") < arguments.minimum
    log(f"offered rate {'below' if short else 'at least'} {arguments.minimum:,.0f}/s per block")
    return 1 if short else 0


if __name__ == "__main__":
    sys.exit(main())
