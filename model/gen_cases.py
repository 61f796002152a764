"""Turn scenario files tests/cases/<name>.json into bench vectors in tests/cases/<name>/."""

import argparse
import copy
import glob
import json
import os
import re
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import curves
from hoc_model import (DROPPED, ENCODE, LINEAR, PQ, STAGE_REGISTERS, UNDERFLOW, Assignment,
                       GraphicsFrame, HocModel, ScenarioError, UnknownEntry, join_gfx, join_video,
                       pixels_word, register_offset)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
FULL = 0xFFFFFFFF
SEND_MODES = ("before", "after", "ahead", "waiting")


def number(value):
    if isinstance(value, bool):
        raise ScenarioError("expected a number, got %r" % value)
    if isinstance(value, int):
        return value
    return int(str(value), 0)


# Pixel sources

def video_value(value):
    if isinstance(value, list):
        if len(value) != 3 or any(not 0 <= number(c) <= 0xFFF for c in value):
            raise ScenarioError("video value %r is not three 12-bit codes" % value)
        return join_video([number(c) for c in value])
    if isinstance(value, str):
        return int(value, 16) & 0xFFFFFFFFF
    return number(value) & 0xFFFFFFFFF


def gfx_value(value):
    if isinstance(value, list):
        if len(value) != 4 or any(not 0 <= number(c) <= 0xFF for c in value):
            raise ScenarioError("graphics value %r is not four 8-bit values" % value)
        return join_gfx([number(c) for c in value[:3]], number(value[3]))
    if isinstance(value, str):
        return int(value, 16) & 0xFFFFFFFF
    return number(value) & 0xFFFFFFFF


def video_source(source, count):
    if "random" in source:
        rng = random.Random(number(source["random"]))
        low, high = [number(v) for v in source.get("range", [0, 4095])]
        return [join_video([rng.randint(low, high) for _ in range(3)]) for _ in range(count)]
    if "constant" in source:
        return [video_value(source["constant"])] * count
    if "list" in source:
        values = [video_value(v) for v in source["list"]]
        return [values[n % len(values)] for n in range(count)]
    if "sweep" in source:
        step = number(source["sweep"])
        return [join_video([(n * step + offset) % 4096 for offset in (0, 1365, 2730)])
                for n in range(count)]
    raise ScenarioError("unknown video source %r" % source)


def gfx_source(source, count):
    if "random" in source:
        rng = random.Random(number(source["random"]))
        low, high = [number(v) for v in source.get("alpha", [0, 255])]
        premultiplied = source.get("premultiplied", True)
        pixels = []
        for _ in range(count):
            alpha = rng.randint(low, high)
            top = alpha if premultiplied else 255
            pixels.append(join_gfx([rng.randint(0, top) for _ in range(3)], alpha))
        return pixels
    if "constant" in source:
        return [gfx_value(source["constant"])] * count
    if "list" in source:
        values = [gfx_value(v) for v in source["list"]]
        return [values[n % len(values)] for n in range(count)]
    if "sweep" in source:
        step = number(source["sweep"])
        pixels = []
        for n in range(count):
            alpha = n % 256
            pixels.append(join_gfx([(n * step + 37 * k) % (alpha + 1) for k in range(3)], alpha))
        return pixels
    raise ScenarioError("unknown graphics source %r" % source)


def line_lengths(spec, name):
    if "lines" in spec:
        lengths = [number(v) for v in spec["lines"]]
    else:
        lengths = [number(spec["width"])] * number(spec["height"])
    if not lengths or any(not 1 <= n <= 4096 for n in lengths):
        raise ScenarioError("frame %s has a line outside 1 to 4096 pixels" % name)
    return lengths


def fill_lines(spec, name, lengths, source, value):
    flat = source(spec.get("pixels", {"random": 1}), sum(lengths))
    lines = []
    for length in lengths:
        lines.append(flat[:length])
        flat = flat[length:]
    for item in spec.get("set", []):
        y, x = number(item[0]), number(item[1])
        if y >= len(lines) or x >= len(lines[y]):
            raise ScenarioError("frame %s has no pixel (%d, %d)" % (name, y, x))
        lines[y][x] = value(item[2])
    return lines


def build_video(spec, name):
    lines = fill_lines(spec, name, line_lengths(spec, name), video_source, video_value)
    sof = spec.get("sof", True)
    cut = spec.get("cut", False)
    beats = []
    for y, line in enumerate(lines):
        for x, data in enumerate(line):
            last = x == len(line) - 1 and not (cut and y == len(lines) - 1)
            beats.append((data, int(sof and y == 0 and x == 0), int(last)))
    return beats


def build_graphics(spec, name):
    lengths = line_lengths(spec, name)
    if any(n % 4 for n in lengths):
        raise ScenarioError("graphics frame %s has a line that is not a multiple of 4 pixels" % name)
    return GraphicsFrame(fill_lines(spec, name, lengths, gfx_source, gfx_value), name)


# Program generation

FRAME_OPTIONS = {"frame", "gfx", "gfx_send", "gfx_wait", "late", "gfx_hold", "gfx_pace",
                 "core_reset_at", "fabric_reset_at"}

# Options that need a single video frame in the step
SINGLE_OPTIONS = {"late", "gfx_hold", "gfx_pace", "core_reset_at", "fabric_reset_at"}

# Drain and gain half of the frame before (512 cycles at most) and a margin
FRAME_END_CYCLES = 600

# Status bits that beats set, as opposed to the end of a frame
BEAT_STATUS = UNDERFLOW | DROPPED

# A read after WAITV sees every event of the beats up to this many before the waited one
READ_LAG = 8

# Positions after a held burst's catch-up point that may still be late
HOLD_MARGIN = 128

# Beats that the block may take between WAITV and a core reset reaching its logic
RESET_TAKE = 16

# Raster position before which a core reset could meet the graphics start of frame
RESET_FIRST = 64


class Chunk:
    """Raster geometry of one video frame step, for positions given as (y, x)."""

    def __init__(self, name, beats, base):
        self.name = name
        self.base = base
        self.count = len(beats)
        self.starts = []
        self.lengths = []
        x = 0
        for index, (data, user, last) in enumerate(beats):
            if x == 0:
                self.starts.append(index)
            x += 1
            if last:
                self.lengths.append(x)
                x = 0
        if x:
            self.lengths.append(x)

    def index(self, position):
        """Raster index of a pixel (y, x) that the frame has."""
        y, x = [number(v) for v in position]
        if not 0 <= y < len(self.starts) or not 0 <= x < self.lengths[y]:
            raise ScenarioError("video %s has no pixel (%d, %d)" % (self.name, y, x))
        return self.starts[y] + x

    def raster(self, y, x):
        """Raster index of graphics position (y, x): clipped to the line, or past the frame."""
        if y >= len(self.starts):
            return self.count
        return self.starts[y] + min(x, self.lengths[y])


class InFlight:
    """A video chunk that runs while the program goes on.

    start is a snapshot with the chunk's boundary applied and none of its beats' events, marks
    lists (beat index, underflow count, beat status bits) where they change, and wait is the
    last beat that a WAITV waited for.
    """

    def __init__(self, start, chunk):
        self.start = start
        self.chunk = chunk
        self.marks = [(-1, start.underflow_low, start.status & BEAT_STATUS)]
        self.wait = None

    def record(self, index, model):
        mark = (index, model.underflow_low, model.status & BEAT_STATUS)
        if mark[1:] != self.marks[-1][1:]:
            self.marks.append(mark)

    def lower(self):
        """State that a read is sure to see, apart from bits that only rise at the frame end."""
        if self.wait is None:
            return self.start
        limit = self.wait - READ_LAG
        mark = self.marks[0]
        for candidate in self.marks:
            if candidate[0] <= limit:
                mark = candidate
        view = copy.copy(self.start)
        view.underflow_low = mark[1]
        view.status = (view.status & ~BEAT_STATUS) | mark[2]
        view.status_maybe = view.status_maybe & ~BEAT_STATUS
        return view


class Generator:
    def __init__(self, scenario, curve_entries):
        self.scenario = scenario
        self.curve_entries = curve_entries
        self.model = HocModel(curve_entries, number(scenario.get("start_slack", 128)))
        self.program = []
        self.video = []
        self.gfx = []
        self.expect = []
        self.flight = None
        self.gfx_insert = None
        self.gate_floor = 0
        self.last_chunk = None
        self.last_graphics = None
        self.prelude = False
        self.video_frames = {}
        self.graphics_frames = {}
        for name, spec in scenario.get("video", {}).items():
            self.video_frames[name] = build_video(spec, name)
        for name, spec in scenario.get("graphics", {}).items():
            self.graphics_frames[name] = build_graphics(spec, name)

    def run(self):
        self.read(0x000)
        ended = self.steps(self.scenario.get("steps", []))
        if not ended:
            self.end()

    def steps(self, steps):
        for step in steps:
            if self.step(step):
                return True
        return False

    def step(self, step):
        if self.prelude and "reset" not in step and "core_reset" not in step:
            raise ScenarioError("a prelude must be followed by a reset or core_reset step")
        if "write" in step:
            self.write(register_offset(step["write"]), number(step["value"]))
        elif "read" in step:
            self.read(register_offset(step["read"]), step.get("expect"), step.get("mask"))
        elif "curves" in step:
            self.standard_curves(step)
        elif "commit" in step:
            self.write(0x008, 1)
        elif "frame" in step:
            self.frame(step)
        elif "wait_video" in step:
            self.wait_video(step["wait_video"])
        elif "stray_words" in step:
            self.stray_words(step)
        elif "sent" in step:
            self.program.append("SENT")
        elif "settle" in step:
            self.land()
            self.program.append("SETTLE")
        elif "idle" in step:
            self.program.append("IDLE %x" % number(step["idle"]))
        elif "reset" in step:
            self.land()
            self.reset_model()
            self.program.append("RESET")
        elif "core_reset" in step:
            self.core_reset()
        elif "fabric_reset" in step:
            self.program.append("FABRIC_RESET")
        elif "read_fabric_reset" in step:
            offset = register_offset(step["read_fabric_reset"])
            self.program.append("READ_FABRIC_RESET %03x %x" % (offset, number(step.get("after", 1))))
        elif "prelude" in step:
            if self.flight is not None:
                self.program.append("SETTLE")
            self.land()
            self.program.append("PRELUDE %x" % number(step["prelude"]))
            self.prelude = True
        elif "check_regs" in step:
            for name in ("STATUS", "UNDERFLOW_COUNT", "ACTIVE_GAIN", "STATS_ROWS", "COMMIT"):
                self.read(register_offset(name))
        elif "check_stats" in step:
            self.read(register_offset("STATS_ROWS"))
            for offset in range(0x800, 0xC00, 4):
                self.read(offset)
        elif "clear_status" in step:
            self.write(0x00C, 0x1F)
            self.write(0x014, 0)
        elif "repeat" in step:
            for _ in range(number(step["repeat"])):
                if self.steps(step["steps"]):
                    return True
        elif "end" in step:
            self.end()
            return True
        else:
            raise ScenarioError("unknown step %r" % step)
        return False

    # Registers

    def write(self, offset, value):
        if self.flight is not None:
            if offset in (0x00C, 0x014):
                raise ScenarioError("STATUS or UNDERFLOW_COUNT written while a frame runs; "
                                    "add a settle step before it")
            self.flight.start.write(offset, value)
        self.model.write(offset, value)
        self.program.append("W %03x %08x" % (offset, value & FULL))

    def read(self, offset, expect=None, mask=None):
        if expect is not None:
            mask = FULL if mask is None else number(mask)
            self.program.append("R %03x %08x %08x" % (offset, number(expect) & mask, mask))
            return
        value, known = self.model.read(offset)
        lower = self.flight.lower() if self.flight is not None else None
        if offset == 0x014:
            low, high = self.model.underflow_range()
            if lower is not None:
                low = min(low, lower.underflow_range()[0])
            if low != high:
                self.program.append("RANGE %03x %08x %08x" % (offset, low, high))
                return
        if lower is not None:
            early, early_known = lower.read(offset)
            known &= early_known & ~(value ^ early)
        if mask is not None:
            known &= number(mask)
        self.program.append("R %03x %08x %08x" % (offset, value & known, known))

    def standard_curves(self, step):
        if step["curves"] != "standard":
            raise ScenarioError("unknown curve set %r" % step["curves"])
        if self.curve_entries < curves.MINIMUM_ENTRIES:
            raise ScenarioError("the standard curves need at least %d entries, CURVE_ENTRIES is %d"
                                % (curves.MINIMUM_ENTRIES, self.curve_entries))
        allocation = curves.standard_allocation(self.curve_entries)
        table = curves.standard_table(self.curve_entries, allocation)
        for index, entry in enumerate(table):
            self.write(0x100 + 4 * index, entry)
        if step.get("stages", True):
            for stage in (LINEAR, PQ, ENCODE):
                self.write(STAGE_REGISTERS[stage], curves.stage_register(*allocation[stage]))

    # Resets

    def reset_model(self, leftover=0):
        if self.prelude:
            self.model.forget_curves()
            self.prelude = False
        self.model.reset()
        self.model.unused_previous = leftover
        self.gfx_insert = None

    def core_reset(self):
        """Core reset between frames: beats handed over are taken first, words not yet sent stay."""
        leftover = self.model.unused_previous
        if self.flight is not None:
            self.program.append("SENT")
            if self.last_graphics is not None:
                leftover = max(leftover, self.last_graphics.pixels())
        self.land()
        self.reset_model(leftover)
        self.program.append("CORE_RESET")

    # Frames

    def frame(self, step):
        unknown = set(step) - FRAME_OPTIONS
        if unknown:
            raise ScenarioError("unknown frame option %s" % ", ".join(sorted(unknown)))
        names = step["frame"]
        gfx_names = step.get("gfx")
        if isinstance(names, list):
            if not names or not isinstance(gfx_names, list) or len(gfx_names) != len(names):
                raise ScenarioError("a frame step with a list of video frames takes a list of as many "
                                    "graphics names")
            if set(step) & SINGLE_OPTIONS:
                raise ScenarioError("%s need a single video frame in the step"
                                    % ", ".join(sorted(set(step) & SINGLE_OPTIONS)))
        else:
            names = [names]
            gfx_names = [gfx_names]
        parts = []
        beats = []
        for name, gfx_name in zip(names, gfx_names):
            if name not in self.video_frames:
                raise ScenarioError("no video frame %r" % name)
            graphics = None
            if gfx_name is not None:
                if gfx_name not in self.graphics_frames:
                    raise ScenarioError("no graphics frame %r" % gfx_name)
                graphics = self.graphics_frames[gfx_name]
            parts.append((len(beats), name, gfx_name, graphics))
            beats = beats + self.video_frames[name]
        name = "+".join(names)
        graphics = parts[0][3] if len(parts) == 1 else None
        send = step.get("gfx_send", "before")
        if send not in SEND_MODES:
            raise ScenarioError("gfx_send %r" % send)
        late = step.get("late")
        if late is not None and late != "all":
            late = [[number(v) for v in r] for r in late]
        if "core_reset_at" in step and "fabric_reset_at" in step:
            raise ScenarioError("a frame step takes one of core_reset_at and fabric_reset_at")

        self.land()
        chunk = Chunk(name, beats, len(self.video))
        words = [word for part in parts if part[3] is not None for word in part[3].words()]
        if len(parts) == 1:
            gates, raster, tail = self.gates(step, chunk, graphics, words)
        else:
            gates, raster, tail = [0] * len(words), [], 0
        reset_at = None
        if "core_reset_at" in step:
            reset_at = chunk.index(step["core_reset_at"])
            if graphics is not None and (reset_at < RESET_FIRST
                                         or gates[0] > chunk.base + reset_at + 1 - RESET_FIRST):
                raise ScenarioError("core_reset_at of video %s must come at least %d pixels after its "
                                    "graphics start of frame is sent" % (name, RESET_FIRST))
        wait = number(step["gfx_wait"]) if "gfx_wait" in step else None
        if wait is not None and not (send == "waiting" or (send == "before" and words)):
            raise ScenarioError("gfx_wait of video %s needs gfx_send waiting, or before with graphics"
                                % name)

        gfx_line = "GFX %x" % len(words)
        if send == "ahead" and self.gfx_insert is None:
            send = "before"
        if words and send == "ahead":
            self.program.insert(self.gfx_insert, gfx_line)
        if words and send == "before":
            self.program.append("SENT")
            self.program.append(gfx_line)
        if send == "waiting":
            if self.model.state != "WAIT":
                raise ScenarioError("gfx_send waiting of video %s needs the frame before to end with "
                                    "its last line" % name)
            self.program.append("SENT")
            self.program.append("IDLE %x" % FRAME_END_CYCLES)
            if words:
                self.program.append(gfx_line)
            # A start of frame that arrives after the last beat of a frame is left for the next
            # release, so the reader's search after a frame without graphics is over.
            self.model.reader_waiting = False
        if wait is not None:
            self.program.append("IDLE %x" % wait)
        for word, gate in zip(words, gates):
            self.gate_floor = max(self.gate_floor, gate)
            self.gfx.append("%032x %d %d %x" % (word + (self.gate_floor,)))
        self.program.append("VIDEO %x" % len(beats))
        self.gfx_insert = len(self.program)
        if words and send == "after":
            self.program.append(gfx_line)
            self.gfx_insert = len(self.program)
        self.video += ["%09x %d %d" % beat for beat in beats]
        for part in parts:
            if part[3] is not None:
                self.last_graphics = part[3]

        assignments = {}
        for first, part_name, gfx_name, part_graphics in parts:
            assignment = Assignment(part_graphics, late, after=(send == "after"), label=part_name,
                                    raster=raster, tail=tail)
            self.model.queue_graphics(assignment)
            assignments[first] = (assignment, part_name, gfx_name)
        before_low = self.model.underflow_low
        before_status = self.model.status & BEAT_STATUS
        before_maybe = self.model.status_maybe & BEAT_STATUS
        self.beat(beats[0], chunk.base)
        self.check_taken(*assignments[0])
        start = self.model.snapshot()
        start.underflow_low = before_low
        start.status = (start.status & ~BEAT_STATUS) | before_status
        start.status_maybe = (start.status_maybe & ~BEAT_STATUS) | before_maybe
        flight = InFlight(start, chunk)
        flight.record(0, self.model)
        last = len(beats) if reset_at is None else reset_at + 1
        for index in range(1, last):
            self.beat(beats[index], chunk.base + index)
            if index in assignments:
                self.check_taken(*assignments[index])
            flight.record(index, self.model)
        if self.model.queue:
            raise ScenarioError("graphics queued for video %s were not used" % name)

        if reset_at is not None:
            flight = self.reset_in_frame(chunk, beats, reset_at, graphics)
        elif "fabric_reset_at" in step:
            position = chunk.index(step["fabric_reset_at"])
            self.program.append("WAITV %x" % (chunk.base + position + 1))
            self.program.append("FABRIC_RESET")
            flight.wait = position
        self.model.complete()
        self.flight = flight
        self.last_chunk = chunk if reset_at is None and len(parts) == 1 else None

    def check_taken(self, assignment, name, gfx_name):
        """The first beat of video name has been played: its graphics must have been taken."""
        if not assignment.taken:
            self.model.queue.remove(assignment)
            if assignment.frame is not None:
                raise ScenarioError("graphics %s are paired with video %s, whose first beat starts "
                                    "no composed frame (dropped, or in BYPASS)" % (gfx_name, name))

    def reset_in_frame(self, chunk, beats, position, graphics):
        """Core reset once beat position has been taken; the rest of the frame is dropped."""
        self.program.append("WAITV %x" % (chunk.base + position + 1))
        self.program.append("CORE_RESET")
        self.reset_model(graphics.pixels() if graphics is not None else 0)
        flight = InFlight(self.model.snapshot(), chunk)
        for index in range(position + 1, len(beats)):
            self.beat(beats[index], chunk.base + index)
        remaining = len(beats) - position - 1
        if 0 < remaining <= RESET_TAKE:
            # these may all be taken before the reset acts, and then none is dropped
            self.model.status &= ~DROPPED
            self.model.status_maybe |= DROPPED
        return flight

    def gates(self, step, chunk, graphics, words):
        """Hold of every word (video beats to be taken first), late raster ranges and tail."""
        gates = [0] * len(words)
        raster = []
        tail = 0
        holds = step.get("gfx_hold", [])
        paces = step.get("gfx_pace", [])
        if (holds or paces) and graphics is None:
            raise ScenarioError("gfx_hold or gfx_pace on video %s without graphics" % chunk.name)
        first_words = graphics.first_words() if graphics is not None else []
        for y0, y1, lead in [[number(v) for v in pace] for pace in paces]:
            for word, (y, x) in enumerate(first_words):
                if y0 <= y <= y1:
                    target = chunk.raster(y, x) - lead
                    if target >= 0:
                        gates[word] = max(gates[word], chunk.base + min(target, chunk.count - 1) + 1)
        if any(len(hold) != 3 for hold in holds):
            raise ScenarioError("a gfx_hold item is [word, y, x]")
        release = -1
        for word, y, x in sorted([number(v) for v in hold] for hold in holds):
            position = (y, x)
            if not 0 <= word < len(words):
                raise ScenarioError("gfx_hold word %d is outside graphics %s" % (word, graphics.name))
            release = max(release, chunk.index(position))
            for later in range(word, len(words)):
                gates[later] = max(gates[later], chunk.base + release + 1)

            # released at two pixels a cycle, the burst has passed the video by 2P - Q
            first = chunk.raster(*first_words[word])
            end = 2 * release - first + HOLD_MARGIN
            if first < chunk.count and end >= first:
                raster.append((first, min(end, chunk.count - 1)))
            if end >= chunk.count - 1:
                tail = max(tail, 4 * (len(words) - word))
        return gates, raster, tail

    def stray_words(self, step):
        """Words without start of frame, which the reader discards while it looks for one.

        Only the last word is marked, with end of line. The model never sees them.
        """
        frame = self.model.frame
        if (self.flight is None or frame is None or frame.settings.bypass
                or not self.model.reader_waiting):
            raise ScenarioError("stray_words must follow a composed frame step without graphics")
        count = number(step["stray_words"])
        if count < 1:
            raise ScenarioError("stray_words needs at least one word")
        pixels = gfx_source(step.get("pixels", {"random": 1}), 4 * count)
        for index in range(count):
            data = pixels_word(pixels[4 * index:4 * index + 4])
            self.gfx.append("%032x 0 %d %x" % (data, int(index == count - 1), self.gate_floor))
        self.program.append("GFX %x" % count)
        self.gfx_insert = len(self.program)

    def wait_video(self, position):
        chunk = self.last_chunk
        if chunk is None:
            raise ScenarioError("wait_video needs an earlier frame step without core_reset_at")
        index = chunk.index(position)
        self.program.append("WAITV %x" % (chunk.base + index + 1))
        if self.flight is not None and self.flight.chunk is chunk:
            self.flight.wait = max(self.flight.wait if self.flight.wait is not None else -1, index)

    def beat(self, beat, index):
        try:
            self.model.video_beat(*beat)
        except UnknownEntry as error:
            raise ScenarioError(str(error))
        for out in self.model.take_outputs():
            self.expect.append("%09x %d %d %09x %d %x" % (out + (index,)))

    def land(self):
        """The program has waited for the frame in flight, or is about to."""
        self.flight = None

    def end(self):
        self.land()
        self.program.append("END")


def design_curve_entries():
    """CURVE_ENTRIES as the RTL package sets it."""
    package = os.path.join(REPOSITORY, "rtl", "hoc_pkg.sv")
    with open(package) as handle:
        found = re.search(r"parameter\s+int\s+CURVE_ENTRIES\s*=\s*(\d+)", handle.read())
    if not found:
        raise ScenarioError("rtl/hoc_pkg.sv sets no CURVE_ENTRIES")
    return int(found.group(1))


def generate(path, curve_entries=None, out_root=None):
    with open(path) as handle:
        scenario = json.load(handle)
    name = os.path.splitext(os.path.basename(path))[0]
    entries = number(scenario.get("curve_entries", curve_entries or design_curve_entries()))
    if not 32 <= entries <= 64:
        raise ScenarioError("CURVE_ENTRIES %d is outside 32 to 64" % entries)
    generator = Generator(scenario, entries)
    generator.run()

    folder = os.path.join(out_root or os.path.dirname(os.path.abspath(path)), name)
    os.makedirs(folder, exist_ok=True)
    files = {
        "program.txt": generator.program,
        "video.hex": generator.video,
        "gfx.hex": generator.gfx,
        "expect.hex": generator.expect,
    }
    files["counts.txt"] = ["%d" % len(files[key])
                           for key in ("video.hex", "gfx.hex", "expect.hex", "program.txt")]
    for file_name, lines in files.items():
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write("Generated by model/gen_cases.py from tests/cases/%s.json (CURVE_ENTRIES %d). "
                     "Do not edit.\n" % (name, entries))
    alternatives = sum(frame.alternatives for frame in generator.model.frames)
    return folder, len(generator.expect), alternatives


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenarios", nargs="*", help="scenario files (default: tests/cases/*.json)")
    parser.add_argument("--curve-entries", type=int, help="CURVE_ENTRIES when a scenario sets none")
    parser.add_argument("--out", help="folder for the generated folders (default: beside each file)")
    args = parser.parse_args()
    paths = args.scenarios or sorted(glob.glob(os.path.join(CASES, "*.json")))
    if not paths:
        print("gen_cases: no scenario files", file=sys.stderr)
        return 1
    status = 0
    for path in paths:
        try:
            folder, beats, alternatives = generate(path, args.curve_entries, args.out)
        except (ScenarioError, KeyError, ValueError) as error:
            print("gen_cases: %s: %s" % (path, error), file=sys.stderr)
            status = 1
            continue
        print("%s: %d output beats, %d with a transparent alternative" % (folder, beats, alternatives))
    return status


if __name__ == "__main__":
    sys.exit(main())
