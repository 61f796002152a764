"""Self-test of the reference model against float arithmetic and the plan's rules."""

import json
import math
import os
import random
import re
import shutil
import sys
import tempfile
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import curves
import gen_cases
import hoc_model as hoc
from hoc_model import ENCODE, LINEAR, PQ

DOC = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "doc",
                   "curve_errors.rst")


# Float curves written out again here, apart from curves.py

def float_pq_eotf(code):
    m1 = 0.1593017578125
    m2 = 78.84375
    c1 = 0.8359375
    c2 = 18.8515625
    c3 = 18.6875
    e = (code / 4095.0) ** (1.0 / m2)
    return (max(e - c1, 0.0) / (c2 - c3 * e)) ** (1.0 / m1) * 1048575.0


def float_pq_inverse(linear):
    m1 = 0.1593017578125
    m2 = 78.84375
    c1 = 0.8359375
    c2 = 18.8515625
    c3 = 18.6875
    y = (linear / 1048575.0) ** m1
    return ((c1 + c2 * y) / (1.0 + c3 * y)) ** m2 * 4095.0


def float_srgb(code):
    v = code / 255.0
    linear = v / 12.92 if v <= 0.04045 else ((v + 0.055) / 1.055) ** 2.4
    return linear * 0.0203 * 1048575.0


FLOAT_CURVES = {LINEAR: float_srgb, PQ: float_pq_eotf, ENCODE: float_pq_inverse}


def documented_errors():
    """(entries, stage) -> (S, k, worst LSB, worst PQ codes or None) from doc/curve_errors.rst."""
    with open(DOC) as handle:
        text = handle.read()
    rows = re.findall(r"\* - (\d+)\n\s+- ``(\w+)``\n\s+- (\d+)\n\s+- (\d+)\n\s+- (\d+)\n"
                      r"\s+- ([\d.]+)\n\s+- (\d+)\n\s+-( [\d.]+)?\n", text)
    table = {}
    for count, stage, start, k, used, lsb, at, pq in rows:
        table[(int(count), stage)] = (int(start), int(k), float(lsb), float(pq) if pq else None)
    return table


class Rounding(unittest.TestCase):
    def test_rhu(self):
        for n in range(-4, 300):
            for k in range(1, 6):
                if n >= 0:
                    self.assertEqual(hoc.rhu(n, k), math.floor(Fraction(n, 2 ** k) + Fraction(1, 2)))

    def test_rhu2_definition(self):
        # round-half-up of n / 255, near every rounding edge and at random over the range
        rng = random.Random(1)
        top = (1 << 20) * 255
        values = [0, 1, 126, 127, 128, 129, 254, 255, 256, top - 1]
        for q in list(range(0, 4096)) + [rng.randrange(top // 255) for _ in range(4000)]:
            values += [255 * q + 126, 255 * q + 127, 255 * q + 128, 255 * q + 254]
        values += [rng.randrange(top) for _ in range(20000)]
        for n in values:
            if n >= top:
                continue
            expected = math.floor(Fraction(n, 255) + Fraction(1, 2))
            self.assertEqual(hoc.rhu2_div255(n), expected, n)
            self.assertEqual(hoc.rhu2_reciprocal(n), expected, n)

    def test_rhu2_reciprocal_bound(self):
        # multiply-and-shift error bound covers the whole range
        error = 255 * hoc.RHU2_MULTIPLIER - 2 ** hoc.RHU2_SHIFT
        self.assertTrue(0 <= error < 255)
        self.assertLess(((1 << 20) * 255 + 127) * error, 2 ** hoc.RHU2_SHIFT)

    def test_sat(self):
        self.assertEqual(hoc.sat(5000, 12), 4095)
        self.assertEqual(hoc.sat(4095, 12), 4095)
        self.assertEqual(hoc.sat(17, 12), 17)


class SegmentAddress(unittest.TestCase):
    def test_uniform(self):
        for width in (8, 12):
            for k in range(16):
                size = 2 ** min(k, width)
                for x in range(0, 2 ** width, 3):
                    seg, frac = hoc.seg_addr_uniform(x, width, k)
                    self.assertEqual(seg, x // size)
                    self.assertEqual(frac, math.floor((x % size) / size * 256))

    def test_octave(self):
        rng = random.Random(2)
        inputs = list(range(0, 4096)) + [rng.randrange(1 << 20) for _ in range(20000)] + [(1 << 20) - 1]
        for k in range(4):
            h = min(k, 2)
            for x in inputs:
                seg, frac = hoc.seg_addr_octave(x, k)
                if x < 2:
                    start, size = 0.0, 2.0
                else:
                    p = int(math.floor(math.log2(x)))
                    size = 2.0 ** (p - h)
                    start = 2.0 ** p + math.floor((x - 2.0 ** p) / size) * size
                    self.assertEqual(seg, (p - 1) * 2 ** h + int((start - 2.0 ** p) / size) + 1)
                self.assertTrue(start <= x < start + size)
                self.assertEqual(frac, math.floor((x - start) / size * 256))
                self.assertLess(seg, hoc.stage_segments(ENCODE, k))


class Interpolation(unittest.TestCase):
    def test_against_float(self):
        rng = random.Random(3)
        for _ in range(20000):
            entry = rng.randrange(1 << 24)
            frac = rng.randrange(256)
            exponent, base, slope = hoc.entry_fields(entry)
            exact = (base * 256 + slope * frac) * 2.0 ** exponent / 4096
            for width in (12, 20):
                value = hoc.interpolate(entry, frac, width)
                if exact < 2 ** width - 1:
                    self.assertLessEqual(abs(value - exact), 0.5)
                else:
                    self.assertEqual(value, 2 ** width - 1)

    def test_fit_uses_smallest_exponent(self):
        for count in curves.ALLOCATIONS:
            for stage in curves.STAGES:
                k = curves.ALLOCATIONS[count][stage][1]
                starts = curves.segment_starts(stage, k)
                for n, entry in enumerate(curves.stage_entries(stage, k, clamp=True)):
                    exponent, base, slope = hoc.entry_fields(entry)
                    if exponent == 0:
                        continue
                    unit = 2.0 ** (exponent - 5)
                    start = curves.ideal(stage, starts[n])
                    rise = curves.ideal(stage, starts[n + 1]) - start
                    smaller_fits = (math.floor(start / unit + 0.5) <= 0xFFF
                                    and math.floor(rise / unit + 0.5) <= 0xFF)
                    self.assertFalse(smaller_fits, (count, stage, n))

    def test_curve_index_saturates(self):
        table = [0x040000 + 16 * n for n in range(48)]
        self.assertEqual(hoc.curve(table, PQ, 40, 8, 4095), hoc.interpolate(table[47], 255, 20))


class StandardCurves(unittest.TestCase):
    def test_documented_error_holds(self):
        documented = documented_errors()
        self.assertEqual(len(documented), 3 * len(curves.ALLOCATIONS))
        for count in curves.ALLOCATIONS:
            table = curves.standard_table(count)
            for stage in curves.STAGES:
                start, k, lsb, pq = documented[(count, stage)]
                self.assertEqual((start, k), curves.ALLOCATIONS[count][stage])
                exact = FLOAT_CURVES[stage]
                step = 1 if stage != ENCODE else 7
                worst = 0.0
                worst_pq = 0.0
                for x in range(0, 1 << hoc.STAGE_INPUT_WIDTH[stage], step):
                    value = hoc.curve(table, stage, start, k, x)
                    worst = max(worst, abs(value - exact(x)))
                    if stage == PQ and exact(x) * 10000 / 1048575 > 0.01:
                        worst_pq = max(worst_pq, abs(float_pq_inverse(value) - x))
                self.assertLessEqual(worst, lsb + 0.005, (count, stage))
                if pq is not None:
                    self.assertLessEqual(worst_pq, pq + 0.005, (count, stage))

    def test_endpoints(self):
        table = curves.standard_table(48)
        allocation = curves.ALLOCATIONS[48]
        self.assertEqual(hoc.curve(table, PQ, *allocation[PQ], 0), 0)
        self.assertEqual(hoc.curve(table, PQ, *allocation[PQ], 4095), 1048575)
        self.assertEqual(hoc.curve(table, ENCODE, *allocation[ENCODE], 0), 0)
        # the top octave's chord lies under the curve, so full scale encodes to 4093
        self.assertEqual(hoc.curve(table, ENCODE, *allocation[ENCODE], 1048575), 4093)
        white = hoc.curve(table, LINEAR, *allocation[LINEAR], 255)
        self.assertLessEqual(abs(white - 203 / 10000 * 1048575), 130)


class PixelArithmetic(unittest.TestCase):
    def test_matrix_gain_blend(self):
        rng = random.Random(4)
        for _ in range(5000):
            coefficients = [[rng.randrange(1 << 14) for _ in range(3)] for _ in range(3)]
            linear = [rng.randrange(1 << 20) for _ in range(3)]
            m = hoc.matrix(coefficients, linear)
            for i in range(3):
                exact = sum(coefficients[i][j] / 8192 * linear[j] for j in range(3))
                self.assertLessEqual(abs(m[i] - min(exact, 1048575)), 0.5 + 1e-6)
            gain = rng.randrange(1 << 16)
            g = hoc.apply_gain(m, gain)
            for i in range(3):
                self.assertLessEqual(abs(g[i] - min(m[i] * gain / 4096, 1048575)), 0.5 + 1e-6)
            alpha = rng.randrange(256)
            v = [rng.randrange(1 << 20) for _ in range(3)]
            q = hoc.video_weight(v, alpha)
            for i in range(3):
                self.assertLessEqual(abs(q[i] - v[i] * (255 - alpha) / 255), 0.5)
            o = hoc.blend(g, q)
            self.assertEqual(o, [min(a + b, 1048575) for a, b in zip(g, q)])

    def test_transparent_keeps_video(self):
        for value in (0, 1, 12345, 1048575):
            self.assertEqual(hoc.video_weight([value] * 3, 0), [value] * 3)

    def test_luminance(self):
        rng = random.Random(5)
        for _ in range(5000):
            v = [rng.randrange(1 << 20) for _ in range(3)]
            exact = (269 * v[0] + 694 * v[1] + 61 * v[2]) / 1024
            self.assertLessEqual(abs(hoc.luminance(v) - exact), 0.5)
            self.assertLess(hoc.luminance(v), 1 << 20)


class GainUnit(unittest.TestCase):
    def test_against_float(self):
        rng = random.Random(6)
        for _ in range(5000):
            knots = [rng.randrange(1 << 16) for _ in range(9)]
            state = rng.randrange(1 << 24)
            a = rng.randrange(257)
            recip = rng.randrange(1 << 24)
            maxsum = rng.randrange(1 << 36)
            mean, target, new_state, pending = hoc.gain_update(state, maxsum, recip, knots, a)
            self.assertLessEqual(abs(mean - min(maxsum * recip / 2 ** 24, 1048575)), 0.5)
            i = mean >> 17
            f = (mean % 2 ** 17) / 2 ** 17
            self.assertLessEqual(abs(target - (knots[i] * (1 - f) + knots[i + 1] * f)), 0.5)
            exact_state = (state * (256 - a) + target * 256 * a) / 256
            self.assertLessEqual(abs(new_state - exact_state), 0.5)
            self.assertLess(new_state, 1 << 24)
            self.assertLessEqual(abs(pending - min(new_state / 256, 65535)), 0.5)

    def test_filter_limits(self):
        self.assertEqual(hoc.gain_filter(0x123456, 0x2000, 0), 0x123456)
        self.assertEqual(hoc.gain_filter(0x123456, 0x2000, 256), 0x200000)
        self.assertEqual(hoc.gain_filter(0x123456, 0x2000, 300), 0x200000)

    def test_saturated_mean_and_top_state(self):
        top = 0xFFFF << 8
        knots = [0x1000] * 7 + [0xF000, 0xFFFF]
        self.assertEqual(hoc.gain_update(0x17CB00, 5073581, 0xFFFFFF, knots, 0x1FF),
                         (0xFFFFF, 0xFFFF, top, 0xFFFF))

    def test_state_never_passes_top(self):
        # The state starts at 1.0 and every update is a rounded mean of the state and a target of
        # at most 0xFFFF << 8, so from reset it stays at or below that and the pending gain never
        # rounds up to 0x10000.
        top = 0xFFFF << 8
        for a in range(257):
            self.assertEqual(hoc.gain_filter(top, 0xFFFF, a), top)
        rng = random.Random(8)
        for _ in range(20000):
            state = rng.randrange(top + 1)
            new_state = hoc.gain_filter(state, rng.randrange(1 << 16), rng.randrange(512))
            self.assertLessEqual(new_state, top)
            self.assertLessEqual(hoc.rhu(new_state, 8), 0xFFFF)


def composed_model(width=16, height=4, entries=48):
    model = hoc.HocModel(entries, start_slack=0)
    for index, entry in enumerate(curves.standard_table(entries)):
        model.write(0x100 + 4 * index, entry)
    for stage, offset in hoc.STAGE_REGISTERS.items():
        model.write(offset, curves.stage_register(*curves.ALLOCATIONS[entries][stage]))
    model.write(0x020, height)
    model.write(0x024, 0x00010004)
    model.write(0x004, 0)
    model.write(0x008, 1)
    return model


def send(model, lines, sof=True):
    for y, line in enumerate(lines):
        for x, data in enumerate(line):
            model.video_beat(data, int(sof and y == 0 and x == 0), int(x == len(line) - 1))
    return model.take_outputs()


class Sequence(unittest.TestCase):
    def setUp(self):
        rng = random.Random(7)
        self.video = [[rng.randrange(1 << 36) for _ in range(16)] for _ in range(4)]
        self.pixels = [[rng.randrange(1 << 32) for _ in range(16)] for _ in range(4)]

    def test_reset_is_bypass_and_drops_until_sof(self):
        model = hoc.HocModel(48)
        out = send(model, [self.video[0]], sof=False)
        self.assertEqual(out, [])
        self.assertTrue(model.status & hoc.DROPPED)
        model.write(0x020, 4)
        model.write(0x008, 1)
        out = send(model, self.video)
        self.assertEqual([beat[0] for beat in out], [d for line in self.video for d in line])
        self.assertEqual(out[0][1:3], (1, 0))
        self.assertEqual(out[15][1:3], (0, 1))

    def test_commit_applies_only_at_boundary(self):
        model = composed_model()
        model.queue_graphics(hoc.Assignment(hoc.GraphicsFrame(self.pixels)))
        first = send(model, self.video)
        model.write(0x004, 1)
        model.queue_graphics(hoc.Assignment(hoc.GraphicsFrame(self.pixels)))
        second = send(model, self.video)
        self.assertEqual(first, second)
        self.assertEqual(model.read(0x008), (0, 0xFFFFFFFF))
        model.write(0x008, 1)
        self.assertEqual(model.read(0x008), (1, 0xFFFFFFFF))
        third = send(model, self.video)
        self.assertEqual([beat[0] for beat in third], [d for line in self.video for d in line])

    def test_frame_matches_pixel_arithmetic(self):
        model = composed_model()
        graphics = hoc.GraphicsFrame(self.pixels)
        model.queue_graphics(hoc.Assignment(graphics))
        out = send(model, self.video)
        table = curves.standard_table(48)
        allocation = curves.ALLOCATIONS[48]
        for n, beat in enumerate(out):
            y, x = divmod(n, 16)
            v = [hoc.curve(table, PQ, *allocation[PQ], c) for c in hoc.split_video(self.video[y][x])]
            components, alpha = hoc.split_gfx(self.pixels[y][x])
            linear = [hoc.curve(table, LINEAR, *allocation[LINEAR], c) for c in components]
            g = hoc.apply_gain(hoc.matrix(hoc.BT709_TO_BT2020, linear), 0x1000)
            o = hoc.blend(g, hoc.video_weight(v, alpha))
            expected = hoc.join_video([hoc.curve(table, ENCODE, *allocation[ENCODE], c) for c in o])
            self.assertEqual(beat[0], expected)

    def test_early_start_keeps_commit_pending(self):
        model = composed_model()
        model.queue_graphics(hoc.Assignment(None))
        send(model, self.video[:2])
        model.write(0x004, 1)
        model.write(0x008, 1)
        model.queue_graphics(hoc.Assignment(None))
        send(model, self.video)
        self.assertTrue(model.status & hoc.EARLY_SOF)
        self.assertTrue(model.commit_pending)
        out = send(model, self.video)
        self.assertFalse(model.commit_pending)
        self.assertEqual([beat[0] for beat in out], [d for line in self.video for d in line])

    def test_extra_lines_dropped(self):
        model = composed_model(height=2)
        model.queue_graphics(hoc.Assignment(None))
        out = send(model, self.video)
        self.assertEqual(len(out), 32)
        self.assertTrue(model.status & hoc.DROPPED)

    def test_late_range_gives_both(self):
        model = composed_model()
        model.queue_graphics(hoc.Assignment(hoc.GraphicsFrame(self.pixels), late=[[1, 4, 1, 7]]))
        out = send(model, self.video)
        flagged = [n for n, beat in enumerate(out) if beat[4]]
        self.assertEqual(flagged, [20, 21, 22, 23])
        self.assertEqual(model.underflow_range(), (0, 4))

    def test_raster_late_range(self):
        model = composed_model()
        model.queue_graphics(hoc.Assignment(hoc.GraphicsFrame(self.pixels), raster=[(30, 33)]))
        out = send(model, self.video)
        self.assertEqual([n for n, beat in enumerate(out) if beat[4]], [30, 31, 32, 33])

    def test_short_graphics_line_is_transparent(self):
        pixels = [line[:12] if y == 2 else line for y, line in enumerate(self.pixels)]
        model = composed_model()
        model.queue_graphics(hoc.Assignment(hoc.GraphicsFrame(pixels)))
        out = send(model, self.video)
        self.assertEqual(model.underflow_range(), (4, 4))
        self.assertTrue(all(beat[4] == 0 for beat in out))

    def test_frame_done_in_bypass_and_not_at_early_start(self):
        model = hoc.HocModel(48)
        model.write(0x020, 4)
        model.write(0x008, 1)
        send(model, self.video[:2])
        self.assertEqual(model.status, hoc.COMMIT_APPLIED | hoc.FRAME_START)
        send(model, self.video)
        self.assertEqual(model.status & hoc.EARLY_SOF, hoc.EARLY_SOF)
        self.assertFalse(model.status & hoc.FRAME_DONE)
        model.complete()
        self.assertTrue(model.status & hoc.FRAME_DONE)
        self.assertEqual(model.underflow_range(), (0, 0))

    def test_frame_start_at_normal_boundaries_only(self):
        full = 0xFFFFFFFF
        model = hoc.HocModel(48)
        model.write(0x010, full)
        self.assertEqual(model.read(0x010), (0x3F, full))
        model.write(0x020, 4)
        model.write(0x008, 1)
        send(model, self.video[:2])
        self.assertEqual(model.status, hoc.COMMIT_APPLIED | hoc.FRAME_START)

        # a driver written for 1.1 clears bits 4:0 only
        model.write(0x00C, 0x1F)
        self.assertEqual(model.read(0x00C), (hoc.FRAME_START, full))
        model.write(0x00C, hoc.FRAME_START)
        self.assertEqual(model.read(0x00C), (0, full))

        # an early start sets EARLY_SOF only, the next normal boundary sets the bit again
        send(model, self.video)
        self.assertEqual(model.status, hoc.EARLY_SOF)
        model.complete()
        send(model, self.video[:1])
        self.assertEqual(model.status, hoc.EARLY_SOF | hoc.FRAME_DONE | hoc.FRAME_START)

        model.reset()
        self.assertEqual(model.read(0x00C), (0, full))
        self.assertEqual(model.read(0x010), (0, full))

    def test_reset_keeps_curve_storage(self):
        model = composed_model()
        model.reset()
        self.assertEqual(model.read(0x100), (curves.standard_table(48)[0], 0xFFFFFFFF))
        self.assertEqual(model.read(0x004), (1, 0xFFFFFFFF))
        self.assertEqual(model.read(0x800)[1] & 0x8F0FFFFF, 0)
        model.forget_curves()
        self.assertEqual(model.read(0x100), (0, 0))

    def test_run_frame(self):
        words = [[hoc.pixels_word(line[4 * w:4 * w + 4]) for w in range(4)] for line in self.pixels]
        registers = {0x004: 0, 0x020: 4, 0x024: 0x00010004}
        for stage, offset in hoc.STAGE_REGISTERS.items():
            registers[offset] = curves.stage_register(*curves.ALLOCATIONS[48][stage])
        result = hoc.run_frame(registers, curves.standard_table(48), 0x1000, self.video, words)
        model = composed_model()
        model.queue_graphics(hoc.Assignment(hoc.GraphicsFrame(self.pixels)))
        self.assertEqual(result.beats, send(model, self.video))
        self.assertEqual(result.row_flags, [True] * 4 + [False] * 4)
        self.assertEqual(result.region_flags, ([True] * 4 + [False] * 12) * 4 + [False] * 64)


def region_figures(video, region_w, region_h, entries=48):
    """(maximum, sum) of every region that the lines reach, straight from the pixels."""
    table = curves.standard_table(entries)
    start, k = curves.ALLOCATIONS[entries][PQ]
    figures = {}
    for y, line in enumerate(video):
        for x, data in enumerate(line):
            value = hoc.luminance([hoc.curve(table, PQ, start, k, c) for c in hoc.split_video(data)])
            region = 16 * min(y // region_h, 7) + min(x // region_w, 15)
            maximum, total = figures.get(region, (0, 0))
            figures[region] = (max(maximum, value), total + value)
    return figures


def stats_entry(model, region):
    word0, mask0 = model.read(0x800 + 8 * region)
    word1, mask1 = model.read(0x804 + 8 * region)
    if mask0 != 0xFFFFFFFF or mask1 != 0xFFFFFFFF:
        return None
    return word0 & 0xFFFFF, ((word0 >> 24) & 0xF) << 32 | word1, bool(word0 >> 31)


class Statistics(unittest.TestCase):
    def frame(self, rng, width, height=4, level=(0, 4095)):
        return [[hoc.join_video([rng.randint(*level) for _ in range(3)]) for _ in range(width)]
                for _ in range(height)]

    def test_window_switches_at_frame_end(self):
        rng = random.Random(9)
        first = self.frame(rng, 64)
        second = self.frame(rng, 64)
        model = composed_model()
        model.queue_graphics(hoc.Assignment(None))
        send(model, first)
        self.assertEqual(model.read(0x01C), (0, 0xFFFFFFFF))
        model.complete()
        self.assertEqual(model.read(0x01C), (0x0F, 0xFFFFFFFF))
        figures = region_figures(first, 4, 1)
        for region in range(128):
            if region in figures:
                self.assertEqual(stats_entry(model, region), figures[region] + (False,))
            else:
                self.assertIsNone(stats_entry(model, region))

        # the next frame writes the other bank, shown only once it has drained
        model.queue_graphics(hoc.Assignment(None))
        send(model, second)
        self.assertEqual(stats_entry(model, 0), figures[0] + (False,))
        model.complete()
        self.assertEqual(stats_entry(model, 0), region_figures(second, 4, 1)[0] + (False,))

    def test_first_write_does_not_read(self):
        # the third frame writes the first frame's bank with lines a quarter as long
        rng = random.Random(10)
        bright = self.frame(rng, 64, level=(3000, 4095))
        dark = self.frame(rng, 16, level=(0, 2000))
        model = composed_model()
        knots = [0x1000 + 0x800 * n for n in range(9)]
        for n, knot in enumerate(knots):
            model.write(0x070 + 4 * n, knot)
        model.write(0x094, 256)
        model.write(0x098, 1 << 22)
        model.write(0x008, 1)
        for video in (bright, bright, dark):
            opaque = hoc.GraphicsFrame([[0xFF000000] * len(video[0]) for _ in range(4)])
            model.queue_graphics(hoc.Assignment(opaque))
            send(model, video)
            model.complete()
        stale = region_figures(bright, 4, 1)
        fresh = region_figures(dark, 4, 1)
        for region in range(64):
            expected = fresh[region] if region % 16 < 4 else stale[region]
            self.assertEqual(stats_entry(model, region), expected + (True,), region)
        self.assertEqual(model.read(0x01C), (0x0F, 0xFFFFFFFF))

        # the stale regions have larger sums, but only this frame's regions count
        mean = min(hoc.rhu(max(total for maximum, total in fresh.values()) << 22, 24), 1048575)
        self.assertEqual(model.pending_gain, hoc.gain_curve(knots, mean))

    def test_early_start_rewrites_same_bank(self):
        rng = random.Random(11)
        full = self.frame(rng, 64)
        cut = self.frame(rng, 64, height=2)
        narrow = self.frame(rng, 16)
        model = composed_model()
        model.write(0x094, 256)
        model.queue_graphics(hoc.Assignment(None))
        send(model, full)
        model.complete()
        shown = [stats_entry(model, region) for region in range(128)]
        gain = (model.gain_state, model.pending_gain)

        # 94 pixels, then an early start: the segment of pixels 92 and 93 never reaches the bank
        model.queue_graphics(hoc.Assignment(None))
        model.queue_graphics(hoc.Assignment(None))
        send(model, [cut[0]])
        for data in cut[1][:30]:
            model.video_beat(data, 0, 0)
        send(model, narrow)
        self.assertTrue(model.status & hoc.EARLY_SOF)
        self.assertEqual([stats_entry(model, region) for region in range(128)], shown)
        self.assertEqual(model.read(0x01C), (0x0F, 0xFFFFFFFF))
        model.complete()

        closed = region_figures([cut[0], cut[1][:28]], 4, 1)
        fresh = region_figures(narrow, 4, 1)
        for region in range(128):
            if region in fresh:
                expected = fresh[region] + (False,)
            elif region in closed:
                expected = closed[region] + (False,)
            else:
                expected = None
            self.assertEqual(stats_entry(model, region), expected, region)
        self.assertEqual(model.read(0x01C), (0x0F, 0xFFFFFFFF))
        self.assertEqual((model.gain_state, model.pending_gain), gain)

    def test_bypass_leaves_statistics(self):
        rng = random.Random(12)
        video = self.frame(rng, 64)
        model = composed_model()
        model.queue_graphics(hoc.Assignment(None))
        send(model, video)
        model.complete()
        shown = [stats_entry(model, region) for region in range(128)]
        banks = [[list(entry) for entry in bank] for bank in model.banks]
        model.write(0x00C, 0x1F)
        model.write(0x004, 1)
        model.write(0x008, 1)
        send(model, self.frame(rng, 32, height=2) + self.frame(rng, 64, height=2))
        model.complete()
        self.assertEqual(model.status, hoc.FRAME_DONE | hoc.COMMIT_APPLIED | hoc.FRAME_START)
        self.assertEqual([stats_entry(model, region) for region in range(128)], shown)
        self.assertEqual(model.banks, banks)
        self.assertEqual(model.read(0x01C), (0x0F, 0xFFFFFFFF))

    def test_sum_wraps(self):
        self.assertEqual(hoc.merge_entry([5, (1 << 36) - 3, False], (7, 10, True)), [7, 7, True])
        self.assertEqual(hoc.merge_entry([9, 4, None], (7, 10, False)), [9, 14, None])

    def test_short_line_leaves_statistics_undefined(self):
        rng = random.Random(13)
        video = self.frame(rng, 64)
        video[2] = video[2][:3]
        model = composed_model()
        model.write(0x070, 0x0800)
        model.write(0x008, 1)
        model.queue_graphics(hoc.Assignment(None))
        send(model, self.frame(rng, 64))
        model.queue_graphics(hoc.Assignment(None))
        send(model, video)
        model.complete()
        self.assertEqual(model.read(0x01C)[1], 0xFFFFFF00)
        self.assertIsNone(stats_entry(model, 0))
        self.assertIsNone(model.pending_gain)

        # with equal knots, or a filter that holds, every outcome gives the same gain
        for knot, a in ((0x1000, 32), (0x0800, 0)):
            model = composed_model()
            model.write(0x070, knot)
            model.write(0x094, a)
            model.write(0x008, 1)
            model.queue_graphics(hoc.Assignment(None))
            send(model, video)
            model.complete()
            self.assertEqual(model.pending_gain, 0x1000)

    def test_late_covered_flags(self):
        rng = random.Random(14)
        video = self.frame(rng, 64)
        video[3][40] = hoc.join_video([4095, 4095, 4095])
        graphics = hoc.GraphicsFrame([[0x80000000] * 64 for _ in range(4)])
        late = [[3, 40, 3, 43]]
        for knots, expected in (([0x1000 + 0x800 * n for n in range(9)], None),
                                ([0x1000] * 9, 0x1000)):
            model = composed_model()
            for n, knot in enumerate(knots):
                model.write(0x070 + 4 * n, knot)
            model.write(0x094, 256)
            model.write(0x098, 1 << 22)
            model.write(0x008, 1)
            model.queue_graphics(hoc.Assignment(graphics, late=late))
            send(model, video)
            model.complete()
            self.assertEqual(model.pending_gain, expected)
            self.assertEqual(model.read(0x800 + 8 * (48 + 10))[1], 0x7FFFFFFF)
            self.assertEqual(model.read(0x800 + 8 * (48 + 9))[1], 0xFFFFFFFF)


class Allocation(unittest.TestCase):
    def test_rule_matches_table(self):
        for count in (48, 64):
            self.assertEqual(curves.standard_allocation(count), curves.ALLOCATIONS[count])
        for count in range(curves.MINIMUM_ENTRIES, 65):
            allocation = curves.standard_allocation(count)
            used = 0
            for stage in curves.STAGES:
                start, k = allocation[stage]
                self.assertEqual(start, used)
                curves.stage_entries(stage, k)
                used += hoc.stage_segments(stage, k)
            self.assertLessEqual(used, count)
        with self.assertRaises(ValueError):
            curves.standard_allocation(39)


# Scenario files through the generator

def scenario(steps, **extra):
    document = {
        "video": {
            "v": {"width": 64, "height": 4, "pixels": {"random": 1}},
            "v_long": {"width": 256, "height": 4, "pixels": {"random": 2}},
        },
        "graphics": {
            "g": {"width": 64, "height": 4, "pixels": {"random": 3}},
            "g_long": {"width": 256, "height": 4, "pixels": {"random": 4, "alpha": [1, 255]}},
        },
        "steps": [
            {"curves": "standard"},
            {"write": "FRAME_HEIGHT", "value": 4},
            {"write": "REGION_SIZE", "value": "0x00010004"},
            {"write": "CONTROL", "value": 0},
            {"commit": True},
        ] + steps,
    }
    document.update(extra)
    return document


class Generator(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="hoc_model_")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def generate(self, document, name="case"):
        path = os.path.join(self.folder, name + ".json")
        with open(path, "w") as handle:
            json.dump(document, handle)
        gen_cases.generate(path)
        files = {}
        for file_name in ("program.txt", "video.hex", "gfx.hex", "expect.hex", "counts.txt",
                          "README.txt"):
            with open(os.path.join(self.folder, name, file_name)) as handle:
                files[file_name] = handle.read().splitlines()
        return files

    def test_formats_and_repeat(self):
        document = scenario([
            {"frame": "v", "gfx": "g"},
            {"settle": True},
            {"check_regs": True},
            {"frame": "v", "gfx": "g", "gfx_send": "ahead"},
            {"check_stats": True},
        ])
        files = self.generate(document)
        self.assertEqual(files, self.generate(document))
        counts = [len(files[name]) for name in ("video.hex", "gfx.hex", "expect.hex", "program.txt")]
        self.assertEqual(files["counts.txt"], ["%d" % n for n in counts])
        entries = gen_cases.design_curve_entries()
        self.assertEqual(files["program.txt"][0], "R 000 484f43%02x ffffffff" % entries)
        self.assertTrue(all(len(line.split()) == 6 for line in files["expect.hex"]))
        self.assertTrue(all(len(line.split()) == 4 for line in files["gfx.hex"]))
        self.assertEqual([int(line.split()[5], 16) for line in files["expect.hex"]], list(range(512)))

        # FRAME_DONE is read after the settle in full, and the window of the first frame
        program = files["program.txt"]
        status = program[program.index("SETTLE") + 1]
        self.assertEqual(status.split()[0:2], ["R", "00c"])
        self.assertEqual(int(status.split()[2], 16) & 0x11, 0x11)
        self.assertEqual(int(status.split()[3], 16) & 0x11, 0x11)

    def test_pairing_after_frame_without_graphics(self):
        with self.assertRaises(hoc.ScenarioError):
            self.generate(scenario([{"frame": "v", "gfx": None}, {"frame": "v", "gfx": "g"}]))
        self.generate(scenario([{"frame": "v", "gfx": None},
                                {"frame": "v", "gfx": "g", "gfx_send": "after"}]))

    def test_gfx_send_waiting(self):
        steps = [
            {"frame": "v", "gfx": "g"},
            {"frame": "v", "gfx": None, "gfx_send": "waiting", "gfx_wait": 100},
            {"frame": "v", "gfx": "g", "gfx_send": "waiting", "gfx_wait": 100},
        ]
        files = self.generate(scenario(steps))
        idle = "IDLE %x" % gen_cases.FRAME_END_CYCLES
        self.assertEqual(files["program.txt"][-13:], [
            "SENT", "GFX 40", "VIDEO 100",
            "SENT", idle, "IDLE 64", "VIDEO 100",
            "SENT", idle, "GFX 40", "IDLE 64", "VIDEO 100",
            "END"])

        # transparent without graphics, then exact with the graphics sent while the block waits
        first, second, third = [[line.split() for line in files["expect.hex"][n:n + 256]]
                                for n in (0, 256, 512)]
        self.assertTrue(all(fields[0] == fields[3] and fields[4] == "0" for fields in second))
        self.assertTrue(all(fields[4] == "0" for fields in third))
        self.assertEqual([fields[0] for fields in third], [fields[0] for fields in first])
        self.assertNotEqual([fields[0] for fields in third], [fields[0] for fields in second])

        with self.assertRaises(hoc.ScenarioError):
            self.generate(scenario([{"frame": "v", "gfx": "g", "gfx_send": "after", "gfx_wait": 10}]))
        with self.assertRaises(hoc.ScenarioError):
            self.generate(scenario([{"frame": "v", "gfx": None, "gfx_send": "before", "gfx_wait": 10}]))

    def test_frame_list_with_early_starts(self):
        document = scenario([
            {"frame": "v", "gfx": "g"},
            {"frame": ["v_cut", "v_one", "v"], "gfx": ["g", "g_b", "g_c"], "gfx_send": "waiting",
             "gfx_wait": 50},
            {"frame": "v", "gfx": "g_c"},
        ])
        document["video"]["v_cut"] = {"lines": [16], "cut": True, "pixels": {"random": 5}}
        document["video"]["v_one"] = {"lines": [1], "cut": True, "pixels": {"random": 6}}
        document["graphics"]["g_b"] = {"width": 64, "height": 4, "pixels": {"random": 7}}
        document["graphics"]["g_c"] = {"width": 64, "height": 4, "pixels": {"random": 8}}
        files = self.generate(document)
        program = files["program.txt"]
        self.assertEqual(program[program.index("GFX c0") + 1:program.index("GFX c0") + 3],
                         ["IDLE 32", "VIDEO 111"])

        # the cut frames end without tlast, and each start of frame is one beat after the last
        video = [line.split()[1:] for line in files["video.hex"][256:256 + 18]]
        self.assertEqual(video[0], ["1", "0"])
        self.assertEqual(video[15], ["0", "0"])
        self.assertEqual(video[16:18], [["1", "0"], ["1", "0"]])

        # the frame after the cut ones takes the third graphics frame, late after two early starts
        expect = [line.split() for line in files["expect.hex"]]
        self.assertEqual([fields[4] for fields in expect[256:273]], ["0"] * 16 + ["1"])
        third = expect[273:529]
        self.assertTrue(all(fields[4] == "1" for fields in third))
        self.assertEqual([fields[0] for fields in third], [fields[0] for fields in expect[529:]])
        self.assertTrue(all(fields[4] == "0" for fields in expect[529:]))

        with self.assertRaises(hoc.ScenarioError):
            self.generate(scenario([{"frame": ["v", "v"], "gfx": ["g"]}]))
        with self.assertRaises(hoc.ScenarioError):
            self.generate(scenario([{"frame": ["v", "v"], "gfx": ["g", "g"], "late": "all"}]))

        # waiting needs the frame before to have ended
        document["steps"].insert(-2, {"frame": "v_cut", "gfx": None})
        document["steps"][-2]["frame"] = ["v", "v_one", "v"]
        with self.assertRaises(hoc.ScenarioError):
            self.generate(document)

    def test_standard_curves_need_forty_entries(self):
        with self.assertRaises(hoc.ScenarioError):
            self.generate(scenario([], curve_entries=32))
        files = self.generate(scenario([{"frame": "v", "gfx": "g"}], curve_entries=52))
        self.assertEqual(files["program.txt"][0], "R 000 484f4334 ffffffff")

    def test_gfx_hold(self):
        document = scenario([
            {"write": "FRAME_HEIGHT", "value": 4},
            {"commit": True},
            {"frame": "v_long", "gfx": "g_long"},
            {"frame": "v_long", "gfx": "g_long", "gfx_hold": [[20, 1, 100]]},
        ])
        files = self.generate(document)
        gates = [int(line.split()[3], 16) for line in files["gfx.hex"]]
        self.assertEqual(gates[:256 + 20], [0] * (256 + 20))
        self.assertEqual(set(gates[256 + 20:]), {1024 + 256 + 100 + 1})

        # burst from raster 80 held until raster 356 was taken: late up to 2 x 356 - 80 + 128
        second = [line.split() for line in files["expect.hex"][1024:]]
        flagged = [n for n, fields in enumerate(second) if fields[4] == "1"]
        self.assertEqual(flagged, list(range(80, 2 * 356 - 80 + gen_cases.HOLD_MARGIN + 1)))

    def test_gfx_pace(self):
        document = scenario([
            {"frame": "v_long", "gfx": "g_long", "gfx_pace": [[1, 2, 16]]},
        ])
        files = self.generate(document)
        gates = [int(line.split()[3], 16) for line in files["gfx.hex"]]
        self.assertEqual(gates[:64], [0] * 64)
        self.assertEqual(gates[64:66], [256 - 16 + 1, 256 + 4 - 16 + 1])
        self.assertEqual(gates[192:], [gates[191]] * 64)

    def test_core_reset_in_frame(self):
        steps = [
            {"frame": "v_long", "gfx": "g_long", "core_reset_at": [1, 10]},
            {"check_regs": True},
            {"settle": True},
            {"write": "FRAME_HEIGHT", "value": 4},
            {"write": "REGION_SIZE", "value": "0x00010004"},
            {"write": "CONTROL", "value": 0},
            {"commit": True},
            {"frame": "v_long", "gfx": "g_long"},
            {"settle": True},
            {"check_regs": True},
        ]
        files = self.generate(scenario(steps))
        program = files["program.txt"]
        at = program.index("CORE_RESET")
        self.assertEqual(program[at - 1], "WAITV %x" % (256 + 10 + 1))
        self.assertEqual(program[at + 1], "R 00c 00000000 fffffff7")
        self.assertEqual(program[at + 2], "R 014 00000000 ffffffff")
        indices = [int(line.split()[5], 16) for line in files["expect.hex"]]
        self.assertEqual(indices, list(range(267)) + list(range(1024, 2048)))

        # curves are kept, and the whole graphics frame may still arrive first
        second = [line.split() for line in files["expect.hex"][267:]]
        self.assertEqual(sum(fields[4] == "1" for fields in second), 1024)
        after = program[program.index("SETTLE", at + 3) + 1:]
        self.assertEqual(after[-6], "R 00c 00000039 fffffffd")

    def test_core_reset_near_start_is_refused(self):
        with self.assertRaises(hoc.ScenarioError):
            self.generate(scenario([{"frame": "v_long", "gfx": "g_long", "core_reset_at": [0, 5]}]))

    def test_prelude(self):
        steps = [{"prelude": 5000}, {"core_reset": True}, {"write": "CONTROL", "value": 0},
                 {"commit": True}, {"frame": "v", "gfx": "g"}]
        with self.assertRaises(hoc.ScenarioError):
            self.generate(scenario(steps))
        files = self.generate(scenario(steps[:2] + [{"curves": "standard"}] + steps[2:]))
        self.assertIn("PRELUDE 1388", files["program.txt"])
        with self.assertRaises(hoc.ScenarioError):
            self.generate(scenario([{"prelude": 100}, {"settle": True}]))

    def test_wait_video_bounds_reads(self):
        steps = [
            {"write": "GAIN_FILTER", "value": 0},
            {"commit": True},
            {"frame": "v_long", "gfx": None},
            {"wait_video": [2, 0]},
            {"read": "UNDERFLOW_COUNT"},
            {"read": "STATUS"},
            {"fabric_reset": True},
            {"read_fabric_reset": "STATS_ROWS", "after": 3},
        ]
        program = self.generate(scenario(steps))["program.txt"]
        at = program.index("WAITV %x" % (512 + 1))
        self.assertEqual(program[at + 1], "RANGE 014 %08x %08x" % (512 - gen_cases.READ_LAG + 1, 1024))
        self.assertEqual(program[at + 2], "R 00c 00000032 fffffffe")
        self.assertEqual(program[at + 3:at + 5], ["FABRIC_RESET", "READ_FABRIC_RESET 01c 3"])


if __name__ == "__main__":
    unittest.main()
