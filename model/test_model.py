# ==============================================================================
# test_model.py
# Hand-worked checks of the reference model
# ==============================================================================

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import wpe_model as model
from wpe_model import Beat, Record


def uniform_region(tag, ref, luma, cb, cr):
    """96 beats whose every pair in a plane is the given (y, x)."""
    beats = []
    for plane, pair in enumerate((luma, cb, cr)):
        beats += [Beat(ref, plane, tag, (pair,) * 16)] * model.PLANE_BEATS[plane]
    return beats


class Arithmetic(unittest.TestCase):

    def test_rounding_ties_away_from_zero(self):
        self.assertEqual(model.rnd_div(3, 2), 2)
        self.assertEqual(model.rnd_div(-3, 2), -2)
        self.assertEqual(model.rnd_div(2, 4), 1)
        self.assertEqual(model.rnd_div(-2, 4), -1)
        self.assertEqual(model.rnd_div(1, 4), 0)
        self.assertEqual(model.rnd_div(-1, 4), 0)
        self.assertEqual(model.rnd_div(-7, 4), -2)

    def test_weight_and_offset_ties(self):
        # x = (0, 128), y = (0, 1): gain 1/128, so 64*gain is exactly 0.5
        self.assertEqual(model.fit_plane(128, 1, 16384, 128, 2), (1, 0, -64, False))
        # x = (0, 128), y = (1, 0): -0.5 and offset 1, O0 = -63.5
        self.assertEqual(model.fit_plane(128, 1, 16384, 0, 2), (-1, 1, -64, False))
        # x = (0, 0, 2, 2), y = (0, 1, 1, 2): gain 1/2, offset 0.5
        self.assertEqual(model.fit_plane(4, 4, 8, 6, 4), (32, 1, 0, False))
        # x = (2, 2, 4, 4), y = (0, 1, 2, 3): gain 1, offset -1.5, O0 = -1.5
        self.assertEqual(model.fit_plane(12, 6, 40, 22, 4), (64, -2, -2, False))

    def test_clipping(self):
        self.assertEqual(model.clip8(200), 127)
        self.assertEqual(model.clip8(-200), -128)
        self.assertEqual(model.clip255(-5), 0)
        self.assertEqual(model.clip255(300), 255)
        # x = (0, 10), y = (0, 30): W = 192 before clipping
        self.assertEqual(model.fit_plane(10, 30, 100, 300, 2), (127, 0, 10, False))
        # x = (200, 210), y = (0, 10): O = O0 = -200 before clipping
        self.assertEqual(model.fit_plane(410, 10, 84100, 2100, 2), (64, -128, -128, False))

    def test_prediction(self):
        self.assertEqual(model.predict(255, 127, 127), 255)
        self.assertEqual(model.predict(255, -128, -128), 0)
        self.assertEqual(model.predict(100, 64, 10), 110)
        self.assertEqual(model.predict(1, -1, 0), 0)
        # (-33 + 32) >> 6 is -1, where a truncating division would give 0
        self.assertEqual(model.predict(33, -1, 5), 4)
        self.assertEqual(model.predict(4, 127, 0), 8)

    def test_classify(self):
        self.assertEqual(model.classify(600, 128, 128, 512), (True, False))
        self.assertEqual(model.classify(600, 129, 128, 512), (False, True))
        self.assertEqual(model.classify(512, 129, 128, 512), (False, False))
        self.assertEqual(model.classify(128, 0, 128, 512), (False, False))

    def test_block_satd(self):
        identity = (64, 0)

        impulse = ((10, 0),) + ((0, 0),) * 15
        self.assertEqual(model.block_satd(impulse, *identity), 80)

        # d = 4r + c + 1: T has 136, -32, -64, -8, -16
        ramp = tuple((v, 0) for v in range(1, 17))
        self.assertEqual(model.block_satd(ramp, *identity), 128)

        # d = +-255 in the inner-product sign pattern: all 16 terms are 4*255
        pattern = [1, 1, 1, 1, 1, -1, 1, -1, 1, 1, -1, -1, 1, -1, -1, 1]
        bent = tuple((255, 0) if s > 0 else (0, 255) for s in pattern)
        self.assertEqual(model.block_satd(bent, *identity), 8160)

        offset = ((60, 50),) * 16
        self.assertEqual(model.block_satd(offset, 64, 10), 0)
        self.assertEqual(model.block_satd(offset, *identity), 80)

    def test_satd_field_limit(self):
        self.assertEqual(model.satd_field(64 * 2047 - 32, 0), (2047, False))
        self.assertEqual(model.satd_field(64 * 2047 + 31, 0), (2047, False))
        self.assertEqual(model.satd_field(64 * 2047 + 32, 0), (2047, True))
        self.assertEqual(model.satd_field(16 * 2047 + 7, 1), (2047, False))
        self.assertEqual(model.satd_field(16 * 2047 + 8, 2), (2047, True))
        self.assertEqual(model.satd_field(23, 1), (1, False))
        self.assertEqual(model.satd_field(24, 1), (2, False))


class Regions(unittest.TestCase):

    def test_flat_planes(self):
        beats = uniform_region(0x012, 3, (110, 100), (0, 0), (190, 200))
        (record,) = model.records(beats)
        expected = Record(
            tag=0x012, ref=3, error=0, fade=1, flash=0, flat_y=1, flat_cb=1, flat_cr=1, satd_sat=0,
            w_y=64, w_cb=64, w_cr=64, o_y=10, o_cb=0, o_cr=-10, o0_y=10, o0_cb=0, o0_cr=-10,
            satd_identity_y=80, satd_identity_cb=0, satd_identity_cr=80,
            satd_offset_y=0, satd_offset_cb=0, satd_offset_cr=0,
            satd_fit_y=0, satd_fit_cb=0, satd_fit_cr=0)
        self.assertEqual(record, expected)
        self.assertEqual(model.luma_distances(model.frame(beats)[0], 64, 10), (2048, 0))

    def test_exact_fade(self):
        # y = x/2 + 40 with x = 2*(s mod 128), so W = 32 and O = 40 exactly
        beats = []
        for position in range(model.BEATS_PER_RR):
            plane = model.plane_of_position(position)
            pairs = []
            for i in range(16):
                k = (16 * position + i) % 128
                pairs.append((k + 40, 2 * k) if plane == 0 else (2 * k, 2 * k))
            beats.append(Beat(1, plane, 0x7FF, tuple(pairs)))
        region = model.frame(beats)[0]

        record = model.evaluate(region, 128, 512)
        self.assertEqual((record.w_y, record.o_y, record.o0_y, record.flat_y), (32, 40, -24, 0))
        self.assertEqual((record.w_cb, record.o_cb, record.o0_cb), (64, 0, 0))
        self.assertEqual(model.luma_distances(region, 32, 40), (1024, 0))
        self.assertEqual((record.fade, record.flash), (1, 0))
        self.assertEqual(record.satd_identity_y, 347)
        self.assertEqual(record.satd_fit_y, 0)
        self.assertEqual((record.satd_identity_cr, record.satd_fit_cr), (0, 0))

        record = model.evaluate(region, 1023, 4095)
        self.assertEqual((record.fade, record.flash), (1, 0))
        record = model.evaluate(region, 1024, 0)
        self.assertEqual((record.fade, record.flash), (0, 0))

    def test_clipped_gain_and_offset_row(self):
        # y = 2x over two levels: W = 128 clipped to 127, O = 0, while O0 = 35
        beats = uniform_region(0x100, 0, (20, 10), (0, 0), (0, 0))
        beats[32:64] = [Beat(0, 0, 0x100, ((120, 60),) * 16)] * 32
        (record,) = model.records(beats)
        self.assertEqual((record.w_y, record.o_y, record.o0_y, record.flat_y), (127, 0, 35, 0))
        self.assertEqual((record.satd_identity_y, record.satd_offset_y, record.satd_fit_y), (280, 200, 4))
        self.assertEqual(model.luma_distances(model.frame(beats)[0], 127, 0), (2048, 2048))
        self.assertEqual((record.fade, record.flash, record.satd_sat), (0, 1, 0))

    def test_short_region(self):
        short = [Beat(1, 0, 0x005, ((8, 4),) * 16)] * 3
        following = uniform_region(0x005, 2, (30, 30), (40, 40), (50, 50))
        first, second = model.records(short + following)

        expected = Record(
            tag=0x005, ref=1, error=1, fade=0, flash=0, flat_y=0, flat_cb=1, flat_cr=1, satd_sat=0,
            w_y=127, w_cb=64, w_cr=64, o_y=0, o_cb=0, o_cr=0, o0_y=0, o0_cb=0, o0_cr=0,
            satd_identity_y=2, satd_identity_cb=0, satd_identity_cr=0,
            satd_offset_y=2, satd_offset_cb=0, satd_offset_cr=0,
            satd_fit_y=0, satd_fit_cb=0, satd_fit_cr=0)
        self.assertEqual(first, expected)
        self.assertEqual(model.luma_distances(model.frame(short + following)[0], 127, 0), (96, 1952))
        self.assertEqual((second.tag, second.ref, second.error), (0x005, 2, 0))

    def test_trailing_partial_region(self):
        beats = uniform_region(0x001, 0, (1, 1), (1, 1), (1, 1))
        self.assertEqual(len(model.records(beats + beats[:10])), 1)

    def test_long_region_and_wrong_plane(self):
        long_region = uniform_region(0x021, 0, (9, 9), (9, 9), (9, 9))
        wrong = uniform_region(0x022, 0, (9, 9), (9, 9), (9, 9))
        wrong[70] = wrong[70]._replace(plane=3)
        swapped = uniform_region(0x023, 0, (9, 9), (9, 9), (9, 9))
        swapped[10] = swapped[10]._replace(plane=1)
        records = model.records(long_region + long_region[-1:] + wrong + swapped)
        self.assertEqual([(r.tag, r.error) for r in records], [(0x021, 0), (0x021, 1), (0x022, 1), (0x023, 1)])
        self.assertEqual(records[2].satd_identity_y, 0)


class Encoding(unittest.TestCase):

    def test_record_layout(self):
        record = Record(tag=0xABC, ref=2, error=1, flat_cr=1, w_y=-1, o_cb=-128, o0_cr=127,
                        satd_identity_y=5, satd_fit_cr=2047)
        word = (0xABC | 2 << 12 | 1 << 14 | 1 << 19 | 0xFF << 21 | 0x80 << 53 | 0x7F << 85
                | 5 << 93 | 2047 << 181)
        self.assertEqual(model.pack_record(record), word)
        self.assertEqual(model.unpack_record(word), record)
        self.assertLess(word, 1 << model.RECORD_BITS)

    def test_beat_layout(self):
        pairs = ((0x11, 0x22),) + ((0, 0),) * 14 + ((0x33, 0x44),)
        beat = Beat(3, 2, 0x123, pairs)
        word = 3 << 270 | 2 << 268 | 0x123 << 256 | 0x4433 << 240 | 0x2211
        self.assertEqual(model.pack_beat(beat), word)
        self.assertEqual(model.unpack_beat(word), beat)


if __name__ == "__main__":
    unittest.main()
