"""Writes a broken copy of the hand-off views, which scripts/check_views_release.py must fail against
the views of release 1.2.

Five faults: one LEF pin moved along its edge, one output budget of the functional SDC raised, one
late clock-to-output table 3 ps later at FF, one early clock-to-output table 3 ps earlier at SS, and
one setup requirement 3 ps larger at TT.

usage: views_release_broken.py VIEWS_FOLDER OUT_FOLDER
"""
import re
import shutil
import sys
from pathlib import Path

MOVED_PIN = "s_video_tvalid"
MOVED_FROM = "RECT  0 107.904 0.192 107.928 ;"
MOVED_TO = "RECT  0 109.344 0.192 109.368 ;"
BUDGET_FROM = "set_output_delay 311.000 -clock [get_clocks {core_clk}] -max"
BUDGET_TO = "set_output_delay 314.000 -clock [get_clocks {core_clk}] -max"
BUDGET_PORT = "m_video_tdata[7]"
SHIFT_PS = 3.0

# file, port, timing type, table, shift in ps
TABLES = [
    ("jialing_hoc_FF.lib", "m_video_tlast", "rising_edge", "cell_rise", SHIFT_PS),
    ("jialing_hoc_SS_early.lib", "ahb_hrdata[5]", "rising_edge", "cell_fall", -SHIFT_PS),
    ("jialing_hoc_TT.lib", "s_gfx_tdata[64]", "setup_rising", "rise_constraint", SHIFT_PS),
]


def block(text, start, name):
    """End of the brace group that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"views_release_broken: group {name} is not closed")


def shift_table(text, port, timing_type, table, shift):
    marks = [match.start() for match in re.finditer(rf'pin\("{re.escape(port)}"\) \{{', text)]
    if len(marks) != 1:
        sys.exit(f"views_release_broken: pin {port} found {len(marks)} times, expected 1")
    pin_end = block(text, marks[0], port)
    arcs = []
    for match in re.finditer(r"timing\(\) \{", text[marks[0]:pin_end]):
        start = marks[0] + match.start()
        end = block(text, start, f"timing of {port}")
        if re.search(rf"timing_type : {timing_type};", text[start:end]):
            arcs.append((start, end))
    if len(arcs) != 1:
        sys.exit(f"views_release_broken: {len(arcs)} {timing_type} arcs on {port}, expected 1")
    start, end = arcs[0]
    found = re.search(rf"{table}\([^)]*\) \{{.*?values\(\"([^\"]*)\"\);", text[start:end], re.S)
    if not found:
        sys.exit(f"views_release_broken: no {table} table in the {timing_type} arc of {port}")
    shifted = ",".join(f"{float(value) + shift:.5f}" for value in found.group(1).split(","))
    begin = start + found.start(1)
    return text[:begin] + shifted + text[start + found.end(1):]


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    for path in sorted(source.iterdir()):
        if path.is_file():
            shutil.copy(path, target)

    # moved LEF pin
    lef = (target / "jialing_hoc.lef").read_text()
    pattern = rf"(PIN {re.escape(MOVED_PIN)}\n(?:(?!END {re.escape(MOVED_PIN)}).*\n)*?\s*){re.escape(MOVED_FROM)}"
    lef, count = re.subn(pattern, rf"\g<1>{MOVED_TO}", lef)
    if count != 1:
        sys.exit(f"views_release_broken: no shape '{MOVED_FROM}' on pin {MOVED_PIN}")
    (target / "jialing_hoc.lef").write_text(lef)

    # raised output budget
    sdc = (target / "jialing_hoc_func.sdc").read_text()
    lines = [line for line in sdc.splitlines() if line.startswith(BUDGET_FROM) and line.endswith(f"[get_ports {{{BUDGET_PORT}}}]")]
    if len(lines) != 1:
        sys.exit(f"views_release_broken: {len(lines)} lines '{BUDGET_FROM} ... {BUDGET_PORT}', expected 1")
    sdc = sdc.replace(lines[0], lines[0].replace(BUDGET_FROM, BUDGET_TO))
    (target / "jialing_hoc_func.sdc").write_text(sdc)

    # shifted Liberty tables
    for name, port, timing_type, table, shift in TABLES:
        liberty = (target / name).read_text()
        (target / name).write_text(shift_table(liberty, port, timing_type, table, shift))

    print(f"views_release_broken: {target} has {MOVED_PIN} at '{MOVED_TO}', the -max output delay of "
          f"{BUDGET_PORT} at 314, and " + ", ".join(f"{table} of {port} ({timing_type}) in {name} {shift:+g} ps"
                                                   for name, port, timing_type, table, shift in TABLES))


if __name__ == "__main__":
    main()
