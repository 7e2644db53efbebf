import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import tfm                     # noqa: E402
from model.block import Ambiguous, Block  # noqa: E402


def test_filter_step():
    # tI = 930 * 1000 + 239 * 500 = 1049500, >>> 10 = 1024, plus x = 100
    # tQ = 239 * 1000 - 930 * 500 = -226000, >>> 10 = -221
    state_i, state_q, out_i, out_q = tfm.filter_step(1000, -500, 100, 0)
    assert (state_i, state_q) == (1124, -221)
    assert (out_i, out_q) == (4, -1)


def test_filter_saturates():
    state_i, _, out_i, _ = tfm.filter_step(131071, -131071, 2047, 0)
    assert state_i == 131071
    assert out_i == 127


def test_cordic():
    # dx = 4 and z = 3 samples: X0 = 192, Y0 = 256, worked through the 12 steps by hand
    x12, a12 = tfm.cordic(np.array([192]), np.array([256]))
    assert int(x12[0]) == 529
    assert int(a12[0]) == 4850
    delay, weight, index = tfm.delay_weight([64], [48], [0] * 50 + [200] + [0] * 13, [0] * 50 + [150] + [0] * 13)
    assert int(delay[0]) == 10                 # r6 = 529 * 2487 >> 12 = 321
    assert int(index[0]) == 50                 # (4850 + 8192) >> 8


def test_weight():
    # rr = 5: e = 2, j = 4, isq = 3664 >> 1 = 1832, w = 200 * 150 * 1832 >> 18
    delay, weight, _ = tfm.delay_weight([64], [48], [0] * 50 + [200] + [0] * 13, [0] * 50 + [150] + [0] * 13)
    assert int(weight[0]) == 209
    # a pixel at the element's face: idx 32, rr 2, isq 2896
    delay, weight, index = tfm.delay_weight([0], [0], [255] * 64, [255] * 64)
    assert (int(delay[0]), int(index[0]), int(weight[0])) == (0, 32, 718)
    delay, weight, _ = tfm.delay_weight([0], [4096], [255] * 64, [255] * 64)
    assert (int(delay[0]), int(weight[0])) == (511, 0)


def test_inverse_root_table():
    assert tfm.ISQ_EVEN[4] == 3664
    assert tfm.ISQ_ODD[0] == 2896


def test_earliest_strobe():
    block = Block(4)
    block.write(100, tfm.ADDR_GATE, 5)
    first = block.fire(200)
    assert first.accepted
    firing = block.firings[-1]
    assert firing.window == 241                # first pair 0 at or after 200 + 1 + 8 * 5
    assert firing.release.lo == firing.window + 2064 + 4096 + 40
    # pair 0 in the capture register at release: earliest strobe 8G + 8 cycles before it
    pair_zero = firing.release.lo + ((1 - firing.release.lo) % 8)
    earliest = pair_zero - 8 * 5 - 8
    assert block.earliest_strobe() == earliest
    assert not block.fire(earliest - 1).accepted
    assert block.fire(earliest).accepted


def test_register_port():
    # first cycle after the power-on reset: 16
    block = Block(4)
    held = block.write(10, tfm.ADDR_GATE, 5)
    assert (held.start, held.ack) == (16, 19)
    with pytest.raises(ValueError):
        block.read(19, tfm.ADDR_GATE)
    read = block.read(20, tfm.ADDR_GATE)
    assert (read.ack, read.data) == (23, 5)


def test_reset_cuts_transfer():
    block = Block(4)
    at_start = block.write(100, tfm.ADDR_PIX_X0, 7)
    block.reset(100, 103)
    assert at_start.ack is None
    assert block.read(103, tfm.ADDR_PIX_X0).data == 0
    at_ack = block.write(200, tfm.ADDR_PIX_X0, 7)
    block.reset(203, 206)
    assert at_ack.ack is None
    after_ack = block.write(300, tfm.ADDR_PIX_X0, 7)
    block.reset(304, 307)
    assert after_ack.ack == 303


def test_status_clear_next_to_drop():
    # strobe 200 falls in the window of strobe 16 and is dropped
    for request, dropped in ((198, 1), (199, None), (200, 0)):
        block = Block(4)
        block.fire(16)
        block.write(request, tfm.ADDR_STATUS, 1)
        assert not block.fire(200).accepted
        if dropped is None:
            with pytest.raises(Ambiguous):
                block.read(210, tfm.ADDR_STATUS)
        else:
            read = block.read(210, tfm.ADDR_STATUS)
            assert read.data & 0xF1 == 0x20 | dropped


def test_window_spacing():
    for lanes, spacing in ((4, 6200), (8, 4152), (1, 18488)):
        block = Block(lanes)
        block.fire(16)
        first = block.firings[-1].window
        block.fire(block.earliest_strobe())
        assert block.firings[-1].window - first == spacing


def test_lanes_match_direct_sum():
    generator = np.random.default_rng(7)
    products = generator.integers(-32256, 32256, size=(tfm.PIXELS, tfm.ELEMENTS, tfm.BANDS, 2))
    direct = tfm.firing_contribution(products)
    for lanes in range(1, 9):
        valid, sums = tfm.lane_windows(products, lanes)
        assert np.array_equal(tfm.accumulate_windows(valid, sums, lanes), direct)


def test_envelope():
    image = np.zeros((tfm.PIXELS, tfm.BANDS, 2), dtype=np.int64)
    image[0, 0] = (-300, 1000)                 # 1000 + 75 + 37 = 1112
    image[0, 1] = (-32768, -32768)
    gains = np.full((32, 4), 0x18)
    beat = tfm.readout(image, gains)[0]
    assert beat & 0xFFFF == 1112 * 24 >> 4
    assert (beat >> 16) & 0xFFFF == 65535
