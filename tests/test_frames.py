# Frame and record encoding
import zlib

import pytest

from model import frames

# Frame and FCS from the Network Engineering Stack Exchange question
# "Calculate the FCS number from a frame ethernet"
KNOWN_FRAME = bytes.fromhex(
    "0800200a7066" "0800200aac96" "0800" "450000"
    "28a6f500001a067594c05d020184e33d0500150f879ccb7e0127e3ea0150121000df3d0000"
    "202020202020")
KNOWN_FCS = bytes.fromhex("5a05defa")

DESTINATION = frames.mac_bytes("02:11:22:33:44:55")
SOURCE = frames.mac_bytes("02:00:00:00:00:01")


def sample_record(index=0):
    return frames.Record(timestamp=-5 * 1024 - 77 + index, energy=0xABCDEF, flags=0x0B,
                         x=-3200, y=3199, depth=2047, raw_energy=0x123456)


def test_fcs_of_known_frame():
    assert len(KNOWN_FRAME) == 60
    assert frames.fcs(KNOWN_FRAME) == KNOWN_FCS
    assert frames.crc32_bitwise(KNOWN_FRAME).to_bytes(4, "little") == KNOWN_FCS


def test_crc_check_value_and_residue():
    assert frames.crc32_bitwise(b"123456789") == 0xCBF43926
    assert zlib.crc32(KNOWN_FRAME + KNOWN_FCS) == 0x2144DF1C


def test_record_layout():
    data = frames.encode_record(sample_record())
    assert len(data) == 24
    assert int.from_bytes(data[0:8], "big", signed=True) == -5 * 1024 - 77
    assert data[8:11] == bytes.fromhex("abcdef")
    assert data[11] == 0x0B
    assert data[12:14] == (-3200).to_bytes(2, "big", signed=True)
    assert data[18:21] == bytes(3)
    assert data[21:24] == bytes.fromhex("123456")
    assert frames.decode_record(data) == sample_record()


def test_single_record_is_padded():
    frame = frames.encode_record_frame([sample_record()], 7, DESTINATION, SOURCE, 3)
    assert len(frame) == 64
    payload = frame[14:-4]
    assert len(payload) == 46
    assert payload[12 + 24:] == bytes(10)
    decoded = frames.decode_record_frame(frame)
    assert decoded.running_count == 7 and decoded.module_id == 3
    assert decoded.records == [sample_record()]


def test_two_records_need_no_padding():
    frame = frames.encode_record_frame([sample_record(0), sample_record(1)], 0,
                                       DESTINATION, SOURCE)
    assert len(frame) == 14 + 12 + 48 + 4


def test_record_limit_is_61():
    records = [sample_record(index) for index in range(62)]
    full = frames.encode_record_frame(records[:61], 0, DESTINATION, SOURCE)
    assert len(full) == 14 + 12 + 61 * 24 + 4
    assert len(full) + 8 + 12 == 1514
    with pytest.raises(frames.FrameError):
        frames.encode_record_frame(records, 0, DESTINATION, SOURCE)
    with pytest.raises(frames.FrameError):
        frames.encode_record_frame([], 0, DESTINATION, SOURCE)


def test_packing_splits_and_counts():
    records = [sample_record(index) for index in range(123)]
    output, count = frames.pack_records(records, 2**32 - 10, DESTINATION, SOURCE)
    decoded = [frames.decode_record_frame(frame) for frame in output]
    assert [len(frame.records) for frame in decoded] == [61, 61, 1]
    assert [frame.running_count for frame in decoded] == [2**32 - 10, 51, 112]
    assert count == 113
    assert frames.check_running_counts(output, 2**32 - 10) == 0
    assert frames.check_running_counts(output[::2], 2**32 - 10) == 61


def test_decoder_rejects_damage():
    frame = bytearray(frames.encode_record_frame([sample_record()], 0, DESTINATION, SOURCE))
    bad_fcs = bytearray(frame)
    bad_fcs[20] ^= 1
    with pytest.raises(frames.FrameError, match="FCS"):
        frames.decode_record_frame(bytes(bad_fcs))

    # Refresh the FCS after each change so that only the field check can fire
    dirty = bytearray(frame[:-4])
    dirty[-1] = 1
    with pytest.raises(frames.FrameError, match="padding"):
        frames.decode_record_frame(bytes(dirty) + frames.fcs(dirty))
    empty = bytearray(frame[:-4])
    empty[14 + 8:14 + 10] = bytes(2)
    with pytest.raises(frames.FrameError, match="count"):
        frames.decode_record_frame(bytes(empty) + frames.fcs(empty))


def test_register_request_round_trip():
    operations = [frames.read(0x1010), frames.write(0x0002, 1),
                  frames.block_write(0x108000, [1, 2, 0xFFFFFFFF]),
                  frames.block_read(0x1020, 16), frames.commit(0b10, 0b10)]
    request = frames.Request(4711, operations, module_id=9, tag=0xBEEF)
    frame = frames.encode_request(request, SOURCE, DESTINATION)
    decoded, source = frames.decode_request(frame)
    assert source == DESTINATION
    assert decoded == request
    payload = frame[14:-4]
    assert payload[0] == 0x20 and payload[4:6] == (4711).to_bytes(2, "big")
    assert payload[6:8] == (0xBEEF).to_bytes(2, "big") and payload[9] == 5


def test_register_response_round_trip():
    results = [frames.Result(frames.OP_READ, frames.STATUS_DONE, value=0x43505431),
               frames.Result(frames.OP_WRITE, frames.STATUS_IN_RESET),
               frames.Result(frames.OP_BLOCK_WRITE, frames.STATUS_BUSY, count=0),
               frames.Result(frames.OP_BLOCK_READ, frames.STATUS_DONE, count=2,
                             values=[5, 6]),
               frames.Result(frames.OP_COMMIT, frames.STATUS_DONE, sets=0b11)]
    response = frames.Response(4711, 4712, frames.REQUEST_EXECUTED, results)
    frame = frames.encode_response(response, DESTINATION, SOURCE)
    assert frames.decode_response(frame) == response
    rejected = frames.Response(9, 4712, frames.REQUEST_REJECTED, [])
    frame = frames.encode_response(rejected, DESTINATION, SOURCE)
    assert len(frame) == 64
    assert frames.decode_response(frame) == rejected


def test_pause_frame():
    frame = frames.encode_pause(SOURCE, 0x1234)
    assert frame[0:6] == bytes.fromhex("0180c2000001")
    assert frame[12:14] == bytes.fromhex("8808")
    assert frame[14:18] == bytes.fromhex("00011234")
    assert len(frame) == 64
    assert frames.decode_pause(frame) == 0x1234


def calibration_record(index=0):
    integrals = tuple([2**19 - 1, -2**19, -1, 0] + list(range(index, index + 12)))
    return frames.Record(timestamp=index, energy=1, flags=0, x=0, y=0, depth=0,
                         raw_energy=2, integrals=integrals)


def test_calibration_record_layout():
    data = frames.encode_record(calibration_record())
    assert len(data) == 64
    assert data[:24] == frames.encode_record(frames.Record(0, 1, 0, 0, 0, 0, 2))
    # Channel 0 is 0x7FFFF in the first 20 bits, channel 1 0x80000 in the next
    assert data[24:29] == bytes.fromhex("7ffff80000")
    assert data[29:34] == bytes.fromhex("fffff00000")
    assert frames.decode_record(data) == calibration_record()
    with pytest.raises(frames.FrameError):
        frames.encode_integrals([2**19] + [0] * 15)


def test_calibration_frames():
    records = [calibration_record(k) for k in range(24)]
    full = frames.decode_record_frame(
        frames.encode_record_frame(records[:23], 5, DESTINATION, SOURCE))
    assert full.records == records[:23] and full.running_count == 5
    frame = frames.encode_record_frame(records[:1], 0, DESTINATION, SOURCE)
    assert frame[14] == frames.TYPE_CALIBRATION and len(frame) == 14 + 12 + 64 + 4
    with pytest.raises(frames.FrameError):
        frames.encode_record_frame(records, 0, DESTINATION, SOURCE)
    with pytest.raises(frames.FrameError):
        frames.encode_record_frame([sample_record(), calibration_record()], 0, DESTINATION,
                                   SOURCE)


def test_kind_change_closes_the_frame():
    records = ([sample_record(k) for k in range(3)] + [calibration_record(k) for k in range(30)]
               + [sample_record(9)])
    output, count = frames.pack_records(records, 0, DESTINATION, SOURCE)
    decoded = [frames.decode_record_frame(frame) for frame in output]
    assert [len(frame.records) for frame in decoded] == [3, 23, 7, 1]
    assert [frame.running_count for frame in decoded] == [0, 3, 26, 33] and count == 34
    assert frames.check_running_counts(output) == 0
