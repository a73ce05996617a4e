# Stimulus and expected records for the top-level testbench
import argparse
import sys
from pathlib import Path

import numpy as np

from model import chain, frames, regmap
from model import run as model_run
from model.textfiles import TAG_BITS, TIME_BITS, hexfield, record_line, sample_lines, write

GENERATOR = "model/stimulus.py"
HOST_MAC = "02:00:00:00:00:fe"
BLOCK_WRITE_LIMIT = 256
REQUEST_PAYLOAD_LIMIT = 1400
HOST_TAG = 0x5A17

# Long runs at the full trigger rate. Their spectrum has more photopeak than
# the default one, so that at 1.0 x 10^6 triggers per second more than
# 400,000 clean events per second fall inside the default coarse window.
LONG_RATE = 1.19e6
LONG_SPECTRUM = "0.96,0.03,0.01"
LONG_FIRST_SEED = 7
LONG_PAUSED_SEED = 31


def long_seeds(runs):
    return [LONG_FIRST_SEED + index for index in range(runs)]


def paused_stream_us(pauses, pause_us):
    # Give each pause its own part of the stream: a tenth before it, then the
    # pause, a drain of up to 0.4 P and 400 us of live records
    return pauses * (1.4 * pause_us + 400.0) / 0.9


def log(message):
    print(message, flush=True)


def varied_map(seed):
    return np.random.default_rng(seed + 300).integers(14000, 19000, regmap.MAP_CELLS)


def setup_operations(config, network, energy_map, weight_set, calibration=False):
    # Settings, the shadow weight set, maps, the commit and acquisition on
    writes = []
    for block in (0, 1):
        writes += regmap.config_writes(config, block)
    for block in (0, 1):
        writes += regmap.weight_image(network, weight_set, block)
    for block in (0, 1):
        writes += regmap.map_image(energy_map, block)
    operations = group_writes(writes)
    operations.append(frames.commit(0b11, 0b11 if weight_set else 0))
    operations.append(frames.write(regmap.address("CONTROL"), 3 if calibration else 1))
    return operations


def group_writes(writes):
    # Merge runs of consecutive addresses into block writes
    operations = []
    run = []
    for target, value in writes:
        if run and (target != run[-1][0] + 1 or len(run) == BLOCK_WRITE_LIMIT):
            operations.append(_flush(run))
            run = []
        run.append((target, value))
    if run:
        operations.append(_flush(run))
    return operations


def _flush(run):
    if len(run) == 1:
        return frames.write(*run[0])
    return frames.block_write(run[0][0], [value for _, value in run])


def requests_from(operations, first_sequence, module_id=1):
    requests = []
    current, size = [], 0
    for operation in operations:
        length = len(frames.encode_operation(operation))
        if current and (size + length > REQUEST_PAYLOAD_LIMIT or len(current) == 255):
            requests.append(current)
            current, size = [], 0
        current.append(operation)
        size += length
    if current:
        requests.append(current)
    # Open with an empty request, the only kind that number 0 may carry
    if first_sequence == 0:
        requests.insert(0, [])
    return [frames.Request((first_sequence + index) & 0xFFFF, ops, module_id, tag=HOST_TAG)
            for index, ops in enumerate(requests)]


def expected_response(request, weight_set):
    results = []
    for operation in request.operations:
        if operation.code == frames.OP_BLOCK_WRITE:
            results.append(frames.Result(operation.code, frames.STATUS_DONE,
                                         count=operation.count))
        elif operation.code == frames.OP_COMMIT:
            results.append(frames.Result(operation.code, frames.STATUS_DONE,
                                         sets=0b11 if weight_set else 0))
        else:
            results.append(frames.Result(operation.code, frames.STATUS_DONE))
    return frames.Response(request.sequence, (request.sequence + 1) & 0xFFFF,
                           frames.REQUEST_EXECUTED, results, request.module_id,
                           tag=request.tag)


def operation_line(operation):
    if operation.code == frames.OP_WRITE:
        return [f"w {operation.address:08x} {operation.value:08x}"]
    if operation.code == frames.OP_BLOCK_WRITE:
        return [f"w {operation.address + index:08x} {value:08x}"
                for index, value in enumerate(operation.values)]
    return [f"c {operation.mask:02x} {operation.target:02x}"]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.stimulus")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--first-sequence", type=int, default=0)
    parser.add_argument("--unit-map", action="store_true")
    model_run.add_arguments(parser)
    parser.set_defaults(fine_low=45000, fine_high=115000)
    arguments = parser.parse_args(argv)
    if arguments.active_set != 1:
        parser.error("the setup writes the shadow set 1 and commits it, so the active set is 1")
    out = arguments.out
    note = (f" (seed {arguments.seed}, {arguments.duration_us:g} us, rate {arguments.rate:g}/s)."
            " Do not edit.")
    energy_map = chain.unit_map() if arguments.unit_map else varied_map(arguments.seed)

    try:
        config, network, streams, results, merged = model_run.simulate(arguments, log,
                                                                      energy_map)
    except chain.IdentityError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    model_run.report(results, merged, arguments.duration_us, log)

    # Samples of both blocks
    for block, stream in enumerate(streams):
        write(out / f"samples_{'ab'[block]}.txt", GENERATOR,
              sample_lines(stream.samples, stream.tags), note)

    # Expected records in merged order, and the counters
    write(out / "records.txt", GENERATOR,
          (f"{int(row['block'])} {hexfield(row['time'], TIME_BITS)} {record_line(row)}"
           for row in merged), note)
    write(out / "counters.txt", GENERATOR,
          (f"{result.block} {regmap.COUNTER_REGISTERS[name]} {result.counters[name]:08x}"
           for result in results for name in chain.COUNTER_NAMES), note)
    write(out / "config.txt", GENERATOR,
          [f"START_TAG {hexfield(arguments.start_tag, TAG_BITS)}",
           f"SAMPLES {len(streams[0].tags):x}",
           f"OFFSET {hexfield(arguments.offset, TAG_BITS)}",
           f"UNSYNCHRONIZED {int(arguments.unsynchronized)}",
           f"ACTIVE_SET {arguments.active_set}",
           f"HOST_MAC {HOST_MAC.replace(':', '')}"], note)

    # Register setup, as operations and as encoded request frames
    operations = setup_operations(config, network, energy_map, arguments.active_set,
                                  arguments.calibration)
    write(out / "setup.txt", GENERATOR,
          (line for operation in operations for line in operation_line(operation)), note)
    module = frames.mac_bytes(regmap.global_register("SOURCE_MAC_HIGH").reset << 32
                              | regmap.global_register("SOURCE_MAC_LOW").reset)
    host = frames.mac_bytes(HOST_MAC)
    module_id = regmap.global_register("MODULE_ID").reset
    requests = requests_from(operations, arguments.first_sequence, module_id)
    write(out / "requests.txt", GENERATOR,
          (frames.encode_request(request, module, host).hex() for request in requests), note)
    write(out / "responses.txt", GENERATOR,
          (frames.encode_response(expected_response(request, arguments.active_set),
                                  host, module).hex()
           for request in requests), note)
    log(f"wrote {len(merged)} records, {len(operations)} setup operations in "
        f"{len(requests)} requests into {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
