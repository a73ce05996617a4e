# Run the model on synthetic events
import argparse
import sys
import time

from model import chain, synth
from model import network as net


def add_arguments(parser):
    parser.add_argument("--duration-us", type=float, default=100.0)
    parser.add_argument("--rate", type=float, default=1.15e6,
                        help="interactions per second per block")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--start-tag", type=int, default=0)
    parser.add_argument("--edge-fraction", type=float, default=0.0)
    parser.add_argument("--spectrum", type=synth.parse_spectrum,
                        help="shares of photopeak, Compton and low-energy interactions "
                             "(default 0.85,0.11,0.04)")
    parser.add_argument("--coarse-low", type=int, default=chain.COARSE_WINDOW[0])
    parser.add_argument("--coarse-high", type=int, default=chain.COARSE_WINDOW[1])
    parser.add_argument("--fine-low", type=int)
    parser.add_argument("--fine-high", type=int)
    parser.add_argument("--admit-limit", type=int)
    parser.add_argument("--offset", type=int, default=0)
    parser.add_argument("--unsynchronized", action="store_true")
    parser.add_argument("--weights", help="fixed-point weight file")
    parser.add_argument("--active-set", type=int, default=1, choices=(0, 1))
    parser.add_argument("--calibration", action="store_true",
                        help="calibration mode, records with their integrals")


def config_from(arguments):
    changes = {"coarse_low": arguments.coarse_low, "coarse_high": arguments.coarse_high}
    for name in ("fine_low", "fine_high", "admit_limit"):
        value = getattr(arguments, name)
        if value is not None:
            changes[name] = value
    return chain.default_config(**changes)


def network_from(arguments):
    if arguments.weights:
        return net.load_weights(arguments.weights), arguments.weights
    return chain.default_network()


def simulate(arguments, log=print, energy_map=None):
    config = config_from(arguments)
    network, source = network_from(arguments)
    log(f"weights: {source}")

    # Generate both blocks
    begin = time.time()
    streams = synth.generate(arguments.seed, arguments.duration_us, arguments.rate,
                             arguments.start_tag, arguments.edge_fraction,
                             arguments.spectrum)
    log(f"generated {arguments.duration_us:g} us of two blocks, "
        f"{len(streams[0].events)} + {len(streams[1].events)} interactions, "
        f"{time.time() - begin:.1f} s")

    # Run the chain and the merge
    begin = time.time()
    results, merged = chain.run(streams, config, (network, network), energy_map,
                                active_set=arguments.active_set, offset=arguments.offset,
                                unsynchronized=arguments.unsynchronized,
                                calibration=arguments.calibration)
    log(f"ran the chain, {time.time() - begin:.1f} s")
    return config, network, streams, results, merged


def report(results, merged, duration_us, log=print):
    width = max(len(name) for name in chain.COUNTER_NAMES)
    log(f"{'counter':<{width}}  {'block A':>9}  {'block B':>9}")
    for name in chain.COUNTER_NAMES:
        log(f"{name:<{width}}  {results[0].counters[name]:>9}  {results[1].counters[name]:>9}")
    for result in results:
        counters = result.counters
        drops = sum(counters[name] for name in chain.COUNTER_NAMES[3:])
        log(f"identity block {'AB'[result.block]}: {counters['triggers']} triggers = "
            f"{counters['records']} records + {counters['pileups']} pileups + {drops} drops, ok")
    seconds = duration_us * 1e-6
    log(f"merged records: {len(merged)}")
    for result in results:
        counters = result.counters
        log(f"block {'AB'[result.block]}: {counters['triggers'] / seconds:,.0f} triggers/s, "
            f"{(counters['records'] + counters['drops_queue'] + counters['drops_fine']) / seconds:,.0f}"
            " clean events/s inside the coarse window")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.run")
    add_arguments(parser)
    arguments = parser.parse_args(argv)
    try:
        _, _, _, results, merged = simulate(arguments)
    except chain.IdentityError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    report(results, merged, arguments.duration_us)
    return 0


if __name__ == "__main__":
    sys.exit(main())
