"""Writes a broken copy of the hand-off views, which scripts/check_views_top.tcl must fail.

Three faults: one output pin of the LEF abstract renamed, so that the LEF and the Liberty views no
longer agree; an M3 obstruction drawn inside the encoder's notch; and another output pin's shape
moved from the notch's edge into the notch.

usage: views_broken.py VIEWS_FOLDER OUT_FOLDER
"""
import re
import shutil
import sys
from pathlib import Path

PIN = "m_video_tvalid"
NOTCH_BOX = "RECT 180 120 190 130 ;"
MOVED = "m_video_tdata[0]"
MOVED_BOX = "RECT 200 130 200.192 130.024 ;"


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    for corner in ("SS", "TT", "FF"):
        shutil.copy(source / f"jialing_hoc_{corner}.lib", target)
    lef = (source / "jialing_hoc.lef").read_text()
    renamed, count = re.subn(rf"\b(PIN|END) {PIN}\b", rf"\1 {PIN}_renamed", lef)
    if count != 2:
        sys.exit(f"views_broken: pin {PIN} found {count} times, expected 2")
    broken, count = re.subn(r"^(\s*)OBS\n", rf"\1OBS\n\1  LAYER M3 ;\n\1    {NOTCH_BOX}\n", renamed, count=1, flags=re.M)
    if count != 1:
        sys.exit("views_broken: no OBS section in the LEF")
    pattern = rf"(PIN {re.escape(MOVED)}\n(?:(?!END {re.escape(MOVED)}).*\n)*?\s*)RECT [^;]*;"
    broken, count = re.subn(pattern, rf"\g<1>{MOVED_BOX}", broken, count=1)
    if count != 1:
        sys.exit(f"views_broken: no shape of pin {MOVED}")
    (target / "jialing_hoc.lef").write_text(broken)
    print(f"views_broken: {target} has {PIN} renamed, an M3 obstruction {NOTCH_BOX} in the notch "
          f"and {MOVED} at {MOVED_BOX}")


if __name__ == "__main__":
    main()
