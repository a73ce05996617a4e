# Register map and memory images
import re
from pathlib import Path

import numpy as np
import pytest

from model import chain, regmap

INTERFACE = Path(__file__).resolve().parents[1] / "doc" / "interface.rst"


def list_table(text, heading):
    # Rows of the first list-table under a section heading
    start = text.index(f"\n{heading}\n")
    body = text[start:]
    table = body.index(".. list-table::")
    rows = []
    for line in body[table:].splitlines()[1:]:
        if line.startswith("   * -"):
            rows.append([line[6:].strip()])
        elif line.startswith("     -"):
            rows[-1].append(line[6:].strip())
        elif line.strip() == "" or line.startswith("   :"):
            continue
        else:
            break
    return rows[1:]


def reset_value(text):
    if re.fullmatch(r"0x[0-9A-Fa-f]+|\d+", text):
        return int(text, 0)
    return None


def test_global_registers_follow_the_interface_document():
    rows = list_table(INTERFACE.read_text(), "Global registers")
    expected = []
    for address, name, access, reset, _ in rows:
        if "-" in address:
            first, last = (int(part, 16) for part in address.split("-"))
            stem = name.split("[")[0]
            expected += [(first + c, f"{stem}{c}", access, reset_value(reset))
                         for c in range(last - first + 1)]
        else:
            expected.append((int(address, 16), name, access, reset_value(reset)))
    actual = [(r.address, r.name, r.access, r.reset) for r in regmap.GLOBAL_REGISTERS]
    assert actual == expected


def test_block_registers_follow_the_interface_document():
    rows = list_table(INTERFACE.read_text(), "Block registers")
    expected = []
    for offset, name, access, reset, _ in rows:
        if name.startswith("GAIN["):
            first, last = (int(part, 16) for part in offset.split("-"))
            expected += [(first + c, f"GAIN{c}", access, reset_value(reset))
                         for c in range(last - first + 1)]
        else:
            expected.append((int(offset, 16), name, access, reset_value(reset)))
    actual = [(r.address, r.name, r.access, r.reset) for r in regmap.BLOCK_REGISTERS]
    assert actual == expected


def test_block_bases_and_windows():
    text = INTERFACE.read_text()
    assert "Block A's registers start at 0x1000 and block B's at 0x1400" in text
    assert "``0x100000 + 0x10000 * block``" in text
    assert regmap.address("GAIN15", 1) == 0x142F
    assert regmap.memory_base(1) == 0x110000


def placed_matrices(fields, weight_set, network):
    # Read the weights back through the lane placement
    matrices = [np.zeros_like(w) for w in network.weights]
    for layer, memory, lane_field, j, i, word in regmap.weight_placement(
            network.weights[3].shape[0]):
        value = fields[weight_set, memory, word, lane_field]
        if j < matrices[layer].shape[0]:
            matrices[layer][j, i] = value
        else:
            assert value == 0
    return matrices


@pytest.mark.parametrize("weight_set, block", [(0, 0), (1, 1)])
def test_weight_image_round_trip(weight_set, block):
    network = chain.random_network(21)
    writes = regmap.weight_image(network, weight_set, block)
    addresses = [target for target, _ in writes]
    assert len(addresses) == len(set(addresses))
    assert all(0 <= value < 2**32 for _, value in writes)
    fields, biases, shifts = regmap.decode_weight_image(writes, block)
    for got, want in zip(placed_matrices(fields, weight_set, network), network.weights):
        assert np.array_equal(got, want)
    for layer, offset in enumerate(regmap.BIAS_OFFSETS):
        count = len(network.biases[layer])
        assert np.array_equal(biases[weight_set, offset:offset + count], network.biases[layer])
    assert shifts == {weight_set: list(network.shifts)}
    other = 1 - weight_set
    assert not fields[other].any() and not biases[other].any()


def test_weight_layout_examples():
    network = chain.random_network(22)
    fields, used = regmap.weight_memories(network)
    w1, w2, w3, w4 = network.weights

    # Layer 1: lane 9 is memory 2 field 1, output 9 + 10 k, word 16 k + i
    assert fields[2, 16 * 11 + 5, 1] == w1[9 + 10 * 11, 5]
    assert fields[2, 16 * 12 + 5, 1] == 0
    assert not fields[2, :, 2:].any()

    # Layer 2: lane 8 r + q, output r + 5 k, input 16 q + m
    r, q, k, m = 4, 7, 11, 15
    lane = 8 * r + q
    assert fields[3 + lane // 4, 16 * k + m, lane % 4] == w2[r + 5 * k, 16 * q + m]
    assert fields[3 + lane // 4, 16 * 12 + m, lane % 4] == 0

    # Layers 3 and 4
    assert fields[15, 64 * 2 + 63, 2] == 0
    assert fields[15, 64 * 1 + 63, 2] == w3[10 + 11, 63]
    assert fields[16, 32 * 2 + 31, 0] == w4[2, 31]
    assert used.sum() == 3 * 208 + 10 * 208 + 3 * 192 + 96


def test_shift_word_and_map_image():
    assert regmap.pack_shifts([1, 15, 7, 3]) == 0x37F1
    with pytest.raises(ValueError):
        regmap.pack_shifts([16, 1, 1, 1])
    writes = regmap.map_image(np.arange(1024), block=1)
    assert writes[0] == (0x118000, 0) and writes[-1] == (0x1183FF, 1023)
    with pytest.raises(ValueError):
        regmap.map_image(np.full(1024, 0x10000))
