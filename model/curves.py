"""Standard curve tables of Jialing-HOC and their worst error (--report)."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from hoc_model import (ENCODE, LINEAR, PQ, LINEAR_FULL_SCALE, STAGE_INPUT_WIDTH, curve,
                       stage_segments)

# SMPTE ST 2084
M1 = 2610 / 16384
M2 = 2523 / 4096 * 128
C1 = 3424 / 4096
C2 = 2413 / 4096 * 32
C3 = 2392 / 4096 * 32

PQ_PEAK = 10000.0
SDR_WHITE = 203.0
PQ_CODE_MAX = 4095
STAGES = (LINEAR, PQ, ENCODE)

# Standard allocation of the pool: stage -> (start entry S, segment shift k). The 32-entry row is
# kept for the error report only, since the standard curves need at least 40 entries.
ALLOCATIONS = {
    32: {LINEAR: (0, 6), PQ: (4, 9), ENCODE: (12, 0)},
    40: {LINEAR: (0, 6), PQ: (4, 8), ENCODE: (20, 0)},
    48: {LINEAR: (0, 5), PQ: (8, 8), ENCODE: (24, 0)},
    64: {LINEAR: (0, 5), PQ: (8, 7), ENCODE: (40, 0)},
}
MINIMUM_ENTRIES = 40


def pq_eotf(code):
    """Normalized PQ signal to normalized luminance (1.0 = 10,000 cd/m2)."""
    power = code ** (1 / M2)
    return (max(power - C1, 0.0) / (C2 - C3 * power)) ** (1 / M1)


def pq_inverse_eotf(luminance):
    power = luminance ** M1
    return ((C1 + C2 * power) / (1 + C3 * power)) ** M2


def srgb_eotf(signal):
    if signal <= 0.04045:
        return signal / 12.92
    return ((signal + 0.055) / 1.055) ** 2.4


def ideal(stage, x):
    """Exact curve in output units at a real input x (beyond the top by the same formula)."""
    if stage == LINEAR:
        return srgb_eotf(x / 255) * SDR_WHITE / PQ_PEAK * LINEAR_FULL_SCALE
    if stage == PQ:
        return pq_eotf(x / PQ_CODE_MAX) * LINEAR_FULL_SCALE
    return pq_inverse_eotf(x / LINEAR_FULL_SCALE) * PQ_CODE_MAX


def segment_starts(stage, k):
    """Start of every segment and the start of the one after the last."""
    if stage == ENCODE:
        h = min(k, 2)
        starts = [0.0]
        for p in range(1, 20):
            for sub in range(1 << h):
                starts.append(2.0 ** p + sub * 2.0 ** (p - h))
        starts.append(2.0 ** 20)
        return starts
    width = STAGE_INPUT_WIDTH[stage]
    size = 1 << min(k, width)
    return [float(n * size) for n in range(stage_segments(stage, k) + 1)]


def round_half_up(value):
    return int(math.floor(value + 0.5))


def fit_entry(start_value, rise, clamp=False):
    for exponent in range(16):
        unit = 2.0 ** (exponent - 4)
        base = round_half_up(start_value / unit)
        slope = round_half_up(rise / unit)
        if base <= 0xFFF and 0 <= slope <= 0xFF:
            return (exponent << 20) | (base << 8) | slope
    if not clamp:
        raise ValueError("no exponent holds base %g and rise %g" % (start_value, rise))

    # Rise above 255 x 2^11: largest slope at the largest exponent
    base = round_half_up(start_value / 2.0 ** 11)
    return (15 << 20) | (base << 8) | 0xFF


def stage_entries(stage, k, clamp=False):
    starts = segment_starts(stage, k)
    values = [ideal(stage, x) for x in starts]
    return [fit_entry(values[n], values[n + 1] - values[n], clamp) for n in range(len(starts) - 1)]


def standard_allocation(curve_entries):
    """Allocation for 40 to 64 entries: spare entries refine PQ first, then LINEAR."""
    if not MINIMUM_ENTRIES <= curve_entries <= 64:
        raise ValueError("the standard curves need 40 to 64 entries, not %d" % curve_entries)
    shifts = {LINEAR: 6, PQ: 8, ENCODE: 0}
    for stage, k in ((PQ, 7), (LINEAR, 5)):
        trial = dict(shifts)
        trial[stage] = k
        if sum(stage_segments(s, trial[s]) for s in STAGES) <= curve_entries:
            shifts = trial
    allocation = {}
    start = 0
    for stage in STAGES:
        allocation[stage] = (start, shifts[stage])
        start += stage_segments(stage, shifts[stage])
    return allocation


def standard_table(curve_entries, allocation=None):
    """Pool contents and stage settings; unused entries are 0."""
    if allocation is None:
        allocation = ALLOCATIONS.get(curve_entries) or standard_allocation(curve_entries)
    table = [0] * curve_entries
    used = [None] * curve_entries
    for stage in STAGES:
        start, k = allocation[stage]
        for n, entry in enumerate(stage_entries(stage, k, clamp=True)):
            index = start + n
            if index >= curve_entries:
                raise ValueError("%s runs past entry %d" % (stage, curve_entries - 1))
            if used[index] is not None:
                raise ValueError("entry %d used by %s and %s" % (index, used[index], stage))
            used[index] = stage
            table[index] = entry
    return table


def stage_register(start, k):
    return (k << 8) | start


def stage_errors(table, stage, start, k):
    """Worst error over every input code, through the exact interpolation."""
    worst = {"lsb": 0.0, "lsb_at": 0, "pq": 0.0, "pq_at": None}
    for x in range(1 << STAGE_INPUT_WIDTH[stage]):
        value = curve(table, stage, start, k, x)
        exact = ideal(stage, x)
        error = abs(value - exact)
        if error > worst["lsb"]:
            worst["lsb"] = error
            worst["lsb_at"] = x
        if stage == PQ and exact * PQ_PEAK / LINEAR_FULL_SCALE > 0.01:
            code = pq_inverse_eotf(value / LINEAR_FULL_SCALE) * PQ_CODE_MAX
            error = abs(code - x)
            if error > worst["pq"]:
                worst["pq"] = error
                worst["pq_at"] = x
    return worst


def round_trip_error(table, allocation):
    """Worst |ENCODE(PQ(code)) - code| of a video pixel without graphics, codes above 0.01 cd/m2."""
    worst = 0
    worst_at = 0
    for code in range(PQ_CODE_MAX + 1):
        if pq_eotf(code / PQ_CODE_MAX) * PQ_PEAK <= 0.01:
            continue
        linear = curve(table, PQ, allocation[PQ][0], allocation[PQ][1], code)
        out = curve(table, ENCODE, allocation[ENCODE][0], allocation[ENCODE][1], linear)
        if abs(out - code) > worst:
            worst = abs(out - code)
            worst_at = code
    return worst, worst_at


def report_rows(entry_counts=(32, 40, 48, 64)):
    rows = []
    trips = []
    for count in entry_counts:
        table = standard_table(count)
        for stage in STAGES:
            start, k = ALLOCATIONS[count][stage]
            worst = stage_errors(table, stage, start, k)
            rows.append((count, stage, start, k, stage_segments(stage, k), worst))
        trips.append((count,) + round_trip_error(table, ALLOCATIONS[count]))
    return rows, trips


def format_report(rows, trips):
    lines = [
        ".. Generated by model/curves.py --report. Do not edit.",
        "",
        ".. list-table:: Standard allocation and worst error over every input code",
        "   :header-rows: 1",
        "",
        "   * - ``CURVE_ENTRIES``",
        "     - Stage",
        "     - ``S``",
        "     - ``k``",
        "     - Entries",
        "     - Worst error (output LSB)",
        "     - At input",
        "     - Worst error (PQ codes)",
        "     - At input",
    ]
    for count, stage, start, k, used, worst in rows:
        pq_error = ""
        pq_at = ""
        if stage == PQ:
            pq_error = "%.2f" % worst["pq"]
            pq_at = "%d" % worst["pq_at"]
        lines += [
            "   * - %d" % count,
            "     - ``%s``" % stage,
            "     - %d" % start,
            "     - %d" % k,
            "     - %d" % used,
            "     - %.2f" % worst["lsb"],
            "     - %d" % worst["lsb_at"],
            ("     - %s" % pq_error).rstrip(),
            ("     - %s" % pq_at).rstrip(),
        ]
    lines += [
        "",
        "Errors are taken against the exact curve at each input code, through the interpolation",
        "arithmetic above. An output LSB is one step of 20-bit linear light for ``LINEAR`` and ``PQ``",
        "and one 12-bit PQ code for ``ENCODE``. The PQ-code column of ``PQ`` maps the interpolated",
        "output back through the exact inverse EOTF, for input codes above 0.01 cd/m2 only.",
        "",
        "With 32 entries the top ``PQ`` segment (codes 3584 to 4095) needs a rise of about 725,000,",
        "above the largest that an entry holds (255 x 2^11 = 522,240), so that entry is clamped to",
        "the largest slope and the top of the PQ EOTF is wrong. From 40 entries up the three curves fit",
        "with ``LINEAR`` k = 6, ``PQ`` k = 8 and ``ENCODE`` k = 0.",
        "",
        ".. list-table:: Worst error of a video pixel without graphics (PQ, then ENCODE), codes above 0.01 cd/m2",
        "   :header-rows: 1",
        "",
        "   * - ``CURVE_ENTRIES``",
        "     - Worst error (PQ codes)",
        "     - At input",
    ]
    for count, worst, worst_at in trips:
        lines += [
            "   * - %d" % count,
            "     - %d" % worst,
            "     - %d" % worst_at,
        ]
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="store_true", help="print the error table (RST)")
    parser.add_argument("--table", type=int, metavar="ENTRIES", help="print the pool in hex")
    args = parser.parse_args()
    if args.table:
        try:
            table = standard_table(args.table)
        except ValueError as error:
            print("curves: %s" % error, file=sys.stderr)
            return 1
        for index, entry in enumerate(table):
            print("%2d %06x" % (index, entry))
    if args.report:
        sys.stdout.write(format_report(*report_rows()))
    if not args.report and not args.table:
        parser.print_help()
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
