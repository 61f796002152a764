"""Bit-exact reference model of the Jialing-HOC block."""

import copy


# Stage names and input widths
LINEAR = "LINEAR"
PQ = "PQ"
ENCODE = "ENCODE"
STAGE_INPUT_WIDTH = {LINEAR: 8, PQ: 12, ENCODE: 20}
STAGE_OUTPUT_WIDTH = {LINEAR: 20, PQ: 20, ENCODE: 12}

ID_CODE = 0x484F43
LINEAR_FULL_SCALE = (1 << 20) - 1


# Numeric conventions

def rhu(n, k):
    if k == 0:
        return n
    return (n + (1 << (k - 1))) >> k


def sat(n, w):
    return min(n, (1 << w) - 1)


def rhu2_div255(n):
    return (2 * n + 255) // 510


# Reciprocal form of rhu2: floor((n + 127) / 255) as one multiply and shift, exact while
# (n + 127) x (255 x RHU2_MULTIPLIER - 2^RHU2_SHIFT) < 2^RHU2_SHIFT, which holds for every n
# below 2^28.
RHU2_MULTIPLIER = 1077952577
RHU2_SHIFT = 38


def rhu2_reciprocal(n):
    return ((n + 127) * RHU2_MULTIPLIER) >> RHU2_SHIFT


# Curve stages

def seg_addr_uniform(x, width, k):
    k = min(k, width)
    seg = x >> k
    if k >= 8:
        frac = (x >> (k - 8)) % 256
    else:
        frac = (x % (1 << k)) << (8 - k)
    return seg, frac


def seg_addr_octave(x, k):
    if x < 2:
        return 0, (x % 2) << 7
    h = min(k, 2)
    p = x.bit_length() - 1
    m = (x << (19 - p)) % (1 << 19)
    sub = m >> (19 - h)
    frac = (m >> (11 - h)) % 256
    seg = ((p - 1) << h) + sub + 1
    return seg, frac


def stage_segments(stage, k):
    """Number of entries a stage uses at segment shift k."""
    if stage == ENCODE:
        return 1 + 19 * (1 << min(k, 2))
    width = STAGE_INPUT_WIDTH[stage]
    return 1 << (width - min(k, width))


def seg_addr(stage, x, k):
    if stage == ENCODE:
        return seg_addr_octave(x, k)
    return seg_addr_uniform(x, STAGE_INPUT_WIDTH[stage], k)


def entry_fields(entry):
    return (entry >> 20) & 0xF, (entry >> 8) & 0xFFF, entry & 0xFF


def interpolate(entry, frac, width):
    exponent, base, slope = entry_fields(entry)
    return sat(rhu(((base << 8) + slope * frac) << exponent, 12), width)


class UnknownEntry(Exception):
    pass


def curve(table, stage, start, k, x):
    """One stage lookup: table is the active pool (None marks an unknown entry)."""
    seg, frac = seg_addr(stage, x, k)
    index = min(start + seg, len(table) - 1)
    entry = table[index]
    if entry is None:
        raise UnknownEntry("%s reads curve entry %d, which was never loaded" % (stage, index))
    return interpolate(entry, frac, STAGE_OUTPUT_WIDTH[stage])


# Pixel arithmetic

def matrix(coefficients, linear):
    return [sat(rhu(sum(coefficients[i][j] * linear[j] for j in range(3)), 13), 20) for i in range(3)]


def apply_gain(m, gain):
    return [sat(rhu(value * gain, 12), 20) for value in m]


def video_weight(v, alpha):
    return [rhu2_div255(value * (255 - alpha)) for value in v]


def blend(g, q):
    return [sat(gi + qi, 20) for gi, qi in zip(g, q)]


def luminance(v):
    return (269 * v[0] + 694 * v[1] + 61 * v[2] + 512) >> 10


def split_video(data):
    return [data & 0xFFF, (data >> 12) & 0xFFF, (data >> 24) & 0xFFF]


def join_video(components):
    return components[0] | (components[1] << 12) | (components[2] << 24)


def split_gfx(pixel):
    return [pixel & 0xFF, (pixel >> 8) & 0xFF, (pixel >> 16) & 0xFF], (pixel >> 24) & 0xFF


def join_gfx(components, alpha):
    return components[0] | (components[1] << 8) | (components[2] << 16) | (alpha << 24)


def word_pixels(word):
    return [(word >> (32 * i)) & 0xFFFFFFFF for i in range(4)]


def pixels_word(pixels):
    word = 0
    for i, pixel in enumerate(pixels):
        word |= pixel << (32 * i)
    return word


# Gain unit

def gain_curve(knots, mean):
    i = mean >> 17
    f = mean % (1 << 17)
    return rhu(knots[i] * ((1 << 17) - f) + knots[i + 1] * f, 17)


def gain_filter(state, target, a):
    a = min(a, 256)
    return rhu(state * (256 - a) + (target << 8) * a, 8)


def gain_update(state, maxsum, recip, knots, a):
    """One covered frame: returns (mean, target, new state, pending gain)."""
    mean = sat(rhu(maxsum * recip, 24), 20)
    target = gain_curve(knots, mean)
    state = gain_filter(state, target, a)
    return mean, target, state, sat(rhu(state, 8), 16)


# Register map

REGISTERS = {
    "ID": 0x000,
    "CONTROL": 0x004,
    "COMMIT": 0x008,
    "STATUS": 0x00C,
    "IRQ_ENABLE": 0x010,
    "UNDERFLOW_COUNT": 0x014,
    "ACTIVE_GAIN": 0x018,
    "STATS_ROWS": 0x01C,
    "FRAME_HEIGHT": 0x020,
    "REGION_SIZE": 0x024,
    "STAGE_LINEAR": 0x028,
    "STAGE_PQ": 0x02C,
    "STAGE_ENCODE": 0x030,
    "GAIN_FILTER": 0x094,
    "GAIN_RECIP": 0x098,
}
for _i in range(3):
    for _j in range(3):
        REGISTERS["MATRIX_%d%d" % (_i, _j)] = 0x040 + 4 * (3 * _i + _j)
for _n in range(9):
    REGISTERS["GAIN_KNOT%d" % _n] = 0x070 + 4 * _n
for _n in range(64):
    REGISTERS["CURVE%d" % _n] = 0x100 + 4 * _n

STAGE_REGISTERS = {LINEAR: 0x028, PQ: 0x02C, ENCODE: 0x030}
BT709_TO_BT2020 = [[5140, 2698, 355], [566, 7533, 93], [134, 721, 7337]]

# Per-frame registers: offset -> (write mask, reset value)
PER_FRAME = {
    0x004: (0x1, 0x1),
    0x020: (0xFFF, 2160),
    0x024: (0x0FFF0FFF, 0x010E00F0),
    0x028: (0xF3F, 0x500),
    0x02C: (0xF3F, 0x808),
    0x030: (0xF3F, 0x018),
    0x094: (0x1FF, 32),
    0x098: (0xFFFFFF, 259),
}
for _i in range(3):
    for _j in range(3):
        PER_FRAME[0x040 + 4 * (3 * _i + _j)] = (0x3FFF, BT709_TO_BT2020[_i][_j])
for _n in range(9):
    PER_FRAME[0x070 + 4 * _n] = (0xFFFF, 0x1000)

FRAME_DONE = 0x01
UNDERFLOW = 0x02
EARLY_SOF = 0x04
DROPPED = 0x08
COMMIT_APPLIED = 0x10
FRAME_START = 0x20

GAIN_STATE_RESET = 0x100000
GAIN_RESET = 0x1000
STATS_BASE = 0x800
REGIONS = 128
SUM_MODULUS = 1 << 36
MINIMUM_LINE = 4


def register_offset(name):
    if isinstance(name, int):
        return name
    text = str(name).strip()
    if text.upper() in REGISTERS:
        return REGISTERS[text.upper()]
    return int(text, 0)


class ScenarioError(Exception):
    pass


class Settings:
    """Active settings of one frame."""

    def __init__(self, registers, curves, gain):
        self.bypass = registers[0x004] & 1
        self.frame_height = registers[0x020]
        self.region_w = registers[0x024] & 0xFFF
        self.region_h = (registers[0x024] >> 16) & 0xFFF
        self.stages = {}
        for stage, offset in STAGE_REGISTERS.items():
            self.stages[stage] = (registers[offset] & 0x3F, (registers[offset] >> 8) & 0xF)
        self.matrix = [[registers[0x040 + 4 * (3 * i + j)] for j in range(3)] for i in range(3)]
        self.knots = [registers[0x070 + 4 * n] for n in range(9)]
        self.filter = min(registers[0x094], 256)
        self.recip = registers[0x098]
        self.curves = list(curves)
        self.gain = gain
        self.cache = {LINEAR: {}, PQ: {}, ENCODE: {}}
        if self.frame_height == 0:
            raise ScenarioError("FRAME_HEIGHT is 0")

    def check_composing(self):
        if self.region_w < 4 or self.region_h < 1:
            raise ScenarioError("REGION_SIZE %dx%d is out of range" % (self.region_w, self.region_h))

    def curve(self, stage, x):
        cache = self.cache[stage]
        if x not in cache:
            start, k = self.stages[stage]
            cache[x] = curve(self.curves, stage, start, k, x)
        return cache[x]

    def video_linear(self, data):
        return [self.curve(PQ, code) for code in split_video(data)]

    def graphics_linear(self, pixel):
        if self.gain is None:
            raise ScenarioError("the active gain is unknown (a gain unit result depended on the "
                                "covered flags of late pixels or on undefined statistics)")
        components, alpha = split_gfx(pixel)
        linear = [self.curve(LINEAR, c) for c in components]
        return apply_gain(matrix(self.matrix, linear), self.gain), alpha

    def encode(self, o):
        return join_video([self.curve(ENCODE, value) for value in o])

    def compose(self, v, pixel):
        g, alpha = self.graphics_linear(pixel)
        return self.encode(blend(g, video_weight(v, alpha)))


class GraphicsFrame:
    """Graphics frame as lines of 32-bit pixels (four to a word)."""

    def __init__(self, lines, name=""):
        for line in lines:
            if len(line) % 4:
                raise ScenarioError("graphics line of %d pixels is not whole words" % len(line))
        self.lines = [list(line) for line in lines]
        self.name = name

    @classmethod
    def from_words(cls, word_lines, name=""):
        return cls([[p for word in line for p in word_pixels(word)] for line in word_lines], name)

    def words(self):
        """(word, tuser, tlast) in sending order."""
        beats = []
        for y, line in enumerate(self.lines):
            count = len(line) // 4
            for w in range(count):
                first = y == 0 and w == 0
                beats.append((pixels_word(line[4 * w:4 * w + 4]), int(first), int(w == count - 1)))
        return beats

    def pixel(self, y, x):
        if y < len(self.lines) and x < len(self.lines[y]):
            return self.lines[y][x]
        return None

    def pixels(self):
        return sum(len(line) for line in self.lines)

    def first_words(self):
        """(y, x) of the first pixel of every word, in sending order."""
        return [(y, 4 * w) for y, line in enumerate(self.lines) for w in range(len(line) // 4)]

    def unused_after(self, y, x):
        """Pixels at or after (y, x) in raster order."""
        if y >= len(self.lines):
            return 0
        return max(0, len(self.lines[y]) - x) + sum(len(line) for line in self.lines[y + 1:])


class Assignment:
    """Graphics frame paired with one frame start, and where it may be late.

    raster holds (first, last) raster indices of the video frame, and tail the graphics pixels
    that may still be unsent when the video frame ends.
    """

    def __init__(self, frame, late=None, after=False, label="", raster=None, tail=0):
        self.frame = frame
        self.late_all = late == "all"
        self.ranges = [] if late in (None, "all") else [tuple(r) for r in late]
        self.raster = [tuple(r) for r in raster or []]
        self.after = after
        self.label = label
        self.tail = tail
        self.taken = False


def unknown_entry():
    return [None, None, None]


def merge_covered(a, b):
    if a is True or b is True:
        return True
    if a is None or b is None:
        return None
    return False


def merge_entry(entry, segment):
    """Read-modify-write of a region entry with one line segment."""
    old_max, old_total, old_covered = entry
    maximum, total, covered = segment
    return [None if old_max is None else max(old_max, maximum),
            None if old_total is None else (old_total + total) % SUM_MODULUS,
            merge_covered(old_covered, covered)]


def merge_flags(flags):
    if True in flags:
        return True
    if None in flags:
        return None
    return False


def row_flags(region_flags):
    return [merge_flags(region_flags[16 * row:16 * row + 16]) for row in range(8)]


def flags_value(flags):
    """(value, known) of a list of True, False or None (unknown) flags."""
    value = 0
    known = 0
    for row, flag in enumerate(flags):
        if flag is not None:
            known |= 1 << row
            if flag:
                value |= 1 << row
    return value, known


class HocModel:
    """Block state across frames, driven by register accesses and video beats."""

    def __init__(self, curve_entries=48, start_slack=128):
        if not 1 <= curve_entries <= 64:
            raise ValueError("CURVE_ENTRIES %d" % curve_entries)
        self.curve_entries = curve_entries
        self.start_slack = start_slack
        self.outputs = []
        self.frames = []
        self.forget_curves()
        self.reset()

    # Reset and registers

    def reset(self):
        """Core reset. Curve storage and the SRAMs are not reset, but the bank select is."""
        self.shadow = {offset: reset for offset, (mask, reset) in PER_FRAME.items()}
        import curves
        if self.curve_entries >= curves.MINIMUM_ENTRIES:
            for stage, (start, k) in curves.standard_allocation(self.curve_entries).items():
                self.shadow[STAGE_REGISTERS[stage]] = (k << 8) | start
        self.active = dict(self.shadow)
        self.commit_pending = False
        self.status = 0
        self.status_maybe = 0
        self.irq_enable = 0
        self.underflow_low = 0
        self.underflow_high = 0
        self.active_gain = GAIN_RESET
        self.pending_gain = GAIN_RESET
        self.gain_state = GAIN_STATE_RESET
        self.stats_rows = (0, 0xFF)
        self.banks = [[unknown_entry() for _ in range(REGIONS)] for _ in range(2)]
        self.window = 0
        self.region_flags = [False] * REGIONS
        self.tag = 0
        self.state = "WAIT"
        self.frame = None
        self.queue = []
        self.cold_next = True
        self.reader_waiting = False
        self.unused_previous = 0

    def forget_curves(self):
        self.curve_shadow = [None] * self.curve_entries
        self.curve_active = [None] * self.curve_entries

    def snapshot(self):
        """Copy of the state that register reads see."""
        other = copy.copy(self)
        other.shadow = dict(self.shadow)
        other.curve_shadow = list(self.curve_shadow)
        other.banks = [[list(entry) for entry in bank] for bank in self.banks]
        other.region_flags = list(self.region_flags)
        other.queue = list(self.queue)
        other.outputs = []
        other.frames = []
        return other

    def write(self, offset, value):
        value &= 0xFFFFFFFF
        if offset in PER_FRAME:
            self.shadow[offset] = value & PER_FRAME[offset][0]
        elif offset == 0x008:
            if value & 1:
                self.commit_pending = True
        elif offset == 0x00C:
            self.status &= ~value & 0x3F
            self.status_maybe &= ~value & 0x3F
        elif offset == 0x010:
            self.irq_enable = value & 0x3F
        elif offset == 0x014:
            self.underflow_low = 0
            self.underflow_high = 0
        elif 0x100 <= offset < 0x200 and offset % 4 == 0:
            index = (offset - 0x100) // 4
            if index < self.curve_entries:
                self.curve_shadow[index] = value & 0xFFFFFF

    def read(self, offset):
        """(value, mask): mask has 0 where the model cannot tell the bit."""
        full = 0xFFFFFFFF
        if offset in PER_FRAME:
            return self.shadow[offset], full
        if offset == 0x000:
            return (ID_CODE << 8) | self.curve_entries, full
        if offset == 0x008:
            return int(self.commit_pending), full
        if offset == 0x00C:
            return self.status, full & ~self.status_maybe
        if offset == 0x010:
            return self.irq_enable, full
        if offset == 0x014:
            low, high = self.underflow_range()
            if low == high:
                return low, full
            return low, 0
        if offset == 0x018:
            if self.active_gain is None:
                return 0, 0
            return self.active_gain, full
        if offset == 0x01C:
            return self.stats_rows[0], full & ~(0xFF & ~self.stats_rows[1])
        if 0x100 <= offset < 0x200:
            index = (offset - 0x100) // 4
            if index >= self.curve_entries:
                return 0, full
            if self.curve_shadow[index] is None:
                return 0, 0
            return self.curve_shadow[index], full
        if STATS_BASE <= offset < 0xC00:
            region = (offset - STATS_BASE) // 8
            return self.stats_word(self.banks[self.window][region], (offset // 4) % 2)
        return 0, full

    def underflow_range(self):
        limit = 0xFFFFFFFF
        return min(self.underflow_low, limit), min(self.underflow_high, limit)

    @staticmethod
    def stats_word(entry, word):
        maximum, total, covered = entry
        if word == 1:
            if total is None:
                return 0, 0
            return total & 0xFFFFFFFF, 0xFFFFFFFF
        value = 0
        mask = 0xFFFFFFFF
        if covered is None:
            mask &= ~(1 << 31)
        elif covered:
            value |= 1 << 31
        if total is None:
            mask &= ~(0xF << 24)
        else:
            value |= ((total >> 32) & 0xF) << 24
        if maximum is None:
            mask &= ~0xFFFFF
        else:
            value |= maximum
        return value, mask

    def queue_graphics(self, assignment):
        self.queue.append(assignment)

    def take_outputs(self):
        beats = self.outputs
        self.outputs = []
        return beats

    # Video stream

    def video_beat(self, data, user, last):
        self.complete()
        if self.state == "WAIT":
            if not user:
                self.status |= DROPPED
                return
            self.boundary()
        elif user and self.frame.count > 0:
            self.early_start()
        self.frame.beat(data, user, last)
        if last and self.frame.y == self.frame.settings.frame_height:
            self.state = "DRAIN"

    def complete(self):
        """Drain and gain half of a frame whose last line has been taken."""
        if self.state == "DRAIN":
            self.frame_end()

    def boundary(self):
        if self.commit_pending:
            self.active = dict(self.shadow)
            self.curve_active = list(self.curve_shadow)
            self.commit_pending = False
            self.status |= COMMIT_APPLIED
        self.status |= FRAME_START
        self.active_gain = self.pending_gain
        self.start_frame(early=False)
        self.state = "RUN"

    def early_start(self):
        self.status |= EARLY_SOF
        frame = self.frame
        frame.interrupt()
        if frame.graphics is not None:
            unused = frame.graphics.unused_after(frame.y, frame.x)
            self.unused_previous = max(unused, frame.assignment.tail)
        self.start_frame(early=True)

    def start_frame(self, early):
        self.tag ^= 1
        self.region_flags = [False] * REGIONS
        settings = Settings(self.active, self.curve_active, self.active_gain)
        assignment = None
        slack = 0
        if settings.bypass:
            self.cold_next = True
        else:
            settings.check_composing()
            assignment = self.queue.pop(0) if self.queue else Assignment(None, label="unpaired")
            assignment.taken = True
            if assignment.frame is not None and self.reader_waiting and not assignment.after:
                raise ScenarioError("graphics %s follow a frame without graphics and must be sent "
                                    "after their video frame starts" % assignment.frame.name)
            self.reader_waiting = assignment.frame is None
            if self.cold_next or assignment.after or early:
                slack = self.start_slack
            slack += self.unused_previous
            self.unused_previous = 0
            self.cold_next = False
        self.frame = Frame(self, settings, assignment, slack, early)
        self.frames.append(self.frame)

    def frame_end(self):
        frame = self.frame
        if frame.graphics is not None:
            last = frame.y - 1
            unused = frame.graphics.unused_after(last, frame.line_lengths[last])
            self.unused_previous = max(unused, frame.assignment.tail)
        if not frame.settings.bypass:
            flags = list(self.region_flags)
            if frame.undefined:
                frame.forget_bank()
                flags = [None] * REGIONS
            self.window ^= 1
            if frame.bank is not self.banks[self.window]:
                raise AssertionError("frame wrote the bank on show")
            self.stats_rows = flags_value(row_flags(flags))
            frame.gain_result = self.gain_unit(frame.bank, flags, frame.settings, frame.undefined)
        self.status |= FRAME_DONE
        self.state = "WAIT"

    # Gain unit

    def gain_unit(self, bank, flags, settings, undefined):
        if undefined:
            # any sum could win; harmless only with equal knots or a filter that holds its state
            if len(set(settings.knots)) > 1 and settings.filter != 0:
                return self.gain_unknown("the frame's statistics are not defined")
            outcomes = {None, 0}
        else:
            sure = []
            maybe = []
            for region in range(REGIONS):
                if not flags[region]:
                    continue
                maximum, total, covered = bank[region]
                if covered is True:
                    sure.append(total)
                elif covered is None:
                    maybe.append(total)
            if sure:
                top = max(sure)
                outcomes = {top} | {t for t in maybe if t > top}
            else:
                outcomes = {None} | set(maybe)
        results = {}
        for maxsum in outcomes:
            state, pending, detail = self.gain_outcome(settings, maxsum)
            results[(state, pending)] = detail
        if len(results) > 1:
            return self.gain_unknown("the covered flags of late pixels decide the gain")
        (state, pending), detail = results.popitem()
        self.gain_state = state
        self.pending_gain = pending
        if len(outcomes) > 1:
            return ("same result for every outcome", state, pending)
        return detail

    def gain_outcome(self, settings, maxsum):
        if maxsum is None:
            return self.gain_state, self.pending_gain, ("hold",)
        if self.gain_state is None and settings.filter != 256:
            return None, None, ("unknown",)
        state = self.gain_state if self.gain_state is not None else 0
        mean, target, state, pending = gain_update(state, maxsum, settings.recip, settings.knots,
                                                   settings.filter)
        return state, pending, ("update", maxsum, mean, target, state, pending)

    def gain_unknown(self, reason):
        self.gain_state = None
        self.pending_gain = None
        return ("unknown", reason)

    # Event counts from a frame

    def count_underflow(self, sure):
        self.underflow_high += 1
        self.status_maybe |= UNDERFLOW & ~self.status
        if sure:
            self.underflow_low += 1
            self.status |= UNDERFLOW
            self.status_maybe &= ~UNDERFLOW


class Frame:
    """One frame from its start of frame: output beats and statistics."""

    def __init__(self, model, settings, assignment, slack, early):
        self.model = model
        self.settings = settings
        self.assignment = assignment
        self.graphics = assignment.frame if assignment is not None else None
        self.slack = slack
        self.early = early
        self.bank = None if settings.bypass else model.banks[model.window ^ 1]
        self.undefined = False
        self.y = 0
        self.x = 0
        self.count = 0
        self.line_lengths = []
        self.line_slack = {}
        self.segment = None
        self.gain_result = None
        self.beats = []
        self.alternatives = 0

    def late(self, y, x):
        assignment = self.assignment
        if assignment.late_all or self.count < self.slack or x < self.line_slack.get(y, 0):
            return True
        for first, last in assignment.raster:
            if first <= self.count <= last:
                return True
        for y0, x0, y1, x1 in assignment.ranges:
            if (y0, x0) <= (y, x) <= (y1, x1):
                return True
        return False

    def beat(self, data, user, last):
        settings = self.settings
        if settings.bypass:
            out = (data, user, last, data, 0)
        else:
            out = self.compose(data, user, last)
        self.model.outputs.append(out)
        self.beats.append(out)
        self.count += 1
        if last:
            self.end_line()
        else:
            self.x += 1

    def compose(self, data, user, last):
        settings = self.settings
        y = self.y
        x = self.x
        v = settings.video_linear(data)
        transparent = settings.encode(v)
        pixel = self.graphics.pixel(y, x) if self.graphics is not None else None
        if pixel is None:
            self.model.count_underflow(True)
            self.accumulate(v, False)
            return (transparent, user, last, transparent, 0)
        composed = settings.compose(v, pixel)
        alpha = pixel >> 24
        if self.late(y, x):
            self.alternatives += 1
            self.model.count_underflow(False)
            self.accumulate(v, None if alpha else False)
            return (composed, user, last, transparent, 1)
        self.accumulate(v, alpha > 0)
        return (composed, user, last, composed, 0)

    # Statistics

    def accumulate(self, v, covered):
        if self.undefined:
            return
        column = min(self.x // self.settings.region_w, 15)
        if self.segment is not None and self.segment[0] != column:
            self.flush()
        y_value = luminance(v)
        if self.segment is None:
            self.segment = [column, y_value, y_value, covered]
        else:
            self.segment[1] = max(self.segment[1], y_value)
            self.segment[2] += y_value
            self.segment[3] = merge_covered(self.segment[3], covered)

    def flush(self):
        column, maximum, total, covered = self.segment
        self.segment = None
        row = min(self.y // self.settings.region_h, 7)
        region = 16 * row + column
        entry = self.bank[region]
        flags = self.model.region_flags
        if flags[region]:
            entry[:] = merge_entry(entry, (maximum, total, covered))
        else:
            # first write of the frame to this region
            entry[:] = [maximum, total % SUM_MODULUS, covered]
            flags[region] = True

    def forget_bank(self):
        for entry in self.bank:
            entry[:] = unknown_entry()

    def interrupt(self):
        """Early start: the open segment is discarded, closed ones stay in the bank."""
        self.segment = None
        if self.undefined:
            self.forget_bank()

    def end_line(self):
        if self.segment is not None:
            self.flush()
        length = self.x + 1
        if not self.settings.bypass and length < MINIMUM_LINE:
            self.undefined = True
        self.line_lengths.append(length)
        if self.graphics is not None and self.y < len(self.graphics.lines):
            excess = len(self.graphics.lines[self.y]) - length
            if excess > 0:
                self.line_slack[self.y + 1] = excess + self.model.start_slack
        self.y += 1
        self.x = 0


# Frame-level entry point

class FrameResult:
    def __init__(self, frame, model):
        self.beats = frame.beats
        self.bank = frame.bank
        self.region_flags = list(model.region_flags)
        self.row_flags = row_flags(self.region_flags)
        self.gain = frame.gain_result
        self.pending_gain = model.pending_gain
        self.gain_state = model.gain_state
        self.underflow = model.underflow_range()
        self.alternatives = frame.alternatives


def run_frame(registers, curves, gain, video_lines, gfx_word_lines=None, late=None,
              gain_state=GAIN_STATE_RESET, start_slack=0):
    """One frame with the given active settings, through its drain and gain half.

    registers maps per-frame offsets to values (others keep their reset value), curves is the
    active pool, video_lines are lists of 36-bit pixels, gfx_word_lines lists of 128-bit words as
    sent (None when the frame has no graphics). Regions that the frame does not write stay unknown.
    """
    model = HocModel(len(curves), start_slack)
    for offset, value in registers.items():
        model.shadow[offset] = value & PER_FRAME[offset][0]
    model.curve_shadow = list(curves)
    model.commit_pending = True
    model.pending_gain = gain
    model.gain_state = gain_state
    model.cold_next = False
    graphics = GraphicsFrame.from_words(gfx_word_lines) if gfx_word_lines is not None else None
    model.queue_graphics(Assignment(graphics, late))
    for y, line in enumerate(video_lines):
        for x, data in enumerate(line):
            model.video_beat(data, int(y == 0 and x == 0), int(x == len(line) - 1))
    model.complete()
    return FrameResult(model.frames[0], model)
