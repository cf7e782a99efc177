"""Cine loop model checks"""

import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import cine, config as configs, vectors  # noqa: E402
from model.vectors import read_hex, signed  # noqa: E402

OUT = os.path.join(ROOT, "build", "model", "vectors_cine")


def test_copy_rounding():
    # round half up, then saturate to 16 bits
    cases = {0: 0, 1: 0, 2: 1, 5: 1, 6: 2, -1: 0, -2: 0, -3: -1, -6: -1, -7: -2,
             131071: 32767, 131069: 32767, 131065: 32766, -131072: -32768, -131071: -32768}
    got = cine.copy_component(np.array(list(cases)))
    print("copy of", dict(zip(cases, got.tolist())))
    assert got.tolist() == list(cases.values())


def test_record_layout():
    # I = 100 ch + m and Q = -(100 ch + m) - 1 make every sample distinct after the copy
    channels = np.arange(32)[:, None]
    samples = np.arange(1024)[None, :]
    value = 4 * (100 * channels + samples)
    words = cine.record_words(value, -value - 4)
    assert words.shape == (cine.RECORD_WORDS,) and words.dtype == np.uint64
    for p, ch in ((0, 0), (0, 31), (5, 7), (511, 31), (300, 16)):
        word = int(words[32 * p + ch])
        for half, m in ((0, 2 * p), (1, 2 * p + 1)):
            bits = (word >> (32 * half)) & cine.MASK32
            assert bits >> 16 == 100 * ch + m
            assert bits & 0xFFFF == (-(100 * ch + m) - 1) & 0xFFFF

    host = cine.host_words(words)
    assert len(host) == 2 * cine.RECORD_WORDS
    assert int(host[2 * 33]) == int(words[33]) & cine.MASK32
    assert int(host[2 * 33 + 1]) == int(words[33]) >> 32
    print("sample-major layout and host order hold at the probed words")


def test_flags_and_disabled_channels():
    value = np.full((32, 1024), 4000, dtype=np.int64)
    words = cine.record_words(value, value, flags=0b0101, channel_enable=0xFFFF_FF7F).reshape(512, 32)
    zero = [ch for ch in range(32) if not words[:, ch].any()]
    assert zero == sorted(set(range(8)) | set(range(16, 24)))
    assert cine.flag_mask(0b0101) == 0x00FF_00FF
    assert cine.flag_mask(0b1000) == 0xFF00_0000

    words = cine.record_words(value, value, channel_enable=0xFFFF_FF7F).reshape(512, 32)
    assert not words[:, 7].any() and words[:, 6].all()


def test_header_and_addresses():
    assert cine.header_words(0x1_2345, 33, 1, True, 0b0010) == [0x2345, 0x0011_0021, 0x0000_FF00, 0, 0, 0, 0, 0]
    assert cine.header_words(7, 959, 15, False) == [7, 0x000F_03BF, 0, 0, 0, 0, 0, 0]
    assert cine.fifo_header(9, 3, True, 0b1001) == (1 << 64) | 0x0913_0009
    assert cine.sdram_header([1, 2, 3, 0, 0, 0, 0, 0]) == [(2 << 32) | 1, 3, 0, 0, 0, 0, 0, 0]

    # 60 slots of 16 records fill the area up to the headers
    assert cine.data_address(0) == 0x040000
    assert cine.data_address(1) == 0x044000
    assert cine.data_address(60 * 16) == cine.HEADER_BASE
    assert cine.header_address(959) + 8 <= 1 << 24
    assert 60 * 16 * 8 * cine.RECORD_WORDS == 120 * 1024 * 1024


def frame(loop, number, events, last=None):
    last = events - 1 if last is None else last
    return [loop.record(number, k, k == last) for k in range(events)]


def test_ring_wraps():
    loop = cine.CineLoop()
    assert loop.status() == 0x3C00_0002
    loop.write_frames(3)
    assert loop.status() == 0x3C00_0002

    # records before recording is set, and events other than 0, are discarded
    assert frame(loop, 10, 2) == [None, None]
    loop.write_control(1)
    assert loop.record(11, 1, True) is None
    assert frame(loop, 12, 2) == [0, 1]
    assert loop.status() == 0x0301_0000
    assert frame(loop, 13, 2) == [16, 17]
    assert loop.record(14, 0, False) == 32
    assert loop.status() == 0x0302_0101
    assert loop.record(14, 1, True) == 33
    assert loop.held_slots() == [0, 1, 2]

    # the fourth frame drops the oldest when it starts
    assert loop.record(15, 0, False) == 0
    assert loop.status() == 0x0302_0201
    assert loop.record(15, 1, True) == 1
    assert frame(loop, 16, 2) == [16, 17]
    assert loop.held_slots() == [2, 0, 1]
    assert [loop.held[s]["frame"] for s in loop.held_slots()] == [14, 15, 16]

    # a later CINE_FRAMES waits for the next start after a freeze
    loop.write_frames(0)
    loop.write_control(0)
    assert loop.status() == 0x0303_0102
    assert loop.accepts(0x20) and loop.accepts(0x11) and not loop.accepts(0x12) and not loop.accepts(0x30)
    loop.write_control(1)
    assert frame(loop, 17, 2) == [0, 1]
    assert loop.status() == 0x3C01_0000
    print("ring of 3 wrapped, held", loop.held_slots())


def test_freeze_completes_the_frame():
    loop = cine.CineLoop()
    loop.write_control(1)
    frame(loop, 0, 4)
    loop.record(1, 0, False)
    loop.write_control(0)
    assert not loop.frozen and loop.status() & 3 == 1
    assert not loop.start_read(0)
    assert loop.record(1, 1, False) == 17
    assert loop.record(1, 2, False) == 18
    assert loop.record(1, 3, True) == 19
    assert loop.frozen
    assert frame(loop, 2, 4) == [None] * 4
    assert loop.status() == 0x3C02_0102

    # a read blocks the resume until it ends
    assert loop.start_read(19)
    assert not loop.start_read(0)
    assert loop.status() == 0x3C02_0106
    loop.write_control(1)
    assert loop.record(3, 0, False) is None
    loop.end_read()
    assert loop.record(3, 1, False) is None
    assert loop.record(4, 0, False) == 0
    assert loop.status() == 0x3C00_0101


def test_order_rule_and_resets():
    loop = cine.CineLoop()
    loop.write_control(1)
    frame(loop, 0, 3)
    assert loop.record(1, 0, False) == 16
    assert loop.record(1, 2, True) is None
    assert loop.status() == 0x3C01_0000
    assert frame(loop, 2, 3) == [16, 17, 18]
    assert [loop.held[s]["frame"] for s in loop.held_slots()] == [0, 2]

    # an event 0 in the middle of a frame starts the frame again in its slot
    loop.record(3, 0, False)
    assert loop.record(0, 0, False) == 32
    assert loop.recording["frame"] == 0

    # an engine reset abandons, the next frame takes the same slot
    loop.engine_reset()
    assert loop.record(0, 1, False) is None
    assert frame(loop, 1, 3) == [32, 33, 34]

    loop.reset()
    assert loop.status() == 0x3C00_0002
    assert not loop.start_read(0)


@pytest.mark.parametrize("value,length", [(0, 60), (1, 1), (60, 60), (61, 60), (63, 60), (64 + 5, 5)])
def test_ring_length(value, length):
    loop = cine.CineLoop()
    loop.write_frames(value)
    loop.write_control(1)
    loop.record(0, 0, True)
    assert loop.length == length


def test_cine_vectors():
    config = configs.get("reduced")
    vectors.write_vectors(config, OUT, log=lambda _: None)
    events = len(config["events"])
    for k in range(events):
        lines = read_hex(os.path.join(OUT, f"cine_e{k}.hex"), 1, 8)[:, 0]
        assert len(lines) == cine.HOST_WORDS
        assert lines[:8].tolist() == [0, (k << 16) | ((k == events - 1) << 20), 0, 0, 0, 0, 0, 0]

        # From the line-store words, independently of the model's arrays
        cond = read_hex(os.path.join(OUT, f"cond_e{k}.hex"), 32, 9)[:, ::-1].T
        i = signed(cond >> 18, 18)
        q = signed(cond, 18)
        copy_i = np.clip((i + 2) // 4, -32768, 32767)
        copy_q = np.clip((q + 2) // 4, -32768, 32767)
        data = lines[8:].reshape(512, 32, 2)
        got_i = signed(data >> 16, 16)
        got_q = signed(data, 16)
        assert np.array_equal(got_i[:, :, 0].T, copy_i[:, 0::2])
        assert np.array_equal(got_i[:, :, 1].T, copy_i[:, 1::2])
        assert np.array_equal(got_q[:, :, 0].T, copy_q[:, 0::2])
        assert np.array_equal(got_q[:, :, 1].T, copy_q[:, 1::2])
        assert np.count_nonzero(lines[8:]) > cine.RECORD_WORDS
        print(f"cine_e{k}.hex: {len(lines)} words match the line-store words")
